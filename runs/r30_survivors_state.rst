Draws on the next release's testbench and the state of every survivor
=====================================================================

Run r30 makes the mutation draws of seeds 1 to 8 again on the next release's
testbench with the reset_core phase of run r29, and gives the state of each of
the 48 survivors that the same draws left on the release 1.2 testbench
(runs/mutant_survivors_1_2.rst), after the tests of runs r23 and r29 and the
module-level proofs of runs r19, r22, r24 to r27 and r31.

Draws
-----

Each seed ran with its own ``--out`` in a clean clone of commit 898d2d4
(``signoff run signoff/linsang_ceq_1_3.toml --only mutants --seed N -j 3``),
two to three draws at a time from 10:13 to 11:17, beside the whole sign-off of
run r28 and the module proofs. The survivors of each seed are those of run
r23 but seed 7's number 96. The survivors are listed in runs/mutant_survivors_1_3.rst, made
again from these draws (``make mutant-survivors DRAW_DIR=build/draws_r30
DRAW_SEEDS="1 2 3 4 5 6 7 8" SURVIVORS_TABLE=runs/mutant_survivors_1_3.rst``).

.. list-table::
   :header-rows: 1

   * - Seed
     - All modules, 1.1.1 testbench (run r18)
     - All modules, run r23
     - All modules, this run
     - Control, 1.1.1 testbench
     - Control, run r23
     - Control, this run
     - Draw time (s)
   * - 1
     - not drawn
     - 27 of 30
     - 27 of 30
     - not drawn
     - 17 of 20
     - 17 of 20
     - 758
   * - 2
     - 27 of 30
     - 27 of 30
     - 27 of 30
     - 19 of 20
     - 19 of 20
     - 19 of 20
     - 881
   * - 3
     - 24 of 30
     - 24 of 30
     - **24 of 30**
     - 14 of 20
     - 15 of 20
     - 15 of 20
     - 1,330
   * - 4
     - 24 of 30
     - 27 of 30
     - 27 of 30
     - 16 of 20
     - 16 of 20
     - 16 of 20
     - 1,058
   * - 5
     - 29 of 30
     - 29 of 30
     - 29 of 30
     - 18 of 20
     - 19 of 20
     - 19 of 20
     - 606
   * - 6
     - 24 of 30
     - 24 of 30
     - **24 of 30**
     - 18 of 20
     - 18 of 20
     - 18 of 20
     - 1,004
   * - 7
     - 27 of 30
     - 28 of 30
     - 28 of 30
     - 18 of 20
     - 18 of 20
     - 19 of 20
     - 798
   * - 8
     - 23 of 30
     - 27 of 30
     - 27 of 30
     - 18 of 20
     - 19 of 20
     - 19 of 20
     - 746

Seed 7 number 96 is caught by the reset_core phase of run r29, so seed 7
reaches 19 of 20 in control logic, and no other verdict changed. 45 survivors
remain. Seeds 3 and 6 miss the 85% bar over all modules with 24 of 30, and
every seed meets the 70% bar in control logic. Their
all-module survivors are 5, 13, 17, 20, 27 and 33 of seed 3 and 1, 3, 10, 11,
14 and 26 of seed 6. All of them are proved equal at the module level, 3, 27,
3, 33 and 6, 1 under assumptions and 3, 17 in three proved parts (run r31).
Of seed 3's control survivors, 93, 99 and 106 are equal under assumptions, and
92 and 97 are visible at a module port.

State of the survivors
----------------------

.. list-table::
   :header-rows: 1

   * - Outcome
     - Seed, mutant
     - Test or proof that decides it
   * - caught by a test
     - 1, 91; 4, 24; 7, 96
     - reset_smp_cfg and reset_core (run r23), reset_core (run r29)
   * - equal at the module level
     - 1, 0; 3, 5; 6, 14 (CMAC accumulators); 1, 22 (bank 3 read during a
       write); 1, 27 (port 3 initialization); 1, 108 (``draining``); 2, 32;
       3, 13; 3, 20; 4, 1; 4, 3; 6, 3; 6, 10; 6, 11; 6, 26; 6, 110; 8, 2
       (registers without reset and ring reads); 4, 103 (``pilot_arm``, behind
       the reset synchronizers); 7, 1 (despread pilot flag); 7, 32 (frame
       information); 7, 100 (gain register)
     - runs r19, r22, r24, r25 and r26
   * - equal in three proved parts
     - 3, 17 (second line shift in cycle 35)
     - run r31: the ring words hold from cycle 33 to 35 of the third reload
       frame, one tile with its input held keeps its line equal outside cycles
       34 and 35, and the correlators step only in cycles 1 to 16. That the
       one-tile proof covers all eight tiles is argued from the wiring, and
       the whole-line row stays undecided at 300 s
   * - equal in the functional mode
     - 8, 19 (bank 3 enabled in test mode)
     - run r25 with ``test_mode`` at 0; in the shift mode it enables the
       macro, which the assumption checker reports in reset_smp_cfg, outside
       the sign-off's bench
   * - equal under assumptions that the assumption checker tests in every
       bench run
     - 2, 0; 8, 94 (``SWAP_LATE`` logic); 3, 27; 3, 93; 4, 98 (port requests
       and entries); 6, 1 (port 3 pass); 3, 99 (zero reads); 3, 106; 4, 101;
       4, 110 (zero-energy gain); 5, 91 (``error_ready``); 3, 33; 6, 106
       (register port handshake); 2, 20 (correlator readout without reset)
     - runs r22, r24, r25, r26 and r31
   * - equal under assumptions, one of them not testable
     - 4, 7 (``SWAP_LATE`` status)
     - run r25; the register file's registers without reset start alike in
       both copies
   * - visible, equal when compared as transfers
     - 8, 27 (``wacc_req`` toggles while an access waits)
     - run r26; the access starts at most one clk_core cycle later, so only
       the acknowledge moves, which the specification leaves free
   * - visible at a module port, no test found
     - 2, 92 (despread pilot flag); 3, 97 and 5, 3 (reciprocal start); 1, 100
       (reciprocal clear); 1, 105 and 3, 92 (code buffer prefetch)
     - see below

The six visible survivors, with what is known of each:

* 2, 92: the module trace (run r25) stops the sample stream between the frame
  information of chips 254 and 255 of a pilot symbol. That stop can be placed
  from the ports, and the specification defines the outcome, but the model
  keeps every control write and reset at least 8 chips from a symbol
  boundary and refuses the stimulus (run r29). A test needs the model to
  accept a stop while no chip is pending, which is a change of its behaviour.
* 3, 97 and 5, 3: carrier 1's reciprocal starts two cycles early when carrier
  0's energy is small and the energy terms come without a gap (run r24). A
  side-by-side simulation of the engine wrote the same words in the same
  order. That is one stimulus, not a proof.
* 1, 100: visible at ``ceq_nlms`` with free inputs (run r22); the start that
  it needs is ruled out by about one cycle by reading (design review, W3), and
  the assumption checker never sees it.
* 1, 105: differs only when the next code word is still unfetched at a word
  change, which takes carrier-1 code writes in every cycle for at least 624
  cycles, longer than the 512-cycle bursts that the specification guarantees.
* 3, 92: loads code word 0 one cycle early after ``rst_core_n``. Run r31
  shows it at the code buffer with a carrier-0 code write burst that starts in
  the second cycle after the release and lasts to the first pilot frame. The
  same burst keeps the unchanged reader from ever fetching its start word
  (design review, W5).

1, 105 was found visible at its module with free inputs in run r19 and was not
tried at a larger scope.

Proof tables
------------

After the branches of runs r24 to r27 were joined, every table was run once on
the same tree, with the miters read with implicit wires forbidden, so that a
lemma naming an undeclared signal fails (four proof jobs). The 1.2 table and
the planted mutants were run again after the rows of run r31 were added (last
two rows of the table below):

.. list-table::
   :header-rows: 1

   * - Target
     - Rows
     - Result
     - Time
   * - ``make mutant-proofs-1-2``
     - 52
     - 51 as expected, 3, 17 undecided at 301 s
     - 12 min 8 s
   * - ``make mutant-proofs``
     - 9
     - 9 as expected (the default draw's 4, 29, 7 and 101, and the
       multiplier pipeline)
     - 2 min 55 s
   * - ``make mutant-proofs-bad``
     - 26
     - 26 planted mutants shown visible
     - 4 min 28 s
   * - ``make mutant-proofs-1-2`` with run r31's rows
     - 57
     - 56 as expected, the whole-line row of 3, 17 undecided at 302 s
     - 10 min 38 s
   * - ``make mutant-proofs-bad`` with run r31's planted mutants
     - 30
     - 30 planted mutants shown visible
     - 4 min 3 s

``make bench-env`` passes all 12 runs with every assumption check of runs r13,
r22 and r24 to r27 beside the bench, and with three more: ``swap_ready`` falls
only after a cycle with ``swap_done``, a pass is never busy for 965 cycles
without ``swap_ready`` (the assumptions of 2, 0, 8, 94 and 4, 7), and
``test_mode`` holds every macro enable low. Each of the three failed once on a
planted change: ``swap_ready`` cleared one cycle after ``swap_done`` (adapt90,
"swap_ready fell after a cycle without swap_done"), the deadline lowered to
100 cycles in a scratch copy of the checker (adapt90, "an NLMS pass busy for
100 cycles without swap_ready"), and the patch of 8, 19 (reset_smp_cfg,
"macro enables 0000111100 high in test mode").

Function checks of the final testbench
--------------------------------------

The function checks of the next release's configuration ran on commit
059fe03, which holds the reset_core phase of run r29, in the build folder of
run r28 with its layouts (``signoff run signoff/linsang_ceq_1_3.toml --only
lock,design,bench,coverage,gatesim,faults -j 6``, 10:51 to 11:25, beside the
draws):

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        17 of 17 items passed, 28 s
    PASS  coverage     3 of 3 items passed, 29 s
    PASS  gatesim      24 of 24 items passed, 1403 s
    PASS  faults       13 of 13 items passed, 630 s
    SIGNOFF PARTIAL linsang_ceq-1_3 (not signed off): 6 passed

The new phase passes on the RTL, and on the synthesized and final netlists
from three random starts and from all ones, and the six bench faults of the
configuration still fail their runs. Coverage stays at 99.73% of lines and
99.31% of branches, and the sign-off's RTL simulation of the bench took
27.9 s. The whole sign-off of run r28 ran before this phase was added.

What stays open
---------------

The six visible survivors above have no test, and the joint of 3, 17's three
parts is argued, not proved. The
assumptions are tested by the bench's traffic, which is not a proof that no
other traffic within the specification breaks them. Shift mode is not
compared in any proof.
