source [file join [file dirname [info script]] backend.tcl]

set step $::env(ECO_STEP)
# Named eco_input, since skew_schedule.tcl, sourced below, sets input.
set eco_input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)

# Extraction runs in a session of its own, because it drops the router's
# patches from the wires in memory and the router then stops on them
# (DRT-1010, non-orthogonal wire).
if {$step eq "extract"} {
  load_corners {slow fast}
  read_db [file join $build_dir $eco_input.odb]
  extract_corners $eco_input {slow fast}
  exit
}
if {$step ne "repair"} {
  error "ECO_STEP must be extract or repair, not $step"
}

# The functional rounds leave scan_en free, so that the chains' links are
# timed with the functional paths. The shift round reads the shift
# constraints and mends hold alone.
set mode $::env(ECO_MODE)
load_routed_stage $eco_input.odb {slow fast} $mode
if {$mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
}
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner [file join $build_dir ${eco_input}_$corner.spef]
}
report_stage_timing ${output}_before

proc worst_slack {side} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}

# Widest skew of any domain past its trim window, in ns.
proc domain_skew {} {
  set widest -1e9
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set values {}
    dict for {pin corners} $pins {
      lappend values [dict get $corners slow]
    }
    set skew [sta::time_sta_ui [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    set widest [expr {max($widest, $skew - [clock_trim_window $clock])}]
  }
  return $widest
}

# Pins that break a slew, capacitance or fanout limit on the extracted
# wires, from the checker's own report.
# A fanout one over its limit is printed with an empty slack column.
proc electrical_pins {{checks {-max_slew -max_capacitance -max_fanout}}} {
  utl::teeStringBegin
  report_check_types {*}$checks -violators
  set report [utl::teeStringEnd]
  set pins {}
  # Blanks only between the columns: \s would also match the line break,
  # and the rule of dashes above the first violator then swallowed it.
  foreach {line pin} [regexp -all -inline -line {^(\S+)[ \t]+\S+[ \t]+\S+(?:[ \t]+\S+)?[ \t]+\(VIOLATED\)} $report] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

# CLOCK SLEW
# The repair holds every input pin on a clock net to the bound at slow,
# buffers' too, since a slow edge at a buffer's input comes out slow again.
# A round is met once no register or macro clock pin over it has a driver
# that can still be strengthened, or, on sg13g2_buf_16, registers that can
# still be given a driver of their own.
proc clock_split_groups {net} {
  global eco_clock_group_span max_tree_fanout
  set driver [[$net getFirstOutput] getInst]
  if {[[$driver getMaster] getName] ne "sg13g2_buf_16"} {
    return {}
  }
  set input_net [[$driver findITerm A] getNet]
  if {$input_net eq "NULL"} {
    return {}
  }
  # Only leaf nets, whose loads are all registers, are split, so that the
  # tree's own levels stay as built.
  set loads [clock_net_inputs $net]
  foreach iterm $loads {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match sg13g2_buf_* [$master getName]] || [$master getName] eq "sg13g2_slgcp_1"} {
      return {}
    }
  }
  set groups [clock_load_groups $loads $eco_clock_group_span]
  if {[llength $groups] < 2 || [llength [clock_net_inputs $input_net]] + [llength $groups] - 1 > $max_tree_fanout} {
    return {}
  }
  # The driver keeps the group nearest to it.
  set box [$driver getBBox]
  set ranked {}
  foreach group $groups {
    lassign [load_centroid $group] x y
    lappend ranked [list [expr {abs($x - [ord::dbu_to_microns [$box xMin]]) + abs($y - [ord::dbu_to_microns [$box yMin]])}] $group]
  }
  set result {}
  foreach entry [lsort -real -index 0 $ranked] {
    lappend result [lindex $entry 1]
  }
  return $result
}

proc slow_clock_nets {sinks_only} {
  global eco_clock_slew_bound
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {$sinks_only && ([string match sg13g2_buf_* $master] || $master eq "sg13g2_slgcp_1")} {
        continue
      }
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL"} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
    set master [[$net getFirstOutput] getInst]
    set master [[$master getMaster] getName]
    if {$sinks_only && ![regexp {^sg13g2_buf_[1248]$} $master] && ($worst <= $eco_clock_slew_bound || ![llength [clock_split_groups $net]])} {
      continue
    }
    if {$worst > $eco_clock_slew_bound} {
      lappend nets [list $net $worst]
    }
  }
  return $nets
}

set electrical [expr {$mode eq "func" ? [llength [electrical_pins]] : 0}]
set slow_clocks [expr {$mode eq "func" ? [llength [slow_clock_nets 1]] : 0}]
set setup_met [expr {$mode ne "func" || [worst_slack max] >= $eco_setup_floor}]
set hold_met [expr {[worst_slack min] >= $eco_hold_floor}]
set skew_met [expr {!$::env(ECO_TRIM) || [domain_skew] <= 0.0}]

# GROUPS
# Every functional round reads the scheduled branches, and one that
# arrives more than the regroup window before its plan is not met. The
# clock-slew repair strengthens tree drivers in any round, and in run 120
# that left three host_request branches 0.16 to 0.18 ns early after the
# first round, then the only one that regrouped.
set groups_met 1
if {$mode eq "func"} {
  set schedule_steps {}
  set trim_report_file ${output}_schedule_read.txt
  source [file join $flow_dir skew_schedule.tcl]
  set regroup_apply 0
  set regroup_report_file ${output}_groups_before.txt
  source [file join $flow_dir regroup.tcl]
  set groups_met [expr {$regroup_early == 0 && $regroup_late == 0}]
  puts "eco: $regroup_early scheduled branches more than [format %.3f $regroup_window] ns before their plan"
  if {$regroup_late_window ne ""} {
    puts "eco: $regroup_late scheduled branches more than [format %.3f $regroup_late_window] ns after their plan"
  }
}
# LATE GATED BRANCHES
# A clock gate whose unscheduled registers routing left later than
# late_branch_target takes its clock from an earlier net of its tree,
# which takes the delay between the two out of the gate's subtree alone.
# The net is the input net of the buffer that drives the gate, or another
# net of the same tree with a load within late_branch_reach of the gate,
# and the gain is read at that net's load nearest to the gate. A move may
# not put the subtree's earliest register ahead of the earliest
# unscheduled register of the rest of its domain: in run 166, which took
# the input net alone and bounded the gain from below only, entry 9's gate
# moved a second time for 0.019 ns over the target and gained 0.275 ns.
# Of the nets that bring the latest register under the target, the one
# with the smallest gain is taken; where none does, the one with the
# largest gain over late_branch_min_gain, and the next round reads the
# gate again. A net needs room under the fanout
# limit, and the gate's enable and scan enable must keep
# late_branch_enable_margin of setup beyond the gain. Each functional
# round moves a gate once at most and reads it again on the next
# extraction.
proc gate_subtree_sinks {net} {
  set sinks {}
  foreach iterm [clock_net_inputs $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend sinks {*}[gate_subtree_sinks [[$inst findITerm X] getNet]]
    } elseif {$master eq "sg13g2_slgcp_1"} {
      lappend sinks {*}[gate_subtree_sinks [[$inst findITerm GCLK] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc pin_setup_slack {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return 1e6
  }
  set slack [get_property $pin slack_max]
  return [expr {[string is double -strict $slack] ? $slack : 1e6}]
}

# The driver at the top of the buffers above a net, or NULL where a clock
# gate stands above it.
proc tree_root_driver {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      return NULL
    }
    if {![string match sg13g2_buf_* $master]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# A moved gate joins a net with a load within this reach (um) of it, and a
# move gains at least the smaller bound (ns), which a reroute of two clock
# nets can take back.
set late_branch_reach 150.0
set late_branch_min_gain 0.05
# Gates move in the first rounds only, so that the last moves are extracted
# and timed in a round that moves none. A move changes the loads of two
# tree nets and can make another gate late: in release 1.4's second layout
# (run 179) each of rounds 3 to 5 moved a gate that an earlier move had
# made late by up to 0.09 ns (u_deadline.g_entry[1] twice), and the stage
# ended without a round that met.
set late_branch_rounds 3
set late_gates {}
set late_nets {}
set eco_round $::env(ECO_ROUND)
if {$mode eq "func" && $late_branch_target ne "" && $eco_round > $late_branch_rounds} {
  puts "eco: clock gates stay in round $eco_round, since gates move in rounds 1 to $late_branch_rounds"
}
if {$mode eq "func" && $late_branch_target ne "" && $eco_round <= $late_branch_rounds} {
  set scheduled_names {}
  foreach entry $schedule {
    foreach pattern [lindex $entry 1] {
      foreach iterm [member_pins $pattern] {
        dict set scheduled_names [iterm_name $iterm] 1
      }
    }
  }
  # Register and macro clock pins with their clock and latency at slow;
  # antenna diodes on the subtree's nets are no sinks.
  set sink_latency {}
  set sink_clock {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set name [iterm_name [sta::sta_to_db_pin $pin]]
      dict set sink_latency $name [sta::time_sta_ui [dict get $corners slow]]
      dict set sink_clock $name $clock
    }
  }
  # Unscheduled registers of each domain, earliest first.
  set free_sinks {}
  dict for {name latency} $sink_latency {
    if {![dict exists $scheduled_names $name]} {
      dict lappend free_sinks [dict get $sink_clock $name] [list $latency $name]
    }
  }
  dict for {clock entries} $free_sinks {
    dict set free_sinks $clock [lsort -real -index 0 $entries]
  }
  # Nets of the main trees, with their loads and the driver at their top.
  set tree_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    if {![string match sg13g2_buf_* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
      continue
    }
    set root [tree_root_driver $net]
    if {$root ne "NULL"} {
      lappend tree_nets [list $net $root]
    }
  }
  set late_candidates {}
  foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
      continue
    }
    set latest ""
    set earliest ""
    set members {}
    foreach iterm [gate_subtree_sinks [[$gate findITerm GCLK] getNet]] {
      set name [iterm_name $iterm]
      if {[dict exists $scheduled_names $name] || ![dict exists $sink_latency $name]} {
        continue
      }
      set latency [dict get $sink_latency $name]
      dict set members $name 1
      if {$latest eq "" || $latency > $latest} {
        set latest $latency
      }
      if {$earliest eq "" || $latency < $earliest} {
        set earliest $latency
        set clock [dict get $sink_clock $name]
      }
    }
    if {$latest ne "" && $latest > $late_branch_target} {
      lappend late_candidates [list $gate $latest $earliest $clock $members]
    }
  }
  set added {}
  set late_report [open [file join $report_dir ${output}_late_gates.txt] w]
  foreach candidate [lsort -real -decreasing -index 1 $late_candidates] {
    lassign $candidate gate latest earliest clock members
    set gate_name [$gate getName]
    set clock_net [[$gate findITerm CLK] getNet]
    set root [tree_root_driver $clock_net]
    set arrival [pin_latency $gate_name/CLK]
    # Earliest unscheduled register of the domain outside this subtree.
    set floor ""
    foreach entry [dict get $free_sinks $clock] {
      if {![dict exists $members [lindex $entry 1]]} {
        set floor [lindex $entry 0]
        break
      }
    }
    set need [expr {$latest - $late_branch_target}]
    set limit [expr {$floor eq "" ? 1e6 : $earliest - $floor}]
    set enable_slack [expr {min([pin_setup_slack $gate_name/GATE], [pin_setup_slack $gate_name/SCE])}]
    set gx [ord::dbu_to_microns [[$gate getBBox] xMin]]
    set gy [ord::dbu_to_microns [[$gate getBBox] yMin]]
    set upper ""
    set driver [[$clock_net getFirstOutput] getInst]
    if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      set upper [[$driver findITerm A] getNet]
    }
    set best ""
    set part ""
    set refused ""
    if {$root eq "NULL"} {
      set refused "behind another gate or off the tree"
    } else {
      foreach entry $tree_nets {
        lassign $entry net net_root
        if {$net_root ne $root || $net eq $clock_net} {
          continue
        }
        # The load nearest to the gate, or the driver for the input net
        # above the gate.
        set nearest ""
        set distance 1e9
        foreach iterm [clock_net_inputs $net] {
          lassign [iterm_location $iterm] x y
          set d [expr {abs($x - $gx) + abs($y - $gy)}]
          if {$d < $distance} {
            set distance $d
            set nearest $iterm
          }
        }
        if {$nearest eq "" || ($distance > $late_branch_reach && $net ne $upper)} {
          continue
        }
        set at [pin_latency [iterm_name $nearest]]
        if {$at eq ""} {
          continue
        }
        set gain [expr {$arrival - $at}]
        set room [expr {$max_tree_fanout - [llength [clock_net_inputs $net]] - ([dict exists $added [$net getName]] ? [dict get $added [$net getName]] : 0)}]
        if {$gain < $late_branch_min_gain || $gain > $limit || $room < 1 || $enable_slack < $gain + $late_branch_enable_margin} {
          if {$net eq $upper} {
            set refused [format "input net %s: gain %.3f ns against %.3f to %.3f ns, room %d, enable slack %.3f ns" \
              [$net getName] $gain $need $limit $room $enable_slack]
          }
          continue
        }
        if {$gain >= $need} {
          if {$best eq "" || $gain < [lindex $best 1]} {
            set best [list $net $gain $distance]
          }
        } elseif {$part eq "" || $gain > [lindex $part 1]} {
          set part [list $net $gain $distance]
        }
      }
    }
    if {$best eq ""} {
      set best $part
    }
    if {$best eq ""} {
      set action "left: no net qualifies ($refused)"
    } else {
      lassign $best net gain distance
      set action [format "moved to %s, about %.3f ns earlier (needs %.3f to %.3f), %.0f um away, enable slack %.3f ns" \
        [$net getName] $gain $need $limit $distance $enable_slack]
      dict incr added [$net getName]
      lappend late_gates [list $gate $net]
    }
    puts $late_report [format "%-55s latest %.3f ns, on %s: %s" $gate_name $latest [$driver getName] $action]
  }
  close $late_report
  puts "eco: [llength $late_gates] clock gates with registers after [format %.3f $late_branch_target] ns take an earlier net"
}
puts "eco: $electrical pins over an electrical limit, $slow_clocks clock nets on a weak driver or with registers apart, over [format %.3f $eco_clock_slew_bound] ns of slew at a register or macro"
puts [format "eco: setup %.3f ns, hold %.3f ns, floors %.3f and %.3f ns" [worst_slack max] [worst_slack min] $eco_setup_floor $eco_hold_floor]
if {$setup_met && $hold_met && $skew_met && $groups_met && $electrical == 0 && $slow_clocks == 0 && ![llength $late_gates]} {
  puts "eco: met on the extracted parasitics"
  file copy -force [file join $build_dir $eco_input.odb] [file join $build_dir $output.odb]
  close [open [file join $build_dir $output.met] w]
  exit
}
file delete -force [file join $build_dir $output.met]

proc snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

set placement_before [snapshot]
global_route -start_incremental

foreach entry $late_gates {
  lassign $entry gate upper
  set iterm [$gate findITerm CLK]
  dict set late_nets [[$iterm getNet] getName] [$iterm getNet]
  $iterm disconnect
  $iterm connect $upper
  dict set late_nets [$upper getName] $upper
}

# CLOCK TRIM
# Registers that routing left more than the trim window ahead of the
# latest one in their domain get a buffer on their own leaf net, and
# scheduled branches that arrive early are brought back to their plan. This
# comes before the repair, which then sees the later capture. The trim runs
# in the first round only, since each reroute moved the latest sinks later
# again; the regroup runs in any round that finds an early branch (GROUPS
# above).
if {$::env(ECO_TRIM)} {
  # A buffer in front of a single pin crashed in the placer's legality
  # check (signal 8 in pointOffMacro) until the placer had run once in the
  # session. The routed placement is legal, so nothing moves.
  detailed_placement

  # The trim never aims above the ceiling: a domain whose latest sink is
  # later than that gets a wider window, so that its floor stays the
  # ceiling less its own window. In the 125 MHz grade's run 161 one
  # register at 2.972 ns set clk_core's floor at 2.472 ns, and the trim
  # lifted 837 registers past the 2.7 ns cap. Release 1.1's latest was
  # 2.521 ns, under the ceiling.
  set trim_ceiling 2.55
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set values {}
    dict for {pin corners} $pins {
      lappend values [dict get $corners slow]
    }
    set top [sta::time_sta_ui [tcl::mathfunc::max {*}$values]]
    if {$top > $trim_ceiling} {
      set window [clock_trim_window $clock]
      dict set trim_windows $clock [expr {$window + $top - $trim_ceiling}]
      puts [format "eco: %s latest at %.3f ns, trim floor %.3f ns under the ceiling of %.2f ns" $clock $top \
        [expr {$trim_ceiling - $window}] $trim_ceiling]
    }
  }
  set schedule_steps {trim}
  set trim_report_file ${output}_skew_trim.txt
  source [file join $flow_dir skew_schedule.tcl]
}
# The branches are brought back to their plan in the first round, and in
# any later one that finds a branch early.
if {$::env(ECO_TRIM) || !$groups_met} {
  if {!$::env(ECO_TRIM)} {
    detailed_placement
  }
  set regroup_apply 1
  set regroup_report_file ${output}_regroup.txt
  source [file join $flow_dir regroup.tcl]
}

# REPAIR
# Slew and capacitance are mended on the extracted wires, where long nets
# on weak drivers show their real load. repair_design cannot serve here,
# since it sizes from wire-load models without placement estimates
# (EST-0027): in one run it put sg13g2_buf_1 on a 685 um net of eight
# loads, which missed setup by 0.32 ns after the reroute. The driver of each
# net over a limit is taken up to sg13g2_buf_8 instead, or gets one beside
# it when it is not a buffer.
set drive_cell sg13g2_buf_8
set strengthened {}
# A net over the fanout limit keeps the group of loads nearest its driver,
# and every other group of at most seven gets an sg13g2_buf_8 of its own.
# Strengthening the driver cannot mend it, and a buffer beside the driver
# only moves the fanout onto the buffer.
if {$electrical} {
  if {!$::env(ECO_TRIM)} {
    detailed_placement
  }
  set split_nets {}
  foreach name [electrical_pins -max_fanout] {
    if {[catch {sta::sta_to_db_pin [get_pins $name]} iterm]} {
      continue
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
      continue
    }
    set net [$iterm getNet]
    if {[dict exists $split_nets [$net getName]]} {
      continue
    }
    dict set split_nets [$net getName] 1
    set box [[$iterm getInst] getBBox]
    set origin [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    set ranked {}
    set limit $max_tree_fanout
    set max_tree_fanout [expr {$limit - 1}]
    foreach group [clock_load_groups [clock_net_inputs $net] 1e6] {
      lassign [load_centroid $group] x y
      lappend ranked [list [expr {abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1])}] $group]
    }
    set max_tree_fanout $limit
    set ranked [lsort -real -index 0 $ranked]
    set kept 1
    if {[llength [lindex $ranked 0 1]] + [llength $ranked] - 1 > $limit} {
      set kept 0
    }
    foreach entry [lrange $ranked $kept end] {
      set pins {}
      foreach load [lindex $entry 1] {
        lappend pins [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      }
      insert_buffer -net [$net getName] -load_pins $pins -buffer_cell sg13g2_buf_8 \
        -location [load_centroid [lindex $entry 1]] -buffer_name eco_fanout -net_name eco_fanout_net
    }
  }
  puts "eco: [dict size $split_nets] nets over the fanout limit split"
  foreach name [electrical_pins {-max_slew -max_capacitance}] {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getSigType] eq "CLOCK" || [dict exists $strengthened [$net getName]]} {
      continue
    }
    dict set strengthened [$net getName] 1
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_[124]$} $master]} {
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$drive_cell] 0]
    } elseif {![string match sg13g2_buf_* $master] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      insert_buffer -net [$net getName] -buffer_cell $drive_cell \
        -location [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name eco_drive -net_name eco_drive_net
    }
  }
  puts "eco: [dict size $strengthened] drivers strengthened"
}

# Clock nets over the slew bound get a stronger driver, up to
# sg13g2_buf_16. Nets are not buffered here: in a trial, clones and
# repeaters on many nets moved loads between nets, legalization then
# displaced cells by up to 113 um, and the 2,752 rerouted nets came back
# with detours of up to 0.5 pF, which broke setup by 3.2 ns and hold by
# 3.6 ns. The one exception is a net already on sg13g2_buf_16 whose
# registers lie apart: a leaf net of u_copy.job_clk reached 156 ps at
# typical on its one register 230 um from the other four, which no driver
# can mend. Each further group of its registers gets an sg13g2_buf_8 of
# its own beside them, fed from the driver's input, which keeps the
# branch's depth. A net that stays over the bound is listed in the report.
set clock_clones 0
set reshaped_nets {}
if {$mode eq "func"} {
  set clock_report [open [file join $report_dir ${output}_clock_slew.txt] w]
  foreach entry [slow_clock_nets 0] {
    lassign $entry net slew
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    set action "left"
    set groups [clock_split_groups $net]
    if {[regexp {^sg13g2_buf_[1248]$} $master]} {
      set stronger [expr {$master eq "sg13g2_buf_8" ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
      replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */$stronger] 0]
      set action "sized to $stronger"
    } elseif {[llength $groups] > 1} {
      set input_net [[$driver findITerm A] getNet]
      set clone_master [[ord::get_db] findMaster $eco_clock_clone_cell]
      foreach group [lrange $groups 1 end] {
        incr clock_clones
        # Names run on from the clones of earlier rounds.
        set index 1
        while {[$block findInst eco_clock_clone_$index] ne "NULL" || [$block findNet eco_clock_clone_net_$index] ne "NULL"} {
          incr index
        }
        set clone [odb::dbInst_create $block $clone_master eco_clock_clone_$index]
        set clone_net [odb::dbNet_create $block eco_clock_clone_net_$index]
        $clone_net setSigType CLOCK
        [$clone findITerm A] connect $input_net
        [$clone findITerm X] connect $clone_net
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $clone_net
        }
        lassign [load_centroid $group] x y
        $clone setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $clone setPlacementStatus PLACED
      }
      dict set reshaped_nets [$net getName] $net
      set action "[expr {[llength $groups] - 1}] groups given an $eco_clock_clone_cell"
    }
    puts $clock_report [format "%-60s %-16s %2d loads  slew %.3f ns  %s" [$net getName] $master \
      [llength [clock_net_inputs $net]] $slew $action]
  }
  close $clock_report
}
puts "eco: $clock_clones clock drivers added beside registers apart from their net"

# CLOCK FANOUT
# Antenna repair hangs its diodes on the net that they protect, and each
# counts against the kit's fanout limit of 8. Once leaves and levels were
# sized by their load, some long clock nets, whose loads now have smaller
# gates, took up to six diodes beside three buffers (run 120), where the
# signal nets' fanout repair above does not reach. Such a net's driver gets
# a copy on its own input net, which keeps the branch's depth, and the copy
# takes the half of the loads, diodes included, that lies further from the
# driver.
set fanout_clones 0
if {$mode eq "func"} {
  foreach name [electrical_pins -max_fanout] {
    # The report prints instance names without the escapes of their
    # brackets.
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      set pin [sta::find_pin [string map {[ \\[ ] \\]} [file dirname $name]]/[file tail $name]]
    }
    if {$pin eq "NULL"} {
      puts "eco: pin $name over the fanout limit not found"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] ne "CLOCK" || [dict exists $reshaped_nets [$net getName]]} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    set input_net [[$driver findITerm A] getNet]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]] || $input_net eq "NULL" \
        || [llength [clock_net_inputs $input_net]] + 1 > $max_tree_fanout} {
      puts "eco: clock net [$net getName] over the fanout limit left: its driver cannot be copied"
      continue
    }
    set box [$driver getBBox]
    set ranked {}
    foreach load [clock_net_inputs $net] {
      lassign [iterm_location $load] x y
      lappend ranked [list [expr {abs($x - [ord::dbu_to_microns [$box xMin]]) + abs($y - [ord::dbu_to_microns [$box yMin]])}] $load]
    }
    set ranked [lsort -real -index 0 $ranked]
    set moved {}
    foreach entry [lrange $ranked [expr {[llength $ranked] / 2}] end] {
      lappend moved [lindex $entry 1]
    }
    set index 1
    while {[$block findInst eco_clock_clone_$index] ne "NULL" || [$block findNet eco_clock_clone_net_$index] ne "NULL"} {
      incr index
    }
    set clone [odb::dbInst_create $block [$driver getMaster] eco_clock_clone_$index]
    set clone_net [odb::dbNet_create $block eco_clock_clone_net_$index]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect $input_net
    [$clone findITerm X] connect $clone_net
    foreach load $moved {
      $load disconnect
      $load connect $clone_net
    }
    lassign [load_centroid $moved] x y
    $clone setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $clone setPlacementStatus PLACED
    dict set reshaped_nets [$net getName] $net
    dict set reshaped_nets [$input_net getName] $input_net
    incr fanout_clones
    puts "eco: clock net [$net getName] over the fanout limit: [llength $moved] of its [llength $ranked] loads moved to a copy of its driver"
  }
}
puts "eco: $fanout_clones clock drivers copied for the fanout limit"

# Setup is mended by sizing alone. Buffer moves build their trees from the
# global routes, which no longer match the detailed wires (RSZ-0074), and
# buffer removal crashed on the extracted parasitics (signal 11).
if {$mode eq "func" && [worst_slack max] < $eco_setup_floor} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -skip_buffering -skip_gate_cloning
}
if {[worst_slack min] < $eco_hold_floor} {
  repair_timing -hold -hold_margin $eco_hold_margin
}

detailed_placement
report_stage_timing ${output}_repaired

# REROUTE
# Only the cells that the repair added, sized or moved lose their wires.
# The router then connects them again inside the existing routing.
set touched {}
dict for {name state} [snapshot] {
  if {[dict exists $placement_before $name] && [dict get $placement_before $name] eq $state} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
# A net that lost registers to a new driver keeps no wire to them.
dict for {name net} $reshaped_nets {
  dict set touched $name $net
}
# A net that lost or gained a clock gate is routed again.
dict for {name net} $late_nets {
  dict set touched $name $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted"

global_route -end_incremental
set route_options [list -output_drc [file join $report_dir ${output}_drc.rpt] -verbose 1]
detailed_route {*}$route_options
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas $diode_cell
  detailed_route {*}$route_options
}
rename_instance_named_nets
write_stage $output.odb

# The report is written last, from the checker's own summary. Called with
# -report_file, check_antennas twice left the session's script damaged
# once the database was written ("invalid command name le" in one run,
# "invalid command name _antennas.rpt]}" in run 125, a line past the end of
# this file), and the second time the session stopped with an error.
utl::teeStringBegin
set antenna_nets [check_antennas]
set antenna_summary [utl::teeStringEnd]
set antenna_report [open [file join $report_dir ${output}_antennas.rpt] w]
puts $antenna_report [string trim $antenna_summary]
close $antenna_report
puts "eco: $antenna_nets nets over an antenna ratio after the last reroute"
