Release 1.2 sources and the testbench for surviving mutants
===========================================================

Run r18 covers the function side of release 1.2, made before its layout: the
``CLIP_SEEN`` bits of ``STATUS`` and the revision 0x03 as patches in
eco/release_1_2 on the 1.1 copy, and a testbench that catches some of the
mutants that the further draws of run r16 left alive. The metal-only change on
the 1.1.1 layout has not been made, so nothing here is signed off. All runs
were made in the working tree on commits 7f39c81 and later, with
``make eco12-src`` writing the copy in build/eco12/src.

Function
--------

The model's unit tests (64) pass in the 1.2 copy. ``make bench-eco12`` passes
all 12 bench runs in the project's simulator, and the sign-off command on the
1.2 configuration (``signoff run signoff/linsang_ceq_1_2.toml --only
design,bench,coverage -j 3``) gave::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        17 of 17 items passed, 45 s
    PASS  coverage     3 of 3 items passed, 48 s

Coverage rose from 98.97% of lines and 97.75% of branches (run r17, 1.1.1) to
99.45% (1,453 of 1,461) and 98.80% (576 of 583), and the bench's RTL
simulation time in the sign-off's simulator from 24.0 s to 24.6 s (+2.5%).
The project's simulator took 38 to 48 s for the 1.1 bench and 44 to 46 s for
the 1.2 bench at four threads, measured twice each beside mutation draws, so
the difference is within the noise of that machine load. The clip_count run
simulates 1.37 ms instead of 0.96 ms, about 7.5% of the bench's simulated
time, and reset_core 360 us instead of 338 us.

The rule assertions met every rule of every carrier-stream, in the sign-off's
simulator (``scripts/rule_events.py --rules clip_clear clip_read drop_clear
drop_read seen_clear seen_read`` on that run's logs):

.. list-table::
   :header-rows: 1

   * - Rule
     - cs 0
     - cs 1
     - cs 2
     - cs 3
   * - clip_clear
     - 4
     - 3
     - 2
     - 3
   * - clip_read
     - 52
     - 3
     - 3
     - 4
   * - seen_clear
     - 4
     - 4
     - 6
     - 8
   * - seen_read
     - 7
     - 4
     - 6
     - 8

``DROP_COUNT`` met 3 clears and 3 reads in backpressure. In the project's
simulator (``make rule-events-eco12``) the counts differ, with 5, 7, 7 and 6
``CLIP_SEEN`` clears and 12, 6, 4 and 6 reads. A first form of the clip_count
stimulus met the read rule for carrier-stream 0 only, with the bit already set,
so the fault that lets a read see the set passed; the sweeps were then issued
before the last entry of a chip and over the eight clk_cfg phases.

The faults check of the 1.2 configuration (``signoff run
signoff/linsang_ceq_1_2.toml --only faults -j 4``) saw all six rule faults
fail: ``PASS  faults  6 of 6 items passed, 36 s``. seen_clear_loses_set lets
the clear win and prints "STATUS: a clear of CLIP_SEEN meeting a counted chip
does not leave 1", and seen_read_takes_set returns the bit after the set and
prints "STATUS: a read meeting a counted chip does not return CLIP_SEEN before
it". The ``DROP_COUNT`` read fault needed a copy with the context of the 1.2
read multiplexer (tests/faults/drop_read_counts_frame_1_2.patch). The bench
checks of ``CLIP_SEEN`` fail on the 1.1 RTL: clip_count ends with 49 errors, the
first "STATUS read (stimulus word 19743) gave CLIP_SEEN 0 clear, after 1
saturated chips of carrier-stream 0 came out following its last clear".

Surviving mutants
-----------------

The draws of run r16 (seeds 2 to 8, on the 1.1 RTL and testbench of commit
f6fdaa0) left 52 mutants alive, 33 in the draws over all modules and 19 in the
control draws. Run r16 gave 35, which its own module figures do not
reproduce. Because the 1.1.1 testbench adds the rule assertions and the
clip_count and backpressure stimulus of run r16, the seven draws were made
again on it, on the 1.1 configuration, each seed with its own ``--out``
(``signoff run signoff/linsang_ceq_1_1.toml --only mutants --seed N -j 3``,
three at a time, 596 to 1,255 s each beside other runs). They drew the same
mutants but for one or two per seed and gave the same scores as run r16 but
for seed 6 (24 of 30 over all modules), where the check's own proof now found
one former survivor equivalent (``u_ring_c0a1.read_address`` never reset). They
leave 51 survivors, listed in runs/mutant_survivors.rst (``make
mutant-survivors DRAW_DIR=FOLDER``).

For each survivor the cause was read from the RTL, the specification and the
model. Eleven had a behaviour that no case reached or compared, and the cases
now reach it: an indirect write to the low half of bank 0 (wacc), a sample
FIFO overflow during the core's initialization, an entry held through a core
reset, windows set over stale ring words after a reset (reset_core), a pilot
symbol with ``ADAPT_EN`` 0, a carrier with zero tap energy and the reader
stopped by a write of 0 to ``PILOT_EN`` (smp_fast), a carrier-1 code write
burst across a word change (adapt90), and a ready pattern under which no frame
may be dropped (backpressure). Each new comparison failed on a hand-applied copy
of its mutant before the draws were made again. No check reaches inside the
design, because the sign-off's design check fails a bench that does (run r13).

The draws were then made again on the 1.2 copy, each seed with its own
``--out``, three at a time with four threads each
(``signoff run signoff/linsang_ceq_1_2.toml --only mutants --seed N -j 4``).
The 1.2 RTL adds four registers and their logic, so a seed draws the same
mutants as before except for a few (every one of the 52 was drawn again).

.. list-table::
   :header-rows: 1

   * - Seed
     - All modules, 1.1.1 testbench
     - All modules, 1.2 testbench
     - Control, 1.1.1 testbench
     - Control, 1.2 testbench
     - Draw time on 1.2 (s)
   * - 1
     - not drawn
     - 27 of 30
     - not drawn
     - 16 of 20
     - 562
   * - 2
     - 27 of 30
     - 27 of 30
     - 19 of 20
     - 19 of 20
     - 583
   * - 3
     - 24 of 30
     - **24 of 30**
     - 14 of 20
     - 15 of 20
     - 930
   * - 4
     - 24 of 30
     - 26 of 30
     - 16 of 20
     - 16 of 20
     - 809
   * - 5
     - 29 of 30
     - 29 of 30
     - 18 of 20
     - 19 of 20
     - 431
   * - 6
     - 24 of 30
     - **24 of 30**
     - 18 of 20
     - 18 of 20
     - 664
   * - 7
     - 27 of 30
     - 28 of 30
     - 18 of 20
     - 18 of 20
     - 586
   * - 8
     - 23 of 30
     - 27 of 30
     - 18 of 20
     - 19 of 20
     - 542

Seeds 3 and 6 still miss the 85% bar over all modules (80%). Of the 52
survivors of run r16, 11 are now caught and 41 survive; of the 51 of the 1.1.1
testbench, the same 11 are caught, 39 survive and one (seed 2 #8, a constant
bit in the NLMS port's initialization) was proved equivalent by the check's
own proof in the 1.2 draw. The check's proof is bounded in time, so a mutant
can be proved equivalent in one draw and left a survivor in another. The 11
caught:

.. list-table::
   :header-rows: 1

   * - Seed, mutant
     - Draw
     - Change
     - Caught by
   * - 3, 110
     - control
     - ``u_nlms.issue_step`` stuck at 1 in ``issue_valid``
     - wacc
   * - 4, 5
     - all
     - ``issue_gain | issue_energy`` stuck at 1 in ``issue_valid``
     - wacc
   * - 4, 10
     - all
     - sample FIFO overflow condition stuck at 0
     - reset_core
   * - 5, 102
     - control
     - code buffer return address match stuck at 0
     - adapt90
   * - 6, 0
     - all
     - ``u_smp_fifo.port_valid`` never reset
     - reset_core
   * - 7, 10
     - all
     - ``u_regs.adapt_en`` stuck at 1
     - smp_fast
   * - 8, 3
     - all
     - output stage ``occupancy[3]`` inverted
     - backpressure
   * - 8, 10
     - all
     - reciprocal's zero-energy state choice inverted
     - smp_fast
   * - 8, 11
     - all
     - ``window[0]`` stuck at 0 in the ring's negative read
     - reset_core
   * - 8, 28
     - all
     - ``u_regs.pilot_disarm`` stuck at 0
     - smp_fast
   * - 8, 106
     - control
     - ``u_ring_c0a0.read_negative`` stuck at 0
     - reset_core

The survivors of the 1.2 draws are listed with their changes in
runs/mutant_survivors_1_2.rst, generated from these draws together with the 7
survivors of seed 1. By reading, most change a value that is never used in the
state in which it differs: a register loaded during reset and used only with a
valid flag, an extra macro read whose data is masked, a weight half rewritten
before use, a gain that multiplies zero energy, or the SWAP_LATE state that the
schedule rules out. These are candidates for module-level proofs as in run r13,
none of which was attempted, so none is called equivalent. Four have no test
that the specification allows: a reader stopped between frames 254 and 255,
which the model's margin rule refuses; a WINDOW write executed in the cycle of
the first frame, which the ports cannot place; a weight access in test mode;
and the acknowledge timing of a held-off access, which the specification
leaves free.

The table below gives the 41 survivors of run r16 that run r18 leaves alive,
by seed and mutant number of run r16, with the cause read from the RTL and the specification and what
would decide each. None of the proofs was attempted here; run r19 gives those
tried since.

.. list-table::
   :header-rows: 1

   * - Seed, mutant
     - Unit
     - Why no case sees it
     - What would decide it
   * - 2, 0
     - frame sequencer
     - ``late_now`` is reachable only if a pass is late, which the schedule rules out
     - invariant proof
   * - 2, 8
     - NLMS port
     - ``access_read_done`` is 0 in every initialization branch
     - proof at ceq_nlms_port
   * - 2, 20
     - correlator bank
     - readout pulses after a reset are ignored while not filling
     - proof at the array and NLMS engine
   * - 2, 92
     - output stage
     - shows only if the reader stops between frames 254 and 255, which the model's margin rule refuses
     - no test
   * - 3, 5 and 6, 14
     - CMAC
     - the extra accumulation comes after the tile sum is read
     - proof at ceq_filter_array
   * - 3, 13 and 6, 3
     - ring c1a1
     - extra macro reads whose data is masked
     - proof at ceq_ring
   * - 3, 17
     - frame sequencer
     - the reload shift moves from cycle 33 to 35 with the same line input
     - proof at sequencer, rings and array
   * - 3, 20
     - NLMS scaling
     - ``out_tag`` loads 0 in reset and is used only with its valid
     - proof at ceq_nlms
   * - 3, 27
     - NLMS port
     - the write enable changes only while the request is low
     - proof at NLMS and weight banks
   * - 3, 33
     - register file
     - ``cfg_rdata`` changes only outside read acknowledges, which the specification leaves open
     - proof under the sampling rule, as for mutant 7 of run r13
   * - 3, 92
     - pilot code buffer
     - a fetch of word 0 at the reset's release returns the same data
     - proof at ceq_code_buf
   * - 3, 93
     - NLMS port 3
     - the high half is rewritten before use
     - proof at ceq_nlms_port
   * - 3, 97 and 5, 3
     - NLMS engine
     - carrier 1's reciprocal starts two cycles earlier, after the gain steps took the old value
     - proof at ceq_nlms
   * - 3, 99
     - ring c0a1
     - zero reads only come before the first read after a reset
     - proof at ring and ring control
   * - 3, 106, 4, 101 and 4, 110
     - NLMS engine
     - zero tap energy makes every step 0 whatever the gain (smp_fast now reaches it)
     - proof at ceq_nlms
   * - 4, 1 and 6, 10
     - pilot code buffer
     - used only with ``write_valid``, or loaded from a reset register
     - proof at ceq_code_buf
   * - 4, 3, 6, 110, 6, 11 and 8, 2
     - array, ring control, correlator slice
     - loaded from reset registers, so the first edge in reset clears it
     - proof with reset held for an edge
   * - 4, 7 and 8, 94
     - register file, frame sequencer
     - ``SWAP_LATE`` is unreachable under the schedule
     - invariant proof
   * - 4, 24
     - synchronizer
     - shows only with 15 entries and read pointer bit 3 set, while a flush restarts at 0
     - invariant proof
   * - 4, 98
     - NLMS port 0
     - entry 0 is refilled before use
     - proof at ceq_nlms_port
   * - 4, 103
     - register file
     - loaded from reset registers
     - proof with reset held for an edge
   * - 6, 1
     - NLMS port
     - ``access_write_done`` is 0 in the passing branch
     - proof at ceq_nlms_port
   * - 6, 26
     - ring c0a1
     - used only after ``read_load``
     - proof at ceq_ring
   * - 6, 106
     - register file
     - takes the same held request fields again
     - proof under the handshake rules
   * - 7, 1
     - output stage
     - loads the same frame's pilot flag a cycle earlier
     - proof at ceq_out_stage
   * - 7, 32
     - filter array
     - loads the same frame information again
     - proof at ceq_filter_array
   * - 7, 96
     - register file
     - needs a WINDOW write executed in the cycle of the first frame, which the ports cannot place
     - no test
   * - 7, 100
     - NLMS engine
     - loads an unchanged gain again
     - proof at ceq_nlms
   * - 5, 91
     - NLMS engine
     - the despread arrives about 100 cycles before gain step 4
     - proof with the frame timing
   * - 8, 19
     - 64x64 SRAM wrapper
     - shows only through a weight access in test mode, which the model refuses
     - no test
   * - 8, 27
     - register file
     - moves only the acknowledge of a held-off access, which the specification leaves free
     - no test, not equivalent

The new logic of release 1.2 drew one mutant in these eight draws: seed 6
#29, ``cmd_wdata[8]`` stuck at 0 in the clear of ``CLIP_SEEN`` 0, caught by
clip_count. Six more draws (seeds 9 to 14, same settings, 471 to 695 s each)
drew none into it, so the three that the change asks for are not reached; the
four new registers and their few gates are a small share of the draw. Those
draws caught 28, 29, 28, 30, 24 and 24 of 30 over all modules and 17, 17, 15,
18, 18 and 19 of 20 in control logic, so seeds 13 and 14 miss the bar as
well. Their survivors were not analysed. Seed 10 drew a mutant into the
decode of the ``STATUS`` read (a constant bit of ``ADDR_STATUS``), which
reset_all caught.

What was not run
----------------

No layout of release 1.2, and therefore no equivalence check, gate-level
simulation, timing, frozen check or release run. No module-level proof of the
survivors.
