Bench build time
================

Run 112, commit ``5421716``, 19:12 to 19:24
-------------------------------------------

CI had taken 1,468 to 1,691 s on its landings, against an aim of about 20
minutes, and its longest part was the sign-off command's bench group
(``make bench``: lock, design, bench, coverage and mutants, ``-j 10``),
which took 1,473 s of the 1,567 s of the last local CI run, of commit
``1cdc4f7``::

    PASS  bench        15 of 15 items passed, 1045 s
    PASS  coverage     3 of 3 items passed, 1111 s
    PASS  mutants      2 of 2 items passed, 1473 s

Of the bench check's 1,045 s the simulations took 91 s. The rest was the
build of the Verilator model. The logs of the release run (run 111) show
where it went::

    - Verilator: Built from 5.498 MB sources in 46 modules, into 41.309 MB in 47 C++ files needing 0.089 MB
    - Verilator: Walltime 287.631 s (elab=0.360, cvt=284.868, bld=0.000); cpu 284.442 s on 1 threads; allocated 497.801 MB

and the C++ build at ``-j 4`` ran from 17:11 to 17:21, waiting on one file.
That file, ``Vbench_frgw_tb__0.cpp``, held 16 MB, almost all of it the one
coroutine of the bench's main ``initial`` process (15.9 MB, 254,000 lines):
the main process called ``run_test``, whose ``case`` called each of the nine
tests, and Verilator inlines every task into the process that calls it, so
all nine tests, with their 468 inlined ``reg_write`` and 457 ``reg_read``
calls and the locals of each, were one function. Marking the tasks
``no_inline_task`` is refused by Verilator for tasks that use module
variables, as all of these do.

The bench now starts each test in a process of its own: the main process
sets ``test_go`` after the resets and waits for ``test_done``, and each
test's own ``initial`` process waits for ``test_go`` and runs its test if
``test_name`` names it. A further process fails a test name that none of
them knows, as the ``case`` did. No check, stimulus or wait was changed.

On the same machine, with nothing else running, the bench model of the new
commit was translated in 19 s (was 288 s), its largest C++ file is 4.6 MB,
and its C++ build at ``-j 4`` took 3 min 17 s. Every run (the nine tests,
``peek`` and an unknown name) printed the same log as the release run's
bench binary, line for line, apart from the source line of ``$finish``, at
seed 1 and, for ``fabric`` and ``reset_pe``, at seed 5.

The bench group on a clean clone of the new commit (``signoff run
signoff/frgw.toml --only lock,design,bench,coverage,mutants -j 10``, its own
build folder), with nothing else running, took 723 s::

    PASS  coverage     3 of 3 items passed, 258 s
    PASS  bench        15 of 15 items passed, 270 s
            note: the runs took 92 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 722 s
    SIGNOFF PARTIAL frgw (not signed off): 5 passed; not run: ...

with the same figures as before: lines 96.66% and branches 94.92%, mutants
90% (27 of 30) and 95% in control logic (19 of 20), survivors 10, 18, 30
and 93, receive-to-transmit 68 cycles and copy 66 cycles.

Run 113, commit ``3c71c95``, 19:26 to 19:40
-------------------------------------------

``.ci/run`` on a fresh clone of the next commit, which changes only
documents, with an empty ``HOME`` and nothing else running, passed in
869 s. The bench group ran beside the flow to placement and its checks::

    PASS  coverage     3 of 3 items passed, 280 s
    PASS  bench        15 of 15 items passed, 286 s
            note: the runs took 88 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 709 s
    ...
    PASS  constrained  19 of 19 items passed, 143 s
    PASS  exceptions   3 of 3 items passed, 143 s
    PASS  sdc          25 of 25 items passed, 143 s
    exit 0 in 869 s

=========================  ==================  ==================
Figure                     commit ``1cdc4f7``  commit ``3c71c95``
=========================  ==================  ==================
CI on this machine         1,567 s             869 s
bench group                1,473 s             709 s
bench model translation    288 s               19 s
=========================  ==================  ==================

The landings' CI runs on another machine; its time for this bench is not
yet known here.

Not changed
-----------

The simulations themselves still take about 90 s against the aim of 40 s,
and the tests were not shortened. A profiled build of the new bench
(``--prof-cfuncs`` with gprof, ``reset_core`` at seed 1) shows why little
is left to gain in the bench itself: the run took 451,708 time slots for
133,200 core cycles, 3.4 slots a cycle, which is about what the edges of
clk_core, clk_cfg and clk_pe alone need, and its sampled time is spread
over the design's own evaluation and Verilator's trigger and coroutine
scheduling, and no bench process takes more than 1% of it.
