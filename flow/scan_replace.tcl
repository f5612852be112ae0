source [file join [file dirname [info script]] settings.tcl]

load_stage 2_floorplan.odb
read_constraints func
set block [ord::get_db_block]

proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  return $area
}

# SCAN REPLACEMENT
# This must run before the power grid is built, where it crashes on this kit.
set area_before [cell_area $block]
scan_replace
set area_after [cell_area $block]

# SCAN ENABLE
# Every scan flop shifts on the scan_en pin, like the clock gates' test
# enable. The scan inputs are connected when the chains are stitched.
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set plain 0
set scan_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_df* $name]} {
    incr plain
    puts "plain flop left: [$inst getName] ($name)"
  } elseif {[string match sg13g2_sdf* $name]} {
    set enable [$inst findITerm SCE]
    if {[$enable getNet] ne "NULL"} {
      $enable disconnect
    }
    $enable connect $enable_net
    incr scan_flops
  }
}
if {$plain} {
  error "$plain flops have no scan twin"
}

set summary [open [file join $report_dir scan_replace.txt] w]
puts $summary [format "scan flops            %10d" $scan_flops]
puts $summary [format "cell area before      %10.0f um2" $area_before]
puts $summary [format "cell area after       %10.0f um2" $area_after]
puts $summary [format "scan gain             %10.0f um2" [expr {$area_after - $area_before}]]
close $summary

write_stage 3_scan.odb
