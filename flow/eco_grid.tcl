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
