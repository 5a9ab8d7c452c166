#!/bin/bash
# Proves a gate netlist of kauri_trn equal to the RTL in functional mode.
# Usage: tools/eqcheck/run.sh NETLIST WORK LANES THREADS HINTS RTL_FILES..
set -euo pipefail

netlist=$1
work=$2
lanes=$3
threads=$4
hints=$5
shift 5
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
root=$(pwd -P)

if [ ! -f "$netlist" ]; then
    echo "equiv: no netlist $netlist" >&2
    exit 1
fi

# eqcheck refuses paths through symbolic links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

libraries=(
    "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
    "$root/views/analog_monitor_slow_1p08V_125C.lib"
)

# Reference from the RTL, and copies of the netlist and of the pads' logic beside it
library_flags=()
for library in "${libraries[@]}"; do
    library_flags+=(--lib "$library")
done
gatesyn ref --top kauri_trn -G "LANES=$lanes" "${library_flags[@]}" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@" "$root/tools/eqcheck/pads.v" "$root/tools/eqcheck/supply_pads.v" > "$work/ref.log" 2>&1 \
    || { tail -n 20 "$work/ref.log"; exit 1; }
cp "$netlist" "$work/in/net.v"
cp "$root/tools/eqcheck/pads.v" "$work/in/pads.v"

hint_list="[]"
if [ -d "$hints" ]; then
    cp -r "$hints" "$work/in/hints"
    hint_list="['in/hints']"
fi

liberty_list="[$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
sed -e "s#@LIBERTY@#$liberty_list#" -e "s#@HINTS@#$hint_list#" -e "s#@THREADS@#$threads#" \
    "$root/tools/eqcheck/kauri_trn.job" > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -n 5 run.log
if [ "$status" -ne 0 ]; then
    echo "equiv: eqcheck ended with $status, and only 0 is a proof" >&2
fi
exit "$status"
