Function checks of release 1.4's bench
======================================

The release run r40 left one new survivor in the control draw of the mutation
check, mutant 97 of ``ceq_code_buf``: the term that says which reads carrier 1
needs stuck at 1, so that carrier 1's code memory is read in every cycle
without a read in flight. In a run of carrier-1 writes every write that meets
such a read is queued, the queue fills within about seven writes, and then
about every third write is lost. Every case writes code for both carriers in
turn, except the adapt90 run's 320-write carrier-1 burst, and that burst
rewrote words with their own contents, so a lost write changed nothing.

The burst now writes its words inverted in its first three rounds and with
their own contents in the last (commit 527521d, case generator and generated
case). A write lost in the last round leaves an inverted word that the reader
takes from the memory in pilot symbol 5. On a copy of the RTL with the mutant
made by hand, adapt90 failed at 32, 16 and 28 taps::

    BENCH ERROR case adapt90 at 495398.164 ns: frame 1816 (reset interval 0) cs 3:
      expected tag 3 i 60 q 24, got tag 3 i 67 q 25
    case adapt90 failed with 50 errors (0 protocol)

Run r41 was ``signoff run signoff/linsang_ceq.toml --only
design,bench,coverage,mutants,gatesim`` on commit bfb524e, the RTL and layout
of run r40 with that bench, beside run r40 on the machine::

    PASS  bench        17 of 17 items passed, 67 s
      note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
      note: survivor 4 (all), survivor 29 (all), survivor 103 (control)

+--------------------------+------------------+------------------+
| Figure                   | Run r40          | Run r41          |
+==========================+==================+==================+
| mutants, all / control   | 28 of 30 / 18 of | 28 of 30 / 19 of |
|                          | 20               | 20               |
+--------------------------+------------------+------------------+
| coverage, lines /        | see r40          | 99.73% / 99.33%  |
| branches                 |                  |                  |
+--------------------------+------------------+------------------+

The bench's 41 s were read with the release run beside it; run r40 read 34 s
for the same runs before the change, whose length the change keeps.
