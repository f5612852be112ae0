source [file join [file dirname [info script]] settings.tcl]

# DESIGN
load_libraries
load_lefs
read_verilog [file join $build_dir 1_synth.v]
link_design frgw
read_constraints func
set block [ord::get_db_block]
set db [ord::get_db]

# NETLIST CLEAN-UP
# ABC leaves buffers in the netlist that only slow it down. Placement-aware
# repair puts back the ones that are needed.
remove_buffers
repair_tie_fanout [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout [get_lib_pins */sg13g2_tiehi/L_HI]

# OUTLINE
# Utilization counts the standard cells after scan replacement plus the
# macros, over the core. Scan replacement happens after this step, so the
# area that each flop gains from its scan twin is added here.
proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set cell_area 0.0
set macro_area 0.0
set scan_gain 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regsub {^sg13g2_df} [$master getName] {sg13g2_sdf} twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "[$master getName] has no scan twin"
    }
    set scan_gain [expr {$scan_gain + [master_area $twin] - [master_area $master]}]
    incr flops
  }
}

set placed_area [expr {$cell_area + $scan_gain + $macro_area}]
set core_area [expr {$placed_area / $target_utilization}]
set site_width 0.48
set row_height 3.78
set core_width [expr {$site_width * round(sqrt($core_area * $aspect_ratio) / $site_width)}]
set core_height [expr {$row_height * round($core_width / $aspect_ratio / $row_height)}]
# A fixed core is put on the same grid products as a sized one. A width
# typed as 1969.44 is not 0.48 x 4103 in floating point, and the macros
# and south pins, floored to the sites, then land one site apart.
if {[llength $fixed_core]} {
  lassign $fixed_core width height
  set core_width [expr {$site_width * round($width / $site_width)}]
  set core_height [expr {$row_height * round($height / $row_height)}]
}
set margin_x [expr {$core_margin_sites * $site_width}]
set margin_y [expr {$core_margin_rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set outline [open [file join $report_dir floorplan.txt] w]
puts $outline [format "standard cells        %10.0f um2" $cell_area]
puts $outline [format "scan gain, %5d flops %10.0f um2" $flops $scan_gain]
puts $outline [format "macros                %10.0f um2" $macro_area]
puts $outline [format "placed area           %10.0f um2" $placed_area]
puts $outline [format "core at %.0f%%          %10.0f um2" [expr {100 * $target_utilization}] $core_area]
puts $outline [format "core                  %.2f x %.2f um" $core_width $core_height]
puts $outline [format "die                   %.2f x %.2f um" $die_width $die_height]
puts $outline [format "utilization           %.2f %%" [expr {100 * $placed_area / ($core_width * $core_height)}]]
close $outline

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
# The cells' pins sit on a 0.48 x 0.42 um grid, so the signal layers use it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
proc find_macro {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${name}\[./\]u_macro\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro under $name, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_size {name} {
  set master [[find_macro $name] getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

lassign [macro_size u_rxbuf_a] buffer_width buffer_height
lassign [macro_size u_route_way0] way_width way_height

# The free width beside the buffer block is shared between the protocol
# core strip and the east column as in the plan, and the free height above
# the south band between the central channel and the fabric stripe.
# Signals cannot cross an SRAM upright, so each bank row leaves a channel
# between its receive and transmit bank, the routing ways stand off the east
# edge and bank B stands clear of way 0. The lookup gap is then open at both
# ends, and the nets that leave it at its west end pass under bank B.
set free_width [expr {$core_width - 2 * $buffer_width - $bank_gap - 2 * $macro_halo}]
set west_strip [expr {$free_width * $plan_west_strip / ($plan_west_strip + $plan_east_column)}]
set way0_y [expr {$way_height + $plan_lookup_gap}]
set bank_b_y [expr {$way0_y + $way_height + $way_clearance}]
set plan_free_height [expr {$plan_height - $plan_south_band - 2 * $buffer_height}]
set free_height [expr {$core_height - $bank_b_y - 2 * $buffer_height}]
set channel [expr {$free_height * $plan_channel / $plan_free_height}]
if {$channel < 200.0 || $west_strip < 300.0} {
  error [format "core too small for the plan: channel %.0f um, strip %.0f um" $channel $west_strip]
}

set receive_x [expr {$west_strip + $macro_halo}]
set transmit_x [expr {$receive_x + $buffer_width + $bank_gap}]
set bank_a_y [expr {$bank_b_y + $buffer_height + $channel}]
set way_x [expr {$core_width - $way_width - $way_channel}]

set macro_places [list \
  u_rxbuf_a [list $receive_x $bank_a_y] \
  u_txbuf_a [list $transmit_x $bank_a_y] \
  u_rxbuf_b [list $receive_x $bank_b_y] \
  u_txbuf_b [list $transmit_x $bank_b_y] \
  u_route_way0 [list $way_x $way0_y] \
  u_route_way1 [list $way_x 0.0] \
  u_tstamp [list $receive_x 0.0]]

# Macros sit on the site and row grid of the core, which is also on the
# manufacturing grid. Their halos are kept free of rows below.
set halo [ord::microns_to_dbu $macro_halo]
foreach {name place} $macro_places {
  lassign $place x y
  set x [expr {$margin_x + $site_width * floor($x / $site_width)}]
  set y [expr {$margin_y + $row_height * round($y / $row_height)}]
  set inst [find_macro $name]
  $inst setOrient [dict get $macro_orientations $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Each macro must lie inside the core, on the manufacturing grid and clear
# of the others, or the stage stops here.
set core [$block getCoreArea]
set grid [[$db getTech] getManufacturingGrid]
set boxes {}
foreach {name place} $macro_places {
  set inst [find_macro $name]
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  if {$x % $grid || $y % $grid} {
    error "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros $name and $other overlap"
    }
  }
  lappend boxes $name $box
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $macro_halo

# Soft blockages keep the channel inside each bank row free for the wires
# between the fabric stripe, the central channel and the south band.
foreach {west east} {u_rxbuf_a u_txbuf_a u_rxbuf_b u_txbuf_b} {
  set left [[find_macro $west] getBBox]
  set right [[find_macro $east] getBBox]
  set blockage [odb::dbBlockage_create $block [$left xMax] [$left yMin] [$right xMin] [$left yMax]]
  $blockage setSoft
}

# PINS
# Each group is spread evenly over its span of the edge in name order, on
# the routing grid.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_name $port]
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

proc place_group {names edge low high} {
  global pin_size die_width die_height
  set count [llength $names]
  set step [expr {($high - $low) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$low + $step * ($index + 0.5)}]
    switch $edge {
      north {set location [list [expr {0.48 * round($along / 0.48)}] $die_height]; set layer Metal2; set size $pin_size}
      south {set location [list [expr {0.48 * round($along / 0.48)}] 0.0]; set layer Metal2; set size $pin_size}
      west {set location [list 0.0 [expr {0.42 * round($along / 0.42)}]]; set layer Metal3; set size [lreverse $pin_size]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

set scale [expr {$core_width / $plan_width}]
lassign [dict get $pin_spans fab] fab_low fab_high
lassign [dict get $pin_spans axi] axi_low axi_high
set stamp_box [[find_macro u_tstamp] getBBox]
set way_box [[find_macro u_route_way1] getBBox]
set south_low [expr {[ord::dbu_to_microns [$stamp_box xMax]] + $macro_halo}]
set south_high [expr {[ord::dbu_to_microns [$way_box xMin]] - $macro_halo}]
set west_low [expr {$margin_y + 0.4 * $core_height}]
set west_high [expr {$margin_y + 0.6 * $core_height}]

lassign $pin_groups - fabric_pins - host_pins - bus_pins - test_pins
place_group [port_names $fabric_pins] north [expr {$margin_x + $scale * $fab_low}] [expr {$margin_x + $scale * $fab_high}]
place_group [port_names $host_pins] north [expr {$margin_x + $scale * $axi_low}] [expr {$margin_x + $scale * $axi_high}]
place_group [port_names $bus_pins] west $west_low $west_high
place_group [port_names $test_pins] south $south_low $south_high

# CLOCK MUXES
# Each clock mux is fixed on the row nearest its clock pin, so that the
# clock enters its tree at the pin and not amid its registers.
proc gap {low high value} {
  return [expr {$value < $low ? $low - $value : ($value > $high ? $value - $high : 0)}]
}

foreach {clock mux} $clock_muxes {
  set inst ""
  foreach candidate [$block getInsts] {
    if {[regexp "^${mux}\[./\]" [$candidate getName]]} {
      set inst $candidate
    }
  }
  set pin [[$block findBTerm $clock] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width [[$inst getMaster] getWidth]
  set nearest ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] < 2 * $width} {
      continue
    }
    set distance [expr {[gap [$box xMin] [$box xMax] $pin_x] + [gap [$box yMin] [$box yMax] $pin_y]}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $row
      set best $distance
    }
  }
  set box [$nearest getBBox]
  set site [[$nearest getSite] getWidth]
  set x [expr {min(max($pin_x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
  set x [expr {[$box xMin] + $site * (($x - [$box xMin]) / $site)}]
  $inst setOrient [$nearest getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
}

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pin [$bterm getName] belongs to no group"
  }
}

write_stage 2_floorplan.odb
