# Sourced by the ECO after skew_schedule.tcl, whose schedule and procedures
# it uses. regroup_report_file names its report. With regroup_apply 0 it
# only counts the early branches (regroup_early) and adds nothing.

# REGROUP
# After routing, a branch of a scheduled group that arrives earlier than
# its plan by more than the regroup window gets further buffers in front
# of it. Only buffers are added, since the repair that follows must not
# meet cells deleted behind its back.
set regroup_window 0.08
if {![info exists regroup_apply]} {
  set regroup_apply 1
}
set regroup_early 0
set regroup_late 0

# The schedule stage that drives a branch, or nothing when a tree buffer
# drives it.
proc own_stage {group branch} {
  set driver [[[lindex $branch 0] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ${group}*_skew* [[$driver getInst] getName]]} {
    return ""
  }
  return [$driver getInst]
}
set regroup_report [open [file join $report_dir $regroup_report_file] w]
foreach entry $schedule {
  lassign $entry group members planned
  set branches {}
  foreach pattern $members {
    foreach iterm [member_pins $pattern] {
      if {[$iterm getNet] ne "NULL"} {
        dict lappend branches [[$iterm getNet] getName] $iterm
      }
    }
  }
  dict for {net branch} $branches {
    set arrival_before [mean_pin_latency $branch]
    set latency $arrival_before
    set stages 0
    if {$latency eq "" || $latency < $planned - $regroup_window} {
      incr regroup_early
    } elseif {$regroup_late_window ne "" && $latency > $planned + $regroup_late_window && [own_stage $group $branch] ne ""} {
      incr regroup_late
    }
    while {$regroup_apply && $latency ne "" && $latency < $planned - $regroup_window && $stages < 4} {
      add_stage ${group}_regroup $branch [lindex $schedule_cells 0] [centroid $branch]
      incr stages
      set latency [mean_pin_latency $branch]
    }

    # Where regroup_late_window is set, a branch that arrives later than
    # that past its plan gives back its own schedule stages, nearest first.
    # The tree above it is left alone.
    while {$regroup_apply && $regroup_late_window ne "" && $latency ne "" && $latency > $planned + $regroup_late_window} {
      set stage [own_stage $group $branch]
      if {$stage eq ""} {
        break
      }
      bypass_buffer $stage
      incr stages -1
      set latency [mean_pin_latency $branch]
    }
    puts $regroup_report [format "%-16s %-48s %3d pins  before %.3f ns  after %.3f ns  planned %.3f ns  %d stages" \
      $group $net [llength $branch] $arrival_before $latency $planned $stages]
  }
}
close $regroup_report
