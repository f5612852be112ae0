Final stage and the first complete extraction
=============================================

Run: final stage (``flow/finish.tcl``, ``FINISH_STEP=final``) on
``build/flow/11_eco.odb``, 2026-12-20, 08:37 to 08:39, DEADLINE_ENTRIES = 16.
It fills the rows, extracts once more and writes ``build/flow/12_final.odb``,
``.def``, ``.v``, ``.gds``, the SPEF of each corner and ``frgw.lef`` (log
``build/flow/logs/12_final.log``, report ``12_final.timing.txt``).

What happened
-------------

Before extraction the stage renamed 284 nets that carried the name of their
skew buffer, so this is the first extraction in which every clock net keeps
its parasitics::

    net clk_pe_trim_skew18017 renamed clk_pe_trim_skew18017_net
    [INFO DPL-0001] Placed 85947 filler instances.
    [INFO RCX-0045] Extract 48739 nets, 317527 rsegs, 317527 caps, 482264 ccs

Setup at slow, which the ECO had left at +0.003 ns, failed again, and hold at
fast missed by 5 ps::

    slow  setup wns   -0.515 tns     -1.469  hold wns    0.024 tns      0.000
    typ   setup wns    2.245 tns      0.000  hold wns    0.008 tns      0.000
    fast  setup wns    3.175 tns      0.000  hold wns   -0.005 tns     -0.005

The GDS merge found every cell::

    [INFO] No orphan cells in the final layout

The failing paths run through nets that the ECO had rerouted itself. A
single ECO round sized against the parasitics from before its own reroute,
so it could not see them. The ECO now runs two rounds, each an extraction
in its own session followed by a repair. The clock tree, checked on this extraction, also missed its
targets (``19_tree_on_extracted_parasitics.rst``).

Before and after
----------------

=================================  ==========================  ==========================
Figure                             ECO after repair, 08:23     ``12_final``, 08:38
=================================  ==========================  ==========================
parasitics                         extracted, skew-buffer      extracted, every net
                                   nets missing
setup WNS / TNS, slow              +0.003 / 0 ns               -0.515 / -1.469 ns
setup WNS, typ                     n/r                         +2.245 ns
hold WNS / TNS, fast               0.000 / 0 ns                -0.005 / -0.005 ns
instances with macros, no fill     48,567                      48,567
fillers                            -                           85,947
standard-cell area, no fill        975,679 um2                 975,679 um2
utilization, no fill               59.62 %                     59.62 %
hold buffers                       1,237 (2.07 %)              1,237 (2.07 %)
=================================  ==========================  ==========================

Not checked
-----------

- The two-round ECO has not been run on this pass. The design fails setup
  at slow and hold at fast on this database, so it is not signed off.
- Sign-off DRC, LVS and static IR drop had not reported on ``12_final`` when
  this record was written.
