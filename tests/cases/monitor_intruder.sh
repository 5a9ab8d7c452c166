#!/bin/sh
# Bad layout for the monitor zone check: copies a DEF with one buffer moved 10 um west of the monitor
set -eu
position=$(sed -nE 's/^ *- u_monitor analog_monitor \+ (PLACED|FIXED|FIRM) \( ([0-9]+) ([0-9]+) \).*/\2 \3/p' "$1")
x=$(( ${position% *} - 10000 ))
y=${position#* }
awk -v x="$x" -v y="$y" '!done && /^ *- [^ ]+ sg13g2_buf_[0-9]+ \+ PLACED/ { sub(/\( [0-9]+ [0-9]+ \)/, "( " x " " y " )"); done = 1 } { print }' "$1" > "$2"
grep -q "( $x $y )" "$2"
