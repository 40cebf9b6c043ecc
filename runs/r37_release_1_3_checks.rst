Checks of the delivered 1.3 layout
==================================

Run r37 ran, on commit c1aaf99 and the layout of runs r35 and r36 (its seven
stages kept from that build, their inputs unchanged), the checks that the two
failures of run r36's time had left open, one at a time with nothing else of
size beside them:

- ``signoff run signoff/linsang_ceq.toml --only faults`` passed 12 of 12
  items in 407 s, ``spare_off_chain`` and ``floorplan_bad_case`` among them.
- ``signoff run ... --only slack`` passed 39 of 39 items.
- ``make clock-report skew-schedule pin-table picture views views-check
  hold-report`` with the slack run as the hold report's and the readback's
  sign-off.

The clock report met all 12 of its targets::

    clk_core sinks (22744)           <= 3.00       latest 2.935                       pass
    port registers (104)             2.50 to 3.00  mean 2.794, 2.734 to 2.892         pass
    unscheduled skew                 <= 0.60       0.463                              pass
    SRAM clock pins, mean offset     -0.70 +/-0.15 -0.769 (mean 1.787)                pass
    correlator accumulators          +0.25 +/-0.15 +0.247 (mean 2.803)                pass
    CMAC accumulators                +0.25 +/-0.15 +0.229 (mean 2.785)                pass
    clk_smp insertion (858)          2.70 +/-0.15  mean 2.803                         pass
    hold buffers (3200)              < 2.0 %       1.12 % (29223 of 2600333 um2)      pass

The floorplan check passed 25,016 checks on the placement (chains of 1,419 to
1,421 flip-flops under the ceiling of 1,440). CI on commit c1aaf99 built its
own layout from an empty folder and passed the early sign-off, the floorplan
and layout checks, the scan shift through all 18 chains and the equivalence
proof, beside the function checks (coverage 99.73% of lines and 99.32% of
branches, mutants 28 of 30 and 18 of 20).

The views were built and read back against the slack check. The GDS, abstract,
netlist, parasitics and constraints passed, and the timing of both modes at
three corners equalled the slack check's within 2.3 ps::

    mode   corner                setup   sign-off     diff       hold   sign-off     diff
    func   slow_1p08V_125C     +0.0729    +0.0729  +0.0000    +0.2655    +0.2650  +0.0005
    func   fast_1p32V_m40C     +2.2023    +2.2018  +0.0005    +0.0675    +0.0695  -0.0021
    shift  slow_1p08V_125C    +25.4771   +25.4795  -0.0023    +0.2655    +0.2650  +0.0005

The functional models and the typical and fast shift models lay within 5 ps
of flat timing. The slow shift model put eleven ``scan_out`` ports 5.1 to
7.7 ps later than flat timing (scan_out[4]: 4.5556 ns flat, 4.5633 ns in the
model), where the 1.2 layout had shown two. The first readback failed on the
nine that the pending list did not name; its views_models row now names all
eleven, and the readback then passed with them open. The hold report counts
3,365 hold cells, 1.22% of cell area, with the buffers that repair sized into
delay cells.

Not run here: a whole sign-off of commit c1aaf99, which would judge DRC, LVS,
power, IR drop, gate-level simulation and the record on this layout; run r34
judged those on a layout one buffer and one route away.
