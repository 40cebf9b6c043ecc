Module-level proofs of the release 1.2 survivors
================================================

Run r19 extends the module-level proofs of run r13 to the survivors of the
release 1.2 mutation draws (seeds 1 to 8, run r18). Each mutant is written as a
patch on the 1.2 copy (tests/mutants/sNmM.patch, seed N and mutant M of the
draw's own numbering) and proved against that copy at the smallest scope that
decides it. The copy is built by ``make eco12-src``, and the proofs run with
``make mutant-proofs-1-2 PROOF_JOBS=3``, which calls
tests/mutants/module_proof.sh with ``--sources build/eco12/src`` and the table
tests/mutants/proofs_1_2.txt.

Method
------

The r13 miters were written by hand for two modules. The new rows use a miter
that the script writes from the ports of the gold copy
(tests/mutants/module_miter.py, miter column ``auto``). It keeps the r13
clocking: the clock is made in the miter, one formal step a phase, the first
cycle is in reset, the inputs are shared and change only while the clock is
low, and ``scan_en`` and ``test_mode`` are held at 0. Every output is compared
out of reset. A reset that follows the core reset in the top level
(``rst_flush_n`` of the code buffer) is low whenever the module reset is low.
The ports column adds the following to a copy:

.. list-table::
   :header-rows: 1

   * - Ports entry
     - Effect
   * - ``macros``
     - Every SRAM macro is cut out at its pins. Writes of the two copies must be
       equal in every cycle, reset included. An access that both copies make
       alike returns one value to both, any other access a value of its own,
       and an idle macro holds its output. With ``MACRO_MEMORY`` the macro is
       also one memory, shared and written by the gold copy, whose word a read
       returns, so a trace cannot rest on two reads of one unwritten word
       returning different data.
   * - ``box:A+B``
     - Every instance of modules A and B is cut out. Its outputs become inputs
       shared by both copies, and its inputs are compared in every step, or
       only out of reset where every register of the cut module is cleared by
       the reset.
   * - ``dff:A-B``
     - Registers named A but not B become outputs and are compared too, which
       gives k-induction its lemmas.

A module column of the form ``MODULE:NAME=VALUE`` sets a parameter
(``ceq_nlms_port:BANK=3``). Four test wrappers give a module the part of its
top-level context that the proof needs, wired as in ``linsang_ceq``:
``ring_with_control`` (ring control and one carrier-0 ring),
``ring_with_sequencer`` (frame sequencer, ring control and ring),
``array_with_sequencer`` (frame sequencer and filter array) and
``scale_after_multiplier`` (the NLMS multiplier feeding the scaler's tag, the
scaler's other inputs free). Every other input of a wrapper is free.

Both copies start with every register that a reset port loads asynchronously
at its reset value. This changes no behaviour of the miter, because the reset
is held in its first step, and lets register correspondence start from equal
states. Register correspondence cannot merge registers whose initial states
differ: the proof of 3, 20 on the multiplier and scaler stopped at 300 s without
this and took 19 s with it.
Modes are those of run r13: ``prove`` (register correspondence, then
property-directed reachability), ``induct`` (k-induction) and ``bmc`` (a trace
search to the given depth, which decides only a visible mutant).

A mutant named for one instance is limited to it by a generate condition on
the port's ``BANK`` or the code buffer's carrier. Where the proof holds one
instance only (ring, CMAC, correlator slice), the patch changes the module. A
register that "is never reset" keeps its logic and loses its asynchronous
reset, as in the draw's netlist. Mutant 3, 99 (the load of ``output_zero``
stuck off) is written as a register that loads 0, which is the same after the
first reset, because the front end turned a register without a load into an
undefined constant.

Results
-------

One ``make mutant-proofs-1-2 PROOF_JOBS=3`` run on commit 7845cba took 7 min
4 s. The table gives each row's verdict and time.

.. list-table::
   :header-rows: 1

   * - Seed, mutant
     - Change
     - Scope (mode)
     - Verdict
     - Time (s)
   * - 3, 13
     - ring c1a1 reads the macro also for zero reads
     - ``ceq_ring`` (prove)
     - equal
     - 1
   * - 6, 3
     - the same change, written as ``read_zero`` stuck at 0
     - ``ceq_ring`` (prove)
     - equal
     - 1
   * - 6, 26
     - ring c0a1 ``read_address`` never reset
     - ``ring_with_control`` (prove)
     - equal
     - 1
   * - 6, 11
     - ring control ``read_load`` never reset
     - ``ring_with_sequencer`` (induct, depth 6)
     - equal
     - 2
   * - 4, 1
     - code buffer ``write_data`` never reset
     - ``ceq_code_buf`` (prove)
     - equal
     - 18
   * - 6, 10
     - code buffer carrier 0 ``return_address`` never reset
     - ``ceq_code_buf`` (prove)
     - equal
     - 27
   * - 2, 32
     - NLMS port 3 ``read_return`` never reset
     - ``ceq_nlms_port``, BANK 3 (induct, depth 6)
     - equal
     - 14
   * - 8, 2
     - correlator slice 0 ``sum_i`` never reset
     - ``ceq_corr_slice`` (induct, depth 6)
     - equal
     - 16
   * - 4, 3
     - filter array ``sum_valid`` never reset
     - ``ceq_filter_array``, tiles and correlators cut (prove)
     - equal
     - 5
   * - 6, 110
     - filter array ``save_ready`` never reset
     - ``ceq_filter_array``, tiles and correlators cut (prove)
     - equal
     - 7
   * - 3, 20
     - NLMS scaler ``out_tag`` never reset
     - ``scale_after_multiplier`` (prove)
     - equal
     - 21
   * - 1, 27
     - NLMS port 3 reports a read done while initializing
     - ``ceq_nlms``, multiplier, reciprocal, snapshot and scaler cut (prove)
     - undecided (time limit)
     - 302
   * - 6, 1
     - NLMS port 3 reports a write done while passing
     - as 1, 27 (prove)
     - undecided (time limit)
     - 302
   * - 3, 5
     - CMAC of tile 6 accumulates in every cycle
     - ``array_with_sequencer``, the other tiles and the correlators cut (prove)
     - undecided (time limit)
     - 302
   * - 3, 99
     - ring c0a1 never masks a zero read
     - ``ring_with_control`` (bmc, 20 cycles)
     - visible at the wrapper
     - 21
   * - 3, 99
     - the same
     - ``ring_with_sequencer`` (bmc, 30 cycles)
     - undecided (no trace within the depth)
     - 83
   * - 3, 92
     - code buffer carrier 0 ``flight_valid`` never reset
     - ``ceq_code_buf`` (bmc, 15 cycles)
     - visible at the module
     - 25
   * - 1, 105
     - code buffer carrier 1 ``current_valid`` inverted at a word change
     - ``ceq_code_buf`` (bmc, 15 cycles)
     - visible at the module
     - 31
   * - 2, 20
     - tap correlator ``readout`` never reset
     - ``ceq_tap_corr``, slices cut (bmc, 10 cycles)
     - visible at the module
     - 3
   * - 7, 32
     - filter array frame information taken in every cycle but cycle 0
     - ``array_with_sequencer``, tiles and correlators cut (bmc, 10 cycles)
     - visible at the wrapper
     - 7

Eleven survivors are proved equal. The only input assumption is that of the
code buffer rows (4, 1 and 6, 10), whose flush reset is low whenever its core
reset is. That is read from ``ceq_clk_rst``, where rst_core_n clears both
synchronizers, and is not proved. 3, 20 is proved on the multiplier and scaler together, and holds in ``ceq_nlms``
because no register of ``ceq_nlms`` or its submodules lacks the reset (the only
``always_ff`` blocks without it hold the assertions), so the scaler's outputs
during reset reach no state. The same mutant at ``ceq_nlms`` with the
multiplier left in stopped at 300 s. The four undecided rows stay in the table,
and the target fails until they decide. At ``ceq_nlms`` reachability was in
frame 19 (1, 27) and frame 151 (6, 1) when stopped in an earlier run of the
same rows. Mutants 1, 27 and 6, 1 need the invariant that no indirect access is
busy while a port initializes or passes, and 3, 5 needs the accumulator of tile
6 to be read before the extra terms reach it.

Each visible row gives the trace at the port that differs first:

.. code-block:: text

   pass  s3m99_free: visible in 21 s, expected visible (step 11, clock cycle 4 after reset: line_word[13:13] differs (gold 0x0, gate 0x1))
   pass  s3m92_free: visible in 25 s, expected visible (step 5, clock cycle 1 after reset: pilot_chip[0:0] differs (gold 0x1, gate 0x0))
   pass  s1m105_free: visible in 31 s, expected visible (step 11, clock cycle 4 after reset: pilot_chip[3:3] differs (gold 0x1, gate 0x0))
   pass  s2m20_free: visible in 3 s, expected visible (step 3, clock cycle 0 after reset: corr_valid[0:0] differs (gold 0x0, gate 0x1))
   pass  s7m32_free: visible in 7 s, expected visible (step 3, clock cycle 0 after reset: sum_info[23:0] differs (gold 0x0, gate 0xffffff))

Each trace is driven by inputs that the parent module is not known to produce,
so none of them is yet a test that the chip's ports can run. They are findings
at the module level, each with the condition that a chip-level test would have
to meet:

* 3, 99: a zero read follows a non-zero read before ``history`` is set, with
  the window raised between them (``window`` 0x00, then 0xf8). With the frame
  sequencer in the wrapper no trace exists within 30 cycles. A chip-level test
  needs a window reload within the first 256 chips after a core reset.
* 3, 92: the gate copy leaves reset with a read in flight and loads word 0 one
  cycle early. This shows only if the reader runs within a few cycles of the
  reset's end. With the reader armed no earlier than the fourth cycle out of
  reset (tried, not kept) the difference appeared at cycle 4.
* 1, 105: a word change comes two cycles after the reader starts, before the
  next word is fetched, and the gate copy takes the stale word as valid. The
  frame sequencer changes words 16 chips apart.
* 2, 20: ``readout`` stays high through a reset, so the correlator lanes report
  valid data right after it. The NLMS engine takes lane data only while its
  snapshot fills (run r18), which a chip-level test would have to break.
* 7, 32: ``sum_info`` differs while ``sum_valid`` is low. The output stage
  takes it only with ``sum_valid``, so a decision needs the output stage in the
  scope.

Planted mutants
---------------

``make mutant-proofs-bad PROOF_JOBS=3`` now holds one planted mutant for each
new kind of proof, each expected equal: the ring's macro read skipped on a
write (auto miter with macros, prove), a lane bit flipped in the correlator
slice (k-induction with registers compared) and tile 3's line input taken from
the wrong tap (cut tiles, prove). All six planted mutants were shown visible
(1 min 22 s):

.. code-block:: text

   FAIL  bad_ring: visible in 2 s, expected equal (step 5, clock cycle 1 after reset: line_word[44:44] differs (gold 0x1, gate 0x0))
   FAIL  bad_slice: visible in 4 s, expected equal (step 7, clock cycle 2 after reset: lane_data[0:0] differs (gold 0x0, gate 0x1))
   FAIL  bad_box: visible in 6 s, expected equal (step 2, clock cycle 0 after reset: g_tile_3__u_tile_shift_in[146:112] differs (gold 0x400000000, gate 0x1))
   mutant-proofs-bad: all 6 planted mutants shown visible

The planted ring mutant skips a read that meets a write. Ring control never
issues the two together, so in ``ring_with_sequencer`` it was equal (1 s), which
is right for that scope. That wrapper was therefore checked with a wrong ring
read address, which ended undecided under k-induction (2 s) and visible under
bmc at cycle 36 (24 s), and with ``read_load`` reset to 1, which was visible at
cycle 0. The 2 s proof of 6, 11 is therefore not empty. The r13 rows whose
limits allow it (m04 and m29 free and loaded, m07 and m101 free) were run again
with the changed script and gave their r13 verdicts and traces (m04 and m29
loaded equal in 172 s and 156 s).

Not tried
---------

.. list-table::
   :header-rows: 1

   * - Seed, mutant
     - Reason
   * - 2, 92; 7, 96; 8, 19; 8, 27
     - no test that the specification allows (run r18); 8, 27 is not
       equivalent
   * - 2, 0; 4, 7; 8, 94
     - the late swap is ruled out by the NLMS pass timing against the frame
       sequencer, an invariant across ``ceq_nlms`` and ``ceq_frame_ctrl``
   * - 3, 27; 3, 93; 4, 98
     - NLMS port mutants that need ``ceq_nlms`` as 1, 27 does, which did not
       decide
   * - 3, 97; 5, 3; 3, 106; 4, 101; 4, 110; 7, 100; 5, 91; 1, 108; 1, 100
     - reciprocal, gain and drain sequencing of ``ceq_nlms``, which needs deeper
       invariants than 1, 27
   * - 6, 14; 1, 0
     - the change of 3, 5 in tiles 5 and 7; 3, 5 did not decide
   * - 3, 17; 7, 1
     - need the sequencer, rings, array and output stage together
   * - 3, 33; 6, 106; 4, 103; 4, 24; 1, 91
     - register file, synchronizer and sample FIFO span two clocks, for which
       the miter has no form
   * - 1, 22
     - turns on the macro read during an NLMS write, and the macro's read data
       in that case is not modelled

Run r22 decides the three undecided rows of ``ceq_nlms`` and the CMAC and
tries nine of the survivors above.

What was not checked
--------------------

Shift mode, since every miter holds ``scan_en`` and ``test_mode`` at 0. The
macro model rests on a macro that holds its output while idle and gives equal
outputs for equal accesses to equal contents. The cut instances rest on their
outputs depending only on their inputs. The figures of run r18 are unchanged.
No RTL, model or draw setting was changed.
