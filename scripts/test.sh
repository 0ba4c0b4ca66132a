#!/bin/sh
# The project's test: function checks, the flow through detailed placement with its floorplan and
# scan check, equivalence of the placed netlist with the RTL, and the early sign-off run on it, for
# release 1.1, the 1.2 GHz grade, osb_lp and osb_lp_1200, and the reset window check of osb_lp's
# synthesized netlist.
set -eu
THREADS=${THREADS:-8}
BUILD=${TEST_BUILD:-build/test}
mkdir -p build

# The patched copy of ECO 1 serves the ECO's function checks and the grade's flow, and osb_lp's
# copy takes its own patches after ECO 1's.
make eco_src osb_lp_src BUILD=$BUILD

# FUNCTION
# The testbench, coverage and mutants run beside the flow, on cores of their own, and so do the
# design and bench checks of ECO 1 and of osb_lp on their patched copies, so that their patches
# keep applying.
signoff run signoff/osb.toml --only lock,design,bench,coverage,mutants --out build/test-function -j 4 \
    > build/test-function.log 2>&1 &
function_job=$!
{
    status=0
    signoff run signoff/osb_eco1.toml -D build=$BUILD --only lock,design,bench --out build/test-eco-function -j 4 || status=1
    signoff run signoff/osb_lp.toml -D build=$BUILD --only lock,design,bench --out build/test-lp-function -j 4 || status=1
    # osb_lp_1200 reads osb_lp's patched copy and bench, which the run above has checked.
    signoff run signoff/osb_lp_1200.toml -D build=$BUILD --only lock,design --out build/test-lp-1200-function -j 4 || status=1
    exit $status
} > build/test-patched-function.log 2>&1 &
patched_job=$!

# FLOW THROUGH PLACEMENT
# The grade and osb_lp place side by side, at half the threads each. osb_lp_1200 starts from
# osb_lp's synthesized netlist, so it places after osb_lp, whose make has then built that netlist
# and the patched copy (two makes on one stamp at once could race).
flow_status=0
# Release 1.1's floorplan, which the grade keeps, has 13.986 um of rows in each pair channel: the
# floorplan check must fail on exactly that, a listed miss, and pass the rest.
make place check BUILD=$BUILD THREADS=$THREADS CHANNEL_ROWS_MISS=1 || flow_status=$?
make check_bad_floorplan BUILD=$BUILD THREADS=$THREADS || flow_status=$?
make eco_synth BUILD=$BUILD THREADS=$THREADS || flow_status=$?
make osb_lp_place BUILD=$BUILD THREADS=$((THREADS / 2)) > build/test-lp-place.log 2>&1 &
lp_job=$!
make osb_1200_place BUILD=$BUILD THREADS=$((THREADS / 2)) || flow_status=$?
wait $lp_job || flow_status=$?
cat build/test-lp-place.log
make osb_lp_1200_place BUILD=$BUILD THREADS=$THREADS || flow_status=$?
[ $flow_status -eq 0 ] || { echo "TEST FAIL: flow through placement"; exit 1; }

# RESET WINDOW
# The four-state run of osb_lp's synthesized netlist at both levels' periods, and its bad case on
# release 1.2's netlist.
make osb_lp_reset_window osb_lp_1200_reset_window BUILD=$BUILD || { echo "TEST FAIL: reset window"; exit 1; }

# EQUIVALENCE OF THE PLACED NETLIST AND EARLY SIGN-OFF
# The four levels side by side, each check in a log of its own.
pids=""
for level in osb osb_1200 osb_lp osb_lp_1200; do
    case $level in
    osb) target=equiv_placed; config=signoff/osb.toml; def=$BUILD/place/place.def; out=build/test-early ;;
    *) target=${level}_equiv_placed; config=signoff/$level.toml; def=$BUILD/$level/place/place.def; out=build/test-early-$level ;;
    esac
    make $target BUILD=$BUILD THREADS=2 > build/test-equiv-$level.log 2>&1 &
    pids="$pids $!:equiv-$level"
    signoff run $config -D build=$BUILD --early $def --out $out > build/test-early-$level.log 2>&1 &
    pids="$pids $!:early-$level"
done
late_status=0
for entry in $pids; do
    pid=${entry%%:*}
    name=${entry#*:}
    if wait $pid; then
        tail -n 1 build/test-$name.log
    else
        cat build/test-$name.log
        echo "TEST FAIL: $name"
        late_status=1
    fi
done

function_status=0
wait $function_job || function_status=1
wait $patched_job || function_status=1
cat build/test-function.log build/test-patched-function.log
[ $function_status -eq 0 ] || { echo "TEST FAIL: function checks"; exit 1; }
[ $late_status -eq 0 ] || exit 1

echo "TEST PASS"
