# Probe (run 115): power of a signed-off layout at typical, with its own
# extraction and activity, as its clock buffers are swapped to smaller
# cells category by category, timing aside. Each line prints the total
# after the swaps so far.
#   PROBE_SIGNOFF  a sign-off run's folder (build/signoff/frgw)
namespace eval ::so {}
set S $::env(PROBE_SIGNOFF)
foreach lib [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $S/power/macro0.lib $S/power/macro1.lib $S/power/macro2.lib] {
  read_liberty $lib
}
read_db $S/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $S/parasitics/typ_1p20V_25C.spef] 1]
read_spef $S/parasitics/typ_1p20V_25C.spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $S/power/ports.sdc
source $S/activity/activity.tcl

proc total {} { return [lindex [sta::design_power [sta::cmd_scene]] 3] }
proc swap_set {pattern from to} {
  set n 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] getName] eq $from} {
      $inst swapMaster [[ord::get_db] findMaster $to]
      incr n
    }
  }
  return $n
}
puts "BASE [format %.4f [expr {[total] * 1e3}]]"
set n [swap_set delaybuf_* sg13g2_buf_16 sg13g2_buf_4]
puts "delay->buf_4 ($n) [format %.4f [expr {[total] * 1e3}]]"
set n [swap_set clkbuf_leaf_* sg13g2_buf_8 sg13g2_buf_4]
puts "+leaf->buf_4 ($n) [format %.4f [expr {[total] * 1e3}]]"
set n [swap_set clkbuf_* sg13g2_buf_16 sg13g2_buf_8]
puts "+tree->buf_8 ($n) [format %.4f [expr {[total] * 1e3}]]"
set n [swap_set *trim_skew* sg13g2_buf_8 sg13g2_buf_4]
puts "+trim->buf_4 ($n) [format %.4f [expr {[total] * 1e3}]]"
set n [swap_set delaybuf_* sg13g2_buf_4 sg13g2_dlygate4sd3_1]
puts "+delay->dly3 ($n) [format %.4f [expr {[total] * 1e3}]]"
