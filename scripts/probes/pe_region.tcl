# Probe (125 MHz grade): what a placement region for the protocol core does
# on a placed database. Prints the spread of the clk_pe registers (10th to
# 90th percentile, um), their summed distance from the clk_pe pin as a
# stand-in for the tree's wire, and the worst setup slack of the fr_* ports,
# of the crossings into and out of clk_pe and of clk_core.
#   PROBE_DB   placed database (6_place.odb)
source [file join [file dirname [file normalize [info script]]] .. .. flow settings.tcl]
load_libraries
read_db $::env(PROBE_DB)
read_constraints func
set_parasitics
estimate_parasitics -placement

set block [ord::get_db_block]
set pin_box [[$block findBTerm clk_pe] getBBox]
set pin_x [ord::dbu_to_microns [$pin_box xMin]]
set pin_y [ord::dbu_to_microns [$pin_box yMin]]
set xs {}
set ys {}
set distance 0.0
foreach pin [get_pins -of_objects [all_registers -clock clk_pe] -filter "name == CLK"] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  lappend xs $x
  lappend ys $y
  set distance [expr {$distance + abs($x - $pin_x) + abs($y - $pin_y)}]
}
proc percentile {values share} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]]
}
puts [format "clk_pe registers %d  x %.0f to %.0f  y %.0f to %.0f  summed distance from pin %.0f um" \
  [llength $xs] [percentile $xs 0.1] [percentile $xs 0.9] [percentile $ys 0.1] [percentile $ys 0.9] $distance]

proc worst {label args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    puts [format "%-24s no path" $label]
    return
  }
  set path [lindex $paths 0]
  puts [format "%-24s %7.3f  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
worst "fr_* inputs" -from [get_ports fr_* -filter "direction == input"]
worst "fr_* outputs" -to [get_ports fr_* -filter "direction == output"]
worst "clk_pe" -path_group clk_pe
worst "crossings" -path_group {path delay}
worst "clk_core" -path_group clk_core
report_design_area
