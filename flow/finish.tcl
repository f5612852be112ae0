source [file join [file dirname [info script]] backend.tcl]

set step $::env(FINISH_STEP)

if {$step eq "final"} {
  load_routed_stage 11_eco.odb {slow typ fast}

  rename_instance_named_nets

  # FILL
  filler_placement $fill_cells
  check_placement
  global_connect

  # DATABASE, DEF AND NETLIST
  # These are written before extraction, which drops the router's patches.
  write_stage 12_final.odb
  write_def [file join $build_dir 12_final.def]
  write_verilog [file join $build_dir 12_final.v] -remove_cells $fill_cells

  # PARASITICS
  extract_corners 12_final {slow typ fast}
  report_stage_timing 12_final

  # ABSTRACT
  write_abstract_lef -bloat_occupied_layers [file join $build_dir frgw.lef]

  # GDS
  # The technology file names its LEFs relative to the DEF, so a run-time
  # copy is made next to it. Streamed from elsewhere, the GDS would lose its
  # vias with only a warning.
  set lefs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
  set gds_files [list $platform_dir/gds/sg13g2_stdcell.gds]
  foreach master $sram_masters {
    lappend lefs $sram_dir/lef/$master.lef
    lappend gds_files $sram_dir/gds/$master.gds
  }
  exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform_dir/sg13g2.lyt \
    --output [file join $build_dir klayout.lyt] \
    --lef-files {*}$lefs \
    --reference-dir $build_dir \
    --map-files $platform_dir/sg13g2.map

  # The SRAM libraries hold empty placeholder cells of their bit cells.
  set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
  exec klayout -zz \
    -rd design_name=frgw \
    -rd in_def=[file join $build_dir 12_final.def] \
    -rd in_files=[join $gds_files] \
    -rd seal_file= \
    -rd layer_map= \
    -rd out_file=[file join $build_dir 12_final.gds] \
    -rd tech_file=[file join $build_dir klayout.lyt] \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

  file delete -force [file join $build_dir final.odb] [file join $build_dir final.gds]
  file link -symbolic [file join $build_dir final.odb] 12_final.odb
  file link -symbolic [file join $build_dir final.gds] 12_final.gds

  # PICTURE
  exec klayout -zz \
    -rd gds=[file join $build_dir 12_final.gds] \
    -rd layers=$platform_dir/sg13g2.lyp \
    -rd png=[file join $build_dir layout.png] \
    -r [file join $project_root scripts layout_image.py] >@ stdout 2>@ stderr
} else {
  error "FINISH_STEP must be final, not $step"
}
