import argparse
import sys

import numpy as np

import acquisition_sweep as sweep
import reference
from channelizer import FULL_SAMPLE_RATE
from demodulator import CARRIER_GAIN_RESET

QAM256 = 1
RATE = "4.0"
OFFSET_HZ = 100.0
RATE_PPM = -100.0
LEVEL = 920
SEED = 2
FAILED_PHASES = [15, 105, 110, 130, 134, 134.5, 135, 135.5, 136, 140, 155, 245, 250, 255, 260, 270, 275, 345]
TRACKING_REACH = 1024


# ONE RUN

def point(phase, seed, dsp_width):
    return (QAM256, RATE, phase, OFFSET_HZ, RATE_PPM, LEVEL, seed, dsp_width, CARRIER_GAIN_RESET)


def timing_offsets(trace, timing_phase, width):
    """Distance of each symbol interpolant from the nearest symbol centre, in symbol periods."""
    symbol_rate, numerator, denominator = sweep.RATES[RATE]
    samples_per_symbol = FULL_SAMPLE_RATE * numerator / denominator / (symbol_rate * (1 + RATE_PPM * 1e-6))
    position = np.array([entry["sample"] - 3 + entry["t"] / (1 << width) for entry in trace])
    time = position / samples_per_symbol + timing_phase
    return time - np.round(time)


def alignment(trace, codes, last, window=100):
    """Offset and quarter turns that explain the decisions just before symbol last best."""
    decided = [entry["code"] for entry in trace[:last]]
    best = None
    for turns in range(4):
        sent = reference.turned(QAM256, turns)[np.asarray(codes, dtype=np.int64)]
        offset, matches = reference.align(decided, sent, window)
        if best is None or matches > best[1]:
            best = (offset, matches, turns)
    return best[0], best[2]


def examine(phase, seed, dsp_width):
    channel, codes, _, timing_phase = sweep.simulate(point(phase, seed, dsp_width))
    trace = channel.trace
    result = reference.assess_segment(trace, codes)
    locked = result["locked_symbols"] > 0 and result["lock"] <= reference.LOCK_LIMIT
    timing = timing_offsets(trace, timing_phase, dsp_width)
    end = sweep.DEMODULATOR.ACQUISITION_SYMBOLS
    tracking = slice(end, TRACKING_REACH)
    worst = end + int(np.argmax(np.abs(timing[tracking])))
    return {
        "channel": channel, "codes": codes, "timing": timing, "result": result, "locked": locked,
        "slips": [k + 1 for k, entry in enumerate(trace) if entry["slipped"]],
        "s": trace[end - 1]["s"], "timing_end": timing[end - 1], "worst": worst,
    }


# REPORT

def summary_line(phase, seed, run):
    result = run["result"]
    lock = f"lock {result['lock']}" if run["locked"] else "not locked"
    slips = ("slips at symbols " + " ".join(str(k) for k in run["slips"])) if run["slips"] else "no slip"
    return (f"phase {phase:g} seed {seed}: {lock}, turn {result['turn']}, {slips}, "
            f"s {run['s']:+d} and timing {run['timing_end']:+.3f} symbol at the end of acquisition, "
            f"timing {run['timing'][run['worst']]:+.3f} at symbol {run['worst'] + 1} {'ok' if run['locked'] else 'FAIL'}")


def print_trace(phase, run, first, last):
    trace = run["channel"].trace
    end = sweep.DEMODULATOR.ACQUISITION_SYMBOLS
    offset, turns = alignment(trace, run["codes"], end)
    sent = reference.turned(QAM256, turns)[np.asarray(run["codes"], dtype=np.int64)]
    symbol_rate = sweep.RATES[RATE][0] * (1 + RATE_PPM * 1e-6)
    print(f"alignment at the end of acquisition: decision k is sent symbol k{offset:+d}, turned by {90 * turns} degrees")
    print("symbol  state  theta-carrier  f mdeg/sym  g       w      s       timing  z            decided      right margin")
    for k in range(first - 1, min(last, len(trace))):
        entry = trace[k]
        j = k + offset
        carrier = phase + 360 * OFFSET_HZ * j / symbol_rate - 90 * turns
        error = (entry["theta"] * 360 / 65536 - carrier + 180) % 360 - 180
        state = ("A" if entry["acquiring"] else "N" if k >= sweep.DEMODULATOR.SETTLED_SYMBOLS else "T") + \
                ("S" if entry["steered"] else "-") + ("P" if entry["slipped"] else "-")
        if 0 <= j < len(sent):
            right = "ok" if entry["code"] == sent[j] else "XX"
            margin = reference.margin(entry["z"], int(sent[j]), QAM256)
        else:
            right, margin = "--", 0
        f = entry["f"] * 360 / (1 << 24) * 1000
        print(f"{k + 1:6d}  {state}    {error:+7.2f}      {f:+8.2f}  {entry['g']:.4f}  {entry['w']:5d}  {entry['s']:+6d}  "
              f"{run['timing'][k]:+.3f}  {entry['z'][0]:+5d},{entry['z'][1]:+5d}  "
              f"{entry['decision'][0]:+5d},{entry['decision'][1]:+5d}  {right}    {margin:+4d}")


def main():
    parser = argparse.ArgumentParser(description="The acquisition sweep's weak draw at the start phases where it failed")
    parser.add_argument("--phases", type=float, nargs="+", default=FAILED_PHASES)
    parser.add_argument("--seeds", type=int, nargs="+", default=[SEED])
    parser.add_argument("--dsp-width", type=int, default=12)
    parser.add_argument("--set", type=sweep.parse_setting, action="append", default=[],
                        help="NAME=VALUE, a constant of the demodulator module for a trial")
    parser.add_argument("--trace", type=float, metavar="PHASE", help="print the symbol trace of one start phase")
    parser.add_argument("--symbols", type=int, nargs=2, default=[500, 700], metavar=("FIRST", "LAST"))
    args = parser.parse_args()

    sweep.start(None, args.set)
    if args.trace is not None:
        run = examine(args.trace, args.seeds[0], args.dsp_width)
        print(summary_line(args.trace, args.seeds[0], run))
        print_trace(args.trace, run, args.symbols[0], args.symbols[1])
        return 0 if run["locked"] else 1

    failures = 0
    for seed in args.seeds:
        for phase in args.phases:
            run = examine(phase, seed, args.dsp_width)
            failures += not run["locked"]
            print(summary_line(phase, seed, run))
    print(f"256-QAM {RATE} Msym/s {OFFSET_HZ:+g} Hz {RATE_PPM:+g} ppm {LEVEL} LSB: "
          f"{failures} of {len(args.phases) * len(args.seeds)} not locked within {reference.LOCK_LIMIT} symbols")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
