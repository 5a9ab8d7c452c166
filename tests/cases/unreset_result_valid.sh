#!/bin/sh
# Bad RTL for the four-state reset check: copies rtl/ with the reset of the res_valid port register removed
set -eu
mkdir -p "$2"
cp "$1"/*.v "$2"/
sed -i '/if (!res_rst_n) begin/,/end else begin/ { /res_valid_q <= 1.b0;/d }' "$2"/result_tx.v
test "$(diff "$1"/result_tx.v "$2"/result_tx.v | grep -c '^<')" -eq 1
