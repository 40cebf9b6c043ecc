import math
from operator import mul

TAPS = 32
SIZES = (16, 20, 24, 28, 32)
WEIGHTS_PER_CS = 2 * TAPS
SYMBOL_CHIPS = 256
SWAP_CHIP = 24
RELOAD_FRAMES = 3
WEIGHT_MAX = 8191
REVISION = 0x04
ID_VALUE = 0x0CE00000 | (REVISION << 8) | TAPS
COUNT_MAX = 0xFFFF

REG_ID = 0x00
REG_CONTROL = 0x01
REG_STATUS = 0x02
REG_DROP_COUNT = 0x03
REG_CHIP_COUNT = 0x04
REG_PILOT_START = 0x05
REG_REF = 0x06
REG_MU = 0x07
REG_WINDOW0 = 0x08
REG_LAST_SWAP = 0x0C
REG_WADDR = 0x0D
REG_WDATA = 0x0E
REG_ERROR0 = 0x10
REG_CLIP_COUNT0 = 0x18

STATUS_BACKLOG = 1 << 0
STATUS_SMP_OVF = 1 << 1
STATUS_SEQ_ERR = 1 << 2
STATUS_OUT_DROP = 1 << 3
STATUS_INIT_BUSY = 1 << 4
STATUS_PASS_BUSY = 1 << 5
STATUS_PILOT_ON = 1 << 6
STATUS_SWAP_LATE = 1 << 7
STATUS_CLIP_SEEN0 = 1 << 8

# event word: kind [127:124], a [123:96], b [95:64], c [63:32], d [31:0]
#   1 sample: a[0] carrier, a[1] discard, b smp_ant1, c smp_ant0
#   2 register write: a address, b data, d acknowledge bound in clk_core cycles (0: none)
#   3 register read: a address, b expected value, c compare mask, d acknowledge bound as for a write
#   4 code write: a[7:0] word, a[8] carrier, a[27:12] delay in clk_core cycles, b data, c[1:0] the
#     clk_core edge after the release of the reset before it at which the strobe is sampled (0: any)
#   5 reset: a[0] rst_core_n, a[1] rst_smp_n, a[2] rst_cfg_n, b low time in ns,
#     c[0] release timed to clk_cfg and first access after it measured (rst_cfg_n alone),
#     c[1] an entry offered through the reset and the next entries played from the release on,
#     c[2] the register access after this event is requested d ps before rst_core_n falls,
#     c[3] the register access after this event is requested d ps (signed) before the release,
#     c[4] the code write after this event is sampled at the last clk_core edge before the fall,
#     which comes d[15:0] ps after that edge,
#     c[5] the code writes after this event are sampled at the clk_core edges after the release
#     that their c[1:0] give, and the release comes d[31:16] ps after a clk_core edge
#   6 pace: a clk_smp cycles per sample entry
#   7 gap: a clk_smp cycles without entries
#   8 drain
#   9 figure window: a[0] open
#   10 ready pattern: a cycles low, b cycles high, c[0] strict (the pattern cannot fill the output FIFO)
#   11 test levels: a[0] test_mode, a[1] scan_en, changed once the access queues are empty
#   12 repeat: the b sample events before this one are played a more times
#   15 end
# expected word: [31:28] 1 chip, 2 repeat, 5 core reset marker, 15 end; a chip holds [27] not checked,
# [26] saturated, [25:24] tag, [19:10] i, [9:0] q; a repeat word [23:0] gives how many more times the
# frame before it follows

KIND_SAMPLE = 1
KIND_WRITE = 2
KIND_READ = 3
KIND_CODE = 4
KIND_RESET = 5
KIND_PACE = 6
KIND_GAP = 7
KIND_DRAIN = 8
KIND_FIGURE = 9
KIND_READY = 10
KIND_TEST = 11
KIND_REPEAT = 12
KIND_END = 15

PLACE_ACCESS_FALL = 1 << 2
PLACE_ACCESS_RELEASE = 1 << 3
PLACE_CODE_FALL = 1 << 4
PLACE_CODE_RELEASE = 1 << 5

# a read with this address bit compares with its d word instead when the last access placed
# before a fall of rst_core_n was acknowledged before the fall
READ_ALTERNATIVE = 1 << 16

# code writes at the first two clk_core edges after rst_core_n rises are ignored
CODE_IGNORED_EDGES = (1, 2)

EXPECT_CHIP = 1
EXPECT_REPEAT = 2
EXPECT_RESET = 5
EXPECT_END = 15
EXPECT_FREE = 1 << 27
EXPECT_CLIPPED = 1 << 26

FULL = 0xFFFFFFFF


# every size-dependent constant follows TAPS, so the model is sized here and nowhere else
def set_taps(taps):
    global TAPS, WEIGHTS_PER_CS, ID_VALUE
    if taps not in SIZES:
        raise ValueError("TAPS must be one of %s, not %s" % (", ".join(str(size) for size in SIZES), taps))
    TAPS = taps
    WEIGHTS_PER_CS = 2 * TAPS
    ID_VALUE = 0x0CE00000 | (REVISION << 8) | TAPS


def centre_lead():
    # the centre tap (j = TAPS/2) of frame n holds the odd sample of chip n - centre_lead() - W
    return 1 + TAPS // 4

# margins in chips around instants the bench cannot place exactly
EDGE_MARGIN = 8
SETTLE_CHIPS = 64
ACCESS_CLEARANCE = 16

# the bench's register master at the specified clocks, from one request to the next: the
# acknowledge at the seventh clk_cfg edge (ninth for a WDATA read, up to the 17th for a WDATA
# access that waits for the array's reads), then four more edges for the handshake's return
CFG_PERIOD_NS = 26.0417
SMP_PERIOD_NS = 16.276
ACCESS_PERIODS = 11
WEIGHT_ACCESS_PERIODS = 21

# an arming or retargeting write may come this many chips before the boundary at which it is tested,
# because it completes within a chip and the frames run less than a chip behind the entries
ARM_CLEARANCE = 6

# frames after the last test-mode frame whose tap lines may still hold words read in test mode
TEST_FLUSH_FRAMES = 17


class ModelError(Exception):
    pass


def rshr(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, low, high):
    if value < low:
        return low
    if value > high:
        return high
    return value


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def split_sample(word):
    return signed(word >> 12, 12), signed(word, 12)


def pilot_chip(word, index):
    bit_i = (word >> (2 * index)) & 1
    bit_q = (word >> (2 * index + 1)) & 1
    return 1 - 2 * bit_i, 1 - 2 * bit_q


def pattern(stream, pilot_symbol):
    if stream == 0:
        return 1
    return (1, -1, -1, 1)[pilot_symbol % 4]


def tap_sample_index(chip, window, tap):
    return 2 * (chip - 1 - window) + 1 - tap


def filter_sum(weight_r, weight_i, sample_r, sample_i):
    real = sum(map(mul, weight_r, sample_r)) + sum(map(mul, weight_i, sample_i))
    imag = sum(map(mul, weight_r, sample_i)) - sum(map(mul, weight_i, sample_r))
    return real, imag


def output_chip(acc_r, acc_i, out_scale):
    shift = 8 + out_scale
    return sat(rshr(acc_r, shift), -512, 511), sat(rshr(acc_i, shift), -512, 511)


def output_clipped(acc_r, acc_i, out_scale):
    shift = 8 + out_scale
    return any(not -512 <= rshr(value, shift) <= 511 for value in (acc_r, acc_i))


def clip_count_next(count, clear, clipped):
    # a clear and a saturated chip in one cycle leave the chip counted
    if clear:
        count = 0
    if clipped:
        count = min(count + 1, COUNT_MAX)
    return count


def clip_seen_next(seen, clear, clipped):
    # a counted chip in the cycle of a clearing write leaves the bit set
    return clipped or (seen and not clear)


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) % (2 * half)) - half


def reciprocal(energy):
    lead = energy.bit_length() - 1
    if lead >= 15:
        mantissa = energy >> (lead - 15)
    else:
        mantissa = energy << (15 - lead)
    return lead, (1 << 31) // mantissa


def gain(mu, recip, error_r, error_i):
    kk = mu * recip
    gain_r = sat(rshr(kk * error_r, 24), -131072, 131071)
    gain_i = sat(rshr(-(kk * error_i), 24), -131072, 131071)
    return gain_r, gain_i


def update_weight(weight_r, weight_i, gain_r, gain_i, corr_r, corr_i, shift):
    product_r = gain_r * corr_r - gain_i * corr_i
    product_i = gain_r * corr_i + gain_i * corr_r
    delta_r = sat(rshr(product_r, shift), -16383, 16383)
    delta_i = sat(rshr(product_i, shift), -16383, 16383)
    return (sat(weight_r + delta_r, -WEIGHT_MAX, WEIGHT_MAX),
            sat(weight_i + delta_i, -WEIGHT_MAX, WEIGHT_MAX))


def default_weights():
    weights = []
    for cs in range(4):
        real = [0] * WEIGHTS_PER_CS
        imag = [0] * WEIGHTS_PER_CS
        real[(cs % 2) * TAPS + TAPS // 2] = 4096
        weights.append((real, imag))
    return weights


def copy_weights(weights):
    return [(list(real), list(imag)) for real, imag in weights]


def weight_index(cs, antenna, tap):
    return cs * WEIGHTS_PER_CS + antenna * TAPS + tap


def nlms_pass(weights, corr, errors, mu_reg, out_scale):
    shift_out = 8 + out_scale
    result = copy_weights(weights)
    info = []
    for carrier in range(2):
        # the correlators hold 21 bits, so the one full-scale corner of +2^20 wraps
        corr_r = [wrap(value, 21) for value in corr[carrier][0]]
        corr_i = [wrap(value, 21) for value in corr[carrier][1]]
        energy = sum(map(mul, corr_r, corr_r)) + sum(map(mul, corr_i, corr_i))
        if energy == 0:
            info.append((0, None, None))
            continue
        lead, recip = reciprocal(energy)
        shift = max(lead - shift_out, 0)
        info.append((energy, lead, recip))
        for stream in range(2):
            cs = 2 * carrier + stream
            mu = (mu_reg >> (8 * cs)) & 0xFF
            gain_r, gain_i = gain(mu, recip, *errors[cs])
            real, imag = result[cs]
            for index in range(WEIGHTS_PER_CS):
                real[index], imag[index] = update_weight(
                    real[index], imag[index], gain_r, gain_i,
                    corr_r[index], corr_i[index], shift)
    return result, info


def encode_event(kind, a=0, b=0, c=0, d=0):
    return ((kind & 0xF) << 124) | ((a & 0xFFFFFFF) << 96) | ((b & FULL) << 64) | ((c & FULL) << 32) | (d & FULL)


def decode_event(word):
    return ((word >> 124) & 0xF, (word >> 96) & 0xFFFFFFF, (word >> 64) & FULL,
            (word >> 32) & FULL, word & FULL)


def expect_chip(tag, chip_i, chip_q, clipped=False):
    return (EXPECT_CHIP << 28) | (int(clipped) << 26) | (tag << 24) | ((chip_i & 0x3FF) << 10) | (chip_q & 0x3FF)


def compress_expect(words, shortest=256):
    # runs of one frame repeated at least `shortest` times become the frame and a repeat word
    result = []
    index = 0
    while index < len(words):
        frame = words[index:index + 4]
        if len(frame) < 4 or any(word >> 28 != EXPECT_CHIP for word in frame):
            result.append(words[index])
            index += 1
            continue
        copies = 1
        while words[index + 4 * copies:index + 4 * copies + 4] == frame and copies <= 0xFFFFFF:
            copies += 1
        if copies >= shortest:
            result.extend(frame)
            result.append((EXPECT_REPEAT << 28) | (copies - 1))
        else:
            result.extend(words[index:index + 4 * copies])
        index += 4 * copies
    return result


class Settings:
    def __init__(self):
        self.adapt_en = 0
        self.out_scale = 6
        self.ref = 0x4000
        self.mu = 0x40404040
        self.window = [0, 0, 0, 0]

    def copy(self):
        other = Settings()
        other.adapt_en = self.adapt_en
        other.out_scale = self.out_scale
        other.ref = self.ref
        other.mu = self.mu
        other.window = list(self.window)
        return other


class Symbol:
    def __init__(self, index, pilot, reload, pilot_symbol):
        self.index = index
        self.pilot = pilot
        self.reload = reload
        self.pilot_symbol = pilot_symbol
        self.despread = [[0, 0] for _ in range(4)]
        self.corr = [([0] * WEIGHTS_PER_CS, [0] * WEIGHTS_PER_CS) for _ in range(2)]


class Model:
    def __init__(self):
        self.code = [[None] * 256 for _ in range(2)]
        self.code_pending = []
        self.expect = []
        self.reads = []
        self.records = []
        self.read_log = []
        self.changes = []
        self.epoch = 0
        self.event_index = 0
        self.quiet = True
        self.ready_active = False
        self.drops_possible = False
        self.test_mode = False
        self.test_chips = []
        self.free_until = -1
        self.settled = True
        self.pace = 4
        self.stimulus_ns = 0.0
        self.port_end_ns = None
        self.port_barrier = True
        self._core_reset()

    def _core_reset(self):
        self.epoch += 1
        self.chip = 0
        self.slot = 0
        self.partial = [None] * 4
        self.samples = [[([], []), ([], [])] for _ in range(2)]
        self.weights = default_weights()
        self.pass_pending = None
        self.shadow = Settings()
        self.applied = Settings()
        self.window_written = False
        self.pilot_en = False
        self.pilot_start = 0
        self.reader = None
        self.waddr = 0
        self.seq_err = False
        self.drop_known = not self.drops_possible
        self.out_drop_known = not self.drops_possible
        self.last_swap = 0
        self.last_swap_chip = None
        self.errors = [(0, 0)] * 4
        self.reload_start = None
        self.symbol = None
        self.accepted = False
        self.pilot_start_chip = None
        self.clip_counts = [0] * 4
        self.clip_known = [True] * 4
        self.clip_seen = [False] * 4
        self.seen_known = [True] * 4
        self.seen_chip = [None] * 4
        self.settled = True

    # event loop

    def run(self, words):
        for self.event_index, word in enumerate(words):
            kind, a, b, c, d = decode_event(word)
            self._advance_port(kind, a, b, c)
            if kind == KIND_SAMPLE:
                self.quiet = False
                self.settled = False
                if not (a >> 1) & 1:
                    self._sample(a & 1, b & 0xFFFFFF, c & 0xFFFFFF)
            elif kind == KIND_REPEAT:
                self._repeat(words, self.event_index, a, b)
            elif kind == KIND_WRITE:
                self._check_access_clearance(words, self.event_index)
                if self._next_is_cfg_reset(words, self.event_index):
                    self._cut_write(a & 0xFFFF, b)
                else:
                    self._write(a & 0xFFFF, b)
            elif kind == KIND_READ:
                self._check_access_clearance(words, self.event_index)
                value, mask = self._read(a & 0xFFFF)
                if self._next_is_cfg_reset(words, self.event_index):
                    mask = 0
                self.reads.append((value & FULL, mask & FULL))
            elif kind == KIND_CODE:
                self._check_access_clearance(words, self.event_index)
                if c & 3:
                    self._check_release_edge(words, self.event_index)
                self._code_write((a >> 8) & 1, a & 0xFF, b, (a >> 12) & 0xFFFF, c & 3)
            elif kind == KIND_RESET:
                self._check_placement(words, self.event_index, a, c)
                self._check_port_drained(a, c)
                self._reset(a & 1, (a >> 1) & 1, (a >> 2) & 1, b)
                if c & 1 and (a & 7) != 4:
                    raise ModelError("event %d: a timed release is for rst_cfg_n alone" % self.event_index)
            elif kind == KIND_DRAIN:
                self.quiet = True
                self.settled = True
                if not self.ready_active:
                    self.drops_possible = False
            elif kind == KIND_READY:
                self.ready_active = a != 0
                if self.ready_active:
                    self.drops_possible = True
                    self.drop_known = False
                    self.out_drop_known = False
            elif kind == KIND_TEST:
                self._test_level(a & 1, (a >> 1) & 1)
            elif kind == KIND_END:
                break
            elif kind in (KIND_PACE, KIND_GAP, KIND_FIGURE):
                pass
            else:
                raise ModelError("event %d: unknown kind %d" % (self.event_index, kind))
        self._check_settled_reads()
        self.expect.append(EXPECT_END << 28)
        return self

    def _repeat(self, words, index, times, length):
        block = words[index - length:index]
        if length == 0 or len(block) != length or length % 4:
            raise ModelError("event %d: a repeat needs whole chips of sample events before it" % index)
        decoded = [decode_event(word) for word in block]
        if any(kind != KIND_SAMPLE or (a >> 1) & 1 for kind, a, _, _, _ in decoded):
            raise ModelError("event %d: a repeated block holds only sample events" % index)
        for _ in range(times):
            for _, a, b, c, _ in decoded:
                self._sample(a & 1, b & 0xFFFFFF, c & 0xFFFFFF)

    def _next_is_cfg_reset(self, words, index):
        if index + 1 >= len(words):
            return False
        kind, a, _, _, _ = decode_event(words[index + 1])
        return kind == KIND_RESET and (a >> 2) & 1

    def _cut_write(self, address, data):
        # rst_cfg_n may end this write before or after the core takes it, so it must not change anything
        if address not in (REG_CONTROL, REG_PILOT_START, REG_REF, REG_MU, REG_WADDR):
            raise ModelError("event %d: write to 0x%x cut by rst_cfg_n" % (self.event_index, address))
        before = self._read(address)[0]
        pilot = (self.pilot_en, self.reader)
        self._write(address, data)
        if self._read(address)[0] != before or (self.pilot_en, self.reader) != pilot:
            raise ModelError("event %d: write cut by rst_cfg_n changes register 0x%x" % (self.event_index, address))

    # register port queue

    def _advance_port(self, kind, a, b, c):
        # the bench plays entries while its register master works through the queued accesses,
        # so a run of accesses can end well after the entries that follow it; port_end_ns is
        # None where the bench has waited for the queue to empty
        if kind == KIND_SAMPLE:
            if self.port_barrier and self.port_end_ns is not None:
                self.stimulus_ns = max(self.stimulus_ns, self.port_end_ns)
            self.port_barrier = False
            self.stimulus_ns += self.pace * SMP_PERIOD_NS
        elif kind == KIND_REPEAT:
            self.stimulus_ns += a * b * self.pace * SMP_PERIOD_NS
        elif kind == KIND_GAP:
            self.stimulus_ns += a * SMP_PERIOD_NS
        elif kind == KIND_PACE:
            self.pace = a if a else 1
        elif kind in (KIND_WRITE, KIND_READ):
            periods = WEIGHT_ACCESS_PERIODS if (a & 0xFFFF) == REG_WDATA else ACCESS_PERIODS
            start = self.stimulus_ns if self.port_end_ns is None else max(self.stimulus_ns, self.port_end_ns)
            self.port_end_ns = start + periods * CFG_PERIOD_NS
        elif kind in (KIND_DRAIN, KIND_TEST, KIND_END):
            self.port_end_ns = None
            self.port_barrier = True
        elif kind == KIND_RESET and not c & 2:
            self.port_barrier = True

    def _check_port_drained(self, a, c):
        # an unplaced core or sample reset must find the queue done with room to spare, and a
        # placed one waits for it
        if not a & 3:
            return
        if self.port_end_ns is not None and not c & (PLACE_ACCESS_FALL | PLACE_ACCESS_RELEASE):
            spare = (self.stimulus_ns - self.port_end_ns) / (4 * self.pace * SMP_PERIOD_NS)
            if spare < EDGE_MARGIN:
                raise ModelError("event %d: the queued register accesses end %.1f chips before a core or sample "
                                 "reset, less than %d" % (self.event_index, spare, EDGE_MARGIN))
        self.port_end_ns = None

    def _check_access_clearance(self, words, index):
        # an access still queued when rst_core_n or rst_smp_n falls has no defined outcome
        chips = 0
        slot = self.slot
        for later in words[index + 1:]:
            kind, a, b, _, _ = decode_event(later)
            if kind == KIND_SAMPLE and not (a >> 1) & 1:
                slot += 1
                if slot == 4:
                    slot = 0
                    chips += 1
                if chips >= ACCESS_CLEARANCE:
                    return
            elif kind == KIND_REPEAT:
                chips += a * b // 4
                if chips >= ACCESS_CLEARANCE:
                    return
            elif kind == KIND_RESET:
                if a & 3:
                    raise ModelError("event %d: register access %d chips before a core or sample reset"
                                     % (index, chips))
                return
            elif kind in (KIND_DRAIN, KIND_END):
                return

    # sample stream

    def _sample(self, carrier, ant1, ant0):
        if carrier != (self.slot & 1):
            self.seq_err = True
            return
        self.accepted = True
        self.partial[self.slot] = (ant0, ant1)
        self.slot += 1
        if self.slot == 4:
            self.slot = 0
            for carrier_index in range(2):
                for antenna in range(2):
                    real, imag = self.samples[carrier_index][antenna]
                    for half in range(2):
                        sample_r, sample_i = split_sample(self.partial[2 * half + carrier_index][antenna])
                        real.append(sample_r)
                        imag.append(sample_i)
            if self.test_mode:
                self._test_chip()
            self._frame()

    def _line(self, carrier, antenna, chip, window):
        real, imag = self.samples[carrier][antenna]
        top = tap_sample_index(chip, window, 0)
        bottom = top - (TAPS - 1)
        if bottom >= 0:
            return real[bottom:top + 1][::-1], imag[bottom:top + 1][::-1]
        line_r = [0] * TAPS
        line_i = [0] * TAPS
        for tap in range(TAPS):
            index = top - tap
            if index >= 0:
                line_r[tap] = real[index]
                line_i[tap] = imag[index]
        return line_r, line_i

    # frames

    def _frame(self):
        chip = self.chip
        if chip % SYMBOL_CHIPS == 0:
            self._symbol_start(chip)
        self._apply_code_writes(chip)

        if self.pass_pending is not None and chip == self.pass_pending[0]:
            self.weights = self.pass_pending[1]
            self.pass_pending = None
            self.last_swap = chip & 0xFFFFFF
            self.last_swap_chip = chip

        settings = self.applied
        reload = self.reload_start is not None and self.reload_start <= chip < self.reload_start + RELOAD_FRAMES
        lines = []
        for carrier in range(2):
            line0 = self._line(carrier, 0, chip, settings.window[2 * carrier])
            line1 = self._line(carrier, 1, chip, settings.window[2 * carrier + 1])
            lines.append((line0[0] + line1[0], line0[1] + line1[1]))

        outputs = []
        free = chip <= self.free_until
        for cs in range(4):
            clipped = False
            if reload:
                chip_i, chip_q = 0, 0
            else:
                sample_r, sample_i = lines[cs // 2]
                weight_r, weight_i = self.weights[cs]
                acc = filter_sum(weight_r, weight_i, sample_r, sample_i)
                chip_i, chip_q = output_chip(*acc, settings.out_scale)
                clipped = output_clipped(*acc, settings.out_scale)
            outputs.append((chip_i, chip_q))
            self.clip_counts[cs] = clip_count_next(self.clip_counts[cs], False, clipped)
            self.clip_seen[cs] = clip_seen_next(self.clip_seen[cs], False, clipped)
            if clipped and self.seen_chip[cs] is None:
                self.seen_chip[cs] = chip
            if free:
                # test mode leaves these chips unpredicted, and with them the counts
                self.clip_known[cs] = False
                self.seen_known[cs] = False
                self.expect.append(expect_chip(cs, 0, 0) | EXPECT_FREE)
            else:
                self.expect.append(expect_chip(cs, chip_i, chip_q, clipped))

        if self.reader is not None:
            if free:
                raise ModelError("chip %d: reader running in a frame that test mode leaves unchecked" % chip)
            self._accumulate(chip, outputs, lines)

        if chip % SYMBOL_CHIPS == SYMBOL_CHIPS - 1:
            self._symbol_end(chip)
        self.chip += 1

    def _pilot_word(self, chip):
        base_symbol, start_word = self.reader
        pilot_symbol = chip // SYMBOL_CHIPS - base_symbol
        position = SYMBOL_CHIPS * pilot_symbol + chip % SYMBOL_CHIPS
        return (start_word + position // 16) % 256, position % 16

    def _accumulate(self, chip, outputs, lines):
        address, index = self._pilot_word(chip)
        for pending in self.code_pending:
            if pending[1] > chip and (pending[2], pending[3]) in ((0, address), (1, address)):
                raise ModelError("code write to word %d of carrier %d at chip %d is not ahead of its use"
                                 % (address, pending[2], pending[0]))
        symbol = self.symbol
        for carrier in range(2):
            word = self.code[carrier][address]
            if word is None:
                raise ModelError("chip %d: code word %d of carrier %d read before it was written"
                                 % (chip, address, carrier))
            pilot_r, pilot_i = pilot_chip(word, index)
            for stream in range(2):
                chip_i, chip_q = outputs[2 * carrier + stream]
                acc = symbol.despread[2 * carrier + stream]
                acc[0] += chip_i * pilot_r + chip_q * pilot_i
                acc[1] += chip_q * pilot_r - chip_i * pilot_i
            sample_r, sample_i = lines[carrier]
            corr_r, corr_i = symbol.corr[carrier]
            for tap in range(WEIGHTS_PER_CS):
                corr_r[tap] += sample_r[tap] * pilot_r + sample_i[tap] * pilot_i
                corr_i[tap] += sample_i[tap] * pilot_r - sample_r[tap] * pilot_i

    def _symbol_start(self, chip):
        index = chip // SYMBOL_CHIPS
        self.applied = self.shadow.copy()
        if max(self.applied.window) > 224:
            raise ModelError("chip %d: window above 224 applied" % chip)
        reload = chip > 0 and self.window_written
        if reload:
            self.reload_start = chip
        self.window_written = False
        if self.reader is None and self.pilot_en and (index & 0xFFFF) == (self.pilot_start & 0xFFFF):
            self.reader = (index, (self.pilot_start >> 16) & 0xFF)
            self.pilot_start_chip = chip
        pilot_symbol = index - self.reader[0] if self.reader is not None else None
        self.symbol = Symbol(index, self.reader is not None, reload, pilot_symbol)

    def _symbol_end(self, chip):
        symbol = self.symbol
        if not (symbol.pilot and self.reader is not None):
            return
        settings = self.applied
        errors = []
        for cs in range(4):
            reference = settings.ref * pattern(cs % 2, symbol.pilot_symbol)
            despread = symbol.despread[cs]
            errors.append((reference - despread[0], reference - despread[1]))
        self.errors = errors
        self.changes.append((self.epoch, chip + 1))
        run = bool(settings.adapt_en) and not symbol.reload
        swap = None
        info = None
        if run:
            new_weights, info = nlms_pass(self.weights, symbol.corr, errors, settings.mu, settings.out_scale)
            swap = chip + 1 + SWAP_CHIP
            self.pass_pending = (swap, new_weights, chip + 1)
        if not settings.adapt_en:
            reason = "adaptation off"
        elif symbol.reload:
            reason = "reload symbol"
        else:
            reason = "pass"
        self.records.append(dict(epoch=self.epoch, symbol=symbol.index, pilot_symbol=symbol.pilot_symbol,
                                 errors=errors, passed=run, reason=reason, swap=swap, energy=info))

    # pilot code

    def _code_write(self, carrier, address, data, delay, edge=0):
        if edge in CODE_IGNORED_EDGES:
            return
        if self.test_mode:
            # A_MEN is held low, so the word is not written; the prefetch registers still take a
            # write to the start words, so those stay out of test mode
            start_word = (self.pilot_start >> 16) & 0xFF
            if self.reader is not None or address in (start_word, (start_word + 1) % 256):
                raise ModelError("event %d: test-mode code write to word %d while the reader holds it"
                                 % (self.event_index, address))
            return
        effective = self.chip + 2 + (delay + 39) // 40
        if self.settled:
            # the bench plays no sample until the code queue is empty, so the word is in place first
            effective = self.chip
        self.code_pending.append((self.chip, effective, carrier, address, data & FULL))

    def _apply_code_writes(self, chip):
        keep = []
        for pending in self.code_pending:
            if pending[1] <= chip:
                self.code[pending[2]][pending[3]] = pending[4]
            else:
                keep.append(pending)
        self.code_pending = keep

    def _stop_reader(self):
        self.pilot_en = False
        self.reader = None
        if self.symbol is not None:
            self.symbol.pilot = False

    # test mode

    def _test_level(self, test, scan):
        if scan:
            raise ModelError("event %d: scan_en 1 is not modelled" % self.event_index)
        if test and not self.test_mode:
            if self.slot != 0 or self.reader is not None or self.pass_pending is not None:
                raise ModelError("event %d: test mode entered with a partial chip, the reader running or "
                                 "a pass pending" % self.event_index)
            self.test_chips = []
        if not test and self.test_mode and self.test_chips:
            first, last = self.test_chips[0], self.test_chips[-1]
            if min(self.applied.window) < last - first + TEST_FLUSH_FRAMES:
                raise ModelError("event %d: a window below %d reads the test-mode ring words only in "
                                 "unchecked frames" % (self.event_index, last - first + TEST_FLUSH_FRAMES))
        self.test_mode = bool(test)

    def _test_chip(self):
        # the ring word of this chip keeps the chip 256 earlier, and the tap lines hold words read
        # in test mode until they are shifted out
        chip = self.chip
        offset = chip % SYMBOL_CHIPS
        if chip < SYMBOL_CHIPS or offset < EDGE_MARGIN or offset + TEST_FLUSH_FRAMES >= SYMBOL_CHIPS - EDGE_MARGIN:
            raise ModelError("chip %d: test-mode chip before the ring wraps or near a symbol boundary" % chip)
        if self.symbol is not None and (self.symbol.pilot or self.symbol.reload):
            raise ModelError("chip %d: test-mode chip in a pilot or reload symbol" % chip)
        for carrier in range(2):
            for antenna in range(2):
                for part in self.samples[carrier][antenna]:
                    for half in range(2):
                        part[2 * chip + half] = part[2 * (chip - SYMBOL_CHIPS) + half]
        self.test_chips.append(chip)
        self.free_until = chip + TEST_FLUSH_FRAMES

    # resets

    def _reset(self, core, smp, cfg, low_ns):
        if low_ns < 100:
            raise ModelError("event %d: reset shorter than 100 ns" % self.event_index)
        if self.test_mode and (core or smp):
            raise ModelError("event %d: rst_core_n or rst_smp_n in test mode" % self.event_index)
        if (core or smp) and self.slot != 0:
            raise ModelError("event %d: partial chip entries before a reset are not flagged discard"
                             % self.event_index)
        if (core or smp) and self.chip % SYMBOL_CHIPS not in range(EDGE_MARGIN, SYMBOL_CHIPS - EDGE_MARGIN + 1) \
                and self.accepted:
            raise ModelError("event %d: reset within %d chips of a symbol boundary" % (self.event_index, EDGE_MARGIN))
        if core:
            for pending in self.code_pending:
                self.code[pending[2]][pending[3]] = pending[4]
            self.code_pending = []
            self.expect.append(EXPECT_RESET << 28)
            self._core_reset()
        elif smp:
            self.slot = 0
            self._stop_reader()

    def _check_placement(self, words, index, a, c):
        # the events that a placed reset takes with it follow it at once
        following = [decode_event(word) for word in words[index + 1:index + 5]]
        kinds = [item[0] for item in following]
        if c & (PLACE_ACCESS_FALL | PLACE_ACCESS_RELEASE):
            if c & (PLACE_CODE_FALL | PLACE_CODE_RELEASE) or not kinds or kinds[0] not in (KIND_WRITE, KIND_READ):
                raise ModelError("event %d: a reset placed against an access needs the access after it" % index)
            if c & PLACE_ACCESS_FALL and (a & 7) != 1:
                raise ModelError("event %d: an access placed before the fall is for rst_core_n alone" % index)
            if c & PLACE_ACCESS_RELEASE and (a & 7) != 2:
                raise ModelError("event %d: an access placed before the release is for rst_smp_n alone" % index)
        if c & (PLACE_CODE_FALL | PLACE_CODE_RELEASE) and (a & 7) != 1:
            raise ModelError("event %d: code writes placed against a reset are for rst_core_n alone" % index)
        position = 0
        if c & PLACE_CODE_FALL:
            if not kinds or kinds[0] != KIND_CODE or following[0][3] & 3:
                raise ModelError("event %d: a code write placed before the fall must follow the reset" % index)
            position = 1
        if c & PLACE_CODE_RELEASE:
            edges = []
            for kind, _, _, edge, _ in following[position:]:
                if kind != KIND_CODE or not edge & 3:
                    break
                edges.append(edge & 3)
            if not edges or edges != sorted(set(edges)):
                raise ModelError("event %d: code writes placed after the release need rising edge numbers" % index)

    def _check_release_edge(self, words, index):
        for earlier in range(index - 1, -1, -1):
            kind, _, _, c, _ = decode_event(words[earlier])
            if kind == KIND_CODE:
                continue
            if kind == KIND_RESET and c & PLACE_CODE_RELEASE:
                return
            break
        raise ModelError("event %d: a code write with an edge number follows no reset placed for it" % index)

    # register port

    def _shadow_write_allowed(self, name, latest=SYMBOL_CHIPS - 16):
        if not self.accepted:
            return
        offset = self.chip % SYMBOL_CHIPS
        if not EDGE_MARGIN <= offset <= latest:
            raise ModelError("event %d: %s written at chip %d, too near a symbol boundary"
                             % (self.event_index, name, self.chip))

    def _pass_window_check(self, what):
        # with the stream stopped no frame runs, so the access meets the pass and the swap in a known order
        if self.settled:
            return
        chip = self.chip
        if self.pass_pending is not None:
            swap, _, start = self.pass_pending
            if chip - start < EDGE_MARGIN or swap - chip < EDGE_MARGIN:
                raise ModelError("event %d: %s at chip %d too near the edge of a pass window"
                                 % (self.event_index, what, chip))
        elif self.last_swap_chip is not None and 0 <= chip - self.last_swap_chip < EDGE_MARGIN:
            raise ModelError("event %d: %s at chip %d right after a swap" % (self.event_index, what, chip))
        elif self.symbol is not None and self.symbol.pilot and self.applied.adapt_en \
                and chip % SYMBOL_CHIPS >= SYMBOL_CHIPS - EDGE_MARGIN:
            raise ModelError("event %d: %s at chip %d right before a pass" % (self.event_index, what, chip))

    def _test_access(self, address):
        if self.test_mode and address in (REG_PILOT_START, REG_WDATA):
            raise ModelError("event %d: access to 0x%x in test mode reaches a memory"
                             % (self.event_index, address))

    def _write(self, address, data):
        self._test_access(address)
        if address == REG_CONTROL:
            self._shadow_write_allowed("CONTROL", SYMBOL_CHIPS - ARM_CLEARANCE)
            self.shadow.adapt_en = data & 1
            self.shadow.out_scale = (data >> 8) & 0xF
            if (data >> 1) & 1:
                self.pilot_en = True
            else:
                self._stop_reader()
        elif address == REG_STATUS:
            if data & STATUS_SEQ_ERR:
                self.seq_err = False
            if data & STATUS_OUT_DROP and not self.drops_possible:
                self.out_drop_known = True
            for cs in range(4):
                if data & (STATUS_CLIP_SEEN0 << cs):
                    # in traffic the clear lands among chips that the event order cannot place
                    self.clip_seen[cs] = clip_seen_next(self.clip_seen[cs], True, False)
                    self.seen_chip[cs] = None
                    self.seen_known[cs] = self.settled
        elif address == REG_DROP_COUNT:
            if not self.drops_possible:
                self.drop_known = True
        elif address == REG_PILOT_START:
            self._shadow_write_allowed("PILOT_START", SYMBOL_CHIPS - ARM_CLEARANCE)
            self.pilot_start = data & 0xFFFFFF
        elif address == REG_REF:
            self._shadow_write_allowed("REF")
            self.shadow.ref = data & 0xFFFF
        elif address == REG_MU:
            self._shadow_write_allowed("MU")
            self.shadow.mu = data & FULL
        elif REG_WINDOW0 <= address < REG_WINDOW0 + 4:
            self._shadow_write_allowed("WINDOW")
            self.shadow.window[address - REG_WINDOW0] = data & 0xFF
            self.window_written = True
        elif address == REG_WADDR:
            self.waddr = data & 0xFF
        elif REG_CLIP_COUNT0 <= address < REG_CLIP_COUNT0 + 4:
            # in traffic the clear lands among chips that the event order cannot place
            cs = address - REG_CLIP_COUNT0
            self.clip_counts[cs] = clip_count_next(self.clip_counts[cs], True, False)
            self.clip_known[cs] = self.settled
        elif address == REG_WDATA:
            self._pass_window_check("weight write")
            value = (sat(signed(data >> 14, 14), -WEIGHT_MAX, WEIGHT_MAX),
                     sat(signed(data, 14), -WEIGHT_MAX, WEIGHT_MAX))
            cs, index = self._weight_address()
            self.weights[cs][0][index], self.weights[cs][1][index] = value
            if self.pass_pending is not None:
                new_weights = self.pass_pending[1]
                new_weights[cs][0][index], new_weights[cs][1][index] = value

    def _weight_address(self):
        if self.waddr >= 4 * WEIGHTS_PER_CS:
            raise ModelError("event %d: WADDR %d is beyond the %d weights of %d taps"
                             % (self.event_index, self.waddr, 4 * WEIGHTS_PER_CS, TAPS))
        return self.waddr // WEIGHTS_PER_CS, self.waddr % WEIGHTS_PER_CS

    def _status(self):
        value = 0
        mask = FULL & ~STATUS_BACKLOG
        if self.seq_err:
            value |= STATUS_SEQ_ERR
        if not self.out_drop_known:
            mask &= ~STATUS_OUT_DROP
        if not self.accepted or self.chip == 0:
            mask &= ~STATUS_INIT_BUSY
        if self.pass_pending is not None:
            value |= STATUS_PASS_BUSY
            swap, _, start = self.pass_pending
            if not self.settled and (self.chip - start < EDGE_MARGIN or swap - self.chip < EDGE_MARGIN):
                mask &= ~STATUS_PASS_BUSY
        elif self.last_swap_chip is not None and self.chip - self.last_swap_chip < EDGE_MARGIN:
            mask &= ~STATUS_PASS_BUSY
        elif self.chip % SYMBOL_CHIPS >= SYMBOL_CHIPS - EDGE_MARGIN:
            mask &= ~STATUS_PASS_BUSY
        if self.reader is not None:
            value |= STATUS_PILOT_ON
        if self.pilot_en and self.reader is None:
            boundary = (self.chip // SYMBOL_CHIPS + 1) * SYMBOL_CHIPS
            if boundary - self.chip <= EDGE_MARGIN:
                mask &= ~STATUS_PILOT_ON
        if self.pilot_start_chip is not None and 0 <= self.chip - self.pilot_start_chip < EDGE_MARGIN:
            mask &= ~STATUS_PILOT_ON
        for cs in range(4):
            bit = STATUS_CLIP_SEEN0 << cs
            if self.clip_seen[cs]:
                value |= bit
            # in traffic a bit is known only once a chip that set it is well behind the read
            behind = self.seen_chip[cs] is not None and self.chip - self.seen_chip[cs] >= EDGE_MARGIN
            if not self.seen_known[cs] or not (self.settled or behind):
                mask &= ~bit
        return value, mask

    def _read(self, address):
        self._test_access(address)
        if address == REG_ID:
            return ID_VALUE, FULL
        if address == REG_CONTROL:
            return self.shadow.adapt_en | (int(self.pilot_en) << 1) | (self.shadow.out_scale << 8), FULL
        if address == REG_STATUS:
            return self._status()
        if address == REG_DROP_COUNT:
            return 0, FULL if self.drop_known else 0
        if address == REG_CHIP_COUNT:
            return (self.chip - 1) & 0xFFFFFF, FULL if self.quiet else 0
        if address == REG_PILOT_START:
            return self.pilot_start, FULL
        if address == REG_REF:
            return self.shadow.ref, FULL
        if address == REG_MU:
            return self.shadow.mu, FULL
        if REG_WINDOW0 <= address < REG_WINDOW0 + 4:
            return self.shadow.window[address - REG_WINDOW0], FULL
        if address == REG_LAST_SWAP:
            self.read_log.append((self.epoch, self.chip, self.event_index))
            return self.last_swap, FULL
        if address == REG_WADDR:
            return self.waddr, FULL
        if address == REG_WDATA:
            self._pass_window_check("weight read")
            cs, index = self._weight_address()
            real, imag = self.weights[cs][0][index], self.weights[cs][1][index]
            return ((real & 0x3FFF) << 14) | (imag & 0x3FFF), FULL
        if REG_CLIP_COUNT0 <= address < REG_CLIP_COUNT0 + 4:
            cs = address - REG_CLIP_COUNT0
            if self.settled and self.clip_known[cs]:
                return self.clip_counts[cs], FULL
            return self.clip_counts[cs], FULL & ~COUNT_MAX
        if REG_ERROR0 <= address < REG_ERROR0 + 8:
            self.read_log.append((self.epoch, self.chip, self.event_index))
            cs, part = (address - REG_ERROR0) // 2, (address - REG_ERROR0) % 2
            return self.errors[cs][part] & FULL, FULL
        return 0, FULL

    def _check_settled_reads(self):
        for epoch, chip, index in self.read_log:
            for change_epoch, change_chip in self.changes:
                if change_epoch == epoch and change_chip - EDGE_MARGIN < chip < change_chip + SETTLE_CHIPS:
                    raise ModelError("event %d: ERROR or LAST_SWAP read at chip %d, not settled after chip %d"
                                     % (index, chip, change_chip))


def error_magnitude(error):
    return math.hypot(error[0], error[1])

