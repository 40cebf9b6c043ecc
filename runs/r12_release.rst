Release run of version 1.0
==========================

Run r12: ``make release RUN=r12 THREADS=12 SIGNOFF_ARGS=--record`` in a clean
clone of commit f9a016b with an empty build folder, 95 minutes in all:
synthesis to GDS on the stages' fixed eight threads, the whole sign-off (76
minutes, DRC the longest), the project's own checks, the hand-off views with
their readback, and the hold report, skew schedule table and pin table written
from the same layout. The final DEF equals that of the kept trial layout of run
r11 (SHA-256 3352572c...), so the layout repeats from the committed files.

Sign-off
--------

::

    PASS  slack        39 of 39 items passed, 324 s
    PASS  clocks       22 of 22 items passed, 615 s
    PASS  ir           2 of 2 items passed, 1368 s
    PASS  mutants      2 of 2 items passed, 1433 s
    PASS  drc          3 of 3 items passed, 4582 s
    PASS  faults       5 of 5 items passed, 258 s
    SIGNOFF PASS linsang_ceq: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

The lock check found no locked copy beside the clone and was not applicable
there. The same commit's files passed the lock check on their own in the
working checkout (``signoff run ... --only lock``: 2 of 2 items). Record wrote
the 15 main figures to runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r12
   * - setup WNS, func slow / typical / fast (ns)
     - +0.255 / +1.684 / +2.181
     - +0.302 / +1.786 / +2.215
   * - setup WNS, shift slow / typical / fast (ns)
     - +25.609 / +26.842 / +27.523
     - +25.914 / +26.970 / +27.571
   * - hold WNS, both modes, slow / typical / fast (ns)
     - +0.260 / +0.148 / +0.079
     - +0.271 / +0.150 / +0.079
   * - latest clk_core sink, sign-off's reading (ns)
     - 3.039
     - 2.936
   * - port registers, sign-off's reading (ns)
     - 2.782 to 3.006
     - 2.651 to 2.882
   * - port skew in the clocks check (ns)
     - 0.340
     - 0.326
   * - clock-pin slew, typical (ps)
     - 66.0
     - 66.4
   * - hold cells, share of cell area (hold report)
     - 0.87%
     - 0.96%
   * - IR drop VDD / VSS
     - 0.154% / 0.140%
     - 0.144% / 0.136%
   * - power, typical, workload (mW)
     - 95.13
     - 94.92
   * - mutants, all / control
     - 27 of 30 / 18 of 20
     - 27 of 30 / 19 of 20
   * - global route after repair (tracks over, edges)
     - 2,020 on 1,156
     - 2,276 on 1,376

Project checks and views
------------------------

The floorplan and scan check passed (24,846 checks), the clock report passed
all 12 requirements, the scan shift simulation flushed 23,570 flip-flops on 18
chains at 40 ns, and the equivalence check proved the final netlist equal to
the RTL in 28 s. The views readback matched sign-off's worst slack within
2 ps in every mode and corner and passed::

    mode   corner                setup   sign-off     diff       hold   sign-off     diff
    func   slow_1p08V_125C     +0.3015    +0.3015  +0.0000    +0.2713    +0.2713  +0.0000
    func   fast_1p32V_m40C     +2.2158    +2.2149  +0.0009    +0.0793    +0.0793  +0.0000
    shift  slow_1p08V_125C    +25.9155   +25.9139  +0.0016    +0.2713    +0.2713  +0.0000
    views check: pass

Open
----

The global route still ends 2,276 tracks over the adjusted capacity, with
detailed routing clean (run r11 gives the trials). The four surviving mutants'
proofs stay undecided (run r06). ``make views-check-bad`` and ``make
mutant-proofs`` were not part of this run.
