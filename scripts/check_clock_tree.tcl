package require csv

set max_latency 2.7
set max_skew 0.6
set schedule_tolerance 0.15
set clocks {clk_core clk_cfg clk_pe}

proc fail {message} {
  puts "FAIL: clock tree: $message"
  exit 1
}

proc read_schedule {path} {
  set input [open $path]
  set header [::csv::split [gets $input]]
  if {$header ne {group members planned_latency_ns measured_min_ns measured_max_ns reason}} {
    error "$path: unexpected header $header"
  }
  set groups {}
  while {[gets $input line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    set fields [::csv::split $line]
    lassign $fields group members planned measured_min measured_max reason
    if {[llength $fields] != 6 || ![string is double -strict $planned] || $reason eq "" || ![llength $members]} {
      error "$path: cannot read the line for [lindex $fields 0]"
    }
    lappend groups [list $group $members $planned]
  }
  close $input
  if {![llength $groups]} {
    error "$path holds no group"
  }
  return $groups
}

proc member_matches {pattern name} {
  set pin [file tail $pattern]
  set instance [file dirname $pattern]
  set name_pin [file tail $name]
  set name_instance [file dirname $name]
  return [expr {[string match $pin $name_pin] && ([string match $instance $name_instance] \
    || [string match [string map {/ .} $instance] $name_instance])}]
}

if {[catch {
  set script_dir [file dirname [file normalize [info script]]]
  source [file join $script_dir .. flow backend.tcl]
  set schedule_path [expr {[info exists ::env(CHECK_SCHEDULE)] ? $::env(CHECK_SCHEDULE) : $schedule_file}]
  set groups [read_schedule $schedule_path]

  load_corners slow
  read_db $::env(CHECK_DB)
  set ::clock_tree_built 1
  read_constraints func
  set_parasitics
  if {[info exists ::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
  } elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }

  # LATENCY OF EVERY SINK
  # The rising clock's arrival at each register or macro clock pin at the
  # slow corner, midway between early and late as the port budgets count
  # it. Clock gates are no sinks.
  set latencies {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      dict set latencies $clock [get_full_name $pin] [sta::time_sta_ui [dict get $corners slow]]
    }
  }
} message]} {
  puts "FAIL: clock tree: cannot run: $message"
  exit 2
}

set failures {}
set late_sinks {}

# SCHEDULED GROUPS
set scheduled {}
set measured {}
puts [format "%-12s %7s %7s %7s %8s" group members min max planned]
foreach entry $groups {
  lassign $entry group members planned
  set values {}
  foreach pattern $members {
    set matched 0
    foreach clock $clocks {
      if {![dict exists $latencies $clock]} {
        continue
      }
      dict for {name latency} [dict get $latencies $clock] {
        if {[member_matches $pattern $name]} {
          incr matched
          lappend values $latency
          dict set scheduled $name $group
          if {abs($latency - $planned) > $schedule_tolerance} {
            lappend failures [format "%s %s at %.3f ns, planned %.3f ns" $group $name $latency $planned]
          }
        }
      }
    }
    if {!$matched} {
      lappend failures "$group member $pattern has no clocked pin"
    }
  }
  if {[llength $values]} {
    puts [format "%-12s %7d %7.3f %7.3f %8.3f" $group [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $planned]
    lappend measured [format "%s,%.3f,%.3f" $group [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}
if {[info exists ::env(CHECK_MEASURED)]} {
  set output [open $::env(CHECK_MEASURED) w]
  puts $output [join $measured \n]
  close $output
}

# INSERTION AND SKEW PER DOMAIN
puts [format "%-9s %6s %7s %7s %7s %7s" clock sinks min mean max skew]
foreach clock $clocks {
  if {![dict exists $latencies $clock]} {
    lappend failures "$clock reaches no sink"
    continue
  }
  set all {}
  set free {}
  dict for {name latency} [dict get $latencies $clock] {
    lappend all $latency
    if {$latency > $max_latency} {
      lappend late_sinks [format "%s %s at %.3f ns, over %.1f ns" $clock $name $latency $max_latency]
    }
    if {![dict exists $scheduled $name]} {
      lappend free $latency
    }
  }
  set skew [expr {[llength $free] ? [tcl::mathfunc::max {*}$free] - [tcl::mathfunc::min {*}$free] : 0.0}]
  if {$skew > $max_skew} {
    lappend failures [format "%s skew outside scheduled groups %.3f ns, over %.1f ns" $clock $skew $max_skew]
  }
  puts [format "%-9s %6d %7.3f %7.3f %7.3f %7.3f" $clock [llength $all] [tcl::mathfunc::min {*}$all] \
    [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [tcl::mathfunc::max {*}$all] $skew]
}

if {[llength $late_sinks]} {
  lappend failures "[llength $late_sinks] sinks over $max_latency ns" {*}$late_sinks
}
if {[llength $failures]} {
  foreach failure [lrange $failures 0 29] {
    puts "  $failure"
  }
  fail "[llength $failures] misses"
}
puts "PASS: clock tree: every sink at most $max_latency ns, skew at most $max_skew ns, groups within $schedule_tolerance ns"
exit 0
