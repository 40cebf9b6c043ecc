First routed layout and the ECO round
=====================================

The flow took the placed design through the clock tree, global and detailed
routing, antenna repair and fill. The clock tree step met setup with estimated
wires (+0.376 ns, hold +0.030 ns), and the router finished with no violation and
no antenna violation. On extracted wires the slow corner missed by 1.313 ns
(TNS -21.729 ns) on a few paths inside the CMAC of tile 3:

.. code-block:: text

   Startpoint: u_filter_array.g_tile[3].u_tile.u_cmac.product_iq[2]$_DFF_PN0_
   Endpoint: u_filter_array.g_tile[3].u_tile.u_cmac.term_q[22]$_DFF_PN0_
     0.233    1.457    1.370    5.007 ^ remap36190/Y (sg13g2_inv_1)
     0.207    1.296    1.407    6.414 ^ remap36725/X (sg13g2_or2_1)
                                    -1.313   slack (VIOLATED)

The product registers sat at (1576, 673) um, below the weight-bank spine, and
the term registers at (1495, 953) um, above it, so the nets between them ran
round the banks. The module regions shape only the first global placement, and
the timing-driven placement that follows had pulled part of this CMAC across the
spine. The placement estimate did not see the detour.

One scripted ECO round on the routed database (extraction, setup repair, hold
repair with a 0.03 ns margin, incremental routing, antenna repair, fill and
detailed routing) closed it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Router DRC
   * - clock tree, estimated wires
     - +0.376
     - 0.000
     - +0.030
     - n/a
   * - routed, extracted
     - -1.313
     - -21.729
     - +0.036
     - 0
   * - after the ECO round, extracted
     - +0.003
     - 0.000
     - +0.064
     - 0

The first whole sign-off run could not read its own extraction of this layout.
The SPEF held net names such as
``u_filter_array_g_tile\_0\__u_tile_u_cmac_loop_pad30507``, made by the clock
tree script from an escaped instance name, and the timer's SPEF reader stopped
on them (parasitics, slack, clocks, electrical, sdc, constrained, exceptions,
power and ir all ended in errors). The script now strips the escapes before it
names the delay cells of the late groups. Keeping the CMAC cells on their side of
the spine is still open.
