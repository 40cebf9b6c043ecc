First release run of 1.4
========================

Run r40 was ``make release RUN=r40 THREADS=10 SIGNOFF_ARGS=--record`` in a
clean clone of commit 4aad51f with the locked limits beside it. It built the
layout from an empty folder, and its final DEF and netlist equal those of
layout h of run r39 byte for byte. The sign-off failed on one check::

    PASS  drc          3 of 3 items passed, 5250 s
    FAIL  goals        3 of 4 items passed, 0 s
      fail die_area_um2/max: 4.3264e+06 (at most 4.3e+06)
    PASS  faults       12 of 12 items passed, 338 s
    SIGNOFF FAIL linsang_ceq (not signed off): 29 passed; failed: goals;
      not applicable: frozen, rebuilt, levels, record

The floorplan sizes the core so that the synthesized cells and the macros fill
62% of it. Release 1.4's RTL synthesizes to 1,941,076 um2 of cells against
release 1.3's 1,925,144 um2 (floorplan logs of runs r39 and r38), so the die
grew from 2604.96 x 1648.08 um to 2613.12 x 1655.64 um, over the
specification's outline goal of 4.25 to 4.30 mm2. The chip's floorplan holds
the block's outline, so the core now keeps release 1.3's size, and release
1.4's cells start at 62.5% of it (commit 2813a18, run r42). ``make release``
stops at a failed sign-off, so run r40 built no views and ran none of the
project's checks that follow the sign-off.

Its other figures, on a layout that the release no longer delivers:

+----------------------------------+---------------------------------------------+
| Figure                           | Run r40                                     |
+==================================+=============================================+
| setup, func slow / typ / fast    | +0.220 / +1.766 / +2.349 ns                 |
+----------------------------------+---------------------------------------------+
| hold, func slow / typ / fast     | +0.279 / +0.156 / +0.083 ns                 |
+----------------------------------+---------------------------------------------+
| power (typical, workload)        | 95.51 mW                                    |
+----------------------------------+---------------------------------------------+
| IR drop, VDD                     | 0.144% (1.73 mV)                            |
+----------------------------------+---------------------------------------------+
| mutants, all / control           | 28 of 30 / 18 of 20 (survivors 4, 29, 97,   |
|                                  | 103)                                        |
+----------------------------------+---------------------------------------------+
| coverage, lines / branches       | 99.73% / 99.33%                             |
+----------------------------------+---------------------------------------------+
| cells, synthesized / placed      | 102,366 / 138,293                           |
+----------------------------------+---------------------------------------------+

Mutant 97 led to the bench change of run r41.
