# The chain report of the ECO: each chain of the start database, traced
# from its scan_out pin, grows by the registers stitched after one of its
# flops. The lengths come from the start database and the list of inserts,
# never from the ECO's own database, which the scan-shift check then
# traces against them.
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source [file join $project_root eco settings.tcl]

read_db $eco_start
set block [ord::get_db_block]

set membership {}
set chain 0
while {[set scan_out [$block findBTerm "scan_out\[$chain\]"]] ne "NULL"} {
  set net [$scan_out getNet]
  while {$net ne "NULL"} {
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
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      dict set membership [$inst getName] $chain
      set net [[$inst findITerm SCD] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  incr chain
}

set grown {}
set inserts [open [file join $eco_dir chain_inserts.txt]]
foreach line [split [string trim [read $inserts]] "\n"] {
  lassign [split $line "\t"] name peer
  if {![dict exists $membership $peer]} {
    error "$peer, before $name, is on no chain"
  }
  dict incr grown [dict get $membership $peer]
  puts "eco1: $name joins chain [dict get $membership $peer] after $peer"
}
close $inserts

set input [open $eco_chain_start]
set output [open [file join $eco_report_dir scan_chains.txt] w]
foreach line [split [string trimright [read $input]] "\n"] {
  if {[regexp {^(\d+)(\s+)(\S+)(\s+)(\d+)(.*)$} $line -> index gap clock gap2 flops rest]} {
    if {[dict exists $grown $index]} {
      set flops [expr {$flops + [dict get $grown $index]}]
    }
    set line [format "%-6s %-10s %5d%s" $index $clock $flops $rest]
  }
  puts $output $line
}
close $input
close $output
