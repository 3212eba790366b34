import numpy as np

from channelizer import (FULL_SAMPLE_RATE, SAMPLE_LIMIT, SLOTS, assemble_bus, channel_waveform,
                         config_word, random_symbols, valid_pattern)
from demodulator import CARRIER_GAIN_RESET, INCREMENT_RESET, RECIPROCAL_RESET, TIMING_GAIN_RESET, reciprocal

CYCLES = 64000
ROLL_OFF = 0.5
SNR_DB = 40.0
PHASE_LIMIT_DEG = 5.0
OFFSET_LIMIT_HZ = 100.0
SPAN = 24
SWEEP_SYMBOLS = 2500
SETTLED_INCREMENT = 0xCEB4


class ChannelSpec:
    def __init__(self, qam256, symbol_rate, mean_abs, phase_deg, offset_hz, timing_phase,
                 rate_numerator=1, rate_denominator=1, timing_gain=TIMING_GAIN_RESET,
                 carrier_gain=CARRIER_GAIN_RESET, rate_offset_ppm=0.0, draw_seed=None, draw_symbols=SWEEP_SYMBOLS,
                 drawn=None, words=()):
        self.qam256 = qam256
        self.symbol_rate = symbol_rate
        self.rate_offset_ppm = rate_offset_ppm
        self.mean_abs = mean_abs
        self.phase_deg = phase_deg
        self.offset_hz = offset_hz
        self.timing_phase = timing_phase
        self.rate_numerator = rate_numerator
        self.rate_denominator = rate_denominator
        self.timing_gain = timing_gain
        self.carrier_gain = carrier_gain
        self.draw_seed = draw_seed
        self.draw_symbols = draw_symbols
        self.drawn = drawn
        self.words = words

    @property
    def sample_rate(self):
        return FULL_SAMPLE_RATE * self.rate_numerator / self.rate_denominator

    @property
    def actual_symbol_rate(self):
        return self.symbol_rate * (1 + self.rate_offset_ppm * 1e-6)

    @property
    def increment(self):
        return round(2 * self.symbol_rate / self.sample_rate * 65536)

    @property
    def reciprocal(self):
        return reciprocal(self.increment)

    def config(self, channel):
        words = []
        if self.increment != INCREMENT_RESET:
            words.append(config_word(channel, 0, self.increment))
        if self.reciprocal != RECIPROCAL_RESET:
            words.append(config_word(channel, 6, self.reciprocal))
        if not self.qam256:
            words.append(config_word(channel, 3, 0))
        if self.timing_gain != TIMING_GAIN_RESET:
            words.append(config_word(channel, 1, self.timing_gain))
        if self.carrier_gain != CARRIER_GAIN_RESET:
            words.append(config_word(channel, 2, self.carrier_gain))
        return words


# CASE TABLES

def workload(rng):
    levels = [920, 1130, 1010, 960, 1090, 940, 1060, 1030]
    specs = []
    for channel in range(SLOTS):
        specs.append(ChannelSpec(
            qam256=1,
            symbol_rate=7.15e6,
            mean_abs=levels[channel],
            phase_deg=round(rng.uniform(-PHASE_LIMIT_DEG, PHASE_LIMIT_DEG), 2),
            offset_hz=round(rng.uniform(-OFFSET_LIMIT_HZ, OFFSET_LIMIT_HZ), 1),
            timing_phase=round(rng.uniform(0, 1), 4)))
    return specs


def mixed(rng):
    rows = [
        # qam256, Msym/s, mean |I|+|Q|, sample rate fraction
        (1, 7.15, 1000, 1, 1),
        (0, 7.15, 1130, 1, 1),
        (1, 4.90, 950, 16, 23),
        (0, 6.00, 1080, 1, 1),
        (1, 5.50, 1120, 1, 1),
        (0, 4.00, 920, 3, 5),
        (1, 6.50, 980, 1, 1),
        (0, 4.20, 1050, 1, 1),
    ]
    specs = []
    for qam256, rate, level, numerator, denominator in rows:
        specs.append(ChannelSpec(
            qam256=qam256,
            symbol_rate=rate * 1e6,
            mean_abs=level,
            phase_deg=round(rng.uniform(-PHASE_LIMIT_DEG, PHASE_LIMIT_DEG), 2),
            offset_hz=round(rng.uniform(-OFFSET_LIMIT_HZ, OFFSET_LIMIT_HZ), 1),
            timing_phase=round(rng.uniform(0, 1), 4),
            rate_numerator=numerator,
            rate_denominator=denominator))
    return specs


def loop_gains(rng):
    # Pairs of channels whose numbers differ in bit 1 get a fast and a slow carrier loop. The slow
    # loops (channels 2 and 4) get almost no carrier offset, because they pull in little of it.
    # Channels 3 and 5 run a weak proportional timing term (kp 5) against a symbol-rate offset, so
    # they decide correctly only with the timing integrator. Channels 3, 5 and 7 start 12 to 15
    # degrees off. The signs of the rate offsets leave the symbol counts of channels 0 to 6 as
    # they were, which keeps their random draws.
    rows = [
        # mean |I|+|Q|, phase deg, offset Hz, symbol rate ppm, TIMING_GAIN, CARRIER_GAIN
        (1000, 2.0, 60.0, 100.0, 0x93, 0x6353),
        (1060, -4.0, -90.0, 0.0, 0xA3, 0x5384),
        (980, 0.3, 0.0, 0.0, 0x93, 0x63F7),
        (1110, 12.0, 50.0, -100.0, 0x85, 0x6373),
        (940, -0.3, 0.0, 0.0, 0x93, 0x63F6),
        (1030, -15.0, 30.0, 100.0, 0x85, 0x63A3),
        (1080, -3.0, -60.0, 0.0, 0x93, 0x6352),
        (960, -15.0, -100.0, -100.0, 0x83, 0x6283),
    ]
    specs = []
    for level, phase, offset, rate_ppm, timing_gain, carrier_gain in rows:
        specs.append(ChannelSpec(
            qam256=1,
            symbol_rate=7.15e6,
            mean_abs=level,
            phase_deg=phase,
            offset_hz=offset,
            timing_phase=round(rng.uniform(0, 1), 4),
            timing_gain=timing_gain,
            carrier_gain=carrier_gain,
            rate_offset_ppm=rate_ppm))
    return specs


def weak_draw(rng):
    # Every channel is a draw of the acquisition sweeps, taken over with its data, noise and timing phase.
    # Channels 0 and 3 carry the sweep's weak draw (+100 Hz, -100 ppm, 920 LSB, seed 2) at start phases
    # where the sweep lost it. On the bus its two configuration words and the first step at the reset
    # INCREMENT move its timing start, and the model then locks it late. Channels 1 and 2 carry seeds 3
    # and 7 of the same condition, which the model (channel 1) and the release RTL (channel 2) lose on
    # the bus. Channels 4 to 7 carry neighbouring draws that lock.
    rows = [
        # phase deg, offset Hz, symbol rate ppm, mean |I|+|Q|, sweep seed
        (135.0, 100.0, -100.0, 920, 2),
        (15.0, 100.0, -100.0, 920, 3),
        (250.0, 100.0, -100.0, 920, 7),
        (250.0, 100.0, -100.0, 920, 2),
        (135.0, 100.0, 100.0, 920, 2),
        (135.0, 100.0, 0.0, 920, 2),
        (135.0, 100.0, -100.0, 1130, 2),
        (135.0, 100.0, -100.0, 920, 1),
    ]
    return [ChannelSpec(qam256=1, symbol_rate=4.0e6, mean_abs=level, phase_deg=phase, offset_hz=offset,
                        timing_phase=None, rate_numerator=3, rate_denominator=5, rate_offset_ppm=rate_ppm,
                        draw_seed=seed)
            for phase, offset, rate_ppm, level, seed in rows]


def settled_draw(rng):
    # Settled 256-QAM channels at the reset gains, each a draw of 3,300 symbols at 0xCEB4 (5.80 Msym/s),
    # -48 ppm, 164 degrees, -80 Hz and 1,130 LSB. In the draws of channels 3, 4 and 5 the Gardner
    # self-noise moves the timing by a few percent of a symbol, and a settled loop left at kp 3 and ki 10
    # then decides one symbol wrongly (3,120, 1,705 and 3,117). The other channels carry neighbouring draws.
    seeds = [8000, 8001, 8002, 8355, 8140, 8827, 8006, 8007]
    symbol_rate = SETTLED_INCREMENT / 65536 / 2 * FULL_SAMPLE_RATE
    return [ChannelSpec(qam256=1, symbol_rate=symbol_rate, mean_abs=1130, phase_deg=164.0, offset_hz=-80.0,
                        timing_phase=None, rate_offset_ppm=-48.0, draw_seed=seed, draw_symbols=3300)
            for seed in seeds]


def handover_draw(rng):
    # Channels drawn within the input conditions by the drawn-channel sweep, each with its data and noise.
    # Channels 0 to 6 are the sweep's draws that the algorithm without the hand-over stage locks after
    # symbol 1,500 or never, because acquisition ends with theta or the gain a few percent off and the
    # decision-directed loops then hold a false zero. Channel 7 (seed 18692) ends acquisition with the gain
    # 7 % high, where a hand-over stage that holds the gain on every symbol a quarter of the level
    # spacing from its decision never locks. The case is as long as the sweep's draw of channel 1, so the
    # channels at 3/5 of the full sample rate end near symbol 1,500.
    import drawn_sweep
    rows = drawn_sweep.REPLAY[:8]
    specs = []
    for row in rows:
        draw = drawn_sweep.parse_draw(row)
        specs.append(ChannelSpec(qam256=draw.qam256, symbol_rate=draw.symbol_rate, mean_abs=draw.level,
                                 phase_deg=draw.phase, offset_hz=draw.offset_hz, timing_phase=draw.timing_phase,
                                 rate_numerator=draw.numerator, rate_denominator=draw.denominator,
                                 rate_offset_ppm=draw.ppm, drawn=draw))
    return specs


def late_slip(rng):
    # Every channel keeps the reset registers, and its first two words rewrite INCREMENT and RECIPROCAL of the next
    # channel with their reset values. Channels 1, 3, 5 and 7 are channels at 920 to 947 LSB whose half-symbol slip,
    # tested without a margin, comes at symbol 192 to 320 with the strobes already near the symbols, so that the
    # model at DSP_WIDTH 10 then locks them after symbol 1,500. Channel 1 is seed 3990. Channels 0, 2, 4 and 6
    # start within 0.03 symbol of a symbol centre. A slip tested at every symbol instead of at the end of a block
    # fires within their first ten symbols and leaves their strobes at the loop's unstable point, where the model
    # does not lock them.
    import drawn_sweep
    rows = [
        "256,0xFEAA,1,1,158.04,+19.2,-73.8,992,0.0105,248",
        "256,0xFEAA,1,1,326.50,-24.6,-97.1,920,0.2800,3990",
        "256,0xFEAA,1,1,197.37,-74.9,-8.7,933,0.9898,65",
        "256,0xFEAA,1,1,143.61,+57.8,+92.6,933,0.7673,209339",
        "256,0xFEAA,1,1,269.72,+53.0,+77.1,977,0.9783,203",
        "256,0xFEAA,1,1,53.66,-52.0,-80.1,947,0.3215,220619",
        "256,0xFEAA,1,1,287.90,+83.5,-92.2,1122,0.9787,331",
        "256,0xFEAA,1,1,145.76,-23.7,-83.3,923,0.2137,259361",
    ]
    specs = []
    for channel, row in enumerate(rows):
        draw = drawn_sweep.parse_draw(row)
        target = (channel + 1) % SLOTS
        specs.append(ChannelSpec(qam256=draw.qam256, symbol_rate=draw.symbol_rate, mean_abs=draw.level,
                                 phase_deg=draw.phase, offset_hz=draw.offset_hz, timing_phase=draw.timing_phase,
                                 rate_offset_ppm=draw.ppm, drawn=draw,
                                 words=(config_word(target, 0, INCREMENT_RESET), config_word(target, 6, RECIPROCAL_RESET))))
    return specs


CASES = {"workload": (workload, 11), "mixed": (mixed, 23), "loop_gains": (loop_gains, 31),
         "weak_draw": (weak_draw, 41), "settled_draw": (settled_draw, 53), "handover_draw": (handover_draw, 59, 42000),
         "late_slip": (late_slip, 61, 40000)}


# WAVEFORMS

def sweep_draw(qam256, symbol_rate, sample_rate, phase_deg, offset_hz, rate_offset_ppm, mean_abs, seed,
               symbols=SWEEP_SYMBOLS):
    """Samples, sent containers and timing phase of one channel of the acquisition sweeps."""
    # The start phase is left out of the draw, so every phase of a grid point sees the same data,
    # noise and timing phase, and a failure that follows the timing shows at every phase.
    rng = np.random.default_rng([seed, qam256, int(symbol_rate), int(offset_hz) + 1000, int(rate_offset_ppm) + 1000,
                                 mean_abs])
    actual_rate = symbol_rate * (1 + rate_offset_ppm * 1e-6)
    timing_phase = rng.uniform(0, 1)
    samples = int(symbols * sample_rate / symbol_rate) + 8
    points, codes = random_symbols(rng, int(samples / sample_rate * actual_rate + timing_phase) + 30, qam256)
    sample_i, sample_q = channel_waveform(points, actual_rate, sample_rate, samples, timing_phase, ROLL_OFF,
                                          phase_deg, offset_hz, mean_abs, SNR_DB, rng)
    return sample_i, sample_q, codes, timing_phase


def build(name, cycles=None, roll_off=ROLL_OFF, snr_db=SNR_DB):
    table, seed = CASES[name][:2]
    if cycles is None:
        cycles = CASES[name][2] if len(CASES[name]) > 2 else CYCLES
    rng = np.random.default_rng(seed)
    specs = table(rng)
    revolutions = (cycles + SLOTS - 1) // SLOTS

    channels = []
    for channel, spec in enumerate(specs):
        pattern = valid_pattern(revolutions, spec.rate_numerator, spec.rate_denominator)
        sample_count = int(pattern.sum())
        if spec.drawn is not None:
            # The drawn sweep's samples, clipped at the bus limit as in the sweep
            import drawn_sweep
            # The sweep's own draw of 2,500 symbols is kept where it is long enough, so the data and noise
            # are those of the sweep; a longer draw is a new draw of the same channel.
            sample_i, sample_q, codes = drawn_sweep.samples(spec.drawn)
            if len(sample_i) < sample_count:
                ratio = spec.sample_rate / spec.actual_symbol_rate
                sample_i, sample_q, codes = drawn_sweep.samples(spec.drawn, int(np.ceil(sample_count / ratio)) + SPAN)
            sample_i = np.clip(sample_i[:sample_count], -SAMPLE_LIMIT, SAMPLE_LIMIT)
            sample_q = np.clip(sample_q[:sample_count], -SAMPLE_LIMIT, SAMPLE_LIMIT)
        elif spec.draw_seed is None:
            ratio = spec.sample_rate / spec.actual_symbol_rate
            symbol_count = int(np.ceil(sample_count / ratio + spec.timing_phase)) + SPAN
            points, codes = random_symbols(rng, symbol_count, spec.qam256)
            sample_i, sample_q = channel_waveform(points, spec.actual_symbol_rate, spec.sample_rate, sample_count,
                                                  spec.timing_phase, roll_off, spec.phase_deg, spec.offset_hz,
                                                  spec.mean_abs, snr_db, rng)
        else:
            # The sweep's samples beyond the case are drawn and dropped, so the noise level is the sweep's.
            sample_i, sample_q, codes, timing_phase = sweep_draw(spec.qam256, spec.symbol_rate, spec.sample_rate,
                                                                 spec.phase_deg, spec.offset_hz, spec.rate_offset_ppm,
                                                                 spec.mean_abs, spec.draw_seed, spec.draw_symbols)
            if len(sample_i) < sample_count:
                raise ValueError(f"{name} channel {channel}: the sweep draw has only {len(sample_i)} samples")
            sample_i, sample_q = sample_i[:sample_count], sample_q[:sample_count]
            spec.timing_phase = round(timing_phase, 4)
        peak = int(max(np.abs(sample_i).max(), np.abs(sample_q).max()))
        if peak > SAMPLE_LIMIT:
            raise ValueError(f"{name} channel {channel} clips (peak {peak})")
        channels.append({
            "spec": spec,
            "pattern": pattern,
            "config": list(spec.words) + spec.config(channel),
            "i": sample_i,
            "q": sample_q,
            "codes": codes,
            "peak": peak,
        })

    words, _ = assemble_bus(cycles, channels)
    return {"name": name, "specs": specs, "channels": channels, "words": words, "roll_off": roll_off,
            "snr_db": snr_db, "cycles": cycles}
