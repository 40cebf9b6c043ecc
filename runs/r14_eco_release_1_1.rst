ECO of release 1.1
==================

Run r14 puts the saturation counts and the new revision field of release 1.1
into the final layout of release 1.0 by ECO. The start is the final database
that ``make base-layout`` rebuilds from the files of commit f5542a1; its own
make found every stage up to date against a finished build of the same flow
files. ``make final`` then runs the four ECO stages on eight threads, and the
sign-off subset ran with ``--only
frozen,equiv,placement,routing,antenna,slack,clocks,electrical``.

Change
------

The patch compares the 1.1 synthesis with the 1.0 synthesis and the 1.0 layout
netlist. It finds 65 registers new in 1.1 and none dropped: the flag
``u_out_stage.clip_set`` and the four counts ``u_regs.g_clip_count[cs].count``.
Their fan-in is copied from the 1.1 synthesis back to 1.0 registers
(``shifted_part``, ``shifted_info[2]``, ``shifted_valid``, ``scaled_cs``,
``cmd_addr``, ``state``, ``cmd_write``). The read join ORs the selected count
into bits 0 to 15 of the read register's old input for addresses 0x18 to 0x1B,
and changes bits 8 and 9 at address 0. Its decode includes the state, so that the
read register's next state matches the RTL in the weight state too.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
   * - scan flip-flops (``sg13g2_sdfrbpq_1``), 64 count bits and the flag
     - 65
   * - gates copied from the 1.1 synthesis
     - 319
   * - read join (16 ``sg13g2_mux4_1``, 16 ``sg13g2_a21o_1``, decode, select buffers)
     - 48
   * - leaf buffers (``sg13g2_buf_16``) splitting nine ungated leaves
     - 9
   * - repair buffers
     - 23
   * - fill cells removed for the new cells (not counted by [frozen])
     - 831

Sixteen read register D pins moved to the join. Each new register went into a
clk_core chain between two base-group neighbours: chains 4, 7 to 12 take nine
each and chain 5 two, so chains 4 and 7 to 12 hold 1,420, the ceiling. Scan
enable and reset come from the nearest 1.0 net with room (at most 150 um and
92 um away). Each new cell, change and reconnected net is listed in
``0_patch.rpt``, ``1_apply_changes.rpt``, ``1_apply_fill.rpt``,
``2_repair_changes.rpt`` and ``2_repair_fill.rpt`` in the ECO's reports folder.

Placement trials
----------------

The register file's rows have few free sites (13% within 100 um of the read
register), and the counts' carry runs through about 14 gates. Each trial below
was routed and repaired; the slack is the flow's own at the slow corner unless
sign-off is named.

.. list-table::
   :header-rows: 1

   * - Placement of the counts
     - Result
   * - pulled beside the read register, legalized into free sites
     - cells up to 532 um from their place, -2.12 ns
   * - nearest windows with room, 700 um south of the read register
     - router 6,380 violations after the last iteration, stopped
   * - beside the output stage, all four counts in one window
     - router clean, -0.34 ns, 1.0 hold paths -0.11 ns from two leaf splits on one parent
   * - beside the output stage, windows of four times each count's area
     - sign-off -0.687 ns, clock slew 196 ps (limit 150), one 1.0 pin at 320 fF (limit 300)
   * - as above, new leaf buffers among their sinks
     - sign-off -0.014 ns on a 1.0 path whose parent clock net took the wire (+80 ps)
   * - as above, ``sg13g2_buf_16`` leaves beside the old ones, load repair at half the limit
     - sign-off +0.099 ns, every check of the subset passes

The kept layout places the counts beside the output stage, each in a window that
holds four times its area, the count selection beside them and the rest of the
join beside the read register. The 1.0 net that the route pushed over its load
limit (``u_nlms.g_port[3].u_port.g_entry[2].entry_value[41]``) took a buffer.

Sign-off subset
---------------

::

    PASS  placement    3 of 3 items passed, 32 s
    PASS  antenna      1 of 1 items passed, 101 s
    PASS  equiv        6 of 6 items passed, 114 s
    PASS  frozen       3 of 3 items passed, 201 s
    PASS  electrical   19 of 19 items passed, 208 s
    PASS  slack        39 of 39 items passed, 210 s
    PASS  clocks       22 of 22 items passed, 506 s
    PASS  routing      6 of 6 items passed, 715 s

[frozen] against the final 1.0 DEF, keeping placement, pins and outline: 464
cells added, 0 removed, 0 resized, 0 moved, 1,248 nets rerouted.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func, slow
     - +0.099
     - +0.271
   * - func, typical
     - +1.784
     - +0.150
   * - func, fast
     - +2.214
     - +0.079
   * - shift, slow
     - +25.913
     - +0.271
   * - shift, typical
     - +26.969
     - +0.150
   * - shift, fast
     - +27.571
     - +0.079

The worst setup path is the flag's carrier-stream decode into count 1's carry.
The clock report (``make clock-report``) passes all 12 requirements: the new
registers' insertion is 2.526 to 2.682 ns, and the latest clk_core sink is
2.947 ns. That sink, ``u_out_stage.read_ptr[3]``, was at 2.882 ns in release
1.0; the output stage's port registers sit 65 ps later because their parent
clock nets carry the new leaf buffers.

The project's own checks pass on the same layout: ``make equiv`` (eqcheck,
equivalent to the 1.1 RTL in 31 s), ``make scan-shift`` (23,635 flip-flops on
18 chains, the chain lengths of the ECO's chain table) and ``make
clock-report``.

Stage times
-----------

With the start up to date, each stage was run again from its own make target;
the times include make's check of the stages before it (about 7 s). The final
DEF came out identical (SHA-256 3ed471da...).

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - base-layout, every 1.0 stage up to date
     - 7 s
   * - eco-patch
     - 17 s
   * - eco-apply (legalization, stitching, clock, incremental route)
     - 58 s
   * - eco-repair (two rounds, each with its incremental route)
     - 40 s
   * - final
     - 46 s

Spare groups added
------------------

The same stage then placed the 325 spare groups (5,525 cells, 66,634 um2)
after the new logic, with their tie nets routed in the same incremental route,
and the whole ECO was run again from the patch. Two faults showed on the way
and were fixed before the run below. The tie nets first had the names of
their tie cells, which the scan shift's simulator refused ("Instance has the
same name as variable"), so they are now ``spare_C_R_low_N``. The scan shift
then failed on 325 flip-flops on no chain, the spare flip-flops, which it now
leaves off by name and counts. The clock report stopped on 4,225 drivers
without parasitics, the spare cells' open outputs (13 a group), which it and
the views' timing readback now leave out by name.

With the spares the router ends with 0 violations, and the sign-off subset,
with structure, constrained and crossings added (``--only
frozen,equiv,placement,routing,antenna,slack,clocks,electrical,structure,constrained,crossings``),
passes 11 of 11 checks:

::

    PASS  placement    3 of 3 items passed, 43 s
    PASS  structure    6 of 6 items passed, 61 s
    PASS  antenna      1 of 1 items passed, 127 s
    PASS  crossings    7 of 7 items passed, 149 s
    PASS  equiv        6 of 6 items passed, 156 s
    PASS  electrical   19 of 19 items passed, 256 s
    PASS  slack        39 of 39 items passed, 264 s
    PASS  frozen       3 of 3 items passed, 270 s
    PASS  clocks       22 of 22 items passed, 562 s
    PASS  constrained  19 of 19 items passed, 562 s
    PASS  routing      6 of 6 items passed, 790 s

Worst setup slack +0.121 ns, worst hold slack +0.079 ns. [frozen]: 5,665 cells
added, 0 removed, 0 resized, 0 moved, 4,289 nets rerouted. The clock report
passes all 12 requirements (latest sink 2.948 ns, port registers 2.652 to
2.948 ns, unscheduled skew 0.582 ns, hold buffers 0.85%), scan shift passes
(23,635 flip-flops on 18 chains, 325 spare flip-flops off them) and the
equivalence proof against the 1.1 RTL passes in 60 s.

Not run
-------

DRC, LVS, IR drop, power, the faults and the function checks were not run on
this layout; the release run r15 runs them.
