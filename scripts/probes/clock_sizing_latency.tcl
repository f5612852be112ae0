# Probe (run 117): register clock latency at slow (min/mean/max per clock)
# and the worst register clock-pin slew of a routed layout on its extracted
# slow-corner parasitics, as its clock buffers go down a size where their
# output edge is under a bound, category by category.
#   PROBE_BUILD  a build/flow folder with 12_final.odb and 12_final_slow.spef
source [file join [file dirname [file normalize [info script]]] .. .. flow backend.tcl]
load_corners slow
read_db $::env(PROBE_BUILD)/12_final.odb
set ::clock_tree_built 1
read_constraints func
read_spef $::env(PROBE_BUILD)/12_final_slow.spef
proc stats {label} {
  set out "$label:"
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set v {}
    dict for {pin corners} $pins { lappend v [sta::time_sta_ui [dict get $corners slow]] }
    set v [lsort -real $v]
    set sum 0; foreach x $v {set sum [expr {$sum+$x}]}
    append out [format "  %s %.3f/%.3f/%.3f" $clock [lindex $v 0] [expr {$sum/[llength $v]}] [lindex $v end]]
  }
  set worst 0
  foreach pin [sta::all_registers -clock_pins] {
    set s [get_property $pin slew_max]
    if {$s ne "" && $s > $worst} {set worst $s}
  }
  append out [format "  sinkslew %.3f" $worst]
  puts $out
}
proc out_slew {inst} {
  set s [get_property [get_pins [$inst getName]/X] slew_max]
  return $s
}
proc swap_rule {pattern from to bound} {
  set n 0
  set cands {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] getName] eq $from} {
      set s [out_slew $inst]
      if {$s ne "" && $s < $bound} { lappend cands $inst }
    }
  }
  foreach inst $cands {
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$to] 0]
    incr n
  }
  return $n
}
stats base
puts "delay [swap_rule delaybuf_* sg13g2_buf_16 sg13g2_buf_4 10]"; stats delay
puts "leaf [swap_rule clkbuf_leaf_* sg13g2_buf_8 sg13g2_buf_4 0.06]"; stats leaf06
puts "tree [swap_rule clkbuf_* sg13g2_buf_16 sg13g2_buf_8 0.06]"; stats tree06
puts "trim [swap_rule *trim_skew* sg13g2_buf_8 sg13g2_buf_4 0.06]"; stats trim
puts "leaf [swap_rule clkbuf_leaf_* sg13g2_buf_8 sg13g2_buf_4 0.09]"; stats leaf09
puts "tree [swap_rule clkbuf_* sg13g2_buf_16 sg13g2_buf_8 0.09]"; stats tree09
