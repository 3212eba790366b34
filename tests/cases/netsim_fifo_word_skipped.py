# Channel 3's FIFO read pointer steps one word further, once, while the FIFO holds at
# least four words, so one word is skipped while every frame stays well formed. The edit sits at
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
# A monitor on the falling line clock counts the macro's reads and, after 16 of
# them, waits for the macro's write address to lead its read address by at least
# four words. It then raises the extra step for one cycle, across one rising edge.
# Stepping with fewer words in the FIFO would carry the read pointer past the
# write pointer and read words never written, which is not one lost word.
pins = cells[macro][1]
for pin in ('A_ADDR', 'B_ADDR', 'B_REN'):
    if not pins.get(pin):
        sys.exit(f'the SRAM macro has no {pin} connection')
added = [
    f'sg13g2_inv_1 netsim_clock_inverter (.A({net_text(clock)}), .Y(netsim_clock_n));',
    'netsim_pointer_step netsim_step (.clock_n(netsim_clock_n), .reset_n(%s), .read_enable(%s), '
    '.read_strobe(%s), .write_address(%s), .read_address(%s), .d({%s}), .d_out({%s}));' % (
        net_text(reset), net_text(read_enable), net_text(pins['B_REN']), pins['A_ADDR'], pins['B_ADDR'],
        ', '.join(net_text(cells[registers[bit]][1]['D']) for bit in reversed(range(BITS))),
        ', '.join(f'netsim_pointer_d_{bit}' for bit in reversed(range(BITS)))),
]
wires = ['netsim_clock_n'] + [f'netsim_pointer_d_{bit}' for bit in range(BITS)]
step_module = f'''
// added by {sys.argv[0]}: the next read pointer plus one in one line cycle
module netsim_pointer_step (input clock_n, input reset_n, input read_enable, input read_strobe,
                            input [{BITS - 1}:0] write_address, input [{BITS - 1}:0] read_address,
                            input [{BITS - 1}:0] d, output [{BITS - 1}:0] d_out);
  integer reads;
  reg extra, done;
  always @(posedge clock_n or negedge reset_n)
    if (!reset_n) begin
      reads <= 0;
      extra <= 1'b0;
      done <= 1'b0;
    end else begin
      if (read_enable === 1'b1 && read_strobe === 1'b1) reads <= reads + 1;
      extra <= 1'b0;
      if (!done && reads >= 16 && ((write_address - read_address) & {BITS}'h{(1 << BITS) - 1:x}) >= 4) begin
        extra <= 1'b1;
        done <= 1'b1;
        $display("[%0.3f ns] netsim: channel {CHANNEL} read pointer steps from %0d with the write address at %0d",
                 $realtime, read_address, write_address);
      end
    end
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
print(f'channel {CHANNEL} read pointer steps once more after 16 reads, with four words or more in the FIFO; '
      f'registers {registers[0]} to {registers[-1]}')
