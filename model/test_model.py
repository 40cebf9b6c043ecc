import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ceq_model as cm
import gen_cases as gen


class ConstantLink:
    def __init__(self, values):
        self.values = values

    def entry(self, chip, carrier, half):
        value = self.values(chip, carrier, half)
        return gen.sample_word(value[1]), gen.sample_word(value[0])


def chips_of(model):
    frames = []
    words = [word for word in model.expect if word >> 28 == cm.EXPECT_CHIP]
    for start in range(0, len(words), 4):
        frame = []
        for word in words[start:start + 4]:
            frame.append((cm.signed(word >> 10, 10), cm.signed(word, 10)))
        frames.append(frame)
    return frames


def falls(sequence):
    return all(later < earlier for earlier, later in zip(sequence, sequence[1:]))


def record_errors(path, cs):
    values = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("epoch "):
                field = line.split(" | ")[1 + cs].split()
                values.append(float(field[3]))
    return values


# arithmetic

def test_rshr_rounds_half_up():
    assert cm.rshr(5, 1) == 3
    assert cm.rshr(-5, 1) == -2
    assert cm.rshr(-6, 1) == -3
    assert cm.rshr(7, 0) == 7
    assert cm.rshr(-16384, 15) == 0
    assert cm.rshr(-16385, 15) == -1


def test_sat_and_signed():
    assert cm.sat(600, -512, 511) == 511
    assert cm.sat(-600, -512, 511) == -512
    assert cm.signed(0x800, 12) == -2048
    assert cm.signed(0x7FF, 12) == 2047
    assert cm.split_sample(0x800_7FF) == (-2048, 2047)


def test_pilot_chip_bits():
    word = 0b10_01_11_00
    assert cm.pilot_chip(word, 0) == (1, 1)
    assert cm.pilot_chip(word, 1) == (-1, -1)
    assert cm.pilot_chip(word, 2) == (-1, 1)
    assert cm.pilot_chip(word, 3) == (1, -1)


def test_tap_index():
    assert cm.tap_sample_index(10, 2, 0) == 15
    assert cm.tap_sample_index(10, 2, 1) == 14
    assert cm.tap_sample_index(10, 0, 16) == 3
    assert cm.tap_sample_index(0, 0, 0) == -1


def test_conjugate_product():
    assert cm.filter_sum([1000], [2000], [3], [4]) == (11000, -2000)


def test_output_scaling_and_saturation():
    assert cm.output_chip(16384 * 100 + 8192, -16384 * 100 - 8192, 6) == (101, -100)
    assert cm.output_chip(4096 * 2047, 4096 * -2048, 6) == (511, -512)
    assert cm.output_chip(3 << 20, 0, 15) == (0, 0)
    assert cm.output_chip(3 << 21, 0, 15) == (1, 0)


def test_reciprocal():
    assert cm.reciprocal(1) == (0, 65536)
    assert cm.reciprocal(3 << 20) == (21, 43690)
    assert cm.reciprocal(1 << 47) == (47, 65536)
    assert cm.reciprocal(65535) == (15, 32768)


def test_gain():
    assert cm.gain(64, 65536, 8192, -4096) == (2048, 1024)
    assert cm.gain(255, 65536, 524287, -524288) == (131071, 131071)
    assert cm.gain(0, 65536, 8192, 8192) == (0, 0)


def test_update_weight():
    assert cm.update_weight(4096, 0, 2048, 1024, 0, 16384, 14) == (3072, 2048)
    assert cm.update_weight(8000, -8000, 131071, 0, 1 << 20, -(1 << 20), 0) == (8191, -8191)


def test_pass_moves_despread_by_mu_times_error():
    corr = [([0] * 64, [0] * 64), ([0] * 64, [0] * 64)]
    corr[0][1][16] = 16384
    errors = [(8192, -4096), (0, 0), (0, 0), (0, 0)]
    weights = cm.default_weights()
    new, info = cm.nlms_pass(weights, corr, errors, 0x40404040, 6)
    assert info[0] == (1 << 28, 28, 65536)
    assert info[1] == (0, None, None)
    assert (new[0][0][16], new[0][1][16]) == (3072, 2048)
    assert new[1] == weights[1] and new[2] == weights[2] and new[3] == weights[3]
    # conj(dw) * z / 2^14 against mu * e with mu = 1/4
    delta = complex(new[0][0][16] - 4096, new[0][1][16])
    assert delta.conjugate() * 16384j / 16384 == complex(2048, -1024)


# frame level

def run_events(build):
    case = gen.Case("unit", "")
    build(case)
    return case, case.build()


def test_centre_tap_passes_odd_sample_nine_chips_later():
    def values(chip, carrier, half):
        if chip == 0 and carrier == 0 and half == 1:
            return (400, -800), (0, 0)
        return (0, 0), (0, 0)

    def build(case):
        case.link = ConstantLink(values)
        case.chips(12)
        case.end()

    _, model = run_events(build)
    frames = chips_of(model)
    assert frames[9][0] == (100, -200)
    assert all(frame == [(0, 0)] * 4 for index, frame in enumerate(frames) if index != 9)


def test_window_reload_gives_three_zero_frames():
    def build(case):
        case.link = ConstantLink(lambda chip, carrier, half: ((100, 40), (60, -20)))
        case.run_to(100)
        case.write(cm.REG_WINDOW0 + 1, 7)
        case.run_to(2 * cm.SYMBOL_CHIPS)
        case.end()

    _, model = run_events(build)
    frames = chips_of(model)
    assert frames[255] == [(25, 10), (15, -5), (25, 10), (15, -5)]
    for chip in (256, 257, 258):
        assert frames[chip] == [(0, 0)] * 4
    assert frames[259] == frames[255]


def test_swap_at_chip_24_and_last_swap():
    rng = gen.random.Random(7)
    code = gen.random_code(rng)
    plan = gen.PilotPlan(code, [(0, 1, 0)])

    def build(case):
        case.link = gen.Link(rng, 700, plan, gen.random_paths(rng))
        gen.warm_start(case, code, 1, 0, 2)
        case.run_to(100)
        case.write(cm.REG_CONTROL, gen.control(adapt=1, pilot=1))
        case.run_to(600)
        case.read(cm.REG_LAST_SWAP)
        case.read(cm.REG_STATUS)
        case.run_to(700)
        case.end()

    case, model = run_events(build)
    assert model.records[0]["swap"] == 2 * cm.SYMBOL_CHIPS + cm.SWAP_CHIP
    assert model.reads[0] == (536, cm.FULL)
    assert model.reads[1][0] & cm.STATUS_PILOT_ON
    assert model.reads[1][1] & cm.STATUS_PASS_BUSY and not model.reads[1][0] & cm.STATUS_PASS_BUSY
    assert model.records[0]["swap"] - (2 * cm.SYMBOL_CHIPS - 1) == 25


def test_sequence_error_drops_entry_and_clears_by_w1c():
    def build(case):
        case.link = ConstantLink(lambda chip, carrier, half: ((100, 40), (60, -20)))
        case.run_to(20)
        case.wrong_tag(gen.random.Random(1))
        case.run_to(40)
        case.read(cm.REG_STATUS)
        case.write(cm.REG_STATUS, cm.STATUS_SEQ_ERR)
        case.read(cm.REG_STATUS)
        case.end()

    _, model = run_events(build)
    assert len(chips_of(model)) == 40
    assert model.reads[0][0] & cm.STATUS_SEQ_ERR
    assert not model.reads[1][0] & cm.STATUS_SEQ_ERR


def test_register_reset_values():
    def build(case):
        for address in (0x00, 0x01, 0x03, 0x04, 0x05, 0x06, 0x07, 0x08, 0x0B, 0x0C, 0x0D, 0x0E, 0x10, 0x17,
                        0x0F, 0x18, 0xFFFF):
            case.read(address)
        case.end()

    _, model = run_events(build)
    values = [value for value, _ in model.reads]
    assert values == [0x0CE00420, 0x600, 0, 0xFFFFFF, 0, 0x4000, 0x40404040, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0]
    assert all(mask == cm.FULL for _, mask in model.reads)


def test_weight_write_clamps_and_lands_after_swap_in_pass_window():
    rng = gen.random.Random(9)
    code = gen.random_code(rng)
    plan = gen.PilotPlan(code, [(0, 1, 0)])
    index = cm.weight_index(2, 1, 5)

    def build(case):
        case.link = gen.Link(rng, 600, plan, gen.random_paths(rng), live=(0, 1, 2))
        gen.warm_start(case, code, 1, 0, 2)
        case.run_to(100)
        case.write(cm.REG_CONTROL, gen.control(adapt=1, pilot=1))
        case.run_to(520)
        case.write(cm.REG_WADDR, index)
        case.write(cm.REG_WDATA, gen.weight_word(-8192, 5))
        case.read(cm.REG_WDATA)
        case.run_to(600)
        case.end()

    _, model = run_events(build)
    assert model.reads[0][0] == gen.weight_word(-8191, 5)
    assert (model.weights[2][0][37], model.weights[2][1][37]) == (-8191, 5)


def test_weight_write_at_pass_edge_is_refused():
    rng = gen.random.Random(9)
    code = gen.random_code(rng)
    plan = gen.PilotPlan(code, [(0, 1, 0)])

    def build(case):
        case.link = gen.Link(rng, 600, plan, gen.random_paths(rng))
        gen.warm_start(case, code, 1, 0, 2)
        case.run_to(100)
        case.write(cm.REG_CONTROL, gen.control(adapt=1, pilot=1))
        case.run_to(514)
        case.write(cm.REG_WDATA, 0)
        case.end()

    with pytest.raises(cm.ModelError):
        run_events(build)


def test_code_write_on_word_in_use_is_refused():
    rng = gen.random.Random(3)
    code = gen.random_code(rng)
    plan = gen.PilotPlan(code, [(0, 1, 0)])

    def build(case):
        case.link = gen.Link(rng, 400, plan, gen.random_paths(rng))
        gen.warm_start(case, code, 1, 0, 2)
        case.run_to(100)
        case.write(cm.REG_CONTROL, gen.control(pilot=1))
        case.run_to(300)
        case.code(0, 2, 0)
        case.run_to(400)
        case.end()

    with pytest.raises(cm.ModelError):
        run_events(build)


# review case R1

def adapt90_errors(model, cs):
    return [cm.error_magnitude(record["errors"][cs]) for record in model.records]


def test_r1_despread_error_falls_in_model():
    model = gen.case_adapt90().build()
    for cs in (0, 3):
        errors = adapt90_errors(model, cs)
        assert len(errors) == 6
        assert falls(errors), errors
        assert errors[-1] < 0.35 * errors[0]


def test_r1_record_holds_falling_error():
    path = os.path.join(gen.CASES_DIR, "adapt90", "record.txt")
    model = gen.case_adapt90().build()
    for cs in (0, 3):
        recorded = record_errors(path, cs)
        assert falls(recorded), recorded
        assert recorded == [round(value, 1) for value in adapt90_errors(model, cs)]


def test_r1_unconjugated_filter_makes_error_grow(monkeypatch):
    # the filter without the weight conjugate is the fault of review case R1
    def unconjugated(weight_r, weight_i, sample_r, sample_i):
        real = sum(map(cm.mul, weight_r, sample_r)) - sum(map(cm.mul, weight_i, sample_i))
        imag = sum(map(cm.mul, weight_r, sample_i)) + sum(map(cm.mul, weight_i, sample_r))
        return real, imag

    monkeypatch.setattr(cm, "filter_sum", unconjugated)
    model = gen.case_adapt90().build()
    for cs in (0, 3):
        errors = adapt90_errors(model, cs)
        assert not falls(errors)
        assert errors[-1] > 1.5 * errors[0]


def test_falling_check_rejects_a_rise():
    assert falls([5.0, 4.0, 3.0])
    assert not falls([5.0, 4.0, 4.5])
    assert not falls([5.0, 5.0])


# generated files

@pytest.mark.parametrize("build", gen.CASES, ids=lambda build: build.__name__[len("case_"):])
def test_generated_files_are_current(build):
    case = build()
    model = case.build()
    folder = os.path.join(gen.CASES_DIR, case.name)
    with open(os.path.join(folder, "stim.hex")) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == "// " + gen.HEADER
    assert lines[1:] == ["%032x" % word for word in case.words]
    with open(os.path.join(folder, "expect.hex")) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == "// " + gen.HEADER
    assert lines[1:] == ["%08x" % word for word in cm.compress_expect(model.expect)]


def test_correlation_wraps_at_21_bits():
    assert cm.wrap(1 << 20, 21) == -(1 << 20)
    assert cm.wrap(-(1 << 20), 21) == -(1 << 20)
    assert cm.wrap((1 << 20) - 1, 21) == (1 << 20) - 1


# test mode

def pilot_setup(case, code, rng, chips, windows=(24, 24, 24, 24)):
    case.link = gen.Link(rng, chips, gen.PilotPlan(code, [(0, 2, 0x40)]), gen.random_paths(rng), align=windows)
    gen.warm_start(case, code, 2, 0x40, 2, adapt=0, windows=windows)
    case.run_to(100)
    case.write(cm.REG_CONTROL, gen.control(pilot=1))


def test_mode_code_write_leaves_memory():
    def outcome(test_mode, data_offset):
        rng = gen.random.Random(11)
        code = gen.random_code(rng)

        def build(case):
            pilot_setup(case, code, rng, 3 * cm.SYMBOL_CHIPS + 80)
            case.run_to(300)
            case.drain()
            case.test(test_mode)
            case.code(1, 0x45, code[1][0x45] ^ data_offset)
            case.test(False)
            case.run_to(3 * cm.SYMBOL_CHIPS + 80)
            case.read_errors()
            case.end()

        return run_events(build)[1]

    unchanged = outcome(False, 0)
    assert outcome(True, 0x5A5A5A5A).expect == unchanged.expect
    assert outcome(True, 0x5A5A5A5A).reads == unchanged.reads
    assert outcome(False, 0x5A5A5A5A).reads != unchanged.reads


def test_mode_code_write_to_start_word_is_refused():
    rng = gen.random.Random(12)
    code = gen.random_code(rng)

    def build(case):
        pilot_setup(case, code, rng, 400)
        case.run_to(300)
        case.test(True)
        case.code(0, 0x41, 0)
        case.end()

    with pytest.raises(cm.ModelError):
        run_events(build)


def test_mode_chips_keep_ring_words_of_256_chips_earlier():
    rng = gen.random.Random(13)
    samples = {}

    def values(chip, carrier, half):
        key = (chip, carrier, half)
        if key not in samples:
            samples[key] = tuple((rng.randrange(-300, 300), rng.randrange(-300, 300)) for _ in range(2))
        return samples[key]

    def replayed(chip, carrier, half):
        if 300 <= chip < 304:
            return values(chip - cm.SYMBOL_CHIPS, carrier, half)
        return values(chip, carrier, half)

    def build(case, link, test):
        case.link = ConstantLink(link)
        for ring in range(4):
            case.write(cm.REG_WINDOW0 + ring, 22)
        case.run_to(300)
        case.test(test)
        case.run_to(304)
        case.test(False)
        case.run_to(400)
        case.end()

    _, tested = run_events(lambda case: build(case, values, True))
    _, plain = run_events(lambda case: build(case, replayed, False))
    free = [index for index, word in enumerate(tested.expect) if word & cm.EXPECT_FREE]
    assert free == list(range(4 * 300, 4 * (303 + cm.TEST_FLUSH_FRAMES + 1)))
    assert all(tested.expect[index] == plain.expect[index] for index in range(len(plain.expect))
               if index not in free)
    # the ring words of chips 300 to 303 are read in checked frames
    _, written = run_events(lambda case: build(case, values, False))
    assert any(written.expect[index] != plain.expect[index] for index in range(len(plain.expect))
               if index not in free)


def test_mode_window_too_small_is_refused():
    def build(case):
        case.link = ConstantLink(lambda chip, carrier, half: ((10, 20), (30, 40)))
        case.run_to(300)
        case.test(True)
        case.run_to(304)
        case.test(False)
        case.end()

    with pytest.raises(cm.ModelError):
        run_events(build)


@pytest.mark.parametrize("step", ["scan", "core", "wdata", "timed_core"])
def test_mode_refusals(step):
    def build(case):
        case.link = ConstantLink(lambda chip, carrier, half: ((10, 20), (30, 40)))
        case.run_to(20)
        if step == "timed_core":
            case.reset(core=True, timed=True)
            return
        case.test(True, scan_en=step == "scan")
        if step == "core":
            case.reset(core=True)
        elif step == "wdata":
            case.read(cm.REG_WDATA)
        case.end()

    with pytest.raises(cm.ModelError):
        run_events(build)


def test_wacc_gain_lands_on_its_bound():
    case = gen.case_wacc()
    model = case.build()
    record = [item for item in model.records if item["epoch"] == 2][0]
    ref, mu = [int(value, 16) for value in case.notes[0].replace(",", "").split()[1:4:2]]
    energy, lead, recip = record["energy"][0]
    kk = ((mu >> 8) & 0xFF) * recip
    assert (-(kk * record["errors"][1][1])) >> 23 == 262143
    assert cm.gain((mu >> 8) & 0xFF, recip, *record["errors"][1])[1] == 131071
    assert record["energy"][1][1] <= 8


# saturation counts

def ring_link(values):
    # values[ring] is the (I, Q) of every sample of ring (c, a) = (ring // 2, ring % 2)
    return ConstantLink(lambda chip, carrier, half: (values[2 * carrier], values[2 * carrier + 1]))


def count_reads(model, first=0):
    return [value for value, _ in model.reads[first:first + 4]]


def test_id_holds_revision_4():
    def build(case):
        case.read(cm.REG_ID)
        case.end()

    _, model = run_events(build)
    assert model.reads[0] == (0x0CE00420, cm.FULL)
    assert (model.reads[0][0] >> 8) & 0xFF == 0x04


def test_saturation_is_judged_after_rounding():
    # OUT_SCALE 5 with a weight of 4096 halves the sample, rounding half up
    for sample, clipped in ((1022, False), (1023, True), (-1025, False), (-1026, True)):
        assert cm.output_clipped(4096 * sample, 0, 5) == clipped
        assert cm.output_clipped(0, 4096 * sample, 5) == clipped
    assert cm.output_chip(4096 * 1023, 4096 * -1026, 5) == (511, -512)
    assert cm.output_chip(4096 * 1022, 4096 * -1025, 5) == (511, -512)


def test_count_step_rules():
    assert cm.clip_count_next(5, True, True) == 1
    assert cm.clip_count_next(5, True, False) == 0
    assert cm.clip_count_next(5, False, True) == 6
    assert cm.clip_count_next(5, False, False) == 5
    assert cm.clip_count_next(0xFFFE, False, True) == 0xFFFF
    assert cm.clip_count_next(0xFFFF, False, True) == 0xFFFF
    assert cm.clip_count_next(0xFFFF, True, True) == 1


def test_chip_counts_once_for_i_and_q_on_its_own_stream():
    # OUT_SCALE 4 passes the centre tap sample unscaled: I only, both, neither and Q only saturate
    values = ((600, 10), (-700, 520), (511, -512), (3, -513))

    def build(case):
        case.link = ring_link(values)
        case.write(cm.REG_CONTROL, gen.control(out_scale=4))
        case.run_to(40)
        case.drain()
        case.read_counts()
        case.end()

    _, model = run_events(build)
    assert count_reads(model) == [31, 31, 0, 31]
    assert all(mask == cm.FULL for _, mask in model.reads)
    flags = [bool(word & cm.EXPECT_CLIPPED) for word in model.expect if word >> 28 == cm.EXPECT_CHIP]
    assert flags[:36] == [False] * 36
    assert flags[36:] == [True, True, False, True] * 31


def test_reload_frames_never_count_and_drops_do():
    values = ((600, 0), (600, 0), (600, 0), (600, 0))

    def build(case, ready):
        case.link = ring_link(values)
        case.write(cm.REG_CONTROL, gen.control(out_scale=4))
        case.run_to(100)
        case.write(cm.REG_WINDOW0 + 2, 5)
        if ready:
            case.ready(250, 60)
        case.run_to(300)
        case.ready(0, 0)
        case.drain()
        case.read_counts()
        case.end()

    _, model = run_events(lambda case: build(case, False))
    assert count_reads(model) == [300 - 9 - 3] * 4
    frames = chips_of(model)
    assert frames[256] == [(0, 0)] * 4 and frames[259] == [(511, 0)] * 4
    _, dropped = run_events(lambda case: build(case, True))
    assert count_reads(dropped) == count_reads(model)
    assert dropped.reads[-1][1] == cm.FULL


def test_clear_by_any_data_and_reset():
    values = ((600, 0), (600, 0), (600, 0), (600, 0))

    def build(case):
        case.link = ring_link(values)
        case.write(cm.REG_CONTROL, gen.control(out_scale=4))
        case.run_to(30)
        case.drain()
        case.write(cm.REG_CLIP_COUNT0 + 1, 0x12345678)
        case.write(cm.REG_CLIP_COUNT0 + 2, 0)
        case.read_counts()
        case.read(cm.REG_CLIP_COUNT0 + 4)
        case.run_to(60)
        case.partial(1, gen.random.Random(1))
        case.reset(core=True)
        case.read_counts()
        case.end()

    _, model = run_events(build)
    assert count_reads(model) == [21, 0, 0, 21]
    assert model.reads[4] == (0, cm.FULL)
    assert count_reads(model, 5) == [0, 0, 0, 0]
    assert all(mask == cm.FULL for _, mask in model.reads)


def test_count_in_traffic_is_left_to_the_bench():
    values = ((600, 0), (600, 0), (600, 0), (600, 0))

    def build(case):
        case.link = ring_link(values)
        case.write(cm.REG_CONTROL, gen.control(out_scale=4))
        case.run_to(30)
        case.read(cm.REG_CLIP_COUNT0)
        case.write(cm.REG_CLIP_COUNT0 + 3, 0)
        case.run_to(60)
        case.drain()
        case.read_counts()
        case.write(cm.REG_CLIP_COUNT0 + 3, 0)
        case.read(cm.REG_CLIP_COUNT0 + 3)
        case.end()

    _, model = run_events(build)
    assert model.reads[0] == (21, cm.FULL & ~0xFFFF)
    assert model.reads[1:4] == [(51, cm.FULL)] * 3
    assert model.reads[4] == (30, cm.FULL & ~0xFFFF)
    assert model.reads[5] == (0, cm.FULL)


def test_counts_hold_at_ffff():
    case = gen.case_clip_saturate()
    model = case.build()
    addresses = [address for kind, address, _, _, _ in map(cm.decode_event, case.events) if kind == cm.KIND_READ]
    values = [value for address, (value, _) in zip(addresses, model.reads) if address != cm.REG_STATUS]
    assert values[0:4] == [0xFFFE, 0xFFFE, 0xFFFE, 0]
    assert values[4:24] == [0xFFFF, 0xFFFF, 0xFFFF, 0] * 5
    assert values[24:] == [0, 0, 0, 0, 1, 1, 1, 0]
    assert model.reads[0][1] == cm.FULL


def test_repeat_word_stands_for_copies_of_a_frame():
    frame = [cm.expect_chip(cs, cs, -cs) for cs in range(4)]
    other = [cm.expect_chip(cs, 7, 7, True) for cs in range(4)]
    words = frame * 300 + other + [cm.EXPECT_RESET << 28] + other * 255 + [cm.EXPECT_END << 28]
    packed = cm.compress_expect(words)
    assert packed[:5] == frame + [(cm.EXPECT_REPEAT << 28) | 299]
    assert len(packed) == 5 + 4 + 1 + 4 * 255 + 1
    expanded = []
    for word in packed:
        if word >> 28 == cm.EXPECT_REPEAT:
            expanded.extend(expanded[-4:] * (word & 0xFFFFFF))
        else:
            expanded.append(word)
    assert expanded == words


def test_repeat_event_plays_the_block_again():
    def build(case):
        case.link = ring_link(((600, 0), (0, 0), (0, 0), (0, 0)))
        case.write(cm.REG_CONTROL, gen.control(out_scale=4))
        case.run_to(12)
        case.repeat(2, 100)
        case.drain()
        case.read_counts()
        case.end()

    case, model = run_events(build)
    assert case.total_chips == 212
    assert len(chips_of(model)) == 212
    assert count_reads(model) == [212 - 9, 0, 0, 0]


# CLIP_SEEN

SEEN_ALL = 0xF * cm.STATUS_CLIP_SEEN0


def seen_reads(case, model):
    # value and mask of bits [11:8] of every STATUS read
    result = []
    index = 0
    for word in case.events:
        kind, address, _, _, _ = cm.decode_event(word)
        if kind != cm.KIND_READ:
            continue
        if address == cm.REG_STATUS:
            value, mask = model.reads[index]
            result.append((value & SEEN_ALL, mask & SEEN_ALL))
        index += 1
    return result


def test_seen_step_rules():
    assert cm.clip_seen_next(False, False, False) is False
    assert cm.clip_seen_next(True, False, False) is True
    assert cm.clip_seen_next(True, True, False) is False
    assert cm.clip_seen_next(False, False, True) is True
    assert cm.clip_seen_next(True, True, True) is True
    assert cm.clip_seen_next(False, True, True) is True


@pytest.mark.parametrize("ring", range(4))
def test_seen_set_by_own_stream_only(ring):
    # one ring saturates, the others sit exactly on the bound, which is not saturation
    values = [(511, -512)] * 4
    values[ring] = (600, -10)

    def build(case):
        case.link = ring_link(values)
        case.write(cm.REG_CONTROL, gen.control(out_scale=4))
        case.read(cm.REG_STATUS)
        case.run_to(40)
        case.drain()
        case.read(cm.REG_STATUS)
        case.read_counts()
        case.end()

    case, model = run_events(build)
    assert seen_reads(case, model) == [(0, SEEN_ALL), (cm.STATUS_CLIP_SEEN0 << ring, SEEN_ALL)]
    assert count_reads(model, 2) == [31 if cs == ring else 0 for cs in range(4)]


def test_seen_w1c_leaves_counts_and_clears_on_reset():
    values = ((600, 0), (600, 0), (600, 0), (600, 0))

    def build(case):
        case.link = ring_link(values)
        case.write(cm.REG_CONTROL, gen.control(out_scale=4))
        case.run_to(30)
        case.drain()
        case.read(cm.REG_STATUS)
        case.write(cm.REG_STATUS, 0x500)
        case.read(cm.REG_STATUS)
        case.write(cm.REG_STATUS, cm.FULL & ~SEEN_ALL)
        case.read(cm.REG_STATUS)
        case.read_counts()
        case.clear_counts()
        case.read(cm.REG_STATUS)
        case.run_to(60)
        case.partial(1, gen.random.Random(1))
        case.reset(core=True)
        case.read(cm.REG_STATUS)
        case.end()

    case, model = run_events(build)
    assert seen_reads(case, model) == [(SEEN_ALL, SEEN_ALL), (0xA00, SEEN_ALL), (0xA00, SEEN_ALL),
                                       (0xA00, SEEN_ALL), (0, SEEN_ALL)]
    assert count_reads(model, 3) == [21] * 4


def test_seen_in_traffic_is_left_to_the_bench():
    values = ((600, 0), (0, 0), (0, 0), (0, 0))

    def build(case):
        case.link = ring_link(values)
        case.write(cm.REG_CONTROL, gen.control(out_scale=4))
        case.run_to(10)
        case.read(cm.REG_STATUS)
        case.run_to(14)
        case.read(cm.REG_STATUS)
        case.run_to(30)
        case.read(cm.REG_STATUS)
        case.write(cm.REG_STATUS, SEEN_ALL)
        case.run_to(50)
        case.read(cm.REG_STATUS)
        case.drain()
        case.read(cm.REG_STATUS)
        case.write(cm.REG_STATUS, SEEN_ALL)
        case.read(cm.REG_STATUS)
        case.end()

    case, model = run_events(build)
    bit = cm.STATUS_CLIP_SEEN0
    # the first saturated chip is chip 9, so at chip 10 and 14 it may still be in flight, and the
    # other three bits may already hold chips offered after the read; after the clear in traffic
    # only a clear after a drain makes the bits known again
    assert seen_reads(case, model) == [(bit, 0), (bit, 0), (bit, bit), (bit, 0), (bit, 0), (0, SEEN_ALL)]


def test_seen_sets_while_the_count_holds_at_ffff():
    values = ((600, 0), (0, 0), (600, 0), (0, 0))
    case = gen.Case("unit", "")
    case.link = ring_link(values)
    case.write(cm.REG_CONTROL, gen.control(out_scale=4))
    case.run_to(20)
    case.drain()
    case.write(cm.REG_STATUS, SEEN_ALL)
    case.read(cm.REG_STATUS)
    case.run_to(21)
    case.drain()
    case.read(cm.REG_STATUS)
    case.read_counts()
    case.end()
    model = cm.Model()
    model.clip_counts = [cm.COUNT_MAX] * 4
    model.run(case.events)
    assert seen_reads(case, model) == [(0, SEEN_ALL), (0x500, SEEN_ALL)]
    assert count_reads(model, 2) == [cm.COUNT_MAX] * 4


def test_saturate_case_sees_bits_at_ffff():
    case = gen.case_clip_saturate()
    model = case.build()
    assert seen_reads(case, model) == [(0, SEEN_ALL), (0x700, SEEN_ALL)]


# sizes below 32 taps

@pytest.fixture(params=[16, 20, 24, 28])
def taps(request):
    cm.set_taps(request.param)
    yield request.param
    cm.set_taps(32)


def test_size_is_refused_off_the_steps():
    for size in (12, 30, 36):
        with pytest.raises(ValueError):
            cm.set_taps(size)
    assert cm.TAPS == 32


def test_size_sets_index_centre_and_id(taps):
    assert cm.weight_index(1, 0, 0) == 2 * taps
    assert cm.weight_index(3, 1, taps - 1) == 8 * taps - 1
    for cs, (real, imag) in enumerate(cm.default_weights()):
        assert len(real) == len(imag) == 2 * taps
        assert [index for index, value in enumerate(real) if value] == [(cs % 2) * taps + taps // 2]

    def build(case):
        case.read(cm.REG_ID)
        case.end()

    _, model = run_events(build)
    assert model.reads[0] == (0x0CE00400 | taps, cm.FULL)


def test_size_moves_centre_tap_delay(taps):
    def values(chip, carrier, half):
        if chip == 0 and carrier == 0 and half == 1:
            return (400, -800), (0, 0)
        return (0, 0), (0, 0)

    def build(case):
        case.link = ConstantLink(values)
        case.chips(12)
        case.end()

    _, model = run_events(build)
    frames = chips_of(model)
    assert cm.centre_lead() == 1 + taps // 4
    assert frames[cm.centre_lead()][0] == (100, -200)
    assert all(frame == [(0, 0)] * 4 for index, frame in enumerate(frames) if index != cm.centre_lead())


def test_size_weight_index_reaches_carrier_stream_1(taps):
    # a unit weight at index 2 TAPS (cs 1, antenna 0, tap 0) with both default centre taps of carrier 0
    # cleared gives carrier-stream 1 the odd antenna-0 sample of the chip before and carrier-stream 0 nothing
    def values(chip, carrier, half):
        return ((64 * (chip + 1), -32 * half), (500, 500)) if carrier == 0 else ((0, 0), (0, 0))

    def build(case):
        case.link = ConstantLink(values)
        for index, value in ((cm.weight_index(0, 0, taps // 2), 0), (cm.weight_index(1, 1, taps // 2), 0),
                             (2 * taps, 4096)):
            case.write(cm.REG_WADDR, index)
            case.write(cm.REG_WDATA, gen.weight_word(value, 0))
        case.chips(4)
        case.end()

    _, model = run_events(build)
    frames = chips_of(model)
    assert [frame[0] for frame in frames] == [(0, 0)] * 4
    assert [frame[1] for frame in frames] == [(0, 0)] + [(16 * chip, -8) for chip in range(1, 4)]


def test_size_refuses_index_beyond_the_weights(taps):
    def build(case):
        case.write(cm.REG_WADDR, 8 * taps)
        case.read(cm.REG_WDATA)


# code writes and register accesses placed against resets

def pilot_errors_after_placed_writes(after):
    def build(case):
        case.code_words([[0] * 256, [0] * 256], range(16))
        case.drain()
        case.code_across_reset(100, 3000, 1000, before=(0, 1, cm.FULL), after=after)
        case.drain()
        case.write(cm.REG_PILOT_START, gen.pilot_start(0, 0))
        case.write(cm.REG_CONTROL, gen.control(pilot=1))
        case.link = gen.Sparse({(0, 0, 3): (400, 0), (0, 0, 19): (800, 0), (1, 0, 19): (400, 0)})
        case.run_to(cm.SYMBOL_CHIPS)
        case.end()

    _, model = run_events(build)
    return model.records[-1]["errors"]


def test_code_write_before_the_fall_is_made():
    errors = pilot_errors_after_placed_writes([])
    # word 0 keeps chips 1+j and word 1 takes -1-j
    assert errors[0] == (0x4000 - 100 + 200, 0x4000 + 100 - 200)


@pytest.mark.parametrize("edge,made", [(1, False), (2, False), (3, True)])
def test_code_writes_after_the_release(edge, made):
    errors = pilot_errors_after_placed_writes([(edge, (1, 1, cm.FULL))])
    sign = -1 if made else 1
    assert errors[2] == (0x4000 - sign * 100, 0x4000 + sign * 100)


def test_code_write_with_edge_needs_placed_reset():
    def build(case):
        case.code(0, 1, 0, edge=3)
        case.end()

    with pytest.raises(cm.ModelError):
        run_events(build)


def test_size_cases_are_written_with_their_phases(tmp_path):
    # the generator's own checks of the index, pass and last-tile phases run at 20 taps (five tiles)
    try:
        gen.main(["--taps", "20", "--out", str(tmp_path), "adapt90", "wacc", "clip_window"])
    finally:
        cm.set_taps(32)
        gen.CASES_DIR = gen.CASES_DIR_DEFAULT
    for name, note in (("wacc", "note index 40 "), ("adapt90", "note 18 of the 20 weights"),
                       ("clip_window", "note with the last tile's weights left at 0")):
        with open(os.path.join(tmp_path, name, "record.txt")) as handle:
            lines = handle.read().splitlines()
        assert lines[2] == "taps 20"
        assert any(line.startswith(note) for line in lines)


def test_placed_reset_needs_its_access():
    def build(case):
        case.add(cm.KIND_RESET, 1, 100, cm.PLACE_ACCESS_FALL, 52000)
        case.drain()
        case.end()

    with pytest.raises(cm.ModelError):
        run_events(build)


def test_access_before_the_fall_is_made_after_the_reset():
    def build(case):
        case.write(cm.REG_MU, 0x12345678)
        case.drain()
        case.access_before_fall(52, 119, cm.REG_MU, data=0xF27B562D)
        case.read(cm.REG_MU, alternative=0x40404040)
        case.drain()
        case.access_before_fall(20, 100, cm.REG_MU, alternative=0xF27B562D)
        case.end()

    case, model = run_events(build)
    assert [value for value, _ in model.reads] == [0xF27B562D, 0x40404040]
    reads = [cm.decode_event(word) for word in case.words if word >> 124 == cm.KIND_READ]
    assert [(a & cm.READ_ALTERNATIVE, d) for _, a, _, _, d in reads] == [(cm.READ_ALTERNATIVE, 0x40404040),
                                                                        (cm.READ_ALTERNATIVE, 0xF27B562D)]


def test_arming_during_rst_smp_n_arms_the_reader():
    def build(case):
        case.access_before_release(46, 150, cm.REG_CONTROL, gen.control(pilot=1))
        case.read(cm.REG_CONTROL)
        case.end()

    _, model = run_events(build)
    assert model.reads[0][0] & 2


# backlog, stopped-stream weight access and retargets

def test_weight_access_with_the_stream_stopped_sees_the_active_set():
    rng = gen.random.Random(5)
    code = gen.random_code(rng)
    plan = gen.PilotPlan(code, [(0, 0, 0)])

    def build(case):
        case.link = gen.Link(rng, 300, plan, gen.random_paths(rng))
        case.code_words(code, range(32))
        case.write(cm.REG_PILOT_START, gen.pilot_start(0, 0))
        case.write(cm.REG_CONTROL, gen.control(adapt=1, pilot=1))
        case.run_to(cm.SYMBOL_CHIPS)
        case.drain()
        case.read(cm.REG_STATUS)
        case.write(cm.REG_WADDR, cm.weight_index(0, 0, 16))
        case.read(cm.REG_WDATA)
        case.write(cm.REG_WDATA, gen.weight_word(100, -200))
        case.write(cm.REG_WADDR, cm.weight_index(1, 0, 16))
        case.read(cm.REG_WDATA)
        case.run_to(300)
        case.read(cm.REG_WDATA)
        case.write(cm.REG_WADDR, cm.weight_index(0, 0, 16))
        case.read(cm.REG_WDATA)
        case.end()

    case, model = run_events(build)
    status, before, other, other_after, written = model.reads
    assert status[0] & cm.STATUS_PASS_BUSY and status[1] & cm.STATUS_PASS_BUSY
    assert before == (4096 << 14, cm.FULL)
    assert other[0] == 0 and other_after[0] != 0
    assert written[0] == gen.weight_word(100, -200)


def test_stopped_pass_access_reads_the_default_set_before_the_swap():
    case = gen.Case("unit", "")
    case.link = None
    gen.stopped_pass_access(case)
    case.end()
    model = case.build()
    reads = [cm.decode_event(word) for word in case.words if cm.decode_event(word)[0] == cm.KIND_READ]
    bounded = [read for read in reads if read[4]]
    assert [read[1] for read in bounded] == [cm.REG_WDATA]
    assert bounded[0][2] == 4096 << 14 and bounded[0][3] == cm.FULL
    assert reads[-1][1] == cm.REG_WDATA and reads[-1][2] != 4096 << 14
    assert model.records[-1]["swap"] == cm.SYMBOL_CHIPS + cm.SWAP_CHIP


def test_backlog_burst_expects_every_chip_and_smp_ovf_clear():
    case = gen.case_smp_fast()
    case.build()
    reads = [cm.decode_event(word) for word in case.words if cm.decode_event(word)[0] == cm.KIND_READ]
    count, status = reads[-2:]
    assert (count[1], count[2], count[3]) == (cm.REG_CHIP_COUNT, case.chip - 1, cm.FULL)
    assert status[3] & cm.STATUS_SMP_OVF and not status[2] & cm.STATUS_SMP_OVF
    assert status[3] & status[2] & cm.STATUS_BACKLOG


def retarget_errors(model):
    return [record["errors"][0] for record in model.records if record["epoch"] == 2]


def test_each_retarget_shows_a_stale_first_chip_in_error(monkeypatch):
    # chip 0 of each start word made equal to the chip the reader held before must change ERROR of
    # that start alone, so a first pilot frame that keeps the old chip cannot pass
    retargets = gen.RETARGETS
    fresh = retarget_errors(gen.case_pilot_lead().build())
    assert len(fresh) == len(retargets)
    held = 0
    for index, (starts, *rest) in enumerate(retargets):
        for _, bits in starts:
            assert bits != held
            before, held = held, bits
        stale = list(retargets)
        stale[index] = (starts[:-1] + ((starts[-1][0], before),), *rest)
        monkeypatch.setattr(gen, "RETARGETS", tuple(stale))
        errors = retarget_errors(gen.case_pilot_lead().build())
        assert [errors[k] != fresh[k] for k in range(len(fresh))] == [k == index for k in range(len(fresh))]


def queued_reads_before_reset(chips_after, drain=False):
    def build(case):
        case.link = ConstantLink(lambda chip, carrier, half: ((0, 0), (0, 0)))
        case.chips(20)
        for _ in range(20):
            case.read(cm.REG_WDATA)
        case.chips(chips_after)
        if drain:
            case.drain()
        case.reset(core=True)
        case.chips(4)
        case.end()

    return build


def test_reset_behind_a_queue_of_accesses_is_refused():
    # twenty WDATA reads keep the bench's master busy for about 42 chips at pace 4, so the
    # reset 50 chips after them passes the per-access clearance but not the queue's end
    assert 50 >= cm.ACCESS_CLEARANCE
    with pytest.raises(cm.ModelError, match="queued register accesses"):
        run_events(queued_reads_before_reset(50))
    run_events(queued_reads_before_reset(100))
    run_events(queued_reads_before_reset(50, drain=True))
