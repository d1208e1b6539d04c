"""Design description of a level of the ECO revision for its sign-off (the
slice's from designs/hre_slice.json, the top's from design.json): the
level's own description with every source taken from the patched copy, and
the bench runs of the sign-off list.

usage: design_json.py DESIGN_JSON ECO_SRC RUNS OUTPUT
"""
import json
import os
import sys

design_path, source, runs_path, output = sys.argv[1:5]

# signoff reads every path from the project's root and takes no absolute one
source = os.path.relpath(source)
PATCHED = ('rtl/', 'tb/', 'model/')


def patched(path):
    return os.path.join(source, path) if path.startswith(PATCHED) or path == 'rtl' else path


design = json.load(open(design_path))
design['files'] = [patched(path) for path in design['files']]
design['inc'] = [patched(path) for path in design['inc']]
design['model'] = patched(design['model'])
bench = design['bench']
bench['files'] = [patched(path) for path in bench['files']]
bench['inc'] = [patched(path) for path in bench['inc']]
bench['plusargs'] = [line.strip() for line in open(runs_path) if line.strip() and not line.startswith('#')]
json.dump(design, open(output, 'w'), indent=4)
print('wrote %s: %d sources, %d bench runs' % (output, len(design['files']), len(bench['plusargs'])))
