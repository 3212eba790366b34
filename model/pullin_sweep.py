"""Pull-in of the hand-over: theta and the gain set off at symbol 513 of drawn 256-QAM channels.

Each cell of the table sets theta off by a number of degrees and multiplies the gain by a factor at
the channel's first symbol after acquisition, and counts the channels not locked within 1,500 symbols.
The channels are the drawn sweep's 256-QAM draws from a first seed on (reference model note, Drawn
channels). Exits 1 if any channel of any cell is lost, so a trial reads the table rather than the status.
"""
import argparse
import multiprocessing
import sys
import time
from pathlib import Path

import acquisition_sweep as sweep
import drawn_sweep
import reference
from channelizer import SAMPLE_LIMIT

import numpy as np

DEMODULATOR = None
PHASES = (-12, -8, -4, 0, 4, 8, 12)
GAINS = (0.93, 0.96, 1.00, 1.04, 1.07)


def start(settings):
    global DEMODULATOR
    DEMODULATOR = sweep.load_demodulator(None, settings)
    drawn_sweep.start(settings)


def run(job):
    draw, phase_deg, gain_factor, dsp_width = job
    sample_i, sample_q, codes = drawn_sweep.samples(draw)
    sample_i = np.clip(sample_i, -SAMPLE_LIMIT, SAMPLE_LIMIT)
    sample_q = np.clip(sample_q, -SAMPLE_LIMIT, SAMPLE_LIMIT)
    settings = DEMODULATOR.Settings(increment=draw.increment, reciprocal=DEMODULATOR.reciprocal(draw.increment),
                                    qam256=draw.qam256)
    channel = DEMODULATOR.Channel(settings, dsp_width)
    done = False
    for i, q in zip(sample_i.tolist(), sample_q.tolist()):
        channel.advance((i, q))
        if not done and len(channel.trace) == DEMODULATOR.ACQUISITION_SYMBOLS:
            # theta in 2^-24 of a turn, the gain in 2^-GAIN_FRACTION
            channel.phase = (channel.phase + round(phase_deg / 360 * (1 << 24))) & 0xFFFFFF
            channel.gain = round(channel.gain * gain_factor)
            done = True
    result = reference.assess_segment(channel.trace, codes.tolist())
    locked = result["locked_symbols"] > 0 and result["lock"] <= reference.LOCK_LIMIT
    return draw.seed, phase_deg, gain_factor, locked, result["lock"]


def main():
    parser = argparse.ArgumentParser(description="Pull-in of the hand-over from set theta and gain errors")
    parser.add_argument("--out", required=True)
    parser.add_argument("--first", type=int, default=200001, help="first draw seed")
    parser.add_argument("--channels", type=int, default=40, help="256-QAM draws in each cell")
    parser.add_argument("--dsp-width", type=int, default=10)
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--set", type=sweep.parse_setting, action="append", default=[],
                        help="NAME=VALUE, a constant of the demodulator module for a trial")
    args = parser.parse_args()

    draws = []
    seed = args.first
    while len(draws) < args.channels:
        draw = drawn_sweep.drawn(seed)
        if draw.qam256:
            draws.append(draw)
        seed += 1
    jobs = [(draw, phase, gain, args.dsp_width) for gain in GAINS for phase in PHASES for draw in draws]

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    began = time.time()
    lost = {}
    with open(out / "runs.csv", "w") as handle, \
            multiprocessing.Pool(args.processes, initializer=start, initargs=(args.set,)) as pool:
        handle.write("seed,theta_deg,gain,locked,lock\n")
        for seed, phase, gain, locked, lock in pool.imap_unordered(run, jobs, chunksize=4):
            handle.write(f"{seed},{phase},{gain},{int(locked)},{lock}\n")
            lost[(gain, phase)] = lost.get((gain, phase), 0) + (not locked)
    lines = [f"{len(jobs)} runs in {time.time() - began:.0f} s with {args.processes} processes, "
             f"{len(draws)} channels a cell (seeds {draws[0].seed} to {draws[-1].seed}), DSP_WIDTH {args.dsp_width}",
             "channels not locked within 1,500 symbols; rows the gain factor, columns theta set off (degrees)",
             "gain   " + "".join(f"{p:>6}" for p in PHASES)]
    for gain in GAINS:
        lines.append(f"{gain:<7.2f}" + "".join(f"{lost[(gain, p)]:>6}" for p in PHASES))
    lines.append(f"lost in all: {sum(lost.values())} of {len(jobs)}")
    text = "\n".join(lines) + "\n"
    (out / "summary.txt").write_text(text)
    print(text, end="")
    return 0 if not sum(lost.values()) else 1


if __name__ == "__main__":
    sys.exit(main())
