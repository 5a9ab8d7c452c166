#!/bin/sh
# Bad RTL for the SRAM activity probes: copies rtl/ with one macro read while the
# matcher is idle. $3 is window_read (read_0 of the window store held at 1) or
# map_enable (the enable of map bank 1 held at 1).
set -eu
mkdir -p "$2"
cp "$1"/*.v "$2"/
case "$3" in
    window_read)
        file=window_store.v
        sed -i 's/^\( *wire read_0 = \)read_valid & ~drain_buffer;/\11'"'"'b1;/' "$2"/$file ;;
    map_enable)
        file=map_store.v
        sed -i '/sram_1p_512x64 u_bank_1 (/,/);/ s/\.enable (read_valid | bank_write\[1\]),/.enable (1'"'"'b1),/' "$2"/$file ;;
    *)
        echo "unknown mutation $3"; exit 1 ;;
esac
test "$(diff "$1"/$file "$2"/$file | grep -c '^<')" -eq 1
