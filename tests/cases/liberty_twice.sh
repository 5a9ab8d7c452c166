#!/bin/sh
# Bad library list for the Liberty check: writes under $1 a sign-off run folder
# whose one timing session reads the kit's slow pad library, the platform's pad
# library at 1.35 V and the analog pad's own view, so that the pads and the
# analog pad are each defined twice
set -eu
session="$1/timing/func/slow_1p08V_125C"
mkdir -p "$session"
cat > "$session/sta.tcl" <<TCL
set ::so::libs [list "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib" "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p35V_3p0V_125C.lib" "$(pwd)/signoff/sg13g2_IOPadAnalog.lib"]
TCL
