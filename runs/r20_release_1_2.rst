Release run of 1.2
==================

Run r20 is ``make release RUN=r20 THREADS=10 SIGNOFF_ARGS=--record`` in a clean
clone of commit f2e9f05 with an empty build folder, beside the locked copy of
the limits, so the sign-off's lock check compared the limits file with it. The
run started at 23:05 and ended at 01:04 (1 h 59 min of wall time, of which the
sign-off took about 1 h 37 min and its DRC check 88 min). Beside it ran only the module
proofs of the mutation survivors, on up to three cores with one thread each.

The build rebuilt the frozen 1.0 layout, the 1.1 ECO on it and the 1.2 change
on that. The first two final DEFs are those recorded, and the 1.2 DEF is the
one that the change's trial runs made from the same commit's files.

.. list-table::
   :header-rows: 1

   * - Layout
     - Final DEF (SHA-256)
     - Same as
   * - 1.0, build/pnr/results/6_final.def
     - 3352572c4bf705f8742a928cc09a58dbf19e4967cf25c4b7b3ffd8ae23942f3e
     - r12, r15, r16, r17
   * - 1.1, build/eco/results/6_final.def
     - 5391633d925845920056b0f53d2bd884ffc94fafe70804cdf32437538f687ef7
     - r14, r15, r16, r17
   * - 1.2, build/eco12/results/6_final.def
     - d54b73185d8859f88b205fd8321cf079e7ef9e1c992a2dc154a34218c20fc3de
     - first release

The change
----------

The 1.2 synthesis of the patched copy has four registers that the 1.1
synthesis lacks, ``u_regs.g_clip_count[0..3].seen``. scripts/eco_spares.py
built their logic from spare types and chose the cells. flow/eco_metal.tcl
joined them on the final 1.1 database, gave the flip-flops clock, reset, scan
enable and a place on a chain, and routed the changed nets.

.. list-table::
   :header-rows: 1

   * - Part
     - Spare cells
     - Groups
   * - four ``CLIP_SEEN`` flip-flops
     - 4 sdfrbpq_1
     - 22_13, 22_14, 23_13, 23_14
   * - clear decode and held term of each bit
     - 8 nand2_1
     - 21_14, 22_13, 22_14, 23_13, 23_14
   * - set of each bit (MUX2, held input from an inverter tied low)
     - 4 mux2_1, 4 inv_1
     - 21_14, 22_13, 23_13, 24_14
   * - read joins of bits 8 to 11
     - 4 mux2_1
     - 22_14, 23_14
   * - STATUS read select
     - 1 nor2_1
     - 22_14
   * - increments rebuilt at the register file
     - 4 nor2_1, 1 nand2_1, 1 inv_1
     - 22_13, 22_14, 23_13, 23_14
   * - revision bit 8
     - none (the 1.1 gate's clearing input tied low from ``spare_23_14_low_3``)
     -

That is 31 cells: 4 flip-flops, 9 NAND2, 5 NOR2, 8 MUX2 and 5 inverters. No
buffer, XOR2 or tie-high cell was used, and 5,494 spare cells stay free. Every
new connection to an existing net lies within 142 um of one of its pins.

.. list-table::
   :header-rows: 1

   * - Flip-flop
     - Bit
     - Clock leaf
     - Reset net
     - Scan enable net
     - Chain 15, between
   * - spare_22_13_dff_0
     - 8
     - clknet_leaf_439_clk_core (112 um)
     - net30627
     - net4269
     - ``u_nlms.ref_held[9]`` and ``u_nlms.mu_held[1]``
   * - spare_22_14_dff_0
     - 9
     - clknet_leaf_426_clk_core (19 um)
     - net20664
     - net4291
     - ``u_regs.mu_shadow[1]`` and ``u_regs.read_hold[0]``
   * - spare_23_13_dff_0
     - 10
     - clknet_leaf_439_clk_core (98 um)
     - net22272
     - net4401
     - ``u_nlms.mu_held[8]`` and ``u_nlms.u_snapshot.g_lane[3].word[250]``
   * - spare_23_14_dff_0
     - 11
     - clknet_leaf_439_clk_core (111 um)
     - net30628
     - net4241
     - ``u_regs.read_hold[14]`` and ``u_regs.drop_count[13]``

Chain 15 went from 1,408 to 1,412 flip-flops. The only leaves near the groups
that clock base flip-flops alone are 426 and 439; leaves 435, 436, 440 and 441
also feed the port registers' delay chains and were left alone, so leaf 439
took three flip-flops (6 sinks). The scan shift check now exempts only spare
flip-flops whose clock is still on a tie-low net (321 of 325).

The change touched 79 nets: 31 new ones, 25 that lost a pin and were routed
again, and 23 that only gained pins and kept their wires. The detailed route
moved 7 other nets to clear its rule violations (from 10 to 0 in five
iterations), so the frozen check counts 86 nets rerouted. The first trial
routed every touched net from scratch: the five long increment operand nets
were then routed whole again, and the router moved 70 other nets, among them
count bits, output-stage nets and a clock trunk net (design review, E10).

Masks
-----

``make changed-layers`` compares the final 1.1 and 1.2 DEFs net by net.

::

    nets with changed wiring: 86 (special nets 0)
    layer        nets  elements added  elements removed
    Metal1         80             128               100
    Metal2         86             477               392
    Metal3         80             278               158
    Metal4         38             108                32
    Metal5         11              30                 3
    Via1           80             128               100
    Via2           80             191               141
    Via3           38              70                21
    Via4           11              30                 4
    layers changed: Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4

Nine masks change: Metal1 to Metal5 and Via1 to Via4. Every new pin of a
spare cell is reached through a Via1 whose lower enclosure is drawn on Metal1,
and the short connections run on Metal2 and Metal3. Metal4 and Via3 carry the
vertical runs of 38 nets, and 11 nets used Metal5 and Via4. Holding the route
to Metal4 would have saved two masks, and was not tried. TopVia1, TopMetal1,
TopVia2 and TopMetal2, the power grid's layers, do not change, as the frozen
check confirms.

Sign-off
--------

The sign-off of the 1.2 configuration (signoff/linsang_ceq_1_2.toml) ended
``SIGNOFF PASS linsang_ceq-1_2: 31 passed; not applicable: rebuilt, levels,
record``. The record check wrote the 15 figures of this configuration to
runs/signoff.csv for the first time.

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 23 s
    PASS  bench        17 of 17 items passed, 34 s
    PASS  placement    3 of 3 items passed, 48 s
    PASS  structure    6 of 6 items passed, 92 s
    PASS  grid         7 of 7 items passed, 105 s
    PASS  antenna      1 of 1 items passed, 121 s
    PASS  crossings    7 of 7 items passed, 244 s
    PASS  parasitics   3 of 3 items passed, 273 s
    PASS  electrical   19 of 19 items passed, 275 s
    PASS  corners      12 of 12 items passed, 281 s
    PASS  macros       15 of 15 items passed, 287 s
    PASS  slack        39 of 39 items passed, 290 s
    PASS  equiv        6 of 6 items passed, 332 s
    PASS  coverage     3 of 3 items passed, 461 s
    PASS  frozen       7 of 7 items passed, 606 s
    PASS  clocks       22 of 22 items passed, 621 s
    PASS  constrained  19 of 19 items passed, 622 s
    PASS  exceptions   3 of 3 items passed, 622 s
    PASS  sdc          22 of 22 items passed, 622 s
    PASS  power        5 of 5 items passed, 1242 s
    PASS  ir           2 of 2 items passed, 1579 s
    PASS  rtl          7 of 7 items passed, 1666 s
    PASS  lvs          12 of 12 items passed, 1709 s
    PASS  routing      6 of 6 items passed, 2040 s
    PASS  gatesim      24 of 24 items passed, 2084 s
    PASS  mutants      2 of 2 items passed, 2184 s
    PASS  drc          3 of 3 items passed, 5291 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       13 of 13 items passed, 548 s
    N/A   rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
     - 1.1.1 (run r17)
   * - func, slow
     - +0.089
     - +0.240
     - +0.121 / +0.271
   * - func, typical
     - +1.781
     - +0.139
     - +1.781 / +0.150
   * - func, fast
     - +2.212
     - +0.070
     - +2.212 / +0.079
   * - shift, slow
     - +25.916
     - +0.240
     - +25.916 / +0.271
   * - shift, typical
     - +26.971
     - +0.139
     - +26.971 / +0.150
   * - shift, fast
     - +27.572
     - +0.070
     - +27.572 / +0.079

The worst setup path at the slow corner is now the count path that the
review expected to lose margin (E1), from ``u_out_stage.scaled_cs[0]`` to
``u_regs.g_clip_count[1].count[15]``: the increment operand nets gained pins at
the register file. The worst hold path at every corner ends at the new scan
link into ``spare_23_13_dff_0/SCD`` from ``u_nlms.mu_held[8]``, whose clock leaf
(439) now arrives later. The clock-pin slew at the typical corner rose from
77.1 ps to 138.6 ps, at ``spare_23_13_dff_0/CLK`` on that leaf (limit 150 ps).
Port skew of clk_core is 0.390 ns at the slow corner (at most 0.5), power
95.88 mW, static IR drop 0.154% on VDD and 0.137% on VSS, DRC 0 markers over
862 rules and LVS a match of 231,517 instances. Coverage is 99.45% of lines and
98.80% of branches, and the default mutant draw catches 27 of 30 and 19 of 20.
The faults check saw all 13 planted faults fail their checks, the two new
ones among them (a used spare flip-flop left off its chain, and a clear
decoded from the ``CLIP_COUNT`` 0 write).

The frozen check against the final 1.1 DEF kept base layers, pins, outline
and TopVia1, TopMetal1, TopVia2 and TopMetal2 with 0 changes each. Its figures
are 0 cells added, 0 removed, 0 resized, 0 moved and 86 nets rerouted, and the
goals check holds the first four at 0. The lock check compared the locked
limits file and passed.

Project checks and views
------------------------

The release target then ran the project's own checks, the views and the
generated documents on the same build:

- floorplan and scan check: ``PASS: 24852 checks passed, 0 missed``
- clock report: all 12 requirements pass. Latest clk_core sink 2.948 ns
  (``u_out_stage.read_ptr[3]``, 22,652 sinks), port registers 2.652 to
  2.948 ns (mean 2.792 ns), unscheduled skew 0.582 ns, SRAM clock pins
  -0.733 ns (each within 54 ps of plan), correlator accumulators +0.238 ns
  (groups within 118 ps), CMAC accumulators +0.213 ns (groups within 95 ps),
  clk_smp 2.753 ns with 0.032 ns skew, hold buffers 0.85% (2,579 cells). The
  new flip-flops arrive at 2.476 ns (``spare_22_14_dff_0``, leaf 426) and
  2.692 to 2.696 ns (the three on leaf 439), mid of early and late
- scan shift: 23,639 of 23,960 flip-flops on 18 chains pass, chain 15 with
  1,412; the 321 spare flip-flops whose clock is still tied are off the chains
- equivalence of the final netlist with the 1.2 RTL: ``EQUIV PASS`` (60 s)
- views: built and read back against this sign-off, with the two slow-corner
  scan outputs of the pending row (views_models) 7.3 and 5.4 ps late in the
  shift models
- hold report (0.93% of the cell area with the buffers that repair sized into
  delay cells), skew schedule table and pin table, written from this run
- picture of the change (doc/layout_eco12.png and doc/layout_eco12_close.png,
  ``make picture-eco12``) and the changed-layer report

Trials before the run
---------------------

The change was built three times before this commit, each judged by the
equivalence check and the sign-off command's checks of the layout (--only, in
folders of their own):

- first mapping: the equivalence checks left the ``CLIP_SEEN`` registers of
  streams 1 and 3 and ``read_hold[9]`` and ``read_hold[11]`` unmatched. The set
  of those bits was the review's NOR2 form, which is wrong (design review, E9).
- second: equivalent, frozen passed, but cells_added was 4. The four set
  multiplexers took their held input from their groups' tie-high cells, which
  had no pin joined in the 1.1 layout, and the frozen comparison counts a cell
  that gains its first connection as added. The held inputs now come from spare
  inverters with their inputs tied low, and cells_added is 0.
- third (this commit's layout): frozen, equiv, structure, antenna, routing,
  electrical, slack, clocks, placement, grid, crossings, parasitics, corners,
  exceptions, constrained, sdc, macros, power, ir, lvs, rtl and gatesim passed,
  and faults 13 of 13 (706 s). The clock report and the scan shift check had
  to pass over three tie-low nets that lost every load, which the clock report
  counted as nets without parasitics, and the views readback printed a warning
  on its query of a missing net. Both were fixed. The readback then found the
  third slow-corner scan output of the pending row within 5 ps on this layout,
  and the row now names two.

Mutation draws
--------------

Draws with seeds 15 to 22 on the 1.2 testbench (``signoff run
signoff/linsang_ceq_1_2.toml --only mutants --seed N -j 3``, each with its own
--out, two at a time beside the change's work) put no mutant into the new
logic. Over all 22 draws of the 1.2 testbench (seeds 1 to 22) one mutant fell
into it, seed 6 number 29 (``cmd_wdata[8]`` stuck at 0 in the clear of bit 8),
which the clip_count run catches. The change asks for three, and that ask is
not met.

.. list-table::
   :header-rows: 1

   * - Seed
     - All modules (of 30)
     - Control (of 20)
     - Time (s)
   * - 15
     - 24
     - 19
     - 810
   * - 16
     - 27
     - 19
     - 686
   * - 17
     - 25
     - 19
     - 780
   * - 18
     - 24
     - 18
     - 1,077
   * - 19
     - 25
     - 18
     - 889
   * - 20
     - 28
     - 17
     - 785
   * - 21
     - 23
     - 14
     - 1,259
   * - 22
     - 25
     - 19
     - 927

Seeds 16 and 20 pass both bars; the other six miss the 85% bar over all
modules, and seed 21 meets the 70% bar in control logic exactly (14 of 20).
Their survivors were not analysed.

Open
----

- The change asks for three mutants in the new logic. Only one of 22 draws
  put one there (seed 6, number 29, caught).
- The change moved 7 nets that it did not touch, and it changed nine masks
  where a route held to Metal4 might have changed seven.
- Leaf 439 carries three of the new flip-flops, which took the typical-corner
  clock slew to 138.6 ps of its 150 ps and the fast-corner hold to +0.070 ns.
- signoff/pending still lists global_route, mutant_proofs and views_models
  (now two scan outputs on the 1.2 layout).
