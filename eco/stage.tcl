source [file join [file dirname [file normalize [info script]]] .. flow backend.tcl]
source [file join $project_root eco settings.tcl]

# Every database and extraction of the ECO is written to its own folder.
set build_dir $eco_dir
set report_dir $eco_report_dir
set step $::env(ECO_STEP)
set stem $::env(ECO_STEM)

if {$step eq "extract"} {
  # Extraction drops the router's patches from the wires in memory, so it
  # runs in a session of its own.
  load_corners {slow fast}
  read_db [file join $eco_dir $stem.odb]
  extract_corners $stem {slow fast}
} elseif {$step eq "timing"} {
  set mode $::env(ECO_MODE)
  load_routed_stage $stem.odb {slow fast} $mode
  foreach corner {slow fast} {
    read_spef -corner $corner [file join $eco_dir ${stem}_$corner.spef]
  }
  report_stage_timing ${stem}_$mode
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 \
    > [file join $eco_report_dir ${stem}_${mode}_setup.txt]
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 \
    > [file join $eco_report_dir ${stem}_${mode}_hold.txt]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "eco1: %s setup %.3f ns, hold %.3f ns, floors %.3f and %.3f ns" $mode $setup $hold \
    $eco_setup_floor $eco_hold_floor]
  if {$setup < $eco_setup_floor || $hold < $eco_hold_floor} {
    puts "eco1: $mode misses its floors"
    exit 1
  }
} else {
  error "ECO_STEP must be extract or timing, not $step"
}
