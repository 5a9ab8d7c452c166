#!/bin/sh
# Bad RTL for the directed tests: copies rtl/ with one mutant of the control draw.
# $3 is fv_last_unreset (the receiver's last pix_fv sample clocked through the
# reset instead of held at 1), warp_clear_ignored (the warp's write counter and
# write_valid not cleared by the matcher reset) or threshold_copy_free (the
# register file's frame copies of the thresholds follow the host's values every
# cycle instead of being taken when a camera frame is accepted).
set -eu
mkdir -p "$2"
cp "$1"/*.v "$2"/
case "$3" in
    fv_last_unreset)
        file=pixel_rx.v
        lines=3
        sed -i -e '/^ *fv_last <= 1'"'"'b1;$/d' -e '/^ *fv_last <= sampled_fv;$/d' \
            -e 's/^\( *\)sampled_fv <= capture_fv;$/\1{sampled_fv, fv_last} <= {capture_fv, sampled_fv};/' \
            "$2"/$file ;;
    warp_clear_ignored)
        file=warp.v
        lines=1
        sed -i '/^ *sample_count <= 10'"'"'d0;$/,/^ *end else begin$/ s/end else if (clear) begin/end else if (1'"'"'b0) begin/' \
            "$2"/$file ;;
    threshold_copy_free)
        file=regfile.v
        lines=1
        sed -i 's/^\( *\)end else if (frame_start \& ~frame_map) begin$/\1end else begin/' "$2"/$file ;;
    *)
        echo "unknown mutation $3"; exit 1 ;;
esac
test "$(diff "$1"/$file "$2"/$file | grep -c '^<')" -eq $lines
