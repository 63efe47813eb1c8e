# Supply via stacks between M5 and M8
# pdngen fills the whole overlap of an M5 strap and a 1.6 um M8 strap with cuts, so the M6 landing
# of each stack is 1.5 um tall, over the deck's 0.64 um maximum M6 width (M6.W.2). Every stack of
# more than four cut rows keeps its four middle rows; only supply metal shrinks.
set shrunk {}
foreach via [[ord::get_db_block] getVias] {
  if {![$via hasParams]} continue
  set params [$via getViaParams]
  if {[[$params getCutLayer] getName] ni {V5 V6 V7}} continue
  if {[$params getNumCutRows] <= 4} continue
  $params setNumCutRows 4
  $via setViaParams $params
  lappend shrunk [$via getName]
}
puts "eco: [llength $shrunk] supply via definitions cut to four rows"

# pdngen also bridges the M6 landings of each stack with a fill shape of the stack's full height
set bridges 0
set tall [expr {round(0.64 * [[ord::get_db_block] getDbUnitsPerMicron])}]
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
      if {[$box getWireShapeType] ne "DRCFILL"} continue
      set y_low [$box yMin]
      set y_high [$box yMax]
      if {$y_high - $y_low <= $tall} continue
      set middle [expr {($y_low + $y_high) / 2}]
      odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {$middle - 198}] [$box xMax] [expr {$middle + 198}] DRCFILL
      odb::dbSBox_destroy $box
      incr bridges
    }
  }
}
puts "eco: $bridges M6 fill shapes cut to the four-row landing"
