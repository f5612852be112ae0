Second clock tree on the current placement
==========================================

Runs: clock-tree stage (``flow/cts.tcl``) on the current placement
(``build/flow/6_place.odb`` of 07:10, kept as
``build/backend/place_0710.odb``), 2026-12-20, DEADLINE_ENTRIES = 16. These
start the second pass with the hold guard of ``14_hold_setup_margin.rst``.

- 08:29, 4 threads, stopped (``build/backend/make_cts2.log`` of that time)
- 08:49 to 08:52, 8 threads, database ``build/flow/7_cts.odb``
  (``build/flow/logs/7_cts.log``, reports ``7_cts.timing.txt``,
  ``skew_schedule.txt``)

Cause and fix
-------------

The first try stopped at once::

    [ERROR ODB-0359] Attempt to change the origin of FIRM instance u_clkmux_core.u_mux
    Error: cts.tcl, 34 ODB-0359

The first pass ran on the placement of 06:58, in which the clock muxes were
still free, and ``cts.tcl`` moved each mux beside its pin
(``05_clock_mux_and_trunk.rst``). Since route probe 8b ``flow/floorplan.tcl``
itself puts each mux on the row nearest its pin as a FIRM instance, and the
tree stage's move of the same instance was refused. The move was taken out of
``cts.tcl``. The tree stage now only adds the trunk driver after each mux.

The run of 08:49 built the two loop groups of the skew schedule for the
first time::

    sram_early   u_route_way0.u_macro/A_CLK                      1.400    1.432       1
    copy_log_request u_copy.lg_req$_DFF_PN0_/CLK                     2.350    2.325       1
    host_request u_host_bridge.request\[0\]$_DFFE_PN0P_/CLK      2.350      2.4       3

It ended with::

    slow  setup wns   -0.224 tns     -0.645  hold wns   -0.078 tns     -0.080

Before and after
----------------

=================================  ==========================  ==========================
Figure                             ``7_cts``, 07:01            ``7_cts``, 08:52
=================================  ==========================  ==========================
placement                          06:58, muxes free           07:10, muxes FIRM
scheduled groups built             ``sram_early``              all three
``sram_early`` latency             1.358 to 1.444 ns           1.356 to 1.447 ns
loop groups latency                -                           2.325 to 2.400 ns
clk_core median / max, registers   2.127 / 2.296 ns            2.155 / 2.324 ns
clk_cfg max, registers             2.174 ns                    2.235 ns
clk_pe max, registers              2.530 ns                    2.231 ns
setup WNS / TNS, slow              -0.969 / -2.579 ns          -0.224 / -0.645 ns
hold WNS / TNS, slow               -0.136 / -1.371 ns          -0.078 / -0.080 ns
instances with macros              47,058                      46,773
=================================  ==========================  ==========================

Not checked
-----------

- ``scripts/check_clock_tree.tcl`` had not been run on this tree when this
  record was written.
- The repair and global route of the second pass are recorded in
  ``14_hold_setup_margin.rst`` and its detailed route in
  ``15_detailed_route.rst``. The tree has not been checked on extracted
  parasitics.
