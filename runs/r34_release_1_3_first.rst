First release run of 1.3
========================

Run r34 was ``make release RUN=r34 THREADS=14 SIGNOFF_ARGS=--record`` in a
clean clone of commit 724f8fb with an empty build folder and the locked limits
beside it. It built the layout from the RTL and ran the whole sign-off. Three
checks failed, so the run was stopped for the repairs below once the other
checks had read the layout, and its DRC and fault checks were left to finish at
the lowest priority beside run r35.

Failures
--------

::

    FAIL  crossings    7 of 8 items passed
      fail reset/u_clk_rst.u_core_sync.stage2: u_clk_rst.u_core_sync.stage2: matches
      no crossing that an earlier entry has not taken
    FAIL  parasitics   0 of 3 items passed
      fail slow_1p08V_125C: 1 of 130711 loaded nets have no or partial parasitics
      (unrouted or open?): spare_10_4_low_0
    FAIL  electrical   17 of 19 items passed
      fail slew/func/slow_1p08V_125C: 4 pins over; worst
      u_nlms.g_port[3].u_port.g_entry[0].u_entry_gate.u_cell/SCE 2.642 ns (at most 2.507),
      u_wbank1.rdata[36]$_DFF_PN0_/SCE 2.642 ns (at most 2.507)

The crossing entry that run r33 added for the register port's core reset had
been checked on a mixed build, the new synthesized netlist beside the layout of
the commit before, which still carried the crossing. Once the clk_cfg reset
synchronizer took ``rst_core_n`` from the port, the crossing was gone and the
entry matched nothing. The entry is removed.

The router left a 5 nm patch on the tie net ``spare_10_4_low_0`` of a spare
group, where the sign-off extraction splits the net and reads part of it as
unextracted, although the routing check passes on it. The ECO stage's reroute
list, which held the 1.0 layout's net for the same fault, now names this net,
and its new route extracts whole.

The four slew misses are the output of ``rebuffer6571``, a ``sg13g2_buf_1`` of
the scan enable tree, and three scan-enable pins that it drives. The flow's
repair does not see that tree's slew at the slow corner, because func holds
``scan_en`` by case analysis and shift is repaired at the fast corner only. A
shift scene at the slow corner, tried first, left the ECO database unchanged.
The ECO stage now gives the listed buffer ``sg13g2_buf_4``.

Both changes were checked on a copy of r34's build with only the ECO and final
stages redone (commit 89002d6): crossings 7 of 7, parasitics 3 of 3,
electrical 19 of 19 and slack 39 of 39 passed, with 0 router violations, and
the flow's final report read +0.248 ns of setup and +0.130 ns of hold.

Checks that passed
------------------

lock, design, size, bench (17 items), placement, structure, grid, antenna,
macros, equiv, corners, slack (39), exceptions, clocks (22), constrained, sdc,
power, ir, routing, rtl, mutants (2 of 2), lvs (12) and gatesim (24).
