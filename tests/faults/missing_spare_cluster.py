#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# missing_spare_cluster.py   One spare cell cluster taken out of a DEF
# ----------------------------------------------------------------------------

import re
import sys

# Another level's DEF can be named on the command line.
DEF_FILE = sys.argv[1] if len(sys.argv) > 1 else 'build/compact/layout/spare_cells.def'
PREFIX = 'spare'

text = open(DEF_FILE).read()
start = text.index('\nCOMPONENTS ')
end = text.index('\nEND COMPONENTS', start)
body = text[text.index('\n', start + 1):end]
statements = [statement for statement in body.split(';') if statement.strip()]

# Middle cluster by number
pattern = re.compile(r'-\s+' + PREFIX + r'_(\d+)_(?:tie|\d+)\s')
numbers = sorted({int(match.group(1)) for statement in statements for match in [pattern.search(statement)] if match})
if not numbers:
    sys.exit(f'{DEF_FILE}: no spare clusters')
cluster = numbers[len(numbers) // 2]
member = re.compile(r'-\s+' + PREFIX + f'_{cluster}_' + r'(?:tie|\d+)\s')

kept = [statement for statement in statements if not member.search(statement)]
removed = len(statements) - len(kept)
names = {match.group(0).split()[1] for statement in statements for match in [member.search(statement)] if match}
components = f'\nCOMPONENTS {len(kept)} ;' + ''.join(statement + ';' for statement in kept)
text = text[:start] + components + text[end:]

# Connections of the removed cells, ahead of any wiring, and nets left with none
start = text.index('\nNETS ')
end = text.index('\nEND NETS', start)
body = text[text.index('\n', start + 1):end]
connection = r'\(\s*(\S+)\s+\S+\s*\)'
nets = []
for statement in body.split(';'):
    if not statement.strip():
        continue
    head, plus, rest = statement.partition('+')
    head = re.sub(connection, lambda match: '' if match.group(1) in names else match.group(0), head)
    if re.search(connection, head):
        nets.append(head + plus + rest)
text = text[:start] + f'\nNETS {len(nets)} ;' + ''.join(statement + ';' for statement in nets) + text[end:]

with open(DEF_FILE, 'w') as target:
    target.write(text)
print(f'{DEF_FILE}: spare cluster {cluster} taken out ({removed} cells)')
