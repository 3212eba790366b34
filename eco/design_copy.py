#!/usr/bin/env python3
"""Point a copied design.json at the sources beside it."""
import json
import os
import sys

path = sys.argv[1]
folder = os.path.dirname(path)
with open(path) as handle:
    design = json.load(handle)
design['files'] = [os.path.join(folder, name) for name in design['files']]
design['bench']['files'] = [os.path.join(folder, name) for name in design['bench']['files']]
for name in design['files'] + design['bench']['files']:
    if not os.path.isfile(name):
        sys.exit(f'design_copy: {name} is missing')
with open(path, 'w') as handle:
    json.dump(design, handle, indent=2)
    handle.write('\n')
