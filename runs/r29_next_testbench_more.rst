More testbench tests for the next release
=========================================

Run r29 takes three survivors of the draws on the next release's testbench
(runs/mutant_survivors_1_3.rst) for which run r25 found traces that the design
produces within the specification: 2, 92 (despread pilot flag of the last
chip), 7, 96 (``frame_seen`` toggling before the first frame) and 8, 19 (weight
bank macro enabled in test mode). The RTL and the layout are those of release
1.2. One new phase, in the reset_core run, catches 7, 96 on its patch. No test
entered the bench for the other two: the model refuses the stimulus of 2, 92,
and the check of 8, 19 has to read the macro pins by name, which the sign-off's
bench rules do not allow. The bench keeps its 12 runs, and only the case
generator and the cases changed (eco/release_1_3/model.patch and cases.patch).

New stimulus
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Phase
     - Outcome checked
     - Section
   * - reset_core
     - after the last reset interval, 32 short runs of 8 chips, each after
       ``rst_core_n`` alone (100 or 107 ns low). Each run writes a weight on
       tap 0 of carrier-stream 0, offers a carrier-1 entry that the write side
       drops, then writes ``WINDOW0`` with its reset value just ahead of chip 0,
       whose four entries come in four clk_smp cycles. A gap of 0 to 7 clk_smp
       cycles before the write and of 0 or 1 after it move the write against
       the first launch
     - no run starts with reload frames, so chips 1 and 2 of carrier-stream 0,
       which the tap 0 weight makes nonzero, match the model
     - specification, Settings and symbol boundaries (settings written before
       the first frame apply at once)

The write must be executed in the clk_core cycle just before the first
launch, and the count of cycles from the release must have the right parity.
The three clocks are nearly commensurate (clk_cfg is 4.0000 and clk_smp 2.5000
clk_core periods), so their phases hardly drift within a run and a single
placement cannot be trusted at every start. The gap before the write picks one
of eight clk_cfg edges, which lie half a clk_core cycle apart against the
chips, the gap after it moves the chips by two and a half cycles, and the
longer reset moves the release by one cycle. The write value is the reset
value, so a write that lands after the launch only arms a reload at chip 256,
which no short run reaches, and every run has the same expected chips at any
clock phase. The generator stops if chip 1 or 2 of carrier-stream 0 is zero
in any of the 32 runs. With the weights left at zero it stops with::

    ModelError: reset_core: chip 1 of carrier-stream 0 after the reset at expected word 5404 is zero

The placement was measured once in a scratch copy of the bench that printed,
for each short run, the clk_core cycles from the first ``WINDOW`` write to the
first frame start and whether the first frame began a reload. That copy read
internal signals and was not committed. Over nine sets of random clock phases
(the simulator's seeds 1 to 9), the writes fell between 0 and 7 cycles before
the first frame start. The unchanged RTL passed all nine, and on the mutant
three to six of the 32 runs began with reload frames, in both reset lengths.

Failing lines on the mutant patches
-----------------------------------

Each patch was applied to a scratch copy of the RTL of build/eco13/src, which
was not committed.

.. list-table::
   :header-rows: 1

   * - Patch
     - Run
     - First failing line
   * - tests/mutants/s7m96.patch, project simulator
     - reset_core
     - ``frame 1 (reset interval 8) cs 0: expected tag 0 i 20 q -69, got tag 0 i 0 q 0``
   * - tests/mutants/s7m96.patch, Verilator with the sign-off's macro
       models, ``+verilator+seed+1``
     - reset_core
     - ``frame 1 (reset interval 10) cs 0: expected tag 0 i 49 q -130, got tag 0 i 0 q 0``
   * - tests/mutants/s8m19.patch, with the macro enable check below (not
       committed)
     - reset_smp_cfg
     - ``a weight bank macro's A_MEN is not low in test mode``
   * - tests/mutants/s2m92.patch
     - none
     - not run, no stimulus (see below)

The reset_core failure is the bench's own frame comparison, so it stands
without assertions, as in the sign-off's mutants check.

Survivors without a test
------------------------

2, 92 differs only when the reader stops after frame 254's frame information
is loaded and before frame 255's, in a pilot symbol after a pilot symbol. Run
r23 gave two reasons for leaving it: the stop cannot be placed from the ports,
and the model refuses it. The first does not hold. A frame starts only once a
new chip of both carriers is in the rings (specification, Frame schedule), so
a sample stream that stops after chip 254 of the symbol holds frame 255 back,
and a write of 0 to ``PILOT_EN`` or ``rst_smp_n`` in that gap falls between the
two loads at any clock phase. The specification then gives the outcome: the
symbol is not a pilot symbol (Pilot code and correlators), no pass follows,
and ``ERROR_I`` and ``ERROR_Q`` keep the values of the previous pilot symbol
(interface specification, Registers). The second reason holds. The model keeps
a margin of eight chips around a symbol boundary for shadowed writes and for
resets, because in traffic the bench cannot place them, and it applies the
margin in a gap too. A trial case of the generator, not committed, with
pilot symbols from symbol 1, the stream stopped after chip 766 (chip 254 of
symbol 2) and the stop in a gap, ends with::

    ModelError: event 3168: CONTROL written at chip 767, too near a symbol boundary
    ModelError: event 3168: reset within 8 chips of a symbol boundary

The first line is the write of ``control(adapt=1, pilot=0)``, which keeps
``ADAPT_EN`` and ``OUT_SCALE``, the second the same stop by ``rst_smp_n``. A
test needs a model that takes such a stop while no chip is pending, which is a
change of the model's rules and was not made here.

8, 19 enables the weight bank macros in test mode. The chips computed in test
mode are not specified, in the test-mode segment of reset_smp_cfg (four chips)
the banks are only read, and the array reads every weight again after it, so
no port shows the change. A check that reads ``A_MEN`` of all ten macros by
name at each clk_core edge while ``test_mode`` is 1 passes on the unchanged RTL
in reset_smp_cfg and fails on the patch (table above). It was not committed,
for two reasons. The sign-off's design check fails a bench that reads inside
the design::

    fail bench/inside: 10 places where the bench reaches inside the design: build/eco13/src/tb/linsang_ceq_tb.sv:484 dut.u_ring_c0a0, ...

(with the build folder's path shortened), and the netlists of the gate-level
runs hold the macros under flat names (``\u_wbank3.u_sram.u_macro`` in
tests/cases/floorplan_bad/bad.v), so the same references would not elaborate
there. The port route would be an indirect weight write in test mode, which
must not reach the macro (specification, Memories), read back after it. The
model refuses that access::

    ModelError: event 1123: access to 0xe in test mode reaches a memory

Bench time and coverage
-----------------------

The sign-off command was run on the 1.3 configuration before the change
(commit fcf042b, ``--out build/so_function_before``) and after it (commit
25d5c70, ``--out build/so_function``), each as ``signoff run
signoff/linsang_ceq_1_3.toml --only lock,design,bench,coverage -j 3``. Both
give design, bench and coverage PASS, and lock not applicable because the lock
folder is absent.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Bench runs
     - 12
     - 12
   * - Simulated time of reset_core (us)
     - 361
     - 468
   * - Sign-off RTL simulation time (s)
     - 21.9
     - 29.6
   * - User CPU time of the 12 runs in the project's simulator (three threads),
       both benches alternated, mean of two rounds (s)
     - 88.4 (82.5, 94.3)
     - 92.8 (98.9, 86.8)
   * - Lines covered
     - 99.73% (1,457 of 1,461)
     - 99.73% (1,457 of 1,461)
   * - Branches covered
     - 99.31% (579 of 583)
     - 99.31% (579 of 583)

The 32 short runs add 107 us to reset_core. The machine carried a load of 10
to 14 during these runs. In the sign-off's second run the eleven unchanged
runs took from 5% less to 61% more CPU time than in the first, so its
simulation time cannot show the change, and the two rounds of each bench
differ by more than the two benches' means. The new phase reaches no new line
or branch, and the same four lines and four branches stay uncovered.

The project's simulator passes all 12 runs on the 1.3 copy (``make
bench-eco13 THREADS=3``), the same-edge rule events pass (``make
rule-events-eco13``), and the model's unit tests pass (64, ``make
model-test-eco13``).

What was not done
-----------------

No mutation draw was made, so the verdict of 7, 96 in the sign-off's own draw
is not known, and the gate-level runs were not repeated with the new phase.
The sweep was measured in nine sets of clock phases in the project's simulator
and one in Verilator, which is not a proof that every start lands a write in
the deciding cycle. 2, 92 and 8, 19 have no test. The interface
specification's list of runs does not yet name the new reset_core phase, and
runs/mutant_survivors_1_3.rst still lists 7, 96 as a survivor until a draw
shows it caught.
