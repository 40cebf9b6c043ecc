diff --git a/model/ceq_model.py b/model/ceq_model.py
index 3cd9486..83d88bb 100644
--- a/model/ceq_model.py
+++ b/model/ceq_model.py
@@ -7,7 +7,7 @@ SYMBOL_CHIPS = 256
 SWAP_CHIP = 24
 RELOAD_FRAMES = 3
 WEIGHT_MAX = 8191
-REVISION = 0x02
+REVISION = 0x03
 ID_VALUE = 0x0CE00000 | (REVISION << 8) | TAPS
 COUNT_MAX = 0xFFFF
 
@@ -34,6 +34,7 @@ STATUS_INIT_BUSY = 1 << 4
 STATUS_PASS_BUSY = 1 << 5
 STATUS_PILOT_ON = 1 << 6
 STATUS_SWAP_LATE = 1 << 7
+STATUS_CLIP_SEEN0 = 1 << 8
 
 # event word: kind [127:124], a [123:96], b [95:64], c [63:32], d [31:0]
 #   1 sample: a[0] carrier, a[1] discard, b smp_ant1, c smp_ant0
@@ -41,12 +42,13 @@ STATUS_SWAP_LATE = 1 << 7
 #   3 register read: a address, b expected value, c compare mask
 #   4 code write: a[7:0] word, a[8] carrier, a[27:12] delay in clk_core cycles, b data
 #   5 reset: a[0] rst_core_n, a[1] rst_smp_n, a[2] rst_cfg_n, b low time in ns,
-#     c[0] release timed to clk_cfg and first access after it measured (rst_cfg_n alone)
+#     c[0] release timed to clk_cfg and first access after it measured (rst_cfg_n alone),
+#     c[1] an entry offered through the reset and the next entries played from the release on
 #   6 pace: a clk_smp cycles per sample entry
 #   7 gap: a clk_smp cycles without entries
 #   8 drain
 #   9 figure window: a[0] open
-#   10 ready pattern: a cycles low, b cycles high
+#   10 ready pattern: a cycles low, b cycles high, c[0] strict (the pattern cannot fill the output FIFO)
 #   11 test levels: a[0] test_mode, a[1] scan_en, changed once the access queues are empty
 #   12 repeat: the b sample events before this one are played a more times
 #   15 end
@@ -156,6 +158,11 @@ def clip_count_next(count, clear, clipped):
     return count
 
 
+def clip_seen_next(seen, clear, clipped):
+    # a counted chip in the cycle of a clearing write leaves the bit set
+    return clipped or (seen and not clear)
+
+
 def wrap(value, bits):
     half = 1 << (bits - 1)
     return ((value + half) % (2 * half)) - half
@@ -342,6 +349,9 @@ class Model:
         self.pilot_start_chip = None
         self.clip_counts = [0] * 4
         self.clip_known = [True] * 4
+        self.clip_seen = [False] * 4
+        self.seen_known = [True] * 4
+        self.seen_chip = [None] * 4
         self.settled = True
 
     # event loop
@@ -525,9 +535,13 @@ class Model:
                 clipped = output_clipped(*acc, settings.out_scale)
             outputs.append((chip_i, chip_q))
             self.clip_counts[cs] = clip_count_next(self.clip_counts[cs], False, clipped)
+            self.clip_seen[cs] = clip_seen_next(self.clip_seen[cs], False, clipped)
+            if clipped and self.seen_chip[cs] is None:
+                self.seen_chip[cs] = chip
             if free:
                 # test mode leaves these chips unpredicted, and with them the counts
                 self.clip_known[cs] = False
+                self.seen_known[cs] = False
                 self.expect.append(expect_chip(cs, 0, 0) | EXPECT_FREE)
             else:
                 self.expect.append(expect_chip(cs, chip_i, chip_q, clipped))
@@ -748,6 +762,12 @@ class Model:
                 self.seq_err = False
             if data & STATUS_OUT_DROP and not self.drops_possible:
                 self.out_drop_known = True
+            for cs in range(4):
+                if data & (STATUS_CLIP_SEEN0 << cs):
+                    # in traffic the clear lands among chips that the event order cannot place
+                    self.clip_seen[cs] = clip_seen_next(self.clip_seen[cs], True, False)
+                    self.seen_chip[cs] = None
+                    self.seen_known[cs] = self.settled
         elif address == REG_DROP_COUNT:
             if not self.drops_possible:
                 self.drop_known = True
@@ -807,6 +827,14 @@ class Model:
                 mask &= ~STATUS_PILOT_ON
         if self.pilot_start_chip is not None and 0 <= self.chip - self.pilot_start_chip < EDGE_MARGIN:
             mask &= ~STATUS_PILOT_ON
+        for cs in range(4):
+            bit = STATUS_CLIP_SEEN0 << cs
+            if self.clip_seen[cs]:
+                value |= bit
+            # in traffic a bit is known only once a chip that set it is well behind the read
+            behind = self.seen_chip[cs] is not None and self.chip - self.seen_chip[cs] >= EDGE_MARGIN
+            if not self.seen_known[cs] or not (self.settled or behind):
+                mask &= ~bit
         return value, mask
 
     def _read(self, address):
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 6a34894..c1f82db 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -142,6 +142,16 @@ class Case:
             self.chip += 1
             self.total_chips += 1
 
+    def part_chip(self, start, stop):
+        # entries start to stop - 1 of the next chip, which is counted once its last entry is given
+        for index in range(start, stop):
+            half, carrier = divmod(index, 2)
+            ant1, ant0 = self.link.entry(self.chip, carrier, half)
+            self.entry(carrier, ant1, ant0)
+        if stop == 4:
+            self.chip += 1
+            self.total_chips += 1
+
     def run_to(self, chip):
         if chip < self.chip:
             raise ValueError("%s: position %d already passed (%d)" % (self.name, chip, self.chip))
@@ -171,8 +181,10 @@ class Case:
             for carrier in range(2):
                 self.code(carrier, address, code[carrier][address])
 
-    def reset(self, core=False, smp=False, cfg=False, low_ns=100, timed=False):
-        self.add(cm.KIND_RESET, int(core) | (int(smp) << 1) | (int(cfg) << 2), low_ns, int(timed))
+    def reset(self, core=False, smp=False, cfg=False, low_ns=100, timed=False, offer=False):
+        # with offer the bench holds an entry on the sample port through the reset, and the next
+        # entries follow the release without a pause
+        self.add(cm.KIND_RESET, int(core) | (int(smp) << 1) | (int(cfg) << 2), low_ns, int(timed) | (int(offer) << 1))
         if core:
             self.chip = 0
 
@@ -188,8 +200,9 @@ class Case:
     def figure(self, on):
         self.add(cm.KIND_FIGURE, int(on))
 
-    def ready(self, low, high):
-        self.add(cm.KIND_READY, low, high)
+    def ready(self, low, high, strict=False):
+        # a strict pattern never fills the output FIFO, so the bench allows no dropped frame
+        self.add(cm.KIND_READY, low, high, int(strict))
 
     def repeat(self, chips, times):
         # the last `chips` chips of entries are played `times` more times
@@ -361,7 +374,9 @@ def case_adapt90():
              "reader moves to words 49, 53, 65 and 69, 400 carrier-0 writes on every other clk_core cycle "
              "(starting one cycle later at words 53 and 69) rewrite the 80 words from three ahead with their own "
              "contents, so the reader finds the port free only in alternate cycles for 20 chips, across two word "
-             "changes.")
+             "changes. Two chips before the reader moves to word 88, a burst of 320 carrier-1 writes, one a "
+             "cycle, rewrites words 89 to 168 with their own contents, so the code memory port of carrier 1 is "
+             "taken across that word change.")
     case = Case("adapt90", about)
     code = random_code(rng)
     start_word = 0x00
@@ -386,6 +401,7 @@ def case_adapt90():
     actions = [(position, "read", None) for position in reads]
     actions += [(cm.SYMBOL_CHIPS + 16 * word - 2, "burst", (word, phase))
                 for word, phase in ((49, 0), (53, 1), (65, 0), (69, 1))]
+    actions.append((cm.SYMBOL_CHIPS + 16 * 88 - 2, "carrier 1 burst", 88))
     actions.sort()
     for position, action, detail in actions:
         case.run_to(position)
@@ -393,6 +409,11 @@ def case_adapt90():
             case.read_errors()
             case.read(cm.REG_LAST_SWAP)
             continue
+        if action == "carrier 1 burst":
+            for index in range(320):
+                address = detail + 1 + index % 80
+                case.code(1, address, code[1][address])
+            continue
         word, phase = detail
         for index in range(400):
             address = word + 3 + index % 80
@@ -463,10 +484,14 @@ def case_smp_fast():
     rng = random.Random(404)
     about = ("Sample clock 1% fast (clk_smp period 16.114 ns against 16.276 ns), so the sample stream delivers a "
              "chip about every 39.6 clk_core cycles and the sequencer must start frames one cycle early. Four "
-             "symbols with adaptation on; BACKLOG (STATUS bit 0) must read 0 after them. Then, still 1% fast, a "
+             "symbols with adaptation on; BACKLOG (STATUS bit 0) must read 0 after them. Carrier 1 receives zero "
+             "samples through symbol 3, so the pass after it finds zero tap energy on carrier 1, leaves its weights "
+             "as they are and still swaps on time. ADAPT_EN is 0 for symbol 4, whose pilot reader still runs, so "
+             "no pass follows it and LAST_SWAP keeps the swap after symbol 3. Then, still 1% fast, a "
              "burst of four chips offered back to back (pace 1) in symbol 5 puts three complete chips behind the "
              "running frame; BACKLOG must read 1 afterwards, clear by W1C and read 0 while traffic runs at the "
-             "normal rate and at the end. Every chip is checked.")
+             "normal rate and at the end. A write of 0 to PILOT_EN in symbol 5 stops the reader, and CONTROL "
+             "and STATUS read it back as stopped. Every chip is checked.")
     case = Case("smp_fast", about)
     case.notes.append("run with +smp_period_ns=16.114")
     code = random_code(rng)
@@ -474,10 +499,15 @@ def case_smp_fast():
     chips = 6 * cm.SYMBOL_CHIPS
     plan = PilotPlan(code, [(0, 1, start_word)])
     case.link = Link(rng, chips, plan, random_paths(rng), align=(2, 2, 3, 3))
+    for half in range(2 * (3 * cm.SYMBOL_CHIPS - 24), 2 * 4 * cm.SYMBOL_CHIPS):
+        for ring in (2, 3):
+            case.link.set_sample(ring, half, (0, 0))
     warm_start(case, code, 1, start_word, 5, windows=(2, 2, 3, 3))
     case.run_to(100)
     case.write(cm.REG_CONTROL, control(adapt=1, pilot=1))
     symbol_reads(case, (1, 2))
+    case.run_to(3 * cm.SYMBOL_CHIPS + 120)
+    case.write(cm.REG_CONTROL, control(adapt=0, pilot=1))
     case.run_to(4 * cm.SYMBOL_CHIPS)
     case.drain()
     case.read(cm.REG_STATUS, value=0, mask=cm.STATUS_BACKLOG)
@@ -497,6 +527,10 @@ def case_smp_fast():
     case.run_to(burst + 40)
     case.read(cm.REG_STATUS, value=0, mask=cm.STATUS_BACKLOG)
     symbol_reads(case, (4,), offset=100)
+    case.write(cm.REG_CONTROL, control(adapt=0, pilot=0))
+    case.read(cm.REG_CONTROL)
+    case.run_to(5 * cm.SYMBOL_CHIPS + 140)
+    case.read(cm.REG_STATUS, value=0, mask=cm.STATUS_BACKLOG)
     case.run_to(chips)
     case.drain()
     case.read(cm.REG_STATUS, value=0, mask=cm.STATUS_BACKLOG)
@@ -565,7 +599,8 @@ def case_wacc(settings=None):
     rng = random.Random(606)
     about = ("Indirect weight access. Ring (1,1) carries zero samples, so weights on that line cannot change a "
              "chip whenever they land. During the pass after symbol 1 a write and a read of a zero-line weight, "
-             "and a write of -8192 - 8192j (clamped to -8191 - 8191j) and its read, are held off until the swap. "
+             "a write of -8192 - 8192j (clamped to -8191 - 8191j) and its read, and a write and a read of a "
+             "zero-line weight in the low half of bank 0 (tap 1, index 161) are held off until the swap. "
              "After each swap the pass result of a live weight and the zero-line weights are read back. Then "
              "rst_core_n in mid-traffic, followed before the first sample by a write of tap 31 on line (0,0), "
              "which first meets a nonzero sample in frame 16, and reads of it and of a default weight. After "
@@ -586,6 +621,7 @@ def case_wacc(settings=None):
     case.write(cm.REG_CONTROL, control(adapt=1, pilot=1))
     zero_a = cm.weight_index(2, 1, 5)
     zero_b = cm.weight_index(3, 1, 22)
+    zero_c = cm.weight_index(2, 1, 1)
     live = cm.weight_index(0, 0, 16)
     case.run_to(2 * cm.SYMBOL_CHIPS + 12)
     case.write(cm.REG_WADDR, zero_a)
@@ -594,11 +630,14 @@ def case_wacc(settings=None):
     case.write(cm.REG_WADDR, zero_b)
     case.write(cm.REG_WDATA, weight_word(-8192, -8192))
     case.read(cm.REG_WDATA)
+    case.write(cm.REG_WADDR, zero_c)
+    case.write(cm.REG_WDATA, weight_word(-1500, 700))
+    case.read(cm.REG_WDATA)
     for symbol in (1, 2):
         case.run_to(cm.SYMBOL_CHIPS * (symbol + 1) + 80)
         case.read_errors()
         case.read(cm.REG_LAST_SWAP)
-        for index in (live, zero_a, zero_b):
+        for index in (live, zero_a, zero_b, zero_c):
             case.write(cm.REG_WADDR, index)
             case.read(cm.REG_WDATA)
     case.run_to(first)
@@ -650,7 +689,9 @@ def case_backpressure():
     about = ("Output back-pressure: chip_ready low 250 and high 60 clk_core cycles, repeating, from chip 100 to "
              "chip 600, which overflows the 16-entry output FIFO. The bench checks whole-frame drops, tag order "
              "and DROP_COUNT. Adaptation stays on, since despreading uses every computed chip. After a drain "
-             "DROP_COUNT and OUT_DROP are cleared and read 0. From chip 848 chip_ready is low 1000 and high 40 "
+             "DROP_COUNT and OUT_DROP are cleared and read 0. From chip 710 to 820 chip_ready is low 90 and high "
+             "30 cycles, repeating, which keeps at most about 9 chips in the output FIFO when a frame arrives, so "
+             "every frame must be admitted and DROP_COUNT and OUT_DROP read 0 after it. From chip 848 chip_ready is low 1000 and high 40 "
              "cycles, so nearly every frame is dropped, while %d reads and as many clears of DROP_COUNT, "
              "alternating, each after two chips and a gap of 0 to 15 clk_smp cycles, repeated at %d phases of "
              "the entries against clk_cfg, move across the cycles of a frame and meet dropped frames. A drain, "
@@ -678,6 +719,15 @@ def case_backpressure():
     case.write(cm.REG_STATUS, cm.STATUS_OUT_DROP)
     case.read(cm.REG_DROP_COUNT)
     case.read(cm.REG_STATUS)
+
+    # back-pressure that leaves room for every frame
+    case.run_to(710)
+    case.ready(90, 30, strict=True)
+    case.run_to(820)
+    case.ready(0, 0)
+    case.drain()
+    case.read(cm.REG_DROP_COUNT, value=0, mask=0xFFFF)
+    case.read(cm.REG_STATUS, value=0, mask=cm.STATUS_OUT_DROP)
     symbol_reads(case, (2,))
 
     # clears and reads against dropped frames
@@ -834,6 +884,11 @@ CLIP_BOUNDARY = (((1022, 0), False), ((1023, 0), True), ((0, 1023), True), ((-10
 
 RATE_CHIPS = 430
 CLIP_SWEEP_STEPS = 512
+SEEN_SWEEP_STEPS = 320
+SEEN_SWEEP_GAPS = 20
+SEEN_READ_STEPS = 256
+SEEN_ALL = 0xF * cm.STATUS_CLIP_SEEN0
+SINGLE_CHIPS = 40
 
 
 def case_clip_count():
@@ -852,14 +907,33 @@ def case_clip_count():
              "every ring gives in every frame from then on; each clear is followed by a read of its count. A second "
              "sweep of %d reads, one count in turn, each after two chips and a gap of 0 to 15 clk_smp cycles with "
              "the register port idle, moves the reads across the cycles of a frame in the same way, so that reads "
-             "meet saturated chips of every carrier-stream. rst_core_n alone in mid-count, with the four counts "
-             "read in the first cycle after it, and counting from 0 afterwards." % CLIP_SWEEP_STEPS)
+             "meet saturated chips of every carrier-stream. A sweep of %d clears of all four CLIP_SEEN bits (data "
+             "0xF00 or all ones), each followed by a STATUS read, after two chips and a gap of 0 to 19 clk_smp "
+             "cycles, repeated at eight phases against clk_cfg, moves the clears across the cycles of a "
+             "frame. A second sweep of %d such pairs, each issued before the last entry of a chip and followed "
+             "by a gap of 0 to 15 clk_smp cycles and that entry, moves the reads across the sets of that chip. "
+             "Both sweeps give an entry every 5 clk_smp cycles, so frames are 50 clk_core cycles apart and a "
+             "read that meets a set follows a clear made after the chip before it, which leaves the bit 0 "
+             "before that edge. After a drain, W1C of one bit, of two and of none, with clears of the counts between them, so "
+             "that STATUS and the counts are seen to leave each other alone. Then each carrier-stream alone "
+             "saturates for 24 frames while the other rings sit on the bound, with STATUS read in traffic, its "
+             "own bit cleared in traffic, and STATUS and the counts read after a drain. rst_core_n alone in "
+             "mid-count, with STATUS and the four counts read in the first cycle after it, and counting from 0 "
+             "afterwards." % (CLIP_SWEEP_STEPS, SEEN_SWEEP_STEPS, SEEN_READ_STEPS))
     case = Case("clip_count", about)
     code = random_code(rng)
     plan = PilotPlan(code, [(0, 1, 0)])
     chips = 2100 + 2 * CLIP_SWEEP_STEPS + 20
     case.link = rate_link(rng, chips, plan, (1.45, 0.95, 0.8, 0.6))
 
+    # the chips after the count sweeps set every ring's centre sample, which alone reaches the
+    # output under the default weights, so the link is lengthened without drawing more
+    sweeps_end = 620 + 2 * (512 + CLIP_SWEEP_STEPS)
+    single_start = sweeps_end + 2 * SEEN_SWEEP_STEPS + 2 * SEEN_READ_STEPS + 24
+    end = single_start + 4 * SINGLE_CHIPS + 40
+    for ring in range(4):
+        case.link.rx[ring // 2][ring % 2].extend([(0, 0)] * 2 * (end - chips))
+
     # reload and boundary samples
     for chip in range(500, 530):
         for ring in range(4):
@@ -868,10 +942,21 @@ def case_clip_count():
         for ring in range(4):
             value, _ = CLIP_BOUNDARY[(chip + 3 * ring) % len(CLIP_BOUNDARY)]
             set_centre(case.link, ring, chip, value)
-    for chip in range(620, chips):
-        for ring, value in enumerate(((-1400, 300), (200, 1300), (-1100, -1100), (1100, -30))):
+    saturating = ((-1400, 300), (200, 1300), (-1100, -1100), (1100, -30))
+    for chip in range(620, end):
+        for ring, value in enumerate(saturating):
             set_centre(case.link, ring, chip, value)
 
+    # frames of one carrier-stream's saturation, placed by frame since ring 0 has window 2
+    windows = (2, 0, 0, 0)
+    for frame in range(single_start, single_start + 4 * SINGLE_CHIPS):
+        phase, offset = divmod(frame - single_start, SINGLE_CHIPS)
+        for ring in range(4):
+            value = (1022, -1025) if ring % 2 else (-1025, 1022)
+            if ring == phase and 9 <= offset < 33:
+                value = saturating[ring]
+            set_centre(case.link, ring, frame - 9 - windows[ring], value)
+
     # rates, reads while counting
     case.write(cm.REG_CONTROL, control(out_scale=3))
     case.read_counts()
@@ -921,23 +1006,93 @@ def case_clip_count():
         case.read(cm.REG_CLIP_COUNT0 + cs)
     # reads against saturated chips
     access_sweep(case, [("read", cm.REG_CLIP_COUNT0 + cs) for cs in range(4)], CLIP_SWEEP_STEPS)
-    case.run_to(chips - 40)
+
+    # CLIP_SEEN clears and reads against saturated chips
+    # Entries every 5 clk_smp cycles give a frame every 50 clk_core cycles, longer than the 40 from
+    # one access to the next, so that a read meeting a set always follows a clear that came after
+    # the chip before it, and the read must return the bit as 0.
+    case.pace(5)
+    for step in range(SEEN_SWEEP_STEPS):
+        if step and step % SEEN_SWEEP_GAPS == 0:
+            case.gap(1)
+        case.chips(2)
+        case.gap(step % SEEN_SWEEP_GAPS)
+        case.write(cm.REG_STATUS, SEEN_ALL if step % 2 == 0 else cm.FULL)
+        case.read(cm.REG_STATUS)
+
+    # A chip's sets come within 50 clk_core cycles of its last entry, so the access pair above finds
+    # the next chip's entries not yet given when its read executes. Here the pair is issued before
+    # the last entry of a chip, which follows after a gap of 0 to 15 clk_smp cycles, so that the read
+    # moves across that chip's sets while the clear stays behind those of the chip before.
+    for step in range(SEEN_READ_STEPS):
+        if step and step % 16 == 0:
+            case.gap(1)
+        case.chips(1)
+        case.part_chip(0, 3)
+        case.write(cm.REG_STATUS, SEEN_ALL)
+        case.read(cm.REG_STATUS)
+        case.gap(step % 16)
+        case.part_chip(3, 4)
+    case.pace(4)
     case.drain()
+    case.read(cm.REG_STATUS)
     case.read_counts()
 
+    # W1C of single bits, kept apart from the counts
+    case.write(cm.REG_STATUS, SEEN_ALL)
+    case.clear_counts()
+    case.read(cm.REG_STATUS)
+    case.read_counts()
+    case.chips(24)
+    case.drain()
+    case.read(cm.REG_STATUS)
+    case.read_counts()
+    case.write(cm.REG_STATUS, cm.STATUS_CLIP_SEEN0)
+    case.read(cm.REG_STATUS)
+    case.read_counts()
+    case.write(cm.REG_STATUS, cm.FULL & ~SEEN_ALL)
+    case.read(cm.REG_STATUS)
+    case.write(cm.REG_STATUS, 0xA00)
+    case.read(cm.REG_STATUS)
+    case.clear_counts(data=SEEN_ALL)
+    case.read(cm.REG_STATUS)
+    case.read_counts()
+    case.write(cm.REG_STATUS, 0x400)
+    case.read(cm.REG_STATUS)
+
+    # one carrier-stream saturating at a time, the others on the bound
+    for ring in range(4):
+        start = case.chip
+        case.run_to(start + 12)
+        case.read(cm.REG_STATUS)
+        case.write(cm.REG_STATUS, cm.STATUS_CLIP_SEEN0 << ring)
+        case.run_to(start + 28)
+        case.read(cm.REG_STATUS)
+        case.run_to(start + SINGLE_CHIPS)
+        case.drain()
+        case.read(cm.REG_STATUS)
+        case.read_counts()
+        case.write(cm.REG_STATUS, SEEN_ALL)
+        case.read(cm.REG_STATUS)
+
     # rst_core_n in mid-count
-    case.run_to(chips)
+    case.run_to(end - 20)
+    case.read(cm.REG_STATUS)
+    case.run_to(end)
     case.partial(2, rng)
     case.reset(core=True)
+    case.read(cm.REG_STATUS)
     case.read_counts()
     case.read(cm.REG_ID)
     case.link = rate_link(rng, 300, plan, (1.2, 1.0, 0.9, 0.7))
     case.write(cm.REG_CONTROL, control(out_scale=3))
     case.run_to(150)
     case.read_counts()
+    case.read(cm.REG_STATUS)
     case.run_to(300)
     case.drain()
     case.read_counts()
+    case.read(cm.REG_STATUS)
     case.end()
     return case
 
@@ -967,7 +1122,8 @@ def case_clip_saturate():
     about = ("Counts held at 0xFFFF. OUT_SCALE 0 and the same entries for every chip, so carrier-streams 0, 1 and 2 "
              "saturate in every frame from chip 9 on and carrier-stream 3 never does. The counts are read exactly at "
              "0xFFFE, at 0xFFFF, one chip later and after 16 more, with reads while the counts stand at 0xFFFF in "
-             "traffic; a clear then gives 0 and one more chip 1. The long stretch is one chip of entries repeated, "
+             "traffic; a clear then gives 0 and one more chip 1. CLIP_SEEN is cleared while the counts stand at "
+             "0xFFFF, and the next chip sets it again for carrier-streams 0, 1 and 2. The long stretch is one chip of entries repeated, "
              "and the run is left out of the sign-off bench for its length.")
     case = Case("clip_saturate", about)
     values = ((1200, -900), (-700, 1500), (40, -1900), (3, -4))
@@ -985,9 +1141,12 @@ def case_clip_saturate():
     case.chips(1)
     case.drain()
     case.read_counts()
+    case.write(cm.REG_STATUS, SEEN_ALL)
+    case.read(cm.REG_STATUS)
     case.chips(1)
     case.drain()
     case.read_counts()
+    case.read(cm.REG_STATUS)
     case.chips(16)
     case.read_counts()
     case.chips(1)
@@ -1012,7 +1171,13 @@ def case_reset_core():
              "accesses (reset values of ID, CONTROL, WINDOW0, STATUS, CHIP_COUNT, and a PILOT_START write and "
              "read). The model restarts at chip 0 with the default weight set and reset register values from "
              "the first accepted sample. The first run has non-default OUT_SCALE and windows and a pass after "
-             "symbol 1, so a missed reset shows in the chips.")
+             "symbol 1, so a missed reset shows in the chips. Before the last run the windows are set to 5, 3, "
+             "9 and 6, so its first frames read ring words that still hold samples from before the resets and "
+             "must take them as zero. A fourth rst_core_n follows it with an entry held on the sample port "
+             "through the reset and up to the first clk_smp edge after the release, and a discarded entry at "
+             "the second edge, which must all be dropped. From the third edge four chips and two discarded "
+             "entries come at one entry a clk_smp cycle, while the default-set initialization holds the FIFO "
+             "read side, so the FIFO fills with the four chips and drops the two entries, which sets SMP_OVF.")
     case = Case("reset_core", about)
     code = random_code(rng)
     start_word = 0x00
@@ -1041,10 +1206,25 @@ def case_reset_core():
         case.read(cm.REG_STATUS, value=0, mask=cm.STATUS_BACKLOG)
         case.read(cm.REG_CHIP_COUNT)
         case.read(cm.REG_CONTROL)
+    for ring, window in enumerate((5, 3, 9, 6)):
+        case.write(cm.REG_WINDOW0 + ring, window)
     case.link = Link(rng, 300, PilotPlan(code, [(0, 1, 0)]), random_paths(rng))
     case.run_to(50)
     case.write(cm.REG_CONTROL, control(out_scale=4))
     case.run_to(300)
+
+    # entries through a reset and a FIFO overflow during the initialization
+    case.reset(core=True, offer=True)
+    case.link = Link(rng, 80, PilotPlan(code, [(0, 1, 0)]), random_paths(rng))
+    case.pace(1)
+    case.partial(1, rng)
+    case.chips(4)
+    case.partial(2, rng)
+    case.pace(4)
+    case.gap(40)
+    case.run_to(80)
+    case.drain()
+    case.read(cm.REG_STATUS, value=cm.STATUS_SMP_OVF, mask=cm.STATUS_SMP_OVF)
     case.end()
     return case
 
diff --git a/model/test_model.py b/model/test_model.py
index 1380c43..bd7a7dd 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -212,7 +212,7 @@ def test_register_reset_values():
 
     _, model = run_events(build)
     values = [value for value, _ in model.reads]
-    assert values == [0x0CE00220, 0x600, 0, 0xFFFFFF, 0, 0x4000, 0x40404040, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0]
+    assert values == [0x0CE00320, 0x600, 0, 0xFFFFFF, 0, 0x4000, 0x40404040, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0]
     assert all(mask == cm.FULL for _, mask in model.reads)
 
 
@@ -485,14 +485,14 @@ def count_reads(model, first=0):
     return [value for value, _ in model.reads[first:first + 4]]
 
 
-def test_id_holds_revision_2():
+def test_id_holds_revision_3():
     def build(case):
         case.read(cm.REG_ID)
         case.end()
 
     _, model = run_events(build)
-    assert model.reads[0] == (0x0CE00220, cm.FULL)
-    assert (model.reads[0][0] >> 8) & 0xFF == 0x02
+    assert model.reads[0] == (0x0CE00320, cm.FULL)
+    assert (model.reads[0][0] >> 8) & 0xFF == 0x03
 
 
 def test_saturation_is_judged_after_rounding():
@@ -608,8 +608,10 @@ def test_count_in_traffic_is_left_to_the_bench():
 
 
 def test_counts_hold_at_ffff():
-    model = gen.case_clip_saturate().build()
-    values = [value for value, _ in model.reads]
+    case = gen.case_clip_saturate()
+    model = case.build()
+    addresses = [address for kind, address, _, _, _ in map(cm.decode_event, case.events) if kind == cm.KIND_READ]
+    values = [value for address, (value, _) in zip(addresses, model.reads) if address != cm.REG_STATUS]
     assert values[0:4] == [0xFFFE, 0xFFFE, 0xFFFE, 0]
     assert values[4:24] == [0xFFFF, 0xFFFF, 0xFFFF, 0] * 5
     assert values[24:] == [0, 0, 0, 0, 1, 1, 1, 0]
@@ -646,3 +648,137 @@ def test_repeat_event_plays_the_block_again():
     assert case.total_chips == 212
     assert len(chips_of(model)) == 212
     assert count_reads(model) == [212 - 9, 0, 0, 0]
+
+
+# CLIP_SEEN
+
+SEEN_ALL = 0xF * cm.STATUS_CLIP_SEEN0
+
+
+def seen_reads(case, model):
+    # value and mask of bits [11:8] of every STATUS read
+    result = []
+    index = 0
+    for word in case.events:
+        kind, address, _, _, _ = cm.decode_event(word)
+        if kind != cm.KIND_READ:
+            continue
+        if address == cm.REG_STATUS:
+            value, mask = model.reads[index]
+            result.append((value & SEEN_ALL, mask & SEEN_ALL))
+        index += 1
+    return result
+
+
+def test_seen_step_rules():
+    assert cm.clip_seen_next(False, False, False) is False
+    assert cm.clip_seen_next(True, False, False) is True
+    assert cm.clip_seen_next(True, True, False) is False
+    assert cm.clip_seen_next(False, False, True) is True
+    assert cm.clip_seen_next(True, True, True) is True
+    assert cm.clip_seen_next(False, True, True) is True
+
+
+@pytest.mark.parametrize("ring", range(4))
+def test_seen_set_by_own_stream_only(ring):
+    # one ring saturates, the others sit exactly on the bound, which is not saturation
+    values = [(511, -512)] * 4
+    values[ring] = (600, -10)
+
+    def build(case):
+        case.link = ring_link(values)
+        case.write(cm.REG_CONTROL, gen.control(out_scale=4))
+        case.read(cm.REG_STATUS)
+        case.run_to(40)
+        case.drain()
+        case.read(cm.REG_STATUS)
+        case.read_counts()
+        case.end()
+
+    case, model = run_events(build)
+    assert seen_reads(case, model) == [(0, SEEN_ALL), (cm.STATUS_CLIP_SEEN0 << ring, SEEN_ALL)]
+    assert count_reads(model, 2) == [31 if cs == ring else 0 for cs in range(4)]
+
+
+def test_seen_w1c_leaves_counts_and_clears_on_reset():
+    values = ((600, 0), (600, 0), (600, 0), (600, 0))
+
+    def build(case):
+        case.link = ring_link(values)
+        case.write(cm.REG_CONTROL, gen.control(out_scale=4))
+        case.run_to(30)
+        case.drain()
+        case.read(cm.REG_STATUS)
+        case.write(cm.REG_STATUS, 0x500)
+        case.read(cm.REG_STATUS)
+        case.write(cm.REG_STATUS, cm.FULL & ~SEEN_ALL)
+        case.read(cm.REG_STATUS)
+        case.read_counts()
+        case.clear_counts()
+        case.read(cm.REG_STATUS)
+        case.run_to(60)
+        case.partial(1, gen.random.Random(1))
+        case.reset(core=True)
+        case.read(cm.REG_STATUS)
+        case.end()
+
+    case, model = run_events(build)
+    assert seen_reads(case, model) == [(SEEN_ALL, SEEN_ALL), (0xA00, SEEN_ALL), (0xA00, SEEN_ALL),
+                                       (0xA00, SEEN_ALL), (0, SEEN_ALL)]
+    assert count_reads(model, 3) == [21] * 4
+
+
+def test_seen_in_traffic_is_left_to_the_bench():
+    values = ((600, 0), (0, 0), (0, 0), (0, 0))
+
+    def build(case):
+        case.link = ring_link(values)
+        case.write(cm.REG_CONTROL, gen.control(out_scale=4))
+        case.run_to(10)
+        case.read(cm.REG_STATUS)
+        case.run_to(14)
+        case.read(cm.REG_STATUS)
+        case.run_to(30)
+        case.read(cm.REG_STATUS)
+        case.write(cm.REG_STATUS, SEEN_ALL)
+        case.run_to(50)
+        case.read(cm.REG_STATUS)
+        case.drain()
+        case.read(cm.REG_STATUS)
+        case.write(cm.REG_STATUS, SEEN_ALL)
+        case.read(cm.REG_STATUS)
+        case.end()
+
+    case, model = run_events(build)
+    bit = cm.STATUS_CLIP_SEEN0
+    # the first saturated chip is chip 9, so at chip 10 and 14 it may still be in flight, and the
+    # other three bits may already hold chips offered after the read; after the clear in traffic
+    # only a clear after a drain makes the bits known again
+    assert seen_reads(case, model) == [(bit, 0), (bit, 0), (bit, bit), (bit, 0), (bit, 0), (0, SEEN_ALL)]
+
+
+def test_seen_sets_while_the_count_holds_at_ffff():
+    values = ((600, 0), (0, 0), (600, 0), (0, 0))
+    case = gen.Case("unit", "")
+    case.link = ring_link(values)
+    case.write(cm.REG_CONTROL, gen.control(out_scale=4))
+    case.run_to(20)
+    case.drain()
+    case.write(cm.REG_STATUS, SEEN_ALL)
+    case.read(cm.REG_STATUS)
+    case.run_to(21)
+    case.drain()
+    case.read(cm.REG_STATUS)
+    case.read_counts()
+    case.end()
+    model = cm.Model()
+    model.clip_counts = [cm.COUNT_MAX] * 4
+    model.run(case.events)
+    assert seen_reads(case, model) == [(0, SEEN_ALL), (0x500, SEEN_ALL)]
+    assert count_reads(model, 2) == [cm.COUNT_MAX] * 4
+
+
+def test_saturate_case_sees_bits_at_ffff():
+    case = gen.case_clip_saturate()
+    model = case.build()
+    assert seen_reads(case, model) == [(0, SEEN_ALL), (0x700, SEEN_ALL)]
