import argparse
import math

import numpy as np

import acquisition_sweep as sweep
import demodulator
import reference
import timing_phase_sweep as phase_sweep
from cases import sweep_draw
from channelizer import FULL_SAMPLE_RATE, SAMPLE_LIMIT

TRIAL_NAMES = ("TIMING_KI_EXTRA", "TIMING_KI_EXTRA_LAST", "TIMING_KP_STEP_SYMBOLS")
DEFAULTS = {name: getattr(demodulator, name) for name in TRIAL_NAMES}


def point_level(code, qam256=1):
    bits = 4 if qam256 else 3
    unit = 128 if qam256 else 256
    levels = 16 if qam256 else 8
    k_i = reference.level_index(code >> bits)
    k_q = reference.level_index(code & ((1 << bits) - 1))
    return (2 * k_i - (levels - 1)) * unit, (2 * k_q - (levels - 1)) * unit


def trace(point, settings, alignment=None):
    for name, value in DEFAULTS.items():
        setattr(demodulator, name, value)
    phase_sweep.DEMODULATOR = sweep.load_demodulator(None, settings)
    module = phase_sweep.DEMODULATOR

    rate, ppm, level, timing_gain, seed, start_phase, phase, offset_hz = point
    symbol_rate, numerator, denominator = sweep.RATES[rate]
    sample_rate = FULL_SAMPLE_RATE * numerator / denominator
    sample_i, sample_q, codes, timing_phase = sweep_draw(1, symbol_rate, sample_rate, phase, offset_hz, ppm, level,
                                                         seed, sweep.SYMBOLS)
    sample_i = np.clip(sample_i, -SAMPLE_LIMIT, SAMPLE_LIMIT)
    sample_q = np.clip(sample_q, -SAMPLE_LIMIT, SAMPLE_LIMIT)
    increment = round(2 * symbol_rate / sample_rate * 65536)
    channel = module.Channel(module.Settings(increment=increment, reciprocal=module.reciprocal(increment), qam256=1,
                                             timing_gain=timing_gain))
    phase_sweep.preset(channel, start_phase)
    for i, q in zip(sample_i.tolist(), sample_q.tolist()):
        channel.advance((i, q))
    entries = channel.trace
    result = reference.assess_segment(entries, codes)

    # timing against the sent symbols, unwrapped and nearest centre
    actual_rate = symbol_rate * (1 + ppm * 1e-6)
    position = np.array([e["sample"] - 3 + e["t"] / (1 << channel.width) for e in entries])
    unwrapped = position * actual_rate / sample_rate + timing_phase
    nearest = np.round(unwrapped)
    timing = unwrapped - nearest
    symbol_offset = nearest - np.arange(len(entries))

    needed = 2 * actual_rate / sample_rate * 65536 - increment
    s = np.array([e["s"] for e in entries]) / (1 << module.INTEGRATOR_FRACTION)
    w = np.array([e["w"] for e in entries])
    slips = [k + 1 for k, e in enumerate(entries) if e["slipped"]]

    # carrier error against the sent point, in the final alignment and turn
    turn, offset = (result["turn"], result["offset"]) if alignment is None else alignment
    sent = reference.turned(1, turn // 90)[np.asarray(codes, dtype=np.int64)]
    angle = np.full(len(entries), np.nan)
    correct = np.zeros(len(entries), dtype=bool)
    for j, e in enumerate(entries):
        if 0 <= j + offset < len(sent):
            p_i, p_q = point_level(int(sent[j + offset]))
            z_i, z_q = e["z"]
            angle[j] = math.degrees(math.atan2(z_q * p_i - z_i * p_q, z_i * p_i + z_q * p_q))
            correct[j] = e["code"] == sent[j + offset]
    f = np.array([e["f"] for e in entries])

    return {
        "result": result, "timing": timing, "symbol_offset": symbol_offset, "s": s, "w": w, "needed": needed,
        "slips": slips, "angle": angle, "correct": correct, "f": f, "increment": increment, "trace": entries,
    }


def window(values, first, last):
    return values[first - 1:last]


def report(name, traced):
    result = traced["result"]
    timing, s, angle, correct = traced["timing"], traced["s"], traced["angle"], traced["correct"]
    lock = result["lock"] if result["lock"] < result["decisions"] else "never"
    offsets = sorted(set(int(v) for v in traced["symbol_offset"][512:]))
    print(f"  {name}: lock {lock}, errors {result['errors']}, turn {result['turn']}, offset {result['offset']}, slips {traced['slips']}, "
          f"symbol offsets {offsets}")
    print(f"    timing at 1 {timing[0]:+.3f}, at 384 {timing[383]:+.3f}, mean 385-448 "
          f"{window(timing, 385, 448).mean():+.3f}, mean 449-512 {window(timing, 449, 512).mean():+.3f}")
    print(f"    s at 384 {s[383]:+.1f}, 448 {s[447]:+.1f}, 512 {s[511]:+.1f}, 576 {s[575]:+.1f}, 640 {s[639]:+.1f}, "
          f"768 {s[767]:+.1f}, 896 {s[895]:+.1f}, 1024 {s[1023]:+.1f}, 1500 {s[1499]:+.1f} (needed {traced['needed']:+.1f})")
    for first, last in ((513, 1024), (1025, 1500), (1500, 2500)):
        part = window(timing, first, last)
        print(f"    symbols {first}-{last}: largest |timing| {np.max(np.abs(part)):.3f}, mean {part.mean():+.3f}, "
              f"largest |angle| {np.nanmax(np.abs(window(angle, first, last))):.1f} deg, "
              f"wrong {int(np.sum(~window(correct, first, last)))}")
    # 64-symbol blocks from 513: mean timing, s, mean angle, wrong decisions
    rows = []
    for first in range(513, min(len(timing), 2500) + 1, 64):
        last = min(first + 63, len(timing))
        rows.append(f"{first:>5} {window(timing, first, last).mean():+.3f} "
                    f"{np.max(np.abs(window(timing, first, last))):.3f} {s[last - 1]:+7.1f} "
                    f"{np.nanmean(window(angle, first, last)):+6.2f} {int(np.sum(~window(correct, first, last))):>3} "
                    f"{int(traced['f'][last - 1]):>7}")
    wrong = [j + 1 for j in range(1024, len(correct)) if not correct[j]]
    print(f"    wrong after 1024: {len(wrong)}, first {wrong[:3]}, last {wrong[-3:]}, timing there "
          f"{[round(float(timing[j - 1]), 3) for j in wrong[-3:]]}")
    late = [j + 1 for j in range(512, len(correct)) if not correct[j]]
    small = min((abs(timing[j - 1]) for j in late), default=float('nan'))
    print(f"    wrong from 513: {len(late)}, smallest |timing| at a wrong decision {small:.3f}")
    print("    block mean|max timing, s at end, mean angle, wrong, f at end")
    print("\n".join("    " + row for row in rows))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("points", nargs="+", help="rate,ppm,level,gain,seed,start_phase")
    parser.add_argument("--set", type=sweep.parse_setting, action="append", default=[])
    parser.add_argument("--also-default", action="store_true")
    parser.add_argument("--align", help="turn,offset to judge the decisions against")
    args = parser.parse_args()
    for text in args.points:
        rate, ppm, level, gain, seed, start_phase = text.split(",")
        point = (rate, float(ppm), int(level), int(gain, 0), int(seed), int(start_phase), 20.0, 50.0)
        print(text)
        if args.also_default:
            report("release 1.1", trace(point, []))
        alignment = tuple(int(v) for v in args.align.split(",")) if args.align else None
        report("trial", trace(point, args.set, alignment))


if __name__ == "__main__":
    main()
