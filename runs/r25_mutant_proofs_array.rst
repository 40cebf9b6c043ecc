Module-level proofs of the array, sequencer and register survivors
==================================================================

Run r25 continues the module-level proofs of runs r19 and r22 on the survivors
of the release 1.2 mutation draws (runs/mutant_survivors_1_2.rst). It takes the
survivors in the filter array, the frame sequencer, the rings, the output
stage, the weight banks and the register file that run r22 left undecided or
never tried: 7, 1, 3, 17, 3, 99, 2, 0, 4, 7, 8, 94, 2, 92, 7, 96 and 8, 19. Each
mutant is a patch on the 1.2 copy in the form of run r19
(tests/mutants/sNmM.patch), made from the change that the draw printed, and
each row is in tests/mutants/proofs_1_2.txt. The figures of the table below
come from one run of these rows alone with three jobs
(``tests/mutants/module_proof.sh --sources build/eco12/src --table
tests/mutants/proofs_1_2.txt --jobs 3`` with the row names), and the planted
mutants from one ``make mutant-proofs-bad PROOF_JOBS=3`` run, both on branch
p14b. The whole table was not run.

Method changes
--------------

The miter script takes four new scopes, each as one entry of its port
settings and without other change:

.. list-table::
   :header-rows: 1

   * - Scope
     - Contents
     - Held ports
   * - ``ceq_weight_bank``
     - one weight bank, its macro cut at the pins
     - ``test_mode`` low
   * - ``ceq_out_stage``
     - the output stage alone
     - ``scan_en`` low
   * - ``lines_with_sequencer`` (tests/mutants)
     - frame sequencer, ring control, the four rings and the filter array,
       wired as in ``linsang_ceq``
     - ``scan_en`` and ``test_mode`` low
   * - ``regs_with_sequencer`` (tests/mutants)
     - register file and frame sequencer, wired as in ``linsang_ceq``
     - ``scan_en`` low, ``rst_cfg_n`` low whenever the core reset is (so in
       the first cycle), and ``clk_cfg`` a free input

The miter has one clock. In ``regs_with_sequencer`` the register port's clock
is an input that both copies share and that changes only with the falling
edge of the core clock, so its edges are free but never come between the
core's edges. Because ``rst_cfg_n`` follows the core reset, a proof there does
not cover a core reset without a clk_cfg reset. A ``watch:`` pattern that names
an output port (``despread_pilot``, ``rdata``) takes the port out of the
comparison, as for registers, and a lemma then compares it where its reader
uses it.

The wrapper row of 3, 99 (``s3m99_seq``) searched 30 cycles with the macro's
contents modelled and found no trace in run r19. It now searches 90 cycles
(depth 180) with the macro's read data shared between the copies and free
otherwise, and shows the difference at cycle 75.

Results
-------

.. list-table::
   :header-rows: 1

   * - Seed, mutant
     - Change
     - Scope (mode)
     - Verdict
     - Time (s)
   * - 8, 19
     - weight bank 3 macro enabled in test mode
     - ``ceq_weight_bank``, macro cut, read register compared from the first
       access (prove)
     - equal in the functional mode (``test_mode`` 0)
     - 1
   * - 7, 1
     - despread pilot flag loaded in every cycle but the last chip's
     - ``array_with_out_stage``, tiles and correlators cut, the flag compared
       with ``despread_valid`` (prove)
     - equal
     - 10
   * - 3, 99
     - ring c0a1 never masks a zero read
     - ``ring_with_sequencer``, window assumption, lemmas (induct, depth 4)
     - equal under assumptions
     - 2
   * - 3, 99
     - the same
     - ``ring_with_sequencer``, free windows (bmc, 90 cycles)
     - visible at the wrapper
     - 136
   * - 2, 0
     - ``late_now`` held low
     - ``array_with_sequencer``, array cut, pass deadline assumptions, lemmas
       (induct, depth 4)
     - equal under assumptions
     - 1
   * - 8, 94
     - ``swap_overdue`` never set
     - as 2, 0
     - equal under assumptions
     - 1
   * - 2, 92
     - despread pilot flag taken at every chip's carrier-stream 3 sum but the
       last
     - ``ceq_out_stage``, sum order assumptions (bmc, 10 cycles)
     - visible, a trace that the design produces
     - 3
   * - 7, 96
     - ``frame_seen`` toggles until the first frame
     - ``regs_with_sequencer`` (bmc, 30 cycles)
     - visible, a trace that the design produces
     - 9
   * - 3, 17
     - second line shift of the last reload frame in cycle 35, not 33
     - ``lines_with_sequencer``, lemmas (induct, depth 4)
     - undecided (time limit)
     - 302
   * - 4, 7
     - ``swap_late_seen`` stuck at 0
     - ``regs_with_sequencer``, pass deadline assumptions, unreset registers
       starting alike, lemmas (induct, depth 4)
     - equal under assumptions
     - 6

The rows of this run took 5 min 14 s together with three jobs. The row of 4, 7
was then changed (see below) and run again with 7, 96 and two jobs, after the
register file wrapper was changed to connect its ports by name, and the table
shows the times of that run for these two. The target ``make
mutant-proofs-1-2`` fails on 3, 17, as on the undecided rows of run r22. With
this run the table holds 42 rows.

Decided rows
------------

8, 19 ties ``~test_mode`` high in bank 3's macro enable. In the functional mode
``test_mode`` is 0 (specification, Clocks and modes), and the proof holds it
there, so the two enables are the same. The macro's output is free in each
copy until its first access, so the bank's read register is compared from the
cycle after it (tests/mutants/bank_rdata_lemmas.txt). In the shift mode the
mutant enables the macro, against the rule that ``test_mode`` holds every
macro's ``A_MEN`` low (specification, Memories). No bench run is in that
mode, and the proof says nothing about it.

7, 1 loads the despread pilot flag in every cycle except the one in which the
last chip's carrier-stream 3 result is taken, so at ``despread_valid`` it holds
the flag of the cycle before. The scaled registers then still hold the
carrier-stream 2 result of the same frame, whose flag is the frame's own
pilot flag. The NLMS engine reads ``despread_pilot`` only in the enable of its
error registers, together with ``despread_valid``, so the flag is compared only
then (tests/mutants/pilot_flag_lemmas.txt). ABC's reachability proves it in the
r22 scope of 7, 32 without further lemmas.

3, 99 leaves ``output_zero`` low, so a zero read shows the pin register's old
word instead of zeros. That word is not zero only after a nonzero read, and
before the history is complete the read bases rise from read to read: by one
a frame, and by one a slot in the reload frames, whose bases run from -13 to
2 over chips 0 to 2. A zero read after a nonzero one therefore
needs a window raised before chip 256, and the windows change only at the
copy in cycle 33 of a symbol's last frame. The lemmas
(tests/mutants/ring_history_lemmas.txt) give the read pipeline's cycles, the
base of each slot, and, once a nonzero read has been driven, a read base of at
least the window until cycle 34 of chip 255. With free windows the wrapper
row shows the trace that the assumption excludes: a window raised between the
first two frames.

2, 0 and 8, 94 change only the late-swap branch, which is taken when a pass
is expected at the launch of chip 24 of a symbol and the NLMS engine has not
raised ``swap_ready``. The update comes in cycle 1 of chip 255, and every frame
lasts at least 39 cycles, so that launch is at least 971 cycles after the
update (24 frames and frame cycle 36). The engine's own check limits a pass
with ``swap_ready`` low to 964 cycles (``pass_age < DEADLINE``, 24 x 39 + 29),
and ``swap_ready`` then holds until the swap. The lemmas
(tests/mutants/swap_lemmas.txt) count the cycles since the update against the
frames, and state that the next chip number is ready from frame cycle 2, that
no launch of chip 24 leaves a pass expected, and that ``swap_late`` and
``swap_overdue`` stay low.

4, 7 keeps the SWAP_LATE status bit at 0, which differs only after
``swap_late``. It is proved at the register file and sequencer with the pass
assumptions and lemmas of 2, 0. The transfer and read data registers of the
register port have no reset, and the latches of its clk_cfg clock gates are
not started at 0 by the miter, so each copy first held its own values there.
The first set-up compared these registers only from their first load, and the
induction then failed on a read transfer that finished with a read register
that no executed read had loaded, because no lemma ties the clk_cfg handshake
to the core's access state. The row now assumes that these registers power up
alike in both copies (tests/mutants/regs_start_equal.txt), which pairs the
power-up states of two copies that the mutant leaves alike there, and compares
them in reset too. It is equal under assumptions in 6 s.

Rows with a trace
-----------------

Both traces below use input sequences that the enclosing design produces, so
each is a difference at the top level within the specification. They are
reported for a testbench test, and no testbench was written here.

2, 92 loads the despread pilot flag at carrier-stream 3 of every chip but the
last of a symbol, so at the last chip's ``despread_valid`` it holds the flag of
chip 254 instead of chip 255's. With free inputs the output stage showed the
last chip's result straight after a reset, which the array never sends. The
row now assumes the order of the carrier-stream 3 sums and the rise of their
pilot flag (see Assumptions), and the trace is:

.. code-block:: text

   pass  s2m92: visible in 3 s, expected visible (step 9, clock cycle 3 after reset: despread_pilot[0:0] differs (gold 0x0, gate 0x1))

The carrier-stream 3 sum of chip 254 carries pilot flag 1, the one of chip 255
pilot flag 0, and at ``despread_valid`` the unchanged design shows 0 and the
mutant 1. In the design this is a reader that stops after frame 254's frame
information is loaded and before frame 255's, by a write of 0 to
``PILOT_EN`` or by ``rst_smp_n``. The symbol is then not a pilot symbol
(specification, Pilot code and correlators), and ``ERROR_I`` and ``ERROR_Q``
must keep the values of the last pilot symbol (interface specification,
Registers), while the mutant loads them from this symbol's despread sums. A
test can stop the reader in frame 254 of a pilot symbol that follows another
pilot symbol and then read the error registers. Run r23 gave the stop as not
placeable from the ports, but the outcome is specified wherever the stop
falls.

7, 96 makes ``frame_seen`` toggle in every cycle until the first frame
instead of holding 0. The trace:

.. code-block:: text

   pass  s7m96: visible in 9 s, expected visible (step 25, clock cycle 11 after reset: frame_info[28:28] differs (gold 0x0, gate 0x1))

A ``WINDOW`` write is executed in the cycle before the first frame's launch. In
the launch cycle ``sym_latch`` is still high, ``window_written`` is set, and
the mutant's ``frame_seen`` reads 1, so ``window_reload`` is set and the first
symbol begins with three reload frames (zero chips, no pass). The unchanged
design applies the window at once without a reload, as the specification
states for settings written before the first frame (specification, Settings
and symbol boundaries). The write must be executed in that one cycle, with
the toggle's parity, so a test sweeps the write across the cycles before the
first launch. The trace also pulses ``rst_cfg_n``, which the difference does
not need (a trial with ``rst_cfg_n`` held high showed it at the same step). It
drops ``init_busy`` right after the reset, where the design holds it for 64
cycles, so in the design the write and the launch both come after the
initialization.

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
   * - the windows change only at the edge after a cycle with ``sym_latch``
       (window_assumption.txt)
     - 3, 99
     - the register file's applied copy, clocked through ``u_applied_gate``
     - assumption checker, every bench run
   * - each carrier-stream 3 sum carries the chip after the last one's, and
       the first after a reset chip 0, which the proof relaxes to any chip but
       255 (sum_order_assumption.txt)
     - 2, 92
     - the filter array's sum schedule and the sequencer's chip count
     - assumption checker, every bench run
   * - the pilot flag of those sums rises only at chip 0
       (sum_order_assumption.txt)
     - 2, 92
     - the code buffer starts the reader only with ``sym_latch``
     - assumption checker, every bench run
   * - ``pass_busy`` with ``swap_ready`` low lasts at most 964 cycles
       (swap_deadline.txt)
     - 2, 0, 8, 94, 4, 7
     - the NLMS engine's own check on ``pass_age``
     - the engine's assertion, which fails a bench run (not in the checker)
   * - ``swap_ready`` falls only at the edge after a cycle with
       ``swap_done`` (swap_deadline.txt)
     - 2, 0, 8, 94, 4, 7
     - the NLMS engine's ``swap_ready`` register
     - none
   * - the register port's transfer and read data registers and the latches
       of its clk_cfg clock gates start alike in both copies
       (regs_start_equal.txt)
     - 4, 7
     - no reset loads them, and the mutant does not change them
     - none (a pairing of the copies' power-up states, not a property of
       the design's signals)

The assumption checker (tests/mutants/ceq_tb_nlms_env.sv with
nlms_env_top.sv) gains four checks: a window that changes after a cycle
without ``sym_latch``, a carrier-stream 3 sum whose chip does not follow the
last one's, a first such sum after a reset that is not chip 0, and a pilot flag
of those sums that rises at a chip other than 0. ``make bench-env THREADS=1``
passes all 12 runs (37 s). Each check was seen to fail once on a planted
change in a scratch copy of the 1.2 RTL, which was not committed:

.. list-table::
   :header-rows: 1

   * - Planted change
     - First failing line
   * - ``u_applied_gate`` enabled in every cycle
     - ``BENCH ERROR case clip_window at 109900.876 ns: a window changed after a cycle without sym_latch``
   * - the chip count skips chip 41
     - ``BENCH ERROR case workload at 13240.967 ns: carrier-stream 3 sum of chip 42 after one of chip 40``
   * - the chip count resets to 0xFFFFFE
     - ``BENCH ERROR case workload at 2563.911 ns: first carrier-stream 3 sum after the reset of chip 255``
   * - the code buffer starts the reader without ``sym_latch``
     - ``BENCH ERROR case workload at 28605.511 ns: pilot flag of the carrier-stream 3 sums rose at chip 100``

The two pass assumptions belong to the NLMS engine's handshake with the
sequencer. The first is the engine's own assertion in ``ceq_nlms``. With
``DEADLINE`` set to 100 in a scratch copy, the bench run adapt90 failed on
that assertion in the project's simulator. Neither is in the assumption
checker, and the second is checked by no test. A check of the second would
flag ``swap_ready`` falling at any clk_core edge other than one that ends a
cycle in which ``swap_done`` is high.

Planted mutants
---------------

Five planted mutants cover the new set-ups, each on the current RTL and
expected equal. ``make mutant-proofs-bad PROOF_JOBS=3`` showed all 16 rows
visible in 3 min 54 s:

.. code-block:: text

   FAIL  bad_bank_half: visible in 1 s, expected equal (trace: no port differs out of reset)
   FAIL  bad_pilot: visible in 3 s, expected equal (step 9, clock cycle 3 after reset: despread_pilot[0:0] differs (gold 0x1, gate 0x0))
   FAIL  bad_swap: visible in 2 s, expected equal (step 3, clock cycle 0 after reset: swap_late[0:0] differs (gold 0x0, gate 0x1))
   FAIL  bad_window: visible in 66 s, expected equal (step 71, clock cycle 34 after reset: u_ring_read_address[0:0] differs (gold 0x0, gate 0x1))
   FAIL  bad_status: visible in 5 s, expected equal (step 7, clock cycle 2 after reset: u_regs_swap_late_seen[0:0] differs (gold 0x0, gate 0x1))

``bad_bank_half`` reads the bank's upper half with ``A_REN`` low, in the set-up of
8, 19, and the macro output lemma fails first. ``bad_pilot`` clears the pilot
flag of odd carrier-streams, in the set-up of 2, 92, and shows that the flag
lemma and the sum order assumptions leave a last chip reachable. ``bad_swap``
takes the late branch at the first launch without a pass, in the set-up of 2, 0
searched by bmc, so the pass assumptions leave ``swap_ready`` free outside a
pass. ``bad_window`` reads the ring one word off, in the set-up of 3, 99, and
shows at the first read. ``bad_status`` also sets the SWAP_LATE status on a
chip backlog, in the set-up of 4, 7. The register file wrapper connects the
register file by name, so that it reads the current RTL, which has no clip
ports.

Not covered by a planted mutant: the pilot flag comparison in the set-up of
7, 1, since ``despread_valid`` first comes after 256 frames, beyond a bounded
search, and the pass assumptions of 2, 0 during a pass, since the first
update comes at chip 255. The set-up of 3, 17 has no planted mutant, since its
row is undecided.

What stays open
---------------

.. list-table::
   :header-rows: 1

   * - Seed, mutant
     - State and reason
   * - 3, 17
     - undecided at 300 s. The lemmas (tests/mutants/line_shift_lemmas.txt) let
       the tap lines of the two copies differ by one shift in cycles 34 and 35
       of the third reload frame only, where no CMAC input register or
       correlator step loads. The scope holds the eight CMACs and correlator
       slices, because a cut instance's line inputs would be compared in those
       two cycles. The solver did not finish the first induction step at depth
       4 (table row) or 2 (trial) within 300 s, and register correspondence
       did not finish within 300 s in a trial in prove mode. Two more trials
       cut the CMACs and correlators, comparing their line inputs outside
       cycles 34 and 35 only (a change to the miter script that was not
       kept), and then the rings too, with their line words assumed to hold
       in those cycles. Both were undecided at 300 s at depth 4, and the second
       also at depth 2 and in prove mode
   * - 2, 92 and 7, 96
     - visible with traces that the design produces, for a testbench test
       (see Rows with a trace)

What was not checked
--------------------

The pass assumptions of 2, 0, 8, 94 and 4, 7 and the power-up pairing of 4, 7
are not proved, and the hold of ``swap_ready`` is checked by no test. The
relaxed first chip of the sum order assumption admits traces that begin at any
chip but 255. By reading, the trace of 2, 92 is the end of one that starts at
chip 0, since the pilot flag register that the mutant changes is loaded anew at
every carrier-stream 3 sum and holds nothing from earlier chips. Shift mode is
not checked in any row, and 8, 19 is proved for ``test_mode`` 0 only. The
register file's scope does not cover a core reset without a clk_cfg reset, nor
clk_cfg edges between the core's edges. No RTL, testbench, model or draw
setting was changed.
