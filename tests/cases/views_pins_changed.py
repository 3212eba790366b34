# A copy of the block's LEF without frm_data[7] and with frm_data[6] renamed frm_dat[6]
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
text, removed = re.subn(r'^  PIN frm_data\[7\]\n.*?^  END frm_data\[7\]\n', '', text, flags=re.M | re.S)
text, renamed = re.subn(r'^(  (?:PIN|END) )frm_data\[6\]$', r'\1frm_dat[6]', text, flags=re.M)
if removed != 1 or renamed != 2:
    sys.exit(f'views_pins_changed: {removed} pins removed and {renamed} lines renamed in {source}')
open(target, 'w').write(text)
print(f'views_pins_changed: {target} lacks frm_data[7] and names frm_data[6] frm_dat[6]')
