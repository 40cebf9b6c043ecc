Release run of 1.4
==================

Run r42 was ``make release RUN=r42 THREADS=10 SIGNOFF_ARGS=--record`` in a
clean clone of commit 72b37b6 with the locked limits beside it. It synthesized
the RTL and built the layout from an empty build folder in about 5 minutes.
Its final DEF (SHA-256 1fe94108...7127) equals that of layout i of run r39.
The whole sign-off passed; the DRC deck's rules took most of its time::

    PASS  mutants      2 of 2 items passed, 2199 s
    PASS  gatesim      24 of 24 items passed, 2252 s
    PASS  drc          3 of 3 items passed, 4587 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       12 of 12 items passed, 260 s
    SIGNOFF PASS linsang_ceq: 30 passed; not applicable: frozen, rebuilt, levels, record

The record check wrote the run's figures to runs/signoff.csv under the name
linsang_ceq, in place of release 1.3's of run r38. The project's own checks
that ``make signoff`` runs after the sign-off passed on the same layout::

    PASS: 25099 checks passed, 0 missed        (floorplan and scan check)
    clock report: all 12 requirements pass
    SCAN SHIFT PASS                            (18 chains, 1505 shifts at 40 ns)
    EQUIV PASS

+----------------------------------+---------------------------------------------+
| Figure                           | Run r42                                     |
+==================================+=============================================+
| setup, func slow / typ / fast    | +0.226 / +1.713 / +2.408 ns                 |
+----------------------------------+---------------------------------------------+
| setup, shift slow / typ / fast   | +25.552 / +26.797 / +27.502 ns              |
+----------------------------------+---------------------------------------------+
| hold, slow / typ / fast          | +0.277 / +0.156 / +0.085 ns (both modes)    |
+----------------------------------+---------------------------------------------+
| power (typical, workload)        | 92.75 mW                                    |
+----------------------------------+---------------------------------------------+
| IR drop, VDD / VSS               | 0.144% (1.73 mV) / 0.148% (1.78 mV)         |
+----------------------------------+---------------------------------------------+
| DRC, LVS, antennas               | 0 markers (862 rules), match, 0 nets        |
+----------------------------------+---------------------------------------------+
| coverage, lines / branches       | 99.73% / 99.33%                             |
+----------------------------------+---------------------------------------------+
| mutants, all / control           | 28 of 30 / 19 of 20 (survivors 4, 29, 103)  |
+----------------------------------+---------------------------------------------+
| clk_core port skew, clock slew   | 0.279 ns (limit 0.5), 78.2 ps (typical)     |
+----------------------------------+---------------------------------------------+
| hold cells                       | 4,097, 1.31% of cell area (hold report)     |
+----------------------------------+---------------------------------------------+
| cells, synthesized / placed      | 102,366 / 138,555                           |
+----------------------------------+---------------------------------------------+

Against release 1.3 (run r38) setup at the slow corner rose from +0.073 to
+0.226 ns and fast-corner hold from +0.070 to +0.085 ns, with the ECO stage
now timing the routed wires on sign-off's parasitic model (run r39). Power fell from 97.92 to
92.75 mW and the wire length from 9.66 to 9.20 m.

The views were built next, and their readback failed on nine slow shift-model
scan outputs that commit 72b37b6's pending list still named from the 1.3
layout but that now lie within the readback's 5 ps::

    OPEN  model shift slow_1p08V_125C: out scan_out[13] max 5.3932 ns flat, 5.4005 ns in the model (signoff/pending: views_models)
    OPEN  model shift slow_1p08V_125C: out scan_out[14] max 5.8578 ns flat, 5.8667 ns in the model (signoff/pending: views_models)
    FAIL  scan_out[10] at slow_1p08V_125C is listed as open in the pending list but is within 5.0 ps
    views check: FAIL (9)

With the pending list of commit 1d9c549, which names only scan_out[13] and
scan_out[14], the readback against this run's sign-off passed with 2 listed
open differences, its timing within 0.8 ps of the sign-off slack check. The
hold report, the skew schedule table, the pin table and the picture were then
written from this run.
``make views-check-bad`` and ``make views-check-bad-shift`` then ran on the
same views and passed: the readback failed on the misspelled port
``chip_redy``, on the missing slow shift model and on the ``scan_in[5]`` setup
made 20 ps longer (39.8165 ns flat, 39.7972 ns in the edited model).

CI (``.ci/run`` in a clean clone of commit bb139d7 with an empty HOME, layout
built from an empty folder through detailed routing) passed in 1,496 s at a
lower priority beside this run's sign-off. Commits after 72b37b6 change only
documents, records and the pending list.

The bench run pilot_lead was then played with ``make bench-taps
TAPS_SIZES="16 20 28 32" TAPS_RUNS=pilot_lead`` at commit 1162ee5, once with
``TAPS_RTL`` set to the RTL of tag v1.3 and once on rtl/. On the 1.3 RTL it
failed at every size on the first ``ERROR_I`` read after the retargets (at 32
taps 0xffffe8cc where the model gives 0xffffe4fe); on the 1.4 RTL it passed at
every size.
