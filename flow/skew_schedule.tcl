# Sourced by the clock tree stage once the tree is built and its clocks are
# propagated, and by the ECO for the trim alone. schedule_steps names the
# steps to run, trim_report_file the trim's report. The macros' clock pins
# come in detached (::detached_clock_pins).

package require csv

# SCHEDULE
set input [open $schedule_file]
set header [::csv::split [gets $input]]
if {$header ne {group members planned_latency_ns measured_min_ns measured_max_ns reason}} {
  error "$schedule_file: unexpected header $header"
}
set schedule {}
while {[gets $input line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  set fields [::csv::split $line]
  lassign $fields group members planned measured_min measured_max reason
  if {[llength $fields] != 6 || ![string is double -strict $planned] || $reason eq ""} {
    error "$schedule_file: cannot read the line for [lindex $fields 0]"
  }
  lappend schedule [list $group $members $planned]
}
close $input

# A member is INSTANCE/PIN. The netlist is flat, so the hierarchy in the
# instance part may be written with / or with the . that synthesis uses.
proc member_pins {pattern} {
  set pin [file tail $pattern]
  set instance [file dirname $pattern]
  set dotted [string map {/ .} $instance]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match $instance $name] || [string match $dotted $name]} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc mean_pin_latency {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set latency [pin_latency [iterm_name $iterm]]
    if {$latency eq ""} {
      return ""
    }
    set sum [expr {$sum + $latency}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Nets of a tree from its root net down through buffers, not through clock
# gates, so that a branch never hangs behind an enable.
proc tree_nets {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  return $found
}

proc input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Tree nets that a detached pin may hang on, with the latency at their
# driver. They are measured once for each group, since a branch moves the
# others by a few picoseconds at most.
proc tap_candidates {root} {
  set found {}
  foreach net [tree_nets $root] {
    set driver [$net getFirstOutput]
    set latency [pin_latency [iterm_name $driver]]
    if {$latency ne ""} {
      lappend found [list $net $latency [iterm_location $driver]]
    }
  }
  return $found
}

# The tap is the nearest candidate that arrives before the limit and still
# has room under the fanout limit. Nets that arrive much earlier than needed
# come last, so that few buffers are stacked.
proc choose_tap {candidates location planned limit} {
  global max_tree_fanout
  lassign $location x y
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate net latency driver_location
    if {$latency > $limit || [input_count $net] >= $max_tree_fanout} {
      continue
    }
    lassign $driver_location driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    set late [expr {$latency < $planned - 0.7}]
    lappend ranked [list $late $distance $net $latency]
  }
  if {![llength $ranked]} {
    error "no tree net arrives before $limit ns"
  }
  return [lrange [lindex [lsort -integer -index 0 [lsort -real -index 1 $ranked]] 0] 2 3]
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [iterm_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# One buffer in front of the branch's pins, on the net that feeds them now.
proc add_stage {group iterms cell location} {
  set pins {}
  foreach iterm $iterms {
    lappend pins [sta::find_pin [iterm_name $iterm]]
  }
  set net [[lindex $iterms 0] getNet]
  insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $cell \
    -location $location -buffer_name ${group}_skew -net_name ${group}_skew_net
}

# A detached pin's first stages run from its tap to the pin, one
# sg13g2_buf_8 every repeater_span um at most. A single stage on 600 to
# 740 um of wire to the bottom SRAMs came out up to 0.16 ns late once
# routed, on sg13g2_buf_4 and on sg13g2_buf_16 alike, since the wire's
# routed RC is far from its estimate, and the ECO's slew sizing then moved
# such a pin by up to 0.33 ns.
set repeater_span 250.0
proc repeater_locations {from to} {
  global repeater_span
  lassign $from from_x from_y
  lassign $to to_x to_y
  set distance [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {max(1, int(ceil($distance / $repeater_span)))}]
  set locations {}
  for {set index 0} {$index < $count} {incr index} {
    set share [expr {double($index) / $count}]
    lappend locations [list [expr {$from_x + ($to_x - $from_x) * $share}] [expr {$from_y + ($to_y - $from_y) * $share}]]
  }
  return $locations
}

# Takes out the count stages nearest the pin and leaves it unconnected.
proc remove_stages {pin count} {
  for {set index 0} {$index < $count} {incr index} {
    set stage_net [$pin getNet]
    set buffer [[$stage_net getFirstOutput] getInst]
    set input_net NULL
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      }
    }
    $pin disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $stage_net
    if {$index < $count - 1} {
      $pin connect $input_net
    }
  }
}

# A trim buffer at a leaf follows its load. An sg13g2_buf_2 in front of five
# to seven registers that lay apart gave 285 ps of slew at typical.
proc trim_cell {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [iterm_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= 2 && $span < 50.0} {
    return sg13g2_buf_2
  } elseif {[llength $iterms] <= 8 && $span < 150.0} {
    return sg13g2_buf_4
  }
  return sg13g2_buf_8
}

# LATE SINKS
# The tree builder pads short branches with delay buffers up to its deepest
# one. Where that pushes the latest sink of a domain past the cap, or more
# than the trim window behind the earliest, a padding buffer on its path is
# taken out again, which moves its whole branch earlier. It is bypassed by
# hand, since remove_buffers with an unmatched name strips every buffer, the
# tree's too.
proc path_buffers {iterm} {
  set found {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend found $inst
      set net [[$inst findITerm A] getNet]
    } elseif {$master eq "sg13g2_slgcp_1"} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $found
}

proc sink_latencies {clock} {
  set latencies {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    dict set latencies $pin [sta::time_sta_ui [dict get $corners slow]]
  }
  return $latencies
}

set trim_report [open [file join $report_dir $trim_report_file] w]
if {"late" in $schedule_steps} {
  foreach clock [dict keys $clock_muxes] {
    for {set removed 0} {$removed < 40} {incr removed} {
      set latest ""
      set earliest ""
      dict for {pin latency} [sink_latencies $clock] {
        if {$latest eq "" || $latency > [lindex $latest 1]} {
          set latest [list $pin $latency]
        }
        if {$earliest eq "" || $latency < $earliest} {
          set earliest $latency
        }
      }
      lassign $latest pin latency
      if {$latency <= $latency_cap && $latency - $earliest <= [clock_trim_window $clock]} {
        break
      }
      set padding ""
      foreach inst [path_buffers [sta::sta_to_db_pin $pin]] {
        set fanout [expr {[input_count [[$inst findITerm A] getNet]] - 1 + [input_count [[$inst findITerm X] getNet]]}]
        if {[string match delaybuf_* [$inst getName]] && $fanout <= $max_tree_fanout} {
          set padding $inst
          break
        }
      }
      if {$padding eq ""} {
        break
      }
      puts $trim_report [format "%-9s latest %.3f ns at %s, bypassed %s" $clock $latency [get_full_name $pin] [$padding getName]]
      bypass_buffer $padding
    }
  }
}

# SKEW TRIM
# Registers that the tree left far ahead of the rest of their domain get
# buffers in front of them on their own leaf net, until the domain spreads
# over no more than the trim window. Macros are trimmed by the schedule.
set scheduled {}
foreach entry $schedule {
  foreach pattern [lindex $entry 1] {
    foreach iterm [member_pins $pattern] {
      dict set scheduled [get_full_name [sta::find_pin [iterm_name $iterm]]] 1
    }
  }
}
# The delay goes in at the highest net of the tree whose registers are all
# early, so that one buffer there serves a whole subtree. Put in front of
# each leaf net instead, as release 1.0 did, the trim took 194 buffers on
# full-rate leaf nets (1.33 mW), 176 of them on clk_pe, whose leaf
# branches were early together. A net qualifies when every register below
# it belongs to the domain and is unscheduled, and the latest of them is
# under the floor plus trim_reach. Its stages go on until its earliest register
# reaches the floor, as long as its latest one stays under the domain's
# latest; registers still early after that are taken up in the next pass,
# lower in the tree.
proc clock_net_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master] || $master eq "sg13g2_slgcp_1"} {
    return $inst
  }
  return ""
}

# Nets from a register's own clock net up through buffers and clock gates.
proc branch_path {iterm} {
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set inst [clock_net_driver $net]
    if {$inst eq ""} {
      break
    }
    lappend path $net
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  return $path
}

# Register and macro clock pins below a net, through buffers and gates.
proc subtree_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [clock_net_inputs $current] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        set output [[$inst findITerm X] getNet]
      } elseif {$master eq "sg13g2_slgcp_1"} {
        if {[$iterm getMTerm] ne [[$inst findITerm CLK] getMTerm]} {
          continue
        }
        set output [[$inst findITerm GCLK] getNet]
      } else {
        lappend sinks $iterm
        continue
      }
      if {$output ne "NULL"} {
        lappend queue $output
      }
    }
  }
  return $sinks
}

if {"trim" in $schedule_steps} {
  foreach clock [dict keys $clock_muxes] {
    set floor ""
    for {set pass 1} {$pass <= 3} {incr pass} {
      set latencies {}
      dict for {pin latency} [sink_latencies $clock] {
        if {![dict exists $scheduled [get_full_name $pin]]} {
          dict set latencies [get_full_name $pin] $latency
        }
      }
      set sorted [lsort -real [dict values $latencies]]
      if {$floor eq ""} {
        set top [lindex $sorted end]
        set floor [expr {$top - [clock_trim_window $clock]}]
      }
      puts $trim_report [format "%-9s pass %d  %d sinks  min %.3f  median %.3f  max %.3f  floor %.3f" $clock $pass \
        [llength $sorted] [lindex $sorted 0] [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end] $floor]

      # Each early register's highest qualifying net.
      set subtree {}
      set qualified {}
      set chosen {}
      dict for {name latency} $latencies {
        if {$latency >= $floor} {
          continue
        }
        set highest ""
        foreach net [branch_path [sta::sta_to_db_pin [sta::find_pin $name]]] {
          set key [$net getName]
          if {![dict exists $qualified $key]} {
            set sinks [subtree_sinks $net]
            set ok [expr {[llength $sinks] > 0}]
            set values {}
            foreach iterm $sinks {
              set sink_name [get_full_name [sta::find_pin [iterm_name $iterm]]]
              if {![dict exists $latencies $sink_name] || [dict get $latencies $sink_name] >= $floor + $::trim_reach} {
                set ok 0
                break
              }
              lappend values [dict get $latencies $sink_name]
            }
            dict set qualified $key $ok
            dict set subtree $key $sinks
          }
          if {![dict get $qualified $key]} {
            break
          }
          set highest $net
        }
        if {$highest ne ""} {
          dict set chosen [$highest getName] $highest
        }
      }
      if {![dict size $chosen]} {
        break
      }

      dict for {key net} $chosen {
        set sinks [dict get $subtree $key]
        set loads [clock_net_inputs $net]
        set leaf 1
        foreach iterm $loads {
          set master [[$iterm getInst] getMaster]
          if {[string match sg13g2_buf_* [$master getName]] || [$master getName] eq "sg13g2_slgcp_1"} {
            set leaf 0
          }
        }
        # A leaf net's stage stands among its registers and follows their
        # load. Higher up, the stage stands beside the net's driver and takes
        # over its wire, so it is the driver's own size; behind a clock gate
        # it is an sg13g2_buf_4.
        if {$leaf} {
          set cell [trim_cell $loads]
          set location [centroid $loads]
        } else {
          set driver [clock_net_driver $net]
          set cell [[$driver getMaster] getName]
          if {![string match sg13g2_buf_* $cell]} {
            set cell sg13g2_buf_4
          }
          set box [$driver getBBox]
          set location [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]]
        }
        set values {}
        foreach iterm $sinks {
          lappend values [pin_latency [iterm_name $iterm]]
        }
        set before_min [tcl::mathfunc::min {*}$values]
        set before_max [tcl::mathfunc::max {*}$values]
        set low $before_min
        set high $before_max
        set step 0.08
        set stages 0
        while {$low < $floor && $high + $step <= $top && $stages < 6} {
          # The loads sit on the last stage's net after the first stage.
          set pins {}
          foreach iterm $loads {
            lappend pins [sta::find_pin [iterm_name $iterm]]
          }
          insert_buffer -net [[[lindex $loads 0] getNet] getName] -load_pins $pins -buffer_cell $cell \
            -location $location -buffer_name ${clock}_trim_skew -net_name ${clock}_trim_skew_net
          incr stages
          set values {}
          foreach iterm $sinks {
            lappend values [pin_latency [iterm_name $iterm]]
          }
          set step [expr {max(0.02, [tcl::mathfunc::min {*}$values] - $low)}]
          set low [tcl::mathfunc::min {*}$values]
          set high [tcl::mathfunc::max {*}$values]
        }
        puts $trim_report [format "%-9s %-50s %4d sinks %-5s %-13s %d stages  %.3f-%.3f ns to %.3f-%.3f ns" \
          $clock $key [llength $sinks] [expr {$leaf ? "leaf" : "upper"}] $cell $stages $before_min $before_max $low $high]
      }
    }

    # A register that shares its leaf net with later ones has no qualifying
    # net. Such registers get buffers in front of them alone, on their own
    # leaf net, as every early register did in release 1.0.
    set latencies {}
    dict for {pin latency} [sink_latencies $clock] {
      if {![dict exists $scheduled [get_full_name $pin]]} {
        dict set latencies $pin $latency
      }
    }
    set early {}
    dict for {pin latency} $latencies {
      if {$latency < $floor} {
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend early [[$iterm getNet] getName] $iterm
      }
    }
    dict for {net branch} $early {
      set stages 0
      set latency [mean_pin_latency $branch]
      while {$latency < $floor && $stages < 6} {
        add_stage ${clock}_trim $branch [trim_cell $branch] [centroid $branch]
        incr stages
        set latency [mean_pin_latency $branch]
      }
      puts $trim_report [format "%-9s %-50s %4d sinks alone %-13s %d stages  mean %.3f ns" \
        $clock $net [llength $branch] [trim_cell $branch] $stages $latency]
    }
  }
}
close $trim_report

# BRANCHES
# Pins that share a net form one branch. Each branch gets buffers in front
# of it, one leaf net at a time, until its mean latency is within reach of
# the plan. Detached pins are first hung on an early tree net.
if {"groups" in $schedule_steps} {
  set schedule_report [open [file join $report_dir skew_schedule.txt] w]
  puts $schedule_report [format "%-12s %-44s %8s %8s %7s" group pin planned latency stages]
  foreach entry $schedule {
    lassign $entry group members planned
    set iterms {}
    foreach pattern $members {
      set matched [member_pins $pattern]
      if {![llength $matched]} {
        error "schedule group $group: $pattern matches no pin"
      }
      lappend iterms {*}$matched
    }

    set branches {}
    foreach iterm $iterms {
      set name [iterm_name $iterm]
      if {[$iterm getNet] eq "NULL"} {
        if {![dict exists $::detached_clock_pins $name]} {
          error "schedule group $group: $name has no clock"
        }
        dict lappend branches "detached $name" $iterm
      } else {
        dict lappend branches [[$iterm getNet] getName] $iterm
      }
    }

    set taps {}
    dict for {key branch} $branches {
      set stages 0
      if {[lindex $key 0] eq "detached"} {
        set pin [lindex $branch 0]
        set root [dict get $::detached_clock_pins [iterm_name $pin]]
        if {![dict exists $taps $root]} {
          dict set taps $root [tap_candidates [[ord::get_db_block] findNet $root]]
        }
        # The stages of a tap that lands too late are taken out again, and
        # the next tap must be earlier by the overshoot.
        set limit [expr {$planned - 0.25}]
        for {set attempt 1} {$attempt <= 6} {incr attempt} {
          lassign [choose_tap [dict get $taps $root] [iterm_location $pin] $planned $limit] tap tap_latency
          $pin connect $tap
          set locations [repeater_locations [iterm_location [$tap getFirstOutput]] [iterm_location $pin]]
          foreach location $locations {
            add_stage $group $branch [expr {[llength $locations] > 1 ? "sg13g2_buf_8" : "sg13g2_buf_4"}] $location
          }
          set latency [pin_latency [iterm_name $pin]]
          if {$latency <= $planned + 0.05 || $attempt == 6} {
            break
          }
          remove_stages $pin [llength $locations]
          set limit [expr {$tap_latency - ($latency - $planned) - 0.02}]
        }
        if {[$pin getNet] eq "NULL"} {
          error "schedule group $group: no tap brings [iterm_name $pin] near $planned ns"
        }
        incr stages [llength $locations]
      }
      set location [centroid $branch]
      set latency [mean_pin_latency $branch]
      while {$latency ne "" && $latency < $planned - 0.05 && $stages < 16} {
        set cell [expr {$planned - $latency > 0.12 ? [lindex $schedule_cells 1] : [lindex $schedule_cells 0]}]
        add_stage $group $branch $cell $location
        incr stages
        set latency [mean_pin_latency $branch]
      }
      foreach iterm $branch {
        set pin_value [pin_latency [iterm_name $iterm]]
        if {$pin_value ne ""} {
          set pin_value [format %.3f $pin_value]
        }
        puts $schedule_report [format "%-12s %-44s %8.3f %8s %7d" $group [iterm_name $iterm] $planned $pin_value $stages]
      }
    }
  }
  close $schedule_report
  detailed_placement
}

# LOOP CANDIDATES
# Registers whose input paths fail while their output paths have slack to
# spare. The loop groups of the schedule are chosen from this list.
proc finite {slack} {
  return [expr {[string is double -strict $slack] && abs($slack) < 1e6}]
}

if {"candidates" in $schedule_steps} {
  set output_slacks {}
  foreach pin [all_registers -edge_triggered -output_pins] {
    set slack [get_property $pin slack_max]
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {[finite $slack] && (![dict exists $output_slacks $inst] || $slack < [dict get $output_slacks $inst])} {
      dict set output_slacks $inst $slack
    }
  }

  set candidates {}
  foreach pin [all_registers -edge_triggered -data_pins] {
    set input_slack [get_property $pin slack_max]
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {![finite $input_slack] || $input_slack >= 0 || ![dict exists $output_slacks $inst]} {
      continue
    }
    set output_slack [dict get $output_slacks $inst]
    if {$output_slack > -$input_slack} {
      lappend candidates [list $input_slack $output_slack [get_full_name $pin]]
    }
  }

  set candidate_report [open [file join $report_dir skew_candidates.txt] w]
  puts $candidate_report [format "%-60s %10s %10s" pin input_slack output_slack]
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate input_slack output_slack name
    puts $candidate_report [format "%-60s %10.3f %10.3f" $name $input_slack $output_slack]
  }
  close $candidate_report
}
