linsang-ceq integration guide
=============================

``linsang_ceq`` is delivered to the chip as a hard macro: a routed, flat block
with ten SRAM macros inside, in IHP SG13G2, laid out for 153.6 MHz.
This guide gives what the chip needs to place, power, clock, reset, test and
time it. The behaviour at the ports is in the interface specification, and the
design in the specification.

Release 1.4 is a new layout, synthesized and laid out from the RTL by ``make
final``. Its RTL changes how the pilot code reader takes the code macros from
the code generator's writes (specification, sections Pilot code and
correlators and Release 1.4). In the flow, the floorplan gives each filter
tile's region the logic that synthesis flattened out of the tile, and the
channel through the weight bank spine is 80 um wide. The ECO stage times the
routed wires with sign-off's parasitic model, repairs the scan enable tree and
gives the repair buffers after the macro outputs a stronger cell. The core
keeps release 1.3's size, because the chip's floorplan holds the block's
outline, and release 1.4's cells and macros fill it to 62.5% at the floorplan
in run r42 (specification, section Floorplan).

Release 1.4 is signed off. Run r42, ``make release`` in a clean clone at commit
72b37b6, synthesized the RTL, laid it out from an empty build folder and ran
the whole sign-off, which ended SIGNOFF PASS with 30 checks passed and four not
applicable (frozen, rebuilt, levels and record). On the same layout it passed
the project's own checks: the floorplan and scan check, the clock report, the
scan shift simulation of all 18 chains and the equivalence proof of the routed
netlist against the RTL. It then built the views, read them back against the
pending list of commit 1d9c549, and wrote the hold report, the skew schedule
table, the pin table and the layout picture. The delivered layout is the one
whose final DEF has the SHA-256
``1fe941084808d07656e2a59407c4695d6588ce3a2ea0ce481c5119cf950a7127``. Every
figure names the run that made it.

Sign-off's DRC ran the kit's 862 KLayout rules on the final GDS and found 0
violations. Its LVS compared 233,245 instances, 136,437 nets and 245 ports and
found 0 opens and 0 shorts, and its antenna check found 0 nets that break a
rule (run r42).

The pending list holds two items, both from run r42. The route stage's global
route ends 6,352 tracks over the adjusted capacity on 3,633 gcell edges, but no
edge runs out of tracks and detailed routing leaves 0 violations. The shift
timing models at the slow corner put two scan outputs later than flat timing
does (section Scan timing at the chip).

Release 1.3's layout and this guide as it stood for it are kept at tag v1.3,
and the flows, records and figures of releases 1.1 and 1.2 at commit e35c8c3.

Outline
-------

The block is a rectangle of 2604.96 x 1648.08 um (4,293,182 um2, run r42), with
its origin at the lower left corner of the outline. The abstract declares it as
``CLASS BLOCK`` with ``FOREIGN linsang_ceq 0 0``, so the GDS and the abstract
share that origin. The standard-cell core lies 30.24 um inside the outline on
every side, from (30.24, 30.24) to (2574.72, 1617.84) um (floorplan log, run
r42). The supply ring lies between 13.74 and 25.74 um from the outline. Release
1.3 had the same outline and core.

The readback of the views (run r42) places the block in orientation N only.
Other orientations have not been tried.

Pins
----

The signal pins lie on the outline, with 0.20 um along the edge and 0.72 um into
the block. North and south pins are on Metal2, east and west pins on Metal3. The
block routes signals on Metal1 to Metal5 and its grid up to TopMetal2. The spans
below are those of the pin centres in the final DEF of run r42.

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
     - y = 821.52 to 987.84
   * - south
     - ``clk_core``, ``rst_core_n``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out`` (40 pins)
     - Metal2
     - x = 1302.24 to 2573.76
   * - west
     - ``smp_*``, ``clk_smp``, ``rst_smp_n`` (52 pins)
     - Metal3
     - y = 268.80 to 735.00

The table below gives every pin group. It is generated from the final DEF by
``make pin-table`` (scripts/pin_table.py), which ``make release`` runs, and is
not edited by hand. The coordinate is x on the north and south edges and y on
the east and west edges. The table names in its first line the run and DEF that
it was generated from, the final DEF of run r42.

.. include:: integration_pins.rst

Power
-----

The block has one supply, VDD, and its ground, VSS, at 1.2 V typical. Its pins
are on TopMetal2 only, which is the kit's top metal. Each net has 23 pin shapes:
21 horizontal straps and the two horizontal segments of the supply ring
(final DEF, run r42).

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
     - 13.74 to 2591.22
   * - VSS
     - 21 straps
     - 2.2
     - 43.84 + 75.6 k, k = 0 to 20 (43.84 to 1555.84)
     - 13.74 to 2591.22
   * - VDD
     - ring, south and north
     - 5.0
     - 16.24 and 1631.84
     - 13.74 to 2591.22
   * - VSS
     - ring, south and north
     - 5.0
     - 23.24 and 1624.84
     - 20.74 to 2584.22

Inside the block, TopMetal1 straps (2.2 um at 75.6 um) cross the TopMetal2
straps and feed Metal1 rails, and Metal5 straps at 10 um carry the SRAM supplies
up to TopMetal1. These are obstructions in the abstract, not pins.

The abstract obstructs TopMetal2 across the block, so the chip grid can't cross
it. It must meet the straps at their ends, in the 13.74 um between
the outline and the end of each strap, on the west edge, the east edge or both,
at the y of each strap, or join the ring segments. The chip grid's layout has
not been drawn or checked against the block.

Static IR drop
~~~~~~~~~~~~~~

The specification allows a static drop of 3% on each rail (section Floorplan).
Sign-off measured the block's own drop at the typical corner on the workload
(92.75 mW), run r42:

.. list-table::
   :header-rows: 1

   * - Net
     - Drop
     - Share of the 3% limit
   * - VDD
     - 1.73 mV, 0.144%
     - 4.8%
   * - VSS
     - 1.78 mV, 0.148%
     - 4.9%

The power comes from the workload's activity in a simulation without cell
delays, so it leaves out glitch power.

Sign-off feeds each supply net over its block pins on their highest layer, and
the sign-off configuration names no other sources. Its figures therefore assume
that the chip holds every TopMetal2 pin shape at the supply. A chip grid that
feeds the straps only at their ends adds the drop along 2577 um of each strap,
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
     - south, x = 1302.24 um
     - 22,817
     - placed trunk, skew schedule (specification, section Clock structure and skew schedule)
   * - ``clk_smp``
     - 16.276 ns (61.44 MHz)
     - west, y = 516.60 um
     - 858
     - own tree, padded at the root
   * - ``clk_cfg``
     - 26.0417 ns (38.4 MHz)
     - north, x = 2317.92 um
     - 142
     - plain tree

The port positions are those of the final DEF and the register counts those of
the scan report, run r42. The 326 spare flip-flops are not clocked and are not
counted (section Spare cells).

The register port needs at least two clk_core edges in every clk_cfg period,
which the specified clocks give (design review, W4).

The chip's clock tree must allow for the block's insertion delay. The
specification requires every clk_core sink to be reached at most 3.0 ns after
the clock port at the slow corner, and the clk_core registers on port paths 2.5
to 3.0 ns after it. The insertion of a register is read as sign-off reads it,
midway between its early and late clock arrival with the 5% derates, on an
extraction with sign-off's rules, scaled to the slow corner as sign-off scales
it. ``make clock-report`` forms it the same way and checks both requirements.
On the release 1.4 layout (run r42) it passed all 12 requirements, with the
latest clk_core sink at 2.924 ns, the 104 port registers at 2.645 to 2.827 ns
(mean 2.723 ns), 0.496 ns of unscheduled skew, and clk_smp at a mean of
2.676 ns with 0.154 ns of skew. The figures below are sign-off's own, from its
timing of run r42 at the slow corner:

.. list-table::
   :header-rows: 1

   * - Clock and sinks
     - Slow corner
     - Source
   * - ``clk_core`` registers (22,817)
     - mean 2.547 ns, 2.331 to 2.923 ns. The latest is a correlator
       accumulator behind its clock gate
       (``u_filter_array.u_tap_corr.g_slice[5].u_slice.g_corr[9].corr_i[15]``).
     - sign-off's timing, run r42
   * - ``clk_smp`` registers (858)
     - mean 2.676 ns, 2.646 to 2.801 ns
     - sign-off's timing, run r42
   * - ``clk_cfg`` registers (142)
     - mean 0.707 ns, 0.704 to 0.712 ns
     - sign-off's timing, run r42

Sign-off's clocks check holds the port registers of every clock within its
port skew limit at every corner and in both modes, and it passed in run r42.
The table gives the largest distance of a port register's clock arrival from
the mean of its clock in ``func``. In ``shift`` the figures are the same and
the limit is 1.2 ns for every clock.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port registers
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
     - Limit in func
   * - ``clk_core``
     - 104
     - 0.279 ns
     - 0.187 ns
     - 0.141 ns
     - 0.5 ns
   * - ``clk_smp``
     - 52
     - 0.125 ns
     - 0.093 ns
     - 0.073 ns
     - 0.5 ns
   * - ``clk_cfg``
     - 84
     - 0.003 ns
     - 0.006 ns
     - 0.006 ns
     - 0.781 ns

The same check held the slew at every register clock pin to at most 78 ps at
the typical corner, under its limit of 150 ps (run r42).

The mean arrival at all rising-edge registers of each clock, at each corner,
from sign-off's timing in run r42:

.. list-table::
   :header-rows: 1

   * - Clock
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - ``clk_core``
     - 2.547 ns
     - 1.634 ns
     - 1.112 ns
   * - ``clk_smp``
     - 2.676 ns
     - 1.690 ns
     - 1.151 ns
   * - ``clk_cfg``
     - 0.707 ns
     - 0.449 ns
     - 0.298 ns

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
   * - ``rst_core_n`` into the register port's acknowledge path
     - clk_core reset to clk_cfg
     - asserted asynchronously, released through a clk_cfg reset synchronizer
       of its own (``u_regs.u_core_cfg_sync``)
   * - ``rst_smp_n`` into the FIFO's core side, the half-chip pairing and the
       pilot reader
     - clk_smp reset to clk_core
     - level through a two-stage clk_core synchronizer
       (``u_clk_rst.u_smp_level_sync``) that only ``rst_core_n`` resets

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
     - all clk_core logic but a pilot code write already sampled, which
       completes, the register file, the chip count, the saturation counts and
       the active weight set; the output FIFO empties, the default weight set
       is rewritten and ``PILOT_EN`` clears
     - the FIFO write side is flushed and drops samples; a register request
       waits and completes after the reset and the initialization
   * - ``rst_smp_n``
     - 100 ns
     - the clk_smp side, the FIFO's core side, the half-chip pairing and any
       partial chip; ``PILOT_EN`` clears and the code reader stops, but an
       arming write made during the reset takes effect when it ends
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

Every register but the spare flip-flops is on one of 18 chains, and each chain
holds registers of one clock only, so no chain needs a lockup latch. The
lengths are those of the scan report of run r42
(build/pnr/reports/scan_chains.rpt), 23,817 flip-flops in all, under the
specification's ceiling of 1,440 (section Test). The floorplan and scan check
(``make check-floorplan``) holds them to it, and it passed all 25,099 of its
checks on the placement of run r42.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops each
     - Ports
   * - 0 to 14
     - ``clk_core``
     - 1,427
     - ``scan_in[n]``, ``scan_out[n]``
   * - 15
     - ``clk_core``
     - 1,412
     - ``scan_in[15]``, ``scan_out[15]``
   * - 16
     - ``clk_smp``
     - 858
     - ``scan_in[16]``, ``scan_out[16]``
   * - 17
     - ``clk_cfg``
     - 142
     - ``scan_in[17]``, ``scan_out[17]``

In ``shift`` every port is budgeted 10 ns, input and output, against the clock
of its chain or interface. The worst shift setup slack at sign-off is
+25.552 ns (slow corner) and the worst hold slack +0.085 ns (fast corner), run
r42. The scan shift simulation (``make scan-shift``) ran 1,505 shift cycles at
40 ns through the 18 chains of the netlist written from the final DEF, and
every chain passed (run r42).

Scan timing at the chip
~~~~~~~~~~~~~~~~~~~~~~~

The chip times the block's shift paths either flat, with the netlist, the
parasitics and ``linsang_ceq_shift.sdc``, or with the shift timing model of
each corner, ``linsang_ceq_shift_<corner>.lib``. In the model every
``scan_in`` has a setup and a hold arc to the clock port of its chain, every
``scan_out`` a clock-to-output arc from it, and each clock its insertion delay
as ``max_clock_tree_path`` and ``min_clock_tree_path`` arcs. The functional
data ports keep their arcs too, because the tester holds and strobes them in
``shift`` as well. The model is written with ``test_mode`` and ``scan_en`` at
1 and has no arc from either, so the chip's shift constraints must hold both
at 1. The functional models are written with both at 0 and are not for
``shift``.

Each corner's model must be timed at its own corner, in a session or scene of
its own. With several corners loaded in one session, the model writer gives the
fast model the slow corner's clock-to-output delays, which would hide hold
misses at the chip, so the flow writes each model in a session of its own. As
with the functional models, the arcs are not derated, and the chip applies the
block's shift uncertainty (1.2 ns setup, 0.05 ns hold) and the 5% derates.

``make views-check`` reads the models back against flat timing of the block
(section Views). In run r42 every port figure of the functional models and of
the typical and fast shift models lay within 3 ps of flat timing. At the slow
corner the shift models put the latest arrival at ``scan_out[13]`` and
``scan_out[14]`` 7.3 and 8.9 ps later than flat timing, on the safe side, and
every other figure within 4 ps (signoff/pending, views_models).

Keep-outs
---------

The chip routes nothing over the block. The abstract obstructs the layers from
Metal1 to TopMetal2 over most of the outline. The abstract read back in run r42
measures 2604.960 x 1648.080 um and has 243 signal pins on Metal2 and Metal3,
obstructions on every layer from Metal1 to TopMetal2 and 23 TopMetal2 shapes
each for VDD and VSS. The obstructions' share of the outline was not measured.

The gaps between obstructions are no routing channels and must not be used as
such. The SRAM halos (10 um in x, 20 um in y) and the soft blockages between
macros lie inside the block. The block asks for no halo outside its outline.
The chip's spacing to the outline follows the kit's rules, and no chip-level
spacing has been checked.

Views
-----

``make views`` builds every view from the final layout into build/views/1.4/,
and ``make views-check`` reads each back once. Neither is committed: they are
built from the layout of the run being handed over. ``make views-check-bad``
repeats the readback on a copy of the views whose functional constraints
misspell a port, and passes only if the readback fails and names the port.
``make views-check-bad-shift`` does the same on a copy without the slow shift
model, and then on one whose slow shift model has a ``scan_in[5]`` setup 20 ps
longer. It passes only if the first readback names the missing model and the
second names ``scan_in[5]``. In run r42 the readback of the GDS, abstract,
netlist, parasitics and constraints passed, the timing of both modes at three
corners equalled the sign-off slack check's within 0.8 ps, and the models
missed only as the pending list says. On the same views
``make views-check-bad`` failed the readback on the misspelled port, and
``make views-check-bad-shift`` on the missing slow shift model and on the
longer ``scan_in[5]`` setup, as they must (run r42).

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
unchanged, as sign-off does.

The constraints are the project's own for each mode, with the port budgets
written out. The project's constraints count the budgets from the mean clock
arrival through a procedure of the sign-off installation, which the chip does not
have. The hand-off files instead name, for each clock, the register whose clock
arrival is nearest the mean at every corner, as ``-reference_pin`` of each port
delay, and list the means in a comment. Sign-off picks that register at each
corner separately, so port paths can differ from sign-off's by a few
picoseconds. The registers are named for the block as top: flat chip timing
with the block's netlist needs the instance path in front of each name.

The timing models are written one mode and corner in a session, from that
mode's constraints without ``set_driving_cell``, whose delay would otherwise
enter every arc. Their arcs are not derated. The chip applies the block's
uncertainty and 5% derates. A model leaves out path exceptions with
``-through`` or ``-to``. In this block those are the clock-to-clock crossing
bounds, which lie between registers and enter no port arc. The reset ports have
setup arcs and no hold arcs in both kinds of model.

Sign-off's worst slack in ns, from run r42's slack check, which the readback of
the views must reproduce within 5 ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow_1p08V_125C
     - +0.226
     - +0.277
   * - func
     - typ_1p20V_25C
     - +1.713
     - +0.156
   * - func
     - fast_1p32V_m40C
     - +2.408
     - +0.085
   * - shift
     - slow_1p08V_125C
     - +25.552
     - +0.277
   * - shift
     - typ_1p20V_25C
     - +26.797
     - +0.156
   * - shift
     - fast_1p32V_m40C
     - +27.502
     - +0.085

Sign-off's timing adds recovery, removal and clock-gating checks to setup and
hold. The chip's timing of the block must enable them too.

Spare cells
-----------

The block holds groups of spare cells, so that a later fix can be made in the
metal layers alone. The clock tree stage places them after the tree and its
timing repair (flow/spares.tcl) and writes the spare report,
build/pnr/reports/spares.rpt, with the grid, the keep-outs, the cells by type
and each group's centre and farthest cell. The figures below are those of the
spare report of run r42.

.. list-table::
   :header-rows: 1

   * - Cell
     - In a group
     - In the block
   * - ``sg13g2_inv_1``
     - 2
     - 652
   * - ``sg13g2_buf_1``
     - 2
     - 652
   * - ``sg13g2_nand2_1``
     - 2
     - 652
   * - ``sg13g2_nor2_1``
     - 2
     - 652
   * - ``sg13g2_xor2_1``
     - 1
     - 326
   * - ``sg13g2_mux2_1``
     - 2
     - 652
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - 326
   * - ``sg13g2_tielo``
     - 4
     - 1,304
   * - ``sg13g2_tiehi``
     - 1
     - 326
   * - all
     - 17
     - 5,542 (66,839 um2)

Group ``spare_C_R`` belongs to the grid point at x = 102.48 + 100 C and
y = 124.04 + 100 R um, in block coordinates. Its cells sit at the free sites
nearest that point, all within 148.9 um (x plus y) and in half the groups within
29.4 um. The flip-flop needs the widest gap, so it is most often the farthest
(in 210 of the 326 groups). Points over a macro or its halo have no group (49
of the 375). The point of column 12 in row 7 lies in the 80 um channel through
the weight bank spine and has a group.

.. list-table::
   :header-rows: 1

   * - Grid row R
     - y (um)
     - Columns C with a group
   * - 0
     - 124.04
     - 12 to 24
   * - 1 to 6
     - 224.04 to 724.04
     - 0 to 24
   * - 7
     - 824.04
     - 0 to 3, 12, 21 to 24
   * - 8 to 13
     - 924.04 to 1424.04
     - 0 to 24
   * - 14
     - 1524.04
     - 21 to 24

Cells are named ``spare_C_R_KIND_N``, with KIND one of ``inv``, ``buf``,
``nand2``, ``nor2``, ``xor2``, ``mux2``, ``dff``, ``tielo`` and ``tiehi``, and N
counting from 0. Every input, the flip-flop's clock, scan enable and reset
among them, is on one of the group's four tie-low nets ``spare_C_R_low_N``,
with at most eight inputs a net. Outputs are open and the tie-high cell is
free. The flip-flop is held cleared, so its output is 0 and it is never
clocked. Every spare cell and tie net is marked dont_touch, so that timing
repair leaves them alone, and every spare cell is fixed in place. In the final
DEF of run r42 every one of the 5,542 spare cells is fixed, each of the 1,304
tie-low nets joins only its own group's cells, and no spare cell is on any
other net, so all of them are free.

A metal-only change maps its logic onto the spare types and takes the cells
from the groups nearest the nets that it joins. Each used input leaves its
tie-low net for its new net, and inputs that stay unused remain tied. An input
held at 1 is best taken from a spare inverter whose input stays tied low,
because a tie-high cell that gains its first connection counts as an added cell
in the frozen comparison. A new flip-flop takes its clock from a leaf of the
ungated base register tree, its reset from the ``rst_core_n`` tree and its
scan enable from a net that already drives scan-enable pins, and is stitched
into a chain of its clock that has room under the ceiling of 1,440. In run r42
every clk_core chain has room for 13 to 28 flip-flops. Only the changed nets
are routed again, incrementally and without antenna repair or fill, so that no
cell is added, removed, resized or moved and TopMetal1, TopMetal2 and their
vias stay as they are. The change is proved equal to its RTL and has its own
sign-off, with the base layers frozen against
the release that it starts from. Release 1.2 was made this way on the 1.1
layout. Its scripts, spare report and records are kept at commit e35c8c3, and
the release at tag v1.2. No metal-only change has been made on the 1.3 or 1.4
layout.

What was not checked
--------------------

- The chip's grid against the block's TopMetal2 pins, and the drop along the
  straps when they are fed at their ends.
- Any orientation of the block other than N, and spacing from the outline to
  the chip's own cells and wires.
- DRC and LVS of a chip that instantiates the abstract. Sign-off's DRC and LVS
  of the block take the SRAM macros as the kit's black boxes, and its DRC does
  not check metal density.
- Antenna rules across the block's edge. The abstract carries antenna figures
  for every signal pin, but no chip route has been checked against them.
- The reset ports, ``test_mode`` and ``scan_en`` in the model comparison of
  either mode, and the scan ports in that of the functional models.
- The shift models at a load other than the 20 fF of the constraints.
- Flat chip timing with the block's netlist under a chip's instance path.
- A metal-only change on the 1.4 layout.
