import argparse
import multiprocessing
import sys
import time
from pathlib import Path

import numpy as np

import acquisition_sweep as sweep
import drawn_sweep
import reference
from channelizer import SAMPLE_LIMIT

FIRST_SEED = 100001
REPEATS = 2
NEAR = 0.2
DEMODULATOR = None

# Draws that the slip test without a margin (SLIP_MARGIN_SHIFT 0) loses at DSP_WIDTH 10, each through a
# late slip of a block whose strobes lay near the symbols. The first is the channel of the finding, with
# its data and noise drawn by seed 3990. The second comes from a search of 256-QAM at INCREMENT 0xFEAA,
# 14.375 Msps, 920 LSB and timing phase 0.28, the rest drawn. Fields as in the drawn sweep's list.
REPLAY = [
    "256,0xFEAA,1,1,326.50,-24.6,-97.1,920,0.2800,3990",
    "256,0xFEAA,1,1,114.60,+44.0,+39.8,920,0.2800,107367",
]

FIELDS = {"qam256": int, "increment": lambda v: int(v, 0), "numerator": int, "denominator": int, "phase": float,
          "offset_hz": float, "ppm": float, "level": int, "timing_phase": float}


def parse_field(text):
    name, _, value = text.partition("=")
    if name not in FIELDS:
        raise argparse.ArgumentTypeError(f"a draw has no field {name}")
    return name, FIELDS[name](value)


def start(settings):
    global DEMODULATOR
    DEMODULATOR = sweep.load_demodulator(None, settings)


# ONE CHANNEL

def strobes(draw, trace, dsp_width):
    """Place of each symbol strobe against the nearest sent symbol centre, in symbols."""
    samples_per_symbol = draw.sample_rate / (draw.symbol_rate * (1 + draw.ppm * 1e-6))
    position = np.array([e["sample"] - 3 + e["t"] / (1 << dsp_width) for e in trace])
    timing = position / samples_per_symbol + draw.timing_phase
    return timing - np.round(timing)


def run(job):
    draw, dsp_width, repeats = job
    sample_i, sample_q, codes = drawn_sweep.samples(draw)
    sample_i = np.clip(sample_i, -SAMPLE_LIMIT, SAMPLE_LIMIT)
    sample_q = np.clip(sample_q, -SAMPLE_LIMIT, SAMPLE_LIMIT)
    settings = DEMODULATOR.Settings(increment=draw.increment, reciprocal=DEMODULATOR.reciprocal(draw.increment),
                                    qam256=draw.qam256)
    channel = DEMODULATOR.Channel(settings, dsp_width)

    # configuration words in the channel's slot in place of its first samples
    for k, (i, q) in enumerate(zip(sample_i.tolist(), sample_q.tolist())):
        channel.advance(None if k < repeats else (i, q))

    trace = channel.trace
    result = reference.assess_segment(trace, codes.tolist())
    locked = result["locked_symbols"] > 0 and result["lock"] <= reference.LOCK_LIMIT
    offset = strobes(draw, trace, dsp_width)
    block = DEMODULATOR.SLIP_BLOCK
    window = DEMODULATOR.SLIP_SYMBOLS
    slip = next((k + 1 for k, e in enumerate(trace[:window]) if e["slipped"]), 0)
    before = float(np.mean(np.abs(offset[slip - block:slip]))) if slip else 0.0
    return {
        "draw": draw, "width": dsp_width, "locked": locked, "lock": result["lock"], "errors": result["errors"],
        "slip": slip, "before": before, "end": float(np.mean(np.abs(offset[window - block:window]))),
    }


# REPORT

HEADER = ("qam,increment,numerator,denominator,phase_deg,offset_hz,rate_ppm,level,timing_phase,seed,dsp_width,"
          "locked,lock,errors,slip_symbol,strobe_before_slip,strobe_321_384")


def line(r):
    return (f"{r['draw'].row()},{r['width']},{int(r['locked'])},{r['lock']},{r['errors']},{r['slip']},"
            f"{r['before']:.3f},{r['end']:.3f}")


def summarize(results, block):
    failed = [r for r in results if not r["locked"]]
    locks = [r["lock"] for r in results if r["locked"]]
    slipped = [r for r in results if r["slip"]]
    near = [r for r in slipped if r["before"] < NEAR]
    ends = np.array([r["end"] for r in results])
    lines = [f"{len(results)} runs, {len(results) - len(failed)} locked within {reference.LOCK_LIMIT} symbols, "
             f"{len(failed)} not"]
    if locks:
        lines.append(f"lock symbol: median {int(np.median(locks))}, 99.9th percentile "
                     f"{int(np.percentile(locks, 99.9))}, latest {max(locks)}")
    counts = {}
    for r in slipped:
        counts[r["slip"] // block] = counts.get(r["slip"] // block, 0) + 1
    lines.append(f"slipped: {len(slipped)} runs; by block " +
                 (", ".join(f"{k} {n}" for k, n in sorted(counts.items())) if counts else "none"))
    lines.append(f"slipped with the strobes of the block within {NEAR} symbol of the centres (mean): {len(near)}")
    lines.append(f"strobes over symbols 321 to 384, mean distance from the centres: median {np.median(ends):.3f}, "
                 f"{np.sum(ends > NEAR)} runs beyond {NEAR}, largest {ends.max():.3f} symbol")
    lines.append("not locked:" if failed else "not locked: none")
    for r in sorted(failed, key=lambda r: (r["draw"].seed, r["width"])):
        lock = "never" if r["lock"] >= drawn_sweep.SYMBOLS - 200 else f"lock {r['lock']}"
        slip = f"slip at symbol {r['slip']}, strobes {r['before']:.2f} off before it" if r["slip"] else "no slip"
        lines.append(f"  {r['draw'].describe()}, DSP_WIDTH {r['width']}: {lock}, {slip}, "
                     f"{r['end']:.2f} off over symbols 321 to 384")
        lines.append(f"    replay: {r['draw'].row()}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Drawn channels whose first samples are configuration words, "
                                                 "judged on the lock after the half-symbol slip")
    parser.add_argument("--out", required=True, help="folder for the run list and summary")
    parser.add_argument("--first", type=int, default=FIRST_SEED, help="first draw seed")
    parser.add_argument("--count", type=int, default=0, help="draws from the first seed on")
    parser.add_argument("--draw", action="append", default=[], help="one draw as in the replay list, repeatable")
    parser.add_argument("--replay", action="store_true", help="the committed list of draws that failed")
    parser.add_argument("--fix", type=parse_field, action="append", default=[],
                        help="NAME=VALUE, a field held in every draw of the sweep, such as increment=0xFEAA")
    parser.add_argument("--repeats", type=int, default=REPEATS, help="first samples taken by configuration words")
    parser.add_argument("--dsp-width", type=int, nargs="+", default=[10])
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--set", type=sweep.parse_setting, action="append", default=[],
                        help="NAME=VALUE, a constant of the demodulator module for a trial")
    args = parser.parse_args()

    draws = [drawn_sweep.drawn(seed) for seed in range(args.first, args.first + args.count)]
    for draw in draws:
        for name, value in args.fix:
            setattr(draw, name, value)
    draws += [drawn_sweep.parse_draw(text) for text in args.draw]
    if args.replay:
        draws += [drawn_sweep.parse_draw(text) for text in REPLAY]
    if not draws:
        print("slip_sweep: no draws given")
        return 2
    jobs = [(draw, width, args.repeats) for draw in draws for width in args.dsp_width]

    start(args.set)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    began = time.time()
    results = []
    with open(out / "runs.csv", "w") as handle, \
            multiprocessing.Pool(args.processes, initializer=start, initargs=(args.set,)) as pool:
        handle.write(HEADER + "\n")
        for result in pool.imap_unordered(run, jobs, chunksize=4):
            results.append(result)
            handle.write(line(result) + "\n")
            handle.flush()
    elapsed = time.time() - began

    settings = " ".join(f"{name}={value}" for name, value in args.set + args.fix)
    lines = [f"{len(jobs)} runs in {elapsed:.0f} s with {args.processes} processes, {args.repeats} repeated samples "
             f"first{', ' + settings if settings else ''}"]
    lines += summarize(results, DEMODULATOR.SLIP_BLOCK)
    text = "\n".join(lines) + "\n"
    (out / "summary.txt").write_text(text)
    print(text, end="")
    return 0 if all(r["locked"] for r in results) else 1


if __name__ == "__main__":
    sys.exit(main())
