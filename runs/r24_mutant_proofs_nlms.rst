Module-level proofs of the NLMS survivors
=========================================

Run r24 takes the module-level proofs of runs r19 and r22 to the survivors of
the release 1.2 draws in the NLMS engine, its bank ports and weight bank 3
that run r22 left undecided or did not try: 3, 97 and 5, 3 (reciprocal
start), 3, 106, 4, 101 and 4, 110 (gain of a zero-energy carrier), 1, 108
(``draining``), 5, 91 (``error_ready``) and 1, 22 (bank 3 macro read). Each
mutant is a patch on the 1.2 copy in the form of run r19, and each row is in
tests/mutants/proofs_1_2.txt. The assumption checker now also tests the port
assumptions of rows 3, 27, 4, 98 and 3, 93 and the two new assumptions of this
run in every bench run.

The figures of the rows come from one run of these rows alone,
``tests/mutants/module_proof.sh --sources build/eco12/src --table
tests/mutants/proofs_1_2.txt --jobs 3`` with the nine row names (2 min 1 s),
except the three zero-energy rows, whose times come from a run of those three
after their last lemma change. The planted mutants come from one ``make
mutant-proofs-bad PROOF_JOBS=3`` run (14 of 14 visible, 4 min 3 s). The whole
table was run once as a check of the changed miter generator, not for its
figures: ``make mutant-proofs-1-2 PROOF_JOBS=3`` took 8 min 55 s, and 36 of its
37 rows ended as expected, the other being 3, 99 with the sequencer, undecided
as in run r22.

Method changes
--------------

The proofs of run r22 at ``ceq_nlms`` with the multiplier in scope compare two
multipliers whose operands are equal only under a lemma. With k-induction the
solver then has to show two multipliers equal, and a first trial of 3, 106 with
the lemmas below stopped at the time limit in its last induction step. The
zero-energy rows therefore cut the multiplier and let its y operands differ
between the copies where its x operands are all zero, which needs two facts
about the multiplier. Both are proved by a new row, ``cmul_items``, on the
unchanged multiplier (in the wrapper ``scale_after_multiplier`` with the
scaler cut, mode prove):

* it takes an item in every cycle with ``in_valid`` and gives it out with its
  tag three cycles later, and its operand registers hold in every other
  cycle;
* the product of an item whose x operands are all 0 is 0, whatever its y
  operands.

The miter generator (tests/mutants/module_miter.py) no longer compares an
input of a cut instance that the row watches, so that the row's lemmas can
state when it may differ. Rows that watch no such input get the same miter as
before. The miters of the whole-table run were written again with the
generator of run r22 and compared, and all are the same but those of the three
zero-energy rows, which differ only by the four comparisons of the
multiplier's y operands. The zero-energy rows watch ``u_cmul.y_*`` and assert that the copies
feed the multiplier the same y operands whenever it takes an item whose x
operands are not all 0. These inputs are compared in the low step, when the
multiplier samples them.

Lemma monitors that read the multiplier's pipeline and the reciprocal are
checked out of reset only, because the registers reset at once while a
monitor follows at the next step. A variable bit select in a lemma file is
written as a shift and mask, since the bounded search refuses the undefined
bits that a select can give. A name in a lemma file that the miter does not
declare becomes a free wire, which weakens the lemma without an error, so
every miter of this run was also read once with implicit nets forbidden, and
none had one.

Rows
----

.. list-table::
   :header-rows: 1

   * - Seed, mutant
     - Change
     - Scope (mode)
     - Verdict
     - Time (s)
   * - 1, 108
     - ``draining`` cleared whenever the ports are idle
     - ``ceq_nlms``, ports and four units cut (prove)
     - equal
     - 6
   * - 5, 91
     - ``error_ready`` set in every cycle
     - as 1, 108, error assumption, lemma (induct, depth 2)
     - equal under assumptions
     - 9
   * - 1, 22
     - bank 3 macro read during an NLMS write
     - ``port_with_bank``, BANK 3, macros, read lemmas (induct, depth 4)
     - equal
     - 15
   * - cmul_items
     - none, the multiplier's item pipeline and zero product
     - ``scale_after_multiplier``, scaler cut (prove)
     - equal
     - 48
   * - 3, 106
     - gain of a carrier with zero tap energy not cleared
     - ``ceq_nlms``, ports, snapshot and multiplier cut, sequence and zero
       assumptions, lemmas (induct, depth 4)
     - equal under assumptions
     - 19
   * - 4, 101
     - the same change
     - as 3, 106
     - equal under assumptions
     - 19
   * - 4, 110
     - the same for carrier-stream 3's gain register only
     - as 3, 106
     - equal under assumptions
     - 18
   * - 3, 97
     - carrier 1's reciprocal may start during gain steps 0 and 1
     - ``ceq_nlms``, ports and three units cut, stimulus (bmc, 120 steps)
     - visible at the module
     - 109
   * - 5, 3
     - the same, written as ``gain_step < 0``
     - as 3, 97
     - visible at the module
     - 109

1, 108 changes only the clear of ``draining``, which is set in a cycle in which
the steps run and is cleared only once they have stopped. Its next state is
the same function of the state in both copies, and register correspondence
proves it.

5, 91 sets ``error_ready`` in every cycle. The flag only holds gain step 4
until the pass's despread error is there, so the copies differ only if gain
step 4 would wait. Under the error assumption below the unchanged copy never
waits, and a lemma states that the changed copy's flag is set before any gain
step. Every other register is compared.

1, 22 lets bank 3's macro read as well as write during an NLMS write. The
macro model of the miter gives each copy its own free output for an access
that the copies do not make alike, so the macro's output after the write is
free and independent in each copy. The real output of the macro during a
write is not modelled in either copy, and free data is the safe choice
because it covers every value the write could leave. The lemmas
(tests/mutants/bank_read_lemmas.txt) state that the macro's output agrees in
both copies in the cycle after a read by the port or the array, and the bank's
read register in the cycle after that, which is when the port and the array
take it. The read register is watched. No assumption is needed.

Zero-energy rows
----------------

3, 106, 4, 101 and 4, 110 keep the gain of a carrier whose reciprocal reports a
zero energy instead of clearing it. The copies then differ in that carrier's
gain words until the next gain product loads them, and the steps multiply the
old gain by the carrier's snapshot words. The rows watch the gain words, their
clock gates and the multiplier's y operands, and compare every other register.
The lemmas (tests/mutants/nlms_zero_lemmas.txt) state:

* the pass phases of run r22, one at a time and each inside a pass;
* each carrier's energy terms, pending reciprocal, reciprocal, pending gain
  run, gain run and ready gains come in turn, no energy or gain item of a
  carrier is in the multiplier after that carrier has moved on, and none is
  left once the pass has ended;
* the energy items of a carrier end with the one that carries the last flag,
  and the gain items of a carrier pass in issue order, even stream first;
* the gain run's two products are at the stage of the multiplier that its
  step gives, so the mark of a carrier-stream (below) is clear from gain
  step 4 or 5 on;
* a gain word differs between the copies only where the unchanged copy has
  cleared it to 0 and the carrier-stream is marked.

The multiplier's pipeline is followed by monitors in the miter
(tests/mutants/nlms_multiplier_items.txt), which the cut multiplier's outputs
follow by the first fact of ``cmul_items``. The lemma on the gain words, which
names both copies, is kept apart (tests/mutants/nlms_zero_gains.txt) from the
sequence lemmas, which name the unchanged copy only.

Assumptions
-----------

Each assumption is read from the RTL or the specification and is not proved by
its row. The assumption checker (tests/mutants/ceq_tb_nlms_env.sv beside the
testbench, ``make bench-env``) tests each of them on the whole design in every
bench run, and all 12 runs pass with the new checks. Each new check was seen to
fail once on a planted change in a scratch copy of the 1.2 RTL (workload run
only), which was not kept.

.. list-table::
   :header-rows: 1

   * - Assumption (rows)
     - Source
     - Planted change and first failing line
   * - gain step 4 never waits for the despread error (5, 91)
     - the despread outputs are loaded by cycle 50 of the pass, and the energy
       terms that precede the gain steps start in cycle 51 (specification,
       Adaptation)
     - ``error_ready`` set only in a cycle with ``recip_done``: ``gain step 4
       waits for the despread error`` at 136144.299 ns
   * - a weight step of a carrier-stream whose reciprocal reported a zero
       energy reads a zero snapshot word, until the stream's next gain product
       (3, 106, 4, 101, 4, 110)
     - the energy is the sum of the squares of exactly the 64 words that the
       carrier's steps read after the snapshot has turned once (specification,
       Adaptation)
     - the reciprocal reports every energy below 2^40 as zero: ``a weight step
       of carrier-stream 0 reads a nonzero word after a zero energy`` at
       136137.788 ns
   * - no pass begins while one is busy (3, 106, 4, 101, 4, 110; run r22)
     - the NLMS engine's own sequence check
     - checked since run r13
   * - a pass or an access starts only on an idle port that has finished
       initializing (3, 27, 4, 98, 3, 93)
     - the port's own sequence checks
     - a second pass start at step 100: ``port 0 starts a pass while it
       initializes, accesses or passes`` at 136997.161 ns; an access start at
       step 100: ``port 0 starts an access while it initializes, accesses or
       passes`` at 136997.161 ns
   * - no pass and access start together (3, 27, 4, 98, 3, 93)
     - an access starts only while no pass is busy
     - an access start with every pass start: ``port 0 starts a pass and an
       access together`` at 136157.319 ns
   * - a slot is allocated only in a pass with space (3, 27, 4, 98, 3, 93)
     - the port's own sequence checks
     - steps issued without space: ``port 0 allocates a slot without space or
       outside a pass`` at 136573.985 ns
   * - at most 32 slots a pass in each bank (3, 27, 4, 98, 3, 93)
     - ``step_count`` runs from 0 to 255 once a pass
     - steps run to 263: ``port 0 allocates a slot after 32 in one pass`` at
       138364.345 ns
   * - a slot is filled only in a pass, once allocated (3, 27, 4, 98, 3, 93)
     - the port's own sequence checks
     - gains also sent to the ports: ``port 0 fills a slot outside a pass or
       before allocating it`` at 136170.340 ns
   * - each slot takes its low half before its high half (3, 27, 4, 98, 3, 93)
     - the engine issues a bank's steps low half first, and the multiplier and
       scaler keep their order
     - high half issued first: ``port 0 takes a high half out of order`` at
       136209.403 ns

The port checks read each port's own inputs, so they test the port
assumptions as the rows state them. In the 12 bench runs 68 reciprocals end,
and one of them (smp_fast) reports a zero energy, so the zero-energy check is
exercised once. Its assumption is the fact that the proof would otherwise have
to derive from the energy sum, and a trial to prove it failed. The trial was an
induction on the unchanged engine, with the other copy left uncompared, lemmas
that follow each energy term's index and zero flag through the multiplier to
the accumulator, and the words of each term found by their position after the
snapshot's turns. Once its counterexamples to induction had been removed, its
last step stopped at the time limit (300 s). Two checks alone show why. That a
sum of squares of 21-bit operands is zero only for zero operands was proved in
about a second, but that each such sum of two squares lies from 0 to 2^41,
which the accumulator needs to rule out a wrap, was still open after two
minutes with the SMT solver, both alone and inside the multiplier (300 s).
Alone, one such sum was bounded in 99 s by property-directed reachability on
the AIG (the last engine of the prove mode), but the same bounds at both
stages of the multiplier, in prove mode at ``scale_after_multiplier``, stopped
at 300 s. The trial's files are not kept.

The multiplier facts of ``cmul_items`` were seen to fail once on a scratch copy
of the RTL in which every product gets the +2 that only non-energy items need:
``cmul_items: visible in 33 s`` at step 7, on the zero-product lemma.

Planted mutants
---------------

Three planted mutants cover the new set-ups, each expected equal and shown
visible.

.. code-block:: text

   FAIL  bad_hold: visible in 10 s, expected equal (step 13, clock cycle 5 after reset: u_cmul_in_tag[7:7] differs (gold 0x0, gate 0x1))
   FAIL  bad_bank: visible in 3 s, expected equal (trace: no port differs out of reset)
   FAIL  bad_square: visible in 114 s, expected equal (step 36, clock cycle 17 after reset: u_cmul_y_rr[0:0] differs (gold 0x0, gate 0x1))

``bad_hold`` adds to the 5, 91 change a gain step 4 that waits while the error
is ready, so the error assumption leaves gain step 4 reachable. ``bad_bank``
adds to the 1, 22 change an array read one word off, and the read lemma on
the macro output fails first (step 3). ``bad_square`` adds to the 3, 106
change an energy term whose y operand is off by one, and the lemma on the cut
multiplier's y operands fails. After the gain-word lemma moved to its own
file, ``bad_square`` alone was shown visible again (130 s, same step). The
other 11 planted mutants of runs r19 and r22 were all visible in the same
run.

Reciprocal start
----------------

3, 97 and 5, 3 remove the guard that keeps carrier 1's reciprocal from
starting during carrier 0's gain steps 0 and 1. They differ from the unchanged
design when carrier 1's last energy term arrives in the three cycles after
carrier 0's reciprocal ends. With energy terms issued without a gap that
happens only when carrier 0's reciprocal normalizes for 11 to 13 cycles, which
is the case for a tap energy whose leading one is at bit 0, 1, 2, 8, 9 or 16.
Carrier 1's reciprocal then starts two cycles early, and everything that
follows from it (its ``step_shift``, its gain run and the steps that the gain
run holds off) moves with it.

The rows are now bounded searches at ``ceq_nlms`` with the ports, snapshot,
multiplier and scaler cut and a stimulus (tests/mutants/recip_start_stimulus.txt)
in which carrier 0's energy sum is 4 and carrier 1's last energy term comes as
carrier 0's reciprocal ends. Both are visible at the scaler's shift input in
cycle 53:

.. code-block:: text

   pass  s3m97: visible in 109 s, expected visible (step 109, clock cycle 53 after reset: u_scale_in_shift[5:0] differs (gold 0x0, gate 0x27))

No proof at this scope can end equal. A simulation of the NLMS engine alone,
unchanged and with the 3, 97 change side by side, with real multiplier,
snapshot and ports, banks that grant the engine in 8 cycles of every 40, and a
hand-written pass whose carrier 0 has a single correlation of 1 (not kept in
the repository), shows the same: carrier 1's reciprocal starts in cycle 411
instead of 413, and the bank requests first differ in cycle 441. In that
simulation both designs write the same words to the same addresses in the
same order in every bank, and ``swap_ready`` rises in the same cycle. With that
correlation at 200, 100,000 or 1,000,000 instead of 1 the two did not differ at
all. By reading, the
chip's outputs do not change, since the new set becomes active at a fixed chip
and the pass ends about 11 frames before it. So no chip-level test can tell
3, 97 or 5, 3 from the unchanged design, and neither is equal at the module
level. This is not proved.

What stays open
---------------

.. list-table::
   :header-rows: 1

   * - Seed, mutant
     - State and reason
   * - 3, 97; 5, 3
     - visible at ``ceq_nlms``; equal at the chip's outputs by reading and by
       one simulation, which a proof would need a scope up to the frame
       sequencer's swap for
   * - 3, 106; 4, 101; 4, 110
     - equal under two assumptions; the zero-energy assumption is tested in
       every bench run but not proved
   * - 5, 91
     - equal under the error assumption, tested in every bench run
   * - 3, 99 with the sequencer; 2, 92; 7, 96; 8, 19; 8, 27; 2, 0; 4, 7;
       8, 94; 3, 17; 7, 1; 3, 33; 6, 106; 4, 103; 4, 24; 1, 91
     - as in run r22, not tried here

What was not checked
--------------------

The cut multiplier rests on its outputs depending only on the items it takes,
which ``cmul_items`` supports by proving that its operand registers hold
without an item, while the rest is read from the RTL. The stimulus of 3, 97
and 5, 3 and the simulation each cover one case. Shift mode is not checked,
since every miter holds ``scan_en`` at 0. No RTL, testbench or model was
changed.
