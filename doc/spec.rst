linsang-ceq specification
=========================

linsang-ceq is a dual-carrier MIMO HSPA chip equalizer for IHP SG13G2. It takes
half-chip samples from two receive antennas on both carriers, filters them into
four carrier-streams of equalized chips and adapts its weights once per 256-chip
pilot symbol with a normalized LMS loop. The block is implemented flat as one
level, ``linsang_ceq``, with ten SRAM macros. This document is the
specification and the implementation plan. The port-level behaviour that
verification relies on is in the interface specification.

Figures marked *plan* are estimates until a run measures them. Measured figures
are in the README and in runs/, each with the run that produced it.

Sizing
------

The size is set by ``TAPS``, the number of half-chip spaced taps per branch. The
design accepts 16 to 32 in steps of 4 and is built with 32, so the taps of a
branch span 16 chips. There are ``TAPS/4`` filter tiles, each with one complex
multiply-accumulate unit (CMAC) and one correlator slice. ``TAPS`` is set in
``ceq_pkg``. The figures below are for 32 taps.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Taps per branch
     - 32
   * - Branches (carrier, stream, antenna)
     - 8
   * - Complex weights per set
     - 256
   * - Filter tiles and CMACs
     - 8
   * - Complex tap correlators
     - 128
   * - Scan chains
     - 18 (16 in clk_core, 1 in clk_smp, 1 in clk_cfg)

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port edge
     - Period
     - Source
     - Contents
   * - clk_core
     - south
     - 6.5104 ns (153.6 MHz, 40 cycles a chip)
     - modem clock generator
     - all logic except the two groups below
   * - clk_smp
     - west
     - 16.276 ns (61.44 MHz)
     - front end
     - sample input registers and the FIFO write side
   * - clk_cfg
     - north
     - 26.042 ns (38.4 MHz)
     - control bus
     - register-port handshake and read-data register

The three clocks are asynchronous in phase. clk_smp and clk_core are derived
from the modem's common frequency reference, which is an integration
requirement. The frame sequencer absorbs a sample clock up to 2.5% fast.

In the functional mode ``func``, ``test_mode`` and ``scan_en`` are 0. In the
scan shift mode ``shift`` both are 1 and each clock port is driven at 25 MHz
(40 ns). Each scan chain holds registers of one clock only, so no lockup latch
is needed and the clocks stay asynchronous in ``shift``.

Every crossing between clock domains uses one of two structures. Single-bit
levels and Gray-coded FIFO pointers pass through ``ceq_sync``, a two-stage
synchronizer. The sample FIFO's write pointer takes a third clk_core stage
(see Resets). Multi-bit data crosses as held data, qualified by a synchronized
request or by the FIFO pointers. Resets are described under Resets.

Data path
---------

Samples and chips
~~~~~~~~~~~~~~~~~

A sample is a 12-bit two's complement I and Q pair. Each entry of the sample
port carries both antennas' samples and a carrier tag. Entries alternate
carrier 0 and carrier 1, and within a carrier they alternate between the even
and the odd half-chip. Four accepted entries (carrier 0 even, carrier 1 even,
carrier 0 odd, carrier 1 odd) form one chip. Chips are numbered from 0 after
``rst_core_n``.

A chip is written into the four sample rings only when all four of its entries
have arrived. A reset that falls between them therefore discards the partial
chip of both carriers, and the carriers stay aligned to the common chip counter.

Each ring holds 256 chips of one carrier and antenna as one 48-bit word a chip
(odd sample in bits 47:24, even sample in bits 23:0) at address ``n mod 256``.
Let ``x[m]`` be the half-chip sample sequence of a ring, with ``x[2n]`` the even
and ``x[2n+1]`` the odd sample of chip n. Samples of negative index read as
zero, so the first chips after ``rst_core_n`` never depend on stale ring
contents.

Tap lines and windows
~~~~~~~~~~~~~~~~~~~~~

Each of the four rings feeds a tap line of ``TAPS`` samples. The path searcher
sets a window ``W`` (0 to 224) for each ring through the register port. In
cycles 0 to 32 of the frame of chip n, tap j of the line holds

.. math::

   x[2(n - 1 - W) + 1 - j], \quad j = 0 \ldots TAPS-1

Tap 0 is the odd sample of the newest chip in the line. The line shifts by one
chip word in cycle 32 of each frame, loading the ring word of chip ``n - W``.

A window change takes effect at a symbol boundary. The line is then reloaded
from the new position during the idle cycles of three frames (7, 7 and 2 words),
so the length of a reload is fixed in chips and does not depend on clock phase.
The reload reads these 16 words, oldest first, at every size, and below 32 taps
the words beyond ``TAPS/2`` shift out of the line. The three reload frames
output zero on all four carrier-streams, and the symbol that contains them is
not used for adaptation.

Filter
~~~~~~

There are four carrier-streams, ``cs = 2c + s`` for carrier c and stream s. The
second stream of each carrier is equalized from both antennas through the
cross-antenna branch, like the first. For the frame of chip n

.. math::

   acc_{cs} = \sum_{a=0}^{1} \sum_{j=0}^{TAPS-1} w^{*}_{cs,a,j}\, x_{c,a}[\mathrm{tap}\ j]

The weight is conjugated, ``conj(w) x = (wr xr + wi xi) + j(wr xi - wi xr)``,
so that the NLMS update below converges. A product is 26 bits, the tile's sum of
eight products 29 bits and the sum over the tiles 32 bits, all exact. Weights
are held to the symmetric range -8191 to +8191, so the product of full-scale
corners cannot wrap.

The output chip is the sum scaled by ``s_out = 8 + OUT_SCALE`` with rounding
half up and saturation to 10 bits for I and Q separately:

.. math::

   y = \mathrm{sat}_{[-512,511]}\left(\left\lfloor (acc + 2^{s_{out}-1}) / 2^{s_{out}} \right\rfloor\right)

Each frame gives four chips in the order cs = 0, 1, 2, 3, tagged ``{c, s}``.

A chip whose I or Q is changed by the saturation is counted for its
carrier-stream in ``CLIP_COUNT``, whether the output FIFO admits it or not. The
modem's gain control sets ``OUT_SCALE`` from these counts. The interface
specification gives the counting rules.

Output FIFO
~~~~~~~~~~~

The output stage holds 16 chips. A frame's four chips are admitted only if four
entries are free when its first chip arrives. Otherwise the whole frame is
dropped, ``DROP_COUNT`` increments and ``OUT_DROP`` is set, so the four
carrier-streams stay in step and the tag order at the port never changes.
Despreading and adaptation use the computed chips whether or not they were
dropped.

Frame schedule
--------------

A frame computes one chip for each of the four carrier-streams in 40 clk_core
cycles, numbered ``t = 0 .. 39``. A frame starts once both carriers have a new
chip in their rings and the default weight set has been written. A register
said to be loaded in cycle t takes its new value at the clock edge that ends
cycle t, and holds it from cycle t + 1.

.. list-table::
   :header-rows: 1

   * - Cycles
     - Filter array
     - Weight banks
     - Tap lines and correlators
   * - 0 to 31
     - cycle t serves cs = t/8, antenna (t/4) mod 2, tap 4k + t mod 4 in tile
       k; the sums of cs = 0, 1 and 2 leave in cycles 14, 22 and 30
     - array reads at macro edges 39 and 0 to 30
     - lines held; cycle t of 0 to 15 starts the step of correlator t in each
       slice, which writes its accumulator in cycle t + 3
   * - 32
     - no new operands
     - NLMS and register access at edges 31 to 37, and at 38 in a frame of 40
       cycles or more
     - first line shift
   * - 33 to 38
     - no new operands; the sum of cs = 3 leaves in cycle 38
     - as above
     - further shifts during a reload; in the last frame of a symbol the
       readout request in cycle 33 and the readout from cycle 34
   * - 39
     - idle, left out when a chip is waiting
     - array read for the next frame's cycle 0 when the frame ends after
       cycle 39, otherwise NLMS and register access
     - readout continues in the last frame of a symbol

A weight bank slot is counted at the macro's clock edge, one cycle ahead of
use. Macro edge e is the edge that starts cycle e. The weight for active cycle t
is read at macro edge ``t - 1`` and held in the macro's pin register during
cycle t, so the read for cycle 0 is at the edge that starts the last cycle
before it. That is edge 38 in a 39-cycle frame, edge 39 in a 40-cycle frame and
the edge that starts the last idle cycle when idle cycles follow cycle 39. The
NLMS engine and the register port get edges 31 to 37 in every frame, edge 38 in
a frame of 40 cycles or more, and edge 39 and every idle edge but the last in a
frame with idle cycles.

The sequencer decides the frame length in cycle 36. When a further chip has
been written into the rings by the end of cycle 35, the bank read enable for
the next frame is set in cycle 37, macro edge 38 goes to the array and the
frame ends after cycle 38, so the sequencer catches up one cycle a chip. A chip
written one cycle later gives a 40-cycle frame, and a chip written later still
gives idle cycles, whose count follows the chip's arrival. This absorbs a
sample clock up to 2.5% fast. Every slot that the NLMS engine relies on (edges
31 to 37) exists in every frame length, so its work is counted in slots and not
in frames. A backlog of two complete chips sets the
sticky ``BACKLOG`` status bit. The array never stalls.

At most 18 complete chips wait for a frame. A ring holds 256 chips, so chip m
is written over chip m - 256. The oldest word that a frame reads belongs to the
first frame of a reload, whose 16 words come in three frames (7, 7 and 2), so
the frame of chip n reads back to chip n - W - 13. That read comes in cycle 30
of the frame, after the frame has been launched, and while it is outstanding
every waiting chip m must satisfy m - 256 < n - W - 13. The chips that wait
beyond the launched frame are therefore at most 255 - W - 13, which is 18 at
the largest window of 224. The reload reads 16 words at every size, so the
limit holds for every ``TAPS``. The sequencer counts the waiting chips, the
chip in the ring write buffer included, and while 18 wait the FIFO holds the
next chip's first odd entry, as it does while the write buffer is full. The
FIFO then fills and further entries are dropped with ``SMP_OVF``.

Filter pipeline
~~~~~~~~~~~~~~~

In every active cycle t each tile selects one of its line registers and loads
it, with the weight from the bank's pin register, into the CMAC's operand
registers. The select is registered from the decode of cycle t - 1. The terms
of carrier-stream cs, from cycles 8 cs to 8 cs + 7, then pass these stages.

.. list-table::
   :header-rows: 1

   * - Loaded in cycle
     - Registers
     - Width
   * - t
     - operands (sample and weight)
     - 24 + 28 bits
   * - t + 1
     - the four real products of ``conj(w) x``
     - 4 x 25 bits
   * - t + 2
     - ``wr xr + wi xi`` and ``wr xi - wi xr``
     - 2 x 26 bits
   * - t + 3
     - tile accumulator, loading instead of adding when t mod 8 = 0
     - 2 x 29 bits
   * - 8 cs + 11
     - sum and carry words of each row (tiles 0 to 3 and tiles 4 to 7, and
       with an odd tile count the second row has the extra tile)
     - 2 x 2 x 31 bits a row
   * - 8 cs + 12
     - row sums
     - 2 x 31 bits a row
   * - 8 cs + 13
     - array sum and its cs
     - 2 x 32 bits

A tile accumulator holds the sum of cs in cycle 8 cs + 11 only, the cycle in
which full adders reduce the tile sums of each row to a sum and a carry
word. The array sum is valid, with its valid flag, in cycle 8 cs + 14, that is
in cycles 14, 22, 30 and 38. The array keeps a copy of its own of the
sequencer's frame information (see Tap correlators), loaded in cycle 0 and held
with its sums until cycle 0 of the next frame, which comes after cycle 38 in
every frame length. The output stage takes ``OUT_SCALE``, the first-chip and
last-chip flags and the despreader's pilot chip ``p_c[n]`` from this copy with
each sum.

Weight banks
~~~~~~~~~~~~

Four 64 x 64 macros hold the active and the next weight set. Bank b serves two
tiles. Word ``set * 32 + t`` holds the two weights used in cycle t, one in each
32-bit half as ``{4'b0, I[13:0], Q[13:0]}``. The low half feeds the western tile
of the pair as the banks are placed.

.. list-table::
   :header-rows: 1

   * - Bank
     - Low half (bits 31:0)
     - High half (bits 63:32)
     - Placement
   * - 0
     - tile 0
     - tile 1
     - upper spine, west, MX
   * - 1
     - tile 2
     - tile 3
     - upper spine, east, MX
   * - 2
     - tile 5
     - tile 4
     - lower spine, east, R0
   * - 3
     - tile 7
     - tile 6
     - lower spine, west, R0

Weight ``(cs, a, j)`` lies in tile ``k = j / 4``, at ``t = 8 cs + 4 a + j mod 4``.
Its indirect index is ``cs * 2 TAPS + a * TAPS + j``. Tile k is served by bank
``k / 2`` in the half that the table gives at every size. Below 32 taps the
banks from ``(TILES + 1) / 2`` on serve no tile, and with 20 or 28 taps the
last bank in use serves one tile, in its high half.

Pilot code and correlators
--------------------------

Two 256 x 32 macros hold the primary pilot's scrambling code, one per carrier,
16 chips a word. Bit 2i of a word is the I bit and bit 2i+1 the Q bit of chip i,
and the pilot chip is ``p = (1 - 2 bI) + j (1 - 2 bQ)``. The code generator
writes words through the ``pc_*`` port one slot ahead of use.

The reader prefetches two words, the current and the next. A port write goes to
the macro in its own cycle unless a read or an earlier write takes the macro.
It then joins a two-entry write queue of its carrier, and queued writes are
made in order in the cycles without a read. A write replaces the word in the
prefetch registers in its own cycle. No read is issued for a word with a
queued write, and a read in flight when the port or the queue writes its word
is dropped, so no read puts a word's old contents in its place.

A running reader that misses its current word takes the macro in any cycle,
unless two writes are queued and the port writes as well. An idle reader's
missing start word takes it in any cycle in which no write is queued. Every
other read (a later start word of an idle reader, and the next word) waits for
a cycle with neither a port write nor a queued write. A retarget (a new
``START_WORD`` while the reader is idle) therefore reads its word at once
unless a write is already queued, and a retarget after that within the same run
takes no macro cycle, however often it is repeated. The running reader needs
the macro only at a start whose word a run has kept from the idle reader, and
at a word change whose next word a run has kept from it. Its read is issued
within three cycles of the need, after any read in flight, and loads the word
two cycles later. At a start in cycle 33 of the last frame ahead of the start,
the word is therefore in the prefetch registers before the next frame
starts, and a ``PILOT_START`` write acknowledged before that cycle gives the
first pilot frame its start word, for any run of writes of up to 512 cycles.

No frame starts while the started reader lacks the word of its next pilot
chip: the frame sequencer holds the frame's launch until the word is loaded,
so no frame takes the chips of a word from before. Word changes are at least
624 cycles apart and the first comes 585 cycles or more after the first pilot
frame starts, so a cycle without a port write lies between any two reads that
queue a write, and with runs of up to 512 cycles the queue holds at most two
writes and the hold delays a frame by at most two cycles after a start. Before
the first frame after ``rst_core_n`` the reader starts at once when it is
armed, so when a run of writes has kept the idle reader from its start word,
the first frame waits until that word is read, at the latest in the first cycle
without a port write, so within 512 cycles. Samples that arrive meanwhile wait
as chips, at most 13 against the limit of 18 (section Frame schedule), and two
waiting chips set ``BACKLOG``.

The reader starts when ``PILOT_EN`` is set at the boundary of symbol
``START_SYMBOL``, at code word ``START_WORD``. It tests ``PILOT_EN`` and ``PILOT_START``
in cycle 33 of the last frame of symbol ``START_SYMBOL - 1``, so ``PILOT_START``
may be rewritten while the reader is armed, and frame ``256 START_SYMBOL``
is then the first pilot frame, with chip 0 of ``START_WORD``. Before the first
frame after ``rst_core_n`` the reader
starts at once for ``START_SYMBOL`` 0. When ``PILOT_EN`` is set later, the
reader waits until the 16-bit symbol count next reaches ``START_SYMBOL``, 2^16
symbols on, and ``PILOT_EN`` reads 1 while ``PILOT_ON`` reads 0, so software
arms the reader at least one symbol ahead. This ties the code to the chip count,
which software can read. Symbols from the start are pilot symbols ``k' = 0, 1, 2
...``. For pilot chip index ``q = 256 k' + (n mod 256)`` the word is
``(START_WORD + q/16) mod 256`` and the chip in it is ``q mod 16``. Either reset
and a write of 0 stop the reader and clear ``PILOT_EN``, and the symbol in
progress is then not a pilot symbol. Software re-arms the reader with a new
start, so a sample-side reset never leaves the code misaligned with the samples.
An arming write made while ``rst_smp_n`` holds the reader in reset is kept and
reads back as 1, and it arms the reader once that reset has ended.

Tap correlators
~~~~~~~~~~~~~~~

Each correlator slice k sits beside tile k and reads the same line registers.
It holds the 16 correlators of taps 4k to 4k + 3 of the four lines. Correlator
i of a slice (i = 0 to 15) belongs to carrier ``c = i/8``, antenna
``a = (i/4) mod 2`` and tap ``j = 4k + i mod 4``, and reads the line register
of tap j in the line of ring ``(c, a)``. The 16 correlators share one complex
accumulate datapath. Cycle i of every frame starts the step of correlator i in
all eight slices, so the 128 correlators are stepped in cycles 0 to 15 while
the tap lines hold. A step computes

.. math::

   z_{c,a,j} \mathrel{+}= x_{c,a}[\mathrm{tap}\ j]\; p_c^{*}[n]

for the frame's chip n, and it writes the accumulator as follows.

.. list-table::
   :header-rows: 1

   * - Frame
     - Pilot frame
     - Other frame
   * - first of a symbol (n mod 256 = 0)
     - ``z = x conj(p)``
     - ``z = 0``
   * - any other
     - ``z = z + x conj(p)``
     - no write, z holds

A frame is a pilot frame when the code reader is running at its start. The
sequencer's frame information register holds the frame's chip number, its
pilot flag, the pilot chips ``p_0[n]`` and ``p_1[n]`` and ``OUT_SCALE``. It is
loaded in the last cycle before cycle 0 (cycle 38 or 39 of the previous frame
or the last idle cycle) and holds from cycle 0 to the last cycle of the frame.
The step registers read it directly in cycles 0 to 15, so correlator 0 takes
the frame's own chip in cycle 0 and every step of the frame uses the same chip.
The array's copy, loaded in cycle 0, is not used by the correlators. The step
of correlator i runs through these stages.

.. list-table::
   :header-rows: 1

   * - Loaded in cycle
     - Registers
     - Their clock gate is enabled in
   * - i
     - step: the index i, the frame's pilot and first-chip flags, the pilot
       chip of carrier i/8
     - cycles 0 to 15 of every frame
   * - i + 1
     - term ``x conj(p)`` (2 x 14 bits) from the selected line register, zero
       in a frame off the pilot, the base, which is accumulator i or zero in
       the first frame of a symbol, and the index i
     - cycles 1 to 16 of every frame
   * - i + 2
     - base plus term (2 x 21 bits) and its index
     - cycles 2 to 17 of a pilot frame or of the first frame of a symbol
   * - i + 3
     - accumulator i
     - cycle i + 3 of a pilot frame or of the first frame of a symbol

Each of the 128 accumulators has a clock gate of its own, so an accumulator is
clocked at most once a frame and not at all in a frame that writes nothing.
Accumulator i is read as the base in cycle i + 1 and written in cycle i + 3 of
the same frame. This is safe because it is written only once a frame. The last
write of a frame is in cycle 18, and the lines shift only in cycles 32 to 38,
so a line never changes under a step.

A correlator is 2 x 21 bits and wraps in two's complement. A term reaches a
value of +4096 in one component only for a sample of -2048-2048j, against the
chip -1-j in ``zr`` and against the chip -1+j in ``zi``. Only these two inputs
on all 256 chips of a symbol reach the wrap, and their sum of +2^20 reads as
-2^20.

Readout and snapshot
~~~~~~~~~~~~~~~~~~~~

In the last frame of every symbol (n mod 256 = 255) the frame sequencer
requests the readout in cycle 33. Each slice counts its own readout. It loads
accumulator i into its 42-bit lane register (``zr`` in bits 41:21, ``zi`` in
bits 20:0) in cycle 34 + i, and the word of index i is valid at the NLMS engine
in cycle 35 + i, for i = 0 to 15. Lane k carries slice k. These cycles are
counted in clk_core cycles from cycle 0 of the last frame, so the readout runs
on into the first 10 or 11 cycles of the next frame or into idle cycles. The
next symbol's first frame writes accumulator i in its cycle i + 3, which is no
earlier than cycle 42 + i of that count, so the readout returns the symbol's
final values. A simulation assertion in each slice checks that no write reaches
an accumulator before the readout has read it.

The snapshot beside the NLMS engine holds a ring of 16 words of 42 bits for each
lane. It is loaded only for a symbol whose pass begins. The sequencer signals
this in cycle 1 of the last frame when adaptation is on, the reader has run from
the start of the symbol through cycle 0 of that frame, and the symbol contains
no reload. The snapshot then takes the 16 words of every lane in cycles 35 to 50
in index order, and an assertion checks each index against the count. After the
16th word the tail of each ring holds index 0. The engine reads the snapshot no
earlier than cycle 51, at the tail of each ring only, and each rotation moves a
ring on by one index. For any other symbol the readout still runs and the
snapshot keeps its contents.

The decision of cycle 1 is final. A stop of the reader that takes effect in
cycle 1 of the last frame or later (``rst_smp_n`` or a write of 0 to
``PILOT_EN``) leaves the symbol's readout, snapshot load and pass as they are,
and applies to the symbol after it. When the stop comes after the next frame's
frame information was loaded, that frame keeps its pilot flag and chips, and
the later frames of its symbol write nothing.

Reloads and resets
~~~~~~~~~~~~~~~~~~

The three reload frames of a window change are the first three frames of a
symbol, and their extra line shifts come in cycles 33 to 38 (see Tap lines and
windows), after the steps. The correlators step in these frames on the lines as
they stand, partly reloaded, and the symbol's readout runs at its end, but no
pass begins for that symbol and its correlations never reach the snapshot. The
next symbol steps on complete lines from its first frame.

.. list-table::
   :header-rows: 1

   * - Reset during a symbol
     - Correlators, readout and snapshot
   * - ``rst_core_n``
     - Accumulators, slice pipelines, readout counters, lane registers and the
       snapshot are cleared. A readout or a snapshot load in progress ends and
       no pass begins. The chip count restarts at 0, so the first frame after
       the reset is the first of a symbol.
   * - ``rst_smp_n``
     - The slices are not reset. A frame that has started completes its steps
       with its own pilot flag and chips. The reader stops, so the later frames
       of the symbol write nothing and the symbol is not a pilot symbol. Its
       readout runs, no pass begins and the snapshot keeps its contents. The
       next symbol's first frame writes all 128 correlators. A write of 0 to
       ``PILOT_EN`` has the same effect. A stop from cycle 1 of the symbol's
       last frame on applies to the next symbol (see Readout and snapshot).
   * - ``rst_cfg_n``
     - no effect

Adaptation
----------

The reference of stream s in pilot symbol k' is ``d_s = REF (1 + j) a_s(k')``,
with ``a_0 = +1`` always and ``a_1`` = +1, -1, -1, +1 for ``k' mod 4`` = 0, 1,
2, 3, the pattern of the pilot on the second transmit antenna.

After each whole pilot symbol, and unless the symbol contained a reload or
adaptation is off, the NLMS engine computes the next weight set as follows. The
settings used are those applied for that symbol.

.. list-table::
   :header-rows: 1

   * - Step
     - Computation
     - Width
   * - Despread output
     - ``Y_cs = sum of y_cs[n] conj(p_c[n])`` over the symbol's 256 output chips
     - 20 bits signed (256 x 1024 reaches 2^18)
   * - Error
     - ``e_cs = d_s - Y_cs``
     - 20 bits signed
   * - Tap energy
     - ``E_c = sum over a, j of zr^2 + zi^2``
     - 48 bits unsigned
   * - Normalization
     - ``L`` = index of the leading one of ``E_c``, ``m`` = the 16 bits from it
       (``2^15 <= m < 2^16``), with zeros below bit 0 when ``L < 15``, so that
       ``m = E_c 2^(15-L)``
     - 6 and 16 bits
   * - Reciprocal
     - ``r_c = floor(2^31 / m)``
     - 17 bits
   * - Gain
     - ``g = sat18(rshr(MU_cs r_c conj(e_cs), 24))`` per component
     - 18 bits signed
   * - Step
     - ``dw = sat(rshr(g z_c,a,j, max(L - s_out, 0)), +/-16383)`` per component
     - 15 bits signed
   * - New weight
     - ``w_next = sat(w_active + dw, +/-8191)`` per component
     - 14 bits signed

``rshr(v, s)`` is ``floor((v + 2^(s-1)) / 2^s)`` for s of 1 or more and v for
s = 0. ``MU_cs`` is an 8-bit step size, so ``mu = MU/256``. The gain carries
``2^(s_out-24-L)`` of the ``1/E`` scale, so that with exact arithmetic the
despread output moves by ``mu e`` each symbol and ``Y - d`` shrinks by
``1 - mu``. A carrier whose energy is zero keeps its weights.

The pass begins with the decision in cycle 1 of the last frame of symbol k, and
its phases follow one another, counted in cycles from that frame's cycle 0. The
snapshot and the despread outputs are loaded by cycle 50. The engine then forms
the 2 TAPS energy terms a carrier, two a cycle, in cycles 51 to about 118, and
the steps start at about cycle 122, once the reciprocals and gains are ready.
There is one step for each half of each word in the banks that serve tiles,
``64 (TILES + 1) / 2`` in all (256 at 32 taps). With an odd tile count the half
that no tile reads takes a zero step and is written back unchanged. Each bank in
use reads 32 words of the active set and writes 32 of the next, 64 bank slots
per bank, which at 7 slots a frame take about 9 frames, and the other banks are
left as they are. The bank reads start with the steps, so the phases overlap
only there, and the pass is done between about cycles 480 and 512, in frame 12
of the next symbol with 39-cycle frames throughout. When no frame follows the
symbol's last frame, every later cycle is idle and the steps issue one a cycle,
apart from the four gain issues of carrier 1 among them, so the last word of the
next set is written by about cycle 395. These cycle figures are for 32 taps. The
new set becomes active for the frame of chip ``256(k+1) + 24``, so the pass has
about 11 frames of margin. This point is fixed, so the bit-exact model agrees
with the hardware at every clock phase. The loop delay is 25 chips, within the
64-chip bound. The despread output of the symbol that contains the swap mixes
the two sets for its first 24 chips, in the model too. ``LAST_SWAP`` records the
chip of each swap.

After ``rst_core_n`` the engine writes the default set into both sets before the
first frame: a unit weight (4096) on the centre tap (j = TAPS/2) of each
stream's own antenna (a = s), and zero elsewhere. This takes 64 cycles.

Indirect weight access
~~~~~~~~~~~~~~~~~~~~~~

``WADDR`` selects a weight by its index. Writing ``WDATA`` writes that weight
into both sets, clamped to +/-8191. Reading ``WDATA`` returns the active set's
weight. Both are held off, with the acknowledge waiting, while the default-set
initialization runs and while a pass reads and writes the weights (from the
decision in cycle 1 of its symbol's last frame to its last write of the next
set), so an indirect access never meets the pass or the initialization on one
word. An access between that write and the swap is not held off. A write there
reaches both sets and so survives the swap. A read returns the word of the set
that is active when the engine takes the access, so a read there returns the
old set's word.

Settings and symbol boundaries
------------------------------

``OUT_SCALE``, ``ADAPT_EN``, ``MU``, ``REF`` and the four windows are written
into shadow registers and copied in cycle 33 of the last frame of each symbol,
so each symbol uses one set of settings. The copy applies to the next symbol:
the pass decision in cycle 1 uses the symbol's own ``ADAPT_EN``, every frame
takes ``OUT_SCALE`` with its frame information, and the NLMS engine holds
``MU``, ``REF`` and ``OUT_SCALE`` for the pass from cycle 1. Before the first
frame after ``rst_core_n`` the copy is continuous and the settings apply at
once, and a window write then starts no reload. A window write between two copies starts a reload at the next boundary.

Resets
------

Each domain has an active-low reset port. Each is asserted asynchronously and
released by a two-stage reset synchronizer in its domain, which ``test_mode``
bypasses. ``PILOT_EN`` and the reader see ``rst_smp_n`` as a
level through a two-stage clk_core synchronizer that only ``rst_core_n``
resets, so the reader stops at the second or third clk_core edge after
``rst_smp_n`` falls and no register loaded from it sees the stop between
edges. A frame whose frame information is loaded at that edge keeps the
reader's pilot flag and chips, and its symbol is not a pilot symbol in any
case. Only a reset at the
edge that ends cycle 0 of a symbol's last frame leaves the pass decision open,
and then either outcome is consistent. The sample FIFO is reset from both sides,
so a reset of either domain empties it.

The FIFO's core side and the half-chip pairing see ``rst_smp_n`` as a level
through a two-stage clk_core synchronizer that only ``rst_core_n`` resets.
While that level is low the read side delivers no entry, and its read pointer
and pairing return to zero at a clk_core edge. The registers loaded from an
entry therefore see a whole delivery or none, and a chip is written whole or
discarded. Entries that the read side takes in the two or three clk_core cycles
before the level falls are delivered, so a chip whose four entries were
accepted before the reset may still be written. The write side clears its
pointer at once, and the entries keep their contents through the reset. The
write pointer takes a third clk_core stage, so that this jump of several bits
reaches the read side only after the level has stopped it.

``rst_core_n`` also clears the register port's acknowledge synchronizer and
held request in clk_cfg, asserted asynchronously and released through a
clk_cfg reset synchronizer of its own. An access that the core reset undoes is
therefore not acknowledged, and the master's request, still raised, is taken
again and made after the initialization.

.. list-table::
   :header-rows: 1

   * - Reset
     - Alone it resets
     - What the other domains see
     - Minimum low time
   * - ``rst_core_n``
     - all clk_core logic but a code write already sampled, which completes,
       the register file, the chip count, the saturation counts and the active
       set;
       the output FIFO empties; the default weight set is rewritten; ``PILOT_EN``
       clears
     - the FIFO write side is flushed and drops samples; a register request waits
       and completes after the reset and the initialization
     - 100 ns
   * - ``rst_smp_n``
     - the clk_smp side; the FIFO's core side, the half-chip pairing and any
       partial chip; ``PILOT_EN`` clears and the reader stops, but an arming
       write made during the reset takes effect when it ends
     - weights, chip count and settings are kept, and the chip numbering
       continues when samples return
     - 100 ns
   * - ``rst_cfg_n``
     - the clk_cfg handshake and the read-data register
     - a transfer in flight ends; a write that the core had already taken stays
       done; the register file is kept
     - 100 ns

The minimum of 100 ns covers the two-stage release in the slowest clock
(26.04 ns a cycle) with margin and the cross-domain flush of the FIFO, with all
three clocks running. No port accepts a transfer while the logic behind it is in
reset: samples are dropped, ``pc_strobe`` is ignored, ``cfg_ack`` does not rise and
``chip_valid`` is 0. The FIFO write side resumes at a carrier-0 entry, and the
half-chip phase after a reset is that of the first accepted entry.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Instances
     - Size (um)
     - Use
   * - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 4
     - ``u_ring_c{0,1}a{0,1}``
     - 596.48 x 118.78
     - sample rings
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 4
     - ``u_wbank{0..3}``
     - 784.48 x 64.36
     - weight banks
   * - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 2
     - ``u_code_c{0,1}``
     - 416.64 x 118.78
     - pilot code

The macros total 0.584 mm2, more than the 0.46 mm2 first estimate. Their
clock-to-output at the slow corner is about 5.3 ns of the 6.51 ns period, so
every read data bit is registered at the macro pin and nothing else is on that
path. ``A_DLY`` is tied to 1 and the BIST inputs are tied off. ``test_mode``
holds every macro's ``A_MEN`` low, so scan patterns never write a macro. The
macros appear only inside the wrappers ``ceq_sram_256x48``, ``ceq_sram_64x64``
and ``ceq_sram_256x32``.

Floorplan
---------

The core is a rectangle near 1.6:1, sized at the first synthesis so that the
standard cells and the macros fill 62% of it, with a 30 um margin to the die.
With the plan's 2.1 mm2 of cells that is about 2.65 x 1.65 mm. The chip's
floorplan holds the block's outline, so from release 1.4 on the core keeps
release 1.3's 2544.48 x 1587.60 um (die 2604.96 x 1648.08 um), which release
1.4's synthesized cells and the macros fill to 62.5%. Macros are
placed in R0 or MX only, with the pin edge facing the logic that uses it.

.. code-block:: text

                    north: cfg_*, pc_*, clk_cfg, rst_cfg_n (from x = 2.19 mm)
     +------------------------------------------------------------------+
     | [ring c1a0][ring c1a1][code c0][code c1]             regs        |  R0, pins down
     |    tile 0 -> tile 1 -> tile 2 -> tile 3    (slices 0-3)     out  |
   w |       [ wbank 0 (MX) ][ wbank 1 (MX) ]                    stage| e
     |       [ wbank 3 (R0) ][ wbank 2 (R0) ]                    NLMS |
     |    tile 7 <- tile 6 <- tile 5 <- tile 4    (slices 7-4)          |
     |  FIFO, ring control                                              |
     | [ring c0a0][ring c0a1]                                           |  MX, pins up
     +------------------------------------------------------------------+
      west: smp_*, clk_smp     south: clk_core (centre), rst_core_n, scan

Row N holds 2,146 um of macros and 40 um gaps from the west corner, so the 127
north pins start 40 um east of code c1 and spread to the east end of the core,
at most seven Metal2 tracks (3.36 um) and at least four (1.92 um) apart. The
weight banks form a back-to-back spine, centred in the core, 1,649 um long, so
each of the 256 read bits travels only to the tile row beside its bank. The tap
lines run from the rings near tile 0 along the upper row and back along the
lower row, and the partial sums run east in both rows to the output stage.
Synthesis flattens the tiles and slices, so a cell without a name of its own
joins the module of the nearest named cell, found over nets of up to 32 pins,
and each tile's region holds its multipliers and adders with its registers.
The regions are sized from the first synthesis's area per module at 70%
density, which makes the upper tile row 1,634 um and the lower 1,485 um long
(run r42). Gaps between macros in a row are at least 40 um and carry soft
placement blockages.

The banks block Metal1 to Metal4 over their whole length, so every signal
between the two halves of the die crosses the spine on Metal2 or Metal4, in the
channel between its banks or past one of its ends. Global route leaves 35% of
the Metal2 tracks and 85% of the Metal4 tracks, 2.5 vertical tracks per um.
The channel is 80 um wide, twice the gap of the other rows. At 40 um both its
mouths overflowed in the global route of the release 1.4 layout, and the macro
branch of the clock tree, which crosses the spine to reach the macros of both
halves, took 2.5 mm of wire round the spine's west end for a span of 1 mm and
put the macro clock pins 0.37 ns after their plan. At 80 um it runs straight
through, and the ten macro clock pins lie within 24 ps of their mean (run
r42). The back-to-back gap keeps two rows (7.56 um, inside the macros' 20 um
halo, with no crossing and no overflow), and the spine stays centred. Global
route ends over its adjusted capacity near the channel and east of the spine,
an item that stays open with its figure; detailed routing is clean.

The power grid is Metal1 rails, Metal5 straps over the macros for their Metal4
supply pins, TopMetal1 vertical and TopMetal2 horizontal straps over the whole
core, with block pins on TopMetal2. Signals use Metal1 to Metal5. The static IR
drop limit is 3% per rail.

Clock structure and skew schedule
---------------------------------

clk_core enters at the centre of the south edge and drives a placed trunk. The
register tree hangs below the trunk. The SRAM clock pins are taken off the trunk
ahead of the register tree through a branch of their own, and the late loop
groups get a delay buffer after their clock gates. The budget is set on the
latest sink, because every sink must arrive by 3.0 ns at the slow corner.

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - Planned offset
     - Mean insertion
     - Spread
     - Latest sink
   * - base registers
     - all unscheduled clk_core registers
     - 0
     - 2.45 ns
     - 2.15 to 2.75 ns
     - 2.75 ns
   * - port registers
     - base registers on port paths
     - 0
     - 2.60 ns
     - 2.50 to 2.75 ns
     - 2.75 ns
   * - SRAM clock pins
     - the 10 macros
     - -0.70 ns
     - 1.75 ns
     - +/-0.10 ns
     - 1.85 ns
   * - correlator accumulators
     - 128 x 42 registers, each correlator behind a clock gate of its own
     - +0.25 ns
     - 2.70 ns
     - +/-0.15 ns
     - 2.85 ns
   * - CMAC accumulators
     - 8 x 2 x 29 registers behind the tiles' accumulator clock gates
     - +0.25 ns
     - 2.70 ns
     - +/-0.15 ns
     - 2.85 ns

Offsets are measured from the mean of the base registers. A late group that
misses its plan by the allowed 150 ps still ends at 3.0 ns. The early SRAM clock
gives the read path about 1 ns of slack and eases the macros' input hold, at the
cost of address and write setup, which keep about 4 ns for logic and wire. A
late group gives the paths into it the offset and takes it from the paths out
of it. For the correlators these are the slice's sum register in, a path with
no logic, and out the two 16:1 accumulator selects, one to the base register
under the step index and one to the lane register under the slice's readout
counter. Because the correlators accumulate over three stages and no longer in
one cycle, their offset helps no setup path. It only moves hold onto the sum
register's path into the 16 accumulators. For the CMACs
they are the product sums in, and the tile sums to the row registers out. Hold
moves onto the paths into a late group and out of an early one, and in
``shift`` onto scan paths that cross a group boundary, so each chain enters and
leaves each group once.

clk_smp gets its own tree, padded at the root to a 2.7 ns mean with 0.6 ns skew.
clk_cfg gets a plain tree. The achieved figures are measured on each routed
layout at the slow corner and recorded in runs/.

Insertion is read as sign-off reads it: the clock arrival in ``func`` at the
slow corner, midway between the early and late arrival with the 5% derates, on
an extraction of the routed layout with the kit's rules and 12% more
capacitance. That reading puts the routed tree about 0.17 ns later than the
flow's own extraction, and the macro branch about 0.10 ns later (run r08), so
the tree stage aims the base mean at 2.30 ns, pads port registers under 2.50 ns
towards 2.55 ns, and aims the macro branch at -0.625 ns, all in its own reading
on placement estimates (flow/clock_tree.tcl).

Achieved on the final layout (``make clock-report``, run r12, sign-off's
reading):

.. list-table::
   :header-rows: 1

   * - Group
     - Planned
     - Achieved
   * - every clk_core sink (22,583)
     - at most 3.0 ns
     - latest 2.936 ns
   * - base registers (16,733)
     - mean 2.45 ns, 2.15 to 2.75 ns
     - mean 2.494 ns, 2.365 to 2.882 ns (latest over the plan's budget)
   * - unscheduled skew
     - at most 0.6 ns
     - 0.517 ns
   * - port registers (105)
     - 2.50 to 3.0 ns
     - mean 2.783 ns, 2.651 to 2.882 ns
   * - SRAM clock pins (10)
     - -0.70 ns, each within 0.15 ns
     - -0.730 ns, each -0.029 to -0.051 ns from plan
   * - correlator accumulators (5,376, 128 gate groups)
     - +0.25 ns, each group within 0.15 ns
     - +0.241 ns, groups up to +0.121 ns from plan
   * - CMAC accumulators (464, 8 gate groups)
     - +0.25 ns, each group within 0.15 ns
     - +0.216 ns, groups up to -0.092 ns from plan
   * - clk_smp (858)
     - 2.7 ns, skew at most 0.6 ns
     - mean 2.753 ns, skew 0.032 ns
   * - hold buffers
     - under 2% of cell area
     - 0.87% (2,579 cells, 21,983 of 2,521,764 um2) that the repair named;
       0.96% with the buffers it sized into delay cells (hold report, run r12)

The latest base registers are the output stage's ungated read pointer and
count and the pilot code write register, up to 2.882 ns, 0.13 ns over the
plan's 2.75 ns budget. That budget was set so that a late group missing its
plan by 150 ps still ends at 3.0 ns; the late groups end at 2.936 ns, so every
requirement holds and the budget is not kept. Each SRAM clock pin and each
accumulator gate group, with its planned and achieved offset, is listed in
the skew schedule for integration.

Test
----

Every register is replaced by a scan multiplexer flip-flop after the
floorplan, and the chains are stitched by location after a first global
placement. A chain holds one clock domain. The chain plan was fixed at the
first synthesis with 32 taps, which had 22,571 clk_core registers (about 8%
more than the plan's estimate). Release 1.4 has 22,817, so the 16 clk_core
chains hold 1,412 to 1,427 registers each (run r39), at most 1,440, a ceiling
raised from 1,420 for the registers that releases 1.1 to 1.4 added. The
clk_smp chain holds 858 and the clk_cfg chain 142, on ``scan_in[17:0]`` and ``scan_out[17:0]`` (chains 0 to 15 clk_core, 16
clk_smp, 17 clk_cfg). Chains are ordered by location, and each enters and
leaves each skew group once. No chain ends on a synchronizer's first stage. Clock gates are ``sg13g2_slgcp_1`` behind ``ceq_clock_gate`` with
``scan_en`` on the test enable. Every multi-cycle enable is a gate (tap lines,
correlators, snapshot, CMAC accumulators, NLMS engine and register file), which
is most of the register clock power.

Power
-----

The plan estimate is about 100 mW at the typical corner. About 21 mW is in the
macros (a 64 x 64 read is 39 pJ in the typical Liberty, and the banks read in 32
of 40 cycles), about 25 mW in the clock tree, and the rest in the datapath and
leakage. The grid and the IR margin are planned from this figure.

Verification
------------

The bit-exact reference model (model/) is written from this specification. It
consumes the same event list as the testbench and gives every expected output
chip and every register read that timing does not decide. The top-level
testbench is self-checking and written from this specification, not from the
RTL. Its runs are listed in the interface specification's
verification section and in tests/cases/.

Release 1.1
-----------

Release 1.1 adds the saturation counts (``CLIP_COUNT``) and raises the ID
register's revision field to 0x02. Release 1.0 is signed off, so the change is
made as an ECO on its routed layout. The start is the final database of
release 1.0, which make builds from the frozen files in the tree, and the 1.1
RTL, testbench, model and cases are those files with the patches of
eco/release_1_1 applied to a copy. No 1.0 cell is moved or resized, the
clock tree is not rebuilt, and only new and touched nets are routed.

New logic
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Logic
     - Placed beside
     - Inputs taken from
   * - saturation flag (one register in the output stage)
     - the output stage's scaled-sum registers
     - the shifted sums, the valid bit and the zero-reload bit of the stage
       before rounding
   * - four 16-bit counts, increment and saturation, and the count
       selection of the read join
     - the saturation flag, in the output stage's free sites
     - the flag and the carrier-stream of the chip at the FIFO input
   * - clear decode
     - the register file's command registers
     - the command address and write bit in the execute state
   * - read join
     - the read register ``read_hold``
     - the old read data, the counts and the command address

The shifted sums keep one bit below the chip's LSB, so the rounded value
leaves -512 to 511 exactly when a shifted sum lies above 1022 or below -1025,
the same comparisons that select the saturation. The flag is set from those
comparisons and is exact at both bounds.

Addresses 0x18 to 0x1B read 0 in release 1.0, so the counts join the old read
data by an OR ahead of the read register, and the rest of the read multiplexer
is left as it is. The register file's rows have too few free sites for a
compact count (about 13% of the area within 100 um of the read register is
free), and a count spread over them misses the period along its carry. The
counts therefore sit beside the output stage, where about half the sites are
free, and only the 16 selected bits cross to the read register. The revision
field changes by a decode of address 0: bit 8 is cleared by an AND with the
inverted decode and bit 9 is set by an OR with it. The counts have no clock
gate. A gate would need a branch of the clock tree of its own, and the 65 new
registers clocked every cycle take about 0.26 mW, 1% of the clock power. Each
new register's clock pin joins the nearest ungated leaf net of the base
register tree, one whose path from the root passes no clock gate, that has
room under the Liberty fanout limit of 8. A gated leaf would clock a count only
while its enable is on. The new registers are therefore base registers with
offset 0, and the other skew groups keep their branches. Where no leaf within
reach has room, a new leaf buffer is added beside an existing one on the same
parent net. The output stage's registers are gated, so no ungated leaf lies
within 40 um of the counts, and every new register hangs on one of nine new
leaf buffers, each on a parent net of its own. They are ``sg13g2_buf_16``,
which drive their sinks over up to 300 um within the clock slew limit.

Each new register is a scan flip-flop with reset. It is stitched into the
clk_core chain that passes nearest, between two neighbouring registers of that
chain, and a chain takes new registers only up to the ceiling of 1,420 in the
test section. The ECO then repairs setup, hold, slew and load on the new and
touched nets only, in ``func`` and ``shift`` at the slow and fast corners,
because a new scan link has no logic and faces the full base skew. It routes
the new and touched nets incrementally. New cells take sites freed by removing
fill cells, and the rows are refilled afterwards. A 1.0 net whose wires cross
a new cell's pins is rerouted by the router and counts as touched.

Spare cells
~~~~~~~~~~~

Release 1.1 added groups of spare cells, so that a later fix can be made in the
metal layers alone. From release 1.3 the clock tree stage places them, after
the tree and its timing repair, so that the tree builder never meets their tied
clock pins. A group holds two inverters, two buffers, two two-input
NAND gates, two two-input NOR gates, one XOR gate, two two-input multiplexers
and one scan flip-flop with reset, with four tie-low cells and one tie-high
cell (``sg13g2_inv_1``, ``sg13g2_buf_1``, ``sg13g2_nand2_1``,
``sg13g2_nor2_1``, ``sg13g2_xor2_1``, ``sg13g2_mux2_1``,
``sg13g2_sdfrbpq_1``, ``sg13g2_tielo``, ``sg13g2_tiehi``). Every input, the
flip-flop's clock, scan enable and reset among them, is tied low, with no tie
cell driving more than eight inputs, the Liberty fanout limit. Outputs are left
open. The flip-flop is held cleared, so its output is 0 and it takes no clock
power. The tie-high cell is left free for a later change. Spare instances are
named ``spare_*``, and the checks that must allow an unclocked register or an
open output list them by that name.

Groups sit on a grid of 100 um over the core, at the free sites nearest each
grid point. A grid point over a macro or its halo gets no group, and neither
does one in a channel narrower than half the pitch between two macros' halos,
because its group would be split across the macros. The core holds 25 by 15
grid points. Of these, 49 lie over the macros and their halos and one, the
core's centre, in the channel between the weight banks, so the core takes 325
groups of 17 cells. The spare report of run r34 counts 5,525 cells of
66,634 um2, 9.0% of the 741,469 um2 of row sites that the block's own cells
leave free on its final layout (fill and decap cells aside). Free sites lie in
small gaps, so a group spreads around its point, and every cell ended within
151.3 um (x plus y) of its grid point (run r34).

The sizing case is a change the size of the saturation counts' read path: a
16-bit four-to-one selection, gated by the address decode and joined into a
register's input. It takes three multiplexers, two NAND gates and an inverter
for each bit, 48 multiplexers, 32 NAND gates and 16 inverters in all, and a few
gates of decode. With two multiplexers a group, that needs 24 groups. The
register file's read register lies in the north-east corner below the north
pins. In run r34, 16 groups lie within 400 um of its centre and the 24th at
510 um, and the nearest 24 along x and y lie within 596 um of wire. Every point
of the core has 24 groups within 653 um, or 866 um of wire. A wire of that
length loads a spare multiplexer with about 0.15 pF and adds about 0.8 ns at
the slow corner (the cell's Liberty table and the platform's wire resistance
and capacitance), which a register path of a few gates in the 6.51 ns cycle can
take. The integration guide gives the grid and the rows that hold groups
(section Spare cells).

Release 1.2
-----------

Release 1.2 adds ``CLIP_SEEN`` to ``STATUS`` bits [11:8] and raises the
revision to 0x03 (interface specification, sections Registers and Requests
that meet on one resource). It is made on the final 1.1 layout in the metal
layers alone, from the spare cells of release 1.1: no cell is added, removed,
resized or moved, and TopMetal1, TopMetal2 and their vias, which carry the
power grid, do not change.

Each bit is a spare flip-flop with the next state
``increment | seen & ~(write_status & cmd_wdata[8 + cs])``. A NAND2 decodes
the clear from the STATUS write and the data bit, a second NAND2 forms the
held term from the flip-flop's output, and the set is a MUX2 that passes the
increment unless the bit is held, whose held input comes from a spare inverter
with its input tied low. The increments are rebuilt beside the register file
from the saturation flag and the carrier-stream nets that already reach it
(four NOR2, one NAND2 and an inverter), not taken from the output stage, whose
nets lie 0.6 to 0.84 mm away on small drivers. Each read register input of
bits 8 to 11 moves to a MUX2 that selects the bit when ``STATUS`` is read,
and a NOR2 of the address decode and the weight state gives that select, as
the 1.1 read join does for the counts. Bit 8 of the revision reads 1 at the
ID address again because the 1.1 gate that cleared it has its clearing input
tied low from a spare tie net. The change takes 31 spare cells of six groups
(4 flip-flops, 9 NAND2, 5 NOR2, 8 MUX2 and 5 inverters).

The flip-flops take their clock from leaves of the ungated base tree, their
reset from the ``rst_core_n`` tree and their scan enable from nets that
already drive scan-enable pins, and join scan chain 15, the one base chain with
room beside the register file (1,408 flip-flops before, 1,412 after, under the
ceiling of 1,420). The integration notes give the procedure and the cells used.

Release 1.3
-----------

Release 1.3 repairs faults found at the ports of release 1.2 and raises the
revision to 0x04. Sizes other than 32 taps decode ``WADDR``, step the NLMS pass
and sum the filter over every tile (sections Sizing, Weight banks and
Adaptation). A register access in flight when ``rst_core_n`` falls, a pilot
code write sampled at the last edge before it and an arming write during
``rst_smp_n`` are no longer lost (section Resets). ``rst_smp_n`` reaches the
sample FIFO's clk_core side through a synchronizer (section Resets). The
waiting-chip count no longer saturates, and at 18 waiting chips the FIFO holds
further entries (section Frame schedule). An indirect weight access during a
pass waits only for the pass's weight writes (section Indirect weight access).
The code reader takes the macro from a write burst when a word is missing
(section Pilot code and correlators).

The changes reach the datapath, the reset structure and the register port, so
release 1.3 is a new layout, synthesized and laid out from rtl/ by the flow,
and not a change on the 1.2 layout. The spare cell groups of release 1.1 are
placed by the clock tree stage, after the tree and its repair, with the rules
of section Spare cells.

Release 1.4
-----------

Release 1.4 changes how the pilot code reader and the code port share each code
macro: a two-entry write queue per carrier takes the writes that meet a read
(section Pilot code and correlators). It is a new layout, synthesized and laid
out from rtl/ by the flow as release 1.3 was, in release 1.3's outline, with
each tile's flattened logic in its tile's region and a wider channel through
the spine (section Floorplan).

RTL freeze
----------

Release 1.0 froze the RTL at commit 0fc62d3 ("Frame sequencer drops the
correlator strobes that the serial correlators no longer read").
The correlators' shared accumulate datapath and the filter pipeline's product
sum and row registers (commit 007fc9a) came after the plan's review, and this
specification describes them as built.
The sign-off runs on the routed layout called for no RTL change: the remaining
misses were closed or are open in the layout (signoff/pending). After freeze an
RTL change needs a reason from a report, a review or a failing test, and the
commit that makes it names that reason. The saturation counts of release 1.1
(commit cd87dc8) and ``CLIP_SEEN`` of release 1.2 (commit 7f39c81) were made
for the modem's gain control, as patches on the frozen RTL (eco/release_1_1 and
eco/release_1_2) applied to the 1.0 and 1.1 layouts. Release 1.3 folds those
changes into rtl/ and adds the repairs of section Release 1.3, each with the
failing test that it answers. Release 1.4 changes the code reader's
arbitration, with the failing test that it answers. The patches and the ECO
scripts of releases 1.1 and 1.2 stay in the tree and run at the commit that the
README names.
