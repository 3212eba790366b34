# A copy of a line mode view whose frm_data[5] cell_rise table counts a 20 fF output
# load twice, as the views did while they were written with the constraints' load
# on the outputs: each point takes the table's own delay 20 fF further along its axis
import re
import sys

LOAD_PF = 0.020

source, target = sys.argv[1:3]
text = open(source).read()
table = re.compile(r'(    pin\("frm_data\[5\]"\) \{\n.*?cell_rise\(\w+\) \{\n\s*index_1\("([^"]*)"\);\n\s*values\(")'
                   r'([^"]*)("\);)', re.S)
match = table.search(text)
if not match:
    sys.exit(f'views_edge_load_twice: no frm_data[5] cell_rise table in {source}')
index = [float(word) for word in match.group(2).replace(',', ' ').split()]
values = [float(word) for word in match.group(3).replace(',', ' ').split()]


def at(load):
    upper = max(1, next((number for number, point in enumerate(index) if point >= load), len(index) - 1))
    lower = upper - 1
    return values[lower] + (values[upper] - values[lower]) * (load - index[lower]) / (index[upper] - index[lower])


loaded = ','.join(f'{at(point + LOAD_PF):.5f}' for point in index)
text = text[:match.start(3)] + loaded + text[match.end(3):]
open(target, 'w').write(text)
print(f'views_edge_load_twice: {target} has frm_data[5] cell_rise {match.group(3)} -> {loaded}')
