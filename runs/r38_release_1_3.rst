Release run of 1.3
==================

Run r38 was ``make release RUN=r38 THREADS=10 SIGNOFF_ARGS=--record`` in a
clean clone of commit c1aaf99 with the locked limits beside it and nothing else
of size running. Its build folder started as a copy of the layout stages of
runs r35 to r37, whose inputs' content is that of this commit, so the stage
runner kept all seven stages and the run began with the sign-off; CI on the
same commit had built that layout from an empty folder through detailed routing
and passed its layout checks on it. The sign-off took 6,136 s, most of it in
the DRC deck's single-threaded rules::

    PASS  drc          3 of 3 items passed, 6136 s
    PASS  faults       12 of 12 items passed, 411 s
    SIGNOFF PASS linsang_ceq: 30 passed; not applicable: frozen, rebuilt, levels, record
    PASS: 25016 checks passed, 0 missed                  (check-floorplan)

+----------------------------------+---------------------------------------------+
| Figure                           | Run r38                                     |
+==================================+=============================================+
| setup, func slow / typ / fast    | +0.073 / +1.657 / +2.202 ns                 |
+----------------------------------+---------------------------------------------+
| hold, slow / typ / fast          | +0.265 / +0.143 / +0.070 ns                 |
+----------------------------------+---------------------------------------------+
| power (typical, workload)        | 97.92 mW                                    |
+----------------------------------+---------------------------------------------+
| IR drop, VDD / VSS               | 0.185% (2.22 mV) / 0.171% (2.05 mV)         |
+----------------------------------+---------------------------------------------+
| DRC, LVS                         | 0 markers (862 rules), match                |
+----------------------------------+---------------------------------------------+
| coverage, lines / branches       | 99.73% / 99.32%                             |
+----------------------------------+---------------------------------------------+
| mutants, all / control           | 28 of 30 / 18 of 20                         |
+----------------------------------+---------------------------------------------+
| clk_core port skew, clock slew   | 0.273 ns (limit 0.5), 70.2 ps (typical)     |
+----------------------------------+---------------------------------------------+
| cells, synthesized / placed      | 101,634 / 137,058                           |
+----------------------------------+---------------------------------------------+

The record check wrote the run's figures to runs/signoff.csv under the name
linsang_ceq, in place of release 1.0's. The project's own checks that ``make
signoff`` runs after the sign-off then passed::

    PASS: 25016 checks passed, 0 missed        (floorplan and scan check)
    clock report: all 12 requirements pass
    SCAN SHIFT PASS                            (18 chains)
    EQUIV PASS

The views were built next, and their readback failed on nine slow shift-model
scan outputs, because commit c1aaf99's pending list named only the two of the
1.2 layout. With the pending list of the next commit, which names all eleven
(run r37), the readback against this run's sign-off passed with 11 open
differences, and the hold report (3,365 hold cells, 1.22% of cell area), the
clock report (12 of 12), the skew schedule table, the pin table and the
picture were written from this run. The skew schedule table equals run r37's;
the hold report and the pin table differ from r37's only in the run named.
