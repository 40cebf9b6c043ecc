Release run of 1.1
==================

Run r15 is ``make release RUN=r15 THREADS=10 SIGNOFF_ARGS=--record`` in a clean
clone of commit 8b1feb5 with an empty build folder. It rebuilt the 1.0 layout
from commit f5542a1 (final DEF SHA-256 3352572c..., the same as release run
r12), synthesized the 1.1 RTL (101,328 cells), made the ECO with the spare
groups (final DEF SHA-256 5391633d..., the same as the ECO built in the working
tree, run r14) and ran the whole sign-off.

A first start stopped after 25 minutes, when the machine ran out of memory
with a CI run beside it, and the sign-off's process was killed. The run was
started again alone in the same clone, with every stage up to date.

Sign-off
--------

The sign-off ended SIGNOFF FAIL with 29 checks passed. N/A: lock (no locked
copy beside the clone), rebuilt, levels and record (15 figures written to
runs/signoff.csv). The only failing check is faults:

::

    FAIL  faults       3 of 5 items passed, 271 s
        error floorplan_bad_case: the command fails without the fault: make[2]: *** [Makefile:130: check-floorplan] Error 2
        fail chip_clip_off_by_one: the command exited with 2 and did not print 'equiv: not equivalent'
        note: the project is over 3 GB, so its copies lack 29 built files of over 1 MB; a fault's needs = [paths] adds some

Both are faults of the configuration, not of the layout. The project has grown
past 3 GB with the rebuilt 1.0 layout, so a fault's copy holds only the large
files that its entry names. The floorplan case named none, and its clean run
found no 1.0 placement or netlist. The clip bound fault made the equivalence
check fail, but the checker ended undecided (exit 2, "no relation between the
registers was found") rather than with a counterexample, so the line that the
entry expected did not appear. Commit 01f3981 names the two files for the
floorplan case and expects the check's own failure line, EQUIV FAIL, for the
clip bound. The faults check alone on the same layout with that configuration
(``signoff run signoff/linsang_ceq.toml --only faults --out
build/signoff/faults_r15``) gave ``PASS  faults  5 of 5 items passed, 220 s``. A whole sign-off run with the
fixed configuration was not made, so release 1.1 is not signed off.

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

.. list-table::
   :header-rows: 1

   * - Figure
     - r12 (1.0)
     - r15 (1.1)
   * - setup WNS, func slow
     - +0.302 ns
     - +0.121 ns
   * - port skew (sign-off clocks check)
     - 0.326 ns
     - 0.390 ns
   * - clock-pin slew
     - 66.4 ps
     - 77.1 ps
   * - power, typical, workload
     - 94.92 mW
     - 95.84 mW
   * - static IR drop, VDD / VSS
     - 0.144% / 0.136%
     - 0.154% / 0.138%
   * - placed cells
     - 131,817
     - 137,808
   * - DRC markers, LVS
     - 0, match
     - 0, match (DRC 5,206 s)
   * - mutants, coverage
     - 27/30, 19/20; 98.96% / 97.72%
     - 27/30, 19/20; 98.97% / 97.75%

[frozen] against the final 1.0 DEF, keeping placement, pins and outline: 5,665
cells added, 0 removed, 0 resized, 0 moved, 4,289 nets rerouted. The worst
setup path is the new flag's carrier-stream decode into count 1's carry.

Project checks and views
------------------------

The release target stops at the first failing step, so the project's own
checks, the views and the generated documents were run in the same clone
afterwards, at commit 01f3981, whose changes touch no stage input (every stage
was reported up to date): the floorplan and scan check (24,850 checks passed, 0 missed), the clock report
(all 12 requirements pass), the scan shift (23,635 flip-flops on 18 chains,
325 spare flip-flops off them) and the equivalence proof against the 1.1 RTL
(32 s) all passed. The clock report on this layout: latest
clk_core sink 2.948 ns (``u_out_stage.read_ptr[3]``), port registers 2.652 to
2.948 ns, unscheduled skew 0.582 ns, base registers mean 2.497 ns, SRAM clock
pins -0.732 ns (each within 54 ps of plan), correlator +0.238 ns (groups within
119 ps), CMAC +0.214 ns (groups within 95 ps), clk_smp 2.753 ns with 0.032 ns
skew, hold buffers 0.85%. ``make views views-check`` built the views, with the shift-mode timing models, and read them back against this sign-off: every timing session within 1.3 ps of its slack, and three slow-corner scan outputs 5.0 to 7.3 ps late in the models, on the safe side, which stand open in signoff/pending (views_models). The hold report, skew schedule table and
pin table in doc/ come from this run.
