import argparse
import math
import multiprocessing
import sys
import time
from pathlib import Path

import numpy as np

import acquisition_sweep as sweep
import reference
from cases import ROLL_OFF, SNR_DB
from channelizer import FULL_SAMPLE_RATE, SAMPLE_LIMIT, channel_waveform, random_symbols

DRAW_STREAM = 2027
SYMBOLS = 2500
LOWEST_RATE = 4.0e6
HIGHEST_RATIO = 0xFEAA / 131072
SAMPLE_FRACTIONS = ((1, 1), (1, 1), (16, 23), (3, 5))
DEMODULATOR = None

# Draws of the sweep that release 1.2 locked after symbol 1,500 or never, through a false lock
# after the hand-over to tracking (seeds 1 to 40,000 at DSP_WIDTH 10), and the draw that a hand-over
# stage whose doubt bound is a quarter of the 256-QAM level spacing loses (seed 18692, the gain 7 %
# high at symbol 513). The last, seed 46224 (theta 4.9 degrees off at symbol 513), is lost by release
# 1.3's stage and locked by release 1.2 and by the first form of the stage. With the slip margin its
# first block no longer slips and it reaches symbol 513 with theta 3.7 degrees off, so it locks, but
# the stage's loss from 4.9 degrees off is still an open miss. Fields: constellation,
# INCREMENT, sample rate as a fraction of 14.375 Msps, carrier phase (degrees), offset (Hz),
# symbol rate offset (ppm), level (LSB), timing phase (symbol), seed of the data and noise.
REPLAY = [
    "256,0xF64A,3,5,106.25,+90.9,-11.4,967,0.2092,2442",
    "256,0xF099,1,1,116.76,-86.7,-1.3,1095,0.5903,4492",
    "256,0xF71B,3,5,228.56,+66.1,+68.3,1072,0.2205,9915",
    "256,0xD24F,1,1,196.65,+65.0,+94.9,935,0.7597,15369",
    "256,0xF032,3,5,207.10,+88.8,-35.3,1056,0.7684,18720",
    "256,0xF497,16,23,293.34,-55.5,+45.9,924,0.9156,31851",
    "256,0xBC42,1,1,64.94,-49.9,+20.1,1063,0.7494,37020",
    "256,0xA90F,1,1,42.57,+20.7,-99.0,1062,0.6708,18692",
    "256,0xFB5F,1,1,252.37,+91.2,+29.5,955,0.3617,46224",
]


class Draw:
    def __init__(self, qam256, increment, numerator, denominator, phase, offset_hz, ppm, level, timing_phase, seed):
        self.qam256 = qam256
        self.increment = increment
        self.numerator = numerator
        self.denominator = denominator
        self.phase = phase
        self.offset_hz = offset_hz
        self.ppm = ppm
        self.level = level
        self.timing_phase = timing_phase
        self.seed = seed

    @property
    def sample_rate(self):
        return FULL_SAMPLE_RATE * self.numerator / self.denominator

    @property
    def symbol_rate(self):
        return self.increment / 131072 * self.sample_rate

    def row(self):
        return (f"{256 if self.qam256 else 64},0x{self.increment:04X},{self.numerator},{self.denominator},"
                f"{self.phase:.2f},{self.offset_hz:+.1f},{self.ppm:+.1f},{self.level},{self.timing_phase:.4f},"
                f"{self.seed}")

    def describe(self):
        return (f"seed {self.seed}: {256 if self.qam256 else 64}-QAM INCREMENT 0x{self.increment:04X} "
                f"({self.symbol_rate / 1e6:.3f} Msym/s at {self.sample_rate / 1e6:.3f} Msps), {self.level} LSB, "
                f"{self.phase:.2f} deg, {self.offset_hz:+.1f} Hz, {self.ppm:+.1f} ppm, "
                f"timing phase {self.timing_phase:.4f}")


def drawn(seed):
    """Channel parameters of one draw within the input conditions."""
    rng = np.random.default_rng([DRAW_STREAM, seed])
    qam256 = int(rng.random() < 0.75)
    numerator, denominator = SAMPLE_FRACTIONS[rng.integers(len(SAMPLE_FRACTIONS))]
    sample_rate = FULL_SAMPLE_RATE * numerator / denominator
    symbol_rate = rng.uniform(LOWEST_RATE, min(7.15e6, HIGHEST_RATIO * sample_rate))
    increment = min(round(2 * symbol_rate / sample_rate * 65536), 0xFEAA)
    return Draw(qam256, increment, numerator, denominator, round(rng.uniform(0, 360), 2),
                round(rng.uniform(-100, 100), 1), round(rng.uniform(-100, 100), 1), int(rng.integers(920, 1131)),
                round(rng.uniform(0, 1), 4), seed)


def parse_draw(text):
    fields = text.split(",")
    qam, increment, numerator, denominator = int(fields[0]), int(fields[1], 0), int(fields[2]), int(fields[3])
    phase, offset_hz, ppm, timing_phase = (float(v) for v in (fields[4], fields[5], fields[6], fields[8]))
    return Draw(int(qam == 256), increment, numerator, denominator, phase, offset_hz, ppm, int(fields[7]),
                timing_phase, int(fields[9]))


def samples(draw, symbols=SYMBOLS):
    rng = np.random.default_rng([DRAW_STREAM, draw.seed, 1])
    actual_rate = draw.symbol_rate * (1 + draw.ppm * 1e-6)
    count = int(symbols * draw.sample_rate / draw.symbol_rate) + 8
    points, codes = random_symbols(rng, int(count / draw.sample_rate * actual_rate + draw.timing_phase) + 30,
                                   draw.qam256)
    sample_i, sample_q = channel_waveform(points, actual_rate, draw.sample_rate, count, draw.timing_phase, ROLL_OFF,
                                          draw.phase, draw.offset_hz, draw.level, SNR_DB, rng)
    return sample_i, sample_q, codes


# ONE CHANNEL

def start(settings):
    global DEMODULATOR
    DEMODULATOR = sweep.load_demodulator(None, settings)


def simulate(draw, dsp_width, symbols=SYMBOLS):
    sample_i, sample_q, codes = samples(draw, symbols)
    clipped = int(np.sum(np.abs(sample_i) > SAMPLE_LIMIT) + np.sum(np.abs(sample_q) > SAMPLE_LIMIT))
    sample_i = np.clip(sample_i, -SAMPLE_LIMIT, SAMPLE_LIMIT)
    sample_q = np.clip(sample_q, -SAMPLE_LIMIT, SAMPLE_LIMIT)
    settings = DEMODULATOR.Settings(increment=draw.increment, reciprocal=DEMODULATOR.reciprocal(draw.increment),
                                    qam256=draw.qam256)
    channel = DEMODULATOR.Channel(settings, dsp_width)
    for i, q in zip(sample_i.tolist(), sample_q.tolist()):
        channel.advance((i, q))
    return channel, codes.tolist(), clipped


def carrier_error(draw, trace, result):
    """theta less the carrier phase that it should follow, per symbol, in degrees."""
    actual_rate = draw.symbol_rate * (1 + draw.ppm * 1e-6)
    error = np.empty(len(trace))
    for k, entry in enumerate(trace):
        symbol = k + result["offset"]
        carrier = draw.phase + 360 * draw.offset_hz * symbol / actual_rate - result["turn"]
        error[k] = (entry["theta"] * 360 / 65536 - carrier + 180) % 360 - 180
    return error


def distance(trace):
    """Distance of z from its decided point, per symbol, in LSB."""
    return np.array([math.hypot(e["z"][0] - e["decision"][0], e["z"][1] - e["decision"][1]) for e in trace])


def run(job):
    draw, dsp_width = job
    channel, codes, clipped = simulate(draw, dsp_width)
    trace = channel.trace
    result = reference.assess_segment(trace, codes)
    locked = result["locked_symbols"] > 0 and result["lock"] <= reference.LOCK_LIMIT
    error = carrier_error(draw, trace, result)
    end = DEMODULATOR.ACQUISITION_SYMBOLS
    spread = distance(trace)
    return {
        "draw": draw, "width": dsp_width, "locked": locked, "lock": result["lock"], "turn": result["turn"],
        "errors": result["errors"], "clipped": clipped, "handover": float(error[end]),
        "worst_after": float(np.max(np.abs(error[end:end + 256]))),
        "distance_early": float(np.sqrt(np.mean(spread[end:end + 256] ** 2))),
        "distance_late": float(np.sqrt(np.mean(spread[-500:] ** 2))),
    }


# REPORT

HEADER = ("qam,increment,numerator,denominator,phase_deg,offset_hz,rate_ppm,level,timing_phase,seed,dsp_width,"
          "locked,lock,turn_deg,errors,clipped,handover_deg,worst_deg_513_768,distance_513_768,distance_last_500")


def line(r):
    return (f"{r['draw'].row()},{r['width']},{int(r['locked'])},{r['lock']},{r['turn']},{r['errors']},{r['clipped']},"
            f"{r['handover']:+.2f},{r['worst_after']:.2f},{r['distance_early']:.1f},{r['distance_late']:.1f}")


def summarize(results):
    failed = [r for r in results if not r["locked"]]
    locks = [r["lock"] for r in results if r["locked"]]
    handover = np.abs([r["handover"] for r in results])
    lines = [f"{len(results)} runs, {len(results) - len(failed)} locked within {reference.LOCK_LIMIT} symbols, "
             f"{len(failed)} not"]
    if locks:
        lines.append(f"lock symbol: median {int(np.median(locks))}, 99.9th percentile {int(np.percentile(locks, 99.9))}, "
                     f"latest {max(locks)}")
    if len(handover):
        lines.append(f"theta at the first symbol after acquisition: {np.sqrt(np.mean(handover ** 2)):.2f} deg rms, "
                     f"{np.sum(handover > 3)} beyond 3 deg, {np.sum(handover > 4)} beyond 4 deg, worst {handover.max():.1f}")
        early = np.array([r["distance_early"] for r in results])
        lines.append(f"decision distance over symbols 513 to 768: median {np.median(early):.1f} LSB rms, "
                     f"{np.sum(early > 40)} runs above 40, largest {early.max():.1f}")
    clipped = sum(1 for r in results if r["clipped"])
    if clipped:
        lines.append(f"{clipped} runs had samples saturated at the 12-bit limit")
    lines.append("not locked:" if failed else "not locked: none")
    for r in sorted(failed, key=lambda r: r["draw"].seed):
        lock = "never" if r["lock"] >= SYMBOLS - 200 else f"lock {r['lock']}"
        lines.append(f"  {r['draw'].describe()}, DSP_WIDTH {r['width']}: {lock}, theta {r['handover']:+.1f} deg at "
                     f"symbol 513, decision distance {r['distance_early']:.0f} LSB rms over 513 to 768")
        lines.append(f"    replay: {r['draw'].row()}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Single channels drawn at random within the input conditions")
    parser.add_argument("--out", required=True, help="folder for the run list and summary")
    parser.add_argument("--first", type=int, default=1, help="first draw seed")
    parser.add_argument("--count", type=int, default=0, help="draws from the first seed on")
    parser.add_argument("--draw", action="append", default=[], help="one draw as in the replay list, repeatable")
    parser.add_argument("--replay", action="store_true", help="the committed list of draws that failed")
    parser.add_argument("--dsp-width", type=int, nargs="+", default=[10])
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--set", type=sweep.parse_setting, action="append", default=[],
                        help="NAME=VALUE, a constant of the demodulator module for a trial")
    args = parser.parse_args()

    draws = [drawn(seed) for seed in range(args.first, args.first + args.count)]
    draws += [parse_draw(text) for text in args.draw]
    if args.replay:
        draws += [parse_draw(text) for text in REPLAY]
    if not draws:
        print("drawn_sweep: no draws given")
        return 2
    jobs = [(draw, width) for draw in draws for width in args.dsp_width]

    start(args.set)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    began = time.time()
    results = []
    with open(out / "runs.csv", "w") as handle, \
            multiprocessing.Pool(args.processes, initializer=start, initargs=(args.set,)) as pool:
        handle.write(HEADER + "\n")
        for result in pool.imap_unordered(run, jobs, chunksize=2):
            results.append(result)
            handle.write(line(result) + "\n")
            handle.flush()
    elapsed = time.time() - began

    lines = [f"{len(jobs)} runs in {elapsed:.0f} s with {args.processes} processes"]
    lines += summarize(results)
    text = "\n".join(lines) + "\n"
    (out / "summary.txt").write_text(text)
    print(text, end="")
    return 0 if all(r["locked"] for r in results) else 1


if __name__ == "__main__":
    sys.exit(main())
