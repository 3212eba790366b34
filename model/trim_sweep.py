import argparse
import math
import multiprocessing
import sys
import time
from pathlib import Path

import numpy as np

import acquisition_sweep as sweep
import drawn_sweep
import reference
from channelizer import SAMPLE_LIMIT
from slip_sweep import strobes

FIRST_SEED = 300001
SYMBOLS = 6000
TRIM_FROM = 1600
TRIM_UNTIL = 5000
GAPS = (50, 800)            # symbols between trims
TRIM_PPM = (80, 100)        # INCREMENT against the sent rate
WORD_GAP = 4                # samples between the two words at most
LISTED = 40
DEMODULATOR = None


def start(settings):
    global DEMODULATOR
    DEMODULATOR = sweep.load_demodulator(None, settings)


# TRIM SCHEDULE

def trim_values(draw, rng):
    """INCREMENT values 80 to 100 ppm off the sent rate, one for each trim, and the symbols of the trims."""
    sent = 2 * draw.symbol_rate * (1 + draw.ppm * 1e-6) / draw.sample_rate * 65536
    schedule = []
    symbol = TRIM_FROM + int(rng.integers(0, GAPS[1]))
    while symbol <= TRIM_UNTIL:
        sign = 1 if rng.random() < 0.5 else -1
        outer = sent * (1 + sign * TRIM_PPM[1] * 1e-6)
        inner = sent * (1 + sign * TRIM_PPM[0] * 1e-6)
        if sign > 0:
            low, high = math.ceil(inner), math.floor(outer)
        else:
            low, high = math.ceil(outer), math.floor(inner)

        # At low INCREMENT values one step exceeds 20 ppm, so the band can hold no value at all.
        # The value nearest 100 ppm that stays within it is taken then.
        if low > high:
            low = high = math.floor(outer) if sign > 0 else math.ceil(outer)
        schedule.append((symbol, int(rng.integers(low, high + 1))))
        symbol += int(rng.integers(GAPS[0], GAPS[1] + 1))
    return schedule, sent


# ONE CHANNEL

def run(job):
    draw, dsp_width = job
    sample_i, sample_q, codes = drawn_sweep.samples(draw, SYMBOLS)
    sample_i = np.clip(sample_i, -SAMPLE_LIMIT, SAMPLE_LIMIT)
    sample_q = np.clip(sample_q, -SAMPLE_LIMIT, SAMPLE_LIMIT)
    rng = np.random.default_rng([drawn_sweep.DRAW_STREAM, draw.seed, 2])
    schedule, sent = trim_values(draw, rng)
    settings = DEMODULATOR.Settings(increment=draw.increment, reciprocal=DEMODULATOR.reciprocal(draw.increment),
                                    qam256=draw.qam256)
    channel = DEMODULATOR.Channel(settings, dsp_width)

    # INCREMENT and RECIPROCAL, in either order, a few samples apart from a random sample of the symbol
    pending = []
    upcoming = list(schedule)
    trimmed = []
    for k, (i, q) in enumerate(zip(sample_i.tolist(), sample_q.tolist())):
        while pending and pending[0][0] <= k:
            _, index, value = pending.pop(0)
            channel.write(index, value)
        if channel.advance((i, q)) is None or not upcoming or len(channel.trace) < upcoming[0][0]:
            continue
        symbol, increment = upcoming.pop(0)
        first = k + 1 + int(rng.integers(0, 2))
        second = first + 1 + int(rng.integers(0, WORD_GAP))
        words = [(0, increment), (6, DEMODULATOR.reciprocal(increment))]
        if rng.random() < 0.5:
            words.reverse()
        pending = [(first, *words[0]), (second, *words[1])]
        trimmed.append(symbol)

    trace = channel.trace
    result = reference.assess_segment(trace, codes.tolist())
    locked = result["locked_symbols"] > 0 and result["lock"] <= reference.LOCK_LIMIT

    # decisions and strobes from the first trim on, against the settled stretch before it
    sent_codes = reference.turned(draw.qam256, result["turn"] // 90)[np.asarray(codes, dtype=np.int64)]
    first_trim = trimmed[0] if trimmed else len(trace)
    wrong = [j + 1 for j in range(first_trim, len(trace))
             if not 0 <= j + result["offset"] < len(sent_codes) or trace[j]["code"] != sent_codes[j + result["offset"]]]
    offset = strobes(draw, trace, dsp_width)
    before = offset[reference.LOCK_LIMIT:first_trim]
    centre = float(np.mean(before)) if len(before) else 0.0
    settled = float(np.max(np.abs(before - centre))) if len(before) else 0.0
    after = float(np.max(np.abs(offset[first_trim:] - centre))) if first_trim < len(trace) else 0.0
    since = None
    if wrong:
        since = wrong[0] - max(t for t in trimmed if t < wrong[0]) if any(t < wrong[0] for t in trimmed) else None
    return {
        "draw": draw, "width": dsp_width, "locked": locked, "lock": result["lock"], "trims": len(trimmed),
        "wrong": wrong, "since": since, "settled": settled, "after": after,
        "largest": max(abs(v / sent - 1) * 1e6 for _, v in schedule) if schedule else 0.0,
    }


# REPORT

HEADER = ("qam,increment,numerator,denominator,phase_deg,offset_hz,rate_ppm,level,timing_phase,seed,dsp_width,"
          "locked,lock,trims,largest_trim_ppm,wrong_after_first_trim,first_wrong,symbols_since_trim,"
          "strobe_excursion_before,strobe_excursion_after")


def line(r):
    return (f"{r['draw'].row()},{r['width']},{int(r['locked'])},{r['lock']},{r['trims']},{r['largest']:.1f},"
            f"{len(r['wrong'])},{r['wrong'][0] if r['wrong'] else ''},{r['since'] if r['since'] else ''},"
            f"{r['settled']:.4f},{r['after']:.4f}")


def summarize(results):
    failed = [r for r in results if not r["locked"]]
    hit = [r for r in results if r["wrong"]]
    trims = sum(r["trims"] for r in results)
    settled = np.array([r["settled"] for r in results])
    after = np.array([r["after"] for r in results])
    lines = [f"{len(results)} runs, {trims} trims, {len(results) - len(failed)} locked within "
             f"{reference.LOCK_LIMIT} symbols with every decision right after, {len(failed)} not",
             f"runs with a wrong decision after the first trim: {len(hit)}, "
             f"{sum(len(r['wrong']) for r in hit)} wrong decisions in all",
             f"largest trim against the sent rate: {max(r['largest'] for r in results):.1f} ppm",
             f"strobe excursion from its mean, symbols 1501 to the first trim: median {np.median(settled):.4f}, "
             f"largest {settled.max():.4f} symbol",
             f"strobe excursion from the same mean after the first trim: median {np.median(after):.4f}, "
             f"{np.sum(after > 0.02)} runs beyond 0.02, largest {after.max():.4f} symbol"]
    lines.append("not locked:" if failed else "not locked: none")
    for r in sorted(failed, key=lambda r: (r["draw"].seed, r["width"]))[:LISTED]:
        if r["wrong"]:
            where = f"{len(r['wrong'])} wrong after the first trim, the first at symbol {r['wrong'][0]}"
            if r["since"]:
                where += f", {r['since']} symbols after a trim"
        else:
            where = f"lock {r['lock']} before the trims"
        lines.append(f"  {r['draw'].describe()}, DSP_WIDTH {r['width']}: {where}, strobes {r['after']:.3f} "
                     f"symbol off their settled mean at most")
    if len(failed) > LISTED:
        lines.append(f"  and {len(failed) - LISTED} more in runs.csv")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Drawn channels trimmed at random after lock, with every "
                                                 "decision judged")
    parser.add_argument("--out", required=True, help="folder for the run list and summary")
    parser.add_argument("--first", type=int, default=FIRST_SEED, help="first draw seed")
    parser.add_argument("--count", type=int, default=0, help="draws from the first seed on")
    parser.add_argument("--draw", action="append", default=[], help="one draw as in the drawn sweep's list")
    parser.add_argument("--dsp-width", type=int, nargs="+", default=[10])
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--set", type=sweep.parse_setting, action="append", default=[],
                        help="NAME=VALUE, a constant of the demodulator module for a trial")
    args = parser.parse_args()

    draws = [drawn_sweep.drawn(seed) for seed in range(args.first, args.first + args.count)]
    draws += [drawn_sweep.parse_draw(text) for text in args.draw]
    if not draws:
        print("trim_sweep: no draws given")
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

    settings = " ".join(f"{name}={value}" for name, value in args.set)
    lines = [f"{len(jobs)} runs of {SYMBOLS} symbols in {elapsed:.0f} s with {args.processes} processes"
             f"{', ' + settings if settings else ''}"]
    lines += summarize(results)
    text = "\n".join(lines) + "\n"
    (out / "summary.txt").write_text(text)
    print(text, end="")
    return 0 if all(r["locked"] for r in results) else 1


if __name__ == "__main__":
    sys.exit(main())
