#!/usr/bin/env python3
"""Bad input for the lane drop check: the lane's feed points with only the first stub of each
rail left, so that the whole lane is fed from one corner."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
out = []
keep = False
for line in text.splitlines():
    if re.match(r'sources\.\w+ = \[', line):
        out.append(line)
        keep = True
        continue
    if re.match(r'\s*\["M6"', line):
        if keep:
            out.append(line.rstrip(','))
            keep = False
        continue
    out.append(line)
open(target, 'w').write('\n'.join(out) + '\n')
