Clock report in sign-off's reading
==================================

On the final layout of run r05 the project's clock report put the port register
``u_out_stage.read_ptr[3]`` at 2.822 ns of clk_core insertion, and sign-off's
clocks check put it at 3.005 ns. The requirements state the insertion targets at
the slow corner with OCV, which is the reading of sign-off. This run reads
sign-off's scripts and logs to find how that figure is formed, and reworks the
clock report to form it the same way. The layout is r05's: the final DEF has
SHA-256 ``bd8a3c5c22e7f983...``.

How sign-off forms the figure
-----------------------------

From ``signoff run signoff/linsang_ceq.toml --only clocks -j 4 --out
build/signoff/clocks`` (22 of 22 items passed, 746 s), whose scripts, command
lines and logs lie under that folder:

- The layout is read from the final DEF with the platform's technology and cell
  LEF and the kit's SRAM LEF, and written back as a database.
- One extraction is made in OpenROAD with the kit's OpenRCX rules (the same file
  as the platform's ``IHP_rcx_patterns.rules``), process corner model 0, the
  default coupling threshold of 0.1 fF, and the cut resistances of the technology
  LEF (Cont 22, Via1 to Via4 20, TopVia1 4 and TopVia2 2.2 ohm per cut).
- The three corners' SPEF files are that one extraction with a different
  capacitance unit: ``*C_UNIT 1.12 PF`` at slow, ``1 PF`` at typical and
  ``0.88 PF`` at fast. Every ground and coupling capacitance is scaled, and
  resistance is left at nominal.
- Each mode and corner is timed in its own OpenROAD session: the slow Liberty of
  the platform's copy of the standard cells (revision 0.1.3, where the flow reads
  the kit's 0.1.4), the SRAM Liberty, the SPEF, the committed SDC with
  ``clock_tree_built`` set, every clock propagated and on-chip-variation analysis,
  then the SPEF once more. The derates are the SDC's own, ``set_timing_derate
  -early 0.95`` and ``-late 1.05`` on cells and nets, clock and data paths alike.
  Nothing is done to the slews beyond the SDC's driving cells.
- The figure at a register clock pin is the latency of its active edge at that
  corner, midway between the least early arrival and the greatest late arrival,
  from the SDC helper's arrival procedure. It is not the late arrival alone:
  at ``u_out_stage.read_ptr[3]`` the late arrival is 3.156 ns and the early one
  2.855 ns. Macros and clock gates are no sinks of this reading, and the port
  check judges port registers against the mean over all registers of the clock
  (2.666 ns for clk_core at slow).

.. code-block:: text

   port_skew/func/slow_1p08V_125C/clk_core  pass  0.33958 ns (at most 0.5),
       u_out_stage.read_ptr[3]$_DFFE_PN0P_/CLK at 3.005, mean 2.666; 0 of 105 port registers over
   sink  clk_core  u_out_stage.read_ptr[3]$_DFFE_PN0P_/CLK  3.005330

The old clock report used the same derates and the same midway arrival, so the
difference lies in the extraction. At ``u_out_stage.read_ptr[3]``:

.. list-table::
   :header-rows: 1

   * - Reading (slow corner, 5% derates)
     - Early (ns)
     - Late (ns)
     - Insertion (ns)
   * - the flow's own extraction, nominal (old clock report)
     - 2.650
     - 2.993
     - 2.822
   * - the flow's own extraction, capacitance x 1.12
     - 2.738
     - 3.090
     - 2.914
   * - OpenRCX, nominal (sign-off's typical SPEF)
     - 2.728
     - 3.083
     - 2.905
   * - OpenRCX, capacitance x 1.12, kit Liberty
     - 2.823
     - 3.187
     - 3.005
   * - OpenRCX, capacitance x 1.12, platform Liberty (new clock report)
     - 2.855
     - 3.156
     - 3.006
   * - sign-off
     -
     -
     - 3.005

About 100 ps come from the 12% capacitance scaling and about 85 ps from the
extraction engine. With the same rules and scaling, the router's own extraction
puts the clock arrivals 0.09 ns earlier on average, and up to 0.13 ns earlier,
than OpenRCX. Its total resistance is about a quarter of OpenRCX's (about a
half with its LEF-resistance option, which still read 2.852 ns). The platform's
Liberty revision makes the early arrivals 14 to 42 ps later and the late ones
13 to 37 ps earlier than the kit's, and moves the midway reading by at most
3 ps.

Change
------

``scripts/clock_extract.tcl`` makes the report's own extraction in OpenROAD from
the final DEF: the same rules and model, ``adjust_rc`` with 1.12 on ground and
coupling capacitance and 1.0 on resistance, written to
``build/clock/slow_1p08V_125C.spef``. Its totals are exactly 1.12 times the
capacitance of sign-off's nominal extraction, with equal resistance.
``scripts/clock_report.tcl`` times the final database on that SPEF, after the
SDC, with the platform's standard-cell Liberty, and fails when a net is left
without parasitics. It reads every clk_core sink from the tree (22,583, checked
against the timer's count of clk_core register clock pins) and clk_smp (858),
takes the midway arrival, and writes ``build/clock/skew_schedule.rst`` and a list
of every sink with its group, clock gate, early, late and midway arrival
(``build/clock/clock_sinks.tsv``). Each SRAM clock pin and each accumulator
clock gate's group is judged against its planned offset, beside the mean of each
kind. The base registers' budget and the spreads of the groups are plan rows
that do not fail the report, and the exit status follows the requirement rows.
``make clock-report`` stays the entry point, and ``make skew-schedule`` copies
the table to the documents.

The reading now agrees with sign-off's at every one of the 23,431 register
clock pins that both read (clk_core and clk_smp), within -0.5 to +0.9 ps:

.. list-table::
   :header-rows: 1

   * - Sink
     - Group
     - Clock report (ns)
     - Sign-off (ns)
   * - ``u_out_stage.read_ptr[3]``
     - port register
     - 3.0057
     - 3.0053
   * - ``u_out_stage.fifo_count[3]``
     - port register
     - 2.9776
     - 2.9771
   * - ``u_nlms.u_cmul.high_ii[3]``
     - port register
     - 2.9349
     - 2.9351
   * - ``u_filter_array.u_tap_corr.g_slice[4].u_slice.g_corr[0].corr_q[17]``
     - correlator accumulator
     - 3.0389
     - 3.0392
   * - ``u_filter_array.g_tile[3].u_tile.u_cmac.acc_q[19]``
     - CMAC accumulator
     - 2.8985
     - 2.8982
   * - ``u_filter_array.g_tile[5].u_tile.u_cmac.product_qi[16]``
     - base register, earliest
     - 2.4885
     - 2.4883
   * - ``u_smp_fifo.port_data[24]``
     - clk_smp port register
     - 2.7343
     - 2.7337

The mean over all clk_core registers is 2.6659 ns against sign-off's 2.6658 ns.
The SRAM clock pins are not among sign-off's sinks, so their reading was not
compared.

Before and after
----------------

Run r05's final layout, slow corner. The old reading is the flow's own
extraction at nominal capacitance; the new one is sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or plan
     - Old reading
     - New reading
   * - latest clk_core sink (22,583)
     - at most 3.0 ns
     - 2.834 ns
     - 3.039 ns, FAIL
   * - port registers (105)
     - 2.5 to 3.0 ns
     - mean 2.712, 2.611 to 2.822 ns
     - mean 2.890, 2.782 to 3.006 ns, FAIL
   * - base registers (16,733), plan budget
     - mean 2.45, 2.15 to 2.75 ns
     - mean 2.428, 2.336 to 2.822 ns
     - mean 2.602, 2.489 to 3.006 ns
   * - unscheduled skew
     - at most 0.6 ns
     - 0.486 ns
     - 0.517 ns
   * - SRAM clock pins (10), mean offset
     - -0.70 +/-0.15 ns
     - -0.749 ns
     - -0.824 ns
   * - SRAM clock pins, each from plan
     - within 0.15 ns
     - -0.074 to -0.034 ns
     - -0.139 to -0.108 ns
   * - SRAM clock pins, spread (plan)
     - +/-0.10 ns
     - -0.025 to +0.015 ns
     - -0.015 to +0.017 ns
   * - correlator accumulators (5,376), mean offset
     - +0.25 +/-0.15 ns
     - +0.258 ns
     - +0.247 ns
   * - correlator gate groups (128), each from plan
     - within 0.15 ns
     - -0.064 to +0.096 ns
     - -0.095 to +0.117 ns
   * - correlator accumulators, spread (plan)
     - +/-0.15 ns
     - -0.132 to +0.148 ns
     - -0.141 to +0.189 ns, over plan
   * - CMAC accumulators (464), mean offset
     - +0.25 +/-0.15 ns
     - +0.239 ns
     - +0.228 ns
   * - CMAC gate groups (8), each from plan
     - within 0.15 ns
     - -0.054 to +0.035 ns
     - -0.063 to +0.030 ns
   * - CMAC accumulators, spread (plan)
     - +/-0.15 ns
     - -0.090 to +0.062 ns
     - -0.065 to +0.068 ns
   * - clk_smp (858), mean and skew
     - 2.7 +/-0.15 ns, at most 0.6 ns
     - 2.722 ns, 0.032 ns
     - 2.751 ns, 0.036 ns
   * - hold buffers (2,442)
     - under 2% of cell area
     - 0.80%
     - 0.80%

The new report (``make clock-report THREADS=4``, 10 s after an extraction of about a minute),
with runs of spaces shortened:

.. code-block:: text

   clk_core sinks (22583)  <= 3.00  latest 3.039 at u_tap_corr.g_slice[4].g_corr[0].corr_q[17]$_DFF_PN0_/CLK FAIL
   port registers (105)  2.50 to 3.00  mean 2.890, 2.782 to 3.006, latest u_out_stage.read_ptr[3]$_DFFE_PN0P_ FAIL
   unscheduled skew, base registers  <= 0.60  0.517  pass
   base registers (16733), plan budget  2.45, 2.15 to 2.75  mean 2.602, 2.489 to 3.006  over plan
   clock report: 2 of 12 requirements FAIL, listed as open in signoff/pending

Nine clk_core sinks are over 3.0 ns. Eight are correlator accumulators behind
``u_filter_array.u_tap_corr.g_slice[4].u_slice.g_corr[0].u_acc_gate`` (3.020 to
3.039 ns, group mean 2.969 ns), and one is ``u_out_stage.read_ptr[3]`` (3.006 ns,
no clock gate above it). The next latest correlator groups are
``g_slice[4].g_corr[10]`` (2.979 ns), ``g_slice[1].g_corr[13]`` (2.965 ns) and
``g_slice[4].g_corr[3]`` (2.964 ns). Among the base registers the latest lie
under no clock gate in the output stage (``u_out_stage.fifo_count[3]``,
``chip_i[8]``, 2.977 to 2.978 ns), then behind ``u_nlms.u_cmul.u_partial_gate``
(2.935 ns), the line gate of filter tile 3 (2.923 ns) and the lane gate of NLMS
snapshot lane 6 (2.914 ns). The SRAM clock pins sit 108 to 139 ps earlier than
planned because the base mean rose by 0.174 ns while their branch rose by
0.099 ns.

Checks seen to fail
-------------------

The report was run on bad inputs: a missing database and an extraction without
the clock net of ``u_out_stage.read_ptr[3]`` (exit 2, "1 nets without and 0
with partial parasitics"); only one SRAM's Liberty (exit 2, the tree reaches
22,583 sinks and the timer 22,577); no accumulator gate found (exit 2, "no sinks
found for the correlator group"); the r05 misses with no pending row (exit 1);
and, in a copy with both limits at 3.1 ns, every requirement met while the
pending row is still there (exit 1, and exit 0 without it, with the base budget
and the correlator spread over plan).

Open and not checked
--------------------

- The every-sink and port-register requirements fail in sign-off's reading
  (3.039 and 3.006 ns). signoff/pending still describes the old reading.
- The correlator accumulators' spread, 0.189 ns over their mean, exceeds the
  plan's 0.15 ns, and the base registers exceed their 2.75 ns budget. Both are
  plan rows.
- The flow's timing repair reads the router's own extraction and the kit's
  Liberty revision, the old reading, which puts the clock arrivals 0.165 ns
  earlier on average than sign-off (0.011 to 0.224 ns by sink). Only the clock
  report was changed.
- Only mode func at the slow corner is read. The derates are taken from the SDC
  as sign-off takes them, and are not checked by the report.
- The specification's and the README's clock figures are still those of the old
  reading.
- Changing the clock report's command line in the tool layer's make include
  starts every layout stage again, since that file is an input of each. The
  rebuild here gave a final DEF equal to r05's, byte for byte.
