# Writes the scan chain table of the DFTX integration notes from the final netlist,
# between the notes' scan table markers.
# Run with: python3 checks/scan_table.py NETLIST NOTES
import sys

sys.path.insert(0, 'sim')
import scan_chains

START = '.. scan table start'
END = '.. scan table end'
CHAINS = 8


def table(netlist):
    cells, loads = scan_chains.read_netlist(netlist)
    rows = []
    for chain in range(CHAINS):
        order = []
        flops, lockups, inversions = scan_chains.trace(chain, cells, loads, order)
        if inversions % 2:
            sys.exit(f'scan_table: chain {chain} inverts')
        latches = [position for position, name in enumerate(order) if cells[name][0].startswith('sg13g2_dllrq')]
        after = ', '.join(str(position - index) for index, position in enumerate(latches)) or 'none'
        rows.append((chain, flops, lockups, after))
    lines = [
        START,
        '',
        '.. Written by make scan-table from the final netlist, so edit the script rather than these lines.',
        '',
        '.. csv-table::',
        '   :header: "Chain", "Input", "Output", "Flops", "Lockup latches", "Latch after flop"',
        '',
    ]
    for chain, flops, lockups, after in rows:
        lines.append(f'   "{chain}", "``scan_in[{chain}]``", "``scan_out[{chain}]``", "{flops}", "{lockups}", "{after}"')
    lines += ['', END]
    return lines


def main():
    netlist, notes = sys.argv[1:3]
    text = open(notes).read().split('\n')
    if text.count(START) != 1 or text.count(END) != 1:
        sys.exit(f'scan_table: {notes} needs exactly one pair of scan table markers')
    first, last = text.index(START), text.index(END)
    try:
        lines = table(netlist)
    except ValueError as error:
        sys.exit(f'scan_table: {error}')
    open(notes, 'w').write('\n'.join(text[:first] + lines + text[last + 1:]))
    print(f'scan_table: {CHAINS} chains written to {notes}')


if __name__ == '__main__':
    main()
