import argparse
import importlib.util
import itertools
import multiprocessing
import sys
import time
from pathlib import Path

import numpy as np

import reference
from channelizer import FULL_SAMPLE_RATE, SAMPLE_LIMIT
from cases import SWEEP_SYMBOLS, sweep_draw
from demodulator import CARRIER_GAIN_RESET

RATES = {
    "7.15": (7.15e6, 1, 1),
    "4.0": (4.0e6, 3, 5),
}
LEVELS = (920, 1130)
SETTLED_GAIN = 2048 * 256 / 252
SYMBOLS = SWEEP_SYMBOLS
DEMODULATOR = None
REPEATS = (0, 0)


def default_phases():
    phases = set(range(0, 360, 5)) | set(range(40, 51))
    for centre in (45, 135, 225, 315):
        phases |= {centre - 1, centre - 0.5, centre + 0.5, centre + 1}
    return sorted(phases)


def load_demodulator(path, settings):
    if path:
        spec = importlib.util.spec_from_file_location("demodulator_under_test", path)
        module = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(module)
    else:
        import demodulator as module
    for name, value in settings:
        if not hasattr(module, name):
            raise SystemExit(f"demodulator has no {name}")
        setattr(module, name, value)
    return module


def start(path, settings, repeats=(0, 0)):
    global DEMODULATOR, REPEATS
    DEMODULATOR = load_demodulator(path, settings)
    REPEATS = repeats


# ONE CHANNEL

def simulate(point):
    qam256, rate, phase, offset_hz, ppm, level, seed, dsp_width, carrier_gain = point
    symbol_rate, numerator, denominator = RATES[rate]
    sample_rate = FULL_SAMPLE_RATE * numerator / denominator
    sample_i, sample_q, codes, timing_phase = sweep_draw(qam256, symbol_rate, sample_rate, phase, offset_hz, ppm,
                                                         level, seed, SYMBOLS)

    # A turned constellation at the top level can exceed the 12-bit range, which the bus saturates.
    clipped = int(np.sum(np.abs(sample_i) > SAMPLE_LIMIT) + np.sum(np.abs(sample_q) > SAMPLE_LIMIT))
    sample_i = np.clip(sample_i, -SAMPLE_LIMIT, SAMPLE_LIMIT)
    sample_q = np.clip(sample_q, -SAMPLE_LIMIT, SAMPLE_LIMIT)

    increment = round(2 * symbol_rate / sample_rate * 65536)
    settings = DEMODULATOR.Settings(increment=increment, reciprocal=DEMODULATOR.reciprocal(increment),
                                    qam256=qam256, carrier_gain=carrier_gain)
    channel = DEMODULATOR.Channel(settings, dsp_width)

    # configuration words in the channel's slot, each in place of a sample
    every, until = REPEATS
    period = round(every * 2 * 65536 / increment) if every else 0
    last = until * 2 * 65536 / increment
    for k, (i, q) in enumerate(zip(sample_i.tolist(), sample_q.tolist())):
        if period and k and k % period == 0 and k < last:
            channel.advance(None)
        else:
            channel.advance((i, q))
    return channel, codes.tolist(), clipped, timing_phase


def run(point):
    channel, codes, clipped, _ = simulate(point)
    result = reference.assess_segment(channel.trace, codes)
    locked = result["locked_symbols"] > 0 and result["lock"] <= reference.LOCK_LIMIT

    # theta left for the first tracking symbol against the carrier phase then, modulo a quarter turn
    _, rate, phase, offset_hz, ppm = point[:5]
    first = DEMODULATOR.ACQUISITION_SYMBOLS
    carrier = phase + 360 * offset_hz * first / (RATES[rate][0] * (1 + ppm * 1e-6))
    residual = (channel.trace[first]["theta"] * 360 / 65536 - carrier + 45) % 90 - 45

    # gain against the level's settled gain, steering symbols and symbols over a repeated sample
    settled = SETTLED_GAIN / point[5]
    coarse = first - DEMODULATOR.FINE_STEERING_SYMBOLS + 1
    acquiring = channel.trace[:first]
    gain = (channel.trace[coarse - 1]["g"] / settled, channel.trace[first - 1]["g"] / settled)
    steered = (sum(e["steered"] for e in acquiring[:coarse]), sum(e["steered"] for e in acquiring[coarse:]))
    held = sum(e["held"] for e in acquiring)
    return (point, result["lock"], result["turn"], result["errors"], result["decisions"], locked, clipped,
            result["acquired"], result["disturbed"], residual, gain, steered, held)


# REPORT

def describe(point):
    qam256, rate, phase, offset_hz, ppm, level, seed, _, carrier_gain = point
    gains = f" CARRIER_GAIN 0x{carrier_gain:04X}" if carrier_gain != CARRIER_GAIN_RESET else ""
    return (f"{256 if qam256 else 64}-QAM {rate} Msym/s phase {phase:g} deg offset {offset_hz:+g} Hz "
            f"rate {ppm:+g} ppm level {level} seed {seed}{gains}")


def summarize(results, band):
    first_tracking = DEMODULATOR.ACQUISITION_SYMBOLS + 1
    lines = []
    total = len(results)
    failed = [r for r in results if not r[5]]
    locks = [r[1] for r in results if r[5]]
    lines.append(f"{total} runs, {total - len(failed)} locked within {reference.LOCK_LIMIT} symbols, "
                 f"{len(failed)} not")
    clipping = [r for r in results if r[6]]
    if clipping:
        lines.append(f"{len(clipping)} runs had samples saturated at the 12-bit limit, "
                     f"at most {max(r[6] for r in clipping)} samples in a run")
    if locks:
        lines.append(f"lock symbol: median {int(np.median(locks))}, 99th percentile "
                     f"{int(np.percentile(locks, 99))}, latest {max(locks)}")
    residuals = np.array([r[9] for r in results])
    lines.append(f"theta at the end of acquisition: {np.sqrt(np.mean(residuals ** 2)):.2f} deg rms, "
                 f"{np.sum(np.abs(residuals) > 3)} runs beyond 3 deg, {np.sum(np.abs(residuals) > 5)} beyond 5 deg, "
                 f"worst {np.abs(residuals).max():.1f} deg")
    gains = np.array([r[10] for r in results])
    steered = np.array([r[11] for r in results])
    lines.append(f"gain against its settled value at symbols 257 and 512: mean {gains[:, 0].mean():.3f} and "
                 f"{gains[:, 1].mean():.3f}, lowest {gains[:, 0].min():.3f} and {gains[:, 1].min():.3f}")
    lines.append(f"steering symbols per run, coarse and fine: mean {steered[:, 0].mean():.1f} and "
                 f"{steered[:, 1].mean():.1f}, fewest {steered[:, 0].min()} and {steered[:, 1].min()}")
    lines.append(f"symbols over a repeated sample in acquisition: {np.mean([r[12] for r in results]):.1f} per run")
    turns = {}
    for r in results:
        if r[5]:
            turns[r[2]] = turns.get(r[2], 0) + 1
    lines.append("turn of the locked constellation: " +
                 ", ".join(f"{turn} deg {count}" for turn, count in sorted(turns.items())))

    groups = {}
    for r in results:
        qam256, rate = r[0][0], r[0][1]
        groups.setdefault((qam256, rate), []).append(r)
    for (qam256, rate), members in sorted(groups.items()):
        good = [m[1] for m in members if m[5]]
        lines.append(f"  {256 if qam256 else 64}-QAM {rate} Msym/s: {len(good)} of {len(members)} locked, "
                     f"latest {max(good) if good else '-'}")

    lines.append(f"phase bands of {band} deg (start of band: locked of runs, latest lock):")
    bands = {}
    for r in results:
        bands.setdefault(int(r[0][2] // band) * band, []).append(r)
    row = []
    for start_phase, members in sorted(bands.items()):
        good = [m[1] for m in members if m[5]]
        row.append(f"{start_phase:>3}: {len(good)}/{len(members)} {max(good) if good else '-'}")
    for k in range(0, len(row), 6):
        lines.append("  " + "   ".join(row[k:k + 6]))

    lines.append("not locked:" if failed else "not locked: none")
    for r in sorted(failed, key=lambda r: r[0][2]):
        lock = "never" if r[1] >= r[4] else f"lock {r[1]}"
        lines.append(f"  {describe(r[0])}: {lock}, turn {r[2]}, errors {r[3]}, 100 correct from {r[7]}, "
                     f"{r[8]} wrong after that, theta {r[9]:+.1f} deg off at symbol {first_tracking}, "
                     f"gain {r[10][1]:.3f}, steered {r[11][0]}+{r[11][1]}")
    return lines


def parse_setting(text):
    name, _, value = text.partition("=")
    return name, int(value, 0)


def main():
    parser = argparse.ArgumentParser(description="Acquisition of single channels over a grid of start phases")
    parser.add_argument("--out", required=True, help="folder for the run list and summary")
    parser.add_argument("--qam", type=int, nargs="+", default=[256, 64], choices=[256, 64])
    parser.add_argument("--rates", nargs="+", default=list(RATES), choices=list(RATES))
    parser.add_argument("--phases", type=float, nargs="+", default=default_phases())
    parser.add_argument("--offsets", type=float, nargs="+", default=[-100.0, 0.0, 100.0])
    parser.add_argument("--ppm", type=float, nargs="+", default=[-100.0, 0.0, 100.0])
    parser.add_argument("--levels", type=int, nargs="+", default=list(LEVELS))
    parser.add_argument("--seeds", type=int, nargs="+", default=[1])
    parser.add_argument("--dsp-width", type=int, default=12)
    parser.add_argument("--carrier-gain", type=lambda text: int(text, 0), nargs="+", default=[CARRIER_GAIN_RESET])
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--band", type=int, default=15, help="width of the phase bands in the summary")
    parser.add_argument("--demodulator", help="demodulator.py to run instead of the model's own")
    parser.add_argument("--set", type=parse_setting, action="append", default=[],
                        help="NAME=VALUE, a constant of the demodulator module for a trial")
    parser.add_argument("--config-every", type=int, default=0,
                        help="put a configuration word in the channel's slot every so many symbols")
    parser.add_argument("--config-until", type=int, default=512,
                        help="last symbol before which configuration words are put")
    args = parser.parse_args()

    grid = list(itertools.product([1 if q == 256 else 0 for q in args.qam], args.rates, args.phases, args.offsets,
                                  args.ppm, args.levels, args.seeds, [args.dsp_width], args.carrier_gain))
    repeats = (args.config_every, args.config_until)
    start(args.demodulator, args.set, repeats)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    began = time.time()
    with multiprocessing.Pool(args.processes, initializer=start,
                              initargs=(args.demodulator, args.set, repeats)) as pool:
        results = pool.map(run, grid, chunksize=4)
    elapsed = time.time() - began

    with open(out / "runs.csv", "w") as handle:
        handle.write("qam,msym,phase_deg,offset_hz,rate_ppm,level,seed,dsp_width,carrier_gain,lock,turn_deg,errors,"
                     "decisions,locked,clipped,acquired,disturbed,residual_deg,gain_257,gain_512,steered_coarse,"
                     "steered_fine,held\n")
        for (point, lock, turn, errors, decisions, locked, clipped, acquired, disturbed, residual, gain, steered,
             held) in results:
            qam256, rate, phase, offset_hz, ppm, level, seed, dsp_width, carrier_gain = point
            handle.write(f"{256 if qam256 else 64},{rate},{phase:g},{offset_hz:g},{ppm:g},{level},{seed},"
                         f"{dsp_width},0x{carrier_gain:04X},{lock},{turn},{errors},{decisions},{int(locked)},{clipped},"
                         f"{acquired},{disturbed},{residual:.2f},{gain[0]:.4f},{gain[1]:.4f},{steered[0]},{steered[1]},"
                         f"{held}\n")

    lines = [" ".join(sys.argv[1:]), f"{len(grid)} runs in {elapsed:.0f} s with {args.processes} processes"]
    lines += summarize(results, args.band)
    text = "\n".join(lines) + "\n"
    (out / "summary.txt").write_text(text)
    print(text, end="")
    return 0 if all(r[5] for r in results) else 1


if __name__ == "__main__":
    sys.exit(main())
