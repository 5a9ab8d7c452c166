#!/bin/sh
# Rewrites STAMP only when the content of the files after it changes, so that
# make redoes a stage on new content and never on a new date alone.
set -eu
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
new=$(for f in "$@"; do printf '%s ' "$f"; sha256sum < "$f"; done | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
    echo "$new" > "$stamp"
fi
