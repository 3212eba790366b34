# A copy of a shift view whose line_clk_out rising_edge arc has a cell_fall table
# again, a copy of its cell_rise, as write_timing_model writes an edge that no path reaches
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
arc = re.compile(r'(    pin\("line_clk_out"\) \{\n.*?timing_type : rising_edge;\n)'
                 r'(        cell_rise\((\w+)\) \{\n.*?\n        \}\n)', re.S)
match = arc.search(text)
if not match or 'cell_fall' in text[match.start():match.end()]:
    sys.exit(f'views_edge_unreached: no line_clk_out rising_edge arc with cell_rise alone in {source}')
table = match.group(2).replace('cell_rise(', 'cell_fall(', 1)
text = text[:match.end()] + table + text[match.end():]
open(target, 'w').write(text)
print(f'views_edge_unreached: {target} has a cell_fall table in the line_clk_out rising_edge arc from scan_clk')
