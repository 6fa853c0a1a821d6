#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slow_gray_bit.py   One Gray pointer bit on a long wire
# ----------------------------------------------------------------------------

import os
import shutil
import sys

NET = r'u_elastic_a0\.write_gray\[2\]'
SCALE = 40.0
# The files can be named on the command line, as for another layout level.
SPEF_FILES = sys.argv[1:] or ['build/layout/final_ss.spef', 'build/layout/final_ff.spef']

# Resistance and ground capacitance of the bit grow as for a wire forty times
# its length. Coupling capacitance is left alone, so that the totals of the
# neighboring nets still hold.


def slow_net(path):
    index = None
    section = None
    with open(path) as source, open(path + '.fault', 'w') as target:
        for line in source:
            words = line.split()
            if index is None and words[1:] == [NET]:
                index = words[0]
            elif words[:2] == ['*D_NET', index]:
                section = '*D_NET'
                line = f'*D_NET {index} {float(words[2]) * SCALE:.6g}\n'
            elif section and words[:1] in (['*CAP'], ['*RES']):
                section = words[0]
            elif section and words[:1] == ['*END']:
                target.write(line)
                shutil.copyfileobj(source, target)
                break
            elif section == '*CAP' and len(words) == 3:
                line = f'{words[0]} {words[1]} {float(words[2]) * SCALE:.6g}\n'
            elif section == '*RES' and len(words) == 4:
                line = f'{words[0]} {words[1]} {words[2]} {float(words[3]) * SCALE:.6g}\n'
            target.write(line)
    if section is None:
        os.remove(path + '.fault')
        sys.exit(f'{path}: net {NET} not found')
    os.replace(path + '.fault', path)
    print(f'{path}: {NET} resistance and ground capacitance times {SCALE:g}')


for spef in SPEF_FILES:
    slow_net(spef)
