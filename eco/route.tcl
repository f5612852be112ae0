source [file join [file dirname [file normalize [info script]]] .. flow backend.tcl]
source [file join $project_root eco settings.tcl]
source [file join $project_root eco fill.tcl]

# The ECO's nets, whose wires the edit removed, are routed in the placed
# database itself, as the ECO rounds of release 1.1 route theirs. A scratch
# session from the DEF with every other net held as special wiring was
# tried first (eco/route_held.py): its router could not reach pins under
# held Metal2 and was left with 56 violations after 28 iterations in 27
# minutes. The wiring of every net that the ECO did not touch is therefore
# compared before and after here, so that a moved clock trunk or a rewired
# neighbour is seen and counted.
set stem $::env(ECO_STEM)
load_corners {slow}
read_db [file join $eco_dir $::env(ECO_INPUT).odb]
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# A net's wiring is known by its length and its count of wire entries,
# which any rerouting changes.
proc wiring {} {
  global block
  set wiring {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    set shapes ""
    if {$wire ne "NULL"} {
      set shapes [list [$wire length] [$wire count]]
    }
    dict set wiring [$net getName] $shapes
  }
  return $wiring
}
set wiring_before [wiring]

global_route -start_incremental
set routed [split [string trim [read [open [file join $eco_dir eco_nets.txt]]]] "\n"]
# A net that the edit created in an earlier session is unknown to the
# incremental router, which routes only what changes in its own session
# (touching a pin was not enough), so each such net is made again here under
# its own name, with the same pins. Nets of 1.1 lose their wires.
foreach name $routed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name of the ECO not found"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    continue
  }
  set sig_type [$net getSigType]
  set rule [$net getNonDefaultRule]
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  set fresh [odb::dbNet_create $block ${name}_eco1_fresh]
  $fresh setSigType $sig_type
  if {$rule ne "NULL"} {
    $fresh setNonDefaultRule $rule
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $fresh
  }
  foreach bterm $bterms {
    $bterm disconnect
    $bterm connect $fresh
  }
  odb::dbNet_destroy $net
  $fresh rename $name
}
global_route -end_incremental
set route_options [list -output_drc [file join $eco_report_dir ${stem}_drc.rpt] -verbose 1]
detailed_route {*}$route_options
# ANTENNAS
# The start database is filled, so there are no free sites for diodes:
# antenna faults are mended by jumpers to a higher layer alone.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas $diode_cell -jumper_only
  detailed_route {*}$route_options
}
# A fault that jumpers leave gets a diode. All fill is taken out for the
# repair, the other cells locked, and the fill put back where the diodes
# left it room.
set fill_removed {}
if {[check_antennas]} {
  set fill_before {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
      lappend fill_before [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
    }
  }
  set statuses {}
  foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  repair_antennas $diode_cell
  set diodes {}
  foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]]} {
      $inst setPlacementStatus [dict get $statuses [$inst getName]]
    } else {
      lappend diodes $inst
    }
  }
  lassign [restore_fill $fill_before $diodes {} ECO1_DIODE_FILL_] fill_removed refilled fill_added
  global_connect
  check_placement
  puts "eco1: [llength $diodes] antenna diodes, [llength $fill_removed] fill cells removed under them, $fill_added new fill cells"
  detailed_route {*}$route_options
}
set output [open [file join $eco_dir removed_fill_route.txt] w]
puts -nonewline $output [join [lmap name $fill_removed {string cat $name "\n"}] ""]
close $output
set antenna_nets [check_antennas]
puts "eco1: $antenna_nets nets over an antenna ratio after the last reroute"

set unrouted {}
foreach name $routed {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] nets of the ECO have no wire: [lrange $unrouted 0 9]"
}

set clocks_changed {}
set signals_changed {}
dict for {name shapes} [wiring] {
  if {[lsearch -exact $routed $name] >= 0} {
    continue
  }
  if {![dict exists $wiring_before $name] || [dict get $wiring_before $name] ne $shapes} {
    if {[[$block findNet $name] getSigType] eq "CLOCK"} {
      lappend clocks_changed $name
    } else {
      lappend signals_changed $name
    }
  }
}
puts "eco1: [llength $routed] nets of the ECO routed"
puts "eco1: [llength $clocks_changed] clock nets outside the ECO rewired: [lrange $clocks_changed 0 20]"
puts "eco1: [llength $signals_changed] signal nets outside the ECO rewired by the router"
set output [open [file join $eco_report_dir ${stem}_rewired.txt] w]
foreach name $clocks_changed {
  puts $output "clock\t$name"
}
foreach name $signals_changed {
  puts $output "signal\t$name"
}
close $output
rename_instance_named_nets
write_db [file join $eco_dir $stem.odb]
