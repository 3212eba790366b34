# Channel 3's FIFO read pointer steps one word further, once, at the first read of a
# field, so one word is skipped while every frame stays well formed. The edit sits at
# the pointer registers' data inputs, so it does not depend on how synthesis decoded
# the read enable: whatever the next pointer was, it becomes one more.
import re
import sys

CHANNEL = 3
BITS = 9                       # the SRAM address part of the pointer
INSTANCE = re.compile(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);[ \t]*$', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\(([^()]*)\)')


def net_text(net):
    return net + ' ' if net.startswith('\\') else net


source, target = sys.argv[1:3]
text = open(source).read()

cells = {}
for match in INSTANCE.finditer(text):
    master, name, body = match.groups()
    cells[name] = (master, {pin: net.strip() for pin, net in CONNECTION.findall(body)}, match)

macro = next((n for n in cells if re.search(rf'gen_channel\[{CHANNEL}\]\.u_fifo\.u_sram\.u_macro$', n)), None)
if not macro:
    sys.exit(f'no SRAM macro of channel {CHANNEL}')

# POINTER REGISTERS
# The register whose Q output is the pointer bit's net, for each bit of the address
registers = []
for bit in range(BITS):
    name = rf'\gen_channel[{CHANNEL}].u_fifo.read_pointer[{bit}]'
    found = [n for n, (master, pins, _) in cells.items()
             if re.match(r'sg13g2_s?dfrbpq?_', master) and pins.get('Q') == name]
    if len(found) != 1:
        sys.exit(f'{len(found)} registers drive {name} from Q')
    registers.append(found[0])
clock = cells[registers[0]][1]['CLK']
reset = cells[registers[0]][1]['RESET_B']

# ONE-SHOT STEP
# Registers on the falling line clock keep the macro's read enable of the last eight
# cycles. A read after eight idle cycles is the first of a field, when the FIFO holds
# at least the field's symbols. At the first such read the step is raised for one
# cycle, across the rising edge that takes the read, so the pointer moves two words
# and the word after the one read is skipped. This is in the first frame that carries
# channel 3, before the first line mode switch, so the frames around it are judged.
# A step with fewer than two words in the FIFO would carry the read pointer past the
# write pointer instead. Only library cells are added, because the simulation's
# netlist preparation keeps no others.
read_strobe = cells[macro][1].get('B_REN')
if not read_strobe:
    sys.exit('the SRAM macro has no B_REN connection')
flop = 'sg13g2_dfrbpq_1 netsim_{0}_reg (.CLK(netsim_clock_n), .D(netsim_{0}_next), .Q(netsim_{0}), .RESET_B(%s));' % net_text(reset)
history = [f'netsim_history_{k}' for k in range(8)]
added = [f'sg13g2_inv_1 netsim_clock_inverter (.A({net_text(clock)}), .Y(netsim_clock_n));',
         f'sg13g2_buf_1 netsim_read_buffer (.A({net_text(read_strobe)}), .X(netsim_history_0_next));']
for k in range(8):
    if k:
        added.append(f'sg13g2_buf_1 netsim_history_{k}_buffer (.A(netsim_history_{k - 1}), .X(netsim_history_{k}_next));')
    added.append(flop.format(f'history_{k}'))
added += [
    'sg13g2_nor4_1 netsim_idle_low (.A(netsim_history_0), .B(netsim_history_1), .C(netsim_history_2), .D(netsim_history_3), .Y(netsim_idle_0));',
    'sg13g2_nor4_1 netsim_idle_high (.A(netsim_history_4), .B(netsim_history_5), .C(netsim_history_6), .D(netsim_history_7), .Y(netsim_idle_1));',
    f'sg13g2_and3_1 netsim_first_and (.A({net_text(read_strobe)}), .B(netsim_idle_0), .C(netsim_idle_1), .X(netsim_first));',
    'sg13g2_or2_1 netsim_done_or (.A(netsim_done), .B(netsim_first), .X(netsim_done_next));',
    'sg13g2_inv_1 netsim_done_inverter (.A(netsim_done), .Y(netsim_done_n));',
    'sg13g2_and2_1 netsim_step_and (.A(netsim_first), .B(netsim_done_n), .X(netsim_step_next));',
]
for name in ('done', 'step'):
    added.append(flop.format(name))
wires = ['netsim_clock_n', 'netsim_idle_0', 'netsim_idle_1', 'netsim_first',
         'netsim_done_n'] + [f'netsim_{n}{e}' for n in history + ['netsim_done', 'netsim_step']
                             for e in ('', '_next')]
wires = [w.replace('netsim_netsim_', 'netsim_') for w in wires]

# INCREMENT
# The pointer registers' next value plus the step, as a ripple of half adders
carry = 'netsim_step'
for bit in range(BITS):
    d = net_text(cells[registers[bit]][1]['D'])
    added.append(f'sg13g2_xor2_1 netsim_sum_gate_{bit} (.A({d}), .B({carry}), .X(netsim_pointer_d_{bit}));')
    added.append(f'sg13g2_and2_1 netsim_carry_gate_{bit} (.A({d}), .B({carry}), .X(netsim_carry_{bit}));')
    wires += [f'netsim_pointer_d_{bit}', f'netsim_carry_{bit}']
    carry = f'netsim_carry_{bit}'

# EDIT
# Each pointer register's D pin moves to the stepped next pointer
edits = []
for bit, name in enumerate(registers):
    match = cells[name][2]
    body, count = re.subn(r'\.D\(([^()]*)\)', f'.D(netsim_pointer_d_{bit})', match.group(0))
    if count != 1:
        sys.exit(f'cannot reconnect pin D of {name}')
    edits.append((match.start(), match.end(), body))
edited = text
for start, end, body in sorted(edits, reverse=True):
    edited = edited[:start] + body + edited[end:]
first = INSTANCE.search(edited).start()
end = edited.index('endmodule', first)
edited = edited[:first] + ''.join(f'  wire {w};\n' for w in wires) + edited[first:end] + \
    ''.join(f'  {cell}\n' for cell in added) + edited[end:]
open(target, 'w').write(edited)
print(f'channel {CHANNEL} read pointer steps once more at the first read of its first field; '
      f'registers {registers[0]} to {registers[-1]}')
