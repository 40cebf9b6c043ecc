Recorded sign-off of the next release's configuration
======================================================

Run r28 is the whole sign-off of signoff/linsang_ceq_1_3.toml with
``--record``, made as ``make signoff RELEASE=1.3 THREADS=6
SIGNOFF_ARGS=--record`` in a clean clone of commit 899efd0 with an empty build
folder and the locked limits beside it. ``RELEASE=1.3`` judges the next
release's sources (the 1.2 copy with the patches of eco/release_1_3) on the
unchanged 1.2 layout. The build started at 08:51, the sign-off ran from 08:59
to 10:42 and the project's own checks ended at 10:47. Beside it ran module
proofs and bench runs with up to eleven threads in all, and from 10:13 two
mutation draws with three threads each.

The layouts were rebuilt from the tree. The final DEFs of 1.1 (5391633d...)
and 1.2 (d54b7318...) are those of run r20, as the sign-off's own input list
shows.

Result
------

The run ended ``SIGNOFF PASS linsang_ceq-1_3: 31 passed; not applicable:
rebuilt, levels, record``. The record check wrote the configuration's 15
figures to runs/signoff.csv for the first time, so the pending row that run r23
left for it is gone.

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  bench        17 of 17 items passed, 47 s
    PASS  coverage     3 of 3 items passed, 198 s
    PASS  frozen       7 of 7 items passed, 527 s
    PASS  equiv        6 of 6 items passed, 622 s
    PASS  lvs          12 of 12 items passed, 1216 s
    PASS  rtl          7 of 7 items passed, 2714 s
    PASS  gatesim      24 of 24 items passed, 4639 s
    PASS  mutants      2 of 2 items passed, 4797 s
    PASS  drc          3 of 3 items passed, 5435 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       13 of 13 items passed, 713 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared

The other 17 checks (placement, structure, grid, antenna, crossings,
parasitics, electrical, corners, slack, exceptions, clocks, constrained, sdc,
power, macros, ir and routing) passed with the counts of run r20. The timing
and layout figures equal those of run r20, since the layout is the same:
setup +0.089 ns (func, slow) and hold +0.070 ns (shift, fast) at worst, power
95.88 mW, static IR drop 0.154%, 0 DRC markers, and 0 cells added, removed,
resized or moved with 86 nets rerouted against the 1.1 layout. Coverage is
99.73% of lines and 99.31% of branches, the default draw catches 27 of 30 and
19 of 20, and the sign-off's RTL simulation of the bench took 25.3 s.

The project's own checks then passed on the same build: the floorplan and scan
check (``PASS: 24852 checks passed, 0 missed``), the clock report (all 12
requirements), the scan shift simulation (23,639 of 23,960 flip-flops on 18
chains, the 321 unused spare flip-flops off the chains) and the equivalence of
the final netlist with the next release's RTL (``EQUIV PASS``, 81 s).

What it covers
--------------

The run signs off the next release's testbench of run r23. The reset_core
phase of run r29 was added after commit 899efd0 and is not in it. The views,
hold report and skew schedule were not made again, since the layout is that of
release 1.2.
