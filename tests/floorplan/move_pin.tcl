# Moves be_cmd_data[0] from the east edge to the west edge of a copy of the
# placed database, which the floorplan check must refuse.
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set bterm [$block findBTerm {be_cmd_data[0]}]
set pin [lindex [$bterm getBPins] 0]
set box [$pin getBBox]
odb::dbBPin_destroy $pin
place_pin -pin_name {be_cmd_data[0]} -layer M4 -location [list 0 [expr {double([$box yMin]) / [$block getDbUnitsPerMicron]}]] \
    -pin_size {0.2 0.024} -force_to_die_boundary
write_db $::env(BAD_ODB)
