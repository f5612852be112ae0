ECO on the routed database: regroup, driver strength and shift hold
===================================================================

Runs: the ECO (``flow/eco.tcl``, three rounds) and the final stage on
``build/flow/10_route.odb`` of 13:24, 2026-12-20, DEADLINE_ENTRIES = 16,
8 threads.

- 13:26 to 14:26, commit ``529ea86``: rounds with ``repair_design`` on the
  extracted wires, final database of 14:26 (kept as the copy judged by the
  whole sign-off run of ``24_signoff_runs.rst``).
- 14:36 to 15:33, commit ``a1e5af7``: rounds that strengthen drivers
  instead, final database of 15:32 (``build/flow/12_final.odb``).

Both start from the same routed database, whose extraction read::

    slow  setup wns   -0.758 tns     -3.893  hold wns   -0.062 tns     -0.062
    fast  setup wns    3.303 tns      0.000  hold wns   -0.063 tns     -0.137

What happened
-------------

The first ECO's regroup step brought four SRAM clocks that routing had left
early back to their plan (1.281 to 1.299 ns became 1.371 to 1.384 ns against
1.4), but a variable of the step overwrote the ECO's placement snapshot, so
every net went back to the router (``eco: 48712 nets rerouted``). Its final
database missed setup by 0.322 ns at a clock-gate enable::

    8    0.301    1.898    1.464    5.155 ^ fanout19234/X (sg13g2_buf_1)

``repair_design`` had put that buffer there in the second round. Without
placement estimates it sizes from wire-load models (``EST-0027``), so it took
sg13g2_buf_1 for a 685 um net of eight loads. It also left 60 pins over the
slew limit, the worst a read-mux gate of the host bridge driving 476 um.

The second ECO keeps the snapshot, and strengthens the driver of each net
that the extracted timing shows over a limit: a buffer goes up to
sg13g2_buf_8, any other driver gets an sg13g2_buf_8 beside it. Setup is
sized with a margin of 0.05 ns::

    eco: 85 pins over an electrical limit
    eco: 55 drivers strengthened
    eco: 551 nets rerouted

The third round, in shift mode, found no hold miss in either run.

Before and after
----------------

=================================  ======================  ======================
Figure                             final, ``529ea86``      final, ``a1e5af7``
=================================  ======================  ======================
nets rerouted, rounds 1 / 2        48,712 / 27             551 / 55
setup WNS / TNS, slow              -0.322 / -0.571 ns      -0.094 / -0.127 ns
hold WNS, fast                     +0.005 ns               +0.001 ns
pins over slew / capacitance       60 / 14 (sign-off)      see ``runs.rst``
=================================  ======================  ======================

Not checked
-----------

- The last functional round still sizes on the parasitics from before its
  own reroute, so the final setup figure is its reroute's, and misses by
  0.094 ns. A fourth round was not run in this pass.
