source [file join [file dirname [info script]] settings.tcl]

# CORNERS
# Standard cells and SRAMs are characterised at slightly different
# temperatures at the fast corner (-40 C and -55 C).
set corner_libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
}

# Extraction rules are nominal. The slow and fast corners take the kit's
# spread of wire capacitance, as sign-off does.
set extraction_rules $platform_dir/IHP_rcx_patterns.rules
set capacitance_scale {slow 1.12 fast 0.88 typ 1.0}

set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# CLOCK TREE
# The tree builder takes sg13g2_buf_16 for almost every level, an
# sg13g2_buf_8 for every leaf and its root buffer for every delay that it
# adds, and the power check of release 1.0 put 12 of its 19.5 mW in those
# buffers. Built from smaller buffers (buf_4 and buf_8, buf_4 leaves) the
# tree came out 0.4 to 0.6 ns later at its mean, past the insertion cap,
# since every level then drives up to 400 um of wire on a weak cell. It is
# therefore built as before, and each buffer is then sized by its load
# (clock sizing below).
set tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_root_buffer sg13g2_buf_16
set tree_leaf_buffer sg13g2_buf_8
set tree_cluster_size 8                 ;# fanout limit of the kit, clocks included
set tree_buffer_distance 400
set tree_drive_cell sg13g2_buf_16      ;# drives the trunk from the mux
set trim_window 0.5
# The trim brings clk_pe's registers within 0.4 ns of its latest. On a new
# placement the repair rounds after the trim moved clk_pe's earliest
# registers 0.13 ns earlier again (the 125 MHz grade's run 160, skew 0.631
# ns), and release 1.4's first routed trial read 0.745 ns before the ECO
# (run 173).
set trim_windows {clk_pe 0.4}           ;# per clock, over trim_window
# A trim stage goes in above a net whose registers all lie under the floor
# plus trim_reach, so that a gated subtree whose leaves straddle the floor
# takes one stage at its gate rather than one at each leaf. With the floor
# itself as the bound, run 181's tree stage put 49 stages, most of them
# sg13g2_buf_8, on single leaf nets under nine deadline entries' gates, of
# 101 trim stages in all, and the 125 trim buffers of its final database
# drew 0.376 mW. The reach stays under one stage's delay (0.11 to 0.16 ns).
set trim_reach 0.1
set latency_cap 2.3                     ;# 2.7 ns at every sink, less the drift seen from tree to routed

# Mean register latency at the slow corner after the tree. clk_cfg is
# balanced to clk_core, since paths between them are timed.
set latency_targets {clk_core 2.0 clk_cfg 2.0}
set latency_step_cell sg13g2_buf_8
set latency_tolerance 0.04

# CLOCK SIZING
# A tree, leaf or balancing-delay buffer whose output edge at slow is faster
# than the bound drives less than its size allows, and goes down one size.
# On the routed layout of release 1.0, bounds of 0.06 ns took 326 of its
# 349 leaf buffers to sg13g2_buf_4 and 1,565 of its 1,895 tree buffers to
# sg13g2_buf_8 for 2.6 mW, and moved the mean register latency by less than
# 0.03 ns, since each smaller input also lightens the level above (run
# 117). A leaf's edge about doubles when it goes down a size, so a leaf
# under 0.07 ns stays under 0.14 ns at slow, about 0.10 ns at typical
# against sign-off's 150 ps; the ECO takes a leaf back up where routing
# breaks its own bound. Levels above the leaves feed buffers, which restore
# the edge, and take 0.09 ns. The balancing delays, one load each or a
# short branch, take the levels' bound. Trials that rebuilt each chain of
# delays from sg13g2_buf_4 instead gave 14.3 mW at the tree stage with
# these bounds and 15.3 mW with 0.05 and 0.06 ns, against 19.3 mW for
# release 1.0's tree (runs 119 and 118); but a delay that drives a branch of
# two or three loads then took 0.3 ns once globally routed, and the skew
# outside the groups grew from 0.5 ns at the tree stage to 0.80 ns
# (clk_core) and 0.90 ns (clk_pe) at global route.
set size_down {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4}
set size_leaf_slew 0.07
set size_level_slew 0.09
set leaf_keep_slack ""                  ;# ns; empty sizes every leaf by its edge alone

# SKEW SCHEDULE
set schedule_file [file join $project_root skew ${grade}_skew_schedule.csv]
set schedule_cells {sg13g2_buf_2 sg13g2_buf_4}
set max_tree_fanout 8

# REPAIR
set setup_margin 0.05
set route_setup_margin 0.3              ;# routed nets came out up to 1.5 ns slower on weak drivers
set hold_margin 0.05
# Hold buffers go only on paths that keep this much setup slack, since
# setup reads up to 0.6 ns worse at global route than on placement.
set hold_setup_guard 0.4

# ECO
# Rounds end when the extracted setup and hold meet these floors at every
# corner in both modes. Each round sizes and buffers past them, since its
# own reroute gives some of it back.
set eco_setup_floor 0.02
set eco_hold_floor 0.02
set eco_setup_margin 0.1
set eco_hold_margin 0.05
set eco_clock_slew_bound 0.16           ;# slow corner, for 150 ps at typical (typical reads 0.6 to 0.85 of slow)
set eco_clock_group_span 100.0         ;# um; registers further apart on one clock net on sg13g2_buf_16 get a driver of their own
set eco_clock_clone_cell sg13g2_buf_8
# A scheduled branch more than 0.12 ns after its plan gives back its own
# stages. Routing made a host_request leaf up to 0.65 ns slower than the
# tree stage had estimated it, on the grade's first layout (2.892 ns against
# 2.35, run 160) and on release 1.4's first routed trial (3.001 ns, run
# 173). The window is wider than the early one (0.08 ns), so that a branch
# that gives back a stage of up to 0.2 ns does not come out early and take
# it again in the next round.
set regroup_late_window 0.12            ;# ns; empty leaves late scheduled branches as they are
# A clock gate whose registers end after 2.48 ns moves one net up its tree.
# Each deadline entry's field gate clocks 50 registers spread over the
# south half, and routing makes those subtrees later than the tree stage
# estimates, far more than the rest of clk_core: 2.76 to 2.90 ns for entry
# 0 in release 1.4's first routed trial (run 173). The domain's earliest
# free registers lie near 1.9 ns, so a register after 2.5 ns breaks the
# 0.6 ns skew bound; the target keeps 0.03 ns of that for the reroutes.
set late_branch_target 2.48             ;# ns; empty leaves late gated branches as they are
# A moved gate's enables keep this much setup beyond its gain, before the
# round's repair, which then sizes their paths against the earlier clock.
set late_branch_enable_margin 0.0

# ROUTING
# Metal3 at 0.5 left about 40 gcells east of the south pins over by one or
# two tracks, where the deadline entries' gates sit. 0.35 routes with none.
set layer_adjustments {Metal2 0.65 Metal3 0.35 Metal4 0.15 Metal5 0.1}
set diode_cell sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 30

# FINISH
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

if {$grade ne "frgw"} {
  source [file join $flow_dir $grade backend.tcl]
}

# The platform's wire and layer values are nominal too. Each corner's
# estimates take the same spread, so that they are not 12% light at the
# slow corner ahead of extraction.
proc set_corner_parasitics {} {
  global capacitance_scale
  set_parasitics
  foreach corner [sta::scenes] {
    apply_wire_values $corner [dict get $capacitance_scale $corner]
  }
}

proc clock_trim_window {clock} {
  global trim_window trim_windows
  if {[dict exists $trim_windows $clock]} {
    return [dict get $trim_windows $clock]
  }
  return $trim_window
}

proc load_corners {corners} {
  global platform_dir sram_dir sram_masters corner_libraries
  define_corners {*}$corners
  foreach corner $corners {
    lassign [dict get $corner_libraries $corner] cells macros
    read_liberty -corner $corner $platform_dir/lib/$cells.lib
    foreach master $sram_masters {
      read_liberty -corner $corner $sram_dir/lib/${master}_$macros.lib
    }
  }
}

# Every stage after the tree times propagated clocks, so the SDC is read
# with ::clock_tree_built set and its port budgets count from the mean
# register arrival.
proc load_routed_stage {database corners {mode func}} {
  global build_dir dont_use_cells
  load_corners $corners
  read_db [file join $build_dir $database]
  set ::clock_tree_built 1
  read_constraints $mode
  set_corner_parasitics
  set_dont_use $dont_use_cells
}

# Extracts once with the nominal rules and writes one SPEF per corner, its
# capacitance unit scaled by the corner's spread. Each is read for its
# corner when the session has it.
proc extract_corners {stem corners} {
  global build_dir extraction_rules capacitance_scale
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $extraction_rules
  set nominal [file join $build_dir $stem.spef]
  write_spef $nominal
  set input [open $nominal]
  set text [read $input]
  close $input
  set loaded [sta::scenes]
  foreach corner $corners {
    set scaled [string map [list "*C_UNIT 1 PF" "*C_UNIT [dict get $capacitance_scale $corner] PF"] $text]
    set path [file join $build_dir ${stem}_$corner.spef]
    set output [open $path w]
    puts -nonewline $output $scaled
    close $output
    if {$corner in $loaded} {
      read_spef -corner $corner $path
    }
  }
  file delete $nominal
}

proc report_stage_timing {stage} {
  global report_dir
  set report [open [file join $report_dir $stage.timing.txt] w]
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach {kind side} {slack max total max slack min total min} {
      if {$kind eq "slack"} {
        lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      } else {
        lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      }
    }
    puts $report [format "%-5s setup wns %8.3f tns %10.3f  hold wns %8.3f tns %10.3f" $corner {*}$figures]
  }
  close $report
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}

proc clock_net_inputs {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Loads grouped by place, at most max_tree_fanout to a group and all within
# span (um, Manhattan) of the group's first load.
proc clock_load_groups {loads span} {
  global max_tree_fanout
  set placed {}
  foreach iterm $loads {
    set box [$iterm getBBox]
    lappend placed [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] $iterm]
  }
  set groups {}
  foreach load [lsort -real -index 0 $placed] {
    lassign $load x y iterm
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] seed_x seed_y members
      if {[llength $members] < $max_tree_fanout && abs($x - $seed_x) + abs($y - $seed_y) <= $span} {
        lappend members $iterm
        lset groups $index [list $seed_x $seed_y $members]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $x $y [list $iterm]]
    }
  }
  set result {}
  foreach group $groups {
    lappend result [lindex $group 2]
  }
  return $result
}

proc load_centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + [ord::dbu_to_microns [$box xMin]]}]
    set sum_y [expr {$sum_y + [ord::dbu_to_microns [$box yMin]]}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# A net named like an instance is misread in SPEF, where NET:NODE then
# parses as INSTANCE:PIN and the net loses its parasitics. Such a net is
# renamed before any database that is extracted is written.
proc rename_instance_named_nets {} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename ${name}_net
      puts "net $name renamed ${name}_net"
    }
  }
}

# CLOCK NETWORK PROCEDURES, shared by the tree stage, the skew schedule and the ECO
proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_location {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Latency of the rising clock at a pin, slow corner, midway between early
# and late as the SDC's port budgets count it. Empty when no clock arrives.
proc pin_latency {name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  foreach {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
    if {[dict exists $corners slow]} {
      return [sta::time_sta_ui [dict get $corners slow]]
    }
  }
  return ""
}

# Takes a buffer out of its net: its loads move to its input net.
proc bypass_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

