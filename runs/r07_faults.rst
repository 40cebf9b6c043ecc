Planted faults for the project's own checks
===========================================

Run r07 planted one fault for each of the project's own checks on the r05
layout and ran the sign-off fault check on them:

.. code-block:: text

   signoff run signoff/linsang_ceq.toml --only faults -j 1 --out build/signoff/faults

Each ``[[fault]]`` entry in ``signoff/linsang_ceq.toml`` is planted in a scratch
copy of the project and its build. Its command must pass on a clean copy and, on
the planted copy, fail and print the entry's text. Four of the five faults were
caught. The clock report saw its fault but still passed, so that item failed and
stands in signoff/pending. The check took 547 s, and the command ran up to two
faults side by side although ``-j 1`` was given.

.. code-block:: text

   OPEN  faults       4 of 5 items passed, 547 s
         pass floorplan_bad_case: the command exited with 2 and printed 'MISS: macros: u_code_c1 is FS, planned N'
         fail slow_port_clock: the command exited with 0 and printed '4 of 13 checks FAIL' [open: ...]
         pass chip_count_no_reset: the command exited with 2 and printed 'chip_valid x'
         pass crossed_scan_chains: the command exited with 2 and printed 'scan_out[5] carries the pattern of scan_in[6]'
         pass chip_clip_off_by_one: the command exited with 2 and printed 'equiv: not equivalent'

.. list-table::
   :header-rows: 1

   * - Check
     - Fault
     - Command
     - Result
     - Time (s)
   * - floorplan and scan
     - tests/cases/floorplan_bad in place of the placed DEF and netlist
     - ``make -o place check-floorplan``
     - caught, 35 misses
     - 8
   * - clock report
     - delay cells for the six leaf clock buffers of the chip port registers
     - ``make -o final clock-report THREADS=4``
     - not caught, exit 0
     - 22
   * - scan shift
     - chains 5 and 6 crossed at their 705th flop
     - ``make scan-shift THREADS=4``
     - caught
     - 155
   * - four-state
     - chip FIFO count left out of the core reset
     - ``make four-state``
     - caught
     - 7
   * - equivalence
     - chip clip bound one too high
     - ``make equiv THREADS=4``
     - caught
     - 169

The times run from the start of the fault's build or patch to the end of its
command on the planted copy. They leave out the clean-copy run and the copying.
No entry is marked ``release``, because none takes more than three minutes, so
``--release`` was not needed.

Floorplan and scan check
------------------------

The build copies the committed case ``tests/cases/floorplan_bad`` (``bad.def``
and ``bad.v``) over ``build/pnr/results/2_place.def`` and
``build/synth/linsang_ceq.v``, the two files that ``make check-floorplan`` hands
to the script. The case has the wrong utilization and aspect, macros off track
and out of their rows, pins on the wrong edges, no supply straps, a flop without
scan and one chain instead of eighteen.

.. code-block:: text

   MISS: macros: u_code_c1 is FS, planned N
   MISS: scan: chains per clock {'clk_core': 1}, planned {'clk_core': 16, 'clk_smp': 1, 'clk_cfg': 1}
   FAIL: 190 checks passed, 35 missed

The command takes ``-o place``. The stage runner starts a stage again whenever
one of its outputs has changed, so a plain ``make check-floorplan`` would run
the placement again over the planted DEF. ``-o place`` keeps the files as they
are, which is what CI checks after its own placement.

Clock report
------------

``tools/faults/slow_port_clock.sh`` opens ``build/pnr/results/5_final.odb`` in a
layout session of its own. It swaps the six ``sg13g2_buf_4`` leaf buffers that
clock the ``u_out_stage.chip_*`` registers for ``sg13g2_dlygate4sd3_1``, routes
the touched nets again (0 violations) and writes the database under the same
name. ``-o final`` keeps the final stage from rebuilding it. A first try with
``sg13g2_buf_1`` moved the port-register mean by only 4 ps, so the delay cell
was used instead.

.. code-block:: text

   clk_core sinks (22583)   <= 3.00        latest 3.292 at fo_count[3]$_DFF_PN0_/CLK  FAIL
   unscheduled skew         <= 0.60        0.956                                      FAIL
   port registers (105)     2.50 to 3.00   mean 2.844, 2.611 to 3.292                 FAIL
   clock report: 4 of 13 checks FAIL, listed as open in signoff/pending

The report finds the misses, but it exits 0 because the row ``clock_report`` in
signoff/pending marks every miss of the report as open, whether it was known or
not. This fault is therefore a miss. It is listed in signoff/pending as
``linsang_ceq:faults:slow_port_clock``. It will be caught once the report checks
misses against the listed figures one by one. The expected text (``4 of 13
checks FAIL``) follows the present report's summary line and must be updated if
that line changes.

Scan shift
----------

``tests/faults/cross_scan_chains.py`` traces chains 5 and 6 through the final
DEF. At the middle flop of each chain (705 of 1411), it moves that flop's scan
input to the net of the other chain's predecessor, as if the stitch had mixed
the two chains up. It then writes the DEF back under its own name.

.. code-block:: text

   scan shift: chain 5: ends at scan_out[6]
   scan shift: 2822 flip-flops are on no traced chain (0 without scan)
   scan shift: chain 5: scan_out[5] carries the pattern of scan_in[6] after 1411 shifts
   SCAN SHIFT FAIL (5 problems)

The expected text comes from the simulation, not from the trace.

Four-state simulation
---------------------

``tests/faults/chip_count_no_reset.patch`` drops ``fifo_count <= '0`` from the
reset branch of the output stage. ``chip_valid`` is loaded from the count, so it
is unknown from the first clock after the core reset ends.

.. code-block:: text

   FOUR-STATE UNKNOWN at 209.620 ns, clk_core fall: chip_valid x, cfg_ack 0, scan_out 000000000000000000
   FOUR-STATE SUMMARY: 105517 checks, 105411 unknown, 0 chips (0 with unknown data), ...
   FOUR-STATE FAIL

Equivalence
-----------

``tests/faults/chip_clip_off_by_one.patch`` raises the output stage's clip bound
from 1022 to 1023. A sum at the top of the range then rounds to 1024 and wraps
to chip value -512. The job compares the patched RTL with the unchanged final
DEF. The check found a difference at output ``chip_i[0]`` and exited with 1
after 168 s.

.. code-block:: text

   equiv: not equivalent
   EQUIV FAIL

Clean runs
----------

Each command was also run once by hand on the clean worktree build:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time (s)
   * - ``make check-floorplan`` and ``make -o place check-floorplan``
     - ``PASS: 24846 checks passed, 0 missed``
     - 7 and 6
   * - ``make clock-report THREADS=4`` and ``make -o final clock-report THREADS=4``
     - exit 0, ``1 of 13 checks FAIL, listed as open in signoff/pending``
     - 13 and 9
   * - ``make scan-shift THREADS=4``
     - ``SCAN SHIFT PASS``, 23570 of 23570 flip-flops on 18 chains
     - 115
   * - ``make four-state``
     - ``FOUR-STATE PASS``
     - 3
   * - ``make equiv THREADS=4``
     - ``EQUIV PASS``, proved in 32 s
     - 33

The clean clock report passes only because its pending row lists the base
register miss (2.822 ns against 2.75 ns) that r05 left open.

Open and unchecked
------------------

- The clock report's fault is not caught, for the reason given above.
- The floorplan case trips 35 rules at once. It shows that the check fails on a
  bad placement, but it does not test each rule on its own.
- The equivalence job and the scan shift pick the newest DEF from a list of
  stage names (``2_place``, ``4_cts``, ``5_route``, ``6_final``) that does not
  match the flow's (``3_cts``, ``4_route``, ``4_eco``). Without
  ``6_final.def`` they would fall back to the placed DEF. Both faults ran on
  ``6_final.def``.
- No whole sign-off run was made, and the release bars were not run.
