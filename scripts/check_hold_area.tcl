set max_share 8.0

# HOLD BUFFERS
# Hold buffers are found by name. The resizer calls each one it adds for
# hold holdN, and the ECO stage calls its own eco_holdN. Standard-cell area
# is every cell that is not a macro, a filler or a decap.
proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

if {[catch {
  read_db $::env(CHECK_DB)
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "$::env(CHECK_DB) holds no design"
  }

  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  set masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
      continue
    }
    set area [master_area $master]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(eco_)?hold[0-9]+$} [$inst getName]]} {
      if {![regexp {^sg13g2_(buf|dlygate)} $name]} {
        error "[$inst getName] is named as a hold buffer but is a $name"
      }
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
      dict incr masters $name
    }
  }
  if {$cell_area <= 0.0} {
    error "$::env(CHECK_DB) has no standard cells"
  }
} message]} {
  puts "FAIL: hold area: cannot run: $message"
  exit 2
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "standard cells %12.0f um2" $cell_area]
puts [format "hold buffers   %12.0f um2  %d cells  %s" $hold_area $hold_count $masters]
puts [format "share          %12.2f %%" $share]
if {$share >= $max_share} {
  puts [format "FAIL: hold area: hold buffers take %.2f%% of standard-cell area, limit %.1f%%" $share $max_share]
  exit 1
}
puts [format "PASS: hold area: hold buffers take %.2f%% of standard-cell area, under %.1f%%" $share $max_share]
exit 0
