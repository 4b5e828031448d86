#!/bin/sh
# Check verdict

name=$1
log=$2
status=$3

# Take the last verdict line that the check printed
last=$(grep -E "^$name: (PASS|FAIL)" "$log" 2>/dev/null | tail -n 1)
case "$last" in
    "$name: PASS"*)
        if [ "$status" = 0 ]; then
            exit 0
        fi
        echo "$name: FAIL, the run ended with status $status after its pass line ($log)"
        ;;
    "$name: FAIL"*)
        ;;
    *)
        echo "$name: FAIL, the run ended with status $status and no verdict ($log)"
        ;;
esac
exit 1
