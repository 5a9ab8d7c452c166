#!/bin/sh
# Bad floorplan for the floorplan check: copies a DEF with map bank 0 turned to R90
set -eu
sed -E '/u_map_store[./]u_bank_0[./]u_macro RM_/ s/\) (N|S|FN|FS) ;/) W ;/' "$1" > "$2"
grep -qE 'u_map_store[./]u_bank_0[./]u_macro RM_.*\) W ;' "$2"
