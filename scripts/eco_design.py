#!/usr/bin/env python3
"""Design description of a patched copy, with its paths from the project's root"""

import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument('source', help='folder of the patched copy')
parser.add_argument('-o', '--output', required=True)
args = parser.parse_args()

with open(os.path.join(args.source, 'design.json')) as handle:
    design = json.load(handle)


def moved(path):
    return os.path.join(args.source, path)


design['files'] = [moved(p) for p in design['files']]
design['inc'] = [moved(p) for p in design['inc']]
bench = design['bench']
bench['files'] = [moved(p) for p in bench['files']]
bench['inc'] = [moved(p) for p in bench['inc']]
bench['data'] = [moved(p) for p in bench['data']]
for key in ('spec', 'model'):
    if design.get(key):
        design[key] = moved(design[key])

with open(args.output, 'w') as handle:
    json.dump(design, handle, indent=1)
    handle.write('\n')
print(f'eco design: {len(design["files"])} RTL files from {args.source}')
