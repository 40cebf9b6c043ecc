Third release run of 1.3, stopped by the machine
================================================

Run r36 was ``make release RUN=r36 THREADS=12 SIGNOFF_ARGS=--record`` in a
clean clone of commit c073fd7, with the layout stages kept from the identical
build of run r35 (their inputs' content was unchanged). A CI run of the same
commit went beside it at a lower priority, and run r34's DRC was still
finishing. After 864 s of sign-off, 20 checks had passed::

    PASS  lock, design, size, bench (17), placement, structure, grid, antenna,
          macros, crossings (7), equiv, parasitics (3), electrical (19),
          corners (12), slack (39), exceptions, clocks (22), constrained, sdc

Then the kernel ran out of memory with the three runs' sign-off processes
resident (up to 12 GB each) and killed r36's::

    Out of memory: Killed process 26792 (python3) total-vm:16207520kB, anon-rss:10544268kB
    make[1]: *** [Makefile:187: signoff] Killed

The kill was not seen until the run's log had stood still for 40 minutes, so
no report.json was written. Sign-off's timing of r36 is the first full reading
of the delivered layout:

+--------+----------------+----------------+----------------+
| Mode   | Slow           | Typical        | Fast           |
+========+================+================+================+
| func   | +0.073 / +0.265| +1.657 / +0.143| +2.202 / +0.070|
+--------+----------------+----------------+----------------+
| shift  | +25.479 /      | +26.742 /      | +27.451 /      |
|        | +0.265         | +0.143         | +0.070         |
+--------+----------------+----------------+----------------+

(worst setup / worst hold slack in ns, from the sign-off's sta.tsv of each mode
and corner). The CI run beside it failed on the table of same-edge rule
events: with the register port's longer access, the clip_count run's clear
sweep no longer met a counted chip of carrier-stream 0 (``MISS clip_clear
cs=0``). The sweep now queues each clear two clk_smp cycles after a chip's
last entry and spaces its steps apart (commit cf3f97b), and every rule meets
every carrier-stream again. Run r34's fault check, which finished beside r36,
also showed that the fault ``spare_off_chain`` had no spare flip-flop in use to
take off its chain in a layout that uses none; the fault now puts one to use
off every chain (commit 6acc5cc). Later runs are kept to one sign-off at a
time.
