Hold report on the final layout
===============================

Run r10 generated doc/hold_report.rst with ``make hold-report`` on run r05's final
layout. The sign-off folder was made first with
``signoff run signoff/linsang_ceq.toml --only slack -j 4 --out build/signoff/slack``
(slack check PASS, 39 of 39 items, 418 s). That run extracts its own parasitics, and
the hold path sessions read its fast-corner SPEF.

Changing the tool layer's make include changes an input of every layout stage, so
the first ``make hold-report`` rebuilt synthesis to the final stage. The rebuilt
6_final.def and 5_final.odb have the same SHA-256 as r05's, so the report describes
r05's layout.

Sign-off hold, worst slack in ns (TNS 0 and no violating endpoint in every row):

.. code-block:: text

   mode   corner    hold      endpoints   worst path
   func   slow     +0.2599    48,247      u_out_stage.g_entry[11].entry_value[21] to entry_value[6]/SCD
   func   typical  +0.1479    48,247      same path
   func   fast     +0.0789    48,247      same path
   shift  slow     +0.2599    47,409      same path
   shift  typical  +0.1479    47,409      same path
   shift  fast     +0.0789    47,409      same path

Hold cells in the final layout, by the stage that inserted or sized them:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Area (um2)
     - Share
   * - placement (setup repair)
     - 16
     - 230
     - 0.009 %
   * - clock tree
     - 528
     - 6,545
     - 0.260 %
   * - route
     - 1,684
     - 12,826
     - 0.509 %
   * - ECO
     - 322
     - 2,337
     - 0.093 %
   * - total
     - 2,550
     - 21,938
     - 0.87 % of 2,520,283 um2

The report counts a hold cell as a standard cell on a signal net that is either
named hold<N> by the timing repair or has a delay-cell master. This adds 108 port
and repair buffers that the hold repair sized into delay cells. The clock report
counts hold<N> names only (2,442 cells, 20,223 um2, 0.80 %), so its share is
0.07 points lower. The two figures differ only in that rule, and both are under the
requirement's 2 %. The 177 delay cells of the clock tree drive clock nets and are
counted by neither. The setup repair of the placement, clock tree and route
stages also inserts hold buffers (10, 9 and 29 by the stage logs). The tables count them under
their stage.

Hold beside the scheduled groups, at the fast corner in func (shift gives the
same figures, except that no SRAM input has a hold check there):

.. code-block:: text

   paths                        endpoints  worst    with hold cells  estimated before repair
   into the SRAM inputs           838     +0.2106       310          -0.0560, 49 under 0
   out of the SRAM outputs        512     +1.3294         0          +1.3294
   into correlator, data        5,376     +0.1017     2,776          -0.0237, 21 under 0
   into CMAC, data                464     +0.1265        25          +0.0869

By the worst hold path through each cell in func, 409 hold cells serve the SRAM
inputs, 1,169 the correlator accumulator inputs and 30 the CMAC accumulator
inputs (5 of these on scan paths). In shift, 408 cells have no hold check because the macros are disabled.
The paths out of the early macros keep more than 1.3 ns and carry no hold cell,
because the macros' access time covers the early clock. Only 6 scan endpoints
enter a loop group from outside it (5 from scan input ports, 1 from the CMAC
group).

Measured and estimated: the slacks and the delay of the hold cells' own arcs on
each path were measured in timing sessions on the final database with sign-off's
extraction, the Liberty views that sign-off reads and each mode's constraints. The
slack before repair is only estimated, as the slack less that delay. The wires, the
sizing done for hold and the sharing of a cell by several endpoints are taken as
they are in the final layout. The clock tree database before its hold repair was
not reproduced, because the stage repairs setup and hold in one session and keeps no
database in between.

The generator stops on bad input. With the sign-off folder's shift typical corner
removed it printed ``hold report: .../timing/shift/typ_1p20V_25C/sta.tsv not found``
and exited 1. With one line of a path report garbled it printed ``...hold.rpt: path
from u_clk_rst.u_core_flush_sync.stage2$_DFF_PN0_: line '   garbled line here' does
not parse`` and exited 1. With a sign-off folder that does not exist, the fast-corner
timing session stopped and make failed.

Not covered: the group paths were timed at the fast corner only. Paths out of the
late groups, where the schedule eases hold, were not measured. TNS and the count of
violating endpoints come from the per-endpoint slacks that sign-off writes beside
its path reports, because its report.json gives only the worst slack.
