Spine channels and the clock tree in sign-off's reading
=======================================================

Run r11: four trial layouts (T1 to T4) on the r05 synthesis, each judged at the
route stage's global route and, from T3 on, by the clock report in sign-off's
reading (run r08), then a fifth (T5) that was kept. Each ran ``make final`` on
the stages' fixed eight threads, about nine minutes. The trial layouts were not
signed off.

Global route
------------

The r05 route stage ended its global route 2,020 tracks over the adjusted
capacity on 1,156 gcell edges, almost all of it vertical (1,836 tracks). The
weight banks block Metal1 to Metal4 over their whole length, so every signal
between the two halves of the die crosses the spine's middle line on Metal2 or
Metal4 in the 40 um channel between the banks or past one of the spine's ends.
Counted on the routed r05 layout, 632 nets crossed west of the spine, 139 in
the channel and 1,158 east of it. The channel carried the line between tiles 3
and 4 (about 60 nets), repair buffers on it and 15 clock nets; the east end
carried the two halves of the NLMS engine (519 nets), the output stage (about
200) and the line between tiles 3 and 4 again. The overflow lay in the channel
(1,064 tracks), east of the spine at x = 2.1 to 2.3 mm (about 600) and along
the east edge (about 100).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from r05
     - Global route, initial
     - After repair
     - Where
   * - r05
     - spine centred, 40 um channel
     - 2,758 tracks, 1,559 edges
     - 2,020 tracks, 1,156 edges
     - channel 1,064, east 700
   * - T1
     - channel 69.6 um (139 crossings at 80% of the 2.5 vertical tracks per um
       left by the adjustments), ends sharing the free width by their crossings
       (spine at x = 0.348 to 1.986 mm)
     - 3,448, 1,669
     - 2,697, 1,399
     - channel 1,650, east 600
   * - T2
     - 40 um channel, ends sharing the free width by their crossings with the
       channel's counted east (spine at x = 0.335 to 1.944 mm)
     - 2,425, 1,761
     - 1,751, 1,015
     - channel 960, east 750
   * - T3
     - T2 with the NLMS region at 62% density and the tree aimed on late
       arrival
     - 1,879, 903
     - 1,804, 1,137
     - east of the spine 650, channel 835
   * - T4
     - T3 with the tree's targets offset for sign-off's reading
     - 1,494, 545
     - 2,090, 1,472
     - channel and east
   * - T5 (kept)
     - r05's floorplan, the tree of the outcome below
     - 2,018, 855
     - 2,276, 1,376
     - channel and east

Demand moved with capacity. The wider channel of T1 took 251 crossings instead
of 139, because the macro clock branch (60 nets) and more of the line between
tiles 3 and 4 took it, and it overflowed more. Moving the spine west in T2
left the west end clean, but 1,404 nets then crossed east of it, where the NLMS
engine stays, and the east overflow did not fall.

Clocks
------

The shifted spine moved the north-east of the die away from the clock root at
the south edge's centre. In T4, as the clock report reads it, the base
registers spread from 2.082 to 3.057 ns (unscheduled skew 0.975 ns, limit
0.6), the latest sinks sat in tile 3 and the correlator slices 1, 3 and 6, the
hold buffers rose from 0.80% to 1.69% of cell area, and the correlator gate
groups reached +0.240 ns from their planned offset (tolerance 0.15). On the
centred r05 spine the same reading gave a skew of 0.517 ns and every group
within tolerance.

Outcome
-------

The centred spine and its 40 um channel stand, since the best floorplan change
(T2, 13% less overflow) cost the clock tree more than the requirements allow.
The global route overflow stays open in signoff/pending with its cause.

The tree keeps r05's structure and is aimed in sign-off's reading. The base
mean target falls from 2.40 to 2.30 ns, port registers under 2.50 ns are padded
towards 2.55 ns, and the macro branch aims at -0.625 ns, so that the branch's
smaller drift to sign-off's reading (0.10 ns against the base registers' 0.17)
brings it to -0.70 ns. Each macro clock pin is padded on its own in T4 only;
T5 keeps r05's one pad at the branch root, whose pins had spread by 32 ps.

.. list-table:: Clock report in sign-off's reading
   :header-rows: 1

   * - Figure
     - Requirement
     - r05
     - T4
     - T5
   * - latest clk_core sink (ns)
     - at most 3.0
     - 3.039
     - 3.057
     - 2.936
   * - port registers (ns)
     - 2.5 to 3.0
     - 2.782 to 3.006
     - 2.677 to 3.057
     - 2.651 to 2.882
   * - unscheduled skew (ns)
     - at most 0.6
     - 0.517
     - 0.975
     - 0.517
   * - base registers, mean and range (ns)
     - plan 2.45, 2.15 to 2.75
     - 2.602, 2.489 to 3.006
     - 2.313, 2.082 to 3.057
     - 2.494, 2.365 to 2.882
   * - SRAM clock pins, worst from plan (ns)
     - 0.15
     - -0.139
     - +0.202
     - -0.051
   * - correlator gate groups, worst from plan (ns)
     - 0.15
     - +0.117
     - +0.240
     - +0.121
   * - CMAC gate groups, worst from plan (ns)
     - 0.15
     - -0.063
     - +0.213
     - -0.092
   * - clk_smp mean, skew (ns)
     - 2.7 +/-0.15, 0.6
     - 2.751, 0.036
     - 2.696, 0.061
     - 2.753, 0.032
   * - hold buffers (% of cell area)
     - under 2
     - 0.80
     - 1.69
     - 0.87

Every clock requirement holds on T5 in sign-off's reading. The base registers
still reach 2.882 ns against the plan's 2.75 ns budget, at the output stage's
ungated registers (read pointer and count), which is no requirement. The
global route overflow of T5 (2,276 tracks) stays open.
