linsang-ceq design review
=========================

The plan was reviewed before design work by working concrete cases through it.
Each finding below held for the plan as first written. The fixes are part of the
specification, and the last column names the test or run that covers each one.
Findings R1 to R12 come from the first review, and S1 to S4 from a second
reading of the plan and the requirements.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``y = sum w x`` and ``w += mu e* z / E``, one path at 90 degrees
       makes the despread error grow every symbol.
     - high
     - The CMAC conjugates the weight (``y = sum w* x``) and the update is
       ``w += mu conj(e) z / E`` with ``e = d - Y``.
     - model unit test and bench run adapt90
   * - R2
     - The code reader prefetches a word that the writer, at its minimum lead,
       rewrites later in the frame, and 16 chips use code from 4096 chips
       earlier. After reset the prefetch reads unwritten words.
     - high
     - A write also updates a prefetched word. The code is used only once
       software arms the reader, after the writer has filled a slot ahead.
     - bench run pilot_lead; four-state simulation after reset
   * - R3
     - A register mean of 2.6 ns with 0.6 ns skew and a late group at +0.2 ns
       puts sinks at 3.1 to 3.25 ns, over the 3.0 ns ceiling.
     - high
     - Budget set on the latest sink: base mean 2.45 ns, port registers 2.50 to
       2.75 ns, late groups +0.25 ns with their own spread of 0.15 ns, offsets
       from the base mean.
     - clock script on every routed layout
   * - R4
     - The tiles and slices start at 77% density in the two rows beside the
       spine, near 90% with the other logic.
     - high
     - The snapshot moves beside the NLMS engine behind one readout lane per
       slice. Regions are sized from the first synthesis, and tiles 0, 3, 4 and
       7 extend past the spine.
     - first placement run record; floorplan check in CI
   * - R5
     - A sample clock 20 ppm fast against a core clock 20 ppm slow makes the
       backlog grow by about 154 chips a second with no status.
     - medium
     - Common frequency reference; a frame starts one cycle early when a chip
       is waiting; NLMS and reload count slots; a two-chip backlog sets a sticky
       bit.
     - bench run smp_fast (with its forced-backlog segment)
   * - R6
     - An indirect write after the pass read the word is lost at the swap; a
       request held across ``rst_core_n`` is overwritten by the initialization.
     - medium
     - Indirect writes go to both sets and reads return the active set; both
       wait while the initialization runs or a pass reads and writes the
       weights.
     - bench run wacc
   * - R7
     - A nearly full output FIFO admits some carrier-streams of a frame and
       drops others, and the tag cannot realign them.
     - medium
     - A frame is admitted only if four entries are free at its first chip;
       whole frames are dropped and counted.
     - bench run backpressure
   * - R8
     - A sample-side reset leaves a ring holding half a chip, and every later
       word is half a chip off.
     - medium
     - Either reset clears each ring's pairing; the write side resumes at a
       carrier-0 entry; the phase after a reset is that of the first accepted
       entry.
     - bench runs reset_core, reset_smp_cfg, reset_all
   * - R9
     - The weight for active cycle 0 is read at edge 39, a slot given to the
       NLMS engine.
     - low
     - Slots are counted at the macro edge: array 39 and 0 to 30, NLMS 31 to
       37 (and 38 in a 40-cycle frame).
     - bench run workload, every chip matched with adaptation on
   * - R10
     - Sample -2048-2048j times weight -8192-8192j wraps 26 bits.
     - low
     - Weights are clamped to +/-8191 at NLMS write-back and at register writes.
     - bench run clip_window
   * - R11
     - North pins from x = 2.1 mm sit over code c1.
     - low
     - North pins start at about x = 2.19 mm at about 3.4 um pitch.
     - pin-side check of the floorplan script in CI
   * - R12
     - The power estimate left out the SRAM reads.
     - low
     - About 100 mW with the macros itemized; grid and IR margin planned from it.
     - first sign-off power and IR run
   * - S1
     - Nothing ties the pilot code to the samples. A sample-side reset of 100
       chips stops the chip counter and the reader with the enable set, so the
       chips after it are despread with code 100 chips off, and the small
       energy turns the noise into full-size steps.
     - high
     - Either reset clears ``PILOT_EN`` and stops the reader. The reader starts
       at a software-set word at a software-set symbol, and the chip count is
       readable.
     - bench run reset_smp_cfg (reader re-armed after the reset)
   * - S2
     - A sample reset between the carriers' odd entries leaves one carrier a
       chip ahead of the other for good.
     - medium
     - A chip enters the rings only when all four entries have arrived, so a
       flush discards the partial chip of both carriers.
     - bench run reset_smp_cfg (reset between the odd entries)
   * - S3
     - With a chip waiting, a 39-cycle frame has seven idle edges, so the pass
       does 63 of 64 accesses and the swap moves a chip later at some clock
       phases. A chip-level model cannot follow that.
     - medium
     - The swap is at a fixed chip, 24 after the symbol, with the pass counted
       in slots and finished about 8 frames earlier. The reload takes a fixed
       three frames with zero output.
     - bench runs smp_fast and clip_window with every chip matched; SWAP_LATE
       read 0
   * - S4
     - A code write at the edge where the prefetch read of that word returns
       is missed by the prefetch register, and 16 chips use stale code.
     - medium
     - Each write is also compared with the address of any read in flight, and
       the returning data is replaced with the written word.
     - bench run pilot_lead (write swept cycle by cycle across the prefetch)

Checked and found sound
-----------------------

The review also recomputed and found sound the macro sizes and total
(0.584 mm2), the outline of 2.65 x 1.65 mm at about 61% and 1.61:1, the pin
edges and the read data bit order, the SRAM read slack of about 1 ns with the
-0.70 ns offset, address and enable setup, SRAM input hold (about 1% of cell
area in delay cells), the NLMS slots and the loop delay, the window reload, the
code prefetch against write bursts, the fixed-point widths, the pin counts per
edge, the port budgets, and the shift-mode holds on ``A_MEN`` and the clock
gates.

Review of the correlator change
-------------------------------

The correlators and the frame schedule were changed after the plan's review.
Each slice now steps its 16 correlators through one shared accumulate datapath
in cycles 0 to 15, the CMAC registers its product sum, and the row sums are
formed in carry-save form. As the requirements ask for such a change, the
changed units were reviewed again by working concrete cases through them with
only the requirements and the specification. Findings C1 to C15 were each
checked against the RTL, the reference model and the testbench. None showed a
fault in the RTL, so the fixes are all to the specification, and the RTL is
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - The frame information is said to be loaded both at the edge that starts
       cycle 0 and in cycle 0, so correlator 0 of every slice could take the
       previous chip's first-chip flag and pilot chip.
     - medium
     - The RTL has two copies. The correlators read the sequencer's register,
       loaded in the cycle before cycle 0, and the array's copy, loaded in
       cycle 0, serves the output stage. Both are named in the specification.
     - bench runs workload, adapt90 and wacc, every weight and chip matched;
       a probe that fed the correlators from the array's copy (not
       committed) failed all three at the first swap
   * - C2
     - Macro edge 39 of a 40-cycle frame is given to the array and to the NLMS
       engine, and the read edge for cycle 0 is not given for 39-cycle frames
       or idle cycles.
     - medium
     - Edges numbered. The array takes the edge that starts the last cycle
       before cycle 0 (38, 39 or the last idle cycle), and the frame length is
       decided in cycle 36.
     - bench runs smp_fast (with its forced-backlog segment) and workload (39-cycle, 40-cycle and idle
       frames, every chip matched)
   * - C3
     - A pilot stop after the cycle-1 decision meets the reset table's "no
       pass" rule.
     - medium
     - The decision of cycle 1 is final, as built. A later stop applies to the
       next symbol.
     - none; the bench cannot place a stop at a cycle of the last frame, and
       the model decides at chip level
   * - C4
     - The path of ``rst_smp_n`` into clk_core and the edge at which the reader
       stops are not given.
     - medium
     - A clk_core synchronizer of its own (asynchronous assert, release at the
       second edge) is specified. The reader stops at the instant of assertion.
       A frame loaded at that instant takes either pilot flag, which is
       harmless because its symbol cannot pass.
     - bench run reset_smp_cfg (two mid-traffic resets); the assertion instant
       against an edge is not simulated
   * - C5
     - A minimum-lead write of word W + 1 at the end of cycle 37 or 38 of the
       frame of W's last chip has no stated outcome.
     - medium
     - The write rule is given in cycles. A write in cycle c reaches frames
       from cycle 0 at c + 2, also at a word change.
     - none at cycle level; bench run pilot_lead keeps the writer at the
       model's chip-level minimum lead
   * - C6
     - The cycle by which ``PILOT_EN`` must be set, and the outcome of a late
       arm, are not given.
     - low
     - The reader tests ``PILOT_EN`` in cycle 33 of the last frame before
       ``START_SYMBOL``. A late arm waits 2^16 symbols with ``PILOT_EN`` 1 and
       ``PILOT_ON`` 0.
     - bench run reset_smp_cfg (armed a symbol ahead); a late arm is not run
   * - C7
     - One accumulator select seems to serve the base and the lane registers.
     - low
     - There are two 16:1 selects, under the step index and the readout
       counter. The base is forced to zero in the first frame.
     - slice assertion on writes against the readout; every bench pass
   * - C8
     - Stage i + 1 lists no index for stage i + 2.
     - low
     - The RTL carries the index in stage i + 1. The stage table now says so.
     - every bench pass (a wrong index would corrupt the weights)
   * - C9
     - The late skew on the correlators gains no setup path and moves hold
       onto the sum register's path into the 16 accumulators.
     - low
     - Confirmed on r05. Slow-corner setup slack is 3.76 ns into the
       correlator accumulators and 3.56 and 2.84 ns out, and fast-corner hold
       slack into them is 0.10 ns. Offset 0 would suit the correlators. The
       CMAC offset helps its tightest path (0.66 ns, against 0.91 ns for the
       loop and 1.35 ns out), so it stays. The correlator offset stays too:
       branches behind clock gates already arrive late (on r05 the latest
       base registers sit behind gates, up to 0.4 ns after the mean), the
       tree can only delay a branch, not advance it, and the hold that the
       offset costs is within the buffer budget.
     - a path query (not committed) on the r05 layout with the sign-off
       extraction; the clock report checks the offsets on every layout
   * - C10
     - The sample -2048-2048j against the chip -1+j also wraps ``zi``, and only
       one input is named.
     - low
     - Both inputs are named. The model wraps both components.
     - model unit test of the 21-bit wrap; no bench run reaches the wrap
   * - C11
     - The settings copy instant is not given.
     - low
     - Copy in cycle 33 of the last frame. The decision uses the symbol's own
       ``ADAPT_EN``, and the engine holds ``MU``, ``REF`` and ``OUT_SCALE`` from
       cycle 1.
     - bench runs wacc and clip_window (settings changed between symbols); a
       write at the copy cycle is not run
   * - C12
     - A backlog during a reload could overflow the one-word ring write buffer.
     - low
     - Sound as built, because the FIFO holds the next chip's first odd entry
       while the buffer is full. The interface now says so.
     - bench runs smp_fast (forced backlog) and clip_window; a backlog inside a reload is not run
   * - C13
     - The centre tap j = 16 and the 7, 7 and 2 word reload do not fit 16 taps.
     - low
     - The RTL uses j = TAPS/2 and reloads 16 words at every size, the extra
       words shifting out. The text says so.
     - none; only 32 taps are built and run
   * - C14
     - The pass phases add up to 16 frames, not 12.
     - low
     - The phases were overstated. As built the pass ends between cycles 480
       and 512 after the symbol's last frame starts, because the bank accesses
       run with the steps.
     - simulation assertion on the pass deadline; bench runs smp_fast and
       workload (cycle counts read from a scratch copy with a print)
   * - C15
     - ``m`` is undefined for ``E_c`` below 2^15.
     - low
     - ``m = E_c 2^(15-L)`` with zero fill, as in the RTL and the model.
     - bench run wacc (a carrier with ``E_c`` = 196, L = 7)

Review of the release 1.1 change
--------------------------------

Release 1.1 adds a saturation count for each carrier-stream (``CLIP_COUNT`` at
0x18 + cs) and raises the ID register's revision field, as an ECO on the routed
and signed-off 1.0 layout that also places spare-cell groups. The change was
reviewed with only the requirements, the specification (Filter, Output FIFO,
Resets, Clock structure and skew schedule, Test, Release 1.1) and the interface
specification (Registers, Requests that meet on one resource), by working
concrete cases through the counters and the ECO plan. Every figure below was
recomputed from those documents, and the spare cells' sizes, pins and limits
were taken from the kit's LEF and Liberty. Each finding holds for
the specification of release 1.1 as first written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A new register joins "the nearest leaf net of the base register tree".
       The base registers include the gated branches, and the register file
       is one of the gated enables of the Test section. A count placed beside
       ``read_hold`` joins the register file's gated leaf and is clocked only
       while a register access runs, so a saturated chip in a frame without an
       access is never counted. The same rule can put the flag on a gated leaf
       of the output stage, where it holds its value between enabled edges.
     - high
     - A new register joins only an ungated leaf of the base register tree,
       one whose path from the root passes no clock gate. The 64 counts sit in
       one corner and a leaf takes at most 8 sinks, so the plan expects at
       least eight new leaf buffers there and names the parent that drives
       them.
     - bench case clip_count on the 1.1 netlist, with saturating traffic and
       no register access for a whole symbol; clock report on the 1.1 release
       run, listing each new sink with its leaf and insertion
   * - D2
     - A spare group has 25 inputs to tie (2 inverter, 2 buffer, 4 NAND,
       4 NOR, 2 XOR, 6 multiplexer and 5 flip-flop inputs) and one tie-low
       and one tie-high cell, so one tie cell drives 13 or more pins.
       The kit's Liberty limit, which the specification itself cites, is a
       fanout of 8. The sign-off fanout check fails at every one of the 252
       groups.
     - high
     - No tie cell drives more than eight inputs. With the reset tied low
       (D9) every input is tied low, through four tie-low cells with 8, 8, 8
       and 1 loads. A group is then 197.8 um2 instead of 183.3 um2.
     - sign-off fanout check on the 1.1 ECO run
   * - D3
     - The spare flip-flop's clock is tied low, so it is a register without a
       clock. Its D, SCD, SCE and RESET_B pins are endpoints with no check, 252
       flip-flops and 1,008 pins in all. The requirements make an
       unconstrained endpoint a failure of the flow's check, and the flip-flops
       are scan cells in no chain.
     - medium
     - Spare instances carry the prefix ``spare_``. With every input tied low
       the flip-flop is held cleared, and sign-off's constrained, clock and
       structure checks found no endpoint to object to, so the constraints
       need no exception. The scan shift check leaves exactly the
       ``spare_*`` flip-flops off the chains and fails on any other.
     - flow endpoint check and CI scan check on the 1.1 ECO run; sign-off
       timing and clock-domain crossing checks on the same run
   * - D4
     - The ECO repairs hold on new and touched nets in no named mode or
       corner. A new register's scan output feeds its neighbour's scan input
       with no logic between, and that path exists only in ``shift``. Base
       leaves lie 2.365 to 2.882 ns apart (run r12), so a count on an early
       leaf ahead of a neighbour on a late one has only its clock-to-output
       delay against up to 0.517 ns of skew. A repair in ``func`` never sees
       it. In ``func`` the count to ``read_hold`` path has a few gates and
       captures on the register file's gated branch, which arrives late.
     - medium
     - The ECO repairs and reports hold on the new and touched nets in
       ``func`` and ``shift`` at the slow and fast corners, and the hold
       buffer area after the ECO is reported against the 2% budget.
     - sign-off hold in both modes at both corners on the 1.1 ECO run;
       make scan-shift on the 1.1 netlist; hold report on the 1.1 release run
   * - D5
     - The sizing case is the counts' read path, which lies at the register
       file below the north pins, near the north edge and the end of row N.
       A 120 um grid over the 2.65 x 1.65 mm core, less the macros and their
       20 um halos, has 252 points. Around (2.42, 1.55) mm only 18 of them are
       within 400 um, not the 24 that the case needs, and the 24th is about
       460 um away. The 34 points of an open circle (35 from the area) are
       found only away from edges and macros (20 to 30 at the spine's
       centre). The case also leaves out the address gating of the selected
       count, one AND a bit.
     - medium
     - A 100 um grid and four tie-low cells a group: 325 groups of 17 cells
       (66,634 um2) on the 1.1 layout. Measured there, 18 groups lie within
       400 um of the read register and the 24th at 462 um (623 um of wire),
       not the 28 that this review estimated, and every point of the core has
       24 within 862 um of wire, about 0.8 ns at the slow corner. The case
       counts the gating, and the specification states these figures.
     - spare-group listing from the 1.1 run in the integration notes, with
       the distance of the 24th group from the register file
   * - D6
     - The flag is taken from the shifted sums of the stage before rounding,
       and the interface defines the count on the rounded value. With
       ``OUT_SCALE`` 5 (s_out 13) and the default unit weight, an odd
       half-chip sample of I = 1023 at the centre tap gives acc = 511.5 x
       2^13, which rounds to 512 and saturates. A flag on the truncated sum
       (511) misses it. I = -1025 gives -512.5 x 2^13, which rounds to -512
       and does not saturate, and the truncated sum (-513) counts it.
     - medium
     - The flag is taken from the rounded value before saturation (or from
       the saturation's own select), and the specification says so. The
       interface says "changed by the saturation" in place of "held at the
       saturation bound", which also reads true of a chip of exactly 511.
     - bench case clip_count with these two samples on I and on Q; model unit
       test of the count at both bounds
   * - D7
     - The new cells and 252 spare groups go to free sites of a routed layout,
       and only new and touched nets are routed. Once the rows are filled the
       free sites hold filler cells, and the requirements allow signals on
       Metal1. A spare cell at a site under a 1.0 route on Metal1 shorts its
       pins to a net that is neither new nor touched, so nothing reroutes
       it.
     - medium
     - Sites are chosen with no 1.0 shape over the cell's Metal1 and its
       Metal2 pin access. Fillers are removed at those sites and the rows are
       refilled after the ECO. A net that still crosses a chosen site counts
       as touched and is rerouted.
     - router DRC count and sign-off DRC and LVS on the 1.1 ECO run
   * - D8
     - No run in the interface specification's verification table covers
       ``CLIP_COUNT`` or the revision. The model gives only register reads
       that timing does not decide, so the same-edge rules (a clear meeting
       an increment reads 1, a read excludes a chip counted at its edge) and
       the hold at 0xFFFF are checked by nothing.
     - medium
     - A run clip_count is added. It compares counts read with traffic
       stopped exactly with the model and checks reads during traffic between
       the counts that the port traffic allows. It covers a dropped frame, the
       reload frames, rounded values at the bound and ``rst_core_n`` in
       mid-count with a read in the first cycle after it. A run clip_saturate
       reaches 0xFFFF (2.6 million cycles, so outside the sign-off bench). The
       same-edge rules are checked by simulation-only assertions at the
       counts, which clip_count meets for every carrier-stream (run r16).
     - bench runs clip_count and regs; make bench-saturate (in CI); the rule
       assertions with make rule-events, and one fault entry per rule (run
       r16)
   * - D9
     - The spare flip-flop's reset is tied high "so it holds 0", but
       ``RESET_B`` of ``sg13g2_sdfrbpq_1`` is active low. The flip-flop is
       never cleared and holds an unknown state, X in a four-state
       simulation.
     - low
     - ``RESET_B`` is tied low, so the flip-flop is held cleared and its
       output is 0.
     - four-state simulation of the 1.1 netlist, spare flip-flop outputs 0
       after reset
   * - D10
     - The revision goes from 0x01 to 0x02, so bit 8 of the ID must clear and
       bit 9 set. An OR join like the counts' can only set bits, and would
       read 0x0CE00320 (revision 0x03). The text says only "a decode of
       address 0 on bits 8 and 9".
     - low
     - At address 0 bit 8 is cleared by an AND with the inverted decode and
       bit 9 is set by an OR with it.
     - bench run regs (ID reads 0x0CE00220)
   * - D11
     - The counts are left ungated because "64 registers clocked every cycle
       cost about 0.1% of the clock power". The typical Liberty gives a scan
       flip-flop about 0.011 pJ of clock-pin energy per edge and 2.9 fF of
       clock pin, about 4 uW each at 153.6 MHz. The 65 new registers take
       about 0.26 mW, 1% of the 25 mW clock estimate.
     - low
     - The figure becomes about 0.26 mW, 1% of the clock power and 0.3% of
       the block. The decision stands, since a gate needs a branch of its
       own.
     - sign-off power report of the 1.1 release run with the workload
       activity
   * - D12
     - The interface now states that a clearing write to ``DROP_COUNT`` at the
       edge of a dropped frame reads 1. ``DROP_COUNT`` is 1.0 logic that the
       change leaves as built, the 1.0 interface gave no outcome, and no run
       checks it.
     - low
     - The outcome is stated from the 1.0 RTL once a simulation assertion has
       shown it, or the interface says that the order is free. The assertion
       at ``DROP_COUNT`` passes in both simulators, so the stated outcome
       stands.
     - the ``DROP_COUNT`` rule assertions, met by backpressure, with
       make rule-events and one fault entry per rule (run r16)

The review also worked through these cases and found them sound as specified.
A clearing write that meets an increment gives 1, also at 0xFFFF, where an
increment alone leaves the count at 0xFFFF. A read loads ``read_hold`` once, at
the execute edge, so its 16 bits belong to one value, and a chip counted at that
edge shows in the next read. ``rst_core_n`` alone clears the four counts as it
is asserted, and a read in the first cycle after it waits for the 64-cycle
initialization and returns 0, because no frame starts before that. A dropped
frame's chips count and the zero reload frames' chips do not, and a
carrier-stream counts at most one chip a frame, so 0xFFFF takes 65,535
saturated chips, about 17 ms. Addresses 0x18 to 0x1B read 0 in release 1.0,
so the OR join under the address decode changes no other read. The 22,571
clk_core registers fill the 16 chains with 1,411 (11 chains) or 1,410
(5 chains), which leaves 149 places under the 1,420 ceiling for the 65 new
registers, spread over at least seven chains. The new registers are clk_core
registers inserted between two neighbours, so every chain keeps one clock and
its ends, and none ends on a synchronizer. No late-group register lies near
the register file or the output stage (the tile rows end at about x = 1.83 mm),
so the insertion adds no crossing of a skew group. On the clock, a new register
on an existing base leaf takes that leaf's arrival, inside the 2.365 to
2.882 ns of run r12 apart from the added load, and no port register is moved,
so no breach of 3.0 ns, the 2.50 to 3.0 ns port window or the 0.6 ns skew
could be shown from the documents. The groups of the 120 um plan are 252 of
183.3 um2, 46,200 um2 or about 1% of the core and under 4% of its free area
beside the 2.52 mm2 of cells of run r12. Spare cells are not repair cells, so
the hold-buffer figure (0.96% of the 2%) is unchanged. A ``sg13g2_mux2_1``
driving 400 um of wire (about 70 fF) adds about 0.65 ns at the slow corner,
under the nanosecond stated. Open spare outputs load nothing, so they raise no
slew, capacitance or LVS error and no unknown at a port.

Weaknesses found after release 1.1
----------------------------------

Two weaknesses came out of run r16, after the review above. Neither changes
the 1.1 RTL, so release 1.1.1 carries both as they stand. A third came out of
the module-level proofs of run r22 and is not changed in release 1.2 either. Two more
came later. Release 1.3 repairs W5 (F8 below) and leaves W1 to W4 as they
stand. The checks named here that the Makefile no longer holds (``make
bench-env``, ``make code-burst-probe``, the mutant proofs) run at commit
e35c8c3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - A read of ``CLIP_COUNT`` executes at the edge at which its count takes
       a chip. The read register ``read_hold`` is clocked through the clock
       gate ``u_read_gate`` and the count on the ungated ``clk_core``. The
       sign-off's simulator loads ``read_hold`` with the count after that
       chip, while the other simulator, and the layout through the read
       register's hold check, load the count before it (run r16). The same
       race exists for every other source of the read multiplexer that can
       change at the read's edge: on the ungated clock ``BACKLOG``,
       ``SMP_OVF``, ``SEQ_ERR``, ``OUT_DROP``, ``PASS_BUSY``, ``PILOT_ON``,
       ``SWAP_LATE``, ``CHIP_COUNT`` and the register file's ``state``, which
       selects the weight read return; on other gated clocks ``DROP_COUNT``
       (``u_drop_gate``), ``LAST_SWAP`` (``u_swap_gate``) and ``ERROR``
       (``u_error_gate``). In the register file the applied settings
       (``u_applied_gate``) sample the shadow registers, which a write can
       change at the symbol-latch edge, and ``drop_count`` samples the
       ungated ``drop_set`` and ``state``.
     - low
     - None in 1.1.1, because the RTL is correct and the difference lies in
       the simulator's ordering of a gated clock. The port-level testbench
       compares every such read in a window of the values before and after
       the edge, or not at all within a few chips of a change, so it cannot
       tell the two outcomes apart. The one exception is the weight read
       return, which the wacc run compares exactly and which passes in both
       simulators. The same-edge read rules of ``CLIP_COUNT`` and
       ``DROP_COUNT`` are asserted on ``read_next`` at the read's own edge,
       in the RTL only. On the gate netlists nothing checks them, because the
       assertions are inside RTL modules. On the layout the sign-off's hold
       check at every corner in both modes covers every path into
       ``read_hold``, with no exception on clk_core paths. The reads of the
       other sources have no stated same-edge outcome and no assertion.
     - rule assertions with make rule-events (run r16); sign-off hold, release
       run r17
   * - W2
     - Seven further draws of the sign-off mutation check (seeds 2 to 8, on
       the 1.1 RTL and testbench of commit f6fdaa0) miss the 85% bar over all
       modules with seeds 3, 4, 6 and 8 (23 or 24 of 30). They leave 52
       mutants alive, all in 1.0 logic: 33 in the draws over all modules and
       19 in the control draws (run r16 gave 35, a count that its own module
       figures do not reproduce). Made again on the 1.1.1 testbench, the
       draws leave 51 (runs/mutant_survivors.rst, generated from their
       output; run r18). The sign-off passes on its default draw only (27 of
       30, 19 of 20).
     - medium
     - None in 1.1.1. The testbench of release 1.2 reaches 11 of them and
       the draws made again on it catch those 11; seeds 3 and 6 still miss
       the bar (24 of 30) and 41 survive (run r18). Of the 48 survivors of the
       1.2 draws, the next release's testbench catches 3 (runs r23 and r30),
       module-level proofs show 22 equal (8, 19 in the functional mode), 3,
       17 equal in three proved parts whose joint is argued, and 15 equal
       under assumptions, which the bench's assumption checker tests except
       the equal power-up state that 4, 7 also assumes, 8, 27 changes only
       the acknowledge's time, and 6 are visible at a module port with no
       test found, 2, 92 and 3, 92 among them with traces that the
       specification allows (runs r19, r22 and r24 to r31). Seeds 3 and 6
       stay at 24 of 30 on mutants that are proved equal. This row stays
       until a release's testbench or proofs decide the rest.
     - the further draws of runs r16, r18, r23 and r30, by seed; proofs of
       runs r19, r22, r24 to r27 and r31
   * - W3
     - In ``ceq_nlms``, carrier 1's reciprocal starts in the cycle in which
       carrier 0's ends if carrier 1's energy is complete by then. That start
       comes before ``gain_pending`` is set, so the guard that keeps a start
       away from gain steps 0 and 1 does not see it, and when carrier 1's
       normalization takes fewer than two cycles the gain steps read a
       cleared ``recip_value``. The module-level proof of mutant 1, 100 found
       the start with free inputs (run r22); the rest is read from the RTL and
       was not run. In the engine carrier 1's 32 energy terms follow carrier
       0's last, and a reciprocal takes at most about 31 cycles, so the case
       is ruled out by about one cycle if the terms are issued without a gap.
       That margin was read and is not proved.
     - low
     - None. The margin needs a proof at ``ceq_nlms`` with the energy
       sequence in scope, or a guard that also covers a start in the cycle
       in which the other carrier's reciprocal ends.
     - not proved; ``make bench-env`` checks in every bench run that no
       reciprocal starts in the cycle in which the other carrier's ends. It
       never fires, and a reciprocal lengthened by six cycles makes it fire
       in 2 of the 12 runs (by five, in none), so the bench's traffic leaves
       at least five cycles. An energy small enough to need the longest
       normalization, which the bench does not reach, leaves about one by
       reading (run r22)
   * - W4
     - The register port ends a transfer on an acknowledge only after the
       core has taken that transfer, provided clk_core has at least two edges
       in every clk_cfg period. With one edge a period, a write request held
       through a short ``rst_cfg_n`` is taken by the core from its
       synchronizer and acknowledged, and the clk_cfg side takes the request
       again in the edge in which that acknowledge arrives, so the second take
       is acknowledged without a capture of its own.
     - low
     - None. The requirements fix the clocks at 153.6 and 38.4 MHz, four
       clk_core edges to a clk_cfg period; the integration must not run
       clk_core below twice clk_cfg.
     - two-clock proofs of the unchanged register file under the master's
       handshake rule: the rule holds with two and with four edges a period,
       and fails with one (trials of run r26, not kept in the proof table)
   * - W5
     - After ``rst_core_n`` alone, ``PILOT_START`` written with a
       ``START_WORD`` other than 0 and ``PILOT_EN`` set before the first
       frame, a carrier-0 code write in every cycle from the reader's
       retarget to the third cycle before the first pilot frame keeps the
       reader from fetching its start word, since a write always wins the
       macro. The first pilot frame then takes chip 0 of word 0. The shortest
       such burst was 119 cycles, against the specification's statement that
       a burst of up to 512 cycles never starves the reader. The other 15
       chips of the start word are right, because the reader fetches it once
       the burst stops. Found by the module proof of mutant 3, 92 (run r31).
     - low
     - Release 1.3: a missing word takes the macro from a write burst, whose
       write waits one cycle in a holding register of its carrier
       (specification, Pilot code and correlators). Release 1.2 has no fix.
     - bench run pilot_lead (five armings with 480- and 150-cycle bursts
       over the retarget); ``make code-burst-probe`` at commit e35c8c3 (run
       r32) on the 1.2 RTL

Review of the release 1.2 change
--------------------------------

Release 1.2 adds ``CLIP_SEEN`` to ``STATUS`` bits [11:8] and raises the
revision to 0x03, as a change in the metal layers alone on the 1.1 layout,
built from its spare cells. Before the change was mapped, it was reviewed with
only the requirements, the interface specification (Registers, Requests that
meet on one resource), the specification (Release 1.1, Spare cells), the skew
schedule, the integration notes (Spare cells) and the final 1.1 layout with its
netlist, spare and scan chain reports and sign-off timing. Logic was checked
by exhaustive truth tables over the register file's address, state and write
inputs where the cone allowed, loads and delays were estimated from the slow
Liberty at 0.175 fF/um of wire, and path slacks were read from the sign-off
timing of that layout. No changed netlist was timed, routed or proved. The
fixes below are those that the change must take; the metal-only ECO of release
1.2 has not been made yet, so no run covers them so far.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The bits are to be set from the counts' increments. No net carries the
       increment of carrier-stream 1 (it exists only inside two three-input
       gates with count terms), and those of 0, 2 and 3 are driven by x1
       gates beside the counts, 0.6 to 0.84 mm from the register file, in the
       area that holds 82 of the 86 overflow markers of the 1.1 route. At
       0.13 pF a ``nor2_1`` rises in 1.31 ns instead of 0.23 ns, which leaves
       the count 0 path about 0.1 ns of its 1.403 ns.
     - high
     - The four increments are rebuilt in the register file from the
       saturation flag and carrier-stream nets that already reach it (four
       NOR2, one NAND2, one inverter), each tap within about 150 um of the
       net's existing pins, because two of those nets lie on the 0.140 ns
       path into ``CLIP_COUNT`` 1.
     - slack check of the 1.2 layout, with the counts' endpoints before and
       after; bench run clip_count with every carrier-stream saturating
   * - E2
     - Mapping by random-vector signatures cannot tell the register-file
       decodes apart. ``write_status`` is true with probability 1.9e-6 under
       uniform vectors, as are 13 other decodes, among them the clear of
       ``CLIP_COUNT`` 0. Its signature is all zeros, like a tie-low net, so a
       wrong cut can let a write to 0x18 clear ``CLIP_SEEN``.
     - medium
     - Address and count buses take small values in half the vectors, and
       every cut is proved before use; the equivalence check of the ECO
       netlist with the 1.2 RTL stays the final proof.
     - equivalence check of the 1.2 layout; bench run clip_count, which writes
       0x18 and 0x02 and reads ``STATUS`` after each
   * - E3
     - The scan shift check subtracts every ``spare_*`` flip-flop from the
       count of flops on no chain. Four stitched spares would give -4, and a
       used spare left off its chain would pass.
     - medium
     - Only spares whose clock is still tied low are exempt, and the chain
       report is written from the 1.2 layout.
     - scan shift of the 1.2 layout
   * - E4
     - Every chain near the counts is at the ceiling of 1,420 but chain 5,
       whose only link there is 504 um long.
     - medium
     - The flip-flops of groups 22_14, 23_14, 22_13 and 23_13 go on chain 15
       (1,408 to 1,412), each between two neighbours 4 to 24 um away.
     - chain report and scan shift of the 1.2 layout
   * - E5
     - The 1.1 ECO stages repair antennas with diodes and refill the rows
       (one diode and 29 jumpers in 1.1). A diode or filler is a new cell and
       breaks the base layers. The margins near the change are small: the
       latest sink arrives at 2.948 ns against 3.0 ns and the clk_core port
       registers spread 0.390 ns against 0.5 ns.
     - medium
     - Only the changed nets are routed, with no antenna repair or filler
       placement; an antenna fault is mended by a jumper or another route.
       The frozen check keeps the base layers, pins and outline, and the
       layers TopVia1, TopMetal1, TopVia2 and TopMetal2, which no 1.1 signal
       uses.
     - frozen check with 0 cells added, antenna check and clock report of
       the 1.2 layout
   * - E6
     - A decode of address 2 exists, but none that also excludes the weight
       state. With it on the read select, the weight state with address 2
       loads ``CLIP_SEEN`` where the RTL loads the weight data. The state is
       unreachable, but a register-by-register proof compares it.
     - low
     - The select is a NOR2 of the inverted decode and the 1.1 join's weight
       state, as the 1.1 join does for the counts.
     - equivalence check on ``read_hold[11:8]``
   * - E7
     - 231 nets of the scan-enable tree are inverted, and some lie within 60
       um of the groups with room. A flip-flop on one would shift in the
       functional mode.
     - low
     - The scan enable is taken only from a net that already drives SCE pins
       and has fewer than 8 sinks.
     - scan shift and a gate-level run of clip_count on the 1.2 netlist
   * - E8
     - Moving the 1.1 revision join's input leaves the output of a cell that
       is not a spare open, which the clock report and the views' readback
       excuse only on spare pins.
     - low
     - The revision gate keeps its output, and its input that clears bit 8
       at address 0 is tied low from the group's tie-low net, so bit 8 reads
       1 at the ID address without a spare cell.
     - bench run regs (ID reads 0x0CE00320) and the equivalence check

The review also worked through these cases and found them sound. The logic of
each bit, with ``write_status`` and the ID decode proved exact, equals the 1.2
RTL in every state, lets a set win over a clearing write at the same edge and
returns the value before that edge to a read; a count at 0xFFFF still sets its
bit. The mapping takes 4 flip-flops, 9 NAND2, 7 NOR2, 3 inverters, 6 MUX2 and 2
tie-high cells from five groups, and leaves every buffer and XOR2 free. Ungated
base-tree leaves with 2 to 4 sinks lie 19 to 83 um from the four flip-flops and
arrive at 2.463 to 2.571 ns, inside the base window, and the added load
delays them by 14 to 43 ps. Reset nets of the rst_core_n tree with room lie 2
to 51 um away. The read register's inputs keep 0.47 ns of hold at the fast
corner, and their setup slack of 0.643 to 0.895 ns at the slow corner bounds
the read multiplexers to about 130 um from ``read_hold``. No 1.1 overflow
marker lies in the register file's area, and the new nets, all under 230 um,
stay under the antenna limit before their driver is joined.

Findings of the metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change was then mapped by scripts/eco_spares.py and routed by
flow/eco_metal.tcl. Two faults showed up on the first layout and were fixed
before the release run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E9
     - The NOR2 form of the set above, ``D = inv(nor2(increment, hold_n))``,
       gives ``increment | ~hold_n``, so a bit that is clear would set in
       every cycle without a clearing write. The review's statement that each
       bit equals the RTL was wrong for this form. The first mapping used it
       for streams 1 and 3, and the equivalence checks of that layout left
       both registers and ``read_hold[9]`` and ``read_hold[11]`` unmatched.
     - high
     - The set is a MUX2 whose held input is tied high, or
       ``nand2(inv(increment), hold_n)``. The mapping script offers only these
       two forms.
     - equivalence check of the 1.2 layout (project's and sign-off's), and
       the fault wrong_clear_decode, which moves one clear gate's input to the
       write decode of ``CLIP_COUNT`` 0
   * - E10
     - Routing every net whose pins changed from scratch rerouted the five
       long increment operand nets whole, and the router then moved 70 other
       nets, among them count bits and output-stage nets in the crowded area
       and a clock trunk net.
     - medium
     - Nets that only gain pins keep their wires and get new branches. Only
       nets that lost a pin are routed again. Six other nets then moved.
     - the changed-layer report and the frozen figures of the 1.2 layout

Review of the release 1.3 repairs
---------------------------------

Release 1.3 repairs eight faults found at the ports of release 1.2, listed
below as F1 to F8 with the test that fails on the 1.2 RTL and passes on 1.3.
The repaired RTL and the two specifications were then reviewed against the
requirements and the plan by working cases through the changed logic cycle by
cycle, three of them also in scratch simulations with behavioural stand-ins
for the macros (not part of the project). That review read the RTL at commit
458e313, before the fixes of its findings P1 to P6. No testbench run,
synthesis or timing was part of it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - At 16 to 28 taps ``WADDR`` was decoded by 32-tap bit fields, the NLMS
       pass stepped the words of eight tiles, and with five or seven tiles the
       last tile's products never reached the sum. At 16 taps a weight
       written at index 32 landed on carrier-stream 0, antenna 1, and the
       weights that the tiles use never adapted.
     - high
     - The index decode, the pass's steps and lanes and the second half's
       tile count follow ``TAPS`` (specification, Sizing, Weight banks,
       Adaptation).
     - ``make bench-taps`` at 16, 20, 24 and 28 taps (phases of wacc, adapt90
       and clip_window)
   * - F2
     - A register write in flight when ``rst_core_n`` fell was acknowledged
       during the reset and lost, and a read returned the value from before
       it, because the acknowledge synchronizer in clk_cfg took only
       ``rst_cfg_n``.
     - medium
     - ``rst_core_n`` also clears the acknowledge synchronizer, the held
       request and the pending acknowledge, through a clk_cfg reset
       synchronizer. The read data load and the acknowledge are an edge apart.
     - bench run reset_all (MU, REF and WDATA accesses before ``rst_core_n``)
   * - F3
     - A pilot code write sampled at the last clk_core edge before
       ``rst_core_n`` fell was lost, since the reset cleared the port registers
       before the macro took the write.
     - medium
     - The port registers have no reset and the strobe is qualified by the
       core reset; the reader's registers that choose the macro access change
       only at edges (P1).
     - bench run reset_core (five phases of the fall)
   * - F4
     - ``rst_smp_n`` cleared the FIFO's clk_core delivery registers
       asynchronously while the ring registers loaded from them kept
       ``rst_core_n`` alone, so a fall in a setup window could write part of a
       chip into a ring.
     - medium
     - The FIFO's core side sees ``rst_smp_n`` through a level synchronizer
       and stops at an edge; its registers take ``rst_core_n`` alone.
     - ``make rdc-check`` (fails on the 1.2 RTL with 43 crossings)
   * - F5
     - The waiting-chip count saturated at 15, so a burst of 22 chips on
       consecutive clk_smp edges lost two frames without ``SMP_OVF``.
     - high
     - The count does not saturate, and at 18 waiting chips, the most that the
       rings hold at a window of 224, the FIFO holds further entries.
     - bench run smp_fast (22-chip burst)
   * - F6
     - An indirect weight access during a pass waited for the swap, which
       needs the frame of chip 256(k+1) + 24, so with the sample stream
       stopped it was never answered.
     - medium
     - The hold-off ends at the pass's last weight write, at most 450
       clk_core cycles after the frame with no further frames.
     - bench run wacc (access with the stream stopped)
   * - F7
     - An arming write acknowledged while ``rst_smp_n`` held the reader was
       lost.
     - medium
     - The arm waits in a register of its own until the reader leaves that
       reset.
     - bench run reset_core (42 arming writes around the release)
   * - F8
     - A code write burst of 480 cycles over a retarget starved the reader,
       and the first pilot frame took chip 0 of a word held from before (W5).
     - medium
     - A missing word takes the macro from a write burst, and the write waits
       one cycle in a holding register. Release 1.4 replaces the holding
       register with a write queue (F9).
     - bench run pilot_lead (five armings with bursts)
   * - P1
     - The reader runs and changes word in frame cycle 1, so in cycle 2 its
       next word is missing. A carrier-0 code write of word 7 is sampled at the
       edge that ends cycle 1. In cycle 2 the macro is set to read word 2 and
       the write is parked (``park`` 1). ``rst_core_n`` falls 0.3 ns before
       the edge that ends cycle 2. ``running``, ``current_address`` and
       ``next_address`` clear at once (ceq_code_buf.sv lines 84 to 99 and 122
       to 133), so ``fetch`` falls, and ``A_WEN`` goes 0 to 1, ``A_ADDR`` 2 to
       7 and ``park`` 1 to 0 at that instant (lines 192 to 201; seen in
       simulation at 159.195 ns against the edge at 159.495 ns). A fall
       inside the macro's setup time leaves the macro to read, with
       ``held_valid`` already 0, so the sampled write is lost, or to write
       into a word whose address mixes 2 and 7. The Resets table of the
       specification says that a code write already sampled completes, and
       the comment at lines 27 to 29 says that a reset in the setup window
       cannot change the macro's address. The reset-domain check does not
       report this, because it counts a register without a clear and every
       macro input as cleared by ``rst_core_n`` (scripts/rdc_check.py,
       ``DOMAIN_RESETS`` and the macro loads), so ``running`` to ``A_WEN`` is
       not a crossing for it. It passed on c4da3f3 (RDC PASS, 0 violations).
       The new Release 1.3 section of the specification also says that such a
       write is no longer lost.
     - medium
     - ``running``, ``current_address`` and ``next_address`` are cleared at an
       edge, as ``current_valid`` and ``flight_valid`` are, so every input of
       ``fetch``, ``park`` and the macro controls changes only at a clock edge
       (commit 2105ca8). The check was not changed.
     - none; no zero-delay simulation shows it, and the reset check counts
       macro inputs as cleared by ``rst_core_n``, so it would not report the
       path either (a weakness of the check)
   * - P2
     - Interface specification, Register port: "An access takes 6 clk_cfg
       edges, and a read of WDATA 8". Commit 458e313 put ``ack_pending``
       between the read data load and ``cfg_ack`` (ceq_regs.sv lines 157 to
       177), which its message says adds one edge, and the text was not
       changed. Counted as edges after the raising edge up to the first edge
       that samples ``cfg_ack`` high, an ID read, a CONTROL write and a WDATA
       read took 5, 5 and 7 at 0ddeee5 and 6, 6 and 8 at 458e313, at each of
       26 clk_core phases. The figures of 1.2 matched its RTL, so at 1.3 they
       are 7 and 9. No bench run checks the count.
     - low
     - 7 and 9 written in the interface specification. No bench run checks
       the count.
     - none
   * - P3
     - The interface specification, Pilot code port, bounds the writer's lead
       (1 to 254 words) but not the length of a run of writes. The
       specification's guarantee holds only for runs of up to 512 cycles. Case:
       the reader runs, a run of carrier-0 writes to words 10 to 209 in turn
       (every one within the lead) starts with a word change, so the reader
       reads word 2 at once and parks the first write, and every later write
       of the run is held one cycle (ceq_code_buf.sv line 195). The next word
       change, 640 cycles later, leaves word 3 missing, and no read is issued
       while a write is held. At the word change after that, 1,280 cycles in,
       ``current_word`` keeps word 2's contents while word 3 is in use. In
       simulation with a 1,400-cycle run it stayed stale for 125 cycles, until
       the run ended, so the pilot chips of up to three frames came from word 2.
       Release 1.2 starved the reader in the same way, for a shorter run.
     - low
     - The interface specification states the bound at the port: an unbroken
       run of writes to one carrier lasts at most 512 cycles.
     - none; the bench already plays runs within the bound (adapt90,
       pilot_lead)
   * - P4
     - Interface specification, Requests that meet on one resource: "Pilot
       code write against a read of a missing word: with no write held, the
       read wins the macro". For an idle reader whose current word is valid
       and whose next word is missing, the RTL lets the write win
       (ceq_code_buf.sv line 192, ``running | ~port_hit``), as the
       specification says ("An idle reader fetches its next word only in a
       cycle without a port write"). Case: ``PILOT_EN`` 0, a new
       ``START_WORD``, its word returned and the next word not yet read, and a
       code write to that carrier with no write held. The write is made at
       once and the read waits. The two documents disagree, although the
       order is not visible at the ports.
     - low
     - Row reworded as the specification states the rule.
     - none (documents only)
   * - P5
     - Specification, Resets: "No port accepts a transfer while the logic
       behind it is in reset: ... ``cfg_ack`` stays low". ``cfg_ack`` is
       cleared by ``rst_cfg_n`` alone and must not fall while ``cfg_req`` is
       high (ceq_regs.sv lines 110 to 114 and 169 to 177). Case: an access is
       acknowledged at a clk_cfg edge, and ``rst_core_n`` falls 1 ns later
       for 100 ns. The master drops ``cfg_req`` at the next edge, and
       ``cfg_ack`` falls one edge after ``port_req`` follows, so it is high
       during the first two clk_cfg periods of the core reset. The case
       generator's rule (``cfg_ack`` must not rise while ``rst_core_n`` is
       low) is the one that holds.
     - low
     - The specification says that ``cfg_ack`` does not rise.
     - bench runs reset_core and reset_all already check the rule as it
       holds
   * - P6
     - ceq_clk_rst.sv keeps ``u_core_flush_sync``, whose output
       ``rst_core_flush_n`` nothing has read since the FIFO's core side and the
       reader moved to ``rst_core_sync_n`` (linsang_ceq.sv lines 41 and 55).
       Its comment (line 16) says that either reset flushes the pilot reader,
       but the reader takes ``rst_smp_n`` through a synchronizer of its own
       (ceq_code_buf.sv lines 61 to 68) and ``rst_core_sync_n``. The dead
       synchronizer is removed in synthesis, but it is dead code in the RTL.
     - low
     - Synchronizer, output and comment removed (commit 2105ca8). The reader
       keeps its own synchronizer of ``rst_smp_n``.
     - none (lint)

The review also worked these cases through and found them sound. The limit of
18 waiting chips follows from chip m overwriting chip m - 256 while the first
reload frame of chip n reads chip n - W - 13 in its cycle 30, which gives
255 - 224 - 13 at the largest window. ``rings_full`` counts the chip in its
ring write cycle, and ``pending`` covers the cycle before it. With the
sequence of entries in order, the third entry of the next chip is held in the
cycle in which the 18th chip is written or the one after, so ``waiting``
never passes 18 (``waiting`` and ``written_next`` are wide enough, and a launch
left out of the count only holds earlier). A burst of chips at a window of
224, a reload after it, and frames of 39 cycles all keep within it. After
``rst_smp_n`` falls, ``smp_released`` falls at the second or third clk_core
edge. Where its first stage resolves late and the pointer's first stage
early, the third pointer stage brings the cleared write pointer to the read
side at the same edge as the stop, and ``pop`` is then 0. The read pointer's
jump reaches the write side while that side is held in reset, which lasts
100 ns against at most three clk_core cycles. At release the core side runs
again before the write side accepts its first entry. Register accesses with
``rst_core_n`` falling before the take, during the execution, at the
``xfer_done`` edge, in the ``ack_pending`` cycle and at the acknowledge edge
either end acknowledged before the fall or are taken again after the
initialization, as the interface specification states. The clk_cfg side's
release takes 4 clk_cfg edges, against 64 clk_core cycles of initialization.
An arming write made during ``rst_smp_n`` reads 1 and arms the reader at the
first edge after the stop ends. A write of 0 in that time clears it, and
back-to-back arming writes leave the reader armed. An arming write executed
at the edge before the stop is cleared by the stop, which the specification
allows because the stop takes effect at that edge. For the prefetch, a write
to the word in flight, through the port or the holding register, drops the
read and replaces the register in the write's own cycle. A retarget within a
run reads its start word within six cycles, and after ``rst_core_n`` word 0 is
read before the first write is taken. At 20 and 28 taps the last bank in use
holds its one tile in its high half. The unit weight is in bank 1 low (tile 2)
at 20 taps and bank 1 high (tile 3) at 28. The energy takes 3 or 4 pairs of
lanes with a zero lane, and the step count covers 3 or 4 banks, with a zero
step written back unchanged in the empty half. The indirect index decode gives
bank ``j / 8``, half ``j[2] ^ j[4]`` and word ``8 cs + 4 a + j mod 4``, and
indices from ``8 TAPS`` on end without a bank. The carry-save halves take 2
and 3 tiles, or 3 and 4. An indirect access is taken only once
``swap_ready`` is set, which is one edge after the last port's last write, so
the port's assertion against a pass holds. A read takes its set at the take,
so it returns the old set up to the swap, and a write to both sets survives
the swap, as both specifications now say.

The reset-domain check passed on commit c4da3f3. Not done in the review: the
project's testbench and the size bench were not run, no glitch analysis was made of the FIFO entry gates, whose
enable is decoded from asynchronously cleared registers, and no timing or
gate-level run was made. The scratch benches use behavioural macro and
clock-gate models, so they show zero-delay ordering only.

Review of the release 1.4 repair
--------------------------------

Release 1.4 mends one fault found at the ports of release 1.3, F9 below, with a
bench case that fails on the 1.3 RTL and passes on 1.4. The mend changes the
arbitration that the review of release 1.3 read. It was reviewed twice by
working cases through the code buffer and the frame sequencer cycle by cycle,
in scratch simulations with the kit's SRAM model and in bounded formal checks
with an abstract macro (neither part of the project). The first review read
commit ec35ebd and found P7 and P8, and the second read commit fe27caf, which
mends them, and found P9.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F9
     - A retarget while a carrier-0 code write ran in every cycle took the
       macro and held that cycle's write, and every later write of the run
       was held behind the one before, so no second read was issued until the
       run ended. With ``PILOT_START`` written twice and ``PILOT_EN`` set
       within one 480-cycle run ahead of symbol 1, the first pilot frames took
       the chips of the first start word (``ERROR_I`` 0xFFFFE713 for
       0xFFFFEDF1), and a word change within a long run after the reader had
       read took a word from before in the same way.
     - medium
     - A two-entry write queue per carrier. During a run only the running
       reader's missing current word, and an idle reader's start word while
       no write is queued, take the macro, and no frame starts without the
       word of its pilot chip (specification, Pilot code and correlators).
     - bench run pilot_lead (fourth and fifth armings: two retargets within
       one run, a run across the first word change, a stop and a retarget
       within one run) at 32 taps and at 16 to 28 (``make bench-taps``); it
       fails on the 1.3 RTL at every size
   * - P7
     - Before the first frame after ``rst_core_n``, during a code write run,
       ``START_WORD`` was written, and the arming write came in the cycle
       before the first frame's launch. The reader started in the launch
       cycle, its read came two cycles too late, and the first frame took
       chip 0 of word 0. Release 1.3 had read the start word at the retarget.
       Seen on ec35ebd.
     - medium
     - An idle reader's start word takes the macro while no write is queued,
       and the frame sequencer holds a launch while the started reader lacks
       its word.
     - none in the bench; the second review's scratch simulation of arming
       offsets -6 to 3 showed no wrong chip on fe27caf
   * - P8
     - Three starts with a new ``START_WORD`` within one run before the first
       frame: the third start's read waited for the run's end and the first
       five frames took the second word's chips. The free cycle after the run
       served that read, so two writes stayed queued into the next run, and
       the first word change waited about 110 cycles for its read. Seen on
       ec35ebd.
     - low
     - The frame sequencer holds a launch while the started reader lacks its
       word, so no frame takes a word from before.
     - none in the bench; scratch simulation, no wrong chip on fe27caf
   * - P9
     - With three to six such starts within one run before the first frame,
       the hold of P8's fix kept the first frame back 195 to 435 cycles, up to
       12 chips waited, and ``BACKLOG`` was set. With chips 2.5% fast the
       backlog of 8 chips did not drain. The specification stated no delay.
       Seen on fe27caf.
     - low
     - None in the design: a start before the first frame whose word a run has
       kept from the reader needs the macro, which the queue cannot give while
       the port writes. The specification states the wait, which ends at the
       first cycle without a port write, so within 512 cycles and under the
       limit of 18 waiting chips.
     - none in the bench; scratch simulation

The second review also found that at a normal start the hold delayed the first
pilot frame's launch by one or two cycles in 16 of 546 swept cases, where a
read of the previous start word was in flight at the start, which the
specification now states. It found sound the queue's bound and write order,
in a bounded check to 30 clk_core cycles with every input free, and two checks
that a launch never meets a missing or stale word and that a missing word
loads within six cycles when no write is made. In 16 random runs with write
runs of up to 512 cycles and one to three free cycles between them, no launch
of 633,900 was delayed and no chip was wrong. A write sampled before
``rst_core_n`` fell was made at each of six phases with two writes queued.
Not done in the reviews: the unbounded proof (undecided after 30 minutes, so
not a pass), gate-level simulation, and the timing of the path from the code
buffer's address compares to the frame launch, which the layout run times.
