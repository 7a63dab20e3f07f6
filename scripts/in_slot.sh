#!/bin/sh
# ============================================================================
# in_slot.sh
# Runs a command in one of a few lock slots
# ============================================================================

# in_slot.sh SLOTS LOCK_DIR COMMAND...: the lock goes with the process,
# however it ends. A COMMAND that exits 75, flock's busy status, is retried.
set -u

slots=$1
lock_dir=$2
shift 2
mkdir -p "$lock_dir"

while :; do
    slot=0
    while [ "$slot" -lt "$slots" ]; do
        flock -n -E 75 "$lock_dir/slot$slot" "$@"
        status=$?
        if [ "$status" -ne 75 ]; then
            exit "$status"
        fi
        slot=$((slot + 1))
    done
    sleep 10
done
