Code write burst after a core reset at the top level
===================================================

Run r31 found at ``ceq_code_buf`` alone that a carrier-0 code write burst from
the second cycle after the core reset to the first pilot frame keeps the reader
from fetching its start word. The specification says that a write burst of up
to 512 cycles never starves the reader (specification, Pilot code and
correlators). Run r32 replays the case at ``linsang_ceq`` with stimulus that the
interface specification allows, on the release 1.2 sources.

Probe
-----

The probe (tests/probes/code_burst_probe.sv, ``make code-burst-probe``) is a
directed testbench of its own, outside CI. It builds with the same kit models
for the macros and the clock gate cell as the bench and runs on three threads.
Each run takes about 2 s.

1. After a power-on reset of all three domains, every word of both code
   memories is written. Chip 0 is 3 in the start word and 1 or 2 in every
   other word, so one chip tells the start word from any other word and from
   a cleared register.
2. ``rst_core_n`` alone is held low for 100 ns, the minimum of the
   specification (Resets).
3. A write of ``PILOT_START`` (``START_SYMBOL`` 0) is requested during the
   reset, and a write of ``CONTROL`` with ``PILOT_EN`` follows at once. Both
   are made after the initialization, as the interface specification allows.
4. Carrier-0 code writes run in every cycle to words 2 to 254 ahead of the
   start word, with the data that the words already hold. They also stay 1 to
   254 ahead of word 0 before the ``PILOT_START`` write lands.
5. Samples start at the nominal rate once ``CONTROL`` is acknowledged, and the
   burst stops at the first frame.
6. The carrier-0 chip of the first pilot frame is compared with chip 0 of the
   start word.

Cycles are counted from the release of the synchronized core reset, so cycle 0
is the first cycle of the code buffer out of reset. A write at the
``pc_*`` port in cycle k reaches the code buffer in cycle k + 1, and the table
gives that cycle. The probe reads the frame information register that the
correlators' step registers take in cycles 0 to 15, and the reader's fetches,
by hierarchical name, because no port shows them within the run. The
``+start_word``, ``+burst_start``, ``+burst_end``, ``+burst_gap`` and
``+expect_word`` plusargs set the cases through ``PROBE_ARGS``. The run prints
``code-burst-probe: reader starved`` and the simulator exits 1, or ``reader
not starved`` with exit 0, each with the burst length. Make itself then exits 2
or 0.

Results
-------

In every run the ``PILOT_START`` write was acknowledged in cycle 94 and the
``CONTROL`` write in cycle 138, and the first frame, a pilot frame with chip 0,
started in cycle 190. Its frame information was loaded in
cycle 189. A burst's length counts its free cycle.

.. list-table::
   :header-rows: 1

   * - ``START_WORD``
     - Writes in cycles
     - Free cycle
     - Burst (cycles)
     - Carrier-0 chip seen
     - Verdict
   * - 0
     - 2 to 191
     - none
     - 190
     - 3
     - not starved
   * - 0
     - 1 to 191
     - none
     - 191
     - 3
     - not starved
   * - 0
     - 3 to 191
     - none
     - 189
     - 3
     - not starved
   * - 0
     - 5 to 191
     - none
     - 187
     - 3
     - not starved
   * - 5
     - 2 to 191
     - none
     - 190
     - 2
     - starved
   * - 5
     - 3 to 191
     - none
     - 189
     - 2
     - starved
   * - 5
     - 5 to 191
     - none
     - 187
     - 2
     - starved
   * - 5
     - 2 to 191
     - 40
     - 190
     - 2
     - starved
   * - 5
     - 2 to 191
     - 68
     - 190
     - 2
     - starved
   * - 5
     - 2 to 191
     - 69
     - 190
     - 3
     - not starved
   * - 5
     - 2 to 191
     - 120
     - 190
     - 3
     - not starved
   * - 5
     - 2 to 191
     - 187
     - 190
     - 3
     - not starved
   * - 5
     - 2 to 191
     - 188
     - 190
     - 2
     - starved
   * - 5
     - 69 to 187
     - none
     - 119
     - 2
     - starved
   * - 5
     - 70 to 187
     - none
     - 118
     - 3
     - not starved
   * - 5
     - 69 to 186
     - none
     - 118
     - 3
     - not starved

Carrier 1, which has no writes, showed chip 3 in every run. In the starved
runs the other 15 chips of the start word were right, because the reader
fetched it after the burst stopped.

With ``START_WORD`` 0 the reader is never starved. It fetches word 0 in cycle
0, while the write register is still cleared from the reset, so no write can
win the macro in that cycle, and the word is loaded in cycle 2. ``PILOT_START``
then holds the reset value and causes no retarget. The start of the burst does
not matter (cycles 1, 2, 3 and 5).

With ``START_WORD`` 5 the reader holds word 0 until the ``PILOT_START`` write
retargets it in cycle 68. From then on it needs one cycle without a carrier-0
write, after any read in flight, to fetch word 5. A burst that covers cycles 69
to 187 starves it, and the first pilot frame takes chip 0 of word 0, not of a
cleared register as at the module alone. One free cycle from 69 to 187 lets the
fetch through, and one in cycle 188 is too late. The shortest burst that starves
the reader here is 119 cycles. The start of the burst after the reset and any
free cycle before cycle 69 do not matter.

.. code-block:: text

   probe: cycle 68 reader retargets to word 5
   probe: carrier-0 writes reach the code buffer in cycles 69 to 187, 119 cycles, 0 of them free
   probe: carrier 0 first pilot chip 2, chip 0 of word 5 is 3
   probe: carrier 1 first pilot chip 3, chip 0 of word 5 is 3
   code-burst-probe: reader starved, burst of 119 cycles

The statement of the specification is therefore broken at the top level. After
``rst_core_n``, with ``PILOT_START`` written to a ``START_WORD`` other than 0
and ``PILOT_EN`` set before the first frame, a carrier-0 write in every cycle
from the cycle after the ``PILOT_START`` write reaches the reader to the third
cycle before the first pilot frame starts makes that frame use the previous
contents of the reader's current word (word 0 after a reset). The shortest such
burst here was 119 cycles, and its writes kept the writer's lead of 1 to 254
words (interface specification, Pilot code port). With ``START_WORD`` 0 the
case does not occur. The module-level trace of run r31, whose burst starts in
cycle 2, is not reproduced as such, because at the top level ``START_WORD`` is
0 until the register write lands about 66 cycles later.

Probe check
-----------

The comparison was shown failing once on a bad input. With ``START_WORD`` 0 and
the chip compared with word 1 (``+expect_word=1``) the probe reported
``code-burst-probe: reader starved, burst of 190 cycles`` and exited 1. With
``START_WORD`` 5 and the chip compared with word 0 (``+expect_word=0``) it
reported ``reader not starved``, as word 0 is the word that the starved reader
shows.

What was not checked
--------------------

Only the first frame after a core reset was probed. A retarget at a later
``PILOT_START`` write while the reader is idle, such as a re-arm after a stop,
reads from the RTL as the same case but was not run. Neither was a write of
``CONTROL`` before ``PILOT_START``, nor samples started before the
acknowledgement of ``CONTROL``, which move the first frame and change the
shortest burst. The probe used one clock phase, nominal periods and carrier 0
alone, and ran on the RTL only, not on a netlist. No RTL, testbench,
specification or model was changed, and the case has no test in the bench.
