#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# open_scan_link.py   Scan input of one chain flop left open
# ----------------------------------------------------------------------------

import re
import sys

# Another layout level's folder can be named on the command line.
LAYOUT = sys.argv[1] if len(sys.argv) > 1 else 'build/layout'
NETLIST = f'{LAYOUT}/final.v'
CHAIN_REPORT = f'{LAYOUT}/scan_chains.rpt'
CHAIN = 21

# Last flop of the chain
last = None
for line in open(CHAIN_REPORT):
    words = line.split()
    if len(words) == 5 and words[0] == str(CHAIN):
        last = words[4].replace('\\', '')
if last is None:
    sys.exit(f'{CHAIN_REPORT}: chain {CHAIN} not found')

# Open link into it
text = open(NETLIST).read()
start = text.find('\\' + last + ' ')
if start < 0:
    sys.exit(f'{NETLIST}: {last} not found')
end = text.index(';', start)
statement, count = re.subn(r'\.SCD\([^()]*\)', '.SCD()', text[start:end])
if count != 1:
    sys.exit(f'{NETLIST}: {last} has {count} scan inputs')

with open(NETLIST, 'w') as target:
    target.write(text[:start] + statement + text[end:])
print(f'{NETLIST}: scan input of {last} in chain {CHAIN} left open')
