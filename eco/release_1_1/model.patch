diff --git a/model/ceq_model.py b/model/ceq_model.py
index c36b6ef..3cd9486 100644
--- a/model/ceq_model.py
+++ b/model/ceq_model.py
@@ -7,7 +7,9 @@ SYMBOL_CHIPS = 256
 SWAP_CHIP = 24
 RELOAD_FRAMES = 3
 WEIGHT_MAX = 8191
-ID_VALUE = 0x0CE00100 + TAPS
+REVISION = 0x02
+ID_VALUE = 0x0CE00000 | (REVISION << 8) | TAPS
+COUNT_MAX = 0xFFFF
 
 REG_ID = 0x00
 REG_CONTROL = 0x01
@@ -22,6 +24,7 @@ REG_LAST_SWAP = 0x0C
 REG_WADDR = 0x0D
 REG_WDATA = 0x0E
 REG_ERROR0 = 0x10
+REG_CLIP_COUNT0 = 0x18
 
 STATUS_BACKLOG = 1 << 0
 STATUS_SMP_OVF = 1 << 1
@@ -45,9 +48,11 @@ STATUS_SWAP_LATE = 1 << 7
 #   9 figure window: a[0] open
 #   10 ready pattern: a cycles low, b cycles high
 #   11 test levels: a[0] test_mode, a[1] scan_en, changed once the access queues are empty
+#   12 repeat: the b sample events before this one are played a more times
 #   15 end
-# expected word: [31:28] 1 chip, 5 core reset marker, 15 end; a chip holds [27] not checked,
-# [25:24] tag, [19:10] i, [9:0] q
+# expected word: [31:28] 1 chip, 2 repeat, 5 core reset marker, 15 end; a chip holds [27] not checked,
+# [26] saturated, [25:24] tag, [19:10] i, [9:0] q; a repeat word [23:0] gives how many more times the
+# frame before it follows
 
 KIND_SAMPLE = 1
 KIND_WRITE = 2
@@ -60,12 +65,15 @@ KIND_DRAIN = 8
 KIND_FIGURE = 9
 KIND_READY = 10
 KIND_TEST = 11
+KIND_REPEAT = 12
 KIND_END = 15
 
 EXPECT_CHIP = 1
+EXPECT_REPEAT = 2
 EXPECT_RESET = 5
 EXPECT_END = 15
 EXPECT_FREE = 1 << 27
+EXPECT_CLIPPED = 1 << 26
 
 FULL = 0xFFFFFFFF
 
@@ -134,6 +142,20 @@ def output_chip(acc_r, acc_i, out_scale):
     return sat(rshr(acc_r, shift), -512, 511), sat(rshr(acc_i, shift), -512, 511)
 
 
+def output_clipped(acc_r, acc_i, out_scale):
+    shift = 8 + out_scale
+    return any(not -512 <= rshr(value, shift) <= 511 for value in (acc_r, acc_i))
+
+
+def clip_count_next(count, clear, clipped):
+    # a clear and a saturated chip in one cycle leave the chip counted
+    if clear:
+        count = 0
+    if clipped:
+        count = min(count + 1, COUNT_MAX)
+    return count
+
+
 def wrap(value, bits):
     half = 1 << (bits - 1)
     return ((value + half) % (2 * half)) - half
@@ -218,8 +240,30 @@ def decode_event(word):
             (word >> 32) & FULL, word & FULL)
 
 
-def expect_chip(tag, chip_i, chip_q):
-    return (EXPECT_CHIP << 28) | (tag << 24) | ((chip_i & 0x3FF) << 10) | (chip_q & 0x3FF)
+def expect_chip(tag, chip_i, chip_q, clipped=False):
+    return (EXPECT_CHIP << 28) | (int(clipped) << 26) | (tag << 24) | ((chip_i & 0x3FF) << 10) | (chip_q & 0x3FF)
+
+
+def compress_expect(words, shortest=256):
+    # runs of one frame repeated at least `shortest` times become the frame and a repeat word
+    result = []
+    index = 0
+    while index < len(words):
+        frame = words[index:index + 4]
+        if len(frame) < 4 or any(word >> 28 != EXPECT_CHIP for word in frame):
+            result.append(words[index])
+            index += 1
+            continue
+        copies = 1
+        while words[index + 4 * copies:index + 4 * copies + 4] == frame and copies <= 0xFFFFFF:
+            copies += 1
+        if copies >= shortest:
+            result.extend(frame)
+            result.append((EXPECT_REPEAT << 28) | (copies - 1))
+        else:
+            result.extend(words[index:index + 4 * copies])
+        index += 4 * copies
+    return result
 
 
 class Settings:
@@ -267,6 +311,7 @@ class Model:
         self.test_mode = False
         self.test_chips = []
         self.free_until = -1
+        self.settled = True
         self._core_reset()
 
     def _core_reset(self):
@@ -295,6 +340,9 @@ class Model:
         self.symbol = None
         self.accepted = False
         self.pilot_start_chip = None
+        self.clip_counts = [0] * 4
+        self.clip_known = [True] * 4
+        self.settled = True
 
     # event loop
 
@@ -303,8 +351,11 @@ class Model:
             kind, a, b, c, d = decode_event(word)
             if kind == KIND_SAMPLE:
                 self.quiet = False
+                self.settled = False
                 if not (a >> 1) & 1:
                     self._sample(a & 1, b & 0xFFFFFF, c & 0xFFFFFF)
+            elif kind == KIND_REPEAT:
+                self._repeat(words, self.event_index, a, b)
             elif kind == KIND_WRITE:
                 self._check_access_clearance(words, self.event_index)
                 if self._next_is_cfg_reset(words, self.event_index):
@@ -326,6 +377,7 @@ class Model:
                     raise ModelError("event %d: a timed release is for rst_cfg_n alone" % self.event_index)
             elif kind == KIND_DRAIN:
                 self.quiet = True
+                self.settled = True
                 if not self.ready_active:
                     self.drops_possible = False
             elif kind == KIND_READY:
@@ -346,6 +398,17 @@ class Model:
         self.expect.append(EXPECT_END << 28)
         return self
 
+    def _repeat(self, words, index, times, length):
+        block = words[index - length:index]
+        if length == 0 or len(block) != length or length % 4:
+            raise ModelError("event %d: a repeat needs whole chips of sample events before it" % index)
+        decoded = [decode_event(word) for word in block]
+        if any(kind != KIND_SAMPLE or (a >> 1) & 1 for kind, a, _, _, _ in decoded):
+            raise ModelError("event %d: a repeated block holds only sample events" % index)
+        for _ in range(times):
+            for _, a, b, c, _ in decoded:
+                self._sample(a & 1, b & 0xFFFFFF, c & 0xFFFFFF)
+
     def _next_is_cfg_reset(self, words, index):
         if index + 1 >= len(words):
             return False
@@ -367,7 +430,7 @@ class Model:
         chips = 0
         slot = self.slot
         for later in words[index + 1:]:
-            kind, a, _, _, _ = decode_event(later)
+            kind, a, b, _, _ = decode_event(later)
             if kind == KIND_SAMPLE and not (a >> 1) & 1:
                 slot += 1
                 if slot == 4:
@@ -375,6 +438,10 @@ class Model:
                     chips += 1
                 if chips >= ACCESS_CLEARANCE:
                     return
+            elif kind == KIND_REPEAT:
+                chips += a * b // 4
+                if chips >= ACCESS_CLEARANCE:
+                    return
             elif kind == KIND_RESET:
                 if a & 3:
                     raise ModelError("event %d: register access %d chips before a core or sample reset"
@@ -447,18 +514,23 @@ class Model:
         outputs = []
         free = chip <= self.free_until
         for cs in range(4):
+            clipped = False
             if reload:
                 chip_i, chip_q = 0, 0
             else:
                 sample_r, sample_i = lines[cs // 2]
                 weight_r, weight_i = self.weights[cs]
-                chip_i, chip_q = output_chip(*filter_sum(weight_r, weight_i, sample_r, sample_i),
-                                             settings.out_scale)
+                acc = filter_sum(weight_r, weight_i, sample_r, sample_i)
+                chip_i, chip_q = output_chip(*acc, settings.out_scale)
+                clipped = output_clipped(*acc, settings.out_scale)
             outputs.append((chip_i, chip_q))
+            self.clip_counts[cs] = clip_count_next(self.clip_counts[cs], False, clipped)
             if free:
+                # test mode leaves these chips unpredicted, and with them the counts
+                self.clip_known[cs] = False
                 self.expect.append(expect_chip(cs, 0, 0) | EXPECT_FREE)
             else:
-                self.expect.append(expect_chip(cs, chip_i, chip_q))
+                self.expect.append(expect_chip(cs, chip_i, chip_q, clipped))
 
         if swapped:
             for cs, index, value in self.queued_writes:
@@ -694,6 +766,11 @@ class Model:
             self.window_written = True
         elif address == REG_WADDR:
             self.waddr = data & 0xFF
+        elif REG_CLIP_COUNT0 <= address < REG_CLIP_COUNT0 + 4:
+            # in traffic the clear lands among chips that the event order cannot place
+            cs = address - REG_CLIP_COUNT0
+            self.clip_counts[cs] = clip_count_next(self.clip_counts[cs], True, False)
+            self.clip_known[cs] = self.settled
         elif address == REG_WDATA:
             self._pass_window_check("weight write")
             value = (sat(signed(data >> 14, 14), -WEIGHT_MAX, WEIGHT_MAX),
@@ -768,6 +845,11 @@ class Model:
                 weights = self.weights
             real, imag = weights[cs][0][index], weights[cs][1][index]
             return ((real & 0x3FFF) << 14) | (imag & 0x3FFF), FULL
+        if REG_CLIP_COUNT0 <= address < REG_CLIP_COUNT0 + 4:
+            cs = address - REG_CLIP_COUNT0
+            if self.settled and self.clip_known[cs]:
+                return self.clip_counts[cs], FULL
+            return self.clip_counts[cs], FULL & ~COUNT_MAX
         if REG_ERROR0 <= address < REG_ERROR0 + 8:
             self.read_log.append((self.epoch, self.chip, self.event_index))
             cs, part = (address - REG_ERROR0) // 2, (address - REG_ERROR0) % 2
diff --git a/model/gen_cases.py b/model/gen_cases.py
index f4a0b04..6a34894 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -191,6 +191,20 @@ class Case:
     def ready(self, low, high):
         self.add(cm.KIND_READY, low, high)
 
+    def repeat(self, chips, times):
+        # the last `chips` chips of entries are played `times` more times
+        self.add(cm.KIND_REPEAT, times, 4 * chips)
+        self.chip += chips * times
+        self.total_chips += chips * times
+
+    def clear_counts(self, carrier_streams=range(4), data=0):
+        for cs in carrier_streams:
+            self.write(cm.REG_CLIP_COUNT0 + cs, data)
+
+    def read_counts(self):
+        for cs in range(4):
+            self.read(cm.REG_CLIP_COUNT0 + cs)
+
     def test(self, test_mode, scan_en=False):
         self.add(cm.KIND_TEST, int(test_mode) | (int(scan_en) << 1))
 
@@ -244,13 +258,18 @@ def write_case(case):
             handle.write("%032x\n" % word)
     with open(os.path.join(folder, "expect.hex"), "w") as handle:
         handle.write("// %s\n" % HEADER)
-        for word in model.expect:
+        for word in cm.compress_expect(model.expect):
             handle.write("%08x\n" % word)
     chips = sum(1 for word in model.expect if word >> 28 == cm.EXPECT_CHIP)
     free = sum(1 for word in model.expect if word >> 28 == cm.EXPECT_CHIP and word & cm.EXPECT_FREE)
     if free:
         case.notes.append("%d expected chips are matched on the tag alone (test mode)" % free)
     resets = sum(1 for word in model.expect if word >> 28 == cm.EXPECT_RESET)
+    clipped = [sum(1 for word in model.expect if word >> 28 == cm.EXPECT_CHIP and word & cm.EXPECT_CLIPPED
+                   and (word >> 24) & 3 == cs) for cs in range(4)]
+    if any(clipped):
+        case.notes.append("saturated chips of carrier-streams 0 to 3: %s of %d each"
+                          % (", ".join(str(count) for count in clipped), chips // 4))
     with open(os.path.join(folder, "record.txt"), "w") as handle:
         handle.write("# %s\n" % HEADER)
         handle.write("case %s\n" % case.name)
@@ -444,52 +463,40 @@ def case_smp_fast():
     rng = random.Random(404)
     about = ("Sample clock 1% fast (clk_smp period 16.114 ns against 16.276 ns), so the sample stream delivers a "
              "chip about every 39.6 clk_core cycles and the sequencer must start frames one cycle early. Four "
-             "symbols with adaptation on; BACKLOG (STATUS bit 0) must read 0 at the end.")
+             "symbols with adaptation on; BACKLOG (STATUS bit 0) must read 0 after them. Then, still 1% fast, a "
+             "burst of four chips offered back to back (pace 1) in symbol 5 puts three complete chips behind the "
+             "running frame; BACKLOG must read 1 afterwards, clear by W1C and read 0 while traffic runs at the "
+             "normal rate and at the end. Every chip is checked.")
     case = Case("smp_fast", about)
     case.notes.append("run with +smp_period_ns=16.114")
     code = random_code(rng)
     start_word = 0x50
-    chips = 4 * cm.SYMBOL_CHIPS
+    chips = 6 * cm.SYMBOL_CHIPS
     plan = PilotPlan(code, [(0, 1, start_word)])
     case.link = Link(rng, chips, plan, random_paths(rng), align=(2, 2, 3, 3))
-    warm_start(case, code, 1, start_word, 3, windows=(2, 2, 3, 3))
+    warm_start(case, code, 1, start_word, 5, windows=(2, 2, 3, 3))
     case.run_to(100)
     case.write(cm.REG_CONTROL, control(adapt=1, pilot=1))
     symbol_reads(case, (1, 2))
-    case.run_to(chips)
+    case.run_to(4 * cm.SYMBOL_CHIPS)
     case.drain()
     case.read(cm.REG_STATUS, value=0, mask=cm.STATUS_BACKLOG)
-    case.end()
-    return case
 
-
-def case_backlog():
-    rng = random.Random(505)
-    about = ("A burst of four chips offered back to back (pace 1) in symbol 1 puts three complete chips behind "
-             "the running frame; BACKLOG must read 1 afterwards, clear by W1C and read 0 while traffic runs at "
-             "the normal rate. Every chip is still checked, with adaptation on.")
-    case = Case("backlog", about)
-    code = random_code(rng)
-    start_word = 0x08
-    chips = 3 * cm.SYMBOL_CHIPS
-    plan = PilotPlan(code, [(0, 1, start_word)])
-    case.link = Link(rng, chips, plan, random_paths(rng))
-    warm_start(case, code, 1, start_word, 2)
-    case.run_to(100)
-    case.write(cm.REG_CONTROL, control(adapt=1, pilot=1))
-    case.run_to(300)
+    # forced backlog
+    burst = 5 * cm.SYMBOL_CHIPS + 44
+    case.run_to(burst)
     case.gap(24)
     case.pace(1)
     case.chips(4)
     case.gap(100)
     case.pace(4)
-    case.run_to(320)
+    case.run_to(burst + 20)
     case.read(cm.REG_STATUS, value=cm.STATUS_BACKLOG, mask=cm.STATUS_BACKLOG)
-    case.run_to(330)
+    case.run_to(burst + 30)
     case.write(cm.REG_STATUS, cm.STATUS_BACKLOG)
-    case.run_to(340)
+    case.run_to(burst + 40)
     case.read(cm.REG_STATUS, value=0, mask=cm.STATUS_BACKLOG)
-    symbol_reads(case, (1,))
+    symbol_reads(case, (4,), offset=100)
     case.run_to(chips)
     case.drain()
     case.read(cm.REG_STATUS, value=0, mask=cm.STATUS_BACKLOG)
@@ -620,19 +627,41 @@ def case_wacc(settings=None):
     return case
 
 
+def access_sweep(case, accesses, steps):
+    # each access finds the register port idle, after two chips and a gap of 0 to 15 clk_smp cycles,
+    # with one more clk_smp cycle before each full sweep, so that it lands on every cycle of a frame
+    for step in range(steps):
+        if step and step % (16 * len(accesses)) == 0:
+            case.gap(1)
+        case.chips(2)
+        case.gap(step // len(accesses) % 16)
+        kind, address = accesses[step % len(accesses)]
+        if kind == "clear":
+            case.write(address, step)
+        else:
+            case.read(address)
+
+
+DROP_SWEEP_STEPS = 384
+
+
 def case_backpressure():
     rng = random.Random(707)
     about = ("Output back-pressure: chip_ready low 250 and high 60 clk_core cycles, repeating, from chip 100 to "
              "chip 600, which overflows the 16-entry output FIFO. The bench checks whole-frame drops, tag order "
              "and DROP_COUNT. Adaptation stays on, since despreading uses every computed chip. After a drain "
-             "DROP_COUNT and OUT_DROP are cleared and read 0.")
+             "DROP_COUNT and OUT_DROP are cleared and read 0. From chip 848 chip_ready is low 1000 and high 40 "
+             "cycles, so nearly every frame is dropped, while %d reads and as many clears of DROP_COUNT, "
+             "alternating, each after two chips and a gap of 0 to 15 clk_smp cycles, repeated at %d phases of "
+             "the entries against clk_cfg, move across the cycles of a frame and meet dropped frames. A drain, "
+             "a read, a clear and a read of 0 end the run." % (DROP_SWEEP_STEPS // 2, DROP_SWEEP_STEPS // 32))
     case = Case("backpressure", about)
     code = random_code(rng)
     start_word = 0x60
-    chips = 3 * cm.SYMBOL_CHIPS + TRAILER_CHIPS
+    chips = 7 * cm.SYMBOL_CHIPS
     plan = PilotPlan(code, [(0, 1, start_word)])
     case.link = Link(rng, chips, plan, random_paths(rng))
-    warm_start(case, code, 1, start_word, 3)
+    warm_start(case, code, 1, start_word, 7)
     case.run_to(100)
     case.write(cm.REG_CONTROL, control(adapt=1, pilot=1))
     case.ready(250, 60)
@@ -650,6 +679,16 @@ def case_backpressure():
     case.read(cm.REG_DROP_COUNT)
     case.read(cm.REG_STATUS)
     symbol_reads(case, (2,))
+
+    # clears and reads against dropped frames
+    case.ready(1000, 40)
+    access_sweep(case, [("read", cm.REG_DROP_COUNT), ("clear", cm.REG_DROP_COUNT)], DROP_SWEEP_STEPS)
+    case.ready(0, 0)
+    case.run_to(chips - 80)
+    case.drain()
+    case.read(cm.REG_DROP_COUNT)
+    case.write(cm.REG_DROP_COUNT, 0)
+    case.read(cm.REG_DROP_COUNT)
     case.run_to(chips)
     case.end()
     return case
@@ -713,14 +752,15 @@ def case_regs():
     chips = 3 * cm.SYMBOL_CHIPS + TRAILER_CHIPS
     plan = PilotPlan(code, [(0, 1, start_word)])
     case.link = Link(rng, chips, plan, random_paths(rng), align=(0, 3, 0, 2))
-    unknown = (0x0F, 0x18, 0x1F, 0x20, 0x7F, 0x100, 0x8000, 0xFFFF)
-    registers = list(range(0x00, 0x0F)) + list(range(0x10, 0x18)) + list(unknown)
+    unknown = (0x0F, 0x1C, 0x1F, 0x20, 0x7F, 0x100, 0x118, 0x8000, 0x8018, 0xFFFF)
+    registers = list(range(0x00, 0x0F)) + list(range(0x10, 0x1C)) + list(unknown)
     for address in registers:
         if address == cm.REG_STATUS:
             case.read(address, value=0, mask=cm.STATUS_BACKLOG)
         else:
             case.read(address)
-    for address in (cm.REG_ID, cm.REG_CHIP_COUNT, cm.REG_LAST_SWAP, cm.REG_ERROR0, cm.REG_ERROR0 + 7) + unknown:
+    for address in (cm.REG_ID, cm.REG_CHIP_COUNT, cm.REG_LAST_SWAP, cm.REG_ERROR0, cm.REG_ERROR0 + 7,
+                    cm.REG_CLIP_COUNT0, cm.REG_CLIP_COUNT0 + 3) + unknown:
         case.write(address, 0xFFFFFFFF)
         case.read(address)
     case.write(cm.REG_CONTROL, 0xFFFFFFFD)
@@ -769,6 +809,198 @@ def case_regs():
     case.drain()
     for address in (cm.REG_CHIP_COUNT, cm.REG_DROP_COUNT, cm.REG_STATUS, cm.REG_CONTROL):
         case.read(address)
+    case.read_counts()
+    case.end()
+    return case
+
+
+def rate_link(rng, chips, plan, magnitudes):
+    # ring (c, a) carries stream a of carrier c alone, so with the default weights carrier-stream
+    # 2c + s is the centre tap of ring (c, s) and its saturation rate follows the ring's gain
+    gains = [[[0j, 0j], [0j, 0j]] for _ in range(2)]
+    for ring, magnitude in enumerate(magnitudes):
+        gains[ring // 2][ring % 2][ring % 2] = magnitude * complex(math.cos(0.3 * ring + 0.2), math.sin(0.3 * ring + 0.2))
+    return Link(rng, chips, plan, [(0, gains)], data_amp=96, noise=30.0, pulse=((0, 1.0),))
+
+
+def set_centre(link, ring, chip, value):
+    # the odd sample of chip n is the centre tap of frame n + 9 + W
+    link.set_sample(ring, 2 * chip + 1, value)
+
+
+CLIP_BOUNDARY = (((1022, 0), False), ((1023, 0), True), ((0, 1023), True), ((-1025, 0), False),
+                 ((-1026, 0), True), ((0, -1026), True), ((1023, -1026), True), ((-1025, 1022), False))
+
+
+RATE_CHIPS = 430
+CLIP_SWEEP_STEPS = 512
+
+
+def case_clip_count():
+    rng = random.Random(1313)
+    about = ("Saturation counts. Adaptation is off, so each carrier-stream 2c + s is the centre tap of ring (c, s) "
+             "under the default weights. Symbol 0 and 1: OUT_SCALE 3 and ring gains 1.45, 0.95, 0.8 and 0.6 give "
+             "each carrier-stream its own saturation rate; the four counts are read every 8 to 32 chips while they "
+             "run, across the carry from 0x00FF to 0x0100 of the fastest, then exactly after a drain, and after writes "
+             "and reads of the unlisted addresses 0x1C, 0x118 and 0x8018. Clears of one count with data 0 and with all ones. "
+             "chip_ready low 250 and high 60 cycles from chip 440 to 490 drops frames, whose chips still count. "
+             "Symbol 2: OUT_SCALE 5 and WINDOW0 2, and the reload frames fall on saturating samples of every ring, "
+             "so they must not count; then rounded values at the bound (1022 and 1023, -1025 and -1026 on I and Q "
+             "and both) in every ring. A sweep of 512 clears in traffic, one carrier-stream in turn, each after "
+             "two chips and a gap of 0 to 15 clk_smp cycles, repeated at eight phases of the entries against "
+             "clk_cfg, moves the clear across the cycles of a frame, so that clears meet saturated chips, which "
+             "every ring gives in every frame from then on; each clear is followed by a read of its count. A second "
+             "sweep of %d reads, one count in turn, each after two chips and a gap of 0 to 15 clk_smp cycles with "
+             "the register port idle, moves the reads across the cycles of a frame in the same way, so that reads "
+             "meet saturated chips of every carrier-stream. rst_core_n alone in mid-count, with the four counts "
+             "read in the first cycle after it, and counting from 0 afterwards." % CLIP_SWEEP_STEPS)
+    case = Case("clip_count", about)
+    code = random_code(rng)
+    plan = PilotPlan(code, [(0, 1, 0)])
+    chips = 2100 + 2 * CLIP_SWEEP_STEPS + 20
+    case.link = rate_link(rng, chips, plan, (1.45, 0.95, 0.8, 0.6))
+
+    # reload and boundary samples
+    for chip in range(500, 530):
+        for ring in range(4):
+            set_centre(case.link, ring, chip, (1500, -1500))
+    for chip in range(530, 620):
+        for ring in range(4):
+            value, _ = CLIP_BOUNDARY[(chip + 3 * ring) % len(CLIP_BOUNDARY)]
+            set_centre(case.link, ring, chip, value)
+    for chip in range(620, chips):
+        for ring, value in enumerate(((-1400, 300), (200, 1300), (-1100, -1100), (1100, -30))):
+            set_centre(case.link, ring, chip, value)
+
+    # rates, reads while counting
+    case.write(cm.REG_CONTROL, control(out_scale=3))
+    case.read_counts()
+    positions = list(range(32, 360, 32)) + list(range(360, 425, 8))
+    for position in positions:
+        case.run_to(position)
+        case.read_counts()
+    case.run_to(RATE_CHIPS)
+    case.drain()
+    case.read_counts()
+    for address in (0x1C, 0x118, 0x8018):
+        case.write(address, cm.FULL)
+        case.read(address)
+    case.read_counts()
+    case.clear_counts((1,), 0)
+    case.read_counts()
+    case.clear_counts((2,), cm.FULL)
+    case.read_counts()
+
+    # drops
+    case.write(cm.REG_CONTROL, control(out_scale=5))
+    case.write(cm.REG_WINDOW0, 2)
+    case.run_to(440)
+    case.ready(250, 60)
+    case.run_to(470)
+    case.read_counts()
+    case.run_to(490)
+    case.ready(0, 0)
+    case.run_to(500)
+    case.drain()
+    case.read_counts()
+
+    # reload frames and the bound
+    case.run_to(620)
+    case.drain()
+    case.read_counts()
+
+    # clears against saturated chips
+    for step in range(512):
+        # one more clk_smp cycle before each full sweep moves the entries against clk_cfg
+        if step and step % 64 == 0:
+            case.gap(1)
+        case.chips(2)
+        case.gap(step // 4 % 16)
+        cs = step % 4
+        case.clear_counts((cs,), step)
+        case.read(cm.REG_CLIP_COUNT0 + cs)
+    # reads against saturated chips
+    access_sweep(case, [("read", cm.REG_CLIP_COUNT0 + cs) for cs in range(4)], CLIP_SWEEP_STEPS)
+    case.run_to(chips - 40)
+    case.drain()
+    case.read_counts()
+
+    # rst_core_n in mid-count
+    case.run_to(chips)
+    case.partial(2, rng)
+    case.reset(core=True)
+    case.read_counts()
+    case.read(cm.REG_ID)
+    case.link = rate_link(rng, 300, plan, (1.2, 1.0, 0.9, 0.7))
+    case.write(cm.REG_CONTROL, control(out_scale=3))
+    case.run_to(150)
+    case.read_counts()
+    case.run_to(300)
+    case.drain()
+    case.read_counts()
+    case.end()
+    return case
+
+
+def rate_counts(case):
+    # the reads of the four counts after the drain that ends the rate segment
+    model = case.build()
+    reads = []
+    index = 0
+    drained = False
+    for word in case.events:
+        kind, address, _, _, _ = cm.decode_event(word)
+        drained = drained or kind == cm.KIND_DRAIN
+        if kind == cm.KIND_READ:
+            value, mask = model.reads[index]
+            index += 1
+            if drained and cm.REG_CLIP_COUNT0 <= address < cm.REG_CLIP_COUNT0 + 4:
+                if mask != cm.FULL:
+                    raise cm.ModelError("clip_count: a count read after the first drain is not exact")
+                reads.append(value)
+                if len(reads) == 4:
+                    return reads
+    raise cm.ModelError("clip_count: no four count reads after the first drain")
+
+
+def case_clip_saturate():
+    about = ("Counts held at 0xFFFF. OUT_SCALE 0 and the same entries for every chip, so carrier-streams 0, 1 and 2 "
+             "saturate in every frame from chip 9 on and carrier-stream 3 never does. The counts are read exactly at "
+             "0xFFFE, at 0xFFFF, one chip later and after 16 more, with reads while the counts stand at 0xFFFF in "
+             "traffic; a clear then gives 0 and one more chip 1. The long stretch is one chip of entries repeated, "
+             "and the run is left out of the sign-off bench for its length.")
+    case = Case("clip_saturate", about)
+    values = ((1200, -900), (-700, 1500), (40, -1900), (3, -4))
+
+    class Steady:
+        def entry(self, chip, carrier, half):
+            return sample_word(values[2 * carrier + 1]), sample_word(values[2 * carrier])
+
+    case.link = Steady()
+    case.write(cm.REG_CONTROL, control(out_scale=0))
+    case.run_to(20)
+    case.repeat(1, 65534 - (20 - 9))
+    case.drain()
+    case.read_counts()
+    case.chips(1)
+    case.drain()
+    case.read_counts()
+    case.chips(1)
+    case.drain()
+    case.read_counts()
+    case.chips(16)
+    case.read_counts()
+    case.chips(1)
+    case.repeat(1, 100)
+    case.read_counts()
+    case.chips(20)
+    case.drain()
+    case.read_counts()
+    case.clear_counts()
+    case.read_counts()
+    case.chips(1)
+    case.drain()
+    case.read_counts()
     case.end()
     return case
 
@@ -914,8 +1146,9 @@ def case_reset_all():
     return case
 
 
-CASES = (case_workload, case_adapt90, case_pilot_lead, case_smp_fast, case_backlog, case_wacc,
-         case_backpressure, case_clip_window, case_regs, case_reset_core, case_reset_smp_cfg, case_reset_all)
+CASES = (case_workload, case_adapt90, case_pilot_lead, case_smp_fast, case_wacc, case_backpressure,
+         case_clip_window, case_regs, case_clip_count, case_reset_core, case_reset_smp_cfg, case_reset_all,
+         case_clip_saturate)
 
 
 def stale_code_difference():
@@ -935,6 +1168,9 @@ def main(names):
             if changed == 0:
                 raise cm.ModelError("pilot_lead: stale code leaves every chip unchanged")
             case.notes.append("with the minimum-lead writes left out, %d expected chips differ" % changed)
+        if name == "clip_count":
+            case.notes.append("saturated chips of carrier-streams 0 to 3 in the first %d chips at OUT_SCALE 3: %s"
+                              % (RATE_CHIPS, ", ".join(str(count) for count in rate_counts(case))))
         model = write_case(case)
         print("%-14s %6d chips %5.2f symbols %6d output chips %4d reads"
               % (name, case.total_chips, case.total_chips / cm.SYMBOL_CHIPS,
diff --git a/model/test_model.py b/model/test_model.py
index aec0e79..1380c43 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -212,7 +212,7 @@ def test_register_reset_values():
 
     _, model = run_events(build)
     values = [value for value, _ in model.reads]
-    assert values == [0x0CE00120, 0x600, 0, 0xFFFFFF, 0, 0x4000, 0x40404040, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0]
+    assert values == [0x0CE00220, 0x600, 0, 0xFFFFFF, 0, 0x4000, 0x40404040, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0]
     assert all(mask == cm.FULL for _, mask in model.reads)
 
 
@@ -335,7 +335,7 @@ def test_generated_files_are_current(build):
     with open(os.path.join(folder, "expect.hex")) as handle:
         lines = handle.read().splitlines()
     assert lines[0] == "// " + gen.HEADER
-    assert lines[1:] == ["%08x" % word for word in model.expect]
+    assert lines[1:] == ["%08x" % word for word in cm.compress_expect(model.expect)]
 
 
 def test_correlation_wraps_at_21_bits():
@@ -472,3 +472,177 @@ def test_wacc_gain_lands_on_its_bound():
     assert (-(kk * record["errors"][1][1])) >> 23 == 262143
     assert cm.gain((mu >> 8) & 0xFF, recip, *record["errors"][1])[1] == 131071
     assert record["energy"][1][1] <= 8
+
+
+# saturation counts
+
+def ring_link(values):
+    # values[ring] is the (I, Q) of every sample of ring (c, a) = (ring // 2, ring % 2)
+    return ConstantLink(lambda chip, carrier, half: (values[2 * carrier], values[2 * carrier + 1]))
+
+
+def count_reads(model, first=0):
+    return [value for value, _ in model.reads[first:first + 4]]
+
+
+def test_id_holds_revision_2():
+    def build(case):
+        case.read(cm.REG_ID)
+        case.end()
+
+    _, model = run_events(build)
+    assert model.reads[0] == (0x0CE00220, cm.FULL)
+    assert (model.reads[0][0] >> 8) & 0xFF == 0x02
+
+
+def test_saturation_is_judged_after_rounding():
+    # OUT_SCALE 5 with a weight of 4096 halves the sample, rounding half up
+    for sample, clipped in ((1022, False), (1023, True), (-1025, False), (-1026, True)):
+        assert cm.output_clipped(4096 * sample, 0, 5) == clipped
+        assert cm.output_clipped(0, 4096 * sample, 5) == clipped
+    assert cm.output_chip(4096 * 1023, 4096 * -1026, 5) == (511, -512)
+    assert cm.output_chip(4096 * 1022, 4096 * -1025, 5) == (511, -512)
+
+
+def test_count_step_rules():
+    assert cm.clip_count_next(5, True, True) == 1
+    assert cm.clip_count_next(5, True, False) == 0
+    assert cm.clip_count_next(5, False, True) == 6
+    assert cm.clip_count_next(5, False, False) == 5
+    assert cm.clip_count_next(0xFFFE, False, True) == 0xFFFF
+    assert cm.clip_count_next(0xFFFF, False, True) == 0xFFFF
+    assert cm.clip_count_next(0xFFFF, True, True) == 1
+
+
+def test_chip_counts_once_for_i_and_q_on_its_own_stream():
+    # OUT_SCALE 4 passes the centre tap sample unscaled: I only, both, neither and Q only saturate
+    values = ((600, 10), (-700, 520), (511, -512), (3, -513))
+
+    def build(case):
+        case.link = ring_link(values)
+        case.write(cm.REG_CONTROL, gen.control(out_scale=4))
+        case.run_to(40)
+        case.drain()
+        case.read_counts()
+        case.end()
+
+    _, model = run_events(build)
+    assert count_reads(model) == [31, 31, 0, 31]
+    assert all(mask == cm.FULL for _, mask in model.reads)
+    flags = [bool(word & cm.EXPECT_CLIPPED) for word in model.expect if word >> 28 == cm.EXPECT_CHIP]
+    assert flags[:36] == [False] * 36
+    assert flags[36:] == [True, True, False, True] * 31
+
+
+def test_reload_frames_never_count_and_drops_do():
+    values = ((600, 0), (600, 0), (600, 0), (600, 0))
+
+    def build(case, ready):
+        case.link = ring_link(values)
+        case.write(cm.REG_CONTROL, gen.control(out_scale=4))
+        case.run_to(100)
+        case.write(cm.REG_WINDOW0 + 2, 5)
+        if ready:
+            case.ready(250, 60)
+        case.run_to(300)
+        case.ready(0, 0)
+        case.drain()
+        case.read_counts()
+        case.end()
+
+    _, model = run_events(lambda case: build(case, False))
+    assert count_reads(model) == [300 - 9 - 3] * 4
+    frames = chips_of(model)
+    assert frames[256] == [(0, 0)] * 4 and frames[259] == [(511, 0)] * 4
+    _, dropped = run_events(lambda case: build(case, True))
+    assert count_reads(dropped) == count_reads(model)
+    assert dropped.reads[-1][1] == cm.FULL
+
+
+def test_clear_by_any_data_and_reset():
+    values = ((600, 0), (600, 0), (600, 0), (600, 0))
+
+    def build(case):
+        case.link = ring_link(values)
+        case.write(cm.REG_CONTROL, gen.control(out_scale=4))
+        case.run_to(30)
+        case.drain()
+        case.write(cm.REG_CLIP_COUNT0 + 1, 0x12345678)
+        case.write(cm.REG_CLIP_COUNT0 + 2, 0)
+        case.read_counts()
+        case.read(cm.REG_CLIP_COUNT0 + 4)
+        case.run_to(60)
+        case.partial(1, gen.random.Random(1))
+        case.reset(core=True)
+        case.read_counts()
+        case.end()
+
+    _, model = run_events(build)
+    assert count_reads(model) == [21, 0, 0, 21]
+    assert model.reads[4] == (0, cm.FULL)
+    assert count_reads(model, 5) == [0, 0, 0, 0]
+    assert all(mask == cm.FULL for _, mask in model.reads)
+
+
+def test_count_in_traffic_is_left_to_the_bench():
+    values = ((600, 0), (600, 0), (600, 0), (600, 0))
+
+    def build(case):
+        case.link = ring_link(values)
+        case.write(cm.REG_CONTROL, gen.control(out_scale=4))
+        case.run_to(30)
+        case.read(cm.REG_CLIP_COUNT0)
+        case.write(cm.REG_CLIP_COUNT0 + 3, 0)
+        case.run_to(60)
+        case.drain()
+        case.read_counts()
+        case.write(cm.REG_CLIP_COUNT0 + 3, 0)
+        case.read(cm.REG_CLIP_COUNT0 + 3)
+        case.end()
+
+    _, model = run_events(build)
+    assert model.reads[0] == (21, cm.FULL & ~0xFFFF)
+    assert model.reads[1:4] == [(51, cm.FULL)] * 3
+    assert model.reads[4] == (30, cm.FULL & ~0xFFFF)
+    assert model.reads[5] == (0, cm.FULL)
+
+
+def test_counts_hold_at_ffff():
+    model = gen.case_clip_saturate().build()
+    values = [value for value, _ in model.reads]
+    assert values[0:4] == [0xFFFE, 0xFFFE, 0xFFFE, 0]
+    assert values[4:24] == [0xFFFF, 0xFFFF, 0xFFFF, 0] * 5
+    assert values[24:] == [0, 0, 0, 0, 1, 1, 1, 0]
+    assert model.reads[0][1] == cm.FULL
+
+
+def test_repeat_word_stands_for_copies_of_a_frame():
+    frame = [cm.expect_chip(cs, cs, -cs) for cs in range(4)]
+    other = [cm.expect_chip(cs, 7, 7, True) for cs in range(4)]
+    words = frame * 300 + other + [cm.EXPECT_RESET << 28] + other * 255 + [cm.EXPECT_END << 28]
+    packed = cm.compress_expect(words)
+    assert packed[:5] == frame + [(cm.EXPECT_REPEAT << 28) | 299]
+    assert len(packed) == 5 + 4 + 1 + 4 * 255 + 1
+    expanded = []
+    for word in packed:
+        if word >> 28 == cm.EXPECT_REPEAT:
+            expanded.extend(expanded[-4:] * (word & 0xFFFFFF))
+        else:
+            expanded.append(word)
+    assert expanded == words
+
+
+def test_repeat_event_plays_the_block_again():
+    def build(case):
+        case.link = ring_link(((600, 0), (0, 0), (0, 0), (0, 0)))
+        case.write(cm.REG_CONTROL, gen.control(out_scale=4))
+        case.run_to(12)
+        case.repeat(2, 100)
+        case.drain()
+        case.read_counts()
+        case.end()
+
+    case, model = run_events(build)
+    assert case.total_chips == 212
+    assert len(chips_of(model)) == 212
+    assert count_reads(model) == [212 - 9, 0, 0, 0]
