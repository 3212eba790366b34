# Scan enable of a flop of chain 3 tied low, so the chain captures functional data there.
# The flop is the first from the 300th on whose D comes from logic rather than
# through buffers from a flop, because a flop that functionally copies its chain
# neighbour (a ring stage, for example) would shift correctly with its enable low.
import re
import sys

sys.path.insert(0, 'sim')
import scan_chains

POSITION = 300


def source_cell(net, cells, drivers):
    while net in drivers:
        name = drivers[net]
        master, pins = cells[name]
        if not (scan_chains.PASS_CELLS.match(master) or scan_chains.INVERTERS.match(master)):
            return name
        net = pins['A']
    return None


source, target = sys.argv[1:3]
cells, loads = scan_chains.read_netlist(source)
drivers = {net: name for name, (master, pins) in cells.items()
           for pin, net in pins.items() if pin in scan_chains.OUTPUTS}
order = []
scan_chains.trace(3, cells, loads, order)
flops = [name for name in order if not cells[name][0].startswith('sg13g2_dllrq')]
victim = None
for position, name in enumerate(flops[POSITION - 1:], POSITION):
    driver = source_cell(cells[name][1].get('D', ''), cells, drivers)
    if driver and not re.match(r'sg13g2_(s?dfrbp|dllrq)', cells[driver][0]):
        victim = name
        break
if victim is None:
    sys.exit(f'no flop of chain 3 from position {POSITION} on takes D from logic')
text = open(source).read()
block = re.search(r'^\s*sg13g2_\w+\s+\\?' + re.escape(victim) + r'\s*\(.*?\);', text, re.M | re.S)
edited, count = re.subn(r'\.SCE\([^()]*\)', ".SCE(1'b0)", block.group(0))
if count != 1:
    sys.exit(f'no SCE pin on {victim}')
open(target, 'w').write(text[:block.start()] + edited + text[block.end():])
print(f'tied SCE of {victim} low, flop {position} of chain 3, whose D comes from {driver} ({cells[driver][0]})')
