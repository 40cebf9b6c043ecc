r16: release 1.1 as a change on the frozen 1.0 design
=====================================================

Release 1.1 had changed rtl/ and tb/ in place and rebuilt the 1.0 layout from
the 1.0 commit out of git history. The tree now holds the 1.0 RTL, testbench,
model, cases, flow and configuration as at release 1.0, and the 1.1 change is
five patches in eco/release_1_1 (design description, RTL, testbench, model,
cases). ``make eco-src`` applies them to a copy in build/eco/src, which the
ECO's synthesis, bench, equivalence and layout read. The ECO has its own
configuration, signoff/linsang_ceq_1_1.toml, with the locked limits, the
[frozen] table and goals of no cell removed, resized or moved.

Rebuild from the tree
---------------------

With a build folder that held a 1.0 build made by the make of commit f5542a1,
``make final`` kept every 1.0 stage (synthesis, floorplan, placement, clock
tree, route, ECO rounds, final), because the tree's stage commands and input
contents equal those of 1.0. ``make eco-final`` then ran the ECO from the copy:

.. list-table::
   :header-rows: 1

   * - Layout
     - Final DEF SHA-256
     - Recorded in
   * - 1.0 (build/pnr)
     - 3352572c4bf705f8742a928cc09a58dbf19e4967cf25c4b7b3ffd8ae23942f3e
     - r12, r15
   * - 1.1 (build/eco)
     - 5391633d925845920056b0f53d2bd884ffc94fafe70804cdf32437538f687ef7
     - r14, r15

The synthesized netlist of the 1.1 copy with the rule assertions is byte for
byte the one of release 1.1 (SHA-256 2a7a7d4c...), so the assertions change no
logic. ``make eco-src-bad`` applies a copy of the RTL patch with one context
line changed and stops with "does not apply to the frozen files".

Same-edge rules of the counts
-----------------------------

Assertions in the register file, for simulation only, check the two rules of
``CLIP_COUNT`` (for each carrier-stream) and of ``DROP_COUNT``, and print
``RULE <rule> [cs=N] event K`` at each event. ``make rule-events`` tables them
from the bench logs of the function checks and fails on a rule with no event.

The first form checked the read one edge later, comparing the read register
with ``$past`` of the count. The testbench simulator passed it; the sign-off
bench failed clip_count on ``CLIP_COUNT 1: a read meeting a counted chip does
not return the count before it``. The read register is clocked through a clock
gate and the counts are not, and the sign-off simulator updates the count
before the gated edge samples it, while the other simulator and the layout
(read register hold check) sample the count before the chip. A second cause
was a ``$past`` behind a short-circuit, which kept a stale sample. The read
rules are now checked at the read's own edge on the value that the read
register loads, and every ``$past`` of the clear rules is evaluated in every
cycle. This is a property of the simulation of a gated register, not a break
of the specification by the RTL, so the RTL logic is unchanged.

Events in the sign-off bench runs (``signoff run signoff/linsang_ceq.toml
--only design,bench,coverage`` on the 1.1 files that the patches of commit 5691013 give, in sign-off's
simulator), all in clip_count except the ``DROP_COUNT`` rules in backpressure:

.. list-table::
   :header-rows: 1

   * - Rule
     - cs 0
     - cs 1
     - cs 2
     - cs 3
   * - clip_clear (a clear meeting a counted chip leaves 1)
     - 4
     - 3
     - 2
     - 3
   * - clip_read (a read meeting a counted chip returns the count before it)
     - 51
     - 3
     - 3
     - 4
   * - drop_clear, drop_read
     - 3, 3
     -
     -
     -

The same run gave coverage 98.97% of lines and 97.75% of branches. A testbench
change that also compared ``DROP_COUNT`` reads after a clear under
back-pressure passed the bench but its coverage build did not compile in
sign-off's simulator, so it was taken back; those reads are skipped as in 1.1.

Each assertion is shown failing by a fault entry of the ECO's configuration
that plants one RTL change in the copy (tests/faults/clip_clear_loses_chip,
clip_read_counts_chip, drop_clear_loses_frame, drop_read_counts_frame).
``signoff run signoff/linsang_ceq_1_1.toml --only faults`` on commit 59107ff,
whose RTL and cases are those of the patches now, passed 9 of 9::

    pass clip_clear_loses_chip: the command exited with 2 and printed 'a clear meeting a counted chip does not leave 1'
    pass clip_read_counts_chip: the command exited with 2 and printed 'a read meeting a counted chip does not return the count before it'
    pass drop_clear_loses_frame: the command exited with 2 and printed 'DROP_COUNT: a clear meeting a dropped frame does not leave 1'
    pass drop_read_counts_frame: the command exited with 2 and printed 'DROP_COUNT: a read meeting a dropped frame does not return the count before it'

The other five entries (floorplan, slow port clock, crossed chains, chip count
reset, clip bound) passed on the same run, with the 1.0 placement and the 1.1
final database from the tree.

Mutants in the new logic
------------------------

The default draw took no mutant in the 1.1 logic. Further draws, each
``signoff run signoff/linsang_ceq.toml --only mutants --seed N -j 3`` or ``-j 4``
with its own folder, on the 1.1 RTL and bench of commit f6fdaa0 (before the rule
assertions and stimulus), put five mutants into the counts and the read join.
None fell in the saturation flag of the output stage.

.. list-table::
   :header-rows: 1

   * - Seed
     - Mutant
     - Change
     - Verdict
   * - 2
     - 98 (control)
     - ceq_regs.sv:607, ``increment & ~&count`` stuck at 0 as the count's condition, carrier-stream 0
     - caught by clip_count
   * - 3
     - 26
     - ceq_regs.sv:650, the case match of ``ADDR_CLIP_COUNT + 2`` in the read join inverted
     - caught by reset_all
   * - 4
     - 106 (control)
     - ceq_regs.sv:606, ``~&count`` stuck at 0, carrier-stream 1
     - caught by clip_count
   * - 6
     - 5
     - ceq_regs.sv:601, ``g_clip_count[1].count`` never reset
     - caught by regs
   * - 7
     - 92 (control)
     - ceq_regs.sv:601, ``g_clip_count[0].count[5]`` inverted
     - caught by regs

The draws against the bars:

.. list-table::
   :header-rows: 1

   * - Seed
     - All modules (bar 85%)
     - Control (bar 70%)
     - Time
   * - 2
     - 27 of 30
     - 19 of 20
     - 584 s
   * - 3
     - 24 of 30, fails
     - 14 of 20
     - 938 s
   * - 4
     - 24 of 30, fails
     - 16 of 20
     - 875 s
   * - 5
     - 29 of 30
     - 18 of 20
     - 598 s
   * - 6
     - 23 of 30, fails
     - 18 of 20
     - 975 s
   * - 7
     - 27 of 30
     - 18 of 20
     - 786 s
   * - 8
     - 23 of 30, fails
     - 18 of 20
     - 906 s

Every mutant in the new logic was caught. Four of the seven draws miss the
85% bar over all modules: 35 survivors in all, most in the NLMS engine (9), its
weight ports (5), the rings (4), the register file (4, none in the 1.1 logic),
the output stage (3) and the frame sequencer (3). They are 1.0 logic. The
sign-off draw is the default one, which passes, but these survivors show that
the testbench is weaker than the default draw says. They are listed in each
seed's mutants/mutants.csv and have no better test yet.

The 1.0 configuration
---------------------

``RELEASE=1.0 signoff run signoff/linsang_ceq.toml --only faults`` (as ``make
signoff-1.0`` runs it) on the same build passed four of its five entries and
ended in error on floorplan_bad_case: "the command fails without the fault".
With both layouts the build folder is over 3 GB, so the fault's copies lack the
1.0 placement and netlist, and the 1.0 entry names no ``needs`` (it was written
when the project was smaller; run r15 met the same). The 1.0 configuration is
kept as at release 1.0, so the entry is not changed there; the 1.1
configuration's entry has the ``needs`` and passes.

What was not run
----------------

No whole sign-off and no release run was made on this form of the project, so
release 1.1.1 is not made. The draws above ran on the 1.1 files before the rule
assertions and the new stimulus were added.
