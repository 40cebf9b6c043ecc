Runs
====

One line per run that decided something. Slack is at the slow corner with 5%
derates and the specified uncertainty; placement runs use ideal clocks. Each
record beside this file gives the paths, the diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - Router DRC
     - Cell area (mm2)
     - Record
   * - parallel correlators
     - synthesis (145,675 cells)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2.310
     - r01_first_synthesis
   * - serial correlators
     - synthesis (100,679 cells)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1.910
     - r01_first_synthesis
   * - first placement
     - placement
     - -1.515
     - -19.172
     - n/a
     - 0.0995 (placer)
     - n/a
     - 2.354
     - r02_first_placement
   * - output stage input register
     - placement
     - -0.531
     - -0.638
     - n/a
     - 0.0995 (placer)
     - n/a
     - 2.353
     - r02_first_placement
   * - setup repair after placement
     - placement
     - 0.000
     - 0.000
     - n/a
     - 0.0995 (placer), 0.054 (50 um bins over 0.70)
     - n/a
     - 2.341
     - r02_first_placement
   * - first route, ECO round
     - GDS
     - +0.003 (flow extraction)
     - 0.000
     - +0.064
     - none after route
     - 0
     - 2.468
     - r03_first_route
   * - port buffers, ECO margin 0.25 ns
     - GDS, sign-off timing run
     - -0.049 (sign-off)
     - -0.079 (sign-off)
     - +0.090 (sign-off)
     - none after route
     - 0
     - 2.480
     - r04_first_signoff
   * - own tie cells, clock-leaf slew, two ECO rounds
     - GDS, whole sign-off: SIGNOFF PASS
     - +0.255 (sign-off)
     - 0.000 (sign-off)
     - +0.079 (sign-off)
     - 2,758 tracks over the adjusted capacity, none over the real one
     - 0
     - 2.520
     - r05_signoff_pass
   * - checks and reports on the r05 layout: mutants, planted faults, clock
       reading, views, hold report
     - sign-off checks run alone
     - +0.255 (sign-off)
     - 0.000
     - +0.079
     - as r05
     - 0
     - 2.520
     - r06_mutants to r10_hold_report
   * - spine trials T1 to T4 (channel width, spine position, NLMS density)
     - global route, clock report
     - not signed off
     - n/a
     - n/a
     - 1,751 to 2,697 tracks over the adjusted capacity
     - n/a
     - 2.52
     - r11_spine_and_clock
   * - release 1.0: centred spine, tree aimed in sign-off's reading
     - GDS, whole sign-off: SIGNOFF PASS, views read back
     - +0.302 (sign-off)
     - 0.000 (sign-off)
     - +0.079 (sign-off)
     - 2,276 tracks over the adjusted capacity, none over the real one
     - 0
     - 2.522
     - r12_release
   * - module-level proofs of the four surviving mutants
     - equivalence proofs alone: 4 and 29 equal, 7 and 101 undecided
     - as r12
     - as r12
     - as r12
     - as r12
     - as r12
     - as r12
     - r13_mutant_proofs
   * - release 1.1 ECO: counts beside the output stage, split clock leaves,
       incremental route and repair on the final 1.0 database
     - GDS, sign-off subset (frozen, equiv, layout, slack, clocks,
       electrical)
     - +0.099 (sign-off)
     - 0.000 (sign-off)
     - +0.079 (sign-off)
     - incremental routes only
     - 0
     - 2.531
     - r14_eco_release_1_1
   * - release 1.1 ECO with the 325 spare groups
     - GDS, sign-off subset of 11 checks
     - +0.121 (sign-off)
     - 0.000 (sign-off)
     - +0.079 (sign-off)
     - incremental, 119 tracks on 104 edges over the adjusted capacity
     - 0
     - 2.597
     - r14_eco_release_1_1
   * - release run of 1.1, clean clone of 8b1feb5
     - whole sign-off: FAIL on the faults check only (29 passed)
     - +0.121
     - 0.000
     - +0.079
     - as above
     - 0 (DRC 0)
     - 2.597
     - r15_release_1_1
   * - 1.1 as patches on the frozen 1.0 files, rule assertions, seven mutation draws
     - GDS of both layouts from the tree (final DEFs as in r12 and r15); bench,
       coverage and faults (9 of 9) of the 1.1 configuration
     - as r15 (same layout)
     - as r15
     - as r15
     - as r15
     - as r15
     - 2.597
     - r16_release_1_1_1

   * - release run of 1.1.1, clean clone of 6cf2b0d
     - whole sign-off: SIGNOFF PASS (31 passed), project checks and views
       read back
     - +0.121
     - 0.000
     - +0.079
     - as r15
     - 0 (DRC 0)
     - 2.597
     - r17_release_1_1_1

   * - release 1.2 sources (CLIP_SEEN) and tests for surviving mutants
     - bench, coverage and faults (6 of 6) of the 1.2 configuration; draws
       with seeds 1 to 8; no layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r18_release_1_2_sources

   * - module-level proofs of the release 1.2 survivors
     - equivalence proofs alone: 11 equal, 4 undecided, 5 visible at a module
       port with free inputs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r19_mutant_proofs_1_2

   * - release 1.2, metal-only change from the spare cells
     - whole sign-off: SIGNOFF PASS (31 passed), project checks and views
       read back; frozen 0 cells added, 86 nets rerouted
     - +0.089
     - 0.000
     - +0.070
     - as r15 (the 1.1 global route kept)
     - 0 (DRC 0)
     - 2.597
     - r20_release_1_2

   * - mutation draws into the release 1.2 logic, seeds 23 to 41
     - mutants check alone on the 1.2 testbench: 3 mutants in the new logic
       over 41 draws, all caught; 7 of the 19 new draws under the 85% bar
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r21_release_1_2_new_logic_draws

   * - more module-level proofs of the release 1.2 survivors
     - equivalence proofs alone: 17 equal (one under two assumptions), 6
       undecided, 6 visible at a module port with free inputs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r22_mutant_proofs_1_2_more

   * - testbench of the next release for the release 1.2 survivors
     - seed 1 to 8 draws: 2 of 48 survivors caught, seeds 3 and 6 at 24 of
       30; whole sign-off of its configuration on the 1.2 layout: 31 passed,
       record failed (no recorded row)
     - +0.089
     - 0.000
     - +0.070
     - as r20
     - 0 (DRC 0)
     - 2.597
     - r23_next_testbench

   * - module-level proofs of the NLMS survivors
     - equivalence proofs alone: 1, 108 and 1, 22 equal, 5, 91, 3, 106, 4, 101
       and 4, 110 equal under assumptions, 3, 97 and 5, 3 visible at
       ``ceq_nlms``; port and new assumptions tested in every bench run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r24_mutant_proofs_nlms
   * - module-level proofs of the array, sequencer and register survivors
     - equivalence proofs alone: 2 of the 9 survivors tried equal (8, 19 in
       the functional mode), 4 equal under assumptions, 2 visible with traces
       that the design produces, 1 undecided
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r25_mutant_proofs_array
   * - module-level proofs of the register file survivors across two clocks
     - equivalence proofs alone: 4, 103 equal, 3, 33 and 6, 106 equal under an
       assumption, 8, 27 visible (equal as transfers)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r26_mutant_proofs_two_clocks
   * - module-level proofs of the default draw's NLMS survivors
     - equivalence proofs alone: 7 and 101 equal under assumptions, all 9
       rows of the release 1.0 proof table pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r27_mutant_proofs_default_draw
   * - recorded sign-off of the next release's configuration
     - whole sign-off with --record on the unchanged 1.2 layout: SIGNOFF PASS,
       31 passed, its figures written to runs/signoff.csv
     - +0.089
     - 0.000
     - +0.070
     - as r20
     - 0 (DRC 0)
     - 2.597
     - r28_next_release_record
   * - more testbench tests for the next release
     - bench, design and coverage checks of its configuration: 7, 96 caught on
       its patch by a reset_core phase, 2, 92 refused by the model, 8, 19 seen
       only inside the design; coverage unchanged
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r29_next_testbench_more
   * - draws of seeds 1 to 8 on the next release's final testbench
     - mutation draws and function checks: 7, 96 caught, seeds 3 and 6 at 24
       of 30 on mutants proved equal but 3, 17; 45 survivors, each with its
       test or proof
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r30_survivors_state
   * - module-level proofs of the last survivors without a decision
     - equivalence proofs alone: 3, 17 equal by a proved split, 2, 20 equal
       under an assumption, 3, 92 visible with a trace that the design
       produces
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r31_mutant_proofs_last
   * - code write burst after a core reset at the top level
     - directed probe alone: the reader starved by a carrier-0 burst of 119
       cycles when ``START_WORD`` is not 0, never with ``START_WORD`` 0
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r32_code_burst_probe
   * - release 1.3 layout of the 1.2 design, spares placed after the tree
     - GDS; early, floorplan, layout and slack checks, scan shift and
       equivalence pass
     - +0.390 (flow)
     - 0.000 (flow)
     - +0.203 (flow)
     - 3,140 tracks on 2,188 edges over the adjusted capacity, all with free
       tracks
     - 0
     - n/a
     - r33_release_1_3_layout
   * - release 1.3 layout of the repaired RTL (2105ca8)
     - GDS; size, structure, electrical, corners pass, crossings 6 of 7
     - +0.394 (flow)
     - 0.000 (flow)
     - +0.240 (flow)
     - not read
     - 0
     - 2.591
     - r33_release_1_3_layout
   * - release run of 1.3, clean clone of 724f8fb
     - whole sign-off: SIGNOFF FAIL, 25 passed; crossings, parasitics,
       electrical, coverage and faults failed
     - +0.073 (sign-off)
     - 0.000 (sign-off)
     - +0.070 (sign-off)
     - as r33
     - 0
     - 2.600
     - r34_release_1_3_first
   * - release run of 1.3, clean clone of 89002d6
     - stopped after 20 checks when CI beside it failed on the coverage
       build and the chain ceiling
     - +0.073 (sign-off)
     - n/a
     - n/a
     - as r33
     - 0
     - 2.600
     - r35_release_1_3_second
   * - release run of 1.3, clean clone of c073fd7
     - killed by the machine's memory after 20 checks passed
     - +0.073 (sign-off)
     - 0.000 (sign-off)
     - +0.070 (sign-off)
     - as r33
     - 0
     - 2.600
     - r36_release_1_3_stopped
   * - checks of the delivered 1.3 layout, commit c1aaf99
     - faults 12 of 12, slack 39 of 39, clock report, views read back
     - +0.073 (sign-off slack check)
     - 0.000
     - +0.070
     - as r33
     - 0
     - 2.600
     - r37_release_1_3_checks
   * - release run of 1.3, clean clone of c1aaf99
     - whole sign-off: SIGNOFF PASS (30 passed)
     - +0.073 (sign-off)
     - 0.000 (sign-off)
     - +0.070 (sign-off)
     - as r33
     - 0
     - 2.600
     - r38_release_1_3
   * - release 1.4 layout of ec35ebd with the 1.3 flow (r39 a)
     - GDS; sign-off slack and electrical fail, clock report 4 of 12 fail
     - -0.229 (sign-off)
     - n/a
     - n/a
     - not read
     - 0
     - n/a
     - r39_release_1_4_layout
   * - release 1.4 layout of fe27caf with the repaired flow (r39 h)
     - GDS; sign-off slack, electrical and layout checks, clock report,
       floorplan, scan shift and equivalence pass
     - +0.220 (sign-off)
     - 0.000 (sign-off)
     - +0.083 (sign-off)
     - 5,844 tracks on 3,367 edges over the adjusted capacity, all with free
       tracks
     - 0
     - n/a
     - r39_release_1_4_layout
   * - release run of 1.4, clean clone of 4aad51f (layout h)
     - whole sign-off: SIGNOFF FAIL, 29 passed; the outline goal failed
     - +0.220 (sign-off)
     - 0.000 (sign-off)
     - +0.083 (sign-off)
     - as r39 h
     - 0
     - 2.616
     - r40_release_1_4_first
   * - function checks of 1.4's bench, commit bfb524e
     - design, bench, coverage, gatesim and mutants pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r41_release_1_4_bench
   * - release 1.4 layout in release 1.3's outline (r39 i)
     - GDS; sign-off slack and electrical, clock report and floorplan check
       pass
     - +0.226 (sign-off)
     - 0.000 (sign-off)
     - +0.085 (sign-off)
     - 6,352 tracks on 3,633 edges over the adjusted capacity, all with free
       tracks
     - 0
     - n/a
     - r39_release_1_4_layout
   * - release run of 1.4, clean clone of 72b37b6 (layout as r39 i)
     - whole sign-off: SIGNOFF PASS, 30 passed; own checks, views readback,
       hold report, skew schedule, pin table and picture
     - +0.226 (sign-off)
     - 0.000 (sign-off)
     - +0.085 (sign-off)
     - as r39 i
     - 0
     - 2.603
     - r42_release_1_4
   * - function checks after the core-reset trials of WDATA accesses,
       commit 52620fe
     - design, bench, coverage and mutants pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r43_reset_weight_access

runs/signoff.csv holds the main figures of run r42 (name linsang_ceq, release
1.4, in place of release 1.3's of run r38), of run r17 (name
linsang_ceq-1_1), of run r20 (name linsang_ceq-1_2) and of run r28 (name
linsang_ceq-1_3, the 1.2 layout with the next release's testbench), written by the sign-off command (``make signoff
SIGNOFF_ARGS=--record``); its record check compares later runs of each
configuration with them.
