# Reference model checks

import filecmp
import os
import subprocess
import sys

import numpy as np
import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import cir_model as model  # noqa: E402

FILL = model.POSITIONS - 1
SYMBOL = model.POSITIONS


def configuration(code, symbols, loop=0, track=0):
    writes = [(model.ADDR_CODE + i, v) for i, v in enumerate(model.code_to_registers(*code))]
    writes += [(model.ADDR_SYMBOLS, symbols - 1), (model.ADDR_LOOP, loop),
               (model.ADDR_TRACK, track), (model.ADDR_CTRL, 1)]
    return writes


def stream(code, paths, count, first=0, carrier_step=0.0, noise=0.0, seed=0):
    samples = model.channel_samples(*code, paths, first * model.LANES, count * model.LANES,
                                    carrier_step, noise, seed)
    return [model.STIM_VALID | word for word in model.pack_words(samples)]


def play(lines, writes, phasor_bits=5, scripted=False):
    return model.simulate(lines, [writes], phasor_bits=phasor_bits, scripted_release=scripted)


# Phasor table

@pytest.mark.parametrize("phasor_bits, entries", [
    (4, {0: (7, 0), 4: (6, 3), 8: (5, 5), 16: (0, 7), 32: (-7, 0), 40: (-5, -5), 48: (0, -7)}),
    (5, {0: (15, 0), 1: (15, 1), 4: (14, 6), 8: (11, 11), 16: (0, 15), 40: (-11, -11), 60: (14, -6)}),
    (6, {0: (31, 0), 4: (29, 12), 8: (22, 22), 24: (-22, 22), 48: (0, -31)}),
    (7, {0: (63, 0), 1: (63, 6), 4: (58, 24), 8: (45, 45), 33: (-63, -6), 56: (45, -45)}),
])
def test_phasor_table(phasor_bits, entries):
    print(f"checking the phasor table for PHASOR_BITS {phasor_bits}")
    table = model.phasor_table(phasor_bits)
    assert len(table) == 64
    for index, value in entries.items():
        assert table[index] == value, index
    for index in range(1, 64):
        assert table[index][0] == table[64 - index][0]
        assert table[index][1] == -table[64 - index][1]


def test_rotation_and_normalization():
    print("checking rotation and normalization")
    assert model.rotate(100, -50, 11, 11, 5) == (34, -103)
    assert model.rotate(-127, 0, 15, 0, 5) == (-119, 0)
    assert model.rotate(127, 127, 45, 45, 7) == (179, 0)
    assert model.normalize(15, -3) == (15, -3)
    assert model.normalize(-16, 3) == (-8, 1)
    assert model.normalize(1000, -250) == (15, -4)
    assert model.normalize(-32768, 32767) == (-8, 7)
    assert model.sat16(40000) == 32767
    assert model.sat16(-40000) == -32768


# Correlation

def test_correlation_matches_mismatch_count():
    print("checking lane sums against the tap mismatch count")
    code = model.random_code(3, 70)
    nz, sgn = code
    rng = np.random.default_rng(4)
    words = [int(w) for w in rng.integers(0, 1 << 16, size=FILL + 40)]
    core = model.Core()
    for addr, data in configuration(code, 8):
        core.write(addr, data)
    records = [core.word(word, index == 0) for index, word in enumerate(words)]
    nonzero = sum(nz)
    for k in range(FILL, len(words)):
        for lane in range(model.LANES):
            for part, key in ((0, "s_i"), (1, "s_q")):
                mismatches = 0
                for p in range(model.POSITIONS):
                    sample = (words[k - FILL + p] >> (2 * lane + part)) & 1
                    mismatches += nz[p] & (sgn[p] ^ sample)
                assert records[k][key][lane] == nonzero - 2 * mismatches


def test_clean_path_peak():
    print("checking the correlation peak of a single clean path")
    code = model.random_code(5, 100)
    lag = 300
    lines = stream(code, [model.Path(lag, 1 + 1j)], FILL + 2 * SYMBOL + 20)
    core = play(lines, configuration(code, 2))
    assert len(core.images) == 1
    image = core.images[0]
    single = (100 * 15 + 8) >> 4
    assert list(image.i[lag:lag + 8]) == [2 * single] * 8
    assert list(image.q[lag:lag + 8]) == [2 * single] * 8
    magnitude = np.abs(image.i) + np.abs(image.q)
    assert int(np.argmax(magnitude)) == lag
    assert magnitude[lag - 1] < magnitude[lag] and magnitude[lag + 8] < magnitude[lag]
    assert core.peak_lag == lag and core.peak_mag == 4 * single


# Accumulation

def test_first_symbol_writes_without_adding():
    print("checking that the first symbol of an image overwrites the bank")
    code = model.random_code(6, 90)
    lines = stream(code, [model.Path(40, 0.7 - 0.7j), model.Path(47, 0.3j)],
                   FILL + 6 * SYMBOL + 30, noise=0.7, seed=6)
    core = play(lines, configuration(code, 2))
    assert [image.half for image in core.images] == [0, 1, 0]
    third = core.images[2]
    rows = [r for r in core.words if r["m"] is not None and r["k"] >= FILL + 4 * SYMBOL
            and r["k"] < FILL + 6 * SYMBOL]
    expected_i = np.zeros((model.ROWS, model.LANES), dtype=np.int64)
    expected_q = np.zeros((model.ROWS, model.LANES), dtype=np.int64)
    for r in rows:
        expected_i[r["m"]] += r["r_i"]
        expected_q[r["m"]] += r["r_q"]
    assert np.array_equal(third.i, expected_i.reshape(-1))
    assert np.array_equal(third.q, expected_q.reshape(-1))


def test_accumulation_saturates():
    print("checking saturation at +32767 and -32768")
    code = model.random_code(7, 110)
    lag = 500
    lines = stream(code, [model.Path(lag, 1 - 1j)], FILL + 3 * SYMBOL + 20)
    core = model.Core()
    for addr, data in configuration(code, 3):
        core.write(addr, data)
    row, lane = divmod(lag, model.LANES)
    for index, line in enumerate(lines):
        record = core.word(line & 0xFFFF, index == 0)
        if record["m"] == model.POSITIONS - 1 and record["k"] == FILL + model.POSITIONS - 1:
            core.bank_i[0, row, lane] = 32700
            core.bank_q[0, row, lane] = -32700
    image = core.images[0]
    assert image.i[lag] == 32767 and image.q[lag] == -32768
    single = (110 * 15 + 8) >> 4
    assert image.i[lag + 1] == 3 * single


# Carrier loop

def test_loop_update_reaches_phasor_six_words_later():
    print("checking that a detector update from word w first changes P(w+6)")
    code = model.random_code(8, 100)
    kp, ki = 0, 3
    lines = stream(code, [model.Path(600, 1.0)], FILL + 3 * SYMBOL + 40, carrier_step=-0.0005)
    core = play(lines, configuration(code, 3, loop=(1 << 8) | (ki << 4) | kp))
    detection = core.detections[0]
    w = detection["n"]
    error = detection["error"]
    assert error < 0
    table = model.phasor_table(5)
    phasors = [core.words[n].get("phasor") for n in range(w - 3, w + 8)]
    for n in range(w - 3, w + 6):
        assert core.words[n]["phasor"] == table[0], n - w
    phase = (error + (error >> ki)) & 0xFFFF
    assert core.words[w + 6]["phasor"] == table[phase >> 10] != table[0]
    phase = (phase + (error >> ki)) & 0xFFFF
    assert core.words[w + 7]["phasor"] == table[phase >> 10]
    assert len(phasors) == 11


def test_adjacent_tracked_words_both_reach_the_loop():
    print("checking two tracked words one word apart, at the wrap from lag 1015 to lag 0")
    code = model.random_code(1, 100)
    kp, ki = 3, 6
    lines = stream(code, [model.Path(1012, 0.8 + 0.3j)], FILL + 30 * SYMBOL, carrier_step=0.0003,
                   noise=0.7, seed=1)
    core = model.Core()
    for addr, data in configuration(code, 200, loop=(1 << 8) | (ki << 4) | kp):
        core.write(addr, data)
    phase = []
    freq = []
    for index, line in enumerate(lines):
        core.word(line & 0xFFFF, index == 0)
        phase.append(core.phase)
        freq.append(core.freq)

    # Find a symbol that tracks m = 126 followed by one that tracks m = 0
    pairs = [(one, two) for one, two in zip(core.detections, core.detections[1:]) if two["n"] - one["n"] < 5]
    assert pairs
    first, second = pairs[0]
    w1 = first["n"]
    w2 = second["n"]
    assert w2 == w1 + 1
    assert core.words[w1]["m"] == model.POSITIONS - 1 and core.words[w2]["m"] == 0
    e1 = first["error"]
    e2 = second["error"]
    assert e1 >> kp != 0 and e2 >> kp != 0
    print(f"tracked words {w1} and {w2}, errors {e1} and {e2}")

    # Step the loop by hand: each F and D at its own w + 4, both errors in order
    f = freq[w1 + 3]
    p = phase[w1 + 3]
    for n in range(w1 + 4, w2 + 8):
        correction = 0
        if n == w1 + 4:
            f = model.sat16(f + (e1 >> ki))
            correction = e1 >> kp
        if n == w2 + 4:
            f = model.sat16(f + (e2 >> ki))
            correction = e2 >> kp
        p = (p + f + correction) & 0xFFFF
        assert freq[n] == f and phase[n] == p, n - w1
    table = model.phasor_table(5)
    for n in range(w1 + 2, w2 + 8):
        assert core.words[n]["phasor"] == table[phase[n - 2] >> 10], n - w1
    assert phase[w1 + 4] != (phase[w1 + 3] + freq[w1 + 3]) & 0xFFFF


def test_tracked_words_three_apart():
    print("checking two tracked words three words apart")
    core = model.Core()
    core.write(model.ADDR_LOOP, (1 << 8) | (2 << 4) | 1)
    core.running = True
    core.freq = 100
    core.pending = [(10, -40), (13, 64)]
    phases = []
    for n in range(16):
        core.word_count = n
        core.k = 0
        core.word(0, False)
        phases.append((core.phase, core.freq))
    assert phases[9] == (1000, 100)
    assert phases[10] == (1000 + 90 - 20, 90)
    assert phases[12] == (1070 + 2 * 90, 90)
    assert phases[13] == (1250 + 106 + 32, 106)
    assert phases[14] == (1388 + 106, 106)
    assert core.pending == []


def test_adc_reset_delivers_its_first_word():
    print("checking that the word at the first edge of an adc reset is delivered")
    code = model.random_code(16, 90)
    paths = [model.Path(100, 1.0)]
    reset = model.STIM_ADC_RESET | model.STIM_VALID
    for delivered in (True, False):
        lines = stream(code, paths, FILL + 2 * SYMBOL)
        if delivered:
            lines[-1] |= reset
        else:
            lines[-1:] = [lines[-2] | reset, lines[-1] | reset]
            lines[-3] &= ~model.STIM_VALID
        lines += [reset] * 3 + [model.STIM_VALID | 0x5A5A] * 2 + [0] * 4
        core = play(lines, configuration(code, 2))
        assert len(core.images) == int(delivered), delivered
        assert bool(core.status & model.STATUS_STREAM_GAP) != delivered


def test_reference_from_two_symbols_back():
    print("checking the double-buffered tracked lag and reference")
    code = model.random_code(9, 100)
    lines = stream(code, [model.Path(77, 0.8 + 0.2j)], FILL + 4 * SYMBOL + 40, noise=0.4, seed=9)
    core = play(lines, configuration(code, 4, loop=(1 << 8) | (2 << 4) | 1))
    assert len(core.detections) == 2
    for symbol, detection in zip((2, 3), core.detections):
        assert 77 <= detection["lag"] < 85
        assert core.words[detection["n"]]["k"] == FILL + symbol * SYMBOL + detection["lag"] // 8
    winners = [r for r in core.words if r["m"] == model.POSITIONS - 1]
    assert len(winners) == 4


@pytest.mark.parametrize("override", [1016, 1019, 1023])
def test_override_past_last_lag_reports_first_row(override):
    print(f"checking the peak tracker with the override on lag {override}, which names no word")
    code = model.random_code(17, 100)
    lane = override % model.LANES
    lines = stream(code, [model.Path(lane, 0.5 - 0.4j), model.Path(500, 1.0 + 0.8j)],
                   FILL + 4 * SYMBOL + 10, noise=0.6, seed=17)
    core = model.Core()
    for addr, data in configuration(code, 4, track=(1 << 16) | override):
        core.write(addr, data)
    assert core.read(model.ADDR_TRACK) == (1 << 16) | override

    # Check each symbol's winner against row 0 of the bank
    closed = 0
    for index, line in enumerate(lines):
        record = core.word(line & 0xFFFF, index == 0)
        if record["m"] != model.POSITIONS - 1 or record["image"] is None:
            continue
        symbol = (record["k"] - FILL) // SYMBOL
        value_i = int(core.bank_i[record["image"], 0, lane])
        value_q = int(core.bank_q[record["image"], 0, lane])
        magnitude = abs(value_i) + abs(value_q)
        strongest = int(np.max(np.abs(core.bank_i[record["image"]]) + np.abs(core.bank_q[record["image"]])))
        assert core.read(model.ADDR_PEAK_LAG) == lane, symbol
        assert core.read(model.ADDR_PEAK_MAG) == magnitude > 0, symbol
        assert core.winners[symbol] == (lane, value_i, value_q), symbol
        assert magnitude < strongest, symbol
        closed += 1
    assert closed == 4


def test_override_past_last_lag_tracks_first_row():
    print("checking that the loop tracks lane lag mod 8 at m = 0 with the override on lag 1021")
    code = model.random_code(18, 100)
    override = 1021
    lane = override % model.LANES
    kp, ki = 2, 5
    lines = stream(code, [model.Path(lane, 0.7 + 0.5j), model.Path(300, 1.0)], FILL + 6 * SYMBOL + 10,
                   carrier_step=0.0004, noise=0.5, seed=18)
    core = play(lines, configuration(code, 6, loop=(1 << 8) | (ki << 4) | kp, track=(1 << 16) | override))

    # Sum row 0 of the lane over the image's symbols
    opening = [r for r in core.words if r["m"] == 0 and r["image"] == 0]
    assert len(opening) == 6
    row_i = np.cumsum([int(r["r_i"][lane]) for r in opening])
    row_q = np.cumsum([int(r["r_q"][lane]) for r in opening])

    # Check the tracked lag, the tracked word and the error of symbols 2 to 5
    assert len(core.detections) == 4
    for symbol, detection in zip(range(2, 6), core.detections):
        record = core.words[detection["n"]]
        assert detection["lag"] == lane and record["tracked_lag"] == lane, symbol
        assert record["k"] == FILL + symbol * SYMBOL and record["m"] == 0, symbol
        n_i, n_q = model.normalize(int(row_i[symbol - 2]), int(row_q[symbol - 2]))
        assert detection["error"] == int(record["r_q"][lane]) * n_i - int(record["r_i"][lane]) * n_q, symbol
    assert any(detection["error"] != 0 for detection in core.detections)
    tracked = [r for r in core.words if r["tracked"] and r["tracked_lag"] is not None]
    assert [r["n"] for r in tracked] == [detection["n"] for detection in core.detections]
    assert core.peak_lag == lane


# Image control

def test_release_frees_older_image():
    print("checking that a release frees the older held image")
    code = model.random_code(10, 90)
    lines = stream(code, [model.Path(100, 1.0)], FILL + 2 * SYMBOL + 60)
    lines[-1] |= model.STIM_RELEASE
    lines += stream(code, [model.Path(100, 1.0)], 2 * SYMBOL - 60 + 20, first=len(lines))
    core = play(lines, configuration(code, 1), scripted=True)
    assert [image.half for image in core.images] == [0, 1, 0]
    assert core.words[core.images[2].word]["k"] == FILL + 4 * SYMBOL - 1
    assert core.status & model.STATUS_OVERRUN
    assert core.held == [1, 0]


def test_release_without_held_image():
    print("checking that a release with no image held does nothing")
    code = model.random_code(11, 90)
    core = model.Core(scripted_release=True)
    core.release()
    assert core.held == []
    lines = stream(code, [model.Path(100, 1.0)], FILL + SYMBOL + 50)
    core = play(lines, configuration(code, 1), scripted=True)
    core.release()
    core.release()
    assert core.held == []


def test_overrun_skips_symbols():
    print("checking that both halves held skip symbols and set OVERRUN")
    code = model.random_code(12, 90)
    lines = stream(code, [model.Path(100, 1.0)], FILL + 5 * SYMBOL + 50)
    core = play(lines, configuration(code, 1), scripted=True)
    assert [image.half for image in core.images] == [0, 1]
    assert core.status & model.STATUS_OVERRUN
    assert core.held == [0, 1] and core.image is None
    final = core.final()
    assert final["held0"] and final["held1"] and final["image_sel"]


def test_gap_abandons_image():
    print("checking that a gap abandons the image in progress")
    code = model.random_code(13, 90)
    paths = [model.Path(100, 1.0)]
    lines = stream(code, paths, FILL + SYMBOL + 60)
    lines.append(0)
    lines += stream(code, paths, FILL + 2 * SYMBOL, first=0)
    core = play(lines, configuration(code, 2))
    assert len(core.images) == 1
    assert core.images[0].half == 0
    assert core.status & model.STATUS_STREAM_GAP
    assert core.words[core.images[0].word]["k"] == FILL + 2 * SYMBOL - 1
    assert list(core.images[0].i[100:108]) == [2 * ((90 * 15 + 8) >> 4)] * 8


def test_gap_between_images_is_harmless():
    print("checking that a gap outside an image sets no status")
    code = model.random_code(14, 90)
    paths = [model.Path(100, 1.0)]
    lines = [0] * 3 + stream(code, paths, 50) + [0] + stream(code, paths, FILL + SYMBOL + 10)
    core = play(lines, configuration(code, 1))
    assert len(core.images) == 1 and not core.status & model.STATUS_STREAM_GAP


def test_configuration_refused_while_running():
    print("checking that configuration writes are refused while running")
    core = model.Core()
    core.write(model.ADDR_SYMBOLS, 3)
    core.write(model.ADDR_CTRL, 1)
    core.write(model.ADDR_SYMBOLS, 9)
    core.write(model.ADDR_CODE, 0x5)
    assert core.read(model.ADDR_SYMBOLS) == 3 and core.read(model.ADDR_CODE) == 0
    assert core.status_value() & model.STATUS_WRITE_REFUSED
    core.write(model.ADDR_CTRL, 3)
    assert not core.running
    core.write(model.ADDR_SYMBOLS, 9)
    assert core.read(model.ADDR_SYMBOLS) == 9
    core.write(model.ADDR_STATUS, model.STATUS_WRITE_REFUSED)
    assert not core.status_value() & model.STATUS_WRITE_REFUSED


def test_code_registers_round_trip():
    print("checking the code register packing")
    code = model.random_code(15, 127)
    registers = model.code_to_registers(*code)
    assert model.registers_to_code(registers) == (list(code[0]), list(code[1]))
    core = model.Core()
    core.write(model.ADDR_CODE + 7, 0xFFFFFFFF)
    assert core.read(model.ADDR_CODE + 7) == 0x3FFFFFFF


def test_sample_packing():
    print("checking the sample word packing")
    samples = np.array([1 + 1j, -1 + 1j, 1 - 1j, -1 - 1j, 1, 1, 1, -1j])
    assert model.pack_words(samples) == [(1 << 2) | (1 << 5) | (3 << 6) | (1 << 15)]


# Generated cases

def test_cases_are_reproducible(tmp_path):
    print("regenerating every case and comparing with tests/cases")
    result = subprocess.run([sys.executable, os.path.join(HERE, "gen_cases.py"), "--out", str(tmp_path)],
                            capture_output=True, text=True, timeout=600)
    assert result.returncode == 0, result.stderr
    committed = os.path.join(HERE, "cases")
    runs = sorted(os.listdir(tmp_path))
    assert len(runs) == 12
    for run in runs:
        for name in ("regs.hex", "stim.hex", "expect.hex", "meta.hex"):
            assert filecmp.cmp(os.path.join(tmp_path, run, name), os.path.join(committed, run, name),
                               shallow=False), (run, name)
