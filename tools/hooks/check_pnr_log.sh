#!/bin/sh
# Place-and-route log check

# Fail on a constraint whose object was not found or that does nothing.
log="$1"
echo "checking $log for constraints that match nothing"
if [ ! -s "$log" ]; then
    echo "FAIL: $log is missing or empty"
    exit 1
fi
if grep -E '\[WARNING STA-(03[4-7][0-9])\].* not found|\[WARNING STA-0471\]' "$log"; then
    echo "FAIL: a constraint in $log matches nothing"
    exit 1
fi
echo "every constraint matched"
