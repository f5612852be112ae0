set database $::env(CHECK_ODB)
set stitch_report $::env(CHECK_REPORT)
set out_dir $::env(CHECK_DIR)
file mkdir $out_dir

read_db $database
set block [ord::get_db_block]

# NETLIST
write_verilog [file join $out_dir frgw_scan.v]

# STITCHING REPORT
set planned {}
set report [open $stitch_report]
foreach line [split [read $report] "\n"] {
  if {[regexp {^\s*(\d+)\s+(\S+)\s+(\d+)\s} $line -> chain clock flops]} {
    dict set planned $chain [list $clock $flops]
  }
}
close $report
if {[dict size $planned] == 0} {
  error "no chain found in $stitch_report"
}

# CHAIN TRACE
# Each chain is followed back from its scan_out pin, through the buffers
# that repair put on the links, to its scan_in pin.
set most [llength [$block getInsts]]
set failed 0
set table {}
dict for {chain entry} $planned {
  lassign $entry clock flops
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_out eq "NULL"} {
    error "chain $chain has no scan_out pin"
  }
  set net [$scan_out getNet]
  set length 0
  set reached 0
  for {set step 0} {$net ne "NULL" && $step <= $most} {incr step} {
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    if {"scan_in\[$chain\]" in $ports} {
      set reached 1
      break
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[string match sg13g2_sdf* $master] && $pin eq "Q"} {
      incr length
      set net [[$inst findITerm SCD] getNet]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      puts "chain $chain: unexpected $master [$inst getName] pin $pin on the scan path"
      break
    }
  }
  if {!$reached} {
    puts "chain $chain: trace from scan_out stops after $length flops"
    set failed 1
  } elseif {$length != $flops} {
    puts "chain $chain: $length flops traced, stitching report says $flops"
    set failed 1
  } else {
    puts "chain $chain on $clock: $length flops"
  }
  lappend table "$chain $clock $length"
}
if {$failed} {
  error "scan chains in $database do not match $stitch_report"
}

set lengths [open [file join $out_dir scan_lengths.txt] w]
puts $lengths [join $table "\n"]
close $lengths
