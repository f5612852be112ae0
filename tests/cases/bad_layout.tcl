source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow settings.tcl]

read_db [file join $build_dir 6_place.odb]
set block [ord::get_db_block]

# A receive buffer turned by 90 degrees
foreach inst [$block getInsts] {
  if {[regexp {^u_rxbuf_a[./]u_macro$} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
  }
}

# A fabric pin moved from the north to the south edge
set box [[$block findBTerm fab_in_valid] getBBox]
place_pin -pin_name fab_in_valid -layer Metal2 -pin_size $pin_size -force_to_die_boundary \
  -location [list [ord::dbu_to_microns [$box xMin]] 0.0]

write_db [file join $build_dir bad_layout.odb]
