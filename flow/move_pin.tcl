# Copy of a database with one port's pin moved to the east edge, for the negative floorplan check
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set port $::env(MOVE_PORT)
set die [$block getDieArea]
set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
place_pin -pin_name $port -layer M4 -location [list [expr {[$die xMax] / double([$block getDbUnitsPerMicron])}] $y] \
  -force_to_die_boundary
write_db $::env(OUTPUT_DB)
