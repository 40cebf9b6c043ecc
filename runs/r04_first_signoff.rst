First sign-off runs on the routed layout
========================================

The first whole sign-off ran on the first routed layout after its ECO round.
Nineteen checks passed, among them bench, gatesim (24 runs from random and
all-ones starts), coverage, mutants, size, structure, crossings, equiv, rtl,
placement, macros, grid, routing, antenna, LVS and DRC (DRC took 73 minutes).
Every check that reads the extracted parasitics ended in an error, because the
clock tree script had named nets from escaped instance names:

.. code-block:: text

   ERROR slack  ... parasitics/slow_1p08V_125C.spef line 90551, syntax error
   *90537 u_filter_array_g_tile\_0\__u_tile_u_cmac_loop_pad30507

A timing run (``--only`` the timing, power and IR checks) on that layout then
missed setup by 0.231 ns on 19 endpoints, on the CMAC of tile 3 that the
placement had split across the spine, and failed electrical on long nets and on
45 ports without a buffer.

The clock tree script now strips the escapes, the placement puts a buffer on
every port, and the ECO round repairs slew and load first and keeps 0.25 ns of
setup margin, since sign-off's maximum-RC extraction reads about 0.3 ns worse
than the flow's own. The flow then reached +0.184 ns at routing and +0.254 ns
after the ECO round on its own extraction. A second timing run on that layout:

.. code-block:: text

   PASS  parasitics, corners, power (95.609 mW), ir, constrained, sdc, exceptions
   FAIL  slack  setup/func/slow_1p08V_125C: -0.049438 ns, u_frame_ctrl.array_rd_en
         to u_nlms.g_port[3].u_port.req; 2 of 48271 endpoints miss
   FAIL  electrical  slew at 11 pins (u_wbank0 A_DLY 1.93 ns), load at 5 pins (326 fF)
   FAIL  clocks  clock-pin slew 185.89 ps at typical on 21 of 23570 pins

The project's clock report on the same layout:

.. code-block:: text

   clk_core sinks (22583)          <= 3.00              latest 2.869        pass
   base registers (16733)          2.45 (2.15 to 2.75)  2.370 to 2.869      FAIL
   unscheduled skew                <= 0.60              0.499               pass
   port registers (104)            2.50 to 3.00         2.457 to 2.772      FAIL
   macro clock pins (10)           -0.70                -0.756              pass
   correlator accumulators (5376)  +0.25                +0.236              pass
   cmac accumulators (464)         +0.25                +0.251              pass
   clk_smp insertion (858)         2.70                 2.668               pass
   hold buffers (2856)             < 2.0 %              0.97 %              pass

Not run on the last layout: DRC, LVS, gatesim and the rest of the whole run,
which ran on the layout before the port buffers. The misses stand in
signoff/pending. The A_DLY tie net of the weight banks needs its own tie cell
near each macro, the array_rd_en fan-out to the four bank ports a copy near each
port, and the port registers' window a pad after the port buffers.
