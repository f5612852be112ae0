Kept hierarchy of the triplicated POC registers
===============================================

Run: synthesis (ORFS ``synth`` with ``flow/config.mk``), 2026-12-20, before
04:48, DEADLINE_ENTRIES = 32, with ``SYNTH_KEEP_MODULES = frgw_tmr_reg``. No
netlist was written. The log was replaced by the passing synthesis of 04:48
(``build/flow/logs/synth_make.log``), and the line below is the one recorded
when it failed.

Cause and fix
-------------

The POC state and cycle counter are triplicated in six instances of
``frgw_tmr_reg``, and each copy must stay a module of its own so that
synthesis cannot merge the three. The slang front end names each
specialization after its instance, so no module called ``frgw_tmr_reg`` exists
when the keep list is applied.

::

    ERROR: No such module: frgw_tmr_reg

Every specialization already carries the RTL's ``(* keep_hierarchy *)``
attribute. We dropped ``SYNTH_KEEP_MODULES`` and rely on the attribute alone.
The synthesis of 06:43 (16 entries,
``build/flow/orfs/reports/ihp-sg13g2/frgw/base/synth_stat.txt``) lists the six
modules next to the flat top::

    Chip area for module '\frgw_tmr_reg$frgw.u_pe.u_poc.u_tmr_cycle_0': 337.478400
    Chip area for module '\frgw_tmr_reg$frgw.u_pe.u_poc.u_tmr_state_0': 224.985600

Before and after
----------------

=========================  ==========================  ==================================
Figure                     synthesis before 04:48      synthesis of 06:43 (16 entries)
=========================  ==========================  ==================================
netlist written            no                          ``build/flow/1_synth.v``
kept TMR modules           -                           6 (3 x 12 cells, 3 x 8 cells)
flops in the kept copies   -                           30 (3 x 6 cycle, 3 x 4 state)
cells in the netlist       -                           44,122 with 7 macros
=========================  ==========================  ==================================

Not checked
-----------

- The copies are counted in the synthesized netlist only (``make tmr``). No
  count was taken on the placed or routed database.
