#!/usr/bin/env python3
import argparse
import re
import sys

CELL = re.compile(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\(\s*([^()]*?)\s*\)')
END = re.compile(r'gen_scan\W+(\d+)\W+u_scan_out\W+u_and$')
OUTPUTS = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'L_HI', 'L_LO', 'A_DOUT', 'B_DOUT'}
PASS_CELLS = re.compile(r'sg13g2_(buf|dlygate|dlygate4sd\d|dly\w*)_\d+$')
INVERTERS = re.compile(r'sg13g2_inv_\d+$')


def read_netlist(path):
    text = open(path).read()
    cells = {}
    loads = {}
    for master, name, body in CELL.findall(text):
        name = name.lstrip('\\')
        pins = {pin: net.lstrip('\\') for pin, net in PIN.findall(body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin not in OUTPUTS and net:
                loads.setdefault(net, []).append((name, pin))
    return cells, loads


def next_elements(net, cells, loads):
    """Chain elements fed by a net, through buffers, delay cells and inverters."""
    found = []
    queue = [(net, False)]
    seen = set()
    while queue:
        current, inverted = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in loads.get(current, []):
            master, pins = cells[name]
            if pin == 'SCD' or (master.startswith('sg13g2_dllrq') and pin == 'D') or \
                    (END.match(name) and pin in ('A', 'B')):
                found.append((name, pin, inverted))
            elif PASS_CELLS.match(master):
                queue.append((pins['X'], inverted))
            elif INVERTERS.match(master):
                queue.append((pins['Y'], not inverted))
    return found


def data_from_scan_flop(net, cells):
    """Whether net is driven by a scan flop's Q, through buffers, delay cells and inverters."""
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin in ('Q', 'X', 'Y'):
            if pin in pins:
                drivers[pins[pin]] = (name, master, pin)
    for _ in range(16):
        if net not in drivers:
            return False
        name, master, pin = drivers[net]
        if master.startswith('sg13g2_sdf') and pin == 'Q':
            return True
        if PASS_CELLS.match(master):
            net = cells[name][1].get('A')
        elif INVERTERS.match(master):
            net = cells[name][1].get('A')
        else:
            return False
    return False


def trace(chain, cells, loads, order=None):
    net = f'scan_in[{chain}]'
    flops = 0
    lockups = 0
    inversions = 0
    while True:
        elements = [e for e in next_elements(net, cells, loads)
                    if not END.match(e[0]) or END.match(e[0]).group(1) == str(chain)]
        if len(elements) != 1:
            names = ', '.join(e[0] for e in elements) or 'nothing'
            raise ValueError(f'chain {chain} after {flops} flops: net {net} feeds {names}')
        name, pin, inverted = elements[0]
        inversions += inverted
        master, pins = cells[name]
        if END.match(name):
            port = pins['X']
            # Port buffers may stand between the test-mode gate and the pin
            for _ in range(8):
                buffers = [load for load in loads.get(port, []) if PASS_CELLS.match(cells[load[0]][0])]
                if port == f'scan_out[{chain}]' or len(buffers) != 1 or len(loads.get(port, [])) != 1:
                    break
                port = cells[buffers[0][0]][1]['X']
            if port != f'scan_out[{chain}]':
                raise ValueError(f'chain {chain} ends on {name}, which drives {port}, not scan_out[{chain}]')
            return flops, lockups, inversions
        if order is not None:
            order.append(name)
        if master.startswith('sg13g2_dllrq'):
            lockups += 1
        else:
            flops += 1
        net = pins['Q']
        if flops > 100000:
            raise ValueError(f'chain {chain} does not end')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--chains', type=int, default=8)
    parser.add_argument('--plusargs')
    parser.add_argument('--order', help='file for the elements of each chain, in shift order')
    args = parser.parse_args()

    cells, loads = read_netlist(args.netlist)
    lengths = []
    orders = []
    try:
        for chain in range(args.chains):
            orders.append([])
            flops, lockups, inversions = trace(chain, cells, loads, orders[-1])
            print(f'chain {chain}: {flops} flops, {lockups} lockup latches, {inversions} inversions')
            if inversions % 2:
                raise ValueError(f'chain {chain} inverts')
            lengths.append(flops)
    except ValueError as error:
        print(f'CHAIN ERROR {error}')
        sys.exit(1)
    # Every scan flop and lockup latch must sit on exactly one chain
    on_chains = [name for order in orders for name in order]
    stitched = {name for name, (master, _) in cells.items() if re.match(r'sg13g2_(sdf|dllrq)', master)}
    # A latch whose data does not come from a scan flop is functional, not a lockup latch: the line
    # clock multiplexer's gate latches take their side's enable from a plain flop
    functional = {name for name in stitched if cells[name][0].startswith('sg13g2_dllrq')
                  and not data_from_scan_flop(cells[name][1].get('D'), cells)}
    stitched -= functional
    if functional:
        print(f'{len(functional)} latches whose data comes from no scan flop left out: {", ".join(sorted(functional))}')
    # A scan flop whose clock and scan enable come from a tie cell (a spare) is on no chain
    tied = {pins['L_LO'] for master, pins in cells.values() if master == 'sg13g2_tielo' and 'L_LO' in pins}
    spares = {name for name in stitched if cells[name][1].get('CLK') in tied and cells[name][1].get('SCE') in tied}
    stitched -= spares
    if spares:
        print(f'{len(spares)} scan flops with a tied clock and scan enable left out')
    doubled = len(on_chains) - len(set(on_chains))
    left = sorted(stitched - set(on_chains))
    print(f'{len(stitched)} scan flops and lockup latches, {len(set(on_chains))} on the chains')
    if doubled or left:
        print(f'CHAIN ERROR {len(left)} not on a chain (first {left[:3]}), {doubled} on two chains')
        sys.exit(1)

    if args.order:
        with open(args.order, 'w') as out:
            for chain, order in enumerate(orders):
                for position, name in enumerate(order):
                    out.write(f'{chain} {position} {name}\n')
    if args.plusargs:
        with open(args.plusargs, 'w') as out:
            out.write(' '.join(f'+length{c}={n}' for c, n in enumerate(lengths)) + '\n')


if __name__ == '__main__':
    main()
