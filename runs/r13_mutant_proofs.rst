Module-level proofs of the surviving mutants
============================================

Run r13 replaces the top-level equivalence proofs of run r06, which stopped
undecided at 900 s after register correspondence had merged only about 22,000
of the 82,700 registers of the two copies. Each of the four survivors is now
compared with the RTL at the level of the module that it changes:
``ceq_nlms_snapshot`` for mutants 4 and 29, and ``ceq_nlms`` with its
submodules for 7 and 101. Both copies are read with read_slang and flattened,
the kit's clock gate is the latch model in tests/mutants/cells.v, and the
miter makes the clock itself, one formal step per phase. The copies start from
any state, spend their first cycle in reset and then share every input, which
changes only while the clock is low. ``scan_en`` is held at 0. Each mutant gets
a proof without input assumptions, which looks for a trace, and a proof under
the assumptions that the parent module meets. The snapshot proofs are
k-induction with lemmas on every loaded word, and the ``ceq_nlms`` proofs are
register correspondence followed by property-directed reachability.

The record is one ``make mutant-proofs PROOF_JOBS=2`` run on commit 5c59bd2
in /var/cache/linsang-ceq/wt-mproof, each proof in its own folder with its own
time limit (the rows of tests/mutants/proofs.txt):

.. code-block:: text

   pass  m04_free: visible in 8 s, expected visible (step 2, clock cycle 0 after reset: tail[42:42] differs (gold 0x0, gate 0x1))
   pass  m04_loaded: equal in 155 s, expected equal
   pass  m29_free: visible in 8 s, expected visible (step 2, clock cycle 0 after reset: tail[210:210] differs (gold 0x0, gate 0x1))
   pass  m29_loaded: equal in 151 s, expected equal
   pass  m07_free: visible in 80 s, expected visible (step 147, clock cycle 72 after reset: wacc_rdata[4:4] differs (gold 0x1, gate 0x0))
   FAIL  m07_contract: undecided in 1502 s, expected equal (status TIMEOUT, exit 8)
   pass  m101_free: visible in 88 s, expected visible (step 185, clock cycle 91 after reset: nlms_wdata[21:0] differs (gold 0x3ffb24, gate 0x7ffb))
   FAIL  m101_paced: undecided in 1501 s, expected equal (status TIMEOUT, exit 8)
   module proofs: 2 of 8 failed

The free proofs of 7 and 101 look for a trace with some inputs tied, so that
the search stays shallow: for 7 no pass starts and every bank request is
granted, and for 101 one pass starts in the first cycle, the data are fixed
and read data return as the bank returns them. A trace of a tied environment
is a trace of the free module. The proofs under assumptions tie nothing.

The traces are in each proof's folder (``trace.vcd``). Every survivor reaches a
port of its module, so the written arguments of run r06 were each checked
against its trace. For 4 and 29 the tail shows a word from before the reset in
the first cycle, which the argument already excluded by the order of loads and
reads inside ``ceq_nlms``. For 7 the trace shows more than the argument said:
after a read with bit 4 set, the next access clears the bit while it waits,
and if that access is a write the bit stays cleared until the next read. The
register file still never sees it, because it takes ``wacc_rdata`` only with
the done of a read, and that edge reloads all 28 bits. For 101 further symbol
ends in the middle of a pass, with a new ``OUT_SCALE``, move the shift of the
carrier whose reciprocal finished last, and a weight step is staged with it.
The argument had relied on ``OUT_SCALE`` changing only at a symbol boundary,
while the setting held by the engine moves at every symbol end, so it now
rests on no symbol end falling inside a pass. The interface specification's section on surviving mutants
states each assumption and what stands on argument.

The proofs of 7 and 101 under assumptions ran to their 1500 s limit. After
register correspondence had merged the two copies, reachability was still
adding clauses in frames 19 and 24 of its latest pass when it was stopped.
A trial in which the multiplier's products were cut to one free value shared
by both copies (the mutants do not reach the multiplier's inputs) ended
undecided at the same limit for both (1502 s each), so it was not kept. These
two mutants therefore rest on the written arguments and on the testbench's
checks of their assumptions, and signoff/pending keeps the row
``mutant_proofs`` for them. ``make mutant-proofs`` fails until they decide.

A checker of the assumptions on the NLMS engine's nets
(tests/mutants/ceq_tb_nlms_env.sv) runs beside the testbench in every bench
run of ``make bench-env``: no rotation of the snapshot and no read of its
tail before the 16th load after a reset, no symbol end while a pass is busy,
and the indirect access request held until done with its fields steady. All
12 runs pass (``make bench``, 2 minutes), and so does the sign-off bench check
(``signoff run ... --only bench``: 17 of 17 items, 48 s). With the tail check
set to 17 loads and the pacing check inverted, the adapt90 run failed with
"snapshot tail read after 16 loads since reset" and "symbol end while an NLMS
pass is busy", so those two checks are seen to fire. The rotation and
request checks were not planted.

``make mutant-proofs`` fails on any verdict other than the table's.
``make mutant-proofs-bad`` plants a flipped tail bit in lane 1 (with and
without the snapshot's assumptions) and a flipped ``wacc_rdata[4]`` at a read,
each expected equal, and passes only when every one of them is shown visible:

.. code-block:: text

   FAIL  bad_tail: visible in 2 s, expected equal (step 2, clock cycle 0 after reset: tail[42:42] differs (gold 0x0, gate 0x1))
   FAIL  bad_tail_loaded: visible in 31 s, expected equal (step 33, clock cycle 15 after reset: tail[42:42] differs (gold 0x0, gate 0x1))
   FAIL  bad_rdata: visible in 77 s, expected equal (step 141, clock cycle 69 after reset: wacc_rdata[4:4] differs (gold 0x0, gate 0x1))
   module proofs: 3 of 3 failed
   mutant-proofs-bad: all 3 planted mutants shown visible

The second and third use the snapshot's and the register file's assumptions,
so those proofs are seen to compare the port in the cycles that matter.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run r06, top level)
     - After (run r13, module level)
   * - survivors decided
     - 0 of 4 (undecided at 900 s)
     - 2 of 4 equal under assumptions (4, 29), 7 and 101 undecided at
       1500 s
   * - survivors shown at a module port
     - none tried
     - 4 of 4, in 8 to 88 s
   * - assumptions checked by the testbench
     - none
     - 5 checks in all 12 runs

Not checked: the shift mode (``scan_en`` high), where all four show because
the clock gates are open; the sampling rule of the register file for mutant 7,
which is argued from ``ceq_regs`` and not proved; and the proofs of 7 and 101
under assumptions, which stay open. The top-level proof script is removed,
since it decided nothing.

The checker was first part of the sign-off bench, whose design check then
failed ("12 places where the bench reaches inside the design"), because it
reads internal nets. It therefore runs beside the bench in a top of its own
(tests/mutants/nlms_env_top.sv), and ``make bench-env`` fails on any of its
error lines. CI runs it.
With the tail check set to 17 loads in a copy of the checker, the adapt90 run
of that top printed "snapshot tail read after 16 loads since reset", which
``make bench-env`` counts as a failure.
