source [file join [file dirname [file dirname [file normalize [info script]]]] flow backend.tcl]

# A run times one database on the SPEF named, or else on its global-route
# estimates. Given the output of an earlier run as reference, it times the
# same paths again and compares the two. CORRELATE_SCALE applies factors
# to the estimate in the form that the comparison proposes.
set database $::env(CORRELATE_DB)
set spef [expr {[info exists ::env(CORRELATE_SPEF)] ? $::env(CORRELATE_SPEF) : ""}]
set output_dir $::env(CORRELATE_DIR)
set reference_dir [expr {[info exists ::env(CORRELATE_REFERENCE)] ? $::env(CORRELATE_REFERENCE) : ""}]
set scale [expr {[info exists ::env(CORRELATE_SCALE)] ? $::env(CORRELATE_SCALE) : ""}]
set corner slow
set path_count 100
file mkdir $output_dir

proc write_csv {path header rows} {
  set output [open $path w]
  puts $output [join $header ,]
  foreach row $rows {
    puts $output [join $row ,]
  }
  close $output
}

proc read_csv {path} {
  set input [open $path]
  gets $input
  set rows {}
  while {[gets $input line] >= 0} {
    lappend rows [split $line ,]
  }
  close $input
  return $rows
}

# Totals per net in ohm and fF. PIN_CAP NONE holds in both writers, so
# the total of a D_NET is wire capacitance, coupling included.
proc read_spef_totals {path} {
  set input [open $path]
  set names {}
  set resistance {}
  set capacitance {}
  set r_scale 1.0
  set c_scale 1.0
  set net ""
  set in_res 0
  while {[gets $input line] >= 0} {
    set fields [regexp -inline -all {\S+} $line]
    switch -exact -- [lindex $fields 0] {
      *R_UNIT {
        set r_scale [expr {[lindex $fields 1] * ([lindex $fields 2] eq "KOHM" ? 1000.0 : 1.0)}]
      }
      *C_UNIT {
        set c_scale [expr {[lindex $fields 1] * ([lindex $fields 2] eq "PF" ? 1000.0 : 1.0)}]
      }
      *D_NET {
        set net [lindex $fields 1]
        if {[dict exists $names $net]} {
          set net [dict get $names $net]
        }
        set net [regsub -all {\\(.)} $net {\1}]
        dict set capacitance $net [expr {[lindex $fields 2] * $c_scale}]
        dict set resistance $net 0.0
        set in_res 0
      }
      *RES {
        set in_res 1
      }
      *CAP - *CONN - *END {
        set in_res 0
      }
      default {
        if {$in_res} {
          dict set resistance $net [expr {[dict get $resistance $net] + [lindex $fields 3] * $r_scale}]
        } elseif {$net eq "" && [llength $fields] == 2 && [string index $line 0] eq "*"} {
          dict set names [lindex $fields 0] [lindex $fields 1]
        }
      }
    }
  }
  close $input
  set totals {}
  dict for {net value} $capacitance {
    dict set totals $net [list [dict get $resistance $net] $value]
  }
  return $totals
}

proc solve_linear {matrix vector} {
  set size [llength $vector]
  for {set column 0} {$column < $size} {incr column} {
    set pivot $column
    for {set row [expr {$column + 1}]} {$row < $size} {incr row} {
      if {abs([lindex $matrix $row $column]) > abs([lindex $matrix $pivot $column])} {
        set pivot $row
      }
    }
    set swap [lindex $matrix $column]
    lset matrix $column [lindex $matrix $pivot]
    lset matrix $pivot $swap
    set swap [lindex $vector $column]
    lset vector $column [lindex $vector $pivot]
    lset vector $pivot $swap
    set diagonal [lindex $matrix $column $column]
    for {set row 0} {$row < $size} {incr row} {
      if {$row == $column} continue
      set factor [expr {[lindex $matrix $row $column] / $diagonal}]
      for {set k $column} {$k < $size} {incr k} {
        lset matrix $row $k [expr {[lindex $matrix $row $k] - $factor * [lindex $matrix $column $k]}]
      }
      lset vector $row [expr {[lindex $vector $row] - $factor * [lindex $vector $column]}]
    }
  }
  set result {}
  for {set row 0} {$row < $size} {incr row} {
    lappend result [expr {[lindex $vector $row] / [lindex $matrix $row $row]}]
  }
  return $result
}

# Values of the platform as set_corner_parasitics applies them, in ohm/um
# and fF/um, with the via resistance in ohm.
proc applied_values {corner} {
  global platform_dir capacitance_scale
  set input [open $platform_dir/setRC.tcl]
  set rules [read $input]
  close $input
  set spread [dict get $capacitance_scale $corner]
  set values {}
  foreach {line layer resistance capacitance} [regexp -all -inline -line {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $rules] {
    dict set values $layer [list r [expr {$resistance * 1000.0}] c [expr {$capacitance * 1000.0 * $spread}]]
  }
  foreach {line kind resistance capacitance} [regexp -all -inline -line {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $rules] {
    dict set values $kind [list r [expr {$resistance * 1000.0}] c [expr {$capacitance * 1000.0 * $spread}]]
  }
  foreach {line via resistance} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $rules] {
    dict set values $via [list r [expr {$resistance * 1000.0}]]
  }
  return $values
}

# Factors on the applied values, keyed by layer, by signal or clock for
# set_wire_rc, and by via for Via1 to Via4.
proc apply_scale {scale corner} {
  set values [applied_values $corner]
  dict for {key factors} $scale {
    if {$key in {signal clock}} {
      set_wire_rc -$key -resistance [expr {[dict get $values $key r] * [dict get $factors r] / 1000.0}] \
        -capacitance [expr {[dict get $values $key c] * [dict get $factors c] / 1000.0}] -corner $corner
    } elseif {$key eq "via"} {
      foreach via {Via1 Via2 Via3 Via4} {
        set_layer_rc -via $via -resistance [expr {[dict get $values $via r] * [dict get $factors r] / 1000.0}] -corner $corner
      }
    } else {
      set_layer_rc -layer $key -resistance [expr {[dict get $values $key r] * [dict get $factors r] / 1000.0}] \
        -capacitance [expr {[dict get $values $key c] * [dict get $factors c] / 1000.0}] -corner $corner
    }
  }
}

proc pin_or_port {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  return $object
}

# The data path is split at its points into cell arcs, which end on an
# output, and wires, which end on an input.
proc path_figures {path_end} {
  set points [get_property $path_end points]
  set cell 0.0
  set wire 0.0
  set previous ""
  set last [lindex $points end]
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      if {$point eq $last || [get_property $pin direction] eq "input"} {
        set wire [expr {$wire + $arrival - $previous}]
      } else {
        set cell [expr {$cell + $arrival - $previous}]
      }
    }
    set previous $arrival
  }
  set first [get_property [lindex $points 0] arrival]
  list [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
    [format %.4f [get_property $path_end slack]] [format %.4f [expr {[$path_end data_arrival_time] * 1e9}]] \
    [format %.4f [expr {[$path_end target_clk_delay] * 1e9}]] [format %.4f $first] \
    [format %.4f $cell] [format %.4f $wire]
}

# Path ends carry no launch latency, so it is read from the source clock
# path of the JSON report, which rounds to the picosecond.
proc launch_latency {start end} {
  sta::redirect_string_begin
  report_checks -path_delay max -from [pin_or_port $start] -to [pin_or_port $end] -format json
  set text [sta::redirect_string_end]
  set source [lindex [regexp -inline {"source_clock_path": \[(.*?)\n  \]} $text] 1]
  set arrivals [regexp -all -inline {"arrival": (\S+),} $source]
  if {$arrivals eq ""} {
    return 0.0
  }
  format %.4f [expr {[lindex $arrivals end] * 1e9}]
}

# LOAD AND TIME
load_routed_stage $database [list $corner]
set block [ord::get_db_block]
if {$spef ne ""} {
  read_spef -corner $corner [file join $build_dir $spef]
  set spef_path [file join $build_dir $spef]
} else {
  if {![grt::have_routes]} {
    error "$database holds no global routes"
  }
  if {$scale ne ""} {
    apply_scale $scale $corner
  }
  estimate_parasitics -placement -spef_file [file join $output_dir placement.spef]
  set spef_path [file join $output_dir estimate.spef]
  estimate_parasitics -global_routing -spef_file $spef_path
  report_wire_length -net [get_nets *] -global_route -verbose -file [file join $output_dir global_lengths.txt]

  # VIA PROBE
  # The estimate charges more vias than it writes as via resistors, so the
  # number that it charges is measured by doubling the via value once.
  if {$scale eq "" && $reference_dir ne ""} {
    apply_scale {via {r 2.0}} $corner
    estimate_parasitics -placement -spef_file [file join $output_dir placement_via.spef]
    estimate_parasitics -global_routing -spef_file [file join $output_dir estimate_via.spef]
    apply_scale {via {r 1.0}} $corner
    estimate_parasitics -global_routing
  }
}
report_worst_slack -max -digits 3

# NET TOTALS
set totals [read_spef_totals $spef_path]
set rows {}
dict for {name figures} $totals {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  set type [expr {$net eq "NULL" ? "NONE" : [$net getSigType]}]
  lappend rows [list $name $type [format %.3f [lindex $figures 0]] [format %.4f [lindex $figures 1]]]
}
write_csv [file join $output_dir nets.csv] {net type r_ohm c_ff} $rows

# ROUTED LAYER LENGTHS
set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set dbu [$block getDbUnitsPerMicron]
set iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set wire_shape [odb::dbWirePathShape]
set rows {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set lengths [dict create {*}[concat {*}[lmap layer $layers {list $layer 0}]]]
  set vias 0
  $iterator begin $wire
  while {[$iterator getNextPath $wire_path]} {
    while {[$iterator getNextShape $wire_shape]} {
      set shape [odb::dbWirePathShape_shape_get $wire_shape]
      if {[$shape isVia]} {
        incr vias
        continue
      }
      set dx [$shape getDX]
      set dy [$shape getDY]
      dict incr lengths [[$shape getTechLayer] getName] [expr {max($dx, $dy) - min($dx, $dy)}]
    }
  }
  lappend rows [list [regsub -all {\\(.)} [$net getName] {\1}] [$net getSigType] {*}[lmap layer $layers {format %.3f [expr {[dict get $lengths $layer] / double($dbu)}]}] $vias]
}
if {$rows ne ""} {
  write_csv [file join $output_dir lengths.csv] [list net type {*}$layers vias] $rows
}

# WORST PATHS
# Path ends go stale once another report runs, so every figure is taken
# from them before the JSON reports.
if {$reference_dir ne ""} {
  set pairs [lmap row [read_csv [file join $reference_dir paths.csv]] {lrange $row 0 1}]
  set rows {}
  foreach pair $pairs {
    lassign $pair start end
    set path_end [lindex [find_timing_paths -path_delay max -from [pin_or_port $start] -to [pin_or_port $end]] 0]
    lappend rows [path_figures $path_end]
  }
} else {
  set path_ends [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  set rows [lmap path_end [lrange $path_ends 0 [expr {$path_count - 1}]] {path_figures $path_end}]
}
set rows [lmap row $rows {linsert $row 5 [launch_latency [lindex $row 0] [lindex $row 1]]}]
write_csv [file join $output_dir paths.csv] {startpoint endpoint slack data_arrival capture_latency launch_latency first_arrival cell wire} $rows

if {$reference_dir eq ""} {
  exit
}

# COMPARISON
set summary [open [file join $output_dir summary.txt] w]
set values [applied_values $corner]
set routed {}
foreach row [read_csv [file join $reference_dir nets.csv]] {
  dict set routed [lindex $row 0] [lrange $row 1 3]
}
proc net_class {type} {
  expr {$type eq "CLOCK" ? "clock" : ($type in {POWER GROUND NONE} ? "" : "signal")}
}

set net_sums {}

# Net totals against extraction
# The model sums are global-route length times the applied value of each
# layer, which the estimate can be held against.
set global_lengths {}
set input [open [file join $output_dir global_lengths.txt]]
gets $input
while {[gets $input line] >= 0} {
  set fields [regexp -inline -all {\S+} $line]
  dict set global_lengths [regsub -all {\\(.)} [lindex $fields 1] {\1}] [list {*}[lrange $fields 5 10] [lindex $fields 4]]
}
close $input
foreach {label file} {global_route estimate.spef placement placement.spef} {
  set sums {}
  set totals {}
  set probe [file join $output_dir [file rootname $file]_via.spef]
  set probe_totals [expr {[file exists $probe] ? [read_spef_totals $probe] : {}}]
  dict for {name figures} [read_spef_totals [file join $output_dir $file]] {
    lappend totals [list $name {} {*}$figures]
  }
  foreach row $totals {
    lassign $row name type resistance capacitance
    set via_count 0.0
    if {[dict exists $probe_totals $name]} {
      set via_count [expr {([lindex [dict get $probe_totals $name] 0] - $resistance) / [dict get $values Via1 r]}]
    }
    if {![dict exists $routed $name]} continue
    lassign [dict get $routed $name] routed_type routed_resistance routed_capacitance
    set class [net_class $routed_type]
    if {$class eq ""} continue
    set model_r 0.0
    set model_c 0.0
    if {[dict exists $global_lengths $name]} {
      foreach layer {Metal2 Metal3 Metal4 Metal5} length [lrange [dict get $global_lengths $name] 1 4] {
        set model_r [expr {$model_r + $length * [dict get $values $layer r]}]
        set model_c [expr {$model_c + $length * [dict get $values $layer c]}]
      }
    }
    foreach {key value} [list count 1 r_estimate $resistance c_estimate $capacitance r_routed $routed_resistance c_routed $routed_capacitance \
      vias $via_count r_model $model_r c_model $model_c] {
      dict set sums $class $key [expr {([dict exists $sums $class $key] ? [dict get $sums $class $key] : 0) + $value}]
    }
  }
  dict set net_sums $label $sums
  dict for {class figures} $sums {
    dict with figures {
      puts $summary [format "nets %-12s %-6s %6d  R est %10.1f kohm routed %10.1f kohm ratio %.3f  C est %9.1f pF routed %9.1f pF ratio %.3f" \
        $label $class $count [expr {$r_estimate / 1e3}] [expr {$r_routed / 1e3}] [expr {$r_routed / $r_estimate}] \
        [expr {$c_estimate / 1e3}] [expr {$c_routed / 1e3}] [expr {$c_routed / $c_estimate}]]
    }
  }
}

# Per-layer fit on routed wires
# Least squares over nets of routed R = sum of r*length + via count * via R
# and routed C = sum of c*length. Each class is fitted on its own.
set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set routed_lengths {}
foreach row [read_csv [file join $reference_dir lengths.csv]] {
  dict set routed_lengths [lindex $row 0] [lrange $row 2 end]
}
set attributed {}
set global_total {}
foreach class {signal clock} {
  set used {}
  set layer_sums [lrepeat 7 0.0]
  set global_sums [lrepeat 7 0.0]
  dict for {name lengths} $routed_lengths {
    if {![dict exists $routed $name]} continue
    lassign [dict get $routed $name] type resistance capacitance
    if {[net_class $type] ne $class} continue
    lappend used [list {*}$lengths $resistance $capacitance]
    for {set i 0} {$i < 7} {incr i} {
      lset layer_sums $i [expr {[lindex $layer_sums $i] + [lindex $lengths $i]}]
      if {[dict exists $global_lengths $name]} {
        lset global_sums $i [expr {[lindex $global_sums $i] + [lindex [dict get $global_lengths $name] $i]}]
      }
    }
  }
  set fitted {1 2 3 4}
  foreach quantity {r c} {
    set columns [expr {$quantity eq "r" ? [list {*}$fitted 6] : $fitted}]
    set size [llength $columns]
    set matrix [lrepeat $size [lrepeat $size 0.0]]
    set vector [lrepeat $size 0.0]
    foreach row $used {
      set target [lindex $row [expr {$quantity eq "r" ? 7 : 8}]]
      for {set i 0} {$i < $size} {incr i} {
        set xi [lindex $row [lindex $columns $i]]
        lset vector $i [expr {[lindex $vector $i] + $xi * $target}]
        for {set j 0} {$j < $size} {incr j} {
          lset matrix $i $j [expr {[lindex $matrix $i $j] + $xi * [lindex $row [lindex $columns $j]]}]
        }
      }
    }
    dict set fit $class $quantity [solve_linear $matrix $vector]
  }
  set total [expr [join [lrange $layer_sums 0 5] +]]
  puts $summary "\n$class nets [llength $used], routed length [format %.0f $total] um"
  puts $summary [format "%-9s %7s %7s %9s %8s %8s %9s %8s %8s" layer share gr/dr r_fit r_used r_ratio c_fit c_used c_ratio]
  foreach index $fitted {
    set layer [lindex $layers $index]
    set k [lsearch $fitted $index]
    set r_fit [lindex [dict get $fit $class r] $k]
    set c_fit [lindex [dict get $fit $class c] $k]
    set r_used [dict get $values $layer r]
    set c_used [dict get $values $layer c]
    set length [lindex $layer_sums $index]
    puts $summary [format "%-9s %6.1f%% %7.3f %9.4f %8.4f %8.3f %9.4f %8.4f %8.3f" $layer [expr {100.0 * $length / $total}] \
      [expr {$length > 0 ? [lindex $global_sums $index] / $length : 0}] $r_fit $r_used [expr {$r_fit / $r_used}] $c_fit $c_used [expr {$c_fit / $c_used}]]
  }
  set via_fit [lindex [dict get $fit $class r] end]
  puts $summary [format "via R fit %.2f ohm, used %.2f ohm, vias routed %d global %d" $via_fit [dict get $values Via1 r] \
    [expr {int([lindex $layer_sums 6])}] [expr {int([lindex $global_sums 6])}]]
  foreach index $fitted {
    set layer [lindex $layers $index]
    set k [lsearch $fitted $index]
    foreach quantity {r c} {
      dict set attributed $layer $quantity [expr {([dict exists $attributed $layer $quantity] ? [dict get $attributed $layer $quantity] : 0.0) \
        + [lindex [dict get $fit $class $quantity] $k] * [lindex $layer_sums $index]}]
    }
    dict set global_total $layer [expr {([dict exists $global_total $layer] ? [dict get $global_total $layer] : 0.0) + [lindex $global_sums $index]}]
  }
  dict set attributed via r [expr {([dict exists $attributed via r] ? [dict get $attributed via r] : 0.0) + $via_fit * [lindex $layer_sums 6]}]
  dict set global_total via [expr {([dict exists $global_total via] ? [dict get $global_total via] : 0.0) + [lindex $global_sums 6]}]
  set r_total 0.0
  set c_total 0.0
  foreach row $used {
    set r_total [expr {$r_total + [lindex $row 7]}]
    set c_total [expr {$c_total + [lindex $row 8]}]
  }
  puts $summary [format "routed per um over all layers: r %.4f ohm/um c %.4f fF/um, set_wire_rc -%s r %.4f c %.4f" \
    [expr {$r_total / $total}] [expr {$c_total / $total}] $class [dict get $values $class r] [dict get $values $class c]]
}

# Proposed factors
# A factor takes what the estimate puts on a layer to what extraction
# finds there, so it carries the per-um error and the length error of
# global routing together. The estimate runs on shorter lengths than
# report_wire_length gives and charges more vias than global routing
# counts, so both are taken from the estimate itself.
if {$scale eq ""} {
  set proposal {}
  set sums {}
  foreach class {signal clock} {
    foreach label {global_route placement} {
      dict for {key value} [dict get $net_sums $label $class] {
        dict set sums $label $key [expr {([dict exists $sums $label $key] ? [dict get $sums $label $key] : 0.0) + $value}]
      }
    }
  }
  set via_r [dict get $values Via1 r]
  dict with sums global_route {
    set length_c [expr {$c_estimate / $c_model}]
    set length_r [expr {($r_estimate - $via_r * $vias) / $r_model}]
    set estimate_vias $vias
  }
  set attributed_c 0.0
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set attributed_c [expr {$attributed_c + [dict get $attributed $layer c]}]
  }
  set c_routed [dict get $sums global_route c_routed]
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set denominator [expr {[dict get $global_total $layer]}]
    dict set proposal $layer r [format %.3f [expr {[dict get $attributed $layer r] / ($denominator * [dict get $values $layer r] * $length_r)}]]
    dict set proposal $layer c [format %.3f [expr {[dict get $attributed $layer c] * $c_routed / $attributed_c / ($denominator * [dict get $values $layer c] * $length_c)}]]
  }
  set via_factor [expr {[dict get $attributed via r] / ($estimate_vias * $via_r)}]
  dict set proposal via r [format %.3f $via_factor]
  foreach class {signal clock} {
    dict with net_sums placement $class {
      set wire_r [expr {$r_estimate - $via_r * $vias}]
      dict set proposal $class r [format %.3f [expr {($r_routed - $via_r * $via_factor * $vias) / $wire_r}]]
      dict set proposal $class c [format %.3f [expr {$c_routed / $c_estimate}]]
    }
  }
  puts $summary [format "\nestimate against length model: c %.3f r %.3f, vias in estimate %d" $length_c $length_r [expr {int($estimate_vias)}]]
  puts $summary "set estimate_scale {$proposal}"
}

# Gap split on the reference paths
set reference_paths [read_csv [file join $reference_dir paths.csv]]
set own_paths [read_csv [file join $output_dir paths.csv]]
set split {}
foreach reference $reference_paths own $own_paths {
  lassign $reference start end slack_r arrival_r capture_r launch_r first_r cell_r wire_r
  lassign $own start_e end_e slack_e arrival_e capture_e launch_e first_e cell_e wire_e
  set data_r [expr {$arrival_r - $launch_r}]
  set data_e [expr {$arrival_e - $launch_e}]
  set gap [expr {$slack_r - $slack_e}]
  set launch [expr {$launch_r - $launch_e}]
  set capture [expr {$capture_r - $capture_e}]
  set wire [expr {$wire_r - $wire_e}]
  set cell [expr {$data_r - $data_e - $wire}]
  set rest [expr {$gap - ($capture - $launch - $cell - $wire)}]
  lappend split [list $gap $launch $capture $cell $wire $rest $start $end $slack_e $slack_r]
}
set sums [lrepeat 6 0.0]
foreach row $split {
  for {set i 0} {$i < 6} {incr i} {
    lset sums $i [expr {[lindex $sums $i] + [lindex $row $i]}]
  }
}
puts $summary "\npaths [llength $split]: sums in ns of routed minus estimate"
puts $summary [format "slack %8.3f  launch latency %8.3f  capture latency %8.3f  cell %8.3f  wire %8.3f  setup and crpr %8.3f" {*}$sums]
puts $summary [format "%8s %8s %8s %8s %8s %8s %8s %8s  %s" gap launch capture cell wire rest est routed endpoint]
foreach row [lrange [lsort -real -index 0 $split] 0 9] {
  puts $summary [format "%8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f  %s" {*}[lrange $row 0 5] {*}[lrange $row 8 9] [lindex $row 7]]
}
close $summary
puts [read [set input [open [file join $output_dir summary.txt]]]]
close $input
