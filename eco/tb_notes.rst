Testbench notes, release 1.2
============================

Release 1.2 adds ``IRQ_STATUS[4]``, which every drop counted by counters 6
to 11, 19 and 20 sets. The bench of release 1.1 stays in ``tb/`` as it was.
The changes of 1.2 are the patch ``eco/tb.patch``, which ``make
eco-sources`` applies to the copy under ``build/eco1/src``. Every expected
value comes from *frgw ports and registers*, section PDU-dropped interrupt,
whose reset rows count edges as *Integrating frgw*, section Resets, does.

The bench drives only the ports. A single-word ingress PDU (word 0 with
``fab_in_last``) is dropped without a lookup, so it gives a drop at a
clk_core edge the bench chooses, and most of the timing checks use it.

Runs
----

The patch adds checks to seven runs of 1.1 and one new run, ``drops``, so
the bench has ten runs.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - run
     - what it checks of release 1.2
   * - ``host``
     - ``VERSION`` 0x0002 at reset and after a write, ``IRQ_ENABLE`` fields
       0x1F. The sweep of a drop against a clearing write, the timing of
       ``irq`` and of a read against the setting edge, ``COUNTER_CLEAR``
       against a drop and a drop with its counter at 0xFFFF, all described
       below. Four drops back to back set the bit, and one clearing write
       clears it for good. A write of 1 without ``wstrb[0]``, and a write of
       1 to every other bit, leave bit 4 set. One write of 0x14 clears bits
       2 and 4. ``COUNTER_CLEAR`` alone neither sets nor clears the bit.
   * - ``deadline``
     - The bit is 0 before the first drop. Each drop of the full table and
       of cycle 3 is judged alone, with the bit cleared between them: the
       ingress claim beyond a full table (counter 11), the copy of A4 into a
       full table (counter 8), the pair of claims for buffer B0 (counter 7
       or 11, one of them), A5 for B0 while it is pending (counter 7), A6
       longer than its buffer (counter 6), then ingress oversize with early
       and late ``fab_in_last`` (counter 11 by 3).
   * - ``fabric``
     - Bit and ``irq`` stay 0 through the stall until B7 and B8 go over the
       limit, and both are 1 once they have (counter 10 by 2).
   * - ``drops``
     - New, about 0.7 ms. With ``fab_out_ready`` low for a cycle, frames of
       slots 4 to 9 on both channels become six egress jobs each and slot
       10 of each channel is dropped at the limit. The bit stays 0 with six
       jobs held, is 1 with counters 9 and 10 at 1 each, and one clearing
       write clears it. The twelve held PDUs then leave whole, and counters
       19 and 20 stay 0.
   * - ``reset_core``
     - The bit is cleared before the reset in mid-traffic and reads 0 after
       it, with ``irq`` low throughout, so no drop is taken in the reset. A
       second, short reset: the bit set before it reads 1 in the reset and
       is cleared there, and a single word offered in the reset is taken
       after the release, counted as the only drop since the reset and sets
       the bit. Then the sweep across C below.
   * - ``reset_cfg``
     - A drop sets the bit before the reset in mid-traffic. After it the bit
       and ``IRQ_ENABLE`` read 0 while counter 11 keeps the drop, and
       ``irq`` stays 0 from the reset on. A read and a write of 1 to bit 2
       are offered in the reset and taken after it. Once the host enables
       ingress and bit 4 again, a drop sets the bit and raises ``irq``.
   * - ``reset_pe``
     - The bit is cleared before the reset in mid-traffic. The ingress PDUs
       refused in the flush, the first offered in the first cycle after the
       release, set it, and ``irq`` rises after that PDU's word 0 and never
       falls, through the restart and a second pe reset. The bit reads 1
       after the second reset.

``workload``, ``routing`` and ``startup`` are unchanged.

Drop against a clearing write
-----------------------------

A clearing write acts at the edge T at which ``bvalid`` rises. The edge that
counts a drop is not seen at the ports, so the ``host`` run finds it from
the outcome. With the bit set and only bit 4 enabled, a single word is moved
one clk_core cycle at a time across a write of 1 to the bit, and ``irq``
shows the bit one clk_cfg cycle late. The interface description gives the
outcome for a drop counted at each edge:

* before T-2, cleared, so ``irq`` falls and stays low
* at T-2 or T-1, kept, so ``irq`` never falls
* at T or T+1, the bit is 0 for one clk_cfg cycle, and so on, one more
  clk_cfg cycle every two clk_core cycles

The run requires exactly two adjacent word offsets that keep the bit, every
other offset on this pattern, and offsets on both sides. The first kept
offset gives the number of edges from the move of the word to the edge that
counts its drop, which the later checks use. On the patched RTL the words at
-12 to 4 clk_core cycles from T gave cleared eight times, then 0, 0, 1, 1,
2, 2, 3, 3, 4, so a drop is counted 2 edges after its word moves.

Timing of the bit and of irq
----------------------------

* ``IRQ_ENABLE[4]`` set, ``IRQ_ENABLE[4]`` cleared and ``IRQ_STATUS[4]``
  cleared each move ``irq`` one clk_cfg cycle after the edge of the write.
* A single word is moved one clk_core cycle at a time against a read of
  ``IRQ_STATUS`` at a fixed time, with the bit clear. For every move the
  read returns 1 exactly when its AR handshake is at or after the predicted
  setting edge, and ``irq`` rises one clk_cfg cycle after that edge. The run
  requires a read at the setting edge, a read one clk_cfg cycle before it,
  and drops in both halves of a clk_cfg cycle.
* In the ``COUNTER_CLEAR`` sweep of 1.1, the bit is cleared after the two
  drops ahead of each write, and the third drop must set it whether or not
  the counter keeps it, with ``irq`` rising at the predicted edge.
* With the counter at 0xFFFF, one more drop leaves it there, sets the bit
  and raises ``irq`` at the predicted edge.

The counter is brought to 0xFFFF by 65,535 single words back to back, one a
clk_core cycle. This takes 0.55 ms of the ``host`` run and about 1.4 s of
its run time, which we take as short enough.

Core reset and the edge C
-------------------------

C is the second clk_cfg edge that samples ``rst_core_n`` low. A drop
counted before C is taken and one counted from C on is not. ``reset_core``
first finds the counting edge from ``irq`` after two drops one clk_core
cycle apart (``irq`` rises three edges after the count in one and four in
the other). It then moves a single word from five clk_core cycles before C
to two after it, one short reset each. The drops counted at -4 to -1 cycles
from C set the bit and those at 0 to 3 leave it clear, as specified. Words
that move after the release would count as drops of the first cycles after
the reset and must set the bit. Ingress takes words up to C+4 on the
patched RTL.

Event classes
-------------

.. list-table::
   :header-rows: 1
   :widths: 8 36 20 36

   * - k
     - drop
     - run
     - check
   * - 6
     - copy drop, oversize
     - ``deadline``
     - A6 in cycle 3, alone
   * - 7
     - copy drop, buffer busy
     - ``deadline``
     - A5 in cycle 3, alone
   * - 8
     - copy drop, deadline full
     - ``deadline``
     - A4 into the full table, alone
   * - 9
     - fabric limit drop A
     - ``drops``
     - A10 in the same slot as B10
   * - 10
     - fabric limit drop B
     - ``fabric``, ``drops``
     - B7 and B8, B10
   * - 11
     - ingress drop
     - ``host`` and every reset run
     - single words, refused claims, oversize and malformed PDUs
   * - 19, 20
     - receive slot overflow
     - none
     - not reached, see below

Receive slot overflow is not reached
------------------------------------

An overflow needs all eight receive slots of one channel held when a
routable header arrives. Egress jobs hold at most six, and the frame under
reception takes its slot only at its header, so two copy jobs of that
channel would have to wait for the copy. The second job can only wait while
the copy is held on the first for longer than a whole bus frame plus the
next header, at least 108 bits (10.8 us, about 1,300 clk_core cycles). The
clients above the copy are the rx writer on the receive bank, which writes
at bus rate, and the transmit scheduler and ingress on the transmit bank.
The scheduler reads only what its FIFO takes at bus rate, and ingress leaves
the bank to the copy while the lookup and claim of each PDU settle, so the
copy moves on every PDU. We found no stimulus at the ports that holds the
copy for a frame, so counters 19 and 20 are never moved by the bench, and
the events of the rx writer reach the bit only through the fabric limit
drops. The ``fabric`` and ``drops`` runs check that both counters stay 0.

Not checked
-----------

* Drops of several sources in one clk_core cycle. A10 and B10 of the
  ``drops`` run end in the same slot, but the bench cannot see whether their
  drops fall in one cycle. It checks that one clearing write clears the bit.
* The edge G of a clk_cfg reset. ``CORE_CTRL`` returns to 0 with the reset,
  so ingress takes no word and no bus frame is routed until the host writes
  it again, and the bench has no drop near G. It checks a drop before the
  reset (no trace) and one after ingress is enabled again (sets the bit).
* A copy refused in the flush of a pe reset. The ``reset_pe`` run has no copy
  pending then, and only its refused ingress PDUs set the bit.

Mutants
-------

The mutants check of ``frgw-eco1`` on the patched RTL caught 26 of 30 drawn
mutants and 19 of 20 in control logic. The survivors are the four of 1.1
and mutant 16.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - number
     - mutant
     - outcome
   * - 10, 18, 30, 93
     - as in release 1.1
     - The same mutants as in 1.1, in logic that 1.2 does not change. The
       arguments of *Testbench notes*, section Mutant survivors, hold as
       they stand.
   * - 16
     - ``u_tstamp.we`` stuck at 0 in ``~we``, the read enable of the
       timestamp macro (``frgw_sram_256x32.sv``)
     - Not seen at the ports in functional mode. The read enable then also
       rises with each log write. The capture register is clocked only in
       the cycle after a read, by ``read_started`` from the unchanged
       ``ce & ~we``, and samples the result of that read before a write at
       the same edge changes the macro output. The output a write leaves is
       overwritten by the next read before it is captured. With
       ``scan_en`` high the capture clock runs every cycle and the write
       would show, but functional mode holds ``scan_en`` at 0. The
       configuration of 1.1 states that hold under ``[[inserted]]``, and its
       mutants check sets this mutant aside by rule and draws another. The
       configuration ``frgw-eco1`` has no ``[[inserted]]`` table yet, so
       the same mutant counts as a survivor there. A copy of that
       configuration with the table of 1.1 added, run on the same sources,
       set mutant 16 aside, caught its replacement and counted 27 of 30.

No drawn mutant falls in the new logic. We built eight there by hand on a
copy of the patched RTL, and the bench fails on each (the runs that failed
in brackets):

* the clearing write wins over a drop in its cycle (``host``)
* the second clk_core cycle of the drop pulse removed (``host``,
  ``deadline``)
* the clear taken without ``wstrb[0]`` (``host``)
* ``IRQ_ENABLE[4]`` not stored (``host``)
* drops taken while the core clear holds (``reset_core``)
* the bit not reset by a clk_cfg reset (``reset_cfg``)
* the busy drop left out of the copy's pulse (``deadline``)
* the fabric limit drop left out of the rx writer's pulse (``fabric``,
  ``drops``)

Figures
-------

The sign-off run of ``frgw-eco1`` with lock, design, bench, coverage and
mutants, on the patched RTL and this bench, passed every check it ran.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2
     - bar
   * - runs passed
     - 10 of 10
     - all
   * - run time of the ten runs
     - 37.0 s
     - under 40 s
   * - lines covered
     - 96.7 % (2251 of 2328)
     - 90 %
   * - branches covered
     - 95.1 % (1022 of 1075)
     - 90 %
   * - mutants caught
     - 26 of 30
     - 26 of 30
   * - mutants caught in control logic
     - 19 of 20
     - 14 of 20

The run time moves by about a second with the load of the machine (38.0 s in
the sign-off run before). The ``host`` run grew from 0.1 s to about 2 s, most
of it the saturation, and ``drops`` takes about 2 s. The mutants figure stands at its bar only because of
mutant 16 above.
