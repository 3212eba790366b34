import argparse
import sys
from pathlib import Path

import numpy as np

import demodulator
from channelizer import SLOTS, bus_word, config_word, parse_bus
from demodulator import (ACQUISITION_SYMBOLS, CARRIER_GAIN_RESET, INCREMENT_RESET, TIMING_GAIN_RESET, Channel,
                         Settings)

TIMING_GAIN = TIMING_GAIN_RESET
CARRIER_GAIN = CARRIER_GAIN_RESET
LOCK_LIMIT = 1500
SETTLED = 100
BURST_LIMIT = 8
CASE_FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases"


# HEX FILES

def read_hex(path, digits):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if len(text) != digits or any(c not in "0123456789abcdefABCDEF" for c in text):
                raise ValueError(f"{path}:{number}: not a {digits}-digit hex word: {text!r}")
            values.append(int(text, 16))
    if not values:
        raise ValueError(f"{path}: no data")
    return values


def read_case(name, folder=CASE_FOLDER):
    words = read_hex(Path(folder) / f"{name}.samples.hex", 8)
    codes = [read_hex(Path(folder) / f"{name}.ch{c}.hex", 2) for c in range(SLOTS)]
    return np.array(words, dtype=np.int64), codes


def read_bus_record(path):
    """Bus words of a testbench run and whether the block takes each one.

    The record has rst_n and the bus word at every rising core_clk edge. The block takes a word
    from the second edge after rst_n rises, as in the DFTX interface note (Reset).
    """
    values = np.array(read_hex(path, 9), dtype=np.int64)
    rst_n = (values >> 32) & 1
    active = (rst_n == 1) & (np.concatenate(([0], rst_n[:-1])) == 1)
    return values & 0xFFFFFFFF, active


# BUS-LEVEL DEMODULATOR

def split_config(word):
    return (word >> 20) & 0xF, (word >> 16) & 0xF, word & 0xFFFF


class Block:
    def __init__(self, timing_gain=TIMING_GAIN, carrier_gain=CARRIER_GAIN, dsp_width=12):
        self.timing_gain = timing_gain
        self.carrier_gain = carrier_gain
        self.channels = [Channel(Settings(timing_gain, carrier_gain), dsp_width) for _ in range(SLOTS)]
        self.counter = None
        self.mismatches = 0
        self.slot_error = False
        self.writes = []

    def reset(self, cycle):
        self.counter = None
        self.mismatches = 0
        self.slot_error = False
        for channel in self.channels:
            channel.settings = Settings(self.timing_gain, self.carrier_gain)
            channel.restart(cycle)

    def run(self, words, restart_cycle=None, active=None):
        valid, cfg, slot, data_i, data_q = parse_bus(words)
        taking = False
        for cycle in range(len(words)):
            if active is not None:
                if not active[cycle]:
                    if taking:
                        self.reset(cycle)
                    taking = False
                    continue
                taking = True
            if cycle == restart_cycle:
                for channel in self.channels:
                    channel.restart(cycle)
            if self.counter is None:
                if not valid[cycle]:
                    continue
                self.counter = int(slot[cycle])
            head = self.counter
            self.counter = (self.counter + 1) % SLOTS
            if not valid[cycle]:
                continue

            # slot check
            if slot[cycle] != head:
                self.slot_error = True
                self.mismatches += 1
                self.channels[head].advance(None, cycle)
                if self.mismatches == SLOTS:
                    self.counter = (int(slot[cycle]) + 1) % SLOTS
                    self.mismatches = 0
                    for channel in self.channels:
                        channel.restart(cycle)
                continue
            self.mismatches = 0

            if cfg[cycle]:
                self.channels[head].advance(None, cycle)
                self.configure(cycle, (int(data_i[cycle]) & 0xFFF) << 12 | (int(data_q[cycle]) & 0xFFF))
            else:
                self.channels[head].advance((int(data_i[cycle]), int(data_q[cycle])), cycle)
        return self

    def configure(self, cycle, word):
        target, index, value = split_config(word)
        self.writes.append((cycle, target, index, value))
        if target < SLOTS:
            self.channels[target].write(index, value)


def add_config_words(words, every=200):
    """Replace one sample of every channel every `every` symbols by a rewrite of its CONSTELLATION."""
    words = np.array(words, dtype=np.int64)
    valid, cfg, slot, _, _ = parse_bus(words)
    increment = [INCREMENT_RESET] * SLOTS
    qam256 = [1] * SLOTS
    for cycle in np.nonzero(valid & cfg)[0]:
        target, index, value = split_config(int(words[cycle]) & 0xFFFFFF)
        if target < SLOTS and index == 0:
            increment[target] = value
        elif target < SLOTS and index == 3:
            qam256[target] = value & 1

    added = [0] * SLOTS
    for c in range(SLOTS):
        period = round(every * 2 * 65536 / increment[c])
        samples = np.nonzero(valid & (cfg == 0) & (slot == c))[0]
        for cycle in samples[period::period]:
            value = config_word(c, 3, qam256[c])
            words[cycle] = bus_word(1, 1, c, value >> 12, value & 0xFFF)
            added[c] += 1
    return words, added


# LOCK AND MARGIN

def level_index(gray):
    index = gray
    shift = 1
    while shift < 4:
        index ^= index >> shift
        shift <<= 1
    return index


def margin(z, code, qam256):
    """Distance of z from the edges of the transmitted point's decision region, worse axis."""
    unit = 128 if qam256 else 256
    levels = 16 if qam256 else 8
    bits = 4 if qam256 else 3
    worst = None
    for value, gray in ((z[0], code >> bits), (z[1], code & ((1 << bits) - 1))):
        k = level_index(gray)
        low = -2048 + k * 2 * unit
        high = low + 2 * unit
        distances = []
        if k > 0:
            distances.append(value - low)
        if k < levels - 1:
            distances.append(high - 1 - value)
        axis = min(distances)
        worst = axis if worst is None else min(worst, axis)
    return worst


# QUARTER TURNS
# A channel whose carrier started far off can lock with its constellation turned by a multiple of
# 90 degrees. The turn stays fixed until the next reset or restart, so it is found once per stretch.

def turned(qam256, turns):
    """Table from a sent container to the container of the same point turned by turns x 90 degrees."""
    levels = 16 if qam256 else 8
    bits = 4 if qam256 else 3
    table = np.zeros(1 << (2 * bits), dtype=np.int64)
    for code in range(len(table)):
        k_i = level_index(code >> bits)
        k_q = level_index(code & ((1 << bits) - 1))
        for _ in range(turns):
            k_i, k_q = levels - 1 - k_q, k_i
        table[code] = (k_i ^ (k_i >> 1)) << bits | (k_q ^ (k_q >> 1))
    return table


def align(decided, sent, window=200):
    """Offset such that decision j is sent symbol j + offset, found on the last window decisions."""
    tail = np.array(decided[-window:])
    start = len(decided) - len(tail)
    best = None
    for offset in range(-start - 8, len(sent) - start - len(tail) + 1):
        if start + offset < 0:
            continue
        matches = int(np.sum(tail == np.array(sent[start + offset:start + offset + len(tail)])))
        if best is None or matches > best[1]:
            best = (offset, matches)
    return best


def assess_segment(trace, sent):
    qam256 = trace[-1]["qam256"]
    decided = [entry["code"] for entry in trace]
    best = None
    for turns in range(4):
        candidate = turned(qam256, turns)[np.asarray(sent, dtype=np.int64)]
        offset, matches = align(decided, candidate)
        if best is None or matches > best[1]:
            best = (offset, matches, turns, candidate)
    offset, matches, turns, sent = best
    correct = np.array([0 <= j + offset < len(sent) and decided[j] == sent[j + offset] for j in range(len(decided))])
    wrong = np.nonzero(~correct)[0]
    lock = int(wrong[-1]) + 1 if len(wrong) else 0
    margins = [margin(trace[j]["z"], sent[j + offset], trace[j]["qam256"]) for j in range(lock, len(trace))]

    # first run of SETTLED correct decisions, then the errors after it
    run = 0
    acquired = len(decided)
    for j, ok in enumerate(correct):
        run = run + 1 if ok else 0
        if run == SETTLED:
            acquired = j + 1 - SETTLED
            break
    later = ~correct[acquired:]
    burst = 0
    longest = 0
    for bad in later:
        burst = burst + 1 if bad else 0
        longest = max(longest, burst)
    return {
        "decisions": len(decided),
        "offset": offset,
        "turn": 90 * turns,
        "tail_matches": matches,
        "errors": int(len(wrong)),
        "lock": lock,
        "locked_symbols": len(decided) - lock,
        "margin": min(margins) if margins else None,
        "margins": margins,
        "settled_margin": min(margins[SETTLED:]) if len(margins) > SETTLED else None,
        "unit": 128 if trace[-1]["qam256"] else 256,
        "acquired": acquired,
        "disturbed": int(np.sum(later)),
        "burst": longest,
    }


def assess(channel, sent):
    """One result per stretch between restarts of the channel."""
    starts = [index for _, index in channel.restarts] + [len(channel.trace)]
    return [assess_segment(channel.trace[a:b], sent) for a, b in zip(starts, starts[1:]) if b > a]


def run_case(name, folder=CASE_FOLDER, timing_gain=TIMING_GAIN, carrier_gain=CARRIER_GAIN, dsp_width=12,
             restart_cycle=None, config_every=None):
    words, codes = read_case(name, folder)
    if config_every:
        words, _ = add_config_words(words, config_every)
    block = Block(timing_gain, carrier_gain, dsp_width).run(words, restart_cycle)
    results = [assess(block.channels[c], codes[c]) for c in range(SLOTS)]
    return block, results


def run_record(path, name, folder=CASE_FOLDER, timing_gain=TIMING_GAIN, carrier_gain=CARRIER_GAIN, dsp_width=12):
    """Replay a testbench bus record, with its resets, and judge each stretch against the case's symbols."""
    words, active = read_bus_record(path)
    _, codes = read_case(name, folder)
    block = Block(timing_gain, carrier_gain, dsp_width).run(words, active=active)
    results = [assess(block.channels[c], codes[c]) for c in range(SLOTS)]
    return block, results


def symbol_trace(name, channel, folder=CASE_FOLDER, timing_gain=TIMING_GAIN, carrier_gain=CARRIER_GAIN,
                 dsp_width=12, restart_cycle=None, config_every=None):
    """Per-symbol trace of one channel: list of dicts, one per symbol interpolant."""
    block, _ = run_case(name, folder, timing_gain, carrier_gain, dsp_width, restart_cycle, config_every=config_every)
    return block.channels[channel].trace


# COMMAND LINE

def parse_setting(text):
    name, _, value = text.partition("=")
    return name, int(value, 0)


def apply_settings(settings):
    """Set constants of the demodulator module for a trial."""
    for name, value in settings:
        if not hasattr(demodulator, name):
            raise SystemExit(f"demodulator has no {name}")
        setattr(demodulator, name, value)


def judge(result, limit, stressed):
    if stressed:
        return result["acquired"] <= limit and result["burst"] <= BURST_LIMIT
    return result["lock"] <= limit and result["locked_symbols"] > 0


def describe(name, c, part, result, ok):
    worst = "none" if result["margin"] is None else f"{result['margin']} of {result['unit']}"
    settled = "none" if result["settled_margin"] is None else str(result["settled_margin"])
    return (f"{name} ch{c}{part}: {result['decisions']} decisions, offset {result['offset']:+d}, "
            f"turn {result['turn']}, errors {result['errors']}, lock {result['lock']}, worst margin {worst}, settled {settled}, "
            f"acquired {result['acquired']}, disturbed {result['disturbed']}, burst {result['burst']} "
            f"{'ok' if ok else 'FAIL'}")


def main():
    parser = argparse.ArgumentParser(description="Run the reference demodulator on generated cases")
    parser.add_argument("cases", nargs="*", default=["workload", "mixed", "loop_gains"])
    parser.add_argument("--folder", default=str(CASE_FOLDER))
    parser.add_argument("--timing-gain", type=lambda text: int(text, 0), default=TIMING_GAIN)
    parser.add_argument("--carrier-gain", type=lambda text: int(text, 0), default=CARRIER_GAIN)
    parser.add_argument("--dsp-width", type=int, default=12)
    parser.add_argument("--lock-limit", type=int, default=LOCK_LIMIT, help="symbols allowed for lock")
    parser.add_argument("--restart-cycle", type=int, help="restart every channel at this core cycle")
    parser.add_argument("--config-every", type=int, help="put a configuration word in every channel's slot "
                                                         "every so many symbols")
    parser.add_argument("--bus-record", help="replay the bus words and resets of a testbench run (+bus_record), "
                                             "judged against the one case given")
    parser.add_argument("--set", type=parse_setting, action="append", default=[],
                        help="NAME=VALUE, a constant of the demodulator module for a trial")
    args = parser.parse_args()
    apply_settings(args.set)

    if args.bus_record:
        return replay(args)

    failures = 0
    for name in args.cases:
        _, results = run_case(name, args.folder, args.timing_gain, args.carrier_gain, args.dsp_width,
                              args.restart_cycle, args.config_every)
        for c, segments in enumerate(results):
            expected = 2 if args.restart_cycle is not None else 1
            if len(segments) != expected:
                print(f"{name} ch{c}: {len(segments)} stretches between restarts, expected {expected} FAIL")
                failures += 1
                continue
            for number, result in enumerate(segments):
                ok = judge(result, args.lock_limit, bool(args.config_every))
                failures += not ok
                part = " after restart" if number else ""
                print(describe(name, c, part, result, ok))
    print(f"{failures} channel(s) failed")
    return 1 if failures else 0


def replay(args):
    # A stretch that carried the bench's own stimulus (weak, tone or twin samples) fails against the case, so
    # every stretch is printed and only the last one, after the final reset, decides the exit status.
    if len(args.cases) != 1:
        print("--bus-record needs exactly one case")
        return 2
    name = args.cases[0]
    block, results = run_record(args.bus_record, name, args.folder, args.timing_gain, args.carrier_gain,
                                args.dsp_width)
    failures = 0
    for c, segments in enumerate(results):
        starts = [cycle for cycle, _ in block.channels[c].restarts]
        for number, result in enumerate(segments):
            ok = judge(result, args.lock_limit, False)
            last = number == len(segments) - 1
            failures += last and not ok
            print(describe(name, c, f" from cycle {starts[number] or 0}", result, ok))
    print(f"{failures} channel(s) failed after the last reset")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
