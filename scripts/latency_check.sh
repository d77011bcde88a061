#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

bound=22
case_path=tests/cases/workload
work=build/checks/latency
limit=600

fail() {
    echo "latency: FAIL, $*" >&2
    exit 1
}

for tool in verilator timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for file in "$case_path.stim" "$case_path.exp" tb/cells/ICGx2_ASAP7_75t_L.sv models/fakeram7_256x256.sv; do
    [[ -s $file ]] || fail "$file is missing"
done
rm -rf "$work"
mkdir -p "$work"

failed=0
for stages in 1 2; do
    build=$work/stages$stages
    log=$build.log

    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 \
        --top-module dne_latency_probe -GSPINE_STAGES=$stages -Mdir "$build" -o probe \
        tb/probe/dne_latency_probe.sv rtl/*.sv models/fakeram7_256x256.sv tb/cells/ICGx2_ASAP7_75t_L.sv \
        > "$build.build.log" 2>&1 || fail "the probe did not build with SPINE_STAGES=$stages, see $build.build.log"

    timeout $limit "$build/probe" +case=$case_path > "$log" 2>&1
    status=$?
    [[ $status -eq 124 ]] && fail "the probe ran past $limit s with SPINE_STAGES=$stages"
    [[ $status -ne 0 ]] && fail "the probe exited with $status with SPINE_STAGES=$stages, see $log"

    figures=$(grep '^latency beat0' "$log")
    segments=$(awk '/layer-three segments/ {print $4}' "$log")
    errors=$(awk '/^probe errors/ {print $3}' "$log")
    worst=$(awk '/^latency beat0/ {print $NF}' "$log")
    echo "SPINE_STAGES=$stages $figures ($segments segments)"
    grep '^latency per tile' "$log"

    if [[ -z $figures || -z $errors || $errors -ne 0 ]]; then
        grep '^probe error' "$log" >&2
        echo "latency: FAIL, the probe did not measure every voxel with SPINE_STAGES=$stages, see $log" >&2
        failed=1
    elif [[ ${segments:-0} -eq 0 || $worst -lt 0 ]]; then
        echo "latency: FAIL, no layer-three segment was seen with SPINE_STAGES=$stages" >&2
        failed=1
    elif [[ $worst -gt $bound ]]; then
        echo "latency: FAIL, $worst cycles with SPINE_STAGES=$stages, over the bound of $bound" >&2
        failed=1
    fi
done

[[ $failed -eq 0 ]] || exit 1
echo "latency: PASS, at most $bound cycles"
