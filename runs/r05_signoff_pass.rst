Whole sign-off on the final layout
==================================

Run r05: ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` on commit e73ba97's
flow, synthesis to GDS in about nine minutes, then the whole sign-off (both
modes, all three corners, 78 minutes, DRC the longest at 73) and the project's
own checks on the same layout. The verdict is SIGNOFF PASS.

What changed since r04, from r04's reports:

- Each tied pin gets its own tie cell after the floorplan. Synthesis had shared
  one tie cell among all the pins that it tied, so the weight banks' A_DLY and
  BIST inputs hung on one buffered net across the die (1.93 ns slew at
  u_wbank0 A_DLY).
- The register tree's leaf clusters span at most 60 um and aim at 0.15 ns of
  slew at the slow corner; one leaf had spanned 230 um and gave the weight-bank
  read-data registers 186 ps of clock-pin slew at the typical corner (limit
  150 ps). The macro branch aims at 0.30 ns; A_CLK of u_wbank2 had reached
  0.485 ns against 0.476 ns.
- The ECO round keeps 20% of each slew limit, 15% of each load limit and
  0.40 ns of setup in hand, since the sign-off extraction at the slow corner has
  1.12 times the capacitance, and a second round repairs slew and load on the
  extracted wires of the first round's new nets (three load misses of up to
  350 fF had been left).
- The sign-off extraction split net39406 of the ECO route in two at a junction
  of four Metal2 segments and read the net as partly unextracted, although the
  sign-off routing check found it connected. The ECO stage routes that net anew;
  the new route extracts whole.
- The base tree aims at a 2.40 ns mean, and port registers under 2.60 ns are
  padded towards 2.65 ns (one had been at 2.457 ns, under the 2.50 ns window).

Sign-off verdict:

.. code-block:: text

   PASS  lock design size bench placement structure grid antenna coverage crossings
         macros equiv parasitics electrical corners slack constrained clocks
         exceptions sdc power lvs rtl gatesim ir routing mutants drc goals
   N/A   rebuilt frozen levels faults record (15 figures written to runs/signoff.csv)
   SIGNOFF PASS linsang_ceq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst slack, ns (sign-off's extraction, 5% OCV):

.. code-block:: text

   mode   corner            setup     hold
   func   slow_1p08V_125C   +0.2547   +0.2599
   func   typ_1p20V_25C     +1.6843   +0.1479
   func   fast_1p32V_m40C   +2.1808   +0.0789
   shift  slow_1p08V_125C  +25.609   +0.2599
   shift  typ_1p20V_25C    +26.842   +0.1479
   shift  fast_1p32V_m40C  +27.523   +0.0789

   setup/func/slow: u_clk_rst.u_core_sync.stage2 to u_frame_ctrl.u_frame_gate.u_cell/GATE
   hold/func/fast:  u_out_stage.g_entry[11].entry_value[21] to entry_value[6]/SCD

Other figures from the same run:

.. code-block:: text

   power        95.13 mW at typical on the workload (clock 17.73, macros 15.74)
   ir           VDD 0.154 % (1.84 mV), VSS 0.140 % (1.68 mV), at most 3 %
   clocks       clock-pin slew 66.0 ps at typical (at most 150); clk_core port
                registers within 0.340 ns of their mean (at most 0.5); the latest,
                u_out_stage.read_ptr[3], at 3.005 ns at slow
   electrical   0 pins over slew, load or fanout limits in either mode
   routing      0 opens, 0 shorts, 0 rule violations in 129,228 signal nets
   drc          862 KLayout rules, 0 markers; lvs 230,369 instances, 129,230 nets
   coverage     lines 98.957 % (1423 of 1438), branches 97.715 % (556 of 569)
   mutants      27 of 30 (90 %), control 18 of 20 (90 %)
   gatesim      12 runs on the synthesized and 12 on the final netlist, each
                from three random starts and from all ones
   area         die 4,273,075 um2, core 4,020,115 um2, cells 2,520,283 um2,
                100,728 synthesized cells, 131,349 placed

The project's clock report on the same layout (``make clock-report``, the
flow's own extraction at the slow corner):

.. code-block:: text

   clk_core sinks (22583)          <= 3.00              latest 2.834                pass
   base registers (16733)          2.45 (2.15 to 2.75)  mean 2.428, 2.336 to 2.822  FAIL
   unscheduled skew                <= 0.60              0.486                       pass
   port registers (105)            2.50 to 3.00         mean 2.712, 2.611 to 2.822  pass
   macro clock pins (10)           -0.70                -0.749 (spread -0.025 +0.015) pass
   correlator accumulators (5376)  +0.25                +0.258 (spread -0.132 +0.148) pass
   cmac accumulators (464)         +0.25                +0.239 (spread -0.090 +0.062) pass
   clk_smp insertion (858)         2.70                 2.722, skew 0.032           pass
   hold buffers (2442)             < 2.0 %              0.80 %                      pass

Also on the same layout: the scan shift simulation passed all 18 chains (23,570
flip-flops), the equivalence job proved the final netlist equal to the RTL, and
the floorplan check passed (utilization 0.6212 at the floorplan, aspect 1.603).

Open: the latest base register ends 0.07 ns after the plan's 2.75 ns (the
requirement's 3.0 ns holds), and sign-off's reading, with its maximum-RC
extraction, puts the port register u_out_stage.read_ptr[3] at 3.005 ns, 5 ps
over the requirement's 3.0 ns, where the flow's extraction gives 2.822 ns.
Sign-off's clocks check bounds port registers by their distance from the mean
and passes; the 3.0 ns figure is the project's own target and stands in
signoff/pending.

Global route of r05 (route stage log, GRT-9010): 2,758 tracks over the adjusted
capacity on 1,559 gcell edges before repair and 2,020 on 1,156 after, every edge
with free tracks left; the tightest area, at the mouth of the channel between
u_wbank3 and u_wbank2 (1252.8, 748.8 um), at 141% of what detailed routing can
fill. Two trials on the same placement, judged at global route only: adjustments
of 0.45 on Metal2 and 0.35 on Metal3 left 874 tracks over on 441 edges, and
0.30, 0.25 and 0.10 above left 212 on 128 (526 after repair), the tightest area
then at the east end of the spine. A third trial, routability-driven
global placement, gave the same placement as before. The overflow sits at the
channel mouths of the spine and along the east port edge, so it needs wider channels or blockages there, not lower
adjustments; the flow keeps 0.65, 0.5 and 0.15, on which detailed routing and
sign-off are clean. This stands in signoff/pending.

CI (``.ci/run`` in a clean clone of commit f313a1f, empty home folder) passed
in 28 minutes and rebuilt the same final DEF as this run, byte for byte (same
SHA-256), with the stages on their fixed eight threads.
