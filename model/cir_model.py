# Lakeside-CIR reference model

import math

import numpy as np

POSITIONS = 127
LANES = 8
LAGS = POSITIONS * LANES
ROWS = POSITIONS

ADDR_ID = 0x00
ADDR_CTRL = 0x01
ADDR_STATUS = 0x02
ADDR_SYMBOLS = 0x03
ADDR_LOOP = 0x04
ADDR_TRACK = 0x05
ADDR_FIFO = 0x06
ADDR_PEAK_LAG = 0x07
ADDR_PEAK_MAG = 0x08
ADDR_LOOP_PHASE = 0x09
ADDR_LOOP_FREQ = 0x0A
ADDR_CODE = 0x10
ADDR_END = 0xFF

ID_VALUE = 0x43495201

STATUS_RUNNING = 1 << 0
STATUS_IMAGE_DONE = 1 << 1
STATUS_OVERRUN = 1 << 2
STATUS_STREAM_GAP = 1 << 3
STATUS_WRITE_REFUSED = 1 << 4
STATUS_LOOP_SLIP = 1 << 5
STATUS_HELD0 = 1 << 6
STATUS_HELD1 = 1 << 7
STATUS_IMAGE_SEL = 1 << 8
STATUS_REF_VALID = 1 << 9
STATUS_STICKY = 0x3E

STIM_VALID = 1 << 16
STIM_RELEASE = 1 << 17
STIM_ADC_RESET = 1 << 18
STIM_SEGMENT = 1 << 19


def sat16(value):
    return max(-32768, min(32767, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_half_away(value):
    if value >= 0:
        return math.floor(value + 0.5)
    return -math.floor(-value + 0.5)


def phasor_table(phasor_bits=5):
    amplitude = (1 << (phasor_bits - 1)) - 1
    table = []
    for i in range(64):
        angle = 2.0 * math.pi * i / 64.0
        table.append((round_half_away(amplitude * math.cos(angle)),
                      round_half_away(amplitude * math.sin(angle))))
    return table


def rotate(s_i, s_q, cos, sin, phasor_bits=5):
    bias = 1 << (phasor_bits - 2)
    shift = phasor_bits - 1
    r_i = (s_i * cos + s_q * sin + bias) >> shift
    r_q = (s_q * cos - s_i * sin + bias) >> shift
    return r_i, r_q


def normalize(ref_i, ref_q):
    bits = max(abs(ref_i), abs(ref_q)).bit_length()
    shift = max(0, bits - 4)
    return ref_i >> shift, ref_q >> shift


def code_values(nz, sgn):
    return [0 if not nz[p] else (-1 if sgn[p] else 1) for p in range(POSITIONS)]


def code_to_registers(nz, sgn):
    registers = [0] * 8
    for p in range(POSITIONS):
        registers[p // 16] |= (nz[p] & 1) << (2 * (p % 16))
        registers[p // 16] |= (sgn[p] & 1) << (2 * (p % 16) + 1)
    return registers


def registers_to_code(registers):
    nz = [(registers[p // 16] >> (2 * (p % 16))) & 1 for p in range(POSITIONS)]
    sgn = [(registers[p // 16] >> (2 * (p % 16) + 1)) & 1 for p in range(POSITIONS)]
    return nz, sgn


def word_signs(word):
    bits = np.array([(word >> b) & 1 for b in range(16)], dtype=np.int64)
    signs = 1 - 2 * bits
    return signs[0::2], signs[1::2]


class Image:
    def __init__(self, half, data_i, data_q, word):
        self.half = half
        self.i = data_i
        self.q = data_q
        self.word = word

    def lines(self):
        return [((int(q) & 0xFFFF) << 16) | (int(i) & 0xFFFF) for i, q in zip(self.i, self.q)]


class Core:
    """Word-level model of the core domain."""

    def __init__(self, phasor_bits=5, scripted_release=False):
        assert 4 <= phasor_bits <= 7
        self.phasor_bits = phasor_bits
        self.table = phasor_table(phasor_bits)
        self.scripted_release = scripted_release
        self.images = []
        self.detections = []
        self.words = []
        self.word_count = 0
        self.loop_hazard = False
        self._matrix_cache = {}
        self.core_reset()

    # Reset the core domain
    def core_reset(self):
        self.code_regs = [0] * 8
        self.symbols_reg = 7
        self.loop_reg = 0
        self.track_reg = 0
        self.status = 0
        self.running = False
        self.start_pending = False
        self.next_half = 0
        self.held = []
        self.image_sel = 0
        self.image = None
        self.peak_lag = 0
        self.peak_mag = 0
        self.phase = 0
        self.freq = 0
        self.phase_history = [0, 0]
        self.reset_history = [True, True]
        self.pending = []
        self.correction = 0
        self.tracked_lag = 0
        self.ref_valid = False
        self.ref_norm = (0, 0)
        self.winners = {}
        self.k = None
        self.window_i = np.zeros((POSITIONS, LANES), dtype=np.int64)
        self.window_q = np.zeros((POSITIONS, LANES), dtype=np.int64)
        self.bank_i = np.zeros((2, ROWS, LANES), dtype=np.int64)
        self.bank_q = np.zeros((2, ROWS, LANES), dtype=np.int64)

    # Register fields
    @property
    def kp(self):
        return self.loop_reg & 0xF

    @property
    def ki(self):
        return (self.loop_reg >> 4) & 0xF

    @property
    def loop_enable(self):
        return bool((self.loop_reg >> 8) & 1)

    @property
    def track_override(self):
        return bool((self.track_reg >> 16) & 1)

    @property
    def track_lag(self):
        return self.track_reg & 0x3FF

    def status_value(self):
        value = self.status & STATUS_STICKY
        if self.running:
            value |= STATUS_RUNNING
        if 0 in self.held:
            value |= STATUS_HELD0
        if 1 in self.held:
            value |= STATUS_HELD1
        if self.image_sel:
            value |= STATUS_IMAGE_SEL
        if self.ref_valid:
            value |= STATUS_REF_VALID
        return value

    def read(self, addr):
        if addr == ADDR_ID:
            return ID_VALUE
        if addr == ADDR_STATUS:
            return self.status_value()
        if addr == ADDR_SYMBOLS:
            return self.symbols_reg
        if addr == ADDR_LOOP:
            return self.loop_reg
        if addr == ADDR_TRACK:
            return self.track_reg
        if addr == ADDR_PEAK_LAG:
            return self.peak_lag
        if addr == ADDR_PEAK_MAG:
            return self.peak_mag
        if addr == ADDR_LOOP_PHASE:
            return self.phase
        if addr == ADDR_LOOP_FREQ:
            return self.freq & 0xFFFF
        if ADDR_CODE <= addr < ADDR_CODE + 8:
            value = self.code_regs[addr - ADDR_CODE]
            if addr == ADDR_CODE + 7:
                value &= 0x3FFFFFFF
            return value
        return 0

    def write(self, addr, data):
        data &= 0xFFFFFFFF
        if addr == ADDR_CTRL:
            if data & 2:
                self.stop()
            elif data & 1 and not self.running:
                self.running = True
                self.start_pending = True
            return
        if addr == ADDR_STATUS:
            self.status &= ~(data & STATUS_STICKY)
            return
        configuration = addr in (ADDR_SYMBOLS, ADDR_LOOP, ADDR_TRACK) or ADDR_CODE <= addr < ADDR_CODE + 8
        if not configuration:
            return
        if self.running:
            self.status |= STATUS_WRITE_REFUSED
            return
        if addr == ADDR_SYMBOLS:
            self.symbols_reg = data & 0x3FF
        elif addr == ADDR_LOOP:
            self.loop_reg = data & 0x1FF
        elif addr == ADDR_TRACK:
            self.track_reg = data & 0x103FF
        else:
            self.code_regs[addr - ADDR_CODE] = data

    # Stop running at once
    def stop(self):
        if not self.running:
            return
        self.running = False
        self.start_pending = False
        self.image = None
        self._clear_reference()
        self._loop_reset_now()

    def release(self):
        if self.held:
            self.held.pop(0)

    def _clear_reference(self):
        self.ref_valid = False
        self.winners = {}

    def _loop_reset_now(self):
        self.phase = 0
        self.freq = 0
        self.pending = []

    def _code_matrix(self):
        key = tuple(self.code_regs)
        if key not in self._matrix_cache:
            nz, sgn = registers_to_code(self.code_regs)
            values = np.array(code_values(nz, sgn), dtype=np.int64)
            matrix = np.zeros((POSITIONS, POSITIONS), dtype=np.int64)
            for offset in range(POSITIONS):
                matrix[offset] = np.roll(values, offset)
            self._matrix_cache[key] = matrix
        return self._matrix_cache[key]

    # Process one word read from the FIFO
    def word(self, data, gap, line=None):
        n = self.word_count
        self.word_count += 1
        record = {"n": n, "line": line, "gap": gap, "k": None, "m": None,
                  "image": None, "first": None, "tracked": False}

        # Count words from the last gap
        if gap or self.k is None:
            self.k = 0
            if self.image is not None:
                self.image = None
                self.status |= STATUS_STREAM_GAP
            self._clear_reference()
        else:
            self.k += 1
        k = self.k
        record["k"] = k

        # Shift the lane windows
        sample_i, sample_q = word_signs(data)
        slot = k % POSITIONS
        self.window_i[slot] = sample_i
        self.window_q[slot] = sample_q

        m = None
        start_effect = False
        if k >= POSITIONS - 1:
            m = (k - (POSITIONS - 1)) % POSITIONS
            symbol = (k - (POSITIONS - 1)) // POSITIONS
            record["m"] = m

            # Act on the symbol boundary
            if m == 0:
                if self.running and self.start_pending:
                    self.start_pending = False
                    start_effect = True
                    self._clear_reference()
                winner = self.winners.pop(symbol - 2, None)
                self.winners = {s: w for s, w in self.winners.items() if s >= symbol - 1}
                if winner is not None:
                    self.tracked_lag, ref_i, ref_q = winner
                    self.ref_valid = True
                    self.ref_norm = normalize(ref_i, ref_q)
                else:
                    self.ref_valid = False
                if self.running and not self.start_pending and self.image is None:
                    if self.next_half in self.held:
                        self.status |= STATUS_OVERRUN
                    else:
                        self.image = {"half": self.next_half, "symbol": 0,
                                      "length": self.symbols_reg + 1}
            record["tracked_lag"] = self.tracked_lag if self.ref_valid else None

        # Step the loop registers
        loop_reset = gap or not self.running or start_effect
        if self.reset_history[1]:
            cos, sin = self.table[0]
        else:
            cos, sin = self.table[self.phase_history[0] >> 10]
        if loop_reset:
            if self.pending:
                self.loop_hazard = True
            self._loop_reset_now()
        else:
            # Apply each detection at its own word w + 4
            correction = 0
            if self.pending and self.pending[0][0] == n:
                error = self.pending.pop(0)[1]
                self.freq = sat16(self.freq + (error >> self.ki))
                correction = error >> self.kp
            self.phase = (self.phase + self.freq + correction) & 0xFFFF
        self.phase_history = [self.phase_history[1], self.phase]
        self.reset_history = [self.reset_history[1], loop_reset]

        # Correlate and rotate
        if m is not None:
            matrix = self._code_matrix()
            row = matrix[(k - (POSITIONS - 1)) % POSITIONS]
            s_i = row @ self.window_i
            s_q = row @ self.window_q
            r_i, r_q = rotate(s_i, s_q, cos, sin, self.phasor_bits)
            assert np.all(np.abs(s_i) <= 127) and np.all(np.abs(s_q) <= 127)
            assert np.all((r_i >= -256) & (r_i <= 255)) and np.all((r_q >= -256) & (r_q <= 255))
            record["s_i"] = s_i
            record["s_q"] = s_q
            record["r_i"] = r_i
            record["r_q"] = r_q
            record["phasor"] = (cos, sin)

            # Accumulate into the bank
            if self.image is not None:
                half = self.image["half"]
                first = self.image["symbol"] == 0
                record["image"] = half
                record["first"] = first
                if first:
                    self.bank_i[half, m] = r_i
                    self.bank_q[half, m] = r_q
                else:
                    self.bank_i[half, m] = np.clip(self.bank_i[half, m] + r_i, -32768, 32767)
                    self.bank_q[half, m] = np.clip(self.bank_q[half, m] + r_q, -32768, 32767)

                # Detect phase at the tracked word
                if not first and self.loop_enable and m == self.tracked_lag // LANES:
                    record["tracked"] = True
                    if self.ref_valid:
                        lane = self.tracked_lag % LANES
                        n_i, n_q = self.ref_norm
                        error = int(r_q[lane]) * n_i - int(r_i[lane]) * n_q
                        assert -16384 <= error <= 16383
                        self.pending.append((n + 4, error))
                        self.detections.append({"n": n, "error": error, "lag": self.tracked_lag})

                # Close the symbol
                if m == POSITIONS - 1:
                    self._close_symbol(half, symbol)
                    self.image["symbol"] += 1
                    if self.image["symbol"] == self.image["length"]:
                        self._complete(half, n)

        self.words.append(record)
        return record

    def _close_symbol(self, half, symbol):
        data_i = self.bank_i[half].reshape(-1)
        data_q = self.bank_q[half].reshape(-1)
        magnitude = np.abs(data_i) + np.abs(data_q)
        if self.track_override:
            lag = self.track_lag

            # Take row 0 for lags 1016 to 1023, which name no word
            if lag >= LAGS:
                lag %= LANES
        else:
            lag = int(np.argmax(magnitude))
        self.peak_lag = lag
        self.peak_mag = int(magnitude[lag])
        self.winners[symbol] = (lag, int(data_i[lag]), int(data_q[lag]))

    def _complete(self, half, n):
        data_i = self.bank_i[half].reshape(-1)[:LAGS].copy()
        data_q = self.bank_q[half].reshape(-1)[:LAGS].copy()
        self.images.append(Image(half, data_i, data_q, n))
        if not self.scripted_release:
            self.held = []
        self.held.append(half)
        self.image_sel = half
        self.next_half = 1 - half
        self.status |= STATUS_IMAGE_DONE
        self.image = None

    def final(self):
        status = self.status_value()
        return {
            "peak_lag": self.peak_lag,
            "peak_mag": self.peak_mag,
            "loop_phase": self.phase,
            "loop_freq": self.freq & 0xFFFF,
            "status": status,
            "overrun": bool(status & STATUS_OVERRUN),
            "stream_gap": bool(status & STATUS_STREAM_GAP),
            "ref_valid": bool(status & STATUS_REF_VALID),
            "held0": bool(status & STATUS_HELD0),
            "held1": bool(status & STATUS_HELD1),
            "image_sel": bool(status & STATUS_IMAGE_SEL),
        }


DISTURBANCES = ("core_reset", "reg_reset", "adc_reset", "all_resets", "stop", "none")


def simulate(lines, segments, disturbances=(), phasor_bits=5, scripted_release=False,
             unmodelled=()):
    """Play stimulus lines through the core model.

    lines: 20-bit stimulus values, one per adc_clk cycle. The first line of an
    adc reset still delivers its word, because the reset acts at the second
    adc_clk edge. Its later lines and the two lines after it accept no word.
    segments: one list of (addr, data) writes per segment.
    disturbances: one name per segment mark, from DISTURBANCES.
    unmodelled: segments whose words are not played (the overflow segment),
    which must end in a core reset.
    """
    core = Core(phasor_bits, scripted_release)
    segment = 0
    for addr, data in segments[0]:
        core.write(addr, data)
    gap_pending = True
    release_left = 0
    in_reset = False
    images_per_segment = [0] * len(segments)
    for index, line in enumerate(lines):
        valid = bool(line & STIM_VALID)
        adc_reset = bool(line & STIM_ADC_RESET)
        if segment in unmodelled:
            pass
        elif (adc_reset and in_reset) or not valid or release_left:
            gap_pending = True
        else:
            before = len(core.images)
            core.word(line & 0xFFFF, gap_pending, index)
            gap_pending = adc_reset
            images_per_segment[segment] += len(core.images) - before
        in_reset = adc_reset

        # Refuse the words of the two cycles in which the adc reset release passes its synchronizer
        release_left = 2 if adc_reset else max(0, release_left - 1)

        if line & STIM_RELEASE:
            core.release()
        if line & STIM_SEGMENT:
            kind = disturbances[segment]
            assert kind in DISTURBANCES
            if segment in unmodelled:
                assert kind in ("core_reset", "all_resets")
            if kind in ("core_reset", "all_resets"):
                core.core_reset()
            elif kind == "stop":
                core.stop()
            gap_pending = True
            segment += 1
            for addr, data in segments[segment]:
                core.write(addr, data)
    assert segment == len(segments) - 1
    core.images_per_segment = images_per_segment
    return core


# Synthetic signal

def random_code(seed, nonzero):
    rng = np.random.default_rng(seed)
    nz = [0] * POSITIONS
    sgn = [0] * POSITIONS
    for p in sorted(rng.choice(POSITIONS, size=nonzero, replace=False).tolist()):
        nz[p] = 1
        sgn[p] = int(rng.integers(0, 2))
    return nz, sgn


class Path:
    def __init__(self, lag, amplitude, begin=None, end=None):
        self.lag = lag
        self.amplitude = complex(amplitude)
        self.begin = begin
        self.end = end


def channel_samples(nz, sgn, paths, first_sample, count, carrier_step=0.0, noise=0.0,
                    seed=0, carrier_phase=0.0):
    """Complex baseband samples first_sample .. first_sample + count - 1.

    Each code position spans one word of eight samples and the symbol repeats
    every 1016 samples. A path is active for samples in [begin, end).
    """
    chips = np.array(code_values(nz, sgn), dtype=np.float64)
    t = np.arange(first_sample, first_sample + count, dtype=np.int64)
    signal = np.zeros(count, dtype=np.complex128)
    for path in paths:
        position = ((t - path.lag) // LANES) % POSITIONS
        contribution = path.amplitude * chips[position]
        if path.begin is not None:
            contribution = np.where(t >= path.begin, contribution, 0)
        if path.end is not None:
            contribution = np.where(t < path.end, contribution, 0)
        signal += contribution
    signal *= np.exp(1j * (carrier_phase + carrier_step * t))
    if noise > 0:
        rng = np.random.default_rng(seed)
        signal += noise * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    return signal


def pack_words(samples):
    assert len(samples) % LANES == 0
    negative_i = (samples.real < 0).astype(np.int64).reshape(-1, LANES)
    negative_q = (samples.imag < 0).astype(np.int64).reshape(-1, LANES)
    weights_i = 1 << (2 * np.arange(LANES, dtype=np.int64))
    words = negative_i @ weights_i + negative_q @ (weights_i << 1)
    return [int(w) for w in words]
