Host-read capture register at the routing ways
==============================================

Runs: synthesis and placement of the RTL at commit "Capture host reads of
the routing ways beside the ways", 2026-12-20, 11:28 to 11:40,
DEADLINE_ENTRIES = 16 (``build/flow/1_synth.v``, ``build/flow/6_place.odb``,
logs ``build/flow/logs/6_place.log``), and the bench on that RTL
(``signoff run signoff/frgw.toml --only design,bench``).

Cause and fix
-------------

At the first full pass, setup at slow failed on 12 endpoints, all host
reads of a routing way (``17_final_extraction.rst``). The raw ``A_DOUT`` of
each way crossed the floorplan to ``u_host_bridge.hb_rdata`` in the east
column within the cycle in which the macro delivers it, and the ECO could not
size the path into slack.

Each way's wrapper (``frgw_sram_256x64``) now holds a 64-bit capture register
behind a clock gate, enabled by the host's read-valid from the bank arbiter.
The host bridge waits one more cycle for way reads. The lookup still takes
the raw data, and no host latency is specified for ``ROUTE_CMD`` beyond
answering once the access is done, so the interface is unchanged. The RTL
is frozen at this commit.

The bench passed on the new RTL::

    PASS  bench        15 of 15 items passed, 682 s
    figures: bench_rx_to_tx_cycles=68 bench_copy_cycles=66

Before and after
----------------

=====================================  =======================  =======================
Figure                                 first full pass          this RTL
=====================================  =======================  =======================
synthesized cells                      44,115                   44,289
flops after scan replacement           8,551                    8,681
core (um)                              1,962.72 x 1,307.88      1,969.44 x 1,311.66
host read of a way, setup slack        -0.515 ns (final,        +2.209 ns (placement,
                                       extracted)               ideal clocks)
=====================================  =======================  =======================

Not checked
-----------

- The two slack figures are from different stages. The new path is judged
  at the final stage of the same pass, in ``runs.rst``.
