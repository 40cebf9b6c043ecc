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
    assert values == [0x0CE00120, 0x600, 0, 0xFFFFFF, 0, 0x4000, 0x40404040, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0]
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
    assert lines[1:] == ["%08x" % word for word in model.expect]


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
