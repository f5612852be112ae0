proc fail {message} {
  puts "FAIL: integration figures: $message"
  exit 1
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

if {![info exists ::env(CHECK_DB)]} {
  fail "CHECK_DB is not set"
}
if {[catch {read_db $::env(CHECK_DB)} message]} {
  fail "cannot read $::env(CHECK_DB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(CHECK_DB) holds no design"
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "die   %.2f x %.2f um (%.0f um2)" [um [$die dx]] [um [$die dy]] [expr {[um [$die dx]] * [um [$die dy]]}]]
puts [format "core  %.2f x %.2f um at (%.2f, %.2f)" [um [$core dx]] [um [$core dy]] [um [$core xMin]] [um [$core yMin]]]

# PINS BY INTERFACE
# Groups are matched in this order, so scan_clk counts with the scan pins.
set prefixes {fab_ s_axi_ fr_ scan_ irq clk_ rst_}
set groups {}
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set group ""
  foreach prefix $prefixes {
    if {[string match $prefix* $name]} {
      set group $prefix
      break
    }
  }
  if {$group eq ""} {
    fail "pin $name has none of the prefixes $prefixes"
  }
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} {
    set side north
    set along [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
    set along [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
    set along [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
    set along [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  } else {
    fail "pin $name is not on the die edge"
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set key [list $group $side $layer]
  if {![dict exists $groups $key]} {
    dict set inputs $key 0
    dict set outputs $key 0
  }
  dict lappend groups $key $along
  if {[$bterm getIoType] eq "INPUT"} {
    dict incr inputs $key
  } else {
    dict incr outputs $key
  }
}

puts ""
puts [format "%-8s %-6s %-8s %6s %6s %6s  %s" group side layer pins in out "span along the edge (um)"]
foreach key [lsort [dict keys $groups]] {
  lassign $key group side layer
  set places [lsort -real [dict get $groups $key]]
  puts [format "%-8s %-6s %-8s %6d %6d %6d  %.2f to %.2f" $group $side $layer [llength $places] \
    [dict get $inputs $key] [dict get $outputs $key] [lindex $places 0] [lindex $places end]]
}

# SUPPLY STRAPS
puts ""
puts [format "%-4s %-10s %6s %-12s %-12s %s" net layer straps "width (um)" "pitch (um)" "x of first and last, y span (um)"]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no net $net_name"
  }
  set centers {}
  set widths {}
  set low {}
  set high {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      lappend centers [um [expr {([$wire xMin] + [$wire xMax]) / 2}]]
      lappend widths [format %.2f [um [$wire getDX]]]
      lappend low [um [$wire yMin]]
      lappend high [um [$wire yMax]]
    }
  }
  if {[llength $centers] < 2} {
    fail "$net_name has [llength $centers] TopMetal1 straps"
  }
  set centers [lsort -real $centers]
  set pitches {}
  foreach left [lrange $centers 0 end-1] right [lrange $centers 1 end] {
    lappend pitches [format %.2f [expr {$right - $left}]]
  }
  puts [format "%-4s %-10s %6d %-12s %-12s %.2f, %.2f, %.2f to %.2f" $net_name TopMetal1 [llength $centers] \
    [join [lsort -unique $widths] /] [join [lsort -unique $pitches] /] \
    [lindex $centers 0] [lindex $centers end] [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]
}

# SCAN CHAINS
# A chain is followed from scan_in through each flop's SCD and Q pins, and
# through the buffers and delay cells that repair put on the links.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
        lappend found $inst
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master] && $pin eq "A"} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
  }
  return $found
}

# The clock mux that drives a flop, through clock gates and buffers.
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[regexp {^(u_clkmux_[a-z]+)[./]} [$driver getName] -> mux]} {
      return $mux
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

puts ""
puts [format "%-6s %-16s %6s" chain "clock mux" flops]
set most [llength [$block getInsts]]
set total 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set muxes {}
  set previous "scan_in\[$chain\]"
  while {1} {
    if {$net eq "NULL"} {
      fail "chain $chain: no net after $previous"
    }
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $chain: [llength $loads] scan loads after $previous"
    }
    set load [lindex $loads 0]
    if {[string match scan_out* $load]} {
      break
    }
    incr length
    if {$length > $most} {
      fail "chain $chain: loops back on itself"
    }
    dict incr muxes [clock_domain $load]
    set previous [$load getName]
    set net [[$load findITerm Q] getNet]
  }
  if {$load ne "scan_out\[$chain\]"} {
    fail "chain $chain ends on $load"
  }
  if {[dict size $muxes] != 1 || [dict exists $muxes ""]} {
    fail "chain $chain: flops on clock muxes $muxes"
  }
  puts [format "%-6d %-16s %6d" $chain [dict keys $muxes] $length]
  incr total $length
}
if {$chain == 0} {
  fail "no scan_in pins"
}

set flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr flops
  }
}
puts "$total flops in $chain chains, $flops scan flops in the design"
if {$total != $flops} {
  fail "[expr {$flops - $total}] scan flops are in no chain"
}
