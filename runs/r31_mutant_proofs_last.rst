Module-level proofs of the last survivors without a decision
============================================================

Run r31 takes the three survivors of the release 1.2 mutation draws
(runs/mutant_survivors_1_2.rst) that runs r19 to r30 left without a decision
at a scope that holds the reason they are harmless: 3, 17 (undecided at 300 s in
run r25), and 2, 20 and 3, 92 (visible at their own module with free inputs in
run r19). The mutant patches are those of run r19. The figures of the results
table come from one run of these rows alone with three jobs after ``make
eco12-src`` (``tests/mutants/module_proof.sh --sources build/eco12/src --table
tests/mutants/proofs_1_2.txt --jobs 3`` with the eight row names, 5 min 3 s),
and the planted mutants from one ``make mutant-proofs-bad PROOF_JOBS=3`` run,
both on branch p14f. The whole table was not run.

Method changes
--------------

The miter script takes two new scopes, each as one entry of its port
settings:

.. list-table::
   :header-rows: 1

   * - Scope
     - Contents
     - Held ports
   * - ``corr_with_sequencer`` (tests/mutants)
     - frame sequencer and tap correlators, wired as in ``linsang_ceq`` and
       ``ceq_filter_array``, with the tap lines free
     - ``scan_en`` low
   * - ``tile_with_sequencer`` (tests/mutants)
     - frame sequencer and one filter tile with its shift input free, the
       active-cycle decode and tap select as in ``ceq_filter_array``
     - ``scan_en`` low

A row of 3, 17 whose mutant column is ``-`` compares two unchanged copies and
proves a property of the unchanged design that the split below needs. Its
lemmas name each copy (``_COPY``), so that a planted mutant can break them.

The lemma files index the miter's port vectors by bit ranges only. A trial
that indexed a flattened output port as a packed array (``line_tap_gold[3][2]``)
read single bits and failed induction at once, and a ``for`` loop of immediate
assertions in an ``always @*`` block gave a counterexample to induction in which
every unrolled assertion held. Both were rewritten before the rows below ran.

Results
-------

.. list-table::
   :header-rows: 1

   * - Seed, mutant
     - Change
     - Scope (mode)
     - Verdict
     - Time (s)
   * - 2, 20
     - correlator ``readout`` without reset
     - ``corr_with_sequencer``, slices cut, lanes compared from cycle 17
       after the core reset (prove)
     - equal under assumptions
     - 10
   * - 2, 20
     - the same
     - ``ceq_tap_corr``, free inputs (bmc, row of run r19)
     - visible at the module
     - 2
   * - 3, 17
     - second line shift of the last reload frame in cycle 35, not 33
     - ``lines_with_sequencer``, lemmas (induct, row of run r25)
     - undecided (time limit)
     - 302
   * - 3, 17
     - the same
     - split: ``ring_with_sequencer`` unchanged copies (induct), one tile
       (induct), correlator steps with unchanged copies (prove)
     - equal by the proved split
     - 1, 5 and 61
   * - 3, 92
     - code buffer carrier 0 ``flight_valid`` without reset
     - ``ceq_code_buf``, free inputs (bmc, row of run r19)
     - visible at the module
     - 32
   * - 3, 92
     - the same
     - ``ceq_code_buf``, ``pilot_arm`` low for 64 cycles, code write burst
       stimulus (bmc, 75 cycles)
     - visible, a trace that the design produces
     - 20

The rows are ``s2m20``, ``s2m20_free``, ``s3m17``, ``s3m17_word``,
``s3m17_tile``, ``s3m17_steps``, ``s3m92_free`` and ``s3m92_burst``. The target
``make mutant-proofs-1-2`` still fails on ``s3m17``, the whole-line row of run
r25, which is kept as it was.

2, 20
-----

The correlators' readout register has no reset in the mutant. While the core
reset is low, ``readout_idx`` is held at 0, so a readout that is high at the
release counts once through the 16 lanes and stops. ``corr_valid`` and
``corr_idx`` then differ up to cycle 16 after the release and are equal from
cycle 17 on. Only the NLMS engine reads them, in the snapshot load
(``filling & corr_valid``), and ``filling`` is cleared by the reset and set
only at the edge after a cycle with ``sym_end`` and ``sym_update``. The row
compares the two outputs from cycle 17 on (tests/mutants/corr_reader_compare.txt)
and proves in the same miter that no ``sym_end`` comes before cycle 16, because
the chip count starts at the last chip and a symbol ends only 256 frames later.
A first set-up that compared from cycle 16 was visible at cycle 16, which set
the bound.

3, 17
-----

The mutant moves the second line shift of the third reload frame from cycle 33
to cycle 35. Run r25 tried the whole filter array with the rings and the
sequencer in one induction, which did not finish its first step. A trial of
this run with the eight tiles and the sequencer, the CMACs cut and the ring
words given as a held input, also stopped at the 300 s limit in the induction
step (it is not kept in the table). The split below proves each part on its
own, and each part finishes in seconds.

.. list-table::
   :header-rows: 1

   * - Row
     - Scope
     - Proves
   * - ``s3m17_word``
     - ``ring_with_sequencer``, unchanged copies, lemmas
       (tests/mutants/ring_word_hold.txt)
     - a ring's line word in cycles 34 and 35 of the third reload frame, and
       of a frame without reload, is the one of cycle 33, since the pin
       register loads in cycles 31 and 32 of that frame
   * - ``s3m17_tile``
     - ``tile_with_sequencer``, CMAC cut, lemmas
       (tests/mutants/tile_line_lemmas.txt)
     - with the shift input assumed to hold from cycle 33 to 35 of the third
       reload frame, the tile's line is equal in both copies except in cycles
       34 and 35 of that frame, where the unchanged line is one shift ahead
       and the changed line still holds the taps of cycle 33; the CMAC's
       sample is equal in every active cycle, and every other register of
       the sequencer and tile is equal
   * - ``s3m17_steps``
     - ``corr_with_sequencer``, unchanged copies, lemma
       (tests/mutants/corr_step_cycles.txt)
     - each correlator slice's ``step``, which enables its term registers,
       is high only in frame cycles 1 to 16

The joint is by reading of the wiring. A tile's line register is clocked
through ``u_line_gate``, which ``line_shift`` enables, so a tile reads its
shift input only in cycles with a shift: in cycle 33 in the unchanged copy and
in cycle 35 in the changed one. Tile 0's input is the ring words, which do not
depend on ``line_shift`` and hold over cycles 33 to 35 (``s3m17_word``). Tile
k's input is tile k - 1's taps 2 and 3, which in the changed copy hold the taps
of cycle 33 until cycle 35 (``s3m17_tile``, last assertion), so each tile reads
the same input at its shift in both copies, as the shared held input of
``s3m17_tile`` models. The lines are then equal outside cycles 34 and 35 of the
third reload frame in every tile. In those two cycles no CMAC takes a sample
(cycles 0 to 31 only) and no correlator loads a term (cycles 1 to 16 only), so
the array's sums and lanes are equal.

3, 92
-----

In the mutant, carrier 0's ``flight_valid`` has no reset. During the reset the
reader fetches word 0 in every other cycle, so the flag can be high at the
release with word 0 in flight, and the mutant loads that word one cycle after
the release, where the unchanged reader has its own fetch of word 0 one cycle
behind. After a retarget to ``START_WORD`` the mutant is one fetch ahead until
both prefetch registers are full. Run r23 read this as harmless because
``PILOT_EN`` is set only after the initialization. The row takes that as an
assumption (``pilot_arm`` low for the first 64 cycles after the core reset,
tests/mutants/code_arm_assumption.txt) and adds a stimulus
(tests/mutants/code_burst_stimulus.txt): start word 5, carrier-0 code writes
to other words in every cycle from cycle 4 on, and the reader armed in cycle 64
for ``START_SYMBOL`` 0 before the first frame. Every read of the macro returns
one free word, as a memory does whose words 0, 5 and 6 are alike, since no
write reaches them. The trace:

.. code-block:: text

   pass  s3m92_burst: visible in 20 s, expected visible (step 135, clock cycle 66 after reset: pilot_chip[0:0] differs (gold 0x0, gate 0x1))

The mutant fetches word 5 in cycle 1 and loads it in cycle 4. The unchanged
reader's fetch of word 0 returns in cycle 2 and is dropped after the retarget,
and from cycle 2 on every cycle has a carrier-0 write, which wins the macro, so
it never fetches word 5. When the reader starts, the unchanged copy shows the
chips of its reset word (0) and the mutant those of word 5. The same write
burst starves the unchanged reader with or without the mutant, against "a
write burst of up to 512 cycles never starves it" (specification, Pilot code
and correlators). The burst needs only to last from the second cycle after the
release to the first pilot frame, well under 512 cycles, and writes words 1 to
254 ahead of the start word. This is a difference at the top level within the
specification and is reported for a testbench test. No testbench was written
here. Three earlier versions of the row were not kept. With the macro
modelled as a memory (``MACRO_MEMORY``) and no stimulus, the search reached
66 cycles in 300 s without a trace, and with the stimulus it was stopped as
too slow. With the macro's free reads, a stimulus whose writes began one cycle
late let both copies fetch word 5, and the two reads returned different words,
a difference that no memory makes.

Assumptions
-----------

Each assumption is read from the RTL and states its source in its file. None
is proved.

.. list-table::
   :header-rows: 1

   * - Assumption (file)
     - Rows
     - Source
     - Check
   * - the NLMS engine takes ``corr_valid`` and ``corr_idx`` only while
       ``filling``, which rises only after a cycle with ``sym_end`` and
       ``sym_update`` since the core reset (corr_reader_compare.txt)
     - ``s2m20``
     - ``ceq_nlms``, pass sequence
     - assumption checker, every bench run
   * - ``pilot_arm`` is low for the first 64 cycles after the core reset
       (code_arm_assumption.txt)
     - ``s3m92_burst``
     - ``ceq_regs`` raises it only for an executed CONTROL write, which
       waits for ``init_busy`` to fall after every weight port's 64-word
       initialization
     - assumption checker, every bench run
   * - a tile's shift input holds from cycle 33 to 35 of the third reload
       frame (tile_line_lemmas.txt)
     - ``s3m17_tile``
     - discharged by ``s3m17_word`` for tile 0 and by the last assertion of
       ``s3m17_tile`` for the others
     - proved in the split

The assumption checker (tests/mutants/ceq_tb_nlms_env.sv with
nlms_env_top.sv) gains the first two as checks. ``make bench-env THREADS=2``
passes all 12 runs with both. Each check failed once on a planted change in a
scratch copy of the 1.2 RTL, run with the workload case alone, and the change
was not committed:

.. list-table::
   :header-rows: 1

   * - Planted change
     - First failing line
   * - ``pass_begin`` without ``sym_update``
     - ``BENCH ERROR case workload at 68735.617 ns: the snapshot fills with no pass begun since the reset``
   * - ``pilot_arm`` also high while ``init_busy``
     - ``BENCH ERROR case workload at 122.511 ns: pilot_arm high 1 cycles after the reset``

Planted mutants
---------------

Four planted mutants cover the new set-ups, each on the current RTL and
expected equal. ``make mutant-proofs-bad PROOF_JOBS=3`` showed all 30 rows
visible in 6 min 4 s:

.. code-block:: text

   FAIL  bad_readout: visible in 8 s, expected equal (step 35, clock cycle 16 after reset: corr_valid[0:0] differs (gold 0x0, gate 0x1))
   FAIL  bad_tap: visible in 4 s, expected equal (step 9, clock cycle 3 after reset: line_tap[44:44] differs (gold 0x0, gate 0x1))
   FAIL  bad_pin_hold: visible in 107 s, expected equal (step 71, clock cycle 34 after reset: u_ring_ctrl_read_base[0:0] differs (gold 0x0, gate 0x1))
   FAIL  bad_corr_step: visible in 36 s, expected equal (step 3, clock cycle 0 after reset: u_tap_corr_g_slice_0__u_slice_step[0:0] differs (gold 0x0, gate 0x1))

``bad_readout`` keeps the readout without reset and never stops it, in the
set-up of 2, 20, and fails the lane comparison from cycle 17. ``bad_tap``
shifts the tile's line in every active cycle, in the set-up of 3, 17's tile
row, and fails the line comparison outside cycles 34 and 35. ``bad_pin_hold``
gives frames without reload four read slots, in the set-up of ``s3m17_word``,
and ``bad_corr_step`` steps the correlators while no frame runs, in the set-up
of ``s3m17_steps``. These two are shown by the miter's comparison of the
exposed registers, which fails in the same cycle as the hold and step lemmas
or before. A first ``bad_tap`` that broke a tap of the line shift showed only
after 294 s (step 75), close to the limit, and was replaced. No planted
mutant reaches the third reload frame, which comes after 230 steps, so the
behind-window assertions of ``s3m17_tile`` and the reload-3 hold of
``s3m17_word`` are not shown failing. ``s3m92_burst`` is itself a visible row
and has no planted mutant.

What stays open
---------------

.. list-table::
   :header-rows: 1

   * - Seed, mutant
     - State and reason
   * - 3, 17
     - equal by the split, whose joint is read from the wiring, not proved;
       the whole-line row ``s3m17`` of run r25 stays undecided at 300 s and
       keeps ``make mutant-proofs-1-2`` failing
   * - 2, 20
     - equal under the reader assumption, which the bench's traffic tests
       and no proof covers
   * - 3, 92
     - visible with a trace that the design produces, for a testbench test;
       the unchanged reader is starved by the same burst

What was not checked
--------------------

The assumptions are tested by the bench's traffic only. The 64-cycle bound
of ``pilot_arm`` is read from the initialization and not measured against the
earliest register write that the port allows. The trace of 3, 92 was not
replayed at the top level. Shift mode is not compared in any row. No RTL,
testbench, model or draw setting was changed.
