Scan ports in functional mode at the early sign-off
===================================================

Runs: ``signoff run --early`` on ``build/flow/6_place.odb`` with a scratch
configuration listing both modes (``build/flow/scratch/frgw_try.toml``),
ideal clocks and no parasitics, 2026-12-20, DEADLINE_ENTRIES = 16. The first
run was before 07:03, and its log was replaced by the run of 07:03
(``build/flow/scratch/early.log``). The line below is the one recorded when
it failed.

Cause and fix
-------------

The func constraints first gave ``scan_in*`` and ``scan_out*`` port delays of
0 ns on their clocks. The block's limits give the scan pins a port budget in
shift mode only, so the check found a budget that it could not match::

    fail input_delay/func: scan_in[0], ... no [[timing.port]] gives input_ns (the SDC has [0, 0] ns ...)

In func the scan pins are now bounded like the reset pins: ``set_max_delay
8.333 -ignore_clock_latency`` from ``scan_in*`` and to ``scan_out*``, with
hold cut, and no port delay. Shift mode keeps its 16 ns budget on
``scan_clk``. The run of 07:03 passed the timing-constraint checks::

    PASS  constrained  19 of 19 items passed, 62 s
            note: timed by set_max_delay alone, with no port budget: rst_cfg_n, rst_core_n, rst_pe_n
    PASS  sdc          25 of 25 items passed, 63 s

Before and after
----------------

============================  ====================  =====================
Check                         first run             07:03
============================  ====================  =====================
sdc                           failed (scan ports)   25 of 25
constrained                   n/r                   19 of 19
exceptions                    n/r                   3 of 3
verdict                       FAIL                  PARTIAL, 4 passed
============================  ====================  =====================

Not checked
-----------

- ``--only crossings`` on the same configuration at 07:03 failed only for
  want of ``[[crossing]]`` entries::

      FAIL  crossings    1 of 2 items passed, 29 s

  It found 23,585 crossings. Drafts are in
  ``build/signoff/frgw/crossings/unlisted.toml``. None of them names a scan
  pin.
- The reset pins are timed by ``set_max_delay`` alone, with no port budget,
  as the note above says.
- The configuration and its log were scratch files and are not committed.
  The committed ``signoff/``
  configuration was not used for these runs.
