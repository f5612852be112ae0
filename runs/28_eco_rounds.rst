ECO rounds on fresh extractions
===============================

The second full pass ended 0.094 ns short of setup on two endpoints. Its
ECO ran two functional rounds and a shift round, each timed on the
extraction of the database in front of it, but the last functional round
sized to +0.014 ns on the parasitics from before its own reroute, and no
round looked at the result. The rerouted nets came back slower.

The remaining path
------------------

Read on the extracted final database of the second pass at slow, the path
from ``u_deadline.flush_q`` to ``u_tx_sched_b.buf_addr[6]`` has 17 cells,
all at drive 1 but one, and wanders over 360 x 130 um south of the middle,
between the deadline unit and transmit scheduler B, with three hops of
150 to 180 um::

    3    0.046    1.250    1.090    6.630 ^ _35384_/Y (sg13g2_nor4_1)
    1    0.053    0.923    1.166    7.800 v _35392_/Y (sg13g2_nand3_1)

Two weak gates on long wires take 2.26 ns of its 7.5 ns of data path. The
capture clock arrives late through the address gate of transmit scheduler
B, which the path already uses. The fix is sizing on the real wires, which
the ECO does, as long as it looks at what its reroute gave.

Rounds
------

``flow/eco_rounds.sh`` runs rounds of a functional and a shift session.
Each session first reads an extraction of its input, and ends without a
change when the input meets every floor, writing a ``.met`` marker. The
stage ends in the first round where both modes meet on the same
extraction, and fails after five. The floors, in ``flow/backend.tcl``, are:

- setup and hold slack of at least 0.02 ns at both corners, in each mode,
  sized to 0.1 ns and buffered to 0.05 ns when missed,
- no pin over a Liberty or SDC limit,
- no register or macro clock pin over 0.16 ns of slew at slow behind a
  driver that can still be strengthened (sg13g2_buf_1 to sg13g2_buf_8),
- in the first round, which trims the tree, skew within the trim window.

Nets named like an instance lost their parasitics in SPEF, so every
extracted database now has them renamed first, not only the final one.

Fanout
------

The closing pass's routed database had eleven nets over the fanout limit of
eight, with 9 to 13 loads, from the repairs after the tree::

    place12909/X                              8     13     -5 (VIOLATED)
    fanout17287/X                             8      9        (VIOLATED)

A fanout one over the limit prints no slack, so the ECO's parse counted six
of them, and its fix, an sg13g2_buf_8 beside each driver, only moved the
fanout onto the new buffer (``eco_drive20347/X 8 12 -4``), which no round
could then mend. The ECO now reads both forms of the line, and splits a
net over the limit by place into groups of at most seven. The group
nearest the driver stays on it, and every other group gets an sg13g2_buf_8
at its centre. On the database after the first round, all eleven nets came
out within the limit::

    eco: 11 pins over an electrical limit, 2 clock nets on a weak driver over 0.160 ns of slew at a register or macro
    eco: 11 nets over the fanout limit split

Clock clones on a routed database
---------------------------------

A first form of the clock repair also split slow clock nets on
sg13g2_buf_16 into groups with a clone of the driver each, and put a
repeater halfway along a net whose loads lay together. One round of it on
the ECO database of the second pass (``11_eco_2.odb``) treated 95 nets::

    eco: 6 pins over an electrical limit, 95 clock nets over 0.160 ns of slew
    eco: 2752 nets rerouted

It looked clean before the reroute (setup +0.147 ns, hold +0.133 ns) and
broke both after it::

    slow  setup wns   -3.218 tns   -246.850  hold wns   -3.585 tns   -376.205

Clones moved loads between nets, legalization displaced cells by up to
113 um, and the incremental router brought the touched nets back with
detours: a leaf net of deadline entry 8 went from 0.266 pF with seven loads
to 0.516 pF with four, and a NAND2 ended on 0.509 pF. The ECO therefore only
sizes clock drivers, and a net that stays slow on sg13g2_buf_16 is left to
the tree stage (``26_clock_slew_at_the_tree.rst``) and listed in the round's
``*_clock_slew.txt``.

Not checked
-----------

The rounds were first run on the routed database of the second pass, to
see them converge, ahead of the closing pass.
