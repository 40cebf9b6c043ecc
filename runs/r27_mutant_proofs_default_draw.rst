Module-level proofs of the default draw's NLMS survivors
========================================================

Run r27 decides mutants 7 and 101 of the sign-off mutation check's default
draw, the two survivors in ``ceq_nlms`` whose proofs under assumptions ran to
their 1500 s limit in run r13. Both are now proved equal under assumptions at
``ceq_nlms`` with the methods of run r22 (cut submodules, register
correspondence with the plain SAT engine, exposed and watched registers,
lemma files and k-induction). A third row proves the behaviour of the NLMS
multiplier that the proof of 101 takes from its cut instance. The rows are in
tests/mutants/proofs.txt and replace the r13 rows ``m07_contract`` and
``m101_paced`` under the same names. The free rows ``m07_free`` and
``m101_free`` are unchanged. The figures come from one ``make mutant-proofs
PROOF_JOBS=2`` run on commit df1d7a6 and one ``make mutant-proofs-bad
PROOF_JOBS=2`` run, both on branch p14d.

Method changes
--------------

The r13 rows used the hand-written miter tests/mutants/nlms_miter.sv with all
of ``ceq_nlms`` in scope, and reachability had not converged after register
correspondence. The new rows use the miter that the proof script writes (run
r19), so the assumptions, lemmas and the read-data rule of 7 are lemma files
in tests/mutants. nlms_miter.sv stays for the free rows and for the
planted mutant ``bad_rdata``, without its ``SYMBOL_PACING`` block, which no
row uses now (removed after the table runs, m101_free still visible at step
185 in a single run).

The proof of 101 cuts the multiplier, whose eight multipliers kept the
k-induction step undecided. Its products become free values shared by both
copies, which covers every value they can take. Its valid flag and tag must
still come back three cycles after they are issued, because the lemmas follow
each operation through the multiplier. That is assumed at the cut instance
(tests/mutants/cmul_pipeline_assumption.txt) and proved at the multiplier in
the new row ``cmul_pipeline`` (tests/mutants/cmul_pipeline.txt, the same
three-stage record asserted for both copies of ``scale_after_multiplier``).

Decided rows
------------

7 (``wacc_rdata[4]`` cleared while an indirect access waits) is proved at
``ceq_nlms`` with the multiplier, reciprocal, snapshot and scaler cut and the
four ports in scope. Every register but ``wacc_rdata`` is compared, and
``wacc_rdata`` is compared only in a cycle with ``wacc_done`` high and
``wacc_we`` low, which is when the register file loads its read register
(``read_load`` in ``ceq_regs`` is ``weight_done & ~wacc_we``). The lemmas
(tests/mutants/wacc_lemmas.txt) state that a port is busy with an access only
while ``ceq_nlms`` waits for that bank, as a write or a read as the held write
flag says, and that ``wacc_done`` rises only in the first hold cycle. A read
that ends therefore always reloads all 28 bits, and a write ends only while
the write flag is high. Register correspondence followed by reachability
proves the row in 26 s. Without the lemmas the same row was undecided at
300 s, and k-induction with the lemmas took 115 to 181 s in three trials.

101 (``step_shift`` loaded while ``recip_done`` is low instead of when it is
high) is proved at ``ceq_nlms`` with the snapshot, the four ports and the
multiplier cut, by k-induction over two cycles. Every register but
``step_shift`` is compared, which includes the scaler's stage register, the
only user of the shift. The mutant reloads the shift of the carrier whose
reciprocal ran last in every cycle but the one of its done. Its value follows
the reciprocal's ``lead`` and ``zero``, which hold from the end of the
normalization (the start, for a zero energy) until the next start, and the
symbol settings, which move only at a symbol end. The copies' shifts of a
carrier are therefore equal from the cycle after its reciprocal's done until
its pass ends, and weight steps use the shift only in that window. The lemmas
(tests/mutants/step_shift_lemmas.txt) give each carrier one state at a time in
a pass: energy terms left to issue, the last term in the multiplier, the
reciprocal pending, running or done, and settled after that. Gains and
``gains_ready`` come only once the carrier is settled, with the last gain
product behind the others. The pass phases keep their order, the weight
steps of a carrier need its gains, and the shifts are equal once settled and
while a weight step is in the multiplier. The last weight step reaches the
scaler no later than the first cycle after the pass, and a symbol end moves
the shift only two cycles later. The lemmas on the order of the gain products
were added after an induction trace in which the multiplier held carrier 1's
last gain product while carrier 1's gain steps were still running, so that its
gains were marked ready while it had gains in flight.

With the multiplier in scope and the same lemmas, 101 was undecided at 300 s
by k-induction over one and over four cycles and by register correspondence
followed by reachability.

Results
-------

``make mutant-proofs PROOF_JOBS=2`` passed all nine rows in 5 min 35 s, the
first time the table passes (run r13: 2 of 8 failed, 1500 s limits):

.. code-block:: text

   pass  m04_free: visible in 8 s, expected visible (step 2, clock cycle 0 after reset: tail[42:42] differs (gold 0x0, gate 0x1))
   pass  m04_loaded: equal in 188 s, expected equal
   pass  m29_free: visible in 8 s, expected visible (step 2, clock cycle 0 after reset: tail[210:210] differs (gold 0x0, gate 0x1))
   pass  m29_loaded: equal in 178 s, expected equal
   pass  m07_free: visible in 93 s, expected visible (step 147, clock cycle 72 after reset: wacc_rdata[4:4] differs (gold 0x1, gate 0x0))
   pass  m07_contract: equal in 26 s, expected equal
   pass  m101_free: visible in 100 s, expected visible (step 185, clock cycle 91 after reset: nlms_wdata[21:0] differs (gold 0x3ffb24, gate 0x7ffb))
   pass  m101_paced: equal in 27 s, expected equal
   pass  cmul_pipeline: equal in 22 s, expected equal
   module proofs: 0 of 9 failed

.. list-table::
   :header-rows: 1

   * - Row
     - Scope (mode)
     - Verdict
     - Time (s)
   * - m07_contract
     - ``ceq_nlms``, multiplier, reciprocal, snapshot and scaler cut,
       access lemmas, two assumptions (register correspondence, then
       reachability)
     - equal under assumptions
     - 26
   * - m101_paced
     - ``ceq_nlms``, snapshot, ports and multiplier cut, carrier lemmas,
       symbol-end rule and the multiplier's pipeline (induct, depth 4)
     - equal under assumptions
     - 27
   * - cmul_pipeline
     - ``scale_after_multiplier``, unchanged copies (register
       correspondence, then reachability)
     - equal
     - 22

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r13
     - Run r27
   * - default-draw survivors proved equal
     - 2 of 4 under assumptions (4, 29)
     - 4 of 4 under assumptions
   * - rows undecided
     - 2 (1500 s each)
     - 0
   * - ``make mutant-proofs``
     - fails (2 of 8)
     - passes (9 of 9, 5 min 35 s with two jobs)

Assumptions
-----------

Every assumption only fixes a free input of the miter in a step, and a value
that meets it always exists (the request high and the write flag as recorded,
``sym_end`` low, the multiplier's valid and tag as recorded). An assumption
can therefore never rule out a state by itself.

.. list-table::
   :header-rows: 1

   * - Assumption
     - Source
     - Check
   * - 7: ``wacc_req`` is held from its rise until the cycle after
       ``wacc_done``
     - the indirect access sequence of ``ceq_regs``
     - ``make bench-env``, "indirect access request dropped before done"
       (run r13)
   * - 7: ``wacc_we`` is held while ``wacc_req`` is high
     - as above
     - ``make bench-env``, "indirect access fields changed while the request
       was high" (run r13)
   * - 101: no ``sym_end`` while ``pass_busy`` is high
     - the pass age check of ``ceq_nlms``, and symbol ends 256 chips apart
     - ``make bench-env``, "symbol end while an NLMS pass is busy" (run r13)
   * - 101: the cut multiplier returns valid and tag three cycles after it
       takes them
     - the operand, partial and product registers of ``ceq_nlms_cmul``
     - proved by the row ``cmul_pipeline``

Row 7 no longer assumes ``wacc_index`` and ``wacc_wdata`` held, which run r13
did. Both are taken only in the cycle in which the access starts (the bank and
half into ``wacc_bank`` and ``wacc_high``, the word and data into the port),
and the proof is equal without them. The checker still tests them. No line
was added to the checker, and ``make bench-env`` was not run in this run
because neither the checker nor the RTL changed.

Planted mutants
---------------

Three planted mutants cover the new set-ups, each expected equal:
``pass_busy`` set one cycle late (row ``bad_pass_wacc``, with the patch of
``bad_pass``) in the set-up of 7, searched by bmc to 10 cycles; energy terms
summed without the quadrature product (``bad_energy``) in the set-up of 101,
searched by bmc to 30 cycles with lane words, despread data and bank space in
every cycle and idle ports (tests/mutants/step_trace.txt, planted rows only);
and the multiplier's output tag taken from its operand stage (``bad_pipe``)
in the set-up of ``cmul_pipeline``. ``make mutant-proofs-bad PROOF_JOBS=2`` showed all 14
planted mutants visible in 5 min 11 s, the 11 earlier ones at the same ports
as before:

.. code-block:: text

   FAIL  bad_pass_wacc: visible in 16 s, expected equal (step 3, clock cycle 0 after reset: pass_busy[0:0] differs (gold 0x1, gate 0x0))
   FAIL  bad_energy: visible in 59 s, expected equal (step 43, clock cycle 20 after reset: energy_acc[45:45] differs (gold 0x0, gate 0x1))
   FAIL  bad_pipe: visible in 13 s, expected equal (step 8, clock cycle 3 after reset: product_tag[6:6] differs (gold 0x0, gate 0x1))
   module proofs: 14 of 14 failed
   mutant-proofs-bad: all 14 planted mutants shown visible

``bad_energy`` shows that the set-up of 101 reaches a pass, its fill and its
energy terms through the cut multiplier under both assumptions. Deeper planted
mutants were tried and not kept, because neither bmc nor register
correspondence followed by reachability decided them within 300 s.
``bad_rdata`` (bit 4 of a read flipped) in the set-up of 7 needs the ports'
initialization and one read, about 141 steps, and bmc reached 104 steps with
the banks granting every request and the data tied. The scaler's shift taken by stream instead
of by carrier, in the set-up of 101, first shows when a weight step reaches
the scaler, about 190 steps, and bmc reached 74. So no planted mutant shows
that these set-ups compare the read data at a read's done or the scaler's
stage after a weight step. The read-data rule is the one of run r13, where
``bad_rdata`` shows it in the hand-written miter, and the scaler's stage is an
ordinary compared register.

What stays open
---------------

The register file's sampling rule for 7, that ``wacc_rdata`` is used only with
the done of a read, is read from ``ceq_regs`` and not proved. The assumptions
of 7 and 101 rest on the checker's bench runs. The cut instances rest on their
outputs depending only on their inputs, and the multiplier's products are
free, so their values need no assumption. Shift mode is not checked, since
every miter holds ``scan_en`` at 0. No RTL, testbench, checker or draw setting
was changed. The interface specification's section on surviving mutants and
the pending item ``mutant_proofs`` are not updated here and still give 7 and
101 as undecided.
