source [file join [file dirname [file normalize [info script]]] .. flow backend.tcl]
source [file join $project_root eco settings.tcl]

# The last round's database is the ECO's final one. Its fill was mended
# where the ECO placed cells, so none is added here.
set build_dir $eco_dir
set report_dir $eco_report_dir
set stem $::env(ECO_STEM)
load_corners {slow typ fast}
read_db [file join $eco_dir $stem.odb]
check_placement

# DATABASE, DEF AND NETLIST
write_db [file join $eco_dir eco_final.odb]
write_def [file join $eco_dir eco_final.def]
write_verilog [file join $eco_dir eco_final.v] -remove_cells $fill_cells

# PARASITICS
extract_corners eco_final {slow typ fast}

# ABSTRACT
write_abstract_lef -bloat_occupied_layers [file join $eco_dir frgw.lef]

# GDS
# The technology file names its LEFs relative to the DEF, so a run-time
# copy is made next to it.
set lefs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
set gds_files [list $platform_dir/gds/sg13g2_stdcell.gds]
foreach master $sram_masters {
  lappend lefs $sram_dir/lef/$master.lef
  lappend gds_files $sram_dir/gds/$master.gds
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/sg13g2.lyt \
  --output [file join $eco_dir klayout.lyt] \
  --lef-files {*}$lefs \
  --reference-dir $eco_dir \
  --map-files $platform_dir/sg13g2.map
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz \
  -rd design_name=frgw \
  -rd in_def=[file join $eco_dir eco_final.def] \
  -rd in_files=[join $gds_files] \
  -rd seal_file= \
  -rd layer_map= \
  -rd out_file=[file join $eco_dir eco_final.gds] \
  -rd tech_file=[file join $eco_dir klayout.lyt] \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
