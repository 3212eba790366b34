# Channel 3's FIFO read pointer steps one word further, once, shortly after its first
# read, so one word is skipped while every frame stays well formed. The edit sits at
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
read_enable = cells[macro][1].get('B_MEN')
if not read_enable:
    sys.exit('the SRAM macro has no B_MEN connection')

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
# Registers on the falling line clock see the first read of the macro and raise the
# extra step for one cycle two cycles later, across one rising edge.
added = [
    f'sg13g2_inv_1 netsim_clock_inverter (.A({net_text(clock)}), .Y(netsim_clock_n));',
    f'sg13g2_or2_1 netsim_seen_or (.A({net_text(read_enable)}), .B(netsim_seen_0), .X(netsim_seen_next));',
    f'sg13g2_dfrbpq_1 netsim_seen_reg_0 (.CLK(netsim_clock_n), .D(netsim_seen_next), .Q(netsim_seen_0), .RESET_B({net_text(reset)}));',
    f'sg13g2_dfrbpq_1 netsim_seen_reg_1 (.CLK(netsim_clock_n), .D(netsim_seen_0), .Q(netsim_seen_1), .RESET_B({net_text(reset)}));',
    f'sg13g2_dfrbpq_1 netsim_seen_reg_2 (.CLK(netsim_clock_n), .D(netsim_seen_1), .Q(netsim_seen_2), .RESET_B({net_text(reset)}));',
    f'sg13g2_dfrbpq_1 netsim_seen_reg_3 (.CLK(netsim_clock_n), .D(netsim_seen_2), .Q(netsim_seen_3), .RESET_B({net_text(reset)}));',
    'sg13g2_inv_1 netsim_seen_inverter (.A(netsim_seen_3), .Y(netsim_seen_3_n));',
    'sg13g2_and2_1 netsim_extra_and (.A(netsim_seen_2), .B(netsim_seen_3_n), .X(netsim_extra_step));',
    'netsim_pointer_step netsim_step (.extra(netsim_extra_step), .d({%s}), .d_out({%s}));' % (
        ', '.join(net_text(cells[registers[bit]][1]['D']) for bit in reversed(range(BITS))),
        ', '.join(f'netsim_pointer_d_{bit}' for bit in reversed(range(BITS)))),
]
wires = ['netsim_clock_n', 'netsim_seen_next', 'netsim_extra_step', 'netsim_seen_3_n'] + \
    [f'netsim_seen_{k}' for k in range(4)] + [f'netsim_pointer_d_{bit}' for bit in range(BITS)]
step_module = f'''
// added by {sys.argv[0]}: the next read pointer plus one while extra is high
module netsim_pointer_step (input extra, input [{BITS - 1}:0] d, output [{BITS - 1}:0] d_out);
  assign d_out = extra ? d + 1'b1 : d;
endmodule
'''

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
    ''.join(f'  {cell}\n' for cell in added) + edited[end:] + step_module
open(target, 'w').write(edited)
print(f'channel {CHANNEL} read pointer steps once more two line cycles after its first read; '
      f'registers {registers[0]} to {registers[-1]}')
