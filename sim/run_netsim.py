#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

KIT = os.path.join(os.environ.get('PDK_ROOT', '/nonexistent'), 'ihp-sg13g2', 'libs.ref')
CELL_MODELS = [f'{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v', f'{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v']
SRAM_MODELS = [f'{KIT}/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v',
               f'{KIT}/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v']
BENCHES = {'scan_shift': 'sim/scan_shift_tb.sv', 'reset': 'sim/reset_tb.sv', 'switchover': 'sim/switchover_tb.sv'}


def fail(check, reason):
    print(f'CHECK {check} FAIL: {reason}')
    sys.exit(1)


def run(check, command, log, timeout):
    started = time.time()
    with open(log, 'w') as out:
        out.write(' '.join(command) + '\n')
        out.flush()
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(check, f'{os.path.basename(command[0])} timed out after {timeout} s (log {log})')
        except OSError as error:
            fail(check, f'{command[0]}: {error}')
    return result.returncode, time.time() - started


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('check', choices=sorted(BENCHES))
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--sdf')
    parser.add_argument('--out', required=True)
    parser.add_argument('--edit', help='script that edits the netlist first (a bad input)')
    parser.add_argument('--plusargs', default='')
    parser.add_argument('--timeout', type=int, default=1800)
    parser.add_argument('--design', default='design.json', help='design whose RTL gives the switchover record')
    args = parser.parse_args()
    check = args.check

    # INPUTS
    os.makedirs(args.out, exist_ok=True)
    for path in [args.netlist, BENCHES[check]] + CELL_MODELS + SRAM_MODELS + ([args.sdf] if args.sdf else []):
        if not os.path.isfile(path):
            fail(check, f'missing file {path}')
    for tool in ('iverilog', 'vvp'):
        if not shutil.which(tool):
            fail(check, f'{tool} not found')

    if check == 'switchover':
        expected = rtl_reference(check, args.out, args.plusargs.split(), args.design)

    netlist = args.netlist
    if args.edit:
        netlist = os.path.join(args.out, 'edited.v')
        code, _ = run(check, [sys.executable, args.edit, args.netlist, netlist], os.path.join(args.out, 'edit.log'), 600)
        if code:
            fail(check, f'netlist edit {args.edit} failed')
        print(open(os.path.join(args.out, 'edit.log')).read().split('\n', 1)[1].strip())

    # NETLIST FOR ICARUS
    prepared = os.path.join(args.out, 'netlist.v')
    names = os.path.join(args.out, 'names.txt')
    command = [sys.executable, 'sim/prepare_netlist.py', netlist, prepared, '--names', names,
               '--models'] + CELL_MODELS[:1] + SRAM_MODELS[:1]
    if args.sdf:
        command += ['--sdf', args.sdf, '--sdf-output', os.path.join(args.out, 'annotate.sdf'),
                    '--sdf-report', os.path.join(args.out, 'sdf_report.txt')]
    code, seconds = run(check, command, os.path.join(args.out, 'prepare.log'), 900)
    if code:
        fail(check, f'netlist preparation failed (log {args.out}/prepare.log)')
    print(f'prepared the netlist in {seconds:.0f} s')

    plusargs = args.plusargs.split()
    if args.sdf:
        plusargs.append(f'+sdf={os.path.join(args.out, "annotate.sdf")}')
    defines = []
    if check == 'scan_shift':
        lengths = os.path.join(args.out, 'lengths.txt')
        code, _ = run(check, [sys.executable, 'sim/scan_chains.py', netlist, '--plusargs', lengths],
                      os.path.join(args.out, 'chains.log'), 300)
        chains = open(os.path.join(args.out, 'chains.log')).read().split('\n', 1)[1]
        print(chains.strip())
        if code:
            fail(check, 'scan chains do not trace in the netlist')
        plusargs += open(lengths).read().split()
    if check == 'switchover':
        plusargs.append(f'+expected={expected}')
        probe = line_flop_clock(names)
        if not probe:
            fail(check, 'no framer register found for the clock probe')
        print(f'clock probe: {probe}')
        defines.append(f'-DLINE_FLOP_CLK=dut.{probe}.CLK')

    # COMPILE AND RUN
    binary = os.path.join(args.out, 'sim.vvp')
    command = ['iverilog', '-g2012', '-gspecify', '-Tmax', '-o', binary, '-s', f'{check}_tb'] + defines + \
              [BENCHES[check], prepared] + CELL_MODELS + SRAM_MODELS
    code, seconds = run(check, command, os.path.join(args.out, 'compile.log'), 900)
    if code:
        errors = [l for l in open(os.path.join(args.out, 'compile.log')) if 'error' in l.lower()]
        fail(check, f'compile error: {errors[0].strip() if errors else "see " + args.out + "/compile.log"}')
    print(f'compiled in {seconds:.0f} s')

    log = os.path.join(args.out, 'sim.log')
    code, seconds = run(check, ['vvp', '-n', binary] + plusargs, log, args.timeout)
    lines = open(log).read().splitlines()[1:]
    sdf_messages = [l for l in lines if l.startswith('SDF')]
    for line in lines:
        if not line.startswith('SDF') and 'CHECK ' not in line:
            print(line)
    print(f'simulated in {seconds:.0f} s')
    if sdf_messages:
        print('\n'.join(sdf_messages[:20]))
        fail(check, f'{len(sdf_messages)} SDF messages from the annotation')
    results = [l for l in lines if l.startswith(f'CHECK {check} ')]
    if not results:
        fail(check, f'no result line from the simulator (exit {code}, log {log})')
    print(results[-1])
    sys.exit(0 if results[-1] == f'CHECK {check} PASS' and code == 0 else 1)


# RTL REFERENCE
# Icarus cannot elaborate the RTL, so the RTL run is built with Verilator and the kit
# cells of tb/kit_cells.sv, as the bench targets are. Only its record of each channel's
# symbols is used. Its own verdict is printed without its messages, because the bad
# cases are judged by the netlist run's reasons.
def rtl_reference(check, out, plusargs, design_file):
    folder = os.path.join(out, 'reference')
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    if not shutil.which('verilator'):
        fail(check, 'verilator not found for the RTL reference')
    design = json.load(open(design_file))
    top = f'{check}_tb'
    command = ['verilator', '--binary', '--timing', '--threads', '1', '-j', '2', '-O2',
               '-Wno-fatal', '-Wno-lint', '-Wno-style', '--top-module', top,
               '--timescale', design['bench']['timescale'], '-Mdir', os.path.join(folder, 'obj'),
               '-DRTL_REFERENCE', '-DLINE_FLOP_CLK=dut.u_framer.clk',
               BENCHES[check]] + design['files'] + ['tb/kit_cells.sv'] + SRAM_MODELS
    code, built = run(check, command, os.path.join(folder, 'build.log'), 900)
    if code:
        fail(check, f'RTL reference build failed (log {folder}/build.log)')

    expected = os.path.join(folder, 'expected_symbols.txt')
    log = os.path.join(folder, 'sim.log')
    code, seconds = run(check, [os.path.join(folder, 'obj', f'V{top}')] + plusargs + [f'+reference={expected}'],
                        log, 600)
    if not os.path.isfile(expected) or os.path.getsize(expected) == 0:
        fail(check, f'the RTL reference wrote no symbols (exit {code}, log {log})')
    counts = [0] * 8
    for line in open(expected).read().splitlines()[1:]:
        channel = int(line.split()[0])
        if channel < 8:
            counts[channel] += 1
    verdict = 'passed' if f'CHECK {check} PASS' in open(log).read() else f'failed (log {log})'
    print(f'RTL reference: built in {built:.0f} s, simulated in {seconds:.1f} s, {sum(counts)} symbols, '
          f'{min(counts)} to {max(counts)} a channel, its own check {verdict}')
    return expected


# The framer's word phase counter, an ungated register on the line tree
def line_flop_clock(names):
    renamed, placed = {}, {}
    for line in open(names):
        parts = line.split()
        if len(parts) == 2:
            (placed if '.' in parts[1] else renamed)[parts[0]] = parts[1]
    candidates = sorted(n for n in renamed if re.match(r'u_framer\.phase\[0\]\$_DFF', n)) or \
        sorted(n for n in renamed if re.match(r'u_framer\..*\$_DFF_PN0_$', n))
    if not candidates:
        return None
    return placed.get(renamed[candidates[0]], renamed[candidates[0]])


if __name__ == '__main__':
    main()
