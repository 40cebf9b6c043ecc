Mutation check survivors
========================

Run r06 is the sign-off mutation check alone, ``signoff run
signoff/linsang_ceq.toml --only mutants -j 4`` with the default draw, before
and after the testbench change, about ten minutes each. On commit cfb23e1 it
caught 27 of 30 mutants over all modules and 18 of 20 in control logic, both
above their bars, and left five alive:

.. code-block:: text

   survivor 4 (all): rtl/ceq_nlms_snapshot.sv:28: u_nlms.u_snapshot.g_lane[1].word is never reset
   survivor 7 (all): rtl/ceq_nlms.sv:637: u_nlms.wacc_rdata[4] stuck at 0 in 'end else if (port_read_done[wacc_bank]) begin'
   survivor 29 (all): rtl/ceq_nlms_snapshot.sv:28: u_nlms.u_snapshot.g_lane[5].word is never reset
   survivor 99 (control): rtl/ceq_code_buf.sv:233: u_code_buf.g_carrier[0].next_valid inverted in 'next_valid | load_next'
   survivor 101 (control): rtl/ceq_nlms.sv:467: u_nlms.recip_done inverted as the condition of 'if (recip_done) begin'

Mutant 99 can reach a port. With the flag inverted, carrier 0's next-word
flag toggles in every cycle in which the prefetch is idle, so the reader
fetches only in alternate cycles. When code writes take the memory in exactly
the other cycles from one word change to the next, the next word is never
fetched, and at the second change the reader takes the stale word as valid.
The adapt90 case now has four runs of 400 carrier-0 writes on every other
cycle, two in each phase, which rewrite words ahead of the reader with their
own contents, so the expected chips do not change. The mutant then fails the
case at frame 1304, the first frame after the swap that follows symbol 4, on
every one of 11 seeds tried with the check's own build of the bench, and the
unchanged case still passes with it.

The other four change internal state only. The snapshot lanes are filled
completely before they are read, ``wacc_rdata`` is read by the register file
only in the cycle after the read that loads it, and ``step_shift`` settles 17
cycles before the done pulse and is used only after it, within the pass. The
interface specification's section on surviving mutants gives the argument for
each. A top-level equivalence proof of each mutant against the RTL, both read
with read_slang, the macros cut into ports, all three clocks free and
``scan_en`` held at 0, is in tests/mutants/ (``make mutant-proofs``). Register
correspondence merged only about 22,000 of the 82,700 registers of the two
copies, and the reachability run that follows did not decide within 900 s
for any of the four (``tests/mutants/prove.sh --seconds 900``, which reports
"Reached timeout (900 seconds)" in frames 4 to 8). These proofs are therefore not a pass, and the four
survivors stand on the written arguments. The same proof gives a
counterexample for mutant 99 in six steps (a macro pin differs after reset),
so the proof is seen to fail on a mutant that a port can see.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (cfb23e1)
     - After (8950821)
   * - mutants caught, all modules
     - 27 of 30 (90 %)
     - 27 of 30 (90 %)
   * - mutants caught, control logic
     - 18 of 20 (90 %)
     - 19 of 20 (95 %)
   * - survivors
     - 4, 7, 29, 99, 101
     - 4, 7, 29, 101

With the new case all 12 bench runs pass (``make bench``), and the sign-off
design, bench and coverage checks pass (lines 98.957 %, branches 97.715 %,
unchanged). ``make bench`` had failed to build in all 12 runs because the
simulator's file list lacked the kit's SRAM core model, which the macro models
instantiate; the tool layer now names it. Not checked: the gate-level runs, a
second draw (``--seed``) of the mutation check, and equivalence proofs that
decide for the four survivors.
