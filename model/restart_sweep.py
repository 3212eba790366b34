import argparse
import multiprocessing
import sys

import numpy as np

import reference
from channelizer import SLOTS

SETTLED_FROM = 1500


def restart_at(job):
    name, cycle, dsp_width = job
    _, results = reference.run_case(name, dsp_width=dsp_width, restart_cycle=cycle)
    locks = []
    settled = []
    for segments in results:
        if len(segments) != 2:
            locks.append(None)
            continue
        after = segments[1]
        locked = after["locked_symbols"] > 0 and after["lock"] <= reference.LOCK_LIMIT
        locks.append(after["lock"] if locked else None)
        if locked:
            settled += after["margins"][SETTLED_FROM - after["lock"]:]
    return cycle, locks, settled


def main():
    parser = argparse.ArgumentParser(description="Restart every channel of a case at each core cycle of a window")
    parser.add_argument("case", choices=["workload", "mixed", "loop_gains"])
    parser.add_argument("first", type=int, help="first core cycle of the window")
    parser.add_argument("count", type=int, help="number of restart positions")
    parser.add_argument("--dsp-width", type=int, default=12)
    parser.add_argument("--step", type=int, default=1, help="core cycles between restart positions")
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--set", type=reference.parse_setting, action="append", default=[],
                        help="NAME=VALUE, a constant of the demodulator module for a trial")
    args = parser.parse_args()

    last = args.first + (args.count - 1) * args.step
    jobs = [(args.case, args.first + k * args.step, args.dsp_width) for k in range(args.count)]
    with multiprocessing.Pool(args.processes, initializer=reference.apply_settings, initargs=(args.set,)) as pool:
        results = pool.map(restart_at, jobs)

    late = [(cycle, c) for cycle, locks, _ in results for c, lock in enumerate(locks) if lock is None]
    locks = [lock for _, locks, _ in results for lock in locks if lock is not None]
    positions = len({cycle for cycle, _ in late})
    print(f"{args.case} restarts at {args.first} to {last}, every {args.step}, DSP_WIDTH {args.dsp_width}")
    print(f"late or never: {positions} of {args.count} positions ({len(late)} of {args.count * SLOTS} channels)")
    for cycle, c in late:
        print(f"  restart at {cycle}: ch{c} late or never")
    print(f"latest lock {max(locks)} symbols after the restart")
    latest = [max((locks[c] for _, locks, _ in results if locks[c] is not None), default=None) for c in range(SLOTS)]
    print("latest lock by channel: " + ", ".join(f"ch{c} {'-' if lock is None else lock}" for c, lock in enumerate(latest)))
    smallest = [min(settled) for _, _, settled in results if settled]
    quantiles = [np.quantile(settled, 0.001) for _, _, settled in results if settled]
    print(f"margin from symbol {SETTLED_FROM} on: smallest {min(smallest)} LSB, "
          f"0.1 % quantile {np.mean(quantiles):.1f} LSB (mean over positions)")
    return 1 if late else 0


if __name__ == "__main__":
    sys.exit(main())
