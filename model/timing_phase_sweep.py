import argparse
import itertools
import multiprocessing
import sys
import time
from pathlib import Path

import numpy as np

import acquisition_sweep as sweep
import reference
from channelizer import FULL_SAMPLE_RATE, SAMPLE_LIMIT
from cases import sweep_draw

START_PHASES = 32
TIMING_GAINS = (0x85, 0x86, 0x87, 0x93)
DEMODULATOR = None


def start(settings):
    global DEMODULATOR
    DEMODULATOR = sweep.load_demodulator(None, settings)


def preset(channel, start_phase):
    """Delay the first symbol strobe by (start_phase + 1) / 32 symbol from where a restart puts it."""
    # A restart leaves the accumulator at 0 and takes the first strobe as a symbol. A lower
    # accumulator delays the strobe within the half symbol, and a mid-point first adds half a symbol.
    half = START_PHASES // 2
    channel.accumulator = 0x10000 - (0x10000 // half) * (start_phase % half + 1)
    channel.symbol_next = start_phase < half


# ONE CHANNEL

def run(point):
    rate, ppm, level, timing_gain, seed, start_phase, phase, offset_hz = point
    symbol_rate, numerator, denominator = sweep.RATES[rate]
    sample_rate = FULL_SAMPLE_RATE * numerator / denominator
    sample_i, sample_q, codes, timing_phase = sweep_draw(1, symbol_rate, sample_rate, phase, offset_hz, ppm, level,
                                                         seed, sweep.SYMBOLS)
    sample_i = np.clip(sample_i, -SAMPLE_LIMIT, SAMPLE_LIMIT)
    sample_q = np.clip(sample_q, -SAMPLE_LIMIT, SAMPLE_LIMIT)

    increment = round(2 * symbol_rate / sample_rate * 65536)
    settings = DEMODULATOR.Settings(increment=increment, reciprocal=DEMODULATOR.reciprocal(increment), qam256=1,
                                    timing_gain=timing_gain)
    channel = DEMODULATOR.Channel(settings)
    preset(channel, start_phase)
    for i, q in zip(sample_i.tolist(), sample_q.tolist()):
        channel.advance((i, q))

    result = reference.assess_segment(channel.trace, codes)
    locked = result["locked_symbols"] > 0 and result["lock"] <= reference.LOCK_LIMIT

    # strobe against the nearest sent symbol centre, in symbols
    actual_rate = symbol_rate * (1 + ppm * 1e-6)
    position = np.array([entry["sample"] - 3 + entry["t"] / (1 << channel.width) for entry in channel.trace])
    timing = position * actual_rate / sample_rate + timing_phase
    timing -= np.round(timing)

    # s and the rate offset it should learn, in LSB of w
    end = DEMODULATOR.ACQUISITION_SYMBOLS
    needed = 2 * actual_rate / sample_rate * 65536 - increment
    s_end = channel.trace[end - 1]["s"] / (1 << DEMODULATOR.INTEGRATOR_FRACTION)
    slips = [k + 1 for k, entry in enumerate(channel.trace) if entry["slipped"]]
    return (point, locked, result["lock"], timing[0], timing[DEMODULATOR.SLIP_SYMBOLS - 1], s_end, needed,
            slips, result["decisions"])


# REPORT

def summarize(results):
    lines = [f"{'TIMING_GAIN':<12}{'Msym/s':<8}{'runs':>6}{'not locked':>12}{'latest lock':>13}"
             f"{'largest |s(512) - needed| (LSB)':>33}"]
    groups = {}
    for r in results:
        groups.setdefault((r[0][3], r[0][0]), []).append(r)
    for (timing_gain, rate), members in sorted(groups.items(), key=lambda item: (item[0][0], -float(item[0][1]))):
        failed = sum(not r[1] for r in members)
        locks = [r[2] for r in members if r[1]]
        worst = max(abs(r[5] - r[6]) for r in members)
        lines.append(f"0x{timing_gain:02X}{'':<8}{rate:<8}{len(members):>6}{failed:>12}"
                     f"{max(locks) if locks else '-':>13}{worst:>33.1f}")

    failed = [r for r in results if not r[1]]
    lines.append("not locked:" if failed else "not locked: none")
    for r in sorted(failed, key=lambda r: r[0]):
        rate, ppm, level, timing_gain, seed, start_phase, phase, offset_hz = r[0]
        lock = "never" if r[2] >= r[8] else f"lock {r[2]}"
        lines.append(f"  0x{timing_gain:02X} {rate} Msym/s {ppm:+g} ppm {level} LSB seed {seed} start phase "
                     f"{start_phase}: {lock}, timing {r[3]:+.3f} at symbol 1 and {r[4]:+.3f} at symbol "
                     f"{DEMODULATOR.SLIP_SYMBOLS}, s {r[5]:+.1f} at symbol "
                     f"{DEMODULATOR.ACQUISITION_SYMBOLS} against {r[6]:+.1f}, slips {r[7]}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Acquisition of single channels over timing start phases")
    parser.add_argument("--out", required=True, help="folder for the run list and summary")
    parser.add_argument("--rates", nargs="+", default=list(sweep.RATES), choices=list(sweep.RATES))
    parser.add_argument("--ppm", type=float, nargs="+", default=[100.0, -100.0])
    parser.add_argument("--levels", type=int, nargs="+", default=list(sweep.LEVELS))
    parser.add_argument("--timing-gain", type=lambda text: int(text, 0), nargs="+", default=list(TIMING_GAINS))
    parser.add_argument("--seeds", type=int, nargs="+", default=[9])
    parser.add_argument("--start-phases", type=int, nargs="+", default=list(range(START_PHASES)),
                        help="first strobe (k + 1) / 32 symbol later than at a restart")
    parser.add_argument("--phase", type=float, default=20.0, help="carrier start phase in degrees")
    parser.add_argument("--offset", type=float, default=50.0, help="carrier offset in Hz")
    parser.add_argument("--processes", type=int, default=3)
    parser.add_argument("--set", type=sweep.parse_setting, action="append", default=[],
                        help="NAME=VALUE, a constant of the demodulator module for a trial")
    args = parser.parse_args()

    grid = list(itertools.product(args.rates, args.ppm, args.levels, args.timing_gain, args.seeds, args.start_phases,
                                  [args.phase], [args.offset]))
    start(args.set)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    began = time.time()
    with multiprocessing.Pool(args.processes, initializer=start, initargs=(args.set,)) as pool:
        results = pool.map(run, grid, chunksize=8)
    elapsed = time.time() - began

    with open(out / "runs.csv", "w") as handle:
        handle.write("msym,rate_ppm,level,timing_gain,seed,start_phase,phase_deg,offset_hz,locked,lock,timing_1,"
                     "timing_hold,s_512,s_needed,slips\n")
        for point, locked, lock, timing_first, timing_hold, s_end, needed, slips, _ in results:
            rate, ppm, level, timing_gain, seed, start_phase, phase, offset_hz = point
            handle.write(f"{rate},{ppm:g},{level},0x{timing_gain:02X},{seed},{start_phase},{phase:g},{offset_hz:g},"
                         f"{int(locked)},{lock},{timing_first:.4f},{timing_hold:.4f},{s_end:.2f},{needed:.2f},"
                         f"{' '.join(map(str, slips))}\n")

    lines = [" ".join(sys.argv[1:]), f"{len(grid)} runs in {elapsed:.0f} s with {args.processes} processes"]
    lines += summarize(results)
    text = "\n".join(lines) + "\n"
    (out / "summary.txt").write_text(text)
    print(text, end="")
    return 0 if all(r[1] for r in results) else 1


if __name__ == "__main__":
    sys.exit(main())
