#!/bin/bash
# One bench run on a netlist built by make gate-sim, from a random start:
#   tools/gate_run.sh DIR LEVEL N PERIOD_NS PLUSARGS...
# Verilator fills every register and memory at random (seed N). The run passes
# when the bench exits 0 with BENCH PASS as its last line.
dir=$1; level=$2; n=$3; period=$4; shift 4
name=$(echo "$level $*" | tr -d '+' | tr ' =' ',_' )
log=$dir/$name.log
"$dir/bench" "$@" +period_ns="$period" +verilator+rand+reset+2 +verilator+seed+"$n" +verilator+quiet \
    < /dev/null > "$log" 2>&1
status=$?
last=$(tail -n 1 "$log")
if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    echo "pass $level $* (seed $n): $(grep -h '^FIGURE cycles' "$log")"
else
    echo "FAIL $level $* (seed $n): exit $status, $last ($log)"
fi
