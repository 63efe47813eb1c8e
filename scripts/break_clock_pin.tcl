# Copy of a database with one SRAM clock pin taken off its net, for the negative clock tree report
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
lassign [split $::env(BREAK_PIN) /] inst_name pin_name
set inst [$block findInst $inst_name]
if {$inst eq "NULL"} { error "no instance $inst_name" }
set iterm [$inst findITerm $pin_name]
if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "$::env(BREAK_PIN) is not connected" }
puts "disconnecting $::env(BREAK_PIN) from [[$iterm getNet] getName]"
$iterm disconnect
write_db $::env(OUTPUT_DB)
