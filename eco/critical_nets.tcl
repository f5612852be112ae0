source [file join [file dirname [file normalize [info script]]] .. flow backend.tcl]
source [file join $project_root eco settings.tcl]

# The nets of release 1.1 whose paths keep less than isolation_slack of
# setup slack at the slow corner, on its own extraction. The cone analysis
# takes no function from them, so that the ECO loads them at most through
# a register's output.
load_corners {slow}
read_db $eco_start
set ::clock_tree_built 1
read_constraints func
read_spef [file join [file dirname $eco_start] 12_final_slow.spef]
set block [ord::get_db_block]
set output [open [file join $eco_dir critical_nets.txt] w]
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set slack [get_property [sta::find_pin [iterm_name $iterm]] slack_max]
      if {$slack ne "" && $slack < $isolation_slack} {
        puts $output [$net getName]
        incr count
      }
      break
    }
  }
}
close $output
puts "eco1: $count nets under [format %.1f $isolation_slack] ns of setup slack"
