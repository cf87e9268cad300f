# Turns mesh B's east macro to R0 in place and moves coord_valid to the west edge, in a copy of the placed database.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set macro [$block findInst u_mesh3/u_macro]
set box [$macro getBBox]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setLocation [$box xMin] [$box yMin]
$macro setPlacementStatus FIRM
place_pin -pin_name coord_valid -layer met3 -location {1.0 900.0} -pin_size {2.0 0.3}
write_db $::env(CHECK_BAD_ODB)
