Release 1.4 laid out from the RTL
=================================

Release 1.4 changes the pilot code reader's arbitration and adds the frame
hold (design review, F9 and P7 to P9), so it is a new layout of rtl/, like
release 1.3. The first layout, of commit ec35ebd with the flow of release 1.3,
failed where release 1.3 had passed, and nine layouts in one build folder
(a to i below, ``make final`` with the stages on 8 threads, then ``signoff run
--only slack,electrical`` and ``make clock-report`` on each) found four causes
in the flow, and layout i answers the outline goal that run r40 failed.
Layouts a to d are of the first RTL
(ec35ebd), e to i of the delivered RTL (fe27caf).

Layout a: the release 1.3 flow
------------------------------

The flow's final report read +0.196 ns, and sign-off read -0.229 ns::

    FAIL  electrical   15 of 19 items passed
      fail slew/func/slow_1p08V_125C: 82 pins over; worst
      u_filter_array.g_tile[3].u_tile.u_cmac.u_input_gate.u_cell/SCE 4.215 ns (at most 2.507)
    FAIL  slack        38 of 39 items passed
      fail setup/func/slow_1p08V_125C: -0.22923 ns, u_nlms.wacc_bank[0] to u_nlms.wacc_rdata[14]
    clock report: 4 of 12 requirements FAIL: clk_core_sinks (3.166 ns), port_registers
      (3.086 ns), unscheduled_skew_base_registers (0.750 ns), sram_clock_pins_each_pin

The failing paths crossed the weight bank spine twice through its 40 um
channel, and 179 of tile 3's 659 registers, its whole multiply pipeline, lay
south of the spine among tile 4's (the release 1.3 layout had 168 there too).
The floorplan gives each cell without a name of its own the module of the
nearest named cell, but it took any name with a unit's path as named, so the
flattened tiles' logic (``u_filter_array._123_``) counted as no module's and
was kept out of every tile region at the first placement. The scan enable tree
was a chain of ``sg13g2_inv_1`` and ``sg13g2_buf_1`` up to 4.2 ns of slew,
which repair passes over because func holds ``scan_en`` at 0. The ECO stage
timed its routed wires with the flow's via resistances and without sign-off's
1.12 capacitance factor, so its repair stopped short of paths that sign-off
failed.

Fixes
-----

1. The ECO stage sets the kit's per-cut via resistances, extracts, and reads
   the slow scene at 1.12 and the fast ones at 0.88 times the capacitance; its
   setup margin drops from 0.40 to 0.15 ns. Each round lifts the case on
   ``scan_en`` for the slew and load repair (layout b: the stage read -0.952 ns
   before repair and -0.153 ns after; electrical passed from layout c on).
2. A made-up leaf name (``._123_``) decides that a cell is not named (layout
   c: no tile crosses the spine; tile regions hold 1.26 mm2 against 0.77).
3. A repair buffer between a macro output and its register gets
   ``sg13g2_buf_4`` (layout c failed on a ``sg13g2_buf_1`` after wbank1's bit 42
   by 0.148 ns).
4. The channel through the spine is 80 um. From layout e on, the macro clock
   pins drifted after routing (wbank2 +0.215 ns from plan in e, the branch's
   mean +0.33 ns late in f and g). The branch's root net ran 1,602 um on
   Metal5 and 891 um on Metal4 round the spine's west end, because both mouths
   of the 40 um channel were over capacity in global routing (usage 17 to 25
   against 13 to 22 tracks). Layout h routes it straight through.

Two trials were taken back. Layout d moved every register that a macro output
drives onto its pin before legalization, which made the clock branch later
(mean +0.14 ns from plan, wbank0 +0.574 ns) and the NLMS engine's paths worse
(-0.228 ns, 19 endpoints). Layouts e and f padded early macro clock pins at the
tree stage and sized their last buffers in the ECO stage, on estimates that
read the branch 0.5 ns earlier than the clock report's extraction, which moved
the pins apart rather than together.

Results
-------

+--------+-----------+-----------------+-------------+--------------------------------------------+
| Layout | RTL       | Setup, sign-off | Electrical  | Clock report                               |
+========+===========+=================+=============+============================================+
| a      | ec35ebd   | -0.229 ns       | 82 pins     | 4 of 12 fail                               |
+--------+-----------+-----------------+-------------+--------------------------------------------+
| c      | ec35ebd   | -0.148 ns       | pass        | 1 of 12 fail (code c1 pin -0.167 ns)       |
+--------+-----------+-----------------+-------------+--------------------------------------------+
| d      | ec35ebd   | -0.228 ns       | pass        | 1 of 12 fail (wbank0 pin +0.574 ns)        |
+--------+-----------+-----------------+-------------+--------------------------------------------+
| e      | fe27caf   | +0.175 ns       | pass        | 3 of 12 fail (skew 0.626, wbank2, corr.)   |
+--------+-----------+-----------------+-------------+--------------------------------------------+
| g      | fe27caf   | +0.083 ns       | pass        | 3 of 12 fail (macro mean -0.370 ns)        |
+--------+-----------+-----------------+-------------+--------------------------------------------+
| h      | fe27caf   | +0.220 ns       | pass        | all 12 pass                                |
+--------+-----------+-----------------+-------------+--------------------------------------------+
| i      | fe27caf   | +0.226 ns       | pass        | all 12 pass                                |
+--------+-----------+-----------------+-------------+--------------------------------------------+

On layout h sign-off read hold +0.083 ns at the worst corner, and the clock
report read the latest sink at 2.922 ns, port registers 2.668 to 2.836 ns,
unscheduled skew 0.438 ns, macro pins -0.757 ns (each within 15 ps of their
mean), correlator and CMAC groups +0.240 and +0.214 ns, clk_smp 2.783 and
0.135 ns, and 3,104 hold buffers (0.99% of cell area). Global route ended 5,844
tracks over the adjusted capacity on 3,367 edges, every one with free tracks,
and detailed routing left no violation. These passed on it::

    PASS: 25099 checks passed, 0 missed        (check-floorplan)
    PASS  constrained, sdc, exceptions, placement, macros, grid, routing,
          antenna, parasitics, slack            (make layout-check)
    SCAN SHIFT PASS
    EQUIV PASS
    PASS  design, bench, coverage               (signoff --only, commit fe27caf)

Run r40 then failed layout h on the outline goal (die 4.3264 mm2 against at
most 4.30), and layout i keeps release 1.3's core of 2544.48 x 1587.60 um
(commit 2813a18), which the synthesized cells and macros fill to 62.5%. On it
sign-off read setup +0.226 ns and hold +0.085 ns, electrical passed, the clock
report met all 12 targets (latest sink 2.924 ns, port registers 2.645 to 2.827
ns, unscheduled skew 0.496 ns, macro pins -0.752 ns and each within 24 ps of
their mean, 3,978 hold buffers or 1.24% of cell area), and the floorplan check
passed 25,099 checks. Global route ended 6,352 tracks over the adjusted
capacity on 3,633 edges, every one with free tracks. Layout i is the delivered
one, and run r42 makes the whole sign-off on it.
