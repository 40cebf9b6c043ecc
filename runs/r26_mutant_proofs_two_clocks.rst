Module-level proofs of the register file survivors across two clocks
====================================================================

Run r26 takes the module-level proofs of runs r19 and r22 to the four release
1.2 survivors in the register file, whose logic spans clk_cfg and clk_core:
3, 33, 6, 106, 4, 103 and 8, 27 (runs/mutant_survivors_1_2.rst). Run r22 left
them untried because the miter had no form for two asynchronous clocks. This
run adds that form, a test wrapper that puts the register file behind its reset
synchronizers, one assumption on the register master and two comparison rules.
Every mutant is a patch on the 1.2 copy in the form of run r19
(tests/mutants/sNmM.patch), and every row is at the end of
tests/mutants/proofs_1_2.txt. The sample FIFO survivors 4, 24 and 1, 91 span
clk_smp and clk_core and are caught by the next release's testbench (run r23),
so no proof was tried for them.

Method changes
--------------

A module whose settings in tests/mutants/module_miter.py list two clocks gets a
two-clock miter. In each step each clock may toggle or hold, as a free input of
the miter decides, so the copies meet the two clocks' edges in every order and
ratio, coinciding edges included, and either clock may stop. The inputs of each
clock change only while it is low and are seen again at the rising step after
it, as in the single-clock form. Both resets are low in the first two steps and
free after them, so they may rise and fall in any step. No ratio of the clocks
is assumed. The outputs are compared as follows:

.. list-table::
   :header-rows: 1

   * - Outputs
     - Compared
   * - register port (``cfg_rdata``, ``cfg_ack``)
     - in every step, since they are the chip's own ports
   * - clk_core outputs
     - while ``rst_core_sync_n`` is high, because every module that takes them
       in ``linsang_ceq`` is reset by it
   * - synchronized resets, and registers that ``dff:`` makes outputs
     - in every step

The wrapper tests/mutants/regs_with_reset_sync.sv holds ``ceq_regs`` and the two
reset synchronizers of its clocks, wired as in ``ceq_clk_rst`` and the top
level, with ``test_mode`` at 0. Its resets are the chip's ``rst_cfg_n`` and
``rst_core_n``, so a reset may be as short as one step. The bare ``ceq_regs``
has settings of its own, under which the register port is compared in every
step and the clk_core outputs while ``rst_core_n`` is high. The two-clock form
takes no macros and no cut instances.

In the two-clock form every register without a reset loads a free start value
in the first step (``xfer_addr``, ``xfer_wdata``, ``xfer_write`` and
``read_hold``, and the mutant's ``pilot_arm`` in 4, 103). Both copies take one
value where both have the register, and a copy takes one of its own where only
it has one. The formal model of a clocked register keeps its value and its
inputs in flip-flops that sample them in every step. Their own start values are
never read, since the loads come first and no clock rises in the first step, so
they start at 0 in both copies. In a trial in which those flip-flops started
free in each copy and the registers without a reset were made equal only by an
assumption on the first step, register correspondence merged 329 of 2,075
flip-flops of the unchanged register file against itself, and the proof was
undecided at 200 s. With the loads and the zero start it merges all 1,891 and
the proof is equal in 3 s. A reset net of a flattened wrapper goes by the name
of every port that it passes, so the reset start values of run r19 now follow
those names in the two-clock form.

The trace summary counts the rising edges of each clock up to the failing step
and names first the ports of the failing assertion.

Results
-------

The figures come from one run of the six rows with three jobs
(``tests/mutants/module_proof.sh --sources build/eco12/src --table
tests/mutants/proofs_1_2.txt --jobs 3`` with the row names) on the last commit
of this run. Each row's limit is 120 s.

.. list-table::
   :header-rows: 1

   * - Seed, mutant
     - Change
     - Scope (mode)
     - Verdict
     - Time (s)
   * - 4, 103
     - ``pilot_arm`` never reset
     - ``regs_with_reset_sync``, no assumptions (prove)
     - equal
     - 4
   * - 4, 103
     - the same
     - ``ceq_regs`` (bmc, 40 steps), row s4m103_free
     - visible at the module
     - 2
   * - 3, 33
     - ``cfg_rdata`` also loaded at write acknowledges
     - ``regs_with_reset_sync``, master assumption, read data compared while a
       read is acknowledged (prove)
     - equal under assumptions
     - 4
   * - 6, 106
     - ``xfer_take`` ignores ``xfer_req``
     - ``regs_with_reset_sync``, master assumption, every register compared,
       lemmas (induct, depth 4)
     - equal under assumptions
     - 3
   * - 8, 27
     - ``wacc_req`` toggles while a weight access waits
     - ``regs_with_reset_sync``, no assumptions (bmc, 40 steps)
     - visible at the module
     - 4
   * - 8, 27
     - the same
     - ``regs_with_reset_sync``, ``wacc_req`` compared as a request (prove),
       row s8m27_transfers
     - equal as transfers
     - 4

.. code-block:: text

   pass  s4m103_free: visible in 2 s, expected visible (step 2, after 0 clk_cfg edges and 0 clk_core edges: pilot_arm[0:0] differs (gold 0x0, gate 0x1))
   pass  s8m27: visible in 4 s, expected visible (step 20, after 6 clk_cfg edges and 9 clk_core edges: wacc_req[0:0] differs (gold 0x1, gate 0x0))

4, 103 is equal at the wrapper without any assumption. At the bare register
file the mutant's ``pilot_arm`` starts at 1 and the first reset ends before any
clk_core edge, so the register is never cleared. A trial before the start
values were loaded found the same mechanism later: a ``CONTROL`` write with
``PILOT_EN`` sets ``pilot_arm``, and ``rst_core_n`` then falls for one step
between two clk_core edges. The unchanged register clears at once, and the
mutant's holds 1 after the reset. In the chip ``rst_core_sync_n`` comes from a
synchronizer that releases it only at the second clk_core edge after
``rst_core_n`` rises, so at least one edge meets the reset, and ``state`` is
held idle then, which loads 0. The scope was widened to the synchronizers
rather than assuming this.

3, 33 and 6, 106 hold only under the master's side of the handshake. Without
it each was visible at the wrapper:

* 3, 33 with the read data rule alone (in a trial, 6 s): the master raises a
  write, drops ``cfg_req`` before the acknowledge and raises a read. Both
  copies acknowledge the read with the write's completion. The unchanged file
  keeps the old read data, while the mutant loads ``read_hold``. With each
  part of the rule below left out in turn, a trace was found again (steps 45,
  46 and 55), so the proof needs all three parts.
* 6, 106 without the rule (in a trial, 3 s): the master moves ``cfg_addr`` from
  0x0C to 0x05 and ``cfg_wdata`` to 0x40000 while ``cfg_req`` is high. The
  mutant takes the request again and writes ``PILOT_START``, and
  ``start_word`` differs.

6, 106 is proved by k-induction with every register compared and four lemmas
on each copy (tests/mutants/regs_take_lemmas.txt). While ``xfer_req`` is high,
``cfg_ack`` is low, ``cfg_req`` and ``port_req`` are high and the port
registers hold the fields of the held request. While ``port_req`` is high,
either ``cfg_req`` is high and the port registers hold the master's present
fields, or ``cfg_ack`` is high. A take while a request is pending therefore
loads the fields that the held request already has. The clock gate of the
held request differs between the copies and is not compared.

Assumptions and comparison rules
--------------------------------

.. list-table::
   :header-rows: 1

   * - Rule
     - Kind and source
     - Rows
     - How it is checked
   * - the master holds ``cfg_addr``, ``cfg_wdata`` and ``cfg_write`` while
       ``cfg_req`` is high, raises ``cfg_req`` only while ``cfg_ack`` is low,
       and drops it only while ``cfg_ack`` is high or ``rst_cfg_n`` is low
       (tests/mutants/register_master_assumption.txt)
     - assumption; interface specification, Register port (steps 1, 3 and 4,
       and ``rst_cfg_n`` during a transfer)
     - 3, 33; 6, 106
     - assumption checker in every run of ``make bench-env``
   * - ``cfg_rdata`` is compared only while ``cfg_ack`` is high for a read,
       the direction being ``cfg_write`` as held with ``cfg_req``
       (tests/mutants/register_read_compare.txt)
     - comparison rule; interface specification, Register port (step 2)
     - 3, 33
     - not an input rule
   * - the mutant raises ``wacc_req`` only while the unchanged file does, and
       while that request waits for ``wacc_done`` it is never low in two
       clk_core cycles in a row (tests/mutants/wacc_request_compare.txt)
     - comparison rule of the transfers, not of the specification
     - 8, 27 (s8m27_transfers)
     - not an input rule

The section gives the order of the master's steps. That the fields are held
while ``cfg_req`` is high is read from it as the usual rule of a four-phase
handshake, and the section does not state it in those words.

The checker (tests/mutants/ceq_tb_nlms_env.sv, wired in nlms_env_top.sv) checks
the master's rule at each clk_cfg edge, reading ``cfg_ack`` before the edge
updates it and counting a fall of ``rst_cfg_n`` since the last edge. ``make
bench-env THREADS=3`` passed all 12 runs in 44 s, and again on the last commit
of this run. No change of the RTL can make the testbench's master break the
rule, so each check was seen to fail on a planted change in a scratch copy of
the testbench, in its regs run:

.. list-table::
   :header-rows: 1

   * - Planted change in the master
     - First failing line
   * - ``cfg_wdata`` bit 0 flipped at every clk_cfg edge while the
       acknowledge is awaited
     - ``BENCH ERROR case regs at 177.141 ns: register request fields changed while cfg_req was high``
   * - a second request raised one edge after ``cfg_req`` falls, for one edge
     - ``BENCH ERROR case regs at 697.975 ns: cfg_req raised while cfg_ack was high``
   * - the master stops waiting after three clk_cfg edges and drops
       ``cfg_req``
     - ``BENCH ERROR case regs at 229.224 ns: cfg_req dropped before cfg_ack and without rst_cfg_n``

Acknowledge time of 8, 27
-------------------------

8, 27 is not equal. In the trace a ``WDATA`` write enters the weight state
with ``wacc_req`` high in both copies, and in the next clk_core cycle, with no
``wacc_done``, the mutant's request is low. Compared as a request, with every
other output of the register file compared in every cycle, the mutant is equal
in 4 s: it carries the same weight accesses with the same ``wacc_we``,
``wacc_index`` and ``wacc_wdata``, and its request is high at least in every
second cycle of a wait. The NLMS engine starts an access in a cycle in which
``wacc_req`` is high, its access state is idle and neither ``init_busy`` nor
``pass_busy`` is high, and leaves its hold state when ``wacc_req`` is low. By
that RTL (read, not proved), the mutant's access starts one clk_core cycle
later, or after the next pass if one begins in that cycle, and its bank write
and acknowledge move with it. The register file takes a request only once
``init_busy`` is low, so at the top level the start moves only when a pass is
busy as the access enters the weight state. No chip-level trace was tried,
since it needs a whole pass, several hundred clk_core cycles. The interface
specification leaves the acknowledge time of a waiting access free, so this
result is a comparison of transfers and not a proof of equality.

Planted mutants
---------------

Four planted mutants cover the new set-ups, each expected equal and each on
the frozen RTL:

.. list-table::
   :header-rows: 1

   * - Planted mutant
     - Set-up
     - Change
   * - ``bad_arm``
     - 4, 103
     - ``pilot_arm`` without reset and not loaded while the core reset is low
   * - ``bad_read_ack``
     - 3, 33
     - read data loaded one clk_cfg edge after the acknowledge
   * - ``bad_retake``
     - 6, 106 (bmc, 40 steps)
     - the change of 6, 106, and a take while a request is pending flips
       ``xfer_wdata`` bit 0
   * - ``bad_wacc_drop``
     - 8, 27 as transfers
     - ``wacc_req`` dropped after the first waiting cycle

``make mutant-proofs-bad PROOF_JOBS=3`` on the last commit of this run showed
all 15 planted mutants visible in 4 min 1 s. The four new ones:

.. code-block:: text

   FAIL  bad_arm: visible in 4 s, expected equal (step 5, after 0 clk_cfg edges and 2 clk_core edges: pilot_arm[0:0] differs (gold 0x0, gate 0x1))
   FAIL  bad_read_ack: visible in 5 s, expected equal (step 31, after 13 clk_cfg edges and 6 clk_core edges: cfg_rdata[0:0] differs (gold 0x1, gate 0x0))
   FAIL  bad_retake: visible in 4 s, expected equal (step 13, after 6 clk_cfg edges and 5 clk_core edges: u_regs_xfer_wdata[0:0] differs (gold 0x0, gate 0x1))
   FAIL  bad_wacc_drop: visible in 6 s, expected equal (step 26, after 6 clk_cfg edges and 12 clk_core edges: wacc_req[0:0] differs (gold 0x1, gate 0x0))

``bad_arm`` starts ``pilot_arm`` at 1, keeps it through the first core reset
and shows it after the synchronizer releases the reset, so the wrapper's reset
handling can see a difference. Before the start values were loaded, it set
``pilot_arm`` by a ``CONTROL`` write and held it through a later reset.
``bad_read_ack`` completes a read under the master assumption, and
``bad_retake`` reaches a second take of a pending request, so neither
assumption set is empty. In ``bad_retake`` the lemma on the gate copy's held
fields and the comparison of ``xfer_wdata`` fail in the same step.

A clock ratio seen in a trial
-----------------------------

An early trial compared the unchanged register file with itself, with the
registers without a reset starting free and different in the two copies, under
the master assumption and a bound on the clock ratio that counted a coinciding
clk_core edge twice, which let clk_core run as slowly as clk_cfg. Its trace
acknowledged a read that the core never executed. A write was cut by
``rst_cfg_n`` after it had entered the core's request synchronizer, the core
still took it, and its acknowledge reached the clk_cfg side in the edge in
which the next request, a read, was taken, so the read returned ``read_hold``
as an earlier access had left it. At the specification's clocks, four clk_core
edges to a clk_cfg period, the acknowledge of the cut write ends at the latest
four clk_core edges after ``rst_cfg_n`` falls (at most 26 ns). The clk_cfg
side's acknowledge synchronizer is held in reset until the second clk_cfg edge
after the release and samples first at the third, at least 52 ns after the
fall, so it cannot see that acknowledge.

A later trial stated the rule on the unchanged register file alone, at the
wrapper and under the master assumption: the clk_cfg side ends a transfer on
an acknowledge only after the core has left its idle state since that side's
latest take. With at least two clk_core edges in every clk_cfg period it was
proved in 5 s, and also with four. An acknowledge is reachable under that
bound, since a trace search for one found it in 52 s. With one clk_core edge a
period it was visible in 6 s. The master holds a write request through a short
``rst_cfg_n``, the core takes the cut request from its synchronizer and
acknowledges it, and the clk_cfg side takes the request again in the edge in
which that acknowledge arrives, so the second take is acknowledged without a
capture of its own. The trial's lemma and ratio bound are not kept in the
table, because they check the unchanged design and no mutant. The rows of this
run assume no ratio and do not need one, because both copies take the same
acknowledge.

What stays open
---------------

.. list-table::
   :header-rows: 1

   * - Seed, mutant
     - State and reason
   * - 8, 27
     - not equal, because the weight access and its acknowledge move by a
       clk_core cycle, which the specification leaves free. It is equal as
       transfers, and the NLMS side of that argument is read, not proved
   * - 3, 33; 6, 106
     - equal under the master assumption, which the checker tests in every
       bench run and no proof covers
   * - 4, 24; 1, 91
     - span clk_smp and clk_core and are caught by the next release's
       testbench (run r23), so no proof was tried

What was not checked
--------------------

Metastability is not modelled. A synchronizer stage takes the value present at
its clock edge, and both copies see the same. Shift mode is not checked, since
every miter holds ``scan_en`` and ``test_mode`` at 0. One run of the whole
table (``make mutant-proofs-1-2 PROOF_JOBS=3``, 8 min 30 s, before the start
values were loaded) served only as a check that the single-clock rows keep
their verdicts with the changed scripts. 33 of 39 rows passed, and the six
that failed are the rows that run r22 left undecided (3, 97, 5, 3, 3, 106,
4, 101, 4, 110 and 3, 99 with the sequencer). Its figures are not this run's
results. No RTL, testbench or draw setting was changed.
