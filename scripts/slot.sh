#!/bin/bash
# slot.sh SLOTS FOLDER COMMAND...: runs COMMAND holding one of SLOTS lock files in FOLDER, so that at
# most SLOTS such commands run at once; the others wait for a slot. Exits with COMMAND's status.
slots=$1
folder=$2
shift 2
while true; do
    for slot in $(seq 1 "$slots"); do
        exec {fd}> "$folder/slot_$slot.lock"
        if flock -n "$fd"; then
            "$@"
            status=$?
            exec {fd}>&-
            exit $status
        fi
        exec {fd}>&-
    done
    sleep 10
done
