#!/bin/sh
# Bad layout for the supply feed point check: copies DEF $1 to $2 with one
# TopMetal2 strap of the first VDD pad on the north or south side cut back to its
# first 10 um from the core ring, so that it no longer reaches into the pad and
# that pad's feed points change
set -eu
python3 - "$1" "$2" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
pad = re.search(r"- \S+ sg13g2_IOPadVdd \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (?:N|FS) ;", text)
if not pad:
    sys.exit("no VDD pad on the north or south side")
pad_x, pad_y = int(pad.group(1)), int(pad.group(2))
pattern = re.compile(r"(TopMetal2 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( )(-?\d+) (-?\d+)( \))")
start = text.index("- VDD (", text.index("\nSPECIALNETS"))
for match in pattern.finditer(text, start):
    x0, y0, x1, y1 = (int(match.group(index)) for index in (2, 3, 4, 5))
    if x0 == x1 and pad_x <= x0 <= pad_x + 80000 and pad_y <= max(y0, y1) and min(y0, y1) <= pad_y + 180000:
        break
else:
    sys.exit("no upright TopMetal2 strap of VDD into that pad")
# The end inside the pad moves to 10 um from the other end, at the ring
if pad_y <= y1 <= pad_y + 180000:
    y1 = y0 + (10000 if y1 > y0 else -10000)
else:
    y0 = y1 + (10000 if y0 > y1 else -10000)
text = text[:match.start()] + f"TopMetal2 {match.group(0).split()[1]} + SHAPE STRIPE ( {x0} {y0} ) ( {x1} {y1} )" + text[match.end():]
open(sys.argv[2], "w").write(text)
PY
! cmp -s "$1" "$2"
