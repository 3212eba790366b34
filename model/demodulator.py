import math

INCREMENT_RESET = 0xFEAA
RECIPROCAL_RESET = 0x80AC
TIMING_GAIN_RESET = 0x0093
CARRIER_GAIN_RESET = 0x6383
ACQUISITION_SYMBOLS = 512
SLIP_SYMBOLS = 384
SLIP_BLOCK = 64
# A block slips only when its mid-points exceed its symbols by more than 2^-SLIP_MARGIN_SHIFT of the
# sum of both, which random 256-QAM data does not reach while the strobes sit within about 0.2 symbol
# of the symbols. 0 is the test without a margin of release 1.3 and earlier.
SLIP_MARGIN_SHIFT = 5
# Once TIMING_HOLD_SYMBOLS + 1 symbols have been formed, a write of INCREMENT moves s by the opposite
# amount at the next symbol, so that w does not change. 0 is release 1.3 and earlier, where w took the new INCREMENT.
TRIM_KEEPS_RATE = 1
STEERING_OPERAND_SHIFT = 4
COARSE_STEERING_POWER_256 = 19600
COARSE_STEERING_POWER_64 = 18496
COARSE_STEERING_SHIFT = 3
FINE_STEERING_SYMBOLS = 256
FINE_STEERING_POWER_256 = 21760
FINE_STEERING_POWER_64 = 20736
FINE_STEERING_SHIFT = 5
SETTLED_SYMBOLS = 1024
NARROWER_SYMBOLS = 2048  # second step of the settled timing loop, where the count stops
# Hand-over stage, symbols 513 to 1,024. A symbol with z outside -DOUBT_256 to DOUBT_256 - 1
# (DOUBT_64) of its decision on an axis is doubtful. Symbols that pass the fine ring threshold
# steer against their corner with kp + RING_KP_STEP and ki + RING_KI_STEP, and other doubtful symbols
# are skipped by the carrier loop. A symbol with z outside -GAIN_DOUBT_256 to GAIN_DOUBT_256 - 1
# (GAIN_DOUBT_64) of its decision on an axis leaves the gain as it is. For 256-QAM that bound is half
# the level spacing, so only a symbol outside the grid leaves the gain; a quarter (64), as first
# built, lets a gain set 7 % high stay there (drawn seed 18692).
HANDOVER_STAGE = 1
RING_KP_STEP = 2
RING_KI_STEP = 2
DOUBT_256 = 64
DOUBT_64 = 128
GAIN_DOUBT_256 = 128
GAIN_DOUBT_64 = 128
# Release 1.1 acquisition of the timing loop. Release 1.0 is ACQUISITION_TIMING_KP 15,
# TIMING_HOLD_SYMBOLS 0, SLIPS_PER_ACQUISITION 6 and INTEGRATOR_HOLD_ALONE 0.
ACQUISITION_TIMING_KP = 3     # largest timing kp while acquiring
TIMING_HOLD_SYMBOLS = 384     # s held over the slip window
SLIPS_PER_ACQUISITION = 1
INTEGRATOR_HOLD_ALONE = 1     # s held only when INCREMENT + s leaves 0 to 1.0
# Trial timing acquisition, off in release 1.1: ki + TIMING_KI_EXTRA from symbol 385 to
# TIMING_KI_EXTRA_LAST, and from symbol 513 the kp limit rises by 1 every TIMING_KP_STEP_SYMBOLS
# until symbol 1,024.
TIMING_KI_EXTRA = 0
TIMING_KI_EXTRA_LAST = 512
TIMING_KP_STEP_SYMBOLS = 0
HISTORY_SAMPLES = 6
GAIN_FRACTION = 24
PHASE_FRACTION = 8
INTEGRATOR_FRACTION = 8
RECIPROCAL_FRACTION = 15

# Six-sample Farrow interpolator in units of 2^-FARROW_FRACTION. Row p gives the coefficient
# of u^p from the pair sums (even p) or differences (odd p) of x[n-3] and x[n-2], x[n-4] and
# x[n-1], x[n-5] and x[n], in that order. Every constant has at most three nonzero signed
# digits. The DC gain is 252/256, and the gain loop takes up the difference.
FARROW_FRACTION = 8
FARROW = [
    [152, -32, 6],
    [304, -21, 2],
    [-104, 128, -25],
    [-208, 84, -9],
]


_SINE = {}


def sine_table(width):
    if width not in _SINE:
        _SINE[width] = [round((1 << width) * math.sin(2 * math.pi * k / 65536)) for k in range(65536)]
    return _SINE[width]


def round_shift(value, shift):
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def shift_right(value, shift):
    if shift < 0:
        return value << -shift
    return value >> shift


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def reciprocal(increment):
    """RECIPROCAL register value for an INCREMENT value, rounded to nearest."""
    return min(round((1 << (16 + RECIPROCAL_FRACTION)) / increment), 0xFFFF)


class Settings:
    def __init__(self, timing_gain=TIMING_GAIN_RESET, carrier_gain=CARRIER_GAIN_RESET,
                 increment=INCREMENT_RESET, qam256=1, reciprocal=RECIPROCAL_RESET):
        self.increment = increment & 0xFFFF
        self.reciprocal = reciprocal & 0xFFFF
        self.qam256 = qam256 & 1
        self.set_timing_gain(timing_gain)
        self.set_carrier_gain(carrier_gain)

    def set_timing_gain(self, value):
        self.timing_kp = value & 0xF
        self.timing_ki = (value >> 4) & 0xF

    def set_carrier_gain(self, value):
        self.carrier_kp = value & 0xF
        self.carrier_ki = (value >> 4) & 0xF
        self.gain_shift = (value >> 8) & 0xF
        self.acquire_shift = (value >> 12) & 0xF


class Channel:
    """Reference demodulator of one channel at a chosen DSP_WIDTH."""

    def __init__(self, settings, dsp_width=12):
        self.settings = settings
        self.width = dsp_width
        self.extra = dsp_width - 12
        self.z_limit = 4095
        self.y_limit = (1 << (dsp_width - 1)) - 1
        self.sine = sine_table(dsp_width)
        self.trace = []
        self.restarts = []
        self.restart()

    def restart(self, cycle=None):
        self.history_i = [0] * 6
        self.history_q = [0] * 6
        self.accumulator = 0
        self.integrator = 0
        self.rate = self.settings.increment
        self.increment_base = self.settings.increment
        self.symbol_next = True
        self.previous = (0, 0)
        self.middle = (0, 0)
        self.previous_held = False
        self.middle_held = False
        self.gain = 2 << GAIN_FRACTION
        self.phase = 0
        self.frequency = 0
        self.acquisition = ACQUISITION_SYMBOLS
        self.count = 0
        self.slip_sum = 0
        self.slips = 0
        self.since_repeat = HISTORY_SAMPLES
        self.samples = 0
        self.restarts.append((cycle, len(self.trace)))

    # REGISTER WRITES

    def write(self, index, value):
        s = self.settings
        if index == 0:
            s.increment = value & 0xFFFF
        elif index == 1:
            s.set_timing_gain(value)
        elif index == 2:
            s.set_carrier_gain(value)
        elif index == 3:
            s.qam256 = value & 1
        elif index == 6:
            s.reciprocal = value & 0xFFFF

    # TIME STEP

    def scale(self, value):
        return value << self.extra if self.extra >= 0 else round_shift(value, -self.extra)

    def advance(self, sample=None, cycle=None):
        """One step of the channel's time. sample is None to repeat the newest one."""
        self.cycle = cycle
        if sample is None:
            new_i, new_q = self.history_i[-1], self.history_q[-1]
            self.since_repeat = 0
        else:
            new_i, new_q = self.scale(sample[0]), self.scale(sample[1])
            self.since_repeat = min(self.since_repeat + 1, HISTORY_SAMPLES)
        self.history_i = self.history_i[1:] + [new_i]
        self.history_q = self.history_q[1:] + [new_q]
        self.samples += 1

        total = self.accumulator + self.rate
        self.accumulator = total & 0xFFFF
        if total < 0x10000:
            return None

        # fraction of the interval x[n-3] to x[n-2], centred
        behind = round_shift(self.accumulator * self.settings.reciprocal, 16 + RECIPROCAL_FRACTION - self.width)
        t = (1 << self.width) - min(behind, 1 << self.width)
        u = t - (1 << (self.width - 1))
        y = (self.interpolate(self.history_i, u), self.interpolate(self.history_q, u))
        if not self.symbol_next:
            self.middle = y
            self.middle_held = self.since_repeat < HISTORY_SAMPLES
            self.symbol_next = True
            return None
        self.symbol_next = False
        return self.symbol(y, t)

    # INTERPOLATOR

    def interpolate(self, x, u):
        pairs = [
            (x[2] + x[3], x[1] + x[4], x[0] + x[5]),
            (x[3] - x[2], x[4] - x[1], x[5] - x[0]),
        ]
        c = [sum(k * p for k, p in zip(row, pairs[power & 1])) for power, row in enumerate(FARROW)]
        h = c[3]
        h = round_shift(h * u, self.width) + c[2]
        h = round_shift(h * u, self.width) + c[1]
        h = round_shift(h * u, self.width) + c[0]
        return clamp(round_shift(h, FARROW_FRACTION), -self.y_limit - 1, self.y_limit)

    # SYMBOL

    def symbol(self, y, t):
        s = self.settings
        held = self.since_repeat < HISTORY_SAMPLES
        timing_error = self.gardner(y)
        slipped = self.slip(y)

        # An interpolant over a repeated sample gives a meaningless Gardner error, whether it is this
        # symbol, the stored mid-point or the previous symbol. The error counts as zero, so w is
        # INCREMENT + s and s stays.
        if held or self.middle_held or self.previous_held:
            timing_error = 0

        # A trim of INCREMENT once the integrator runs: s takes the opposite of the change, so w,
        # INCREMENT + s and the timing stay as they were, and only the limits follow the new value.
        if TRIM_KEEPS_RATE and self.count > TIMING_HOLD_SYMBOLS:
            self.integrator -= (s.increment - self.increment_base) << INTEGRATOR_FRACTION
        self.increment_base = s.increment

        # narrower timing and carrier loops from symbol 1,025 on, and a narrower timing loop from 2,049
        settled = self.count >= SETTLED_SYMBOLS
        step = settled + (self.count >= NARROWER_SYMBOLS)
        self.count = min(self.count + 1, NARROWER_SYMBOLS)

        # loop filter
        # The proportional term is limited to the room left above INCREMENT in both directions.
        # Near 7.15 Msym/s the w clamp would otherwise cut only the positive half of its
        # self-noise and leave the timing late by up to 0.06 symbol.
        # At the reset gains the Gardner self-noise of 256-QAM moves a settled channel's timing by up to
        # 0.04 symbol. A settled channel runs at kp of at least 4 and ki + 1, and from symbol 2,049 a kp
        # below 5 is raised to 5 with ki + 2. The first step keeps ki + 1, because the integrator may
        # still carry part of the rate error of acquisition there.
        timing_kp = min(s.timing_kp, ACQUISITION_TIMING_KP) if self.acquisition > 0 else s.timing_kp
        timing_ki = s.timing_ki
        if step:
            timing_kp = max(s.timing_kp, ACQUISITION_TIMING_KP + step)
            timing_ki = min(s.timing_ki + 1 + (step == 2 and s.timing_kp < ACQUISITION_TIMING_KP + 2), 15)
        if TIMING_HOLD_SYMBOLS < self.count <= TIMING_KI_EXTRA_LAST and not settled:
            timing_ki = min(s.timing_ki + TIMING_KI_EXTRA, 15)
        if TIMING_KP_STEP_SYMBOLS and self.acquisition == 0 and not settled:
            steps = (self.count - 1 - ACQUISITION_SYMBOLS) // TIMING_KP_STEP_SYMBOLS
            timing_kp = min(s.timing_kp, ACQUISITION_TIMING_KP + 1 + steps)
        candidate = self.integrator
        if self.count > TIMING_HOLD_SYMBOLS:
            candidate += shift_right(timing_error << INTEGRATOR_FRACTION, timing_ki)
        room = 0x10000 - s.increment
        proportional = clamp(shift_right(timing_error, timing_kp), -room, room)
        rate = s.increment + proportional + (candidate >> INTEGRATOR_FRACTION)
        alone = s.increment + (candidate >> INTEGRATOR_FRACTION) if INTEGRATOR_HOLD_ALONE else rate
        if 0 <= alone <= 0x10000:
            self.integrator = candidate
        self.rate = clamp(rate, 0, 0x10000)
        self.previous = y
        self.previous_held = held

        # gain and derotation
        gain = round_shift(self.gain, GAIN_FRACTION - self.width)
        gain_i = round_shift(y[0] * gain, self.width)
        gain_q = round_shift(y[1] * gain, self.width)
        angle = self.phase >> PHASE_FRACTION
        sin = self.sine[angle]
        cos = self.sine[(angle + 0x4000) & 0xFFFF]
        z_i = clamp(round_shift(gain_i * cos + gain_q * sin, self.width + self.extra), -self.z_limit, self.z_limit)
        z_q = clamp(round_shift(gain_q * cos - gain_i * sin, self.width + self.extra), -self.z_limit, self.z_limit)

        # slicer
        if s.qam256:
            k_i = clamp((z_i + 2048) >> 8, 0, 15)
            k_q = clamp((z_q + 2048) >> 8, 0, 15)
            d_i = (2 * k_i - 15) * 128
            d_q = (2 * k_q - 15) * 128
            code = ((k_i ^ (k_i >> 1)) << 4) | (k_q ^ (k_q >> 1))
        else:
            k_i = clamp((z_i + 2048) >> 9, 0, 7)
            k_q = clamp((z_q + 2048) >> 9, 0, 7)
            d_i = (2 * k_i - 7) * 256
            d_q = (2 * k_q - 7) * 256
            code = ((k_i ^ (k_i >> 1)) << 3) | (k_q ^ (k_q >> 1))

        # gain loop, blind while acquiring
        acquiring = self.acquisition > 0
        handover = HANDOVER_STAGE and not acquiring and not settled
        fine = self.acquisition < FINE_STEERING_SYMBOLS
        doubt = DOUBT_256 if s.qam256 else DOUBT_64
        doubtful = not (-doubt <= z_i - d_i < doubt and -doubt <= z_q - d_q < doubt)
        gain_doubt = GAIN_DOUBT_256 if s.qam256 else GAIN_DOUBT_64
        gain_doubtful = not (-gain_doubt <= z_i - d_i < gain_doubt and -gain_doubt <= z_q - d_q < gain_doubt)
        if acquiring:
            level_error = 2048 - abs(z_i) - abs(z_q)
            shift = s.acquire_shift
        else:
            level_error = abs(d_i) + abs(d_q) - abs(z_i) - abs(z_q)
            shift = s.gain_shift
        if not (handover and gain_doubtful):
            self.gain = clamp(self.gain + shift_right(level_error << GAIN_FRACTION, shift + 12),
                              0, (4 << GAIN_FRACTION) - 1)
        if acquiring:
            self.acquisition -= 1

        # carrier loop, frozen in early acquisition
        # A repeated sample in the history leaves a flat stretch that the interpolant can overshoot
        # far beyond the constellation. Its phase error would kick f, so f and theta hold for it.
        held = self.since_repeat < HISTORY_SAMPLES
        outer = 1920 if s.qam256 else 1792
        corner_i = outer if z_i >= 0 else -outer
        corner_q = outer if z_q >= 0 else -outer
        operand_i = abs(z_i) >> STEERING_OPERAND_SHIFT
        operand_q = abs(z_q) >> STEERING_OPERAND_SHIFT
        power = operand_i * operand_i + operand_q * operand_q
        if fine:
            threshold = FINE_STEERING_POWER_256 if s.qam256 else FINE_STEERING_POWER_64
        else:
            threshold = COARSE_STEERING_POWER_256 if s.qam256 else COARSE_STEERING_POWER_64
        ring = power >= threshold

        phase_error = z_q * d_i - z_i * d_q
        carrier_kp = min(s.carrier_kp + 1, 15) if settled else s.carrier_kp
        carrier_ki = min(s.carrier_ki + 2, 15) if settled else s.carrier_ki

        # Through the hand-over stage the theta and gain left by the steering can still be several
        # degrees and percent off, where full 256-QAM decisions on the outer rings are wrong and the
        # decision-directed loops hold each other at a false zero. The outer rings therefore keep
        # steering against their corner, now through the loop filter, and a doubtful decision
        # elsewhere is skipped.
        skipped = handover and not ring and doubtful
        if handover and ring:
            phase_error = z_q * corner_i - z_i * corner_q
            carrier_kp = min(carrier_kp + RING_KP_STEP, 15)
            carrier_ki = min(carrier_ki + RING_KI_STEP, 15)
        if not acquiring and not held and not skipped:
            self.frequency = clamp(self.frequency + shift_right(phase_error, carrier_ki),
                                   -(1 << 23), (1 << 23) - 1)
            self.phase = (self.phase + self.frequency + shift_right(phase_error, carrier_kp)) & 0xFFFFFF

        # While acquiring, only the points on the outer rings steer theta, each against the corner
        # of its own quadrant. Full decisions on the outer ring are wrong beyond about 3 degrees, and
        # there the decision-directed error has false zeros. The points are picked by |z|^2, which
        # does not depend on theta, so the steering pulls to the nearest multiple of 90 degrees.
        # The steps are fixed, so a channel set to a narrow tracking loop still pulls in.
        steered = acquiring and not held and ring
        if steered:
            corner_error = z_q * corner_i - z_i * corner_q
            steering_shift = FINE_STEERING_SHIFT if fine else COARSE_STEERING_SHIFT
            self.phase = (self.phase + shift_right(corner_error, steering_shift)) & 0xFFFFFF

        entry = {
            "sample": self.samples - 1,
            "cycle": self.cycle,
            "qam256": s.qam256,
            "acquiring": acquiring,
            "held": held,
            "steered": steered,
            "skipped": skipped,
            "t": t,
            "y": y,
            "middle": self.middle,
            "timing_error": timing_error,
            "w": self.rate,
            "s": self.integrator,
            "slipped": self.slipped,
            "g": self.gain / (1 << GAIN_FRACTION),
            "theta": angle,
            "f": self.frequency,
            "z": (z_i, z_q),
            "decision": (d_i, d_q),
            "code": code,
        }
        self.trace.append(entry)
        return entry

    # HALF-SYMBOL SLIP
    # The Gardner loop can rest for hundreds of symbols near its unstable point, with the symbol
    # strobes between symbols. There the mid-points are larger than the symbols. Early in
    # acquisition each block of symbols compares the two, and a block with larger mid-points
    # takes the next mid-point as a symbol.

    def slip(self, y):
        self.slipped = False
        if self.count >= SLIP_SYMBOLS:
            return False
        middle = abs(self.operand(self.middle[0])) + abs(self.operand(self.middle[1]))
        symbol = abs(self.operand(y[0])) + abs(self.operand(y[1]))
        self.slip_sum += middle - symbol
        if SLIP_MARGIN_SHIFT:
            self.slip_sum -= (middle + symbol + (1 << (SLIP_MARGIN_SHIFT - 1))) >> SLIP_MARGIN_SHIFT
        if self.count % SLIP_BLOCK == SLIP_BLOCK - 1:
            if self.slip_sum > 0 and self.slips < SLIPS_PER_ACQUISITION:
                self.symbol_next = True
                self.slipped = True
                self.slips += 1
            self.slip_sum = 0
        return self.slipped

    # GARDNER DETECTOR

    def operand(self, value):
        return clamp(round_shift(value, self.width - 8), -128, 127)

    def gardner(self, y):
        middle_i = self.operand(self.middle[0])
        middle_q = self.operand(self.middle[1])
        step_i = self.operand(y[0]) - self.operand(self.previous[0])
        step_q = self.operand(y[1]) - self.operand(self.previous[1])
        return middle_i * step_i + middle_q * step_q
