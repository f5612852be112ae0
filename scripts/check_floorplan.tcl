source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# TARGETS
# The plan sizes the core at 53% and placement adds about two points (run
# record Utilization window). A fixed core starts where the netlist puts it
# in that core (release 1.4 at 53.86% in the freeze's core, run 175), as
# the floorplan stage reports it, and the window holds placement's gain.
set utilization_target 53.0
set utilization_tolerance 2.5
set start_utilization $utilization_target
if {[llength $fixed_core]} {
  set start_utilization ""
  set report [file join $report_dir floorplan.txt]
  if {![catch {open $report} input]} {
    foreach line [split [read $input] "\n"] {
      if {[regexp {^utilization +([0-9.]+) %} $line -> value]} {
        set start_utilization $value
      }
    }
    close $input
  }
  if {$start_utilization eq ""} {
    fail "no starting utilization in $report"
    set start_utilization $utilization_target
  }
}
set least_halo 20.0
set planned_orientations {
  u_rxbuf_a R0
  u_txbuf_a R0
  u_rxbuf_b MX
  u_txbuf_b MX
  u_route_way0 R0
  u_route_way1 MX
  u_tstamp MX
}
set planned_chains {clk_core 5 clk_cfg 1 clk_pe 2}
set top_signal_layer Metal5

# SETTINGS
if {abs($target_utilization - $utilization_target / 100.0) > 1e-6} {
  fail "settings: utilization target $target_utilization, planned [expr {$utilization_target / 100.0}]"
}
if {$macro_halo < $least_halo} {
  fail "settings: macro halo $macro_halo um is under $least_halo um"
}
if {[list {*}$scan_chains] ne [list {*}$planned_chains]} {
  fail "settings: scan chains $scan_chains, planned $planned_chains"
}
if {[list {*}$macro_orientations] ne [list {*}$planned_orientations]} {
  fail "settings: macro orientations differ from the plan"
}
foreach {setting layers} [list signal_layers $signal_layers clock_layers $clock_layers] {
  set tech [[ord::get_db] getTech]
  set low [[$tech findLayer [lindex $layers 0]] getRoutingLevel]
  set high [[$tech findLayer [lindex $layers 1]] getRoutingLevel]
  set limit [[$tech findLayer $top_signal_layer] getRoutingLevel]
  if {$low < 1 || $high > $limit} {
    fail "settings: $setting [join $layers -] leaves Metal1 to $top_signal_layer"
  }
}

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + [area $master]}]
  }
  if {[string match sg13g2_df* [$master getName]]} {
    incr plain_flops
  }
  if {![$inst isPlaced]} {
    fail "instance [$inst getName] is not placed"
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.2f %% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]
if {abs($utilization - $start_utilization) > $utilization_tolerance} {
  fail [format "utilization %.2f %%, planned %.2f +- %.1f %%" $utilization $start_utilization $utilization_tolerance]
}
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - $aspect_ratio) > 0.01} {
  fail [format "core aspect ratio %.3f, planned %.1f" $aspect $aspect_ratio]
}

# MACROS
proc macro {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${name}\[./\]u_macro\$" [$inst getName]]} {
      return $inst
    }
  }
  return ""
}

set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach {name orientation} $planned_orientations {
  set inst [macro $name]
  if {$inst eq ""} {
    fail "macro $name is missing"
    continue
  }
  dict set macros $name $inst
  if {[$inst getOrient] ne $orientation} {
    fail "macro $name has orientation [$inst getOrient], planned $orientation"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
}
set names [dict keys $macros]
for {set i 0} {$i < [llength $names]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
    set a [[dict get $macros [lindex $names $i]] getBBox]
    set b [[dict get $macros [lindex $names $j]] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [lindex $names $i] and [lindex $names $j] overlap"
    }
  }
}

# Planned places: receive west of transmit, bank A above bank B around the
# channel, the routing ways in the south-east facing each other, way 1 and
# the timestamp macro on the south edge.
proc edge {name side} {
  global macros
  return [um [[[dict get $macros $name] getBBox] $side]]
}
if {[dict size $macros] == 7} {
  foreach {west east} {u_rxbuf_a u_txbuf_a u_rxbuf_b u_txbuf_b} {
    if {[edge $west xMax] > [edge $east xMin]} {
      fail "macro $west is not west of $east"
    }
  }
  foreach {upper lower} {u_rxbuf_a u_rxbuf_b u_txbuf_a u_txbuf_b u_rxbuf_b u_route_way0 u_route_way0 u_route_way1} {
    if {[edge $upper yMin] < [edge $lower yMax]} {
      fail "macro $upper is not above $lower"
    }
  }
  set channel [expr {[edge u_rxbuf_a yMin] - [edge u_rxbuf_b yMax]}]
  if {$channel < 200.0} {
    fail [format "central channel %.0f um is narrower than 200 um" $channel]
  }
  set lookup [expr {[edge u_route_way0 yMin] - [edge u_route_way1 yMax]}]
  if {$lookup < 100.0 || $lookup > 200.0} {
    fail [format "routing ways face each other across %.0f um, planned about 140 um" $lookup]
  }
  foreach name {u_route_way1 u_tstamp} {
    if {abs([edge $name yMin] - [um [$core yMin]]) > 0.01} {
      fail "macro $name is not on the south edge"
    }
  }
  if {[edge u_tstamp xMax] > [edge u_route_way1 xMin]} {
    fail "the timestamp macro is not west of the routing ways"
  }
}

# HALOS AND BLOCKAGES
# No row and no cell may come closer to a macro than the halo.
set reach [ord::microns_to_dbu [expr {$least_halo - 0.001}]]
proc near {box other reach} {
  return [expr {[$other xMin] < [$box xMax] + $reach && [$box xMin] - $reach < [$other xMax] &&
                [$other yMin] < [$box yMax] + $reach && [$box yMin] - $reach < [$other yMax]}]
}
dict for {name inst} $macros {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    if {[near $box [$row getBBox] $reach]} {
      fail "row [$row getName] lies inside the halo of $name"
    }
  }
  set crowding 0
  foreach other [$block getInsts] {
    if {![[$other getMaster] isBlock] && [near $box [$other getBBox] $reach]} {
      incr crowding
    }
  }
  if {$crowding} {
    fail "$crowding cells lie inside the halo of $name"
  }
}

foreach {west east} {u_rxbuf_a u_txbuf_a u_rxbuf_b u_txbuf_b} {
  if {![dict exists $macros $west] || ![dict exists $macros $east]} {
    continue
  }
  set left [[dict get $macros $west] getBBox]
  set right [[dict get $macros $east] getBBox]
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] <= [$left xMax] && [$box xMax] >= [$right xMin] &&
        [$box yMin] <= [$left yMin] && [$box yMax] >= [$left yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "no soft blockage fills the gap between $west and $east"
  }
}

# PINS
set scale [expr {[um [$core dx]] / $plan_width}]
set margin [um [$core xMin]]
set pin_targets [list \
  {fab_*} north [expr {$margin + 420.0 * $scale}] [expr {$margin + 1300.0 * $scale}] \
  {s_axi_* irq} north [expr {$margin + 1320.0 * $scale}] [expr {$margin + 1830.0 * $scale}] \
  {fr_* clk_pe} west 0 0 \
  {clk_core clk_cfg scan_clk rst_* scan_*} south 0 0]

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set target ""
  foreach {patterns side low high} $pin_targets {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set target [list $side $low $high]
        break
      }
    }
    if {$target ne ""} {
      break
    }
  }
  if {$target eq ""} {
    fail "pin $name belongs to no pin group"
    continue
  }
  lassign $target side low high
  set box [$bterm getBBox]
  set found ""
  if {[$box yMax] == [$die yMax]} {
    set found north
  } elseif {[$box yMin] == [$die yMin]} {
    set found south
  } elseif {[$box xMin] == [$die xMin]} {
    set found west
  } elseif {[$box xMax] == [$die xMax]} {
    set found east
  }
  if {$found ne $side} {
    fail "pin $name is on the [expr {$found eq "" ? "inside" : $found}] edge, planned $side"
    continue
  }
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {$high > $low && ($x < $low || $x > $high)} {
    fail [format "pin %s at x %.1f um lies outside %.0f to %.0f um" $name $x $low $high]
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level > [[[[ord::get_db] getTech] findLayer $top_signal_layer] getRoutingLevel]} {
        fail "pin $name is on [[$shape getTechLayer] getName], above $top_signal_layer"
      }
    }
  }
}

# POWER GRID
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
        fail "$net_name has a wire on TopMetal2, which belongs to the chip"
        break
      }
    }
  }
}

# SCAN CHAINS
proc clock_of {inst} {
  global clock_muxes
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    foreach {clock mux} $clock_muxes {
      if {[regexp "^${mux}\[./\]" [$driver getName]]} {
        return $clock
      }
    }
    set clock_input [$driver findITerm CLK]
    if {$clock_input eq "NULL"} {
      set clock_input [$driver findITerm A]
    }
    if {$clock_input eq "NULL"} {
      return ""
    }
    set net [$clock_input getNet]
  }
  return ""
}

# Scan inputs reached from a net, through buffers that repair put in.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD"} {
        lappend found $inst
      } elseif {[string match sg13g2_buf_* $master] && $pin eq "A"} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
  }
  return $found
}

set chained {}
set chain 0
set most [llength [$block getInsts]]
foreach {clock count} $planned_chains {
  for {set part 0} {$part < $count} {incr part} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set ended 0
    while {$net ne "NULL" && $length <= $most} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        fail "chain $chain: [llength $loads] scan loads after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
        break
      }
      set load [lindex $loads 0]
      if {[string match scan_out* $load]} {
        if {$load ne "scan_out\[$chain\]"} {
          fail "chain $chain ends on $load"
        }
        set ended 1
        break
      }
      if {[dict exists $chained [$load getName]]} {
        fail "flop [$load getName] is in chains [dict get $chained [$load getName]] and $chain"
        break
      }
      dict set chained [$load getName] $chain
      set domain [clock_of $load]
      if {$domain ne $clock} {
        fail "chain $chain on $clock holds [$load getName] on [expr {$domain eq "" ? "no clock" : $domain}]"
      }
      set last $load
      incr length
      set net [[$load findITerm Q] getNet]
    }
    if {!$ended} {
      fail "chain $chain does not reach scan_out\[$chain\]"
    } elseif {$last eq ""} {
      fail "chain $chain is empty"
    } elseif {[string match $sync_first_stage_pattern [$last getName]]} {
      fail "chain $chain ends on synchronizer first stage [$last getName]"
    }
    puts "chain $chain on $clock: $length flops"
    incr chain
  }
}

set unchained 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    incr unchained
  }
}
if {$unchained} {
  fail "$unchained scan flops are in no chain"
}
if {$plain_flops} {
  fail "$plain_flops flops have no scan input"
}

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check passed"
