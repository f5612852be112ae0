source [file join [file dirname [info script]] settings.tcl]

set mode $::env(FLOW_MODE)
load_libraries
if {[info exists ::env(CHECK_DB)]} {
  read_db $::env(CHECK_DB)
} else {
  read_db [file join $build_dir 5_gplace.odb]
}
set failures 0
if {[catch {read_constraints $mode} message]} {
  puts "$mode: $message"
  incr failures
}

# Clock pins of the other mode reach nothing but a disabled mux input, so
# they need no input delay. The reset pins, and the scan pins in functional
# mode, are bounded by set_max_delay alone: OpenSTA lists them, and the
# flops behind the reset pins, as unconstrained although that bound times
# them, so a finding with a timed path passes. Every other one fails.
set other_clocks {clk_core clk_cfg clk_pe scan_clk}

proc timed {name heading} {
  if {[string match "*input ports*" $heading]} {
    set paths [find_timing_paths -path_delay max -from [get_ports $name]]
  } elseif {[string first / $name] > 0} {
    set paths [find_timing_paths -path_delay max -to [get_pins $name]]
  } else {
    set paths [find_timing_paths -path_delay max -to [get_ports $name]]
  }
  return [llength $paths]
}

utl::teeStringBegin
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints \
  -no_clock -loops -generated_clocks -multiple_clock
set findings [utl::teeStringEnd]

set heading ""
foreach line [split $findings "\n"] {
  if {[regexp {^Warning: (.*)} $line -> heading]} {
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $heading eq ""} {
    continue
  }
  if {[string match "*input ports missing*" $heading] && $name in $other_clocks} {
    continue
  }
  if {[regexp {missing set_(input|output)_delay|unconstrained endpoint} $heading] && [timed $name $heading]} {
    continue
  }
  puts "$mode: $heading $name"
  incr failures
}
if {$failures} {
  error "$failures timing setup findings in $mode mode"
}
puts "$mode mode: every endpoint constrained, every name matched"
