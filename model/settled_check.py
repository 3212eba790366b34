import argparse
import math
import multiprocessing
import sys

import numpy as np

import acquisition_sweep as sweep
import reference
from cases import sweep_draw
from channelizer import FULL_SAMPLE_RATE, SAMPLE_LIMIT

# The channel of a wrong settled decision found in simulation, with the draws that release 1.2
# decided wrongly: 38 and 83 after the two words, 51 and 55 from the Gardner self-noise alone.
INCREMENT = 0xCEB4
LEVEL = 1130
PHASE_DEG = 164.0
OFFSET_HZ = -80.0
RATE_PPM = -48.0
WORDS = (4211.6, 4212.0)
SYMBOLS = 8000
SEEDS = (38, 51, 55, 83)
WIDTHS = (10, 14)
SETTLED_FROM = 1500
DEMODULATOR = None


def start(path, settings):
    global DEMODULATOR
    DEMODULATOR = sweep.load_demodulator(path, settings)


# ONE REPLAY

def replay(job):
    seed, dsp_width = job
    module = DEMODULATOR
    symbol_rate = INCREMENT / 65536 / 2 * FULL_SAMPLE_RATE
    actual_rate = symbol_rate * (1 + RATE_PPM * 1e-6)
    sample_i, sample_q, codes, timing_phase = sweep_draw(1, symbol_rate, FULL_SAMPLE_RATE, PHASE_DEG, OFFSET_HZ,
                                                         RATE_PPM, LEVEL, seed, SYMBOLS)
    sample_i = np.clip(sample_i, -SAMPLE_LIMIT, SAMPLE_LIMIT)
    sample_q = np.clip(sample_q, -SAMPLE_LIMIT, SAMPLE_LIMIT)

    # each word takes the place of the first sample at or after its sent symbol time
    samples_per_symbol = FULL_SAMPLE_RATE / actual_rate
    words = {math.ceil((symbol - timing_phase) * samples_per_symbol) for symbol in WORDS}

    settings = module.Settings(increment=INCREMENT, reciprocal=module.reciprocal(INCREMENT), qam256=1)
    channel = module.Channel(settings, dsp_width)
    for k, (i, q) in enumerate(zip(sample_i.tolist(), sample_q.tolist())):
        channel.advance(None if k in words else (i, q))
    trace = channel.trace
    result = reference.assess_segment(trace, codes)

    # decisions from symbol 1,501 on, less those over a repeated sample
    sent = reference.turned(1, result["turn"] // 90)[np.asarray(codes, dtype=np.int64)]
    wrong = []
    margins = []
    for j in range(SETTLED_FROM, len(trace)):
        entry = trace[j]
        if entry["held"]:
            continue
        k = j + result["offset"]
        if not 0 <= k < len(sent) or entry["code"] != sent[k]:
            wrong.append(j + 1)
        else:
            margins.append(reference.margin(entry["z"], sent[k], 1))

    position = np.array([e["sample"] - 3 + e["t"] / (1 << dsp_width) for e in trace[SETTLED_FROM:]])
    timing = position / samples_per_symbol + timing_phase
    timing -= np.round(timing)
    return seed, dsp_width, result["lock"], wrong, min(margins), float(np.std(timing)), \
        float(np.max(np.abs(timing - timing.mean())))


def main():
    parser = argparse.ArgumentParser(description="Replay settled 256-QAM channels and fail on a wrong decision")
    parser.add_argument("--seeds", type=int, nargs="+", default=list(SEEDS))
    parser.add_argument("--dsp-width", type=int, nargs="+", default=list(WIDTHS))
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--demodulator", help="demodulator.py to run instead of the model's own")
    parser.add_argument("--set", type=sweep.parse_setting, action="append", default=[],
                        help="NAME=VALUE, a constant of the demodulator module for a trial")
    args = parser.parse_args()

    jobs = [(seed, width) for width in args.dsp_width for seed in args.seeds]
    with multiprocessing.Pool(args.processes, initializer=start, initargs=(args.demodulator, args.set)) as pool:
        results = pool.map(replay, jobs)

    print(f"INCREMENT 0x{INCREMENT:04X}, {LEVEL} LSB, {PHASE_DEG:g} deg, {OFFSET_HZ:+g} Hz, {RATE_PPM:+g} ppm, "
          f"words at symbols {WORDS[0]} and {WORDS[1]}, judged from symbol {SETTLED_FROM + 1}")
    failed = 0
    for seed, width, lock, wrong, smallest, spread, peak in results:
        failed += bool(wrong)
        listed = ", ".join(map(str, wrong[:6])) + (" ..." if len(wrong) > 6 else "")
        print(f"seed {seed} DSP_WIDTH {width}: lock {lock}, timing {spread:.4f} symbol rms, {peak:.4f} at most, "
              f"smallest margin {smallest} LSB, wrong {len(wrong)}{' at ' + listed if wrong else ''} "
              f"{'FAIL' if wrong else 'ok'}")
    print(f"{failed} of {len(results)} replays with a wrong settled decision")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
