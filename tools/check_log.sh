#!/bin/bash
# Fails a laypnr stage whose log shows a constraint or query that matched nothing
log=$1
if [ ! -s "$log" ]; then
    echo "$log: no log" >&2
    exit 1
fi
if grep -E '^\[WARNING STA-0(36[0-9]|35[0-9])\].* not found' "$log" >&2; then
    echo "$log: a name in the constraints or scripts matches nothing" >&2
    exit 1
fi
if grep -E '^\[ERROR ' "$log" >&2; then
    exit 1
fi
exit 0
