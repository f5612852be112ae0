# Power of a stage database at the typical corner, on the stage's own wire
# estimates, with the switching activity of a sign-off run, written per
# instance in the layout of the sign-off's power report, so that
# scripts/power_breakdown.py reads it. It serves to judge a clock-tree
# change at the tree stage and at global route, before routing; the
# sign-off's power check on the extracted layout stays the figure of record.
#
#   STAGE_DB        stage database (7_cts.odb, 9_groute.odb, ...)
#   STAGE_ACTIVITY  activity/activity.tcl of a sign-off run
#   STAGE_ESTIMATE  placement, global_routing, or spef:PATH for a typical
#                   extraction of a routed stage (12_final_typ.spef)
#   STAGE_OUT       per-instance table to write
#
# Pins that the sign-off run's netlist also had take its activity. A pin of
# a clock buffer that it did not have, such as a new tree buffer, takes the
# activity of the nearest annotated pin upstream on its clock path, which is
# a gate's output behind a clock gate and the clock itself elsewhere. Other
# new pins take the activity that the analysis propagates. The script fails
# when a clock buffer finds no annotated pin upstream.

if {[catch {
  set script_dir [file dirname [file normalize [info script]]]
  source [file join $script_dir .. flow backend.tcl]
  foreach name {STAGE_DB STAGE_ACTIVITY STAGE_ESTIMATE STAGE_OUT} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
  set spef ""
  if {[string match spef:* $::env(STAGE_ESTIMATE)]} {
    set spef [string range $::env(STAGE_ESTIMATE) 5 end]
    if {![file isfile $spef]} {
      error "no SPEF $spef"
    }
  } elseif {$::env(STAGE_ESTIMATE) ni {placement global_routing}} {
    error "STAGE_ESTIMATE must be placement, global_routing or spef:PATH"
  }

  load_corners typ
  read_db $::env(STAGE_DB)
  set ::clock_tree_built 1
  read_constraints func
  if {$spef ne ""} {
    read_spef $spef
  } else {
    set_corner_parasitics
    estimate_parasitics -$::env(STAGE_ESTIMATE)
  }

  namespace eval ::so {}
  source $::env(STAGE_ACTIVITY)
  if {![array exists ::so::activity] || [array size ::so::activity] == 0} {
    error "$::env(STAGE_ACTIVITY) sets no activity"
  }

  proc activity_key {inst pin} {
    return [string map {\\ {} / .} "$inst.$pin"]
  }

  # Nearest annotated output upstream of a buffer's input.
  proc upstream_activity {inst} {
    set net [[$inst findITerm A] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return ""
      }
      set driver_inst [$driver getInst]
      set key [activity_key [$driver_inst getName] [[$driver getMTerm] getName]]
      if {[info exists ::so::activity($key)]} {
        return $::so::activity($key)
      }
      if {![string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} {
        return ""
      }
      set net [[$driver_inst findITerm A] getNet]
    }
    return ""
  }

  set derived 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    if {[info exists ::so::activity([activity_key $name X])]} {
      continue
    }
    set activity [upstream_activity $inst]
    if {$activity eq ""} {
      error "clock buffer $name has no annotated pin upstream"
    }
    foreach pin {A X} {
      set sta_pin [sta::find_pin $name/$pin]
      sta::set_power_pin_activity $sta_pin {*}$activity
    }
    incr derived
  }
  puts "stage power: $derived clock buffers take their activity from upstream"

  set table [open $::env(STAGE_OUT) w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  }
  close $table
  puts [format "stage power: %.3f mW" [expr {[lindex [sta::design_power [sta::cmd_scene]] 3] * 1e3}]]
} message]} {
  puts "FAIL: stage power: $message"
  exit 1
}
