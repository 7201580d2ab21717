# Deliberate fault for pin_sides: a requester pin moved to the east edge
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
place_pin -pin_name {l2_req_valid[0]} -layer M4 -pin_size {0.096 0.024} \
  -location [list [expr {[$die xMax] / double($dbu) - 0.048}] 60.012]
