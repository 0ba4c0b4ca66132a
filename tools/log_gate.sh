#!/bin/sh
# Fails a layout stage whose log shows a constraint that matched nothing: OpenSTA only warns of
# those (STA-0363 to STA-0367 and the like, "... not found.").
set -eu
log=$1
if grep -E '^\[WARNING STA-[0-9]+\] .* not found\.?$' "$log"; then
    echo "$log: a constraint names an object that does not exist"
    exit 1
fi
