#!/bin/sh
log=$1

# The layout tool reports a constraint that names nothing only as a warning:
# STA-034x to STA-036x from the object queries, STA-047x from an exception
# left with an empty list.
found=$(grep -E '\[WARNING STA-0(3[4-6][0-9]|47[0-9])\]' "$log")
if [ -n "$found" ]; then
    echo "$found"
    echo "constraints name objects that do not exist: $log"
    exit 1
fi
