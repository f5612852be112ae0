source [file join [file dirname [info script]] backend.tcl]

load_corners slow
read_db [file join $build_dir $::env(PLACED_DB)]
read_constraints func
set_corner_parasitics
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# CLOCK GATES
# Each clock gate moves to the middle of the registers that it clocks, where
# the tree builder puts the root of its subtree, and is held there through
# the tree, which would pull it to the registers' centroid instead. Left
# beside its enable logic, a gate whose registers were spread wide drove a
# long wire up to that root, which cost up to 0.5 ns.
set clock_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set region ""
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    if {$region eq ""} {
      set region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $region x0 y0 x1 y1
      set region [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
  if {$region ne ""} {
    lassign $region x0 y0 x1 y1
    $inst setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    $inst setPlacementStatus FIRM
    lappend clock_gates $inst
  }
}
detailed_placement

# SRAM CLOCK PINS
# The macros' clock pins are kept off the tree. The tree builder would
# balance them with the registers, and the skew schedule hangs them on an
# earlier branch anyway.
set ::detached_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm A_CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/A_CLK is not connected"
  }
  dict set ::detached_clock_pins "[$inst getName]/A_CLK" [$net getName]
  $clock_pin disconnect
}

# CLOCK TREE
repair_clock_inverters
clock_tree_synthesis \
  -root_buf $tree_root_buffer \
  -buf_list $tree_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $tree_cluster_size \
  -sink_clustering_buffer $tree_leaf_buffer \
  -distance_between_buffers $tree_buffer_distance \
  -dont_use_dummy_load \
  -repair_clock_nets \
  -apply_ndr none
foreach inst $clock_gates {
  $inst setPlacementStatus PLACED
}

detailed_placement

# PROPAGATED CLOCKS
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
report_cts -out_file [file join $report_dir cts.txt]

# CLOCK NET LIMITS
# The tree builder leaves the root nets of gated subtrees with up to 32
# loads, over the kit's fanout limit of 8, and some leaf nets whose few
# registers lie hundreds of microns apart, with 0.3 ns of slew at their
# pins. Such a net's loads are grouped by place, at most eight to a group
# and within a group span of each other, and each group gets its own
# buffer. The slew bound is at slow, for sign-off's 150 ps at typical. It
# leaves room for routing: the median clock net read its estimate within 1%
# once routed, but leaf nets in crowded areas read up to three times it.
set clock_slew_bound 0.10
set clock_group_span 100.0
set clock_split_cell sg13g2_buf_8

# Only register and macro clock pins are held to the slew bound. Tree
# buffers take the slew of their level and stay balanced.
proc worst_load_slew {loads} {
  set worst 0.0
  foreach iterm $loads {
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_buf_* [$master getName]] || [$master getName] eq "sg13g2_slgcp_1"} {
      continue
    }
    set slew [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc clock_tree_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $master] || $master eq "sg13g2_slgcp_1"} {
      lappend nets $net
    }
  }
  return $nets
}

# GATE ROOTS
# A clock gate drives only the root buffer of its subtree, which the tree
# builder puts at the subtree's centre, up to 250 um away. The weak gate
# then spent 0.45 ns on that wire. The root buffer moves beside its gate
# and drives the wire instead.
set moved_roots 0
foreach gate $clock_gates {
  set loads [clock_net_inputs [[$gate findITerm GCLK] getNet]]
  if {[llength $loads] != 1} {
    continue
  }
  set root [[lindex $loads 0] getInst]
  if {![string match sg13g2_buf_* [[$root getMaster] getName]]} {
    continue
  }
  set box [$gate getBBox]
  $root setLocation [$box xMax] [$box yMin]
  $root setPlacementStatus PLACED
  incr moved_roots
}
puts "cts: $moved_roots subtree roots moved beside their gates"
detailed_placement
estimate_parasitics -placement

# MACROS BETWEEN
# The tree builder groups registers by distance alone, and a leaf net may
# hold registers on both sides of an SRAM, which its wire can only go
# round. In run 175 two such registers, 180 um from their leaf buffer across
# u_route_way0, were routed 1,100 um round the macro's east end, and read
# 212 and 162 ps of slew at typical. A leaf net's registers are split into
# sets that reach each other without going round a macro by more than
# macro_detour_bound. The driver keeps the set on the side from which its
# clock comes: for a leaf buffer, the driver of its input net, since the
# buffer moves to its registers below; for a clock gate, the gate itself.
# Of the sets on that side, the largest stays. Given the largest set
# wherever it lay, the driver of u_axi.hb_wdata[45] moved across
# u_route_way0 to it, and the set left on the near side took its clock
# back round the macro from there, 2.821 ns in run 181. Each other set, in
# groups by place, gets a copy of a leaf buffer on the buffer's input net,
# at the same depth, while that net stays within the fanout limit and is
# driven by a buffer; otherwise, and behind a clock gate, a buffer on the
# leaf net beside its registers, one level deeper. Either way the long wire
# goes round the macro once, into a buffer input.
set macro_detour_bound 100.0
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}

# The longest way round a macro that a wire between two points must add to
# their Manhattan distance: two points across a macro, both within its
# span, go round its nearer end.
proc macro_detour {x1 y1 x2 y2} {
  global macro_boxes
  set worst 0.0
  foreach box $macro_boxes {
    lassign $box left bottom right top
    set extra 0.0
    if {$x1 > $left && $x1 < $right && $x2 > $left && $x2 < $right \
        && (($y1 <= $bottom && $y2 >= $top) || ($y2 <= $bottom && $y1 >= $top))} {
      set extra [expr {2.0 * min(min($x1, $x2) - $left, $right - max($x1, $x2))}]
    } elseif {$y1 > $bottom && $y1 < $top && $y2 > $bottom && $y2 < $top \
        && (($x1 <= $left && $x2 >= $right) || ($x2 <= $left && $x1 >= $right))} {
      set extra [expr {2.0 * min(min($y1, $y2) - $bottom, $top - max($y1, $y2))}]
    }
    set worst [expr {max($worst, $extra)}]
  }
  return $worst
}

set macro_report [open [file join $report_dir clock_macro_sides.txt] w]
set macro_buffers 0
set macro_copies 0
foreach net [clock_tree_nets] {
  set loads [clock_net_inputs $net]
  if {[llength $loads] < 2} {
    continue
  }
  set leaf 1
  foreach iterm $loads {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match sg13g2_buf_* [$master getName]] || [$master getName] eq "sg13g2_slgcp_1"} {
      set leaf 0
      break
    }
  }
  if {!$leaf} {
    continue
  }
  # Sets of loads that reach each other directly, by union of pairs.
  set count [llength $loads]
  set points {}
  for {set i 0} {$i < $count} {incr i} {
    lappend points [iterm_location [lindex $loads $i]]
    set parent($i) $i
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $points $i] xi yi
      lassign [lindex $points $j] xj yj
      if {[macro_detour $xi $yi $xj $yj] <= $macro_detour_bound} {
        set a $i
        while {$parent($a) != $a} { set a $parent($a) }
        set b $j
        while {$parent($b) != $b} { set b $parent($b) }
        set parent($b) $a
      }
    }
  }
  set sets [dict create]
  for {set i 0} {$i < $count} {incr i} {
    set a $i
    while {$parent($a) != $a} { set a $parent($a) }
    dict lappend sets $a [lindex $loads $i]
  }
  array unset parent
  if {[dict size $sets] < 2} {
    continue
  }
  # The side of the clock's source: the input net's driver for a buffer
  # driven by a buffer or a gate, the driver's own output otherwise.
  set driver [[$net getFirstOutput] getInst]
  set input_net ""
  set source_iterm [$net getFirstOutput]
  if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    set input_net [[$driver findITerm A] getNet]
    if {$input_net ne "NULL" && [$input_net getFirstOutput] ne "NULL"} {
      set source_iterm [$input_net getFirstOutput]
    }
  }
  lassign [iterm_location $source_iterm] sx sy
  # Sets that the source reaches directly come first, then the larger, then
  # the nearer to the source.
  set ranked {}
  dict for {root members} $sets {
    set nearest 1e9
    set detour 1e9
    foreach iterm $members {
      lassign [iterm_location $iterm] x y
      set nearest [expr {min($nearest, abs($x - $sx) + abs($y - $sy))}]
      set detour [expr {min($detour, [macro_detour $sx $sy $x $y])}]
    }
    lappend ranked [list [expr {$detour > $macro_detour_bound ? 1 : 0}] [expr {-[llength $members]}] $nearest $members]
  }
  set ranked [lsort -real -index 2 $ranked]
  set ranked [lsort -integer -index 1 $ranked]
  set ranked [lsort -integer -index 0 $ranked]
  # A copy needs a buffer driving the input net, not a gate, whose weak
  # output would then take the long wire.
  set can_copy [expr {$input_net ne "" && $input_net ne "NULL" && $source_iterm ne [$net getFirstOutput] \
    && [string match sg13g2_buf_* [[[$source_iterm getInst] getMaster] getName]]}]
  foreach entry [lrange $ranked 1 end] {
    foreach group [clock_load_groups [lindex $entry 3] $clock_group_span] {
      lassign [load_centroid $group] x y
      if {$can_copy && [llength [clock_net_inputs $input_net]] < $max_tree_fanout} {
        incr macro_copies
        set copy [odb::dbInst_create $block [$driver getMaster] clock_side_copy_$macro_copies]
        set copy_net [odb::dbNet_create $block clock_side_copy_net_$macro_copies]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $input_net
        [$copy findITerm X] connect $copy_net
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $copy_net
        }
        $copy setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $copy setPlacementStatus PLACED
        estimate_parasitics -placement
        set how "a copy of the driver"
      } else {
        set pins {}
        foreach iterm $group {
          lappend pins [sta::find_pin [iterm_name $iterm]]
        }
        insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $clock_split_cell \
          -location [list $x $y] -buffer_name clock_side -net_name clock_side_net
        incr macro_buffers
        set how "a buffer"
      }
      puts $macro_report [format "%-50s %2d loads  %2d moved to %s at %.1f %.1f" [$net getName] $count [llength $group] $how $x $y]
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match clock_side* [$inst getName]]} {
    [[$inst findITerm X] getNet] setSigType CLOCK
  }
}
close $macro_report
puts "cts: $macro_copies copies and $macro_buffers buffers for registers across a macro from the rest of their leaf net"
detailed_placement
estimate_parasitics -placement

# LEAF BUFFERS
# A leaf buffer that drives only registers moves to the middle of them, and
# the long wire moves to its input, where the buffer restores the edge. The
# tree builder left some 390 to 650 um from their registers in the crowded
# area south of the middle, and routing took those leaf nets to 0.29 pF and
# 280 ps at typical. The buffers that the rule above gave to registers
# across a macro do not count as loads here: the driver moves to the
# registers that it kept, which in run 179 lay across the macro from it.
set moved_leaves 0
foreach net [clock_tree_nets] {
  set driver [[$net getFirstOutput] getInst]
  if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [clock_net_inputs $net] {
    if {![string match clock_side* [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    continue
  }
  set leaf 1
  foreach iterm $loads {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match sg13g2_buf_* [$master getName]] || [$master getName] eq "sg13g2_slgcp_1"} {
      set leaf 0
      break
    }
  }
  if {!$leaf} {
    continue
  }
  lassign [load_centroid $loads] x y
  set box [$driver getBBox]
  set distance [expr {abs([ord::dbu_to_microns [$box xMin]] - $x) + abs([ord::dbu_to_microns [$box yMin]] - $y)}]
  if {$distance > 50.0} {
    $driver setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $driver setPlacementStatus PLACED
    incr moved_leaves
  }
}
puts "cts: $moved_leaves leaf buffers moved to their registers"
detailed_placement
estimate_parasitics -placement

# FANOUT AND SLEW
set split_nets_done {}
set clone_count 0
set split_report [open [file join $report_dir clock_net_limits.txt] w]
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -placement
  set changed 0
  foreach net [clock_tree_nets] {
    set loads [clock_net_inputs $net]
    set slew [worst_load_slew $loads]
    if {[llength $loads] <= $max_tree_fanout && $slew <= $clock_slew_bound} {
      continue
    }
    # A net over the fanout limit alone is cut into as few groups as the
    # limit allows.
    set span [expr {$slew > $clock_slew_bound ? $clock_group_span : 1e6}]
    set groups [clock_load_groups $loads $span]
    if {[llength $groups] == 1 && ([llength $loads] > $max_tree_fanout || [$net getName] in $split_nets_done)} {
      continue
    }
    puts $split_report [format "pass %d %-50s %3d loads  slew %.3f ns  %2d groups" $pass [$net getName] [llength $loads] $slew [llength $groups]]
    # A buffer driver is cloned once for each further group, which keeps
    # the branch's depth, while its input net stays within the limit.
    # Otherwise each group gets a buffer of its own, one level deeper.
    set driver [[$net getFirstOutput] getInst]
    set input_net ""
    if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      set input_net [[$driver findITerm A] getNet]
    }
    if {[llength $groups] > 1 && $input_net ne "" && [llength [clock_net_inputs $input_net]] + [llength $groups] - 1 <= $max_tree_fanout} {
      # Behind a clock gate the clones are the smaller sg13g2_buf_8 and
      # stand beside the gate, whose weak output must drive them all.
      set clone_master [$driver getMaster]
      set gate_driver [[$input_net getFirstOutput] getInst]
      set behind_gate [expr {[[$gate_driver getMaster] getName] eq "sg13g2_slgcp_1"}]
      if {$behind_gate} {
        set clone_master [[ord::get_db] findMaster $clock_split_cell]
        $driver swapMaster $clone_master
      }
      foreach group [lrange $groups 1 end] {
        incr clone_count
        set clone [odb::dbInst_create $block $clone_master clock_clone_$clone_count]
        set clone_net [odb::dbNet_create $block clock_clone_net_$clone_count]
        $clone_net setSigType CLOCK
        [$clone findITerm A] connect $input_net
        [$clone findITerm X] connect $clone_net
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $clone_net
        }
        if {$behind_gate} {
          set box [$gate_driver getBBox]
          lassign [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]] x y
        } else {
          lassign [load_centroid $group] x y
        }
        $clone setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $clone setPlacementStatus PLACED
      }
      # The estimates must see the clones before the next buffer insertion
      # (EST-0104).
      estimate_parasitics -placement
    } else {
      foreach group $groups {
        set pins {}
        foreach iterm $group {
          lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $clock_split_cell \
          -location [load_centroid $group] -buffer_name clock_split -net_name clock_split_net
      }
    }
    lappend split_nets_done [$net getName]
    incr changed
  }
  foreach inst [$block getInsts] {
    if {[string match clock_split* [$inst getName]]} {
      [[$inst findITerm X] getNet] setSigType CLOCK
    }
  }
  if {!$changed} {
    break
  }
}
close $split_report
detailed_placement
estimate_parasitics -placement

# CLOCK SIZING
proc behind_clock_gate {inst} {
  set net [[$inst findITerm A] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      return 1
    }
    if {![string match sg13g2_buf_* $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Worst setup slack of the paths that the registers of a leaf net launch.
proc launch_slack {net} {
  set worst 1e9
  foreach iterm [clock_net_inputs $net] {
    set inst [$iterm getInst]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      set slack [get_property [sta::find_pin [iterm_name $output]] slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Tree, leaf, balancing delay, clone and split buffers go down one size
# where their output edge at slow is faster than the bound for their kind.
# Where leaf_keep_slack is set, a leaf whose registers launch a path with
# less setup slack than that keeps its size. The decisions are all taken on
# the slews and slacks before any change.
set resized {}
set kept_leaves 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^(clkbuf_|delaybuf_|clock_clone_|clock_split)} $name] || ![dict exists $size_down $master]} {
    continue
  }
  # Buffers behind a clock gate keep their size: they toggle only with the
  # gate's enable (1,762 of release 1.0's tree buffers took 0.045 mW
  # together), and made slower they push the gated registers late, which
  # the late-sink step then mends by taking delays out above the gates, so
  # that the gates' own clock comes early against the registers that drive
  # their enables (run 120, 0.28 ns of setup margin).
  if {[behind_clock_gate $inst]} {
    continue
  }
  set leaf 1
  foreach iterm [clock_net_inputs [[$inst findITerm X] getNet]] {
    set load_master [[$iterm getInst] getMaster]
    if {[$load_master isBlock] || [string match sg13g2_buf_* [$load_master getName]] || [$load_master getName] eq "sg13g2_slgcp_1"} {
      set leaf 0
      break
    }
  }
  if {$leaf && $leaf_keep_slack ne "" && [launch_slack [[$inst findITerm X] getNet]] < $leaf_keep_slack} {
    incr kept_leaves
    continue
  }
  set slew [get_property [sta::find_pin $name/X] slew_max]
  if {$slew ne "" && $slew < ($leaf ? $size_leaf_slew : $size_level_slew)} {
    lappend resized $inst [dict get $size_down $master]
  }
}
set size_report [open [file join $report_dir clock_sizing.txt] w]
set size_counts {}
foreach {inst smaller} $resized {
  dict incr size_counts "[[$inst getMaster] getName] to $smaller"
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$smaller] 0]
}
dict for {change count} $size_counts {
  puts $size_report [format "%-34s %5d" $change $count]
}
puts "cts: [expr {[llength $resized] / 2}] clock buffers sized down"
if {$leaf_keep_slack ne ""} {
  puts $size_report [format "%-34s %5d" "leaves kept for launch slack" $kept_leaves]
  puts "cts: $kept_leaves leaves kept at their size for launch slack under $leaf_keep_slack ns"
}

close $size_report
detailed_placement
estimate_parasitics -placement

# TRUNK DRIVERS
# The tree builder puts its root buffer at the centre of the sinks and
# leaves the mux to drive the trunk up to it, which cost up to 0.45 ns at the
# weak mux. A strong buffer beside the mux takes the trunk over.
proc root_net {clock} {
  global clock_muxes
  set mux [[ord::get_db_block] findInst "[dict get $clock_muxes $clock].u_mux"]
  if {$mux eq "NULL"} {
    error "no clock mux for $clock"
  }
  return [[$mux findITerm X] getNet]
}

proc mux_location {clock} {
  set box [[[[root_net $clock] getFirstOutput] getInst] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

foreach clock [dict keys $clock_muxes] {
  insert_buffer -net [[root_net $clock] getName] -buffer_cell $tree_drive_cell -location [mux_location $clock] \
    -buffer_name ${clock}_trunk_drive -net_name ${clock}_trunk
}

# ROOT LATENCY
# Buffers between a clock mux and its trunk driver bring the mean register
# latency up to the target. clk_cfg follows clk_core, whichever of the two
# is later.
proc mean_latency {clock} {
  return [mean_clock_arrival $clock slow]
}

set natural {}
foreach clock [dict keys $latency_targets] {
  dict set natural $clock [mean_latency $clock]
}
set target [tcl::mathfunc::max {*}[dict values $latency_targets] {*}[dict values $natural]]

set latency_report [open [file join $report_dir root_latency.txt] w]
foreach clock [dict keys $latency_targets] {
  set mean [dict get $natural $clock]
  set step 0.1
  set added 0
  while {$mean + $step / 2 < $target - $latency_tolerance} {
    insert_buffer -net [[root_net $clock] getName] -buffer_cell $latency_step_cell -location [mux_location $clock] \
      -buffer_name ${clock}_root_delay -net_name ${clock}_root_delay_net
    incr added
    set before $mean
    set mean [mean_latency $clock]
    set step [expr {max(0.02, $mean - $before)}]
  }
  puts $latency_report [format "%-9s tree %.3f ns  buffers %2d  mean %.3f ns  target %.3f ns" \
    $clock [dict get $natural $clock] $added $mean $target]
}
close $latency_report
detailed_placement

# SKEW SCHEDULE
set schedule_steps {late trim groups candidates}
set trim_report_file skew_trim.txt
source [file join $flow_dir skew_schedule.tcl]

# CHECKS
estimate_parasitics -placement
check_placement
report_clock_skew -digits 3
report_stage_timing 7_cts

write_stage 7_cts.odb
