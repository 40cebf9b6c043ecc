linsang-ceq interface specification
===================================

This document specifies what is seen at every port and register of
``linsang_ceq``, fully enough to verify the block from. The arithmetic, the frame
schedule and the adaptation loop are in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget from the mean clock arrival
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     -
     - south
     -
   * - ``clk_smp``, ``rst_smp_n``
     - in
     - 1
     -
     - west
     -
   * - ``clk_cfg``, ``rst_cfg_n``
     - in
     - 1
     -
     - north
     -
   * - ``smp_ant0``, ``smp_ant1``
     - in
     - 24 each, {I[11:0], Q[11:0]}
     - clk_smp
     - west
     - input 7.3 ns
   * - ``smp_carrier``, ``smp_valid``
     - in
     - 1
     - clk_smp
     - west
     - input 7.3 ns
   * - ``chip_i``, ``chip_q``
     - out
     - 10 each
     - clk_core
     - east
     - output 2.6 ns
   * - ``chip_tag``
     - out
     - 2, {carrier, stream}
     - clk_core
     - east
     - output 2.6 ns
   * - ``chip_valid``
     - out
     - 1
     - clk_core
     - east
     - output 2.6 ns
   * - ``chip_ready``
     - in
     - 1
     - clk_core
     - east
     - input 2.6 ns
   * - ``pc_data``
     - in
     - 32
     - clk_core
     - north
     - input 3.3 ns
   * - ``pc_addr``
     - in
     - 9 (bit 8 selects the carrier)
     - clk_core
     - north
     - input 3.3 ns
   * - ``pc_strobe``
     - in
     - 1
     - clk_core
     - north
     - input 3.3 ns
   * - ``cfg_addr``, ``cfg_wdata``, ``cfg_write``, ``cfg_req``
     - in
     - 16, 32, 1, 1
     - clk_cfg
     - north
     - input 13 ns
   * - ``cfg_rdata``, ``cfg_ack``
     - out
     - 32, 1
     - clk_cfg
     - north
     - output 13 ns
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - static in ``func``
     - south
     - the shift-mode budget
   * - ``scan_in``, ``scan_out``
     - in, out
     - 18 each
     - each chain's clock
     - south
     - the shift-mode budget

Every input is registered in its clock domain before it is used, and every
output comes from a register.

Sample port
-----------

At each rising edge of ``clk_smp`` with ``smp_valid`` high, the entry
``{smp_carrier, smp_ant1, smp_ant0}`` is offered. The nominal rate is one entry
every four cycles, four entries a chip. Entries must alternate carrier 0 and
carrier 1.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - FIFO not full, write side running
     - the entry is accepted
   * - FIFO full (16 entries)
     - the entry is dropped and ``SMP_OVF`` is set; it clears only on ``rst_smp_n``
       or ``rst_core_n``
   * - 18 complete chips waiting for a frame (the limit at every window)
     - the FIFO delivers no further chip into the rings and holds its entries
       from the next chip's first odd entry on; once it is full, entries are
       dropped as above
   * - First entries after a reset
     - entries at the first two rising edges after the later of ``rst_smp_n``
       and ``rst_core_n`` rises are dropped; from the third edge on the write
       side accepts, starting at the first carrier-0 entry
   * - Carrier tag out of order at the core side
     - the entry is dropped and ``SEQ_ERR`` is set; the expected position does
       not advance
   * - Reset of either domain between the entries of a chip
     - the partial chip of both carriers is discarded

The latency from an entry to the chips computed from it is not fixed. It depends
on the clock phase and on the frame in progress. Only the order of chips is
specified, and every chip is a function of the accepted samples alone.

Chip port
---------

A transfer takes place at a rising edge of ``clk_core`` with ``chip_valid`` and
``chip_ready`` both high. Once ``chip_valid`` is high it stays high until the
transfer, and ``chip_i``, ``chip_q`` and ``chip_tag`` are stable meanwhile. Chips leave in the order
cs = 0, 1, 2, 3 for each frame, tagged ``{carrier, stream}``.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Four or more entries free when a frame's first chip arrives
     - all four chips of the frame are queued
   * - Fewer than four free
     - the whole frame is dropped, ``DROP_COUNT`` increments (saturating at
       65535) and ``OUT_DROP`` is set; saturated chips of the dropped frame
       still count in ``CLIP_COUNT``
   * - ``chip_ready`` held low
     - the FIFO holds 16 chips, then frames are dropped as above; the tag order
       at the port never changes
   * - Core reset
     - ``chip_valid`` is 0 and the FIFO is empty

Pilot code port
---------------

At a rising edge of ``clk_core`` with ``pc_strobe`` high, word ``pc_addr[7:0]``
of the code memory of carrier ``pc_addr[8]`` becomes ``pc_data``. A write is
never lost or delayed, because it also replaces the word in the reader's
prefetch registers and the data of a read in flight. When the reader or an
earlier write takes the macro, the write waits in a queue of two writes and is
made in order in a later cycle. A write with ``pc_strobe``
high in clk_core cycle c takes effect for every chip whose frame has its cycle
0 in cycle c + 2 or later, and a frame that starts sooner uses the word's
earlier contents. This holds at a word change too, so a write of word W + 1 at
the edge that ends cycle 37 of a 39-cycle frame that holds the last chip of
word W reaches the next chip, and one at the edge that ends cycle 38 does not.
The writer must stay 1 to 254 words ahead of the word in use, and a word must be
written at least two cycles before the frame of the first chip that uses it
starts. Because the chip port does not show where frames start, writing the
word in use, or the next word within a frame of its first use, affects an
unspecified part of its chips. An unbroken run of writes to one carrier may last at most 512 cycles, so that
the reader gets the macro in time. Writes while ``rst_core_n`` is low, and at
the first two clk_core edges after it rises, are ignored.

Register port
-------------

The register port is a four-phase handshake on ``clk_cfg``.

1. The master sets ``cfg_addr``, ``cfg_wdata`` and ``cfg_write``, then raises
   ``cfg_req``.
2. The block raises ``cfg_ack`` when the access is done. For a read,
   ``cfg_rdata`` is valid while ``cfg_ack`` is high.
3. The master drops ``cfg_req``, and the block then drops ``cfg_ack``.
4. The master starts the next transfer only after it has seen ``cfg_ack`` low.

The master must hold ``cfg_addr``, ``cfg_wdata`` and ``cfg_write`` steady from
the edge at which it raises ``cfg_req`` until it has seen ``cfg_ack`` high. It
drops ``cfg_req`` only after it has seen ``cfg_ack`` high or while
``rst_cfg_n`` is asserted.

An access takes 7 clk_cfg edges, and a read of WDATA 9, or 8 where WADDR selects
no weight, counted from the edge at which the master raises ``cfg_req`` to the
first edge at which it samples ``cfg_ack`` high. The count holds at the specified clocks, and may be one edge
more or fewer where a clk_cfg edge nearly meets a clk_core edge, so a master
waits for ``cfg_ack``. An access takes longer while it is held off. An indirect
weight access waits for a free bank slot (at most one frame) and is held off
during the default-set initialization and while an NLMS pass reads and writes
the weights. That hold-off ends before the swap. The pass runs in idle cycles
and needs no further samples, so when no frame starts after the one in which
the pass begins, the hold-off ends at most 450 clk_core cycles after cycle 0 of
that frame. Addresses that are not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``rst_cfg_n`` during a transfer
     - the transfer ends and ``cfg_ack`` is low; a write that the core had
       already taken stays done (a WDATA write held off by a pass is made once
       the pass has written the weights); the next request is taken once the core side
       is idle again
   * - ``rst_core_n`` during a transfer
     - the access is made after the core leaves reset and the default set has
       been written, as an access made after the reset
   * - Request in the first cycle after a reset ends
     - it is taken normally (after the initialization for a core reset)
   * - Write to a shadowed setting
     - applies from the next symbol boundary; a write that completes in the
       last frame of a symbol may apply at that boundary or the next
   * - Indirect weight access during a pass
     - held off until the pass has written the next set, then made in both
       sets (write) or from the active set (read), which is the old set until
       the swap; a write made before the swap is in both sets after it

Registers
~~~~~~~~~

Addresses are word addresses. Unlisted bits read 0. A shadowed register reads
back the value last written, not the one applied.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x00
     - ID
     - RO
     - [31:16] 0x0CE0, [15:8] REVISION, [7:0] TAPS
     - 0x0CE00420 with 32 taps
   * - 0x01
     - CONTROL
     - RW
     - [0] ADAPT_EN (shadowed), [1] PILOT_EN (arms the reader; a write of 1
       while the reader is armed or running changes nothing), [11:8]
       OUT_SCALE (shadowed)
     - 0x00000600
   * - 0x02
     - STATUS
     - R, W1C
     - [0] BACKLOG, [1] SMP_OVF (RO), [2] SEQ_ERR, [3] OUT_DROP, [4] INIT_BUSY
       (RO), [5] PASS_BUSY (RO), [6] PILOT_ON (RO), [7] SWAP_LATE, [11:8]
       CLIP_SEEN (release 1.2)
     - 0
   * - 0x03
     - DROP_COUNT
     - R, a write clears
     - [15:0] dropped frames, saturating
     - 0
   * - 0x04
     - CHIP_COUNT
     - RO
     - [23:0] chip number of the last frame started
     - 0xFFFFFF
   * - 0x05
     - PILOT_START
     - RW
     - [15:0] START_SYMBOL, [23:16] START_WORD
     - 0
   * - 0x06
     - REF
     - RW, shadowed
     - [15:0] pilot reference amplitude, unsigned
     - 0x4000
   * - 0x07
     - MU
     - RW, shadowed
     - [8cs+7:8cs] step size of carrier-stream cs
     - 0x40404040
   * - 0x08 to 0x0B
     - WINDOW
     - RW, shadowed
     - [7:0] window of ring (c, a) at 0x08 + 2c + a
     - 0
   * - 0x0C
     - LAST_SWAP
     - RO
     - [23:0] chip of the last set swap
     - 0
   * - 0x0D
     - WADDR
     - RW
     - [7:0] weight index ``cs * 2 TAPS + a * TAPS + j``; below 32 taps an
       index of ``8 TAPS`` or more selects no weight, so a ``WDATA`` write is
       ignored and a read returns 0
     - 0
   * - 0x0E
     - WDATA
     - RW, indirect
     - [27:14] I, [13:0] Q of the addressed weight
     - 0
   * - 0x10 + 2cs
     - ERROR_I
     - RO
     - error I of carrier-stream cs after the last symbol whose last frame was a
       pilot frame, whether or not a pass followed, sign-extended
     - 0
   * - 0x11 + 2cs
     - ERROR_Q
     - RO
     - error Q, sign-extended
     - 0
   * - 0x18 + cs
     - CLIP_COUNT
     - R, a write clears
     - [15:0] saturated chips of carrier-stream cs, saturating
     - 0

``REVISION`` is 0x04 in releases 1.3 and 1.4, 0x03 in release 1.2, 0x02 in releases 1.1
and 1.1.1 and 0x01 in release 1.0, so the ID reads 0x0CE00420, 0x0CE00320,
0x0CE00220 and 0x0CE00120 with 32 taps.

``CLIP_COUNT`` at 0x18 + cs counts the chips of carrier-stream cs whose I or Q
was changed by the saturation, that is, whose rounded value lay outside
-512 to 511 before saturation. A chip that rounds to exactly 511 or -512 is
not counted (the output scaling in the specification's
filter section). A chip with both I and Q saturated counts once. Every chip
that the array computes is counted, whether the output FIFO delivers it or
drops it with its frame, because the gain control that reads the count judges
the scaling and not the port. Chips of the zero reload frames after a window
change leave as zero and never count. A count is taken in the clk_core cycle
in which its chip is offered to the output FIFO, stops at 0xFFFF and stays
there until it is cleared. A write of any data to the address clears it, and
``rst_core_n`` sets all four to 0. Bits [31:16] read 0.

A read returns the count as it stood at one clk_core edge, the one at which
the core executes the access, so the 16 bits always belong to one value. It
includes every chip counted before that edge, and a chip counted at the same
edge shows in the next read. The counts keep running while the clk_cfg side
of the handshake completes, so a read gives a count that the block may
already have passed by the time ``cfg_ack`` rises.

``CLIP_SEEN`` (``STATUS`` bits [11:8], release 1.2) lets the gain control
poll one register instead of the four counts. Bit 8 + cs is set at the
clk_core edge at which ``CLIP_COUNT`` of carrier-stream cs takes a chip, so it
is set by exactly the chips that the count takes, dropped frames included,
and also by such a chip while the count stands at 0xFFFF. It stays set until a
write to ``STATUS`` with a 1 in that bit, and ``rst_core_n`` clears all four
bits. A counted chip in the cycle of such a write sets the bit again, as for
the other W1C bits, so the bit reads 1 and the chip is not lost. Writes to
``CLIP_COUNT`` leave ``CLIP_SEEN`` as it is, and writes to ``STATUS`` leave
the counts as they are. A read of ``STATUS`` returns the bits as they stood
at the edge at which the core executes the access, so a bit set at that
edge shows in the next read, as for the counts.

``BACKLOG`` is set when two complete chips wait for a frame. ``SWAP_LATE`` is
set if a pass has not finished by the swap chip, which the schedule rules out.
``PILOT_EN`` reads back the reader's armed state, so it reads 0 after a reset or
after the reader was stopped. An arming write made while ``rst_smp_n`` holds the
reader in reset reads 1 and arms the reader once that reset has ended.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Pilot code write against the reader's prefetch of the same word
     - the prefetch register or the data in flight is replaced, so the chip
       sees the written word
   * - Pilot code write against a read of a missing word
     - a running reader's missing current word wins the macro unless two
       writes are queued, and an idle reader's missing start word while no
       write is queued; the write is queued and made in order in a later
       cycle; every other read waits for a cycle with neither a port write nor
       a queued write
   * - Array weight read against an NLMS access or an indirect access
     - the array always wins; the others wait for a free slot (at least 7 a frame)
   * - NLMS pass against an indirect weight access
     - the indirect access waits until the pass has written the next set
       (see Register port)
   * - Default-set initialization against any weight access or a frame
     - frames and indirect accesses wait until the initialization is done
   * - Clearing write to ``CLIP_COUNT`` against a saturated chip of the same
       carrier-stream in the same cycle
     - the chip is counted after the clear, so the count reads 1; the same rule
       holds for ``DROP_COUNT``
   * - Read of ``CLIP_COUNT`` against a saturated chip in the same cycle
     - the read returns the count without that chip
   * - Write of 1 to a ``CLIP_SEEN`` bit against a counted chip of the same
       carrier-stream in the same cycle (release 1.2)
     - the set wins and the bit reads 1, as for every W1C bit of ``STATUS``
   * - Read of ``STATUS`` against a counted chip in the same cycle (release 1.2)
     - the read returns ``CLIP_SEEN`` as it was before that chip
   * - ``rst_core_n`` against a count in progress
     - every count is 0 once the reset is asserted; chips computed after the
       reset and the initialization count from 0
   * - Register writes against the set swap
     - settings are copied once a symbol; the pass after a symbol uses the
       settings applied for that symbol
   * - Window change against a symbol in progress
     - taken at the next symbol boundary; three zero reload frames follow and
       that symbol is not used for adaptation
   * - Output back-pressure against a new frame
     - whole-frame drop, counted
   * - Sample FIFO full or empty
     - full drops the entry and sets ``SMP_OVF``; empty starts no frame
   * - Ring write against a line read
     - the write waits in a one-word buffer; the read schedule is fixed; while
       the buffer is full the FIFO holds the next chip's first odd entry

Verification
------------

The testbench plays the cases in tests/cases/, which the reference model
generates with the expected chips and register reads. Its runs are listed below.

.. list-table::
   :header-rows: 1

   * - Run
     - What it exercises
   * - workload
     - sustained traffic at the stated rates with adaptation on, every chip
       matched; prints ``FIGURE chips_per_kcycle`` and ``FIGURE
       weight_latency_chips``; gives the activity for power
   * - adapt90
     - one path at 90 degrees, the despread error falling symbol after symbol,
       a code write burst that blocks a code memory across a word change, and
       code writes on every other cycle, in both phases, across four word
       changes; also a carrier-1 burst across a word change that rewrites
       inverted words with their own contents, so a lost queued write shows;
       and the ``TAPS`` weights of
       carrier-stream 0, antenna 0 read back in a traffic gap right after the
       first swap, most of them moved by the pass
   * - pilot_lead
     - the code writer at its minimum lead, writing words just after they are
       prefetched; and, after ``rst_core_n``,
       five armings with a new ``START_WORD`` 6 chips before their symbol while
       carrier 0's code port writes in every cycle, each checked by the
       ``ERROR`` registers: for 480 cycles past the first pilot frame (after
       the reset and after the reader was stopped), for 150 cycles, with two
       ``PILOT_START`` writes in one 480-cycle burst that is followed after one
       idle cycle by a second burst over the first word change, and with the
       running reader's stop queued ahead of its ``PILOT_START`` write in a
       480-cycle burst
   * - smp_fast
     - clk_smp 1% fast over several symbols, ``BACKLOG`` clear, then a forced
       two-chip backlog, ``BACKLOG`` set and cleared; also a
       carrier with zero tap energy, a symbol with ``ADAPT_EN`` 0 and the
       reader stopped by a write of 0 to ``PILOT_EN``; and a burst of 22 chips on consecutive clk_smp edges that
       leaves about 17 chips waiting, then no samples, with every chip's frame,
       ``CHIP_COUNT``, ``BACKLOG`` set and ``SMP_OVF`` clear
   * - wacc
     - indirect weight writes and reads during a pass and right after
       ``rst_core_n``, and a low-energy carrier whose steps saturate, with all
       256 weights read back; also a weight in the low half
       of bank 0 written and read back; and
       64 writes after the first swap, moved across the cycles of a frame and
       each read back at once, some of whose second halves wait for the
       array's reads, and before the first pilot symbol a unit weight at index
       ``2 TAPS`` (carrier-stream 1, antenna 0, tap 0) that must show on
       carrier-stream 1 alone while the centre taps of carrier 0 are cleared,
       and, after a further ``rst_core_n``, a ``WADDR`` write and
       a ``WDATA`` read during a pass with the sample stream stopped, each
       acknowledged within the hold-off bound, the read returning the active
       set
   * - backpressure
     - output overflow, tag order and the dropped-frame count; also a ready pattern that leaves room for every frame, under which
       no frame may be dropped
   * - clip_window
     - clipped samples with a weight at the clamp, window changes and reloads;
       and random weights in the last tile
       of carrier-stream 0, antenna 0, whose products must reach the sum
   * - regs
     - every register, W1C bits, unknown addresses and a carrier tag error
   * - clip_count
     - the four ``CLIP_COUNT`` at different saturation rates, read while they
       run and after a drain, with dropped frames counted, reload frames not
       counted and rounded values at the bound. Clears with any data, in
       traffic and swept across the cycles of a frame, and ``rst_core_n`` alone
       in mid-count with the counts read in the first cycle after it. From
       release 1.2 also ``CLIP_SEEN``: each carrier-stream saturating alone,
       clears of one, two or no bits in traffic and after a drain, clears and
       ``STATUS`` reads swept over a frame and over the clk_cfg phases so that
       they meet sets, and ``STATUS`` read first after ``rst_core_n``
   * - clip_saturate
     - the counts held at 0xFFFF and then cleared. It needs 65,535 saturated
       chips (about 2.6 million clk_core cycles), so it is run on its own with
       ``+test=clip_saturate`` and is not one of the sign-off bench runs
   * - reset_core
     - ``rst_core_n`` alone in mid-traffic at its minimum length, an access in
       the first cycle after it; also windows set over ring
       words from before a reset, a sample entry held through the reset, and
       a sample FIFO overflow during the initialization; and four bursts at one and two entries a clk_smp cycle that
       carry the FIFO pointers through every value with ``SMP_OVF`` read as 0,
       and 32 short runs after ``rst_core_n`` alone, each with a ``WINDOW0``
       write of its reset value moved across the clk_core cycles before the
       first frame, which must start no reload frame. Also
       pilot code writes sampled at the last clk_core edge before
       ``rst_core_n`` falls, at five phases of the fall, which must be made,
       and writes at the first three edges after the release, of which only
       the third may be made, with one nonzero frame in each written word of
       a pilot symbol, so that ``ERROR`` shows which words were written.
       Also 42 arming writes (``PILOT_EN`` 1) requested from 80 ns before to
       20 ns after ``rst_smp_n`` rises, each followed by ``PILOT_EN`` and
       ``PILOT_ON`` read as 1, and the reader started by the last of them
       using the code in that pilot symbol
   * - reset_smp_cfg
     - ``rst_smp_n`` and ``rst_cfg_n`` alone, a partial chip, the reader
       re-armed, and a test-mode segment (macros left unwritten, reset
       synchronizers bypassed); and a
       carrier-1 entry first after each ``rst_smp_n``, dropped without
       ``SEQ_ERR``, and two ``WDATA`` reads held off by a pass and cut by
       ``rst_cfg_n``, followed by reads that must not take their acknowledge
   * - reset_all
     - all resets together from a random start state, with a ``WDATA`` read
       among the first accesses after it. Also
       writes and reads of ``MU`` and ``REF`` requested 0 to 12 clk_cfg
       periods before ``rst_core_n`` alone falls, 100 or 119 ns low, during
       which ``cfg_ack`` must not rise. An access not acknowledged before the
       fall must be acknowledged after the initialization and made as after
       the reset, so a write reads back and a read returns the reset value.
       The same for 24 ``WDATA`` writes and 24 reads requested 60 to 96.8 ns
       before the fall, in steps of 1.6 ns, so that the fall also meets the
       indirect access while it waits for its bank. Made after the reset, the
       access is at ``WADDR`` 0, where the default weight is 0
   * - rdc-check
     - not a bench run but a structural check of the RTL (``make rdc-check``),
       because a reset that falls inside a setup window shows in no
       zero-delay simulation. Within one clock, no register, clock-gate
       enable or SRAM input may be loaded through logic from a register that a
       reset clears which does not clear the load too. A register or SRAM
       without a clear counts as cleared by the resets of its clock
       (``rst_core_n`` and ``rst_smp_n`` for clk_smp), and paths into a
       synchronizer from another clock are exempt

The generator writes the cases for any accepted size (``model/gen_cases.py
--taps N --out FOLDER``), and the testbench reads them from the folder that
``+cases=FOLDER`` names. ``make bench-taps`` plays the workload, adapt90, wacc,
clip_window, regs, reset_core and reset_all runs at 16, 20, 24 and 28 taps on a
copy of the RTL with ``TAPS`` set to the size, so the three phases above are
also run with five and seven tiles.

The same-edge rules cannot be seen at the ports, because the latency from
samples to chips is not fixed, so the register file checks them with
assertions that exist in simulation only and change no logic. For each
carrier-stream a clearing write to ``CLIP_COUNT`` that meets a counted chip
must leave 1, and a read that meets one must load the count without it. The
same two rules are checked for ``DROP_COUNT`` against a dropped frame. The
clear is checked one edge later and the read at its own edge, on the value that
the read register loads. Each assertion prints ``RULE`` with the rule, the
carrier-stream and a running event number, and ``make rule-events`` tables
these lines from the bench logs and fails on a rule without an event. The
clip_count run sweeps reads and clears across the cycles of a frame and meets
the ``CLIP_COUNT`` rules of every carrier-stream, and backpressure meets both
``DROP_COUNT`` rules (run r16). Two more rules are checked
for each carrier-stream in the same way: a write of 1 to a ``CLIP_SEEN`` bit
that meets a counted chip of its carrier-stream must leave the bit 1, and a
``STATUS`` read that meets one must load the bit as it was before
(``make rule-events``). On the gate netlists nothing checks these reads,
and on the layout the hold check of the read register's inputs does. A fault entry of the sign-off configuration
breaks each rule once in the RTL and sees its assertion fail. The assertions
are part of the RTL modules, so they are absent when the bench runs on a
netlist. The 0xFFFF limit is checked by clip_saturate (``make bench-saturate``, in CI)
and not by the sign-off bench runs.

Surviving mutants
~~~~~~~~~~~~~~~~~

The mutation check of the release 1.4 runs r41 and r42 (default draw) caught 28
of the 30 mutants drawn over all modules and 19 of the 20 drawn in control
logic, and passed. Three mutants survived:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Draw
     - Module
     - Line
     - Change
   * - 4
     - all modules
     - ``ceq_nlms_snapshot``
     - 28
     - lane 1 of the snapshot (``u_nlms.u_snapshot.g_lane[1].word``) is never
       reset
   * - 29
     - all modules
     - ``ceq_nlms_snapshot``
     - 28
     - lane 5 of the snapshot (``u_nlms.u_snapshot.g_lane[5].word``) is never
       reset
   * - 103
     - control logic
     - ``ceq_nlms``
     - 517
     - ``recip_done`` inverted as the condition of the ``step_shift`` load

Mutant 97 of the control draw reads carrier 1's code memory in every cycle
without a read in flight, whatever the reader needs, and so loses queued writes
in a long run of carrier-1 writes. The adapt90 run catches it, because its
carrier-1 burst first writes each word inverted and then with its own contents.

No module-level proof was made for these survivors in releases 1.3 and 1.4, so whether
any of them can reach a port is not known. The module-level proofs of the
survivors of earlier draws (``make mutant-proofs``) run at commit e35c8c3.
