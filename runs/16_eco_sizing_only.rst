Extracted timing and the ECO by sizing alone
============================================

Runs: ECO stage (``flow/eco.tcl``) on ``build/flow/10_route.odb``,
2026-12-20, DEADLINE_ENTRIES = 16, OpenRCX extraction with the kit's rules
and the wire capacitance scaled by 1.12 at slow and 0.88 at fast.

- 07:55 to 07:56, first ECO: extraction and repair in one session, crashed
- between 07:56 and 08:22, further tries that stopped on ``RSZ-0074`` and
  ``DRT-1010``. Their logs were replaced by the runs of 08:22.
- 08:22, extraction in its own session (``ECO_STEP=extract``,
  ``build/flow/logs/11_eco_extract.log``)
- 08:22 to 08:36, repair and reroute (``ECO_STEP=repair``,
  ``build/flow/logs/11_eco.log``), database ``build/flow/11_eco.odb``

What happened
-------------

The first figures on extracted parasitics (``11_eco_before.timing.txt``)::

    slow  setup wns   -2.063 tns   -143.247  hold wns    0.041 tns      0.000
    fast  setup wns    3.175 tns      0.000  hold wns   -0.001 tns     -0.001

Setup read 1.5 ns worse than at global route (-0.554 ns at 07:31), and
203 endpoints failed. The worst path is the retire loop again, from
``retire_mask`` to ``u_tx_sched_b.d_entry[1]``. On it X1 drivers load nets of
0.1 to 0.3 pF with slews of 0.9 to 1.6 ns. The wire capacitance of a sample
of 473 nets was within 4 % of the global-route estimate, so the loss sits on
a few long nets, not on the extraction as a whole.

The first ECO fixed the one hold endpoint and then crashed in setup repair::

    [WARNING RSZ-0075] makeBufferedNet failed for driver _34826_/Y
    Signal 11 received
     6# rsz::UnbufferMove::doMove(sta::Path const*, float) in /usr/local/bin/openroad.bin
    Segmentation fault

The later tries met two more tool faults, as recorded at the time::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_34197_/Y' ... found route to 1 pins, expected 3
    [ERROR DRT-1010] Unsupported non-orthogonal wire ... layer Metal2 on net fab_out_data[29]

Fix
---

- Setup on extracted parasitics is repaired by sizing and pin swaps only,
  with buffer removal, buffering and cloning turned off. Buffer moves build
  their trees from the global routes, which no longer match the detailed
  wires, and buffer removal crashed.
- Extraction runs in its own session, because it alters the wires in memory
  and the router then met the non-orthogonal wire.
- Reading the SPEF gave 1,000 warnings (the message limit), 977 of them on
  the clk_pe skew-trim buffers and 23 on the ``sram_early`` buffers::

      [WARNING STA-1652] .../build/flow/10_route_slow.spef line 100104, pin clk_pe_trim_skew18175:14 not found.

  Each of those nets had the name of its buffer, and such nets lose their
  parasitics in the SPEF. The tree now names them with a ``_net`` suffix, and
  the final stage renames any net that still clashes.

The repair of 08:22 then ran clean::

    [INFO RSZ-0051] Resized 67 instances: 67 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 14 instances.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    eco: 210 nets rerouted

The 210 nets were rerouted inside the existing wires. The router went from
1,267 violations to 0, and one round of 3 diodes cleared the two antenna
violations that the reroute left.

Before and after
----------------

=================================  =====================  =====================  =====================
Figure                             ``9_groute``, 07:31    ECO before repair      ECO after repair
=================================  =====================  =====================  =====================
parasitics                         global route           extracted              extracted, before
                                                                                 the reroute
setup WNS / TNS, slow              -0.554 / -15.005 ns    -2.063 / -143.247 ns   +0.003 / 0 ns
hold WNS / TNS, fast               +0.012 / 0 ns          -0.001 / -0.001 ns     0.000 / 0 ns
failing setup endpoints            n/r                    203                    0
router violations                  -                      0 (``10_route``)       0
instances with macros              48,531                 48,563                 48,567
standard-cell area                 975,251 um2            975,425 um2            975,679 um2
=================================  =====================  =====================  =====================

Not checked
-----------

- The repair was judged on the SPEF of ``10_route.odb`` taken before the
  reroute, and that SPEF still lacked the skew-trim and ``sram_early`` nets.
  The final stage's extraction is the first without that gap
  (``17_final_extraction.rst``).
- The sizing ECO adds no buffer, so a path that needs one cannot be mended
  here.
