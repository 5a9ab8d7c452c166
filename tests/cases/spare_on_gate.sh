#!/bin/sh
# Bad layout for the clock tree check: copies a DEF with the first spare flop's
# clock pin moved from its leaf onto the first clock gate copy's net
set -eu
flop=$(grep -oE '^ *- spare_[0-9]+_[0-9]+_sdfrbpq_0 ' "$1" | head -n 1 | sed 's/^ *- //; s/ $//')
copy=$(grep -oE '^ *- [^ ]+_copy_[0-9]+_clock( |$)' "$1" | head -n 1 | sed 's/^ *- //; s/ $//')
test -n "$flop" && test -n "$copy"
awk -v pin="( $flop CLK )" -v copy="$copy" '
    /^NETS / { nets = 1 }
    nets && (at = index($0, pin)) > 0 { $0 = substr($0, 1, at - 1) substr($0, at + length(pin)) }
    nets && $1 == "-" && $2 == copy { at = index($0, copy) + length(copy); $0 = substr($0, 1, at - 1) " " pin substr($0, at) }
    { print }' "$1" > "$2"
test "$(grep -c "( $flop CLK )" "$2")" -eq 1
grep -q -- "- $copy ( $flop CLK )" "$2"
