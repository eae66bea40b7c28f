#!/bin/bash
# One of the project's own mutants: the RTL with mutant N, the locked bench
# built on it in Verilator (tb/bench.f with the mutant's RTL), and the 900 MHz runs of design.json until one fails.
#   tools/mutant_run.sh LIST DIR N
# Prints "killed", "survived" or "unbuilt" (the mutant does not build, and is
# not counted) with the run that caught it. A build that reports one of the
# design's elaboration-time checks ($error or $fatal) counts as killed.
list=$1; dir=$2/m$3; n=$3
rm -rf "$dir"; mkdir -p "$dir"
described=$(python3 tests/mutants/mutants.py apply "$list" "$n" "$dir") || { echo "FAIL $n: $described"; exit 1; }
kind=$(echo "$described" | sed -n 's/^mutant [0-9]* (\([a-z]*\)).*/\1/p')
sed "s#^rtl/#$dir/rtl/#" tb/bench.f > "$dir/bench.f"
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
verilator --binary --timing -O1 -j 2 --top-module "$top" --Mdir "$dir/obj" -o bench -Wno-fatal -Wno-lint \
    -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
    -f "$dir/bench.f" > "$dir/build.log" 2>&1
built=$?

# -Wno-fatal leaves an elaboration-time $error or $fatal as a warning, and the
# build goes on
check=$(grep -m 1 -E '^%(Warning|Error)-USER(ERROR|FATAL):' "$dir/build.log")
if [ -n "$check" ]; then
    echo "killed $n $kind by the elaboration check (${check%%:*}): ${described#mutant * }"
    rm -rf "$dir/obj"
    exit 0
fi

if [ $built -ne 0 ]; then
    echo "unbuilt $n $kind: $described"
    rm -rf "$dir/obj/"*.cpp "$dir/obj/"*.o
    exit 0
fi
verdict=survived; caught=""
while read -r plusargs; do
    name=$(echo "$plusargs" | tr -d '+' | tr ' =' ',_')
    timeout 600 "$dir/obj/bench" $plusargs +period_ns=1.111 +verilator+quiet < /dev/null > "$dir/$name.log" 2>&1
    status=$?
    if [ $status -ne 0 ] || [ "$(tail -n 1 "$dir/$name.log")" != "BENCH PASS" ]; then
        verdict=killed; caught="$plusargs (exit $status)"; break
    fi
done < <(python3 -c 'import json; [print(r) for r in json.load(open("design.json"))["bench"]["plusargs"]]')
rm -rf "$dir/obj"
echo "$verdict $n $kind${caught:+ by $caught}: ${described#mutant * }"
