#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

case_path=tests/cases/reset_min
work=build/checks/four_state
limit=1800

fail() {
    echo "four-state: FAIL, $*" >&2
    exit 1
}

for tool in iverilog vvp timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for file in "$case_path.stim" "$case_path.exp" tb/cells/ICGx2_ASAP7_75t_L.sv models/fakeram7_256x256.sv; do
    [[ -s $file ]] || fail "$file is missing"
done
rm -rf "$work"
mkdir -p "$work"

for stages in 1 2; do
    iverilog -g2012 -P dne_four_state_tb.SPINE_STAGES=$stages -o "$work/stages$stages.vvp" \
        tb/probe/dne_four_state_tb.sv rtl/*.sv models/fakeram7_256x256.sv tb/cells/ICGx2_ASAP7_75t_L.sv \
        > "$work/stages$stages.build.log" 2>&1 \
        || fail "the bench did not build with SPINE_STAGES=$stages, see $work/stages$stages.build.log"
done

# Icarus takes about 30 ms a cycle on the top, so both settings run side by side.
for stages in 1 2; do
    (
        start=$SECONDS
        timeout $limit vvp -n "$work/stages$stages.vvp" +case=$case_path > "$work/stages$stages.log" 2>&1
        echo "$? $((SECONDS - start))" > "$work/stages$stages.status"
    ) &
done
wait

failed=0
for stages in 1 2; do
    log=$work/stages$stages.log
    read -r status seconds < "$work/stages$stages.status"
    summary=$(grep '^edges ' "$log")
    errors=$(awk '/^errors / {print $2}' "$log")
    results=$(awk '/^after the last reset/ {print $5}' "$log")
    echo "SPINE_STAGES=$stages, $seconds s: ${summary:-no summary}"
    grep '^after the last reset' "$log"

    if [[ $status -eq 124 ]]; then
        echo "four-state: FAIL, the run passed $limit s with SPINE_STAGES=$stages" >&2
        failed=1
    elif [[ $status -ne 0 || -z $summary || -z $errors ]]; then
        echo "four-state: FAIL, the run did not finish with SPINE_STAGES=$stages, see $log" >&2
        failed=1
    elif [[ $errors -ne 0 ]]; then
        grep '^edge ' "$log" >&2
        echo "four-state: FAIL, $errors errors with SPINE_STAGES=$stages" >&2
        failed=1
    elif [[ ${results:-0} -eq 0 ]]; then
        echo "four-state: FAIL, no result beat left with SPINE_STAGES=$stages" >&2
        failed=1
    fi
done

[[ $failed -eq 0 ]] || exit 1
echo "four-state: PASS, no control output unknown after reset"
