Release run of 1.1.1
====================

Run r17 is ``make release RUN=r17 THREADS=10 SIGNOFF_ARGS=--record`` in a clean
clone of commit 6cf2b0d with an empty build folder, run alone on the machine.
The clone sat beside the locked copy of the limits, so the sign-off's lock check
compared the limits file with it. The run started at 16:01 and ended at 17:55
(1 h 54 min of wall time, of which the sign-off took 1 h 33 min and its DRC
check 89 min).

The build rebuilt the frozen 1.0 layout from rtl/ and the flow, applied the
patches of eco/release_1_1 to the copy in build/eco/src, synthesized the 1.1
RTL (101,328 cells) and made the ECO on the final 1.0 database. Both final DEFs
are those of the earlier runs:

.. list-table::
   :header-rows: 1

   * - Layout
     - Final DEF (SHA-256)
     - Same as
   * - 1.0, build/pnr/results/6_final.def
     - 3352572c4bf705f8742a928cc09a58dbf19e4967cf25c4b7b3ffd8ae23942f3e
     - r12, r15, r16
   * - 1.1, build/eco/results/6_final.def
     - 5391633d925845920056b0f53d2bd884ffc94fafe70804cdf32437538f687ef7
     - r14, r15, r16

Sign-off
--------

The sign-off of the 1.1.1 configuration (signoff/linsang_ceq_1_1.toml) ended
``SIGNOFF PASS linsang_ceq-1_1: 31 passed; not applicable: rebuilt, levels,
record``. No view is listed as rebuilt, the block has no hardened level below
it, and the record check wrote the 15 figures of this configuration to
runs/signoff.csv for the first time, so it had nothing to compare them with.

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        17 of 17 items passed, 20 s
    PASS  size         2 of 2 items passed, 24 s
    PASS  placement    3 of 3 items passed, 81 s
    PASS  structure    6 of 6 items passed, 96 s
    PASS  grid         7 of 7 items passed, 131 s
    PASS  antenna      1 of 1 items passed, 146 s
    PASS  crossings    7 of 7 items passed, 290 s
    PASS  macros       15 of 15 items passed, 326 s
    PASS  parasitics   3 of 3 items passed, 328 s
    PASS  electrical   19 of 19 items passed, 330 s
    PASS  corners      12 of 12 items passed, 333 s
    PASS  equiv        6 of 6 items passed, 334 s
    PASS  slack        39 of 39 items passed, 344 s
    PASS  coverage     3 of 3 items passed, 459 s
    PASS  frozen       3 of 3 items passed, 620 s
    PASS  exceptions   3 of 3 items passed, 731 s
    PASS  clocks       22 of 22 items passed, 734 s
    PASS  constrained  19 of 19 items passed, 737 s
    PASS  sdc          22 of 22 items passed, 739 s
    PASS  rtl          7 of 7 items passed, 1229 s
    PASS  routing      6 of 6 items passed, 1273 s
    PASS  lvs          12 of 12 items passed, 1466 s
    PASS  power        5 of 5 items passed, 1842 s
    PASS  gatesim      24 of 24 items passed, 1989 s
    PASS  ir           2 of 2 items passed, 2009 s
    PASS  mutants      2 of 2 items passed, 2039 s
    PASS  drc          3 of 3 items passed, 5345 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       9 of 9 items passed, 274 s
    N/A   rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func, slow
     - +0.121
     - +0.271
   * - func, typical
     - +1.781
     - +0.150
   * - func, fast
     - +2.212
     - +0.079
   * - shift, slow
     - +25.916
     - +0.271
   * - shift, typical
     - +26.971
     - +0.150
   * - shift, fast
     - +27.572
     - +0.079

The worst setup path at the slow corner runs from ``u_nlms.error_ready`` to
``u_nlms.u_cmul.a_ri[9]``, and the worst hold path at the fast corner ends at a
snapshot register. Recovery and removal slack are at least +0.336 ns and
+0.297 ns. The port skew of clk_core is 0.390 ns at the slow corner (at most
0.5), the clock-pin slew 77.1 ps at the typical corner (at most 150). Power is
95.84 mW on the workload at the typical corner, static IR drop 0.154% on VDD and
0.137% on VSS (at most 3%), DRC 0 markers over 862 rules and LVS a match of
231,517 instances. Coverage is 98.97% of lines and 97.75% of branches, and the
default mutant draw catches 27 of 30 (90%) and 19 of 20 in control logic (95%).
The faults check saw all nine planted faults fail their checks, the four rule
assertions of the counts among them.

The same-edge rule assertions met their events in the sign-off's bench runs
(``python3 scripts/rule_events.py --folder build/signoff/linsang_ceq-1_1/bench``,
run on this run's logs): ``CLIP_COUNT`` clears 4, 3, 2 and 3 and reads 51, 3, 3
and 4 for carrier-streams 0 to 3, all in clip_count, and 3 clears and 3 reads
of ``DROP_COUNT`` in backpressure, the same counts as CI in run r16.

The frozen check against the final 1.0 DEF, keeping placement, pins and
outline, passed with 0 changes in each. Its figures are 5,665 cells added,
0 removed, 0 resized, 0 moved and 4,289 nets rerouted, and the goals check holds
the last three at 0. The lock check read ``files  0 of 1 locked files are
missing or changed``.

Project checks and views
------------------------

The release target then ran the project's own checks, the views and the
generated documents on the same build:

- floorplan and scan check: ``PASS: 24850 checks passed, 0 missed``
- clock report: all 12 requirements pass. Latest clk_core sink 2.948 ns
  (``u_out_stage.read_ptr[3]``), port registers 2.652 to 2.948 ns (mean
  2.791 ns), unscheduled skew 0.582 ns, SRAM clock pins -0.732 ns (each within
  54 ps of plan), correlator accumulators +0.238 ns (gate groups within 119 ps),
  CMAC accumulators +0.214 ns (gate groups within 95 ps), clk_smp 2.753 ns with
  0.032 ns skew, hold buffers 0.85% of the cell area (2,579 cells)
- scan shift: every one of the 18 chains passes; the 325 spare flip-flops are
  off the chains
- equivalence of the final netlist with the 1.1 RTL: ``EQUIV PASS`` (48 s)
- views: built with each corner's timing model written in a session of its
  own, and read back against this sign-off. Every timing session lies within
  1.3 ps of its slack, and the three slow-corner scan outputs that
  signoff/pending lists (views_models) are 5.0 to 7.3 ps late in the shift
  models, as in r15
- hold report, skew schedule table and pin table, written from this run

The hold report counts 0.93% of the cell area as hold cells when the buffers
that repair sized into delay cells are included. Every figure above equals that
of r15, because the final DEF is the same.

Open
----

The two weaknesses that run r16 found stay as they were, with no RTL change in
1.1.1: the gated read register's same-edge sampling in the sign-off's
simulator, and the further mutation draws that miss the 85% bar on four seeds
(design review, Weaknesses found after release 1.1). signoff/pending still
lists global_route, mutant_proofs and views_models.
