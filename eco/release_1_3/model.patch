diff -ruN -x __pycache__ a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -590,6 +590,9 @@
     return ref, mus[0] | (mus[1] << 8) | (mus[2] << 16) | (mus[3] << 24)
 
 
+WACC_SWEEP_STEPS = 64
+
+
 def case_wacc(settings=None):
     if settings is None:
         placeholder = case_wacc((0x4000, 0x40404040)).build()
@@ -601,14 +604,18 @@
              "chip whenever they land. During the pass after symbol 1 a write and a read of a zero-line weight, "
              "a write of -8192 - 8192j (clamped to -8191 - 8191j) and its read, and a write and a read of a "
              "zero-line weight in the low half of bank 0 (tap 1, index 161) are held off until the swap. "
-             "After each swap the pass result of a live weight and the zero-line weights are read back. Then "
+             "After each swap the pass result of a live weight and the zero-line weights are read back. After "
+             "the first swap, with set 1 active, %d writes of zero-line weights, each after two chips and a gap "
+             "of 0 to 18 clk_smp cycles and each read back at once, move across the cycles of a frame, so that "
+             "the first half of some takes the last free bank slot and the second half, which reaches the active "
+             "set, waits for the array's reads. Then "
              "rst_core_n in mid-traffic, followed before the first sample by a write of tap 31 on line (0,0), "
              "which first meets a nonzero sample in frame 16, and reads of it and of a default weight. After "
              "the reset OUT_SCALE is 0 and ring (0,1) carries the pilot at 45 degrees, so the chips of "
              "carrier-stream 1 saturate. REF and MU are chosen so that in the pass after symbol 1 the imaginary "
              "gain of carrier-stream 1 rounds to exactly 131072 and saturates to 131071, while carrier 1, with a "
              "few samples of +/-1 and +/-j, takes unshifted weight steps from odd gains and odd correlations. "
-             "Every weight is read back after the swap.")
+             "Every weight is read back after the swap." % WACC_SWEEP_STEPS)
     case = Case("wacc", about)
     case.notes.append("REF 0x%04x, MU 0x%08x after the reset" % (ref, mu))
     code = random_code(rng)
@@ -640,6 +647,22 @@
         for index in (live, zero_a, zero_b, zero_c):
             case.write(cm.REG_WADDR, index)
             case.read(cm.REG_WDATA)
+
+        # After the first swap set 1 is active, and an indirect write reaches it with its second
+        # half. The writes move across the cycles of a frame, so that the first half of some takes
+        # the last free bank slot and the second half waits for the array's reads, and each is read
+        # back at once.
+        if symbol == 1:
+            sweep = random.Random(607)
+            case.run_to(case.chip + 8)
+            for step in range(WACC_SWEEP_STEPS):
+                if step and step % 16 == 0:
+                    case.gap(1)
+                case.chips(2)
+                case.gap(5 * step % 19)
+                case.write(cm.REG_WADDR, cm.weight_index(2 + step % 2, 1, 5 * step % 32))
+                case.write(cm.REG_WDATA, weight_word(sweep.randrange(-8191, 8192), sweep.randrange(-8191, 8192)))
+                case.read(cm.REG_WDATA)
     case.run_to(first)
     case.reset(core=True)
     case.write(cm.REG_WADDR, cm.weight_index(0, 0, 31))
@@ -1164,6 +1187,55 @@
     return case
 
 
+WINDOW_SWEEP_GAPS = (0, 1)
+WINDOW_SWEEP_PHASES = 8
+WINDOW_SWEEP_LOWS = (100, 107)
+WINDOW_SWEEP_CHIPS = 8
+
+
+def first_frame_windows(case, rng):
+    # A WINDOW write before the first frame after rst_core_n applies at once and starts no reload.
+    # Each short run writes a weight on tap 0 of carrier-stream 0, so that its chips 1 and 2 are
+    # not zero, then offers a carrier-1 entry that the write side drops, and writes WINDOW0 with
+    # its reset value just ahead of chip 0, which comes at one entry a clk_smp cycle. The eight
+    # gaps before the write start it at eight clk_cfg edges half a clk_core cycle apart against
+    # the chips, a gap after it moves the chips by two and a half cycles, and the longer reset
+    # moves the release by one cycle. Across the runs the write falls in each of the last cycles
+    # before the first launch, at either parity of the cycle count from the release. A write
+    # that lands after the launch starts a reload at chip 256, which no short run reaches, so
+    # every run has the same chips whatever the clock phases.
+    code = [[0] * 256 for _ in range(2)]
+    for low_ns in WINDOW_SWEEP_LOWS:
+        for gap in WINDOW_SWEEP_GAPS:
+            for phase in range(WINDOW_SWEEP_PHASES):
+                case.drain()
+                case.reset(core=True, low_ns=low_ns)
+                case.link = Link(rng, WINDOW_SWEEP_CHIPS, PilotPlan(code, [(0, 1, 0)]), random_paths(rng))
+                case.write(cm.REG_WADDR, cm.weight_index(0, 0, 0))
+                case.write(cm.REG_WDATA, weight_word(rng.randrange(4096, 8192), rng.randrange(-8191, 8192)))
+                case.entry(1, rng.getrandbits(24), rng.getrandbits(24), discard=True)
+                case.gap(phase)
+                case.write(cm.REG_WINDOW0, 0)
+                case.gap(gap)
+                case.pace(1)
+                case.chips(1)
+                case.pace(4)
+                case.run_to(WINDOW_SWEEP_CHIPS)
+    case.drain()
+
+
+def first_frame_chips(model, runs):
+    # chips 1 and 2 of carrier-stream 0 in each of the last short runs, which three reload frames
+    # would make zero
+    markers = [index for index, word in enumerate(model.expect) if word >> 28 == cm.EXPECT_RESET]
+    for begin in markers[-runs:]:
+        for frame in (1, 2):
+            word = model.expect[begin + 1 + 4 * frame]
+            if word & 0xFFFFF == 0:
+                raise cm.ModelError("reset_core: chip %d of carrier-stream 0 after the reset at expected word %d "
+                                    "is zero" % (frame, begin))
+
+
 def case_reset_core():
     rng = random.Random(1010)
     about = ("rst_core_n alone, 100 ns low, in mid-traffic at three instants (after one, two and three entries "
@@ -1173,11 +1245,19 @@
              "the first accepted sample. The first run has non-default OUT_SCALE and windows and a pass after "
              "symbol 1, so a missed reset shows in the chips. Before the last run the windows are set to 5, 3, "
              "9 and 6, so its first frames read ring words that still hold samples from before the resets and "
-             "must take them as zero. A fourth rst_core_n follows it with an entry held on the sample port "
+             "must take them as zero. In that run four bursts of eight chips at one or two entries a clk_smp "
+             "cycle, each followed by a gap in which the frames catch up, carry both FIFO pointers through "
+             "every value while the read pointer crosses back late, so no entry may be dropped and SMP_OVF "
+             "must read 0 after them. A fourth rst_core_n follows it with an entry held on the sample port "
              "through the reset and up to the first clk_smp edge after the release, and a discarded entry at "
              "the second edge, which must all be dropped. From the third edge four chips and two discarded "
              "entries come at one entry a clk_smp cycle, while the default-set initialization holds the FIFO "
-             "read side, so the FIFO fills with the four chips and drops the two entries, which sets SMP_OVF.")
+             "read side, so the FIFO fills with the four chips and drops the two entries, which sets SMP_OVF. "
+             "Then %d short runs of %d chips, each after rst_core_n (100 or 107 ns low), with a weight "
+             "on tap 0 of carrier-stream 0 and a WINDOW0 write of 0 moved across the clk_core cycles just "
+             "before the first frame; the window applies at once, so no run starts with reload frames "
+             "and chips 1 and 2 of carrier-stream 0 are not zero."
+             % (len(WINDOW_SWEEP_LOWS) * len(WINDOW_SWEEP_GAPS) * WINDOW_SWEEP_PHASES, WINDOW_SWEEP_CHIPS))
     case = Case("reset_core", about)
     code = random_code(rng)
     start_word = 0x00
@@ -1211,6 +1291,18 @@
     case.link = Link(rng, 300, PilotPlan(code, [(0, 1, 0)]), random_paths(rng))
     case.run_to(50)
     case.write(cm.REG_CONTROL, control(out_scale=4))
+
+    # bursts of eight chips at one and two entries a clk_smp cycle carry both FIFO pointers
+    # through every value while the read pointer crosses back late, and the gaps let the
+    # frames catch up
+    for pace, gap in ((1, 100), (2, 101), (1, 102), (2, 103)):
+        case.run_to(case.chip + 12)
+        case.pace(pace)
+        case.chips(8)
+        case.pace(4)
+        case.gap(gap)
+    case.run_to(250)
+    case.read(cm.REG_STATUS)
     case.run_to(300)
 
     # entries through a reset and a FIFO overflow during the initialization
@@ -1225,6 +1317,7 @@
     case.run_to(80)
     case.drain()
     case.read(cm.REG_STATUS, value=cm.STATUS_SMP_OVF, mask=cm.STATUS_SMP_OVF)
+    first_frame_windows(case, rng)
     case.end()
     return case
 
@@ -1234,14 +1327,19 @@
     about = ("rst_smp_n alone, 100 ns low, in mid-traffic: at chip 640 between the two carriers' odd entries "
              "(three entries of a partial chip discarded) while the reader runs, and at chip 780 after two "
              "entries. Chip numbering continues; PILOT_EN clears, the symbol in progress is not a pilot symbol "
-             "and no pass follows it. Software re-arms in symbol 3 with START_SYMBOL 4 and a new START_WORD, and "
-             "the reader restarts there. rst_cfg_n alone during a register write (WADDR rewritten with its own "
+             "and no pass follows it. After each of these resets the front end resumes with a carrier-1 entry, "
+             "which the write side must drop without setting SEQ_ERR. Software re-arms in symbol 3 with "
+             "START_SYMBOL 4 and a new START_WORD, and the reader restarts there. rst_cfg_n alone during a "
+             "register write (WADDR rewritten with its own "
              "value) and during a read of ID; accesses follow each reset at once. In a drained gap of symbol 3, "
              "rst_cfg_n alone with its release timed to clk_cfg, then test_mode 1 and the same reset, whose first "
              "access must complete sooner because test_mode bypasses the synchronizer. In test mode every macro is "
              "disabled: code words of the restarted reader are rewritten with other contents, and four chips are "
              "offered, whose ring words must keep the samples of 256 chips earlier. Windows 24 to 27 place the "
-             "frames that read those ring words after the unchecked frames of test mode.")
+             "frames that read those ring words after the unchecked frames of test mode. During the pass after "
+             "symbol 4 two WDATA reads, held off by the pass, are ended by rst_cfg_n, the second after the core "
+             "has taken it. An ID read then waits for the abandoned access and the swap and must return the ID, "
+             "and a WDATA read after it returns the new active set.")
     case = Case("reset_smp_cfg", about)
     code = random_code(rng)
     first_word, second_word = 0x20, 0x70
@@ -1254,11 +1352,14 @@
     case.run_to(100)
     case.write(cm.REG_CONTROL, control(adapt=1, pilot=1))
     symbol_reads(case, (1,))
+    # the front end resumes with a carrier-1 entry, which the write side drops without SEQ_ERR
+    restart = random.Random(1112)
     for position, entries in ((640, 3), (780, 2)):
         case.run_to(position)
         case.partial(entries, rng)
         case.gap(4)
         case.reset(smp=True)
+        case.entry(1, restart.getrandbits(24), restart.getrandbits(24), discard=True)
         case.read(cm.REG_CONTROL)
         case.read(cm.REG_STATUS)
     case.run_to(850)
@@ -1290,6 +1391,18 @@
     case.read(cm.REG_STATUS)
     case.run_to(1100)
     case.read(cm.REG_STATUS)
+
+    # WDATA reads held off by the pass after symbol 4 and ended by rst_cfg_n. The fifth and sixth
+    # resets of the run land two and three clk_cfg edges after the request rises, and only the
+    # sixth comes after the core has taken the request. The ID read after them waits for the
+    # abandoned access and the swap, and must not take its acknowledge.
+    for position in range(5 * cm.SYMBOL_CHIPS + 8, 5 * cm.SYMBOL_CHIPS + 12, 2):
+        case.run_to(position)
+        case.read(cm.REG_WDATA)
+        case.reset(cfg=True)
+    case.run_to(5 * cm.SYMBOL_CHIPS + 12)
+    case.read(cm.REG_ID)
+    case.read(cm.REG_WDATA)
     symbol_reads(case, (4,))
     case.run_to(chips)
     case.end()
@@ -1348,6 +1461,8 @@
             if changed == 0:
                 raise cm.ModelError("pilot_lead: stale code leaves every chip unchanged")
             case.notes.append("with the minimum-lead writes left out, %d expected chips differ" % changed)
+        if name == "reset_core":
+            first_frame_chips(case.build(), len(WINDOW_SWEEP_LOWS) * len(WINDOW_SWEEP_GAPS) * WINDOW_SWEEP_PHASES)
         if name == "clip_count":
             case.notes.append("saturated chips of carrier-streams 0 to 3 in the first %d chips at OUT_SCALE 3: %s"
                               % (RATE_CHIPS, ", ".join(str(count) for count in rate_counts(case))))
