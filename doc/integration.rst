linsang-ceq integration guide
=============================

``linsang_ceq`` is delivered to the chip as a hard macro: a routed, flat block
with ten SRAM macros inside, in IHP SG13G2, signed off on its own at 153.6 MHz.
This guide gives what the chip needs to place, power, clock, reset, test and
time it. The behaviour at the ports is in the interface specification, and the
design in the specification.

Every figure names the run that made it. Release 1.2 changes only metal and
via shapes on the 1.1 layout (section Spare cells). Run r20, its release run at
commit f2e9f05, gives the clock figures and the views' readback below where it
is named, and measured 95.88 mW of power. Release 1.1 is an ECO on the 1.0
layout that leaves every 1.0 cell, pin and the outline as they were, so the
outline, pins, grid and supply figures hold for both. Release 1.1.1 signs off
the same 1.1 layout, rebuilt from the frozen 1.0 design and the patches of
eco/release_1_1. Run r17, its release run in a clean clone at commit 6cf2b0d,
gives the clock insertion, the hand-off views and their readback, and the pin
table. Run r15, the earlier release run of 1.1, gave the same figures on the
same final DEF and the spare cells below. Figures that name run r12 come from
the release run of 1.0 at commit f9a016b and were not measured again on the
1.1 layout unless r15 or r17 is named beside them. Run r17 measured 95.84 mW of
power and a static drop of 0.154% on VDD and 0.137% on VSS.

Outline
-------

The block is a rectangle of 2598.72 x 1644.30 um (4,273,075 um2, run r12), with
its origin at the lower left corner of the outline. The abstract declares it as
``CLASS BLOCK`` with ``FOREIGN linsang_ceq 0 0``, so the GDS and the abstract
share that origin. The standard-cell core lies 30.24 um inside the outline on
every side, from (30.24, 30.24) to (2568.48, 1614.06) um. The supply ring lies
between 13.74 and 30.24 um from the outline.

The views were read back with the block placed in orientation N only. Other
orientations have not been tried.

Pins
----

The signal pins lie on the outline, with 0.20 um along the edge and 0.72 um into
the block. North and south pins are on Metal2, east and west pins on Metal3. The
block routes signals on Metal1 to Metal5 and its grid up to TopMetal2.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Span along the edge (um)
   * - north
     - ``pc_*``, ``cfg_*``, ``clk_cfg``, ``rst_cfg_n`` (127 pins at 2.40 um)
     - Metal2
     - x = 2217.12 to 2519.52
   * - east
     - ``chip_*`` (24 pins)
     - Metal3
     - y = 875.28 to 983.64
   * - south
     - ``clk_core``, ``rst_core_n``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out`` (40 pins)
     - Metal2
     - x = 1299.36 to 2568.00
   * - west
     - ``smp_*``, ``clk_smp``, ``rst_smp_n`` (52 pins)
     - Metal3
     - y = 225.96 to 616.56

The table below gives every pin group. It is generated from the final DEF by
``make pin-table`` (scripts/pin_table.py) and is not edited by hand. The
coordinate is x on the north and south edges and y on the east and west edges.

.. include:: integration_pins.rst

Power
-----

The block has one supply, VDD, and its ground, VSS, at 1.2 V typical. Its pins
are on TopMetal2 only, which is the kit's top metal. Each net has 23 pin shapes:
21 horizontal straps and the two horizontal segments of the supply ring.

.. list-table::
   :header-rows: 1

   * - Net
     - Shapes
     - Width (um)
     - Centre lines, y (um)
     - Extent in x (um)
   * - VDD
     - 21 straps
     - 2.2
     - 81.64 + 75.6 k, k = 0 to 20 (81.64 to 1593.64)
     - 13.74 to 2584.98
   * - VSS
     - 21 straps
     - 2.2
     - 43.84 + 75.6 k, k = 0 to 20 (43.84 to 1555.84)
     - 13.74 to 2584.98
   * - VDD
     - ring, south and north
     - 5.0
     - 16.24 and 1628.06
     - 13.74 to 2584.98
   * - VSS
     - ring, south and north
     - 5.0
     - 23.24 and 1621.06
     - 20.74 to 2577.98

Inside the block, TopMetal1 straps (2.2 um at 75.6 um) cross the TopMetal2
straps and feed Metal1 rails, and Metal5 straps at 10 um carry the SRAM supplies
up to TopMetal1. These are obstructions in the abstract, not pins.

The abstract obstructs TopMetal2 over the whole ring, from 13.74 to 2584.98 um in
x and 13.74 to 1630.56 um in y, so the chip grid can't cross the block. It must
meet the straps at their ends, in the 13.74 um between the outline and the
obstruction, on the west edge, the east edge or both, at the y of each strap,
or join the ring segments. The chip grid's layout has not been drawn or checked
against the block.

Static IR drop
~~~~~~~~~~~~~~

The specification allows a static drop of 3% on each rail (section Floorplan).
Sign-off measured the block's own drop at the typical corner on the workload
(94.92 mW), run r12:

.. list-table::
   :header-rows: 1

   * - Net
     - Drop
     - Share of the 3% limit
   * - VDD
     - 1.73 mV, 0.144%
     - 4.8%
   * - VSS
     - 1.63 mV, 0.136%
     - 4.5%

Sign-off feeds each supply net over its block pins on their highest layer, and
the sign-off configuration names no other sources. The figures therefore assume
that the chip holds every TopMetal2 pin shape at the supply. A chip grid that
feeds the straps only at their ends adds the drop along 2571 um of each strap,
and the drop of its own grid, to these figures. Neither has been analysed.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Port and edge
     - Registers
     - Tree
   * - ``clk_core``
     - 6.5104 ns (153.6 MHz)
     - south, x = 1299.36 um
     - 22,583 sinks
     - placed trunk, skew schedule (specification, section Clock structure and skew schedule)
   * - ``clk_smp``
     - 16.276 ns (61.44 MHz)
     - west, y = 490.56 um
     - 858
     - own tree, padded at the root
   * - ``clk_cfg``
     - 26.0417 ns (38.4 MHz)
     - north, x = 2317.92 um
     - 139
     - plain tree

The register port needs at least two clk_core edges in every clk_cfg period,
which the specified clocks give (design review, W4).

The chip's clock tree must allow for the block's insertion delay. The
specification requires the clk_core registers on port paths to be reached
2.5 to 3.0 ns after the clock port at the slow corner. The insertion of a
register is read as sign-off reads it, midway between its early and late clock
arrival with the 5% derates, on an extraction with sign-off's rules, scaled to
the slow corner as sign-off scales it. ``make clock-report`` forms it the same
way. In run r12 its figures lie within -0.6 to +1.1 ps of sign-off's at the
23,431 register clock pins that both read. The runs named below read:

.. list-table::
   :header-rows: 1

   * - Clock and sinks
     - Slow corner
     - Source
   * - ``clk_core`` port registers (105)
     - mean 2.792 ns, 2.652 to 2.948 ns
     - ``make clock-report``, run r20
   * - ``clk_core`` latest port register (``u_out_stage.read_ptr[3]``)
     - 2.948 ns
     - ``make clock-report`` and sign-off's clocks check, run r20
   * - ``clk_core`` every sink (22,652)
     - latest 2.948 ns, the port register above
     - ``make clock-report``, run r20
   * - ``clk_smp`` registers (858)
     - mean 2.753 ns, skew 0.032 ns
     - ``make clock-report``, run r20

The mean arrival at all rising-edge registers of each clock, at each corner,
from sign-off's clocks check in run r12:

.. list-table::
   :header-rows: 1

   * - Clock
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - ``clk_core``
     - 2.555 ns
     - 1.639 ns
     - 1.122 ns
   * - ``clk_smp``
     - 2.752 ns
     - 1.729 ns
     - 1.169 ns
   * - ``clk_cfg``
     - 0.693 ns
     - 0.441 ns
     - 0.294 ns

The timing models hold each clock's insertion as ``max_clock_tree_path`` and
``min_clock_tree_path`` arcs, and the port budgets count from the mean arrival
(interface specification, section Ports).

Asynchronous clocks and crossings
---------------------------------

The three clocks are asynchronous in phase. ``clk_smp`` and ``clk_core`` must
come from the modem's common frequency reference, and the frame sequencer
absorbs a sample clock up to 2.5% fast. The chip must treat every path between
two of these clocks as asynchronous. No data crosses between them outside the
structures below.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Structure
   * - register-port request ``u_regs.xfer_req``
     - clk_cfg to clk_core
     - level through a two-stage synchronizer
   * - register-port address, data and write (``u_regs.xfer_*``)
     - clk_cfg to clk_core
     - held from the request until the acknowledge, loaded once the
       synchronized request is seen
   * - acknowledge ``u_regs.core_ack``
     - clk_core to clk_cfg
     - level through a two-stage synchronizer
   * - read data ``u_regs.read_hold``
     - clk_core to clk_cfg
     - held while the acknowledge is high, loaded once the synchronized
       acknowledge is seen
   * - sample FIFO write pointer ``u_smp_fifo.write_gray``
     - clk_smp to clk_core
     - Gray code through two-stage synchronizers
   * - sample FIFO entries ``u_smp_fifo.g_entry[*].stored``
     - clk_smp to clk_core
     - written before the pointer that covers them crosses, read only behind
       the synchronized pointer
   * - sample FIFO overflow ``u_smp_fifo.overflow``
     - clk_smp to clk_core
     - sticky level through a two-stage synchronizer
   * - sample FIFO read pointer ``u_smp_fifo.read_gray``
     - clk_core to clk_smp
     - Gray code through two-stage synchronizers
   * - reset ports
     - each into its domains
     - asserted asynchronously, released through a two-stage reset synchronizer
       in each domain

In the hand-off constraints each crossing is bounded to one clk_core period
(one shift period in ``shift``) with ``set_max_delay -ignore_clock_latency`` and
has no hold check.

Resets
------

Each domain has an active-low reset port, asserted asynchronously and released
through a two-stage reset synchronizer in its domain. Each must be held low for
at least 100 ns with all three clocks running (specification, section Resets).
In the hand-off constraints the path from each reset port is bounded to one
clk_core period in ``func`` and one shift period in ``shift``, and has no hold
check. In ``shift`` the synchronizers are bypassed, so a reset port reaches the
clear pin of every register of its domains.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Alone it resets
     - What the other domains see
   * - ``rst_core_n``
     - 100 ns
     - all clk_core logic, the register file, the chip count and the active
       weight set; the output FIFO empties, the default weight set is
       rewritten and ``PILOT_EN`` clears
     - the FIFO write side is flushed and drops samples; a register request
       waits and completes after the reset and the initialization
   * - ``rst_smp_n``
     - 100 ns
     - the clk_smp side, the FIFO's core side, the half-chip pairing and any
       partial chip; ``PILOT_EN`` clears and the code reader stops
     - weights, chip count and settings are kept, and the chip numbering
       continues when samples return
   * - ``rst_cfg_n``
     - 100 ns
     - the clk_cfg handshake and the read-data register
     - a transfer in flight ends, a write that the core had taken stays done,
       and the register file is kept

No port accepts a transfer while the logic behind it is in reset.

Test
----

``test_mode`` and ``scan_en`` are static 0 in functional operation. For scan,
both are 1: ``test_mode`` hands every register reset to the reset ports,
bypassing the synchronizers, and holds every SRAM's ``A_MEN`` low, so scan
patterns never write a macro. ``scan_en`` selects the scan data of every
register and opens every clock gate. The tester drives each clock port at
25 MHz (40 ns) in shift, and the three clocks stay asynchronous.

Every register is on one of 18 chains, and each chain holds registers of one
clock only, so no chain needs a lockup latch. The lengths are those of the scan
report of run r12, and the scan shift simulation of run r12 passed all 18 chains
(23,570 flip-flops).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops each
     - Ports
   * - 0 to 14
     - ``clk_core``
     - 1,411
     - ``scan_in[n]``, ``scan_out[n]``
   * - 15
     - ``clk_core``
     - 1,408
     - ``scan_in[15]``, ``scan_out[15]``
   * - 16
     - ``clk_smp``
     - 858
     - ``scan_in[16]``, ``scan_out[16]``
   * - 17
     - ``clk_cfg``
     - 139
     - ``scan_in[17]``, ``scan_out[17]``

In ``shift`` every port is budgeted 10 ns, input and output, against the clock
of its chain or interface. The worst shift setup slack at sign-off is
+25.914 ns and the worst hold slack +0.079 ns (run r12).

Scan timing at the chip
~~~~~~~~~~~~~~~~~~~~~~~

The chip times the block's shift paths either flat, with the netlist, the
parasitics and ``linsang_ceq_shift.sdc``, or with the shift timing model of
each corner, ``linsang_ceq_shift_<corner>.lib``. In the model every
``scan_in`` has a setup and a hold arc to the clock port of its chain, every
``scan_out`` a clock-to-output arc from it, and each clock its insertion delay
as ``max_clock_tree_path`` and ``min_clock_tree_path`` arcs. The functional
data ports keep their arcs too, because the tester holds and strobes them in
``shift`` as well. The model was written with ``test_mode`` and ``scan_en`` at
1 and has no arc from either, so the chip's shift constraints must hold both
at 1. The functional models were written with both at 0 and are not for
``shift``.

Each corner's model must be timed at its own corner, in a session or scene of
its own. With several corners loaded in one session, the model writer gives the
fast model the slow corner's clock-to-output delays, which would hide hold
misses at the chip, so the flow writes each model in a session of its own. As
with the functional models, the arcs are not derated, and the chip applies the
block's shift uncertainty (1.2 ns setup, 0.05 ns hold) and the 5% derates.

The models were read back against flat timing of the block in ``shift`` at
commit 5eee4fb, on the 1.0 layout. Each was timed in a wrapper with the clocks,
uncertainty, derates, case analysis and load of ``linsang_ceq_shift.sdc`` and
zero port delays, and so was the flat netlist with its parasitics. The
comparison covers the 36 scan ports and the 199 functional data ports: setup
and hold slack of each input, latest and earliest arrival at each output, 470
figures at each corner. The largest differences, model minus flat:

.. list-table::
   :header-rows: 1

   * - Corner
     - Input setup slack
     - Input hold slack
     - Latest output arrival
     - Earliest output arrival
   * - slow_1p08V_125C
     - -3.2 ps (``scan_in[15]``)
     - +1.6 ps (``scan_in[12]``)
     - +7.4 ps (``scan_out[10]``)
     - -3.5 ps (``scan_out[15]``)
   * - typ_1p20V_25C
     - +1.6 ps (``scan_in[12]``)
     - +0.9 ps (``scan_in[3]``)
     - +1.5 ps (``scan_out[16]``)
     - -2.3 ps (``chip_q[1]``)
   * - fast_1p32V_m40C
     - -0.8 ps (``scan_in[3]``)
     - -0.4 ps (``pc_data[13]``)
     - +0.9 ps (``scan_out[16]``)
     - -1.6 ps (``scan_out[3]``)

At the slow corner three scan outputs miss the readback's 5 ps. The model puts
the latest arrival at ``scan_out[10]``, ``scan_out[9]`` and ``scan_out[15]``
7.4, 5.3 and 5.1 ps later than flat timing, so ``make views-check`` fails on
them, and the miss is listed as pending. Each output arc of a model is a table
over the load. For these three ports its only load points are the capacitance
of the port's own net (22 to 42 fF, from an output buffer placed away from the
pin) and 0.18 and 0.3 pF. Over that span the delay is not linear in the load,
so at the 20 fF load of the constraints the table reads late. The error lies on the safe side at the chip,
since latest arrivals read later and earliest arrivals earlier. The functional
models have the same kind of arcs at these ports. One session outside the
readback compared them at the slow corner and found 7.3, 5.3 and 5.2 ps.

Keep-outs
---------

The chip routes nothing over the block. The abstract obstructs every layer from
Metal1 to TopMetal2 over most of the outline (run r12):

.. list-table::
   :header-rows: 1

   * - Layer
     - Obstruction shapes
     - Share of the outline
   * - Metal1
     - 26
     - 91.3%
   * - Metal2
     - 486
     - 94.9%
   * - Metal3
     - 1,279
     - 93.7%
   * - Metal4
     - 4,156
     - 87.9%
   * - Metal5
     - 2,736
     - 85.2%
   * - TopMetal1
     - 71
     - 96.5%
   * - TopMetal2
     - 1
     - 97.3%

The gaps between obstructions are no routing channels and must not be used as
such. Metal2 to Metal5 obstructions reach to within 0.32 um of the outline
beside the pins. The SRAM halos (10 um in x, 20 um in y) and the soft blockages
between macros lie inside the block. The block asks for no halo outside its
outline. The chip's spacing to the outline follows the kit's rules, and no
chip-level spacing has been checked.

Views
-----

``make views`` builds every view from the final layout into build/views/, and
``make views-check`` reads each back once. Neither is committed: they are built
from the layout of the run being handed over. ``make views-check-bad`` repeats the
readback on a copy of the views whose functional constraints misspell a port,
and passes only if the readback fails and names the port. ``make
views-check-bad-shift`` does the same on a copy without the slow shift model,
and then on one whose slow shift model has a ``scan_in[5]`` setup 20 ps longer.
It passes only if the first readback names the missing model and the second
names ``scan_in[5]``. At commit 5eee4fb on the 1.0 layout it passed: the
readback failed with ``views missing: linsang_ceq_shift_slow_1p08V_125C.lib``,
and with the edited model read the setup slack of ``scan_in[5]`` as 39.7930 ns
against 39.8127 ns flat.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Read back by
   * - ``linsang_ceq.gds``
     - the final GDS, as the flow merged it
     - KLayout: top cell, layers with shapes, extent equal to the abstract's size
   * - ``linsang_ceq.lef``
     - abstract: signal pins with antenna figures, VDD and VSS pins,
       obstructions by layer
     - OpenROAD: technology LEF, the abstract and a die that places it once;
       pins against the netlist's ports and directions
   * - ``linsang_ceq.v``
     - flat netlist, without fill and decap cells
     - each timing session below
   * - ``linsang_ceq_<corner>.spef``
     - parasitics at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
     - one timing session for each mode and corner: every driver annotated
   * - ``linsang_ceq_func.sdc``, ``linsang_ceq_shift.sdc``
     - constraints of each mode, standing alone
     - the same sessions: no timer message, and worst setup and hold slack
       within 5 ps of sign-off's
   * - ``linsang_ceq_func_<corner>.lib``
     - timing model of the functional mode at each corner
     - the model in a wrapper against the flat netlist, port by port, within
       5 ps, on the functional data ports
   * - ``linsang_ceq_shift_<corner>.lib``
     - timing model of the shift mode at each corner
     - the same comparison in ``shift``, on the scan ports and the functional
       data ports

Parasitics are extracted from the final DEF with the kit's extraction rules
and per-cut via resistances, as sign-off extracts them. The slow corner scales
the capacitance by 1.12 and the fast corner by 0.88, with the resistance
unchanged, as sign-off does. In run r12 the three files equal sign-off's but for
the date line.

The constraints are the project's own for each mode, with the port budgets
written out. The project's constraints count the budgets from the mean clock
arrival through a helper of the sign-off installation, which the chip does not
have. The hand-off files instead name, for each clock, the register whose clock
arrival is nearest the mean at every corner, as ``-reference_pin`` of each port
delay, and list the means in a comment. Sign-off picks that register at each
corner separately, so port paths can differ from sign-off's by a few
picoseconds. The registers are named for the block as top: flat chip timing
with the block's netlist needs the instance path in front of each name.

The timing models are written one mode and corner in a session, from that
mode's constraints without ``set_driving_cell``, whose delay would otherwise
enter every arc. Their arcs are not derated. With the block's uncertainty and
5% derates applied at the chip, the functional models give the flat timing of
the functional data ports within 2.8 ps (run r12). The shift models and their
readback are described under Test. A model leaves out path exceptions with
``-through`` or ``-to``. In this block those are the clock-to-clock crossing
bounds, which lie between registers and enter no port arc. The reset ports have
setup arcs and no hold arcs in both kinds of model.

Readback in run r12, worst slack in ns against the sign-off of the same run:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Sign-off
     - Hold
     - Sign-off
   * - func
     - slow_1p08V_125C
     - +0.3015
     - +0.3015
     - +0.2713
     - +0.2713
   * - func
     - typ_1p20V_25C
     - +1.7858
     - +1.7861
     - +0.1496
     - +0.1496
   * - func
     - fast_1p32V_m40C
     - +2.2158
     - +2.2149
     - +0.0793
     - +0.0793
   * - shift
     - slow_1p08V_125C
     - +25.9155
     - +25.9139
     - +0.2713
     - +0.2713
   * - shift
     - typ_1p20V_25C
     - +26.9694
     - +26.9697
     - +0.1496
     - +0.1496
   * - shift
     - fast_1p32V_m40C
     - +27.5715
     - +27.5706
     - +0.0793
     - +0.0793

Sign-off's timing adds recovery, removal and clock-gating checks to setup and
hold. The chip's timing of the block must enable them too.

Spare cells
-----------

From release 1.1 the block holds groups of spare cells, so that a later fix
can be made in the metal layers alone. The spare cell script (flow/spares.tcl)
places them in the ECO stage after the saturation counts. The figures below
are those of that stage's report (spares.rpt in the ECO's reports) on the
release 1.1 layout, which also gives each group's centre.

.. list-table::
   :header-rows: 1

   * - Cell
     - In a group
     - In the block
   * - ``sg13g2_inv_1``
     - 2
     - 650
   * - ``sg13g2_buf_1``
     - 2
     - 650
   * - ``sg13g2_nand2_1``
     - 2
     - 650
   * - ``sg13g2_nor2_1``
     - 2
     - 650
   * - ``sg13g2_xor2_1``
     - 1
     - 325
   * - ``sg13g2_mux2_1``
     - 2
     - 650
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - 325
   * - ``sg13g2_tielo``
     - 4
     - 1,300
   * - ``sg13g2_tiehi``
     - 1
     - 325
   * - all
     - 17
     - 5,525 (66,634 um2)

Group ``spare_C_R`` belongs to the grid point at x = 99.36 + 100 C and
y = 122.15 + 100 R um, in block coordinates. Its cells sit at the free sites
nearest that point, all within 156 um (x plus y) and in half the groups within
32 um. The flip-flop needs the widest gap, so it is most often the farthest.
Points over a macro, its halo or the channel between the weight banks have no
group (50 of the 375).

.. list-table::
   :header-rows: 1

   * - Grid row R
     - y (um)
     - Columns C with a group
   * - 0
     - 122.15
     - 12 to 24
   * - 1 to 6
     - 222.15 to 722.15
     - 0 to 24
   * - 7
     - 822.15
     - 0 to 3, 21 to 24
   * - 8 to 13
     - 922.15 to 1422.15
     - 0 to 24
   * - 14
     - 1522.15
     - 21 to 24

Cells are named ``spare_C_R_KIND_N``, with KIND one of ``inv``, ``buf``,
``nand2``, ``nor2``, ``xor2``, ``mux2``, ``dff``, ``tielo`` and ``tiehi``, and N
counting from 0. Every input, the flip-flop's clock, scan enable and reset
among them, is on one of the group's four tie-low nets ``spare_C_R_low_N``,
with at most eight inputs a net. Outputs are open and the tie-high cell is
free. The flip-flop is held cleared, so its output is 0 and it is never
clocked. Every spare cell and tie net is marked dont_touch, so that timing
repair leaves them alone, and every spare cell is fixed in place.

A metal-only change uses the spares as follows. Release 1.2 was made this way
(make eco12-final).

1. The change is mapped onto the spare types by scripts/eco_spares.py
   (``make eco12-spares``). The registers that the new synthesis has and the
   old one lacks are the new flip-flops. Their logic is built from spare
   types and joins nets of the final layout whose drivers the script checks
   by cell type. Cells come from the groups nearest the logic they join:
   the flip-flops and read joins first, then the gates between them, placed
   to keep each connection short, and then improved by moves and swaps of
   like cells while the summed connection length falls. The script writes
   the patch and a report of every spare cell used (group, type and place),
   every net connected or disconnected, with its length, and every tie that
   gives way.
2. The patch is applied to the final database by flow/eco_metal.tcl
   (``make eco12-metal``). Each used input leaves its tie-low net for its new
   net, outputs join new nets, and an input held at 1 takes the group's
   tie-high cell. The dont_touch mark is cleared on the used cells and touched
   nets. Inputs that stay unused remain tied, and tie cells stay in place.
3. A flip-flop takes its clock from the nearest leaf net of the ungated base
   register tree with fewer than 8 sinks and no delay chain of the port
   registers, its reset from the nearest net of the ``rst_core_n`` tree with
   fewer than 8 loads, and its scan enable from the nearest net that already
   drives scan-enable pins and has fewer than 8 loads (never a net of the
   inverted ``scan_en`` tree, which would shift in the functional mode). It is
   stitched ahead of the nearest register of the nearest base chain of its
   clock that has room under the ceiling of 1,420, and the chain report is
   written anew.
4. The global route is made incremental. A net that lost a pin has its wires
   removed and is routed again, while a net that only gains pins keeps its
   wires and gets new branches. No antenna repair and no fill placement is
   run, since a diode or filler would be a new cell. The stage stops if a
   cell was added, removed, resized or moved, or if the route leaves a rule
   violation.
5. The final stage writes the DEF, netlist and GDS. The equivalence check
   compares the layout with the RTL of the change, and the change has its own
   sign-off, in which the base layers are frozen against the release it starts
   from and the TopMetal layers and their vias are frozen too.

Release 1.2 used 31 spare cells of six groups (spare report of the 1.2
stage, build/eco12/reports/0_spares.rpt), and 5,494 spare cells stay free.
Its four flip-flops joined chain 15, which now holds 1,412 of its ceiling of
1,420.

.. list-table::
   :header-rows: 1

   * - Group
     - Used
     - Left (tie-low cells aside)
   * - ``spare_21_14``
     - inv 1, mux2 1, nand2 1
     - buf 2, dff 1, inv 1, mux2 1, nand2 1, nor2 2, tiehi 1, xor2 1
   * - ``spare_22_13``
     - dff 1, inv 1, mux2 1, nand2 2, nor2 1
     - buf 2, inv 1, mux2 1, nor2 1, tiehi 1, xor2 1
   * - ``spare_22_14``
     - dff 1, mux2 2, nand2 2, nor2 2
     - buf 2, inv 2, tiehi 1, xor2 1
   * - ``spare_23_13``
     - dff 1, inv 1, mux2 1, nand2 2, nor2 1
     - buf 2, inv 1, mux2 1, nor2 1, tiehi 1, xor2 1
   * - ``spare_23_14``
     - dff 1, inv 1, mux2 2, nand2 2, nor2 1
     - buf 2, inv 1, nor2 1, tiehi 1, xor2 1
   * - ``spare_24_14``
     - inv 1, mux2 1
     - buf 2, dff 1, inv 1, mux2 1, nand2 2, nor2 2, tiehi 1, xor2 1

The other 319 groups are whole. Near the register file, group ``spare_22_14``
has no NAND2, NOR2 or MUX2 left and ``spare_23_14`` no NAND2 or MUX2, so a
later change at the read register takes those gates from the groups beside
them, about 100 um further away.

What was not checked
--------------------

- The chip's grid against the block's TopMetal2 pins, and the drop along the
  straps when they are fed at their ends.
- Any orientation of the block other than N, and spacing from the outline to
  the chip's own cells and wires.
- DRC and LVS of a chip that instantiates the abstract. The GDS was read for
  its top cell, layers and extent only. Its DRC and LVS are those of the
  block's sign-off (run r12), which takes the SRAM macros as the kit's black
  boxes and does not check metal density.
- Antenna rules across the block's edge. The abstract carries antenna figures
  for every signal pin, but no chip route has been checked against them.
- The reset ports, ``test_mode`` and ``scan_en`` in the model comparison of
  either mode, and the scan ports in that of the functional models (but for
  the one session at the slow corner described under Test).
- The shift models at a load other than the 20 fF of the constraints.
- Flat chip timing with the block's netlist under a chip's instance path.
- A metal-only change through groups of spare cells other than those that
  release 1.2 used.
