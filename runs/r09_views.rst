Hard-macro views of the final layout
====================================

Run r09: ``make views``, ``make views-check`` and ``make views-check-bad`` on the
final layout of run r05 (6_final.def SHA-256 bd8a3c5c22e7f983..., the stages
kept by the stage runner, none rerun). Building the views takes under two
minutes in sessions of one thread each, three at a time, and the readback about
3 minutes. The readback passes.

What ``make views`` built in build/views/:

.. list-table::
   :header-rows: 1

   * - View
     - Built by
     - Figures
   * - ``linsang_ceq.gds``
     - copy of the final GDS
     - 178 MB, 483 cells
   * - ``linsang_ceq.lef``
     - ``write_abstract_lef`` on the final database (flow/views.tcl)
     - 2598.72 x 1644.30 um, 243 signal pins, VDD and VSS with 23 TopMetal2
       shapes each, obstructions on Metal1 to TopMetal2
   * - ``linsang_ceq.v``
     - ``write_verilog`` without the cells that have no signal pin
     - 243 ports
   * - ``linsang_ceq_<corner>.spef``
     - OpenROAD's extraction of the final DEF (flow/views_spef.tcl)
     - 129,228 nets; capacitance x1.12 slow, x1.00 typical, x0.88 fast
   * - ``linsang_ceq_func.sdc``, ``linsang_ceq_shift.sdc``
     - the project's constraints with the reference registers written out
       (flow/views_sdc.tcl)
     - one reference register for each clock, chosen over all three corners
   * - ``linsang_ceq_func_<corner>.lib``
     - ``write_timing_model``, one corner a session (flow/views_model.tcl)
     - 245 pins, 166 setup and 161 hold arcs at each corner

The abstract had its VDD and VSS pins from the first build, since the final
database carries the grid's TopMetal2 pins. flow/views.tcl stops if either is
missing from the database or from the written abstract.

The router's own extraction was tried first for the parasitics, with the kit's
rules file and sign-off's per-cut via resistances. It read 2.6% more total
capacitance than sign-off's extraction of the same layout (median 3.5% per net,
up to 27%), so the views take OpenROAD's extraction of the DEF, which sign-off
runs. Its three files equal the SPEF files of a sign-off run
``signoff run signoff/linsang_ceq.toml --only parasitics --out build/signoff/par``
on the same layout byte for byte, but for the date line. That run showed how
sign-off extracts: one extraction at the nominal rules, then the SPEF's
``*C_UNIT`` line set to 1.12 PF at the slow corner and 0.88 PF at the fast one.

How each view was read back (``make views-check``):

.. code-block:: text

   netlist linsang_ceq: 243 ports
   lef   linsang_ceq 2598.720 x 1644.300 um, 243 signal pins on Metal2 Metal3, obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
   lef   VDD POWER on TopMetal2, 23 shapes
   lef   VSS GROUND on TopMetal2, 23 shapes
   lef   the 243 signal pins are the netlist's 243 ports, with the same directions
   gds   top cell linsang_ceq, 483 cells, 36 layers with shapes, extent (0.000 0.000) to (2598.720 1644.300) um
   model slow_1p08V_125C  earliest output arrival  largest difference -0.0031 ns (chip_q[1])
   model slow_1p08V_125C  in  smp_valid      max  flat   17.3016  model   17.3022
   model slow_1p08V_125C  out chip_valid     min  flat    3.6278  model    3.6278
   model slow_1p08V_125C  398 port figures compared
   views check: pass

- The abstract is read by OpenROAD with the technology LEF and a die that
  places it once. Its pins match the netlist's ports and directions, and both
  supply pins are present on TopMetal2.
- The GDS is read by KLayout. It has the one top cell ``linsang_ceq``, and its
  extent equals the abstract's size.
- The netlist, each corner's SPEF and each mode's SDC are read by OpenSTA in a
  fresh session for each of the six pairs, with the cells' and macros' Liberty,
  recovery, removal and clock-gating checks on. Every driver is annotated, and
  the sessions print no warning. Any timer message fails the check.
- Each timing model is read in a wrapper and timed against the flat netlist
  with the same clocks, uncertainty, derates, case analysis and load, and zero
  port delays. Every functional data port is compared (199 ports, setup and hold
  slack of each input, latest and earliest arrival at each output). The largest
  difference is 3.1 ps (slow), 2.5 ps (typical) and 1.3 ps (fast), within the
  5 ps allowed.

Worst slack, ns, readback against the sign-off of run r05 (the readback's
figures to 6 decimals, sign-off's from the parasitics run above, which repeats
r05's):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Sign-off
     - Difference
     - Hold
     - Sign-off
     - Difference
   * - func
     - slow_1p08V_125C
     - +0.254698
     - +0.254698
     - 0
     - +0.259871
     - +0.259871
     - 0
   * - func
     - typ_1p20V_25C
     - +1.684717
     - +1.684305
     - +0.4 ps
     - +0.147948
     - +0.147948
     - 0
   * - func
     - fast_1p32V_m40C
     - +2.182822
     - +2.180817
     - +2.0 ps
     - +0.078923
     - +0.078923
     - 0
   * - shift
     - slow_1p08V_125C
     - +25.609650
     - +25.608626
     - +1.0 ps
     - +0.259915
     - +0.259915
     - 0
   * - shift
     - typ_1p20V_25C
     - +26.841684
     - +26.842097
     - -0.4 ps
     - +0.147925
     - +0.147925
     - 0
   * - shift
     - fast_1p32V_m40C
     - +27.521141
     - +27.523148
     - -2.0 ps
     - +0.078931
     - +0.078931
     - 0

Hold equals sign-off's everywhere, and setup at the slow corner of ``func``.
The setup differences come from the reference registers. Sign-off's helper
picks the register nearest the mean arrival at each corner in its own session,
while the hand-off constraints name one register for each clock, nearest the
mean at all three corners (``u_wbank2.rdata[12]`` for clk_core,
``u_smp_fifo.g_entry[6].stored[3]`` for clk_smp, ``u_regs.cfg_rdata[14]`` for
clk_cfg). With the three registers that the helper picked at the fast corner
put into the same hand-off file, an OpenROAD session on sign-off's database
read +2.180817 ns, sign-off's figure exactly. With the hand-off file as built,
the same session read +2.182822 ns, the readback's figure, so the netlist and
the timer add nothing.

The check fails on a bad input. ``make views-check-bad`` copies the views with
``get_ports chip_ready`` misspelled as ``chip_redy`` in the functional
constraints. The slack stays within tolerance, but the timer's messages fail
the check:

.. code-block:: text

   FAIL  timing func slow_1p08V_125C: Warning 366: linsang_ceq_func.sdc line 46, port 'chip_redy' not found.
   FAIL  timing func slow_1p08V_125C: Warning 366: linsang_ceq_func.sdc line 47, port 'chip_redy' not found.
   ...
   views check: FAIL (6)

Notes and what went unchecked:

- The timing model step warns that ``write_timing_model`` leaves out path
  exceptions with ``-through`` or ``-to``. Here they are the clock-to-clock
  bounds of the crossings, between registers, and the model comparison shows
  no effect on the port arcs. The reset ports, ``test_mode``, ``scan_en`` and
  the scan ports are not in that comparison.
- Only functional timing models are built. Scan timing at the chip needs the
  netlist, parasitics and shift constraints.
- The reference table of sign-off's slack in scripts/views_check.py holds run
  r05's figures, as the run record gives them (four decimals for ``func``,
  three for ``shift`` setup). It must be updated with the release run.
- The abstract was read with the block in orientation N only, and not
  instantiated in a chip floorplan, routed to or checked by DRC or LVS there.
- The chip grid's connection to the TopMetal2 pins and the drop along the
  straps when fed at their ends were not analysed.
