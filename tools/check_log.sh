#!/bin/sh
# fails on any constraint that names an object the design does not hold, as the timer or synthesis reports it
status=0
for log in "$@"; do
    if grep -n -E "STA-[0-9]+\] .*(not found|does nothing|matched nothing|no objects matched|empty)|SDC-002" "$log"; then
        echo "$log: a constraint matched nothing"
        status=1
    fi
done
exit $status
