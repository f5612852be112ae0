# Sourced by the global placement stage once every flop has a place.

set block [ord::get_db_block]
set core [$block getCoreArea]

# CLOCK DOMAINS
# A flop belongs to the clock mux that its clock comes from, through any
# clock gates and buffers on the way.
proc clock_domain {inst} {
  global clock_muxes
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    foreach {clock mux} $clock_muxes {
      if {[regexp "^${mux}\[./\]" [$source getName]]} {
        return $clock
      }
    }
    set inputs {}
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    set clock_input [$source findITerm CLK]
    if {$clock_input ne "NULL"} {
      set net [$clock_input getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Position of a point along a Hilbert curve of order x order cells.
proc hilbert_index {order x y} {
  set index 0
  for {set step [expr {$order / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set right [expr {($x & $step) > 0}]
    set up [expr {($y & $step) > 0}]
    set index [expr {$index + $step * $step * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$order - 1 - $x}]
        set y [expr {$order - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# SCAN FLOPS
set units {}
foreach clock [dict keys $scan_chains] {
  dict set units $clock {}
}
set paired {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  if {[dict exists $paired [$inst getName]]} {
    continue
  }
  set clock [clock_domain $inst]
  if {![dict exists $units $clock]} {
    error "flop [$inst getName] has no known clock domain"
  }

  # A synchronizer's first stage is chained straight into its own second
  # stage, so that its output still feeds that flop alone and no chain can
  # end on it.
  set members [list $inst]
  if {[string match $sync_first_stage_pattern [$inst getName]]} {
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set second [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match sg13g2_sdf* [[$second getMaster] getName]]} {
      error "synchronizer stage [$inst getName] does not feed exactly one flop"
    }
    lappend members $second
    dict set paired [$second getName] 1
  }

  lassign [center [lindex $members end]] x y
  set column [expr {int(1023 * ($x - [$core xMin]) / [$core dx])}]
  set row [expr {int(1023 * ($y - [$core yMin]) / [$core dy])}]
  dict lappend units $clock [list [hilbert_index 1024 $column $row] $members]
}

# Pairs were met from either end, so second stages that were listed alone
# before their first stage came up are dropped again.
foreach clock [dict keys $units] {
  set kept {}
  foreach unit [dict get $units $clock] {
    lassign $unit index members
    if {[llength $members] == 1 && [dict exists $paired [[lindex $members 0] getName]]} {
      continue
    }
    lappend kept $unit
  }
  dict set units $clock [lsort -integer -index 0 $kept]
}

# CHAINS
# Each domain's flops are cut along the curve into equal runs, so every
# chain covers one compact region. A chain starts at the end nearer its
# scan input pin.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc pin_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {inst point} {
  lassign [center $inst] x y
  lassign $point px py
  return [expr {abs($x - $px) + abs($y - $py)}]
}

set report [open [file join $report_dir scan_chains.txt] w]
puts $report [format "%-6s %-9s %6s  %-40s %s" chain clock flops first last]
set chain 0
foreach {clock count} $scan_chains {
  set domain_units [dict get $units $clock]
  set total 0
  foreach unit $domain_units {
    incr total [llength [lindex $unit 1]]
  }
  set taken 0
  set start 0
  for {set part 1} {$part <= $count} {incr part} {
    set limit [expr {$total * $part / $count}]
    set end $start
    while {$end < [llength $domain_units] && $taken < $limit} {
      incr taken [llength [lindex $domain_units $end 1]]
      incr end
    }
    set run [lrange $domain_units $start [expr {$end - 1}]]
    set start $end

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set pin [pin_center $scan_in]
    if {[distance [lindex $run end 1 end] $pin] < [distance [lindex $run 0 1 0] $pin]} {
      set run [lreverse $run]
    }

    set previous [port_net "scan_in\[$chain\]"]
    set flops 0
    foreach unit $run {
      foreach inst [lindex $unit 1] {
        set scan_data [$inst findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} {
          $scan_data disconnect
        }
        $scan_data connect $previous
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
          $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
        }
        set previous [$output getNet]
        incr flops
      }
    }

    # scan_out is tied low in the RTL. Its tie cell goes once the port
    # moves to the last flop of the chain.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
      $scan_out disconnect
      if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
        set tie [[lindex [$tied getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tied
      }
    }
    $scan_out connect $previous

    set first [lindex $run 0 1 0]
    set last [lindex $run end 1 end]
    puts $report [format "%-6d %-9s %6d  %-40s %s" $chain $clock $flops [$first getName] [$last getName]]
    incr chain
  }
}
close $report
