First placements at full size
=============================

The floorplan sizes the core from the synthesized area at 62% starting
utilization: 2537.28 x 1583.82 um (aspect 1.602) inside a die of 2597.76 x
1644.30 um (4.271 mm2), with the macros placed by query as the specification's
floorplan shows. Timing is at the slow corner with 5% derates and 3% setup
uncertainty, ideal clocks.

The first placement missed by 1.515 ns. All three worst endpoints were on the
output scaling, fed by the chain sum from the filter array across the die:

.. code-block:: text

   Startpoint: u_filter_array.sum_i[19]$_DFF_PN0_
   Endpoint: u_out_stage.scaled_i[8]$_DFF_PN0_
     0.083    0.813    0.991    2.208 v u_out_stage._1712_/Y (sg13g2_a22oi_1)
     0.072    1.148    1.264    3.472 ^ u_out_stage._1713_/Y (sg13g2_o21ai_1)
                                    -1.515   slack (VIOLATED)

The output stage now registers the sums and the shift to scale before the range
check and rounding, one cycle more of latency inside the frame. The next
placement missed by 0.531 ns on three endpoints behind a long net in one CMAC
(a 1.6 ns slew on an xor2_1 driving 0.12 pF). A setup repair after detailed
placement, with a margin of 0.05 ns, took the placement to zero.

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS (ns)
     - TNS (ns)
     - Utilization after repair
   * - first
     - -1.515
     - -19.172
     - 73.7%
   * - output stage input register
     - -0.531
     - -0.638
     - 73.7%
   * - setup repair after detailed placement
     - 0.000
     - 0.000
     - 73.4%

The early sign-off then refused the placed DEF: its grid named the via rules of
the kit's own technology LEF (viaTop1Array), which the platform LEF that sign-off
reads does not hold. The flow now reads the platform's technology and cell LEFs,
and the scan ports got their function-mode budgets in the sign-off configuration.
