More module-level proofs of the release 1.2 survivors
=====================================================

Run r22 continues the module-level proofs of run r19 on the survivors of the
release 1.2 mutation draws (runs/mutant_survivors_1_2.rst). It decides the
three rows that run r19 left undecided at 300 s, takes the CMAC change into
tiles 5 and 7, and tries seven more survivors of the NLMS engine and its bank
ports. Every mutant is a patch on the 1.2 copy in the form of run r19
(tests/mutants/sNmM.patch), and every row is in tests/mutants/proofs_1_2.txt.
The figures below come from one ``make mutant-proofs-1-2 PROOF_JOBS=3`` run and
one ``make mutant-proofs-bad PROOF_JOBS=3`` run on branch proofs13, with three
solver threads, except where they are marked as the second round's.

Method changes
--------------

Register correspondence did not merge the two copies in the undecided rows,
and reachability then worked on both copies whole. On the miter of 1, 27 the
solver's default SAT engine stopped at its conflict limit on most candidate
pairs: 7,998 flip-flops went down to 6,750. The same set-up with two
unchanged copies of ``ceq_nlms`` kept 1,321, so the cause was not the mutant.
With the plain SAT engine (``&scorr -c``) the unchanged pair merged completely,
and every prove row now uses it. It does not decide 1, 27, 6, 1 or 3, 5 alone:
with the r19 set-ups all three were still undecided at 300 s. They need
invariants that are not equalities between the copies.

Two initial values were also left free in both copies, which kept register
correspondence from starting on equal states. The front end replaces each
clock gate's latch by a flip-flop without an initial value. It now starts at
0 in both copies, which the miter never shows, because the clock is low in the
first step and the gate is open then. The reset values of 32-bit registers
(``mu_held``) are written as plain numbers in the flattened netlist and were
skipped, so they now start at their reset value like the others.

The ports column takes two new entries:

.. list-table::
   :header-rows: 1

   * - Ports entry
     - Effect
   * - ``lemmas:FILE``
     - SystemVerilog text from tests/mutants/FILE is added to the miter. A line
       that names ``NAME_COPY`` is written once for each copy. Its assertions
       are proved with the miter and are assumed in the earlier steps of
       k-induction. Its assumptions restrict the inputs, and each one states
       its source in the design.
   * - ``watch:PATTERN``
     - Registers named PATTERN become outputs that are not compared, so a
       lemma can name a register that the mutant lets differ between
       the copies. A watched register that the mutant removes from the gate
       copy is connected in the gold copy only.

``dff:`` patterns now select registers of the proof's own module only, not
those inside cut instances. The wrapper tests/mutants/port_with_bank.sv holds
one NLMS port and its weight bank, wired as in ``linsang_ceq``. The filter
array takes the bank's data only two cycles after its own read, so the
wrapper shows the data at that time only and the port's own use of it stays
inside the port.

Decided rows
------------

1, 27 (NLMS port 3 reports a read done while initializing) is proved at
``ceq_nlms`` with the multiplier, reciprocal, snapshot, scaler and ports 0 to 2
cut, every register compared and two lemmas on each copy: ``init_busy`` is
high while port 3 initializes, and no indirect access runs while it does
(tests/mutants/nlms_init_lemmas.txt). The initialization ends once, and
``wacc_start`` waits for ``init_busy`` to fall, so the lemmas are inductive.

6, 1 (NLMS port 3 reports a write done while passing) is proved in the same
scope under two assumptions. Neither is proved here:

* No symbol end with an update comes while a pass is busy. This is the NLMS
  engine's own sequence check ``!pass_begin || !pass_busy``, which the checker
  of run r13 tests in every bench run of ``make bench-env``.
* Bank 3 refuses a request for at most 32 cycles in a row. The bank grants
  the NLMS port in every cycle in which the array does not read it, and the
  frame sequencer's array read lasts 32 cycles a frame, with at least six
  free cycles before the next one.

The lemmas (tests/mutants/nlms_pass_lemmas.txt) keep the pass phases in order
inside ``pass_busy`` and bound the progress of a pass while an indirect access
to bank 3 is in flight. The access starts only while no pass is busy, and each
of its two bank requests waits at most 32 cycles. The port starts its pass only
after 16 snapshot loads and 64 energy terms. The pass therefore cannot reach the
port before the access ends.

3, 5 (CMAC of tile 6 accumulates in every cycle) is proved in the r19 scope
with the accumulators watched and lemmas from the frame cycle
(tests/mutants/cmac6_lemmas.txt). A frame starts only after cycle 37 of the
last one, the CMAC's stage flags follow the frame cycle of their product, the
array reads the tile sums four cycles after the last product of a group, and
the accumulators of both copies are equal from frame cycle 4 to 35. The extra
terms arrive from cycle 36, after the last read, and the first term of the next
frame clears them. 6, 14 and 1, 0 are the same change in tiles 5 and 7
(1, 0 is written as the CMAC's gate enable tied high, which is what
``enable | ~reset_n`` stuck at 1 does to that gate) and are proved the same
way. Without the lemmas, the r19 set-up of 3, 5 with the new solver settings
was still undecided at 300 s.

7, 100 (the gain register of carrier-stream 1 is clocked whenever the scaler's
tag says gain) is proved at ``ceq_nlms`` with the multiplier, snapshot, scaler,
reciprocal and all four ports cut. The extra loads take the register's own
value, and register correspondence alone proves it.

Results
-------

``make mutant-proofs-1-2 PROOF_JOBS=3`` took 8 min 23 s for the 29 rows (run
r19: 7 min 4 s for 20 rows). Each row has its own time limit in the table
(120 to 300 s). Rows marked r19 keep their run r19 set-up. In the second
round the table holds 33 rows, and ``make mutant-proofs-1-2 PROOF_JOBS=4`` took
6 min 7 s. The rows marked second round show the times of that run.

.. list-table::
   :header-rows: 1

   * - Seed, mutant
     - Change
     - Scope (mode)
     - Verdict
     - Time (s)
   * - 3, 13
     - ring c1a1 reads the macro also for zero reads
     - r19 (prove)
     - equal
     - 1
   * - 6, 3
     - the same change, written as ``read_zero`` stuck at 0
     - r19 (prove)
     - equal
     - 1
   * - 6, 26
     - ring c0a1 ``read_address`` never reset
     - r19 (prove)
     - equal
     - 1
   * - 6, 11
     - ring control ``read_load`` never reset
     - r19 (induct, depth 6)
     - equal
     - 1
   * - 4, 1
     - code buffer ``write_data`` never reset
     - r19 (prove)
     - equal
     - 12
   * - 6, 10
     - code buffer carrier 0 ``return_address`` never reset
     - r19 (prove)
     - equal
     - 17
   * - 2, 32
     - NLMS port 3 ``read_return`` never reset
     - r19 (induct, depth 6)
     - equal
     - 12
   * - 8, 2
     - correlator slice 0 ``sum_i`` never reset
     - r19 (induct, depth 6)
     - equal
     - 12
   * - 4, 3
     - filter array ``sum_valid`` never reset
     - r19 (prove)
     - equal
     - 5
   * - 6, 110
     - filter array ``save_ready`` never reset
     - r19 (prove)
     - equal
     - 7
   * - 3, 20
     - NLMS scaler ``out_tag`` never reset
     - r19 (prove)
     - equal
     - 19
   * - 1, 27
     - NLMS port 3 reports a read done while initializing
     - ``ceq_nlms``, ports 0 to 2 and four units cut, lemmas (induct, depth 4)
     - equal
     - 31
   * - 6, 1
     - NLMS port 3 reports a write done while passing
     - as 1, 27, two assumptions (induct, depth 4)
     - equal under assumptions
     - 51
   * - 3, 5
     - CMAC of tile 6 accumulates in every cycle
     - ``array_with_sequencer``, other tiles and correlators cut, lemmas
       (prove)
     - equal
     - 94
   * - 6, 14
     - CMAC of tile 5 accumulates in every cycle
     - as 3, 5 for tile 5 (prove)
     - equal
     - 101
   * - 1, 0
     - CMAC of tile 7 accumulator gate held open
     - as 3, 5 for tile 7 (prove)
     - equal
     - 90
   * - 7, 100
     - gain register 1 loaded whenever the scaler's tag says gain
     - ``ceq_nlms``, ports and four units cut (prove)
     - equal
     - 6
   * - 3, 97
     - reciprocal may start during gain steps 0 and 1
     - ``ceq_nlms``, ports and three units cut (prove)
     - undecided (time limit)
     - 122
   * - 5, 3
     - the same, written as ``gain_step < 0``
     - as 3, 97 (prove)
     - undecided (time limit)
     - 122
   * - 3, 27
     - NLMS port 1 takes ``we`` from the access inputs while idle
     - ``port_with_bank``, BANK 1, macros, port assumptions, slot count,
       lemmas (induct, depth 4), second round
     - equal under assumptions
     - 9
   * - 4, 98
     - NLMS port 0 clears entry 0 while idle with ``access_write`` high
     - as 3, 27 with BANK 0, second round
     - equal under assumptions
     - 9
   * - 3, 93
     - NLMS port 3 writes a low half into the high half as well
     - as 3, 27 with BANK 3, second round
     - equal under assumptions
     - 9
   * - 3, 106
     - gain of a carrier with zero tap energy not cleared
     - ``ceq_nlms``, ports cut, sequence assumption (prove), second round
     - undecided (time limit)
     - 121
   * - 4, 101
     - the same change
     - as 3, 106, second round
     - undecided (time limit)
     - 121
   * - 4, 110
     - the same for carrier-stream 3's gain register only
     - as 3, 106, second round
     - undecided (time limit)
     - 122
   * - 3, 99
     - ring c0a1 never masks a zero read
     - r19 ``ring_with_control`` (bmc, 20 cycles)
     - visible at the wrapper
     - 18
   * - 3, 99
     - the same
     - r19 ``ring_with_sequencer`` (bmc, 30 cycles)
     - undecided (no trace within the depth)
     - 115
   * - 3, 92
     - code buffer carrier 0 ``flight_valid`` never reset
     - r19 (bmc, 15 cycles)
     - visible at the module
     - 21
   * - 1, 105
     - code buffer carrier 1 ``current_valid`` inverted at a word change
     - r19 (bmc, 15 cycles)
     - visible at the module
     - 28
   * - 2, 20
     - tap correlator ``readout`` never reset
     - r19 (bmc, 10 cycles)
     - visible at the module
     - 3
   * - 7, 32
     - filter array frame information taken in every cycle but cycle 0
     - r19 (bmc, 10 cycles)
     - visible at the wrapper
     - 5
   * - 7, 32
     - the same
     - ``array_with_out_stage``, tiles and correlators cut, lemmas (induct,
       depth 4), second round
     - equal
     - 21
   * - 1, 100
     - reciprocal cleared while normalizing instead of when normalizing ends
     - ``ceq_nlms``, ports and three units cut (prove)
     - visible at the module
     - 83

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r19
     - Run r22
     - Second round
   * - survivors proved equal
     - 11
     - 17, one of them (6, 1) under two assumptions
     - 21, four of them (6, 1 and the three port rows) under assumptions
   * - rows undecided
     - 4 (1, 27, 6, 1, 3, 5 and 3, 99 with the sequencer)
     - 6 (3, 97, 5, 3, 3, 27, 4, 98, 3, 93 and 3, 99 with the sequencer)
     - 6 (3, 97, 5, 3, 3, 106, 4, 101, 4, 110 and 3, 99 with the
       sequencer)
   * - survivors visible at a module port and not proved equal
     - 5
     - 6 (1, 100 added)
     - 5 (7, 32 proved equal with the output stage)
   * - survivors not tried
     - 29
     - 20
     - 17

The target fails on the six undecided rows in both rounds, as run r19's did
on its four.

Visible rows
------------

The traces of the r19 rows name the same ports as in run r19, with other bits,
because the macros and clock gates now start from equal values. The new one:

.. code-block:: text

   pass  s1m100_free: visible in 83 s, expected visible (step 45, clock cycle 21 after reset: u_cmul_y_rr[15:0] differs (gold 0xe7d9, gate 0x0))

1, 100 is a finding at ``ceq_nlms``. Carrier 0's reciprocal ends in a cycle in
which carrier 1's is pending, so carrier 1's starts in that cycle, before
``gain_pending`` is set, and the guard that keeps a start away from gain steps
0 and 1 does not see it. The gain steps then read ``recip_value`` during
carrier 1's normalization, where the mutant has already cleared it. By the
RTL (not run), the unchanged design clears it when the normalization ends, so
in the same case it also reads a cleared value when carrier 1's normalization
takes fewer than two cycles. A chip-level test must bring carrier 1's last
energy term before carrier 0's reciprocal is done. The engine issues carrier
1's 32 energy terms after carrier 0's last, and a reciprocal takes at most
about 31 cycles (up to 12 normalization steps and 17 division steps), so the
case is ruled out by about one cycle if the energy terms are issued without a
gap. That margin was read, not proved.

Port rows
---------

3, 27, 4, 98 and 3, 93 change only the port's request registers or its
entries while they are not used, which shows at ``ceq_nlms_port``'s own ports.
They are therefore tried at ``port_with_bank``, with the bank's macro cut at
its pins. With free inputs the port can be driven in ways that the NLMS engine
never uses, and each trace of 3, 93 found one of them. The rows now assume
(tests/mutants/port_fill_assumptions.txt), without proof:

* the port's own sequence checks: a pass or an access starts only on an idle
  port that has finished initializing, and a slot is allocated only while
  there is space and filled only once allocated;
* one pass at a time, since the engine's ports end their pass before the swap
  that the next pass waits for;
* no pass and access start in one cycle, since the engine starts an access
  only while no pass is busy and a pass reaches its ports only in its energy
  phase;
* steps are allocated and filled only while the port passes, and each slot
  takes its low half before its high half, since the engine issues a bank's
  steps low half first and the multiplier and scaler keep their order.

The traces that led to them, each at the macro's write port:

.. code-block:: text

   FAIL  s3m93: visible in 8 s, expected equal (step 6, clock cycle 2 after reset: macro0_write[35:35] differs (gold 0x0, gate 0x1))
   FAIL  s3m93: visible in 39 s, expected equal (step 136, clock cycle 67 after reset: macro0_write[52:52] differs (gold 0x1, gate 0x0))
   FAIL  s3m93: visible in 52 s, expected equal (step 146, clock cycle 72 after reset: macro0_write[45:34] differs (gold 0x1, gate 0x802))

The first starts a pass during the initialization and fills slot 0 between two
initialization writes. The second starts a pass and an indirect write in the
cycle after the initialization, so the pass fills the entry that the write has
loaded. The third fills slots that were never allocated and starts a second
pass inside the first. With the sequence checks added, a trial run of the row
had ended undecided at 121 s before the table run found the second trace, so
an undecided port row is no sign that no trace exists. With all the
assumptions above the three rows were undecided at 120 s in a trial run and
in the table run. The second round decides them.

Planted mutants
---------------

``make mutant-proofs-bad PROOF_JOBS=3`` holds three more planted mutants, one
for each new form, each expected equal: ``wacc_start`` without its wait for
``init_busy`` together with the 1, 27 change (the 1, 27 set-up),
``pass_busy`` set one cycle late (the 6, 1 set-up with its assumptions, depth
8, which shows that the assumptions leave passes possible) and tile 6's
accumulator starting a group at 1 instead of 0 (the 3, 5 set-up, searched by
bmc to 12 cycles). All nine were shown visible (1 min 18 s):

.. code-block:: text

   FAIL  bad_init: visible in 3 s, expected equal (step 2, clock cycle 0 after reset: g_port_1__u_port_access_start[0:0] differs (gold 0x0, gate 0x1))
   FAIL  bad_pass: visible in 4 s, expected equal (step 3, clock cycle 0 after reset: pass_busy[0:0] differs (gold 0x1, gate 0x0))
   FAIL  bad_cmac: visible in 16 s, expected equal (step 15, clock cycle 6 after reset: u_filter_array_g_tile_6__u_tile_u_cmac_acc_i[0:0] differs (gold 0x0, gate 0x1))

The r19 planted mutants were shown visible again with the changed script. A
first version of ``bad_cmac``, which never cleared the accumulator, shows only
at the second group of a frame, and bmc had not reached it after 33 steps and
300 s, so it was replaced. The port assumptions were not seen to fail on a
planted mutant, because none of their rows decides equal. In the second round
``bad_step`` shows the port set-up visible.

Second round
------------

The second round decides the three port rows and 7, 32, and tries the three
survivors that leave the gain of a zero-energy carrier in place. The figures
come from one ``make mutant-proofs-1-2 PROOF_JOBS=4`` run and one
``make mutant-proofs-bad PROOF_JOBS=3`` run on branch proofs13b.

.. list-table::
   :header-rows: 1

   * - Seed, mutant
     - Scope (mode)
     - Verdict
     - Time (s)
   * - 3, 27
     - ``port_with_bank``, BANK 1, port assumptions, slot count, lemmas
       (induct, depth 4)
     - equal under assumptions
     - 9
   * - 4, 98
     - as 3, 27 with BANK 0
     - equal under assumptions
     - 9
   * - 3, 93
     - as 3, 27 with BANK 3
     - equal under assumptions
     - 9
   * - 7, 32
     - ``array_with_out_stage``, tiles and correlators cut, lemmas
       (induct, depth 4)
     - equal
     - 21
   * - 3, 106
     - ``ceq_nlms``, ports cut, sequence assumption (prove)
     - undecided (time limit)
     - 121
   * - 4, 101
     - as 3, 106
     - undecided (time limit)
     - 121
   * - 4, 110
     - as 3, 106
     - undecided (time limit)
     - 122

The port rows need one more assumption, which is not proved. A pass allocates
at most 32 slots in each bank (tests/mutants/port_step_count.txt), because the
NLMS engine's ``step_count`` runs from 0 to 255 once a pass and allocates a
slot in bank ``step_count[2:1]`` on each low half. With it added to the r22
set-up, all three rows were still undecided at 300 s in a trial, so they are
now proved by k-induction with every register compared but those named
below. The lemmas
(tests/mutants/port_pass_lemmas.txt) count the slots and steps of the pass in
the miter and tie them to the port's counters. The slots allocated and the
steps filled each equal the words written plus the port's own count, the reads
in flight are those between ``merged_count`` and ``read_count``, and a write
request always has a merged slot. The 32nd write therefore leaves no request
up, and ``req`` is low whenever the port neither initializes, passes nor
accesses the bank. The copies may then differ only where no request or write
looks: ``we`` while ``req`` is low (3, 27), a slot not yet filled, and the high
half of a slot that holds only its low half (4, 98 and 3, 93). These registers
and the bank's read register are watched. The macro's output is free in each
copy until its first access, so it and the read register are compared from
then on.

7, 32 is proved at a new wrapper, tests/mutants/array_with_out_stage.sv, which
adds the output stage to the frame sequencer and the filter array, wired as in
``linsang_ceq``. The frame information changes only as a frame starts, so the
mutant's ``sum_info`` differs from the unchanged one only before the first
frame and in frame cycle 1. The
output stage takes ``sum_info`` only with ``sum_valid``, which comes in frame
cycles 14 to 38. The lemmas (tests/mutants/info_lemmas.txt) state the frame
cycle bounds of run r22, the schedule of the sum pipeline and the two copies'
``sum_info`` from frame cycle 2 on. The r19 row at the array wrapper stays in
the table and still shows the difference there.

3, 106, 4, 101 and 4, 110 are tried at ``ceq_nlms`` with only the ports cut, so
the multiplier, snapshot, scaler and reciprocal are in scope. They also assume
the sequence check of 6, 1 (tests/mutants/nlms_sequence_assumption.txt),
because a pass that begins while one is busy reloads the snapshot during the
weight steps. The three were undecided at 120 s in a trial and in the table
run. A proof must show that a carrier whose energy sum is zero has only zero
words in the snapshot, which ties its 32 energy terms to the 128 steps that
read the same words after the snapshot has turned once. No lemma for that was
written, and the sequence assumption was not seen to fail on a planted mutant.

Two planted mutants cover the new forms. With them the planted table holds 11
rows, and all 11 were shown visible in under 4 min:

.. code-block:: text

   FAIL  bad_step: visible in 124 s, expected equal (step 145, clock cycle 71 after reset: u_port_addr[5:5] differs (gold 0x1, gate 0x0))
   FAIL  bad_info: visible in 6 s, expected equal (step 11, clock cycle 4 after reset: u_filter_array_sum_info[25:25] differs (gold 0x1, gate 0x0))

``bad_step`` writes the pass's words into the active set instead of the other
one, in the set-up of 3, 27. By the RTL, the port raises that write request
only once a slot has been filled, read and merged, so the port assumptions and
the slot count leave a whole pass step reachable. ``bad_info`` takes the frame information in frame
cycle 20 instead of cycle 0, in the set-up of 7, 32. Its lemma on ``sum_info``
fails first, and without the lemmas the difference reached ``despread`` at
step 41 in 35 s in a trial.

What stays open
---------------

.. list-table::
   :header-rows: 1

   * - Seed, mutant
     - State and reason
   * - 3, 97; 5, 3
     - undecided at 120 s with the reciprocal in scope; the proof needs the
       reciprocal's timing against the gain steps, and 1, 100 shows that the
       guard alone does not give it at ``ceq_nlms`` with free inputs
   * - 3, 99 with the sequencer
     - as in run r19, no trace within 30 cycles
   * - 2, 92; 7, 96; 8, 19; 8, 27
     - no test that the specification allows (run r18); 8, 27 is not
       equivalent
   * - 2, 0; 4, 7; 8, 94; 1, 108; 5, 91
     - need the NLMS pass timing against the frame sequencer (a pass ends
       before the swap chip) or the output stage's despread timing, which no
       scope here holds
   * - 3, 106; 4, 101; 4, 110
     - undecided at 120 s at ``ceq_nlms`` with the multiplier and the snapshot
       in scope; zero tap energy gives zero steps only if a zero energy sum
       means zero snapshot words for that carrier, for which no lemma is
       written
   * - 3, 17; 7, 1
     - need the sequencer, rings, array and output stage together; not tried
   * - 3, 33; 6, 106; 4, 103
     - span two clocks, for which the miter has no form
   * - 4, 24; 1, 91
     - span two clocks; caught by the next release's testbench (run r23)
   * - 1, 22
     - the macro's read data during an NLMS write is not modelled

What was not checked
--------------------

The two assumptions of 6, 1, the port assumptions, the slot count of the port
rows and the sequence assumption of 3, 106, 4, 101 and 4, 110 are read from the
RTL and from the NLMS engine's sequence checks, and are not proved. Two of
them are checked beside every bench run by the assumption checker (``make
bench-env``, which CI runs): the symbol-end rule, and since this run the bound
of 32 cycles on a bank's refusal of the NLMS engine. The checker now also
flags a reciprocal that starts in the cycle in which the other carrier's ends
(design review, W3). All 12 runs pass with both new checks, and each was seen
to fail on a planted change in a scratch copy of the RTL: a reciprocal eight
cycles longer, and the bank grant held off for one cycle after the array's
read, which reports bank 0 refused for 33 cycles. With the reciprocal longer
by three to five cycles no run reports a start, by six cycles 2 of the 12
runs do, and by seven cycles 7. The port assumptions and the slot count are
not checked by any test. Shift mode is
not checked, since every miter holds ``scan_en`` and ``test_mode`` at 0. The
cut instances rest on their outputs depending only on their inputs, and the
macro model on the assumptions of run r19. No RTL, testbench, model or draw
setting was changed, and the interface specification's section on surviving
mutants still covers the release 1.0 survivors only.
