source [file join [file dirname [info script]] settings.tcl]

load_stage 4_pdn.odb
read_constraints func
set_parasitics

# UNIT REGIONS
# Each entry of unit_regions holds the cells of the units that it names
# inside a box, given in um from the core's lower left corner. Other cells
# may share the box.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach {name patterns box} $unit_regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {[$core xMin] + [ord::microns_to_dbu $x0]}] [expr {[$core yMin] + [ord::microns_to_dbu $y0]}] \
    [expr {[$core xMin] + [ord::microns_to_dbu $x1]}] [expr {[$core yMin] + [ord::microns_to_dbu $y1]}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "gplace: region $name holds $members cells"
}

# GLOBAL PLACEMENT
global_placement -density $place_density -timing_driven -routability_driven

# SCAN CHAINS
source [file join $flow_dir scan_stitch.tcl]

# TIMING
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

write_stage 5_gplace.odb
