#!/bin/bash
# One run of the sweep of configurations that are not valid, in the simulator:
#   tools/sweep_run.sh DIR NAME TAPS KIND
# It passes when no assertion of the RTL fires, the run reaches its end with a
# BENCH line and no watchdog, and, where the expectation means something
# (renditions disabled), the run ends in BENCH PASS.
dir=$1; name=$2; taps=$3; kind=$4
top=jimma_scl_tb
log=$dir/$name.log
poppy sim -f tb/bench.f +define+JIMMA_SCL_H_TAPS="$taps" --top "$top" +test="$name" +cases="$dir" +period_ns=1.111 \
    < /dev/null > "$log" 2>&1
status=$?
rtl=$(grep -c "Scope: $top\.dut\." "$log")
bench=$(grep -h "^BENCH " "$log" | tail -n 1 | cut -c1-60)
verdict=ok
[ "$rtl" -eq 0 ] || verdict=FAIL
[ -n "$bench" ] || verdict=FAIL
grep -q "watchdog" "$log" && verdict=FAIL
if [ "$kind" = disabled ] && [ "$bench" != "BENCH PASS" ]; then
    verdict=FAIL
fi
echo "$verdict $name taps $taps $kind: exit $status, $rtl RTL assertion errors, ${bench:-no BENCH line}"
