#!/bin/sh
# Runs a stage when the content of its inputs has changed:
# run_stage.sh NAME COMMAND..., with STAGE_INPUTS (files) and STAGE_SETTINGS
set -eu

name=$1
shift
mkdir -p "$BUILD_DIR/logs"
stamp="$BUILD_DIR/logs/$name.sha256"
log="$BUILD_DIR/logs/$name.log"

hash=$( (for file in $STAGE_INPUTS; do
             printf '%s ' "$file"
             sha256sum < "$file"
         done
         printf '%s\n' "$STAGE_SETTINGS") | sha256sum | cut -d' ' -f1)

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    echo "$name: up to date"
    exit 0
fi

echo "$name: running, log in $log"
rm -f "$stamp"
if "$@" > "$log" 2>&1; then
    echo "$hash" > "$stamp"
else
    tail -n 30 "$log"
    echo "$name: failed"
    exit 1
fi
