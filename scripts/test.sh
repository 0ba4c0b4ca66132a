#!/bin/sh
# The project's test: function checks, the flow through detailed placement with its floorplan and
# scan check, equivalence of the placed netlist with the RTL, and the early sign-off run on it, for
# release 1.1, the 1.2 GHz grade and osb_lp.
set -eu
THREADS=${THREADS:-8}
BUILD=${TEST_BUILD:-build/test}
mkdir -p build

# The patched copy of ECO 1 serves the ECO's function checks and the grade's flow, and osb_lp's
# copy takes its own patches after ECO 1's.
make eco_src osb_lp_src BUILD=$BUILD

# FUNCTION
# The testbench, coverage and mutants run beside the flow, on cores of their own, and then the
# design and bench checks of ECO 1 and of osb_lp on their patched copies, so that their patches keep
# applying.
{
    status=0
    signoff run signoff/osb.toml --only lock,design,bench,coverage,mutants --out build/test-function -j 4 || status=1
    signoff run signoff/osb_eco1.toml -D build=$BUILD --only lock,design,bench --out build/test-eco-function -j 4 || status=1
    signoff run signoff/osb_lp.toml -D build=$BUILD --only lock,design,bench --out build/test-lp-function -j 4 || status=1
    exit $status
} > build/test-function.log 2>&1 &
function_job=$!

# FLOW THROUGH PLACEMENT
# The grade and osb_lp place side by side, at half the threads each.
flow_status=0
make place check BUILD=$BUILD THREADS=$THREADS || flow_status=$?
make check_bad_floorplan THREADS=$THREADS || flow_status=$?
make eco_synth BUILD=$BUILD THREADS=$THREADS || flow_status=$?
make osb_lp_place BUILD=$BUILD THREADS=$((THREADS / 2)) > build/test-lp-place.log 2>&1 &
lp_job=$!
make osb_1200_place BUILD=$BUILD THREADS=$((THREADS / 2)) || flow_status=$?
wait $lp_job || flow_status=$?
cat build/test-lp-place.log

function_status=0
wait $function_job || function_status=$?
cat build/test-function.log
[ $function_status -eq 0 ] || { echo "TEST FAIL: function checks"; exit 1; }
[ $flow_status -eq 0 ] || { echo "TEST FAIL: flow through placement"; exit 1; }

# EQUIVALENCE OF THE PLACED NETLIST
make equiv_placed BUILD=$BUILD THREADS=$THREADS
make osb_1200_equiv_placed BUILD=$BUILD THREADS=$THREADS
make osb_lp_equiv_placed BUILD=$BUILD THREADS=$THREADS

# EARLY SIGN-OFF ON THE PLACED LAYOUT
signoff run signoff/osb.toml --early $BUILD/place/place.def --out build/test-early
signoff run signoff/osb_1200.toml -D build=$BUILD --early $BUILD/osb_1200/place/place.def --out build/test-early-1200
signoff run signoff/osb_lp.toml -D build=$BUILD --early $BUILD/osb_lp/place/place.def --out build/test-early-lp

echo "TEST PASS"
