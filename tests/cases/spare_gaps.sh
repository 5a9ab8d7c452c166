#!/bin/sh
# Bad spare groups for the floorplan check: copies a DEF with a NAND2 of the
# first grid group resized, the second grid group and the SPI slave's group
# renamed out of the spares, and an inverter of the register file's group moved 100 um east
set -eu
groups=$(grep -oE '^ *- spare_[0-9]+_[0-9]+_' "$1" | sed 's/^ *- //' | uniq | head -n 2)
first=$(echo "$groups" | sed -n 1p)
second=$(echo "$groups" | sed -n 2p)
test -n "$first" && test -n "$second"
sed -E -e "s/^( *- ${first}nand2_0) sg13g2_nand2_1 /\1 sg13g2_nand2_2 /" \
    -e "s/\b${second}/lost_${second#spare_}/g" \
    -e 's/\bspare_spi_slave_/lost_spi_slave_/g' "$1" |
awk '/^ *- spare_regfile_inv_0 / { match($0, /\( [0-9]+ /); x = substr($0, RSTART + 2, RLENGTH - 3);
         $0 = substr($0, 1, RSTART + 1) (x + 100000) substr($0, RSTART + RLENGTH - 1) } { print }' > "$2"
grep -q "^ *- ${first}nand2_0 sg13g2_nand2_2 " "$2"
if grep -q "${second}\|spare_spi_slave_" "$2"; then exit 1; fi
test "$(diff "$1" "$2" | grep -c '^> *- spare_regfile_inv_0 ')" -eq 1
