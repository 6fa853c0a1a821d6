#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# turned_sram.py   One SRAM turned half a circle
# ----------------------------------------------------------------------------

import re
import sys

# Another level's placed DEF can be named on the command line.
DEF_FILE = sys.argv[1] if len(sys.argv) > 1 else 'build/layout/scan_stitch.def'
SRAM = sys.argv[2] if len(sys.argv) > 2 else 'u_line_buffer_1.u_bank1.u_macro'

# The origin stays where it was, so only the orientation is wrong.
text = open(DEF_FILE).read()
pattern = r'(\n\s*- ' + re.escape(SRAM) + r' \S+ \+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) )N '
text, count = re.subn(pattern, r'\1S ', text)
if count != 1:
    sys.exit(f'{DEF_FILE}: {SRAM} is not placed as N')

with open(DEF_FILE, 'w') as target:
    target.write(text)
print(f'{DEF_FILE}: {SRAM} turned from N to S')
