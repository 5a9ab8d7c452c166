#!/bin/sh
# Bad supply analysis for the analog supply check: copies a sign-off ir folder with
# the monitor's AVDD pin 30 mV below the pads
set -eu
rm -rf "$2"
mkdir -p "$2"
cp "$1"/AVDD.voltage.csv "$1"/AVDD.current.csv "$1"/AVSS.voltage.csv "$1"/AVSS.current.csv "$2"/
awk -F, 'BEGIN { OFS = "," } $1 == "u_monitor" { $6 = $6 - 0.030 } { print }' "$1"/AVDD.voltage.csv > "$2"/AVDD.voltage.csv
grep -q "^u_monitor," "$2"/AVDD.voltage.csv
