Core reset during an indirect weight access
===========================================

With the reset of ``wacc_state`` left out of ``ceq_nlms`` (line 700), every
bench run passed. The state machine of the indirect weight access goes from
idle to a wait for its bank when the access starts, and back through a hold
state when the bank reports the access done. A core reset that falls during
the wait clears the bank port, so the access is never done, and without its
own reset the state machine stays in the wait. Every later ``WDATA`` access
then goes unacknowledged. No bench run dropped ``rst_core_n`` during that wait.
reset_all placed the fall only against ``MU`` and ``REF`` accesses, and wacc
resets the core between accesses.

reset_all now places ``rst_core_n`` alone 60 to 96.8 ns after the request of
24 ``WDATA`` writes and 24 ``WDATA`` reads, in steps of 1.6 ns, 100 or 119 ns
low, and reads ``WDATA`` among the first accesses after the reset from a
random start (commit 52620fe, case generator and generated case). An access
acknowledged after the fall must be made after the initialization at
``WADDR`` 0, so a write reads back and a read returns the default weight 0.

A scratch copy of the bench that printed the state at each fall (not kept)
showed that in a core without traffic the access waits for its bank from
about 68 ns after the request to about 82 ns for a write and 88 ns for a read.
20 of the 48 falls met it there. On a copy of the RTL with the reset line
removed by hand, reset_all failed in the simulator at 32 taps and in
``make bench-taps`` at 16 and 28 taps::

    BENCH ERROR case reset_all at 320396.301 ns: no cfg_ack within 1000 clk_cfg
      cycles for write of address 0x0e (stimulus word 3525)

The bench built by the sign-off command's simulator on that copy failed on the
next fall (stimulus word 3535), because the two simulators order the edges of
the fall differently. The RTL passes reset_all at 32 taps and at 16, 20, 24
and 28.

Run r43 was ``signoff run signoff/linsang_ceq.toml --only
lock,design,bench,coverage,mutants`` on commit 52620fe::

    PASS  coverage     3 of 3 items passed, 48 s
    PASS  bench        17 of 17 items passed, 54 s
      note: the runs took 55 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 528 s
      note: survivor 4 (all), survivor 29 (all), survivor 103 (control)

+--------------------------------+------------------+------------------+
| Figure                         | Run r42          | Run r43          |
+================================+==================+==================+
| mutants, all / control         | 28 of 30 / 19 of | 28 of 30 / 19 of |
|                                | 20               | 20               |
+--------------------------------+------------------+------------------+
| coverage, lines / branches     | 99.73% / 99.33%  | 99.73% / 99.33%  |
+--------------------------------+------------------+------------------+
| reset_all alone in the sign-off| 1.43 s           | 1.80 s           |
| simulator                      |                  |                  |
+--------------------------------+------------------+------------------+

The 55 s of bench runs were read with the coverage build beside them. Run
alone one after another, the twelve runs took 43 s on the same build. The
mutant of line 700 is not in the default draw, so run r43 does not count it.

The bench reads the last word of a register access event both as the bound on
its acknowledge time in clk_core cycles and as a read's alternative value. A
read with an alternative below its access time, about 120 to 130 cycles here,
would therefore fail on a correct design. The alternatives of reset_all are
far above that, and the bench was not changed.
