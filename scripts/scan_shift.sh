#!/usr/bin/env bash
# Usage: scripts/scan_shift.sh [NETLIST] [CHAIN_REPORT]
set -euo pipefail

netlist=${1:-build/dne_tile/6_final.v}
chains=${2:-build/dne_tile/reports/scan_chains.txt}
work=${SCAN_SHIFT_DIR:-build/dne_tile/scan_shift}
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
export TMPDIR=/tmp

for file in "$netlist" "$chains"; do
    if [[ ! -s $file ]]; then
        echo "scan shift: FAIL, $file is missing" >&2
        exit 1
    fi
done
rm -rf "$work"
mkdir -p "$work"

# cell models from the kit's Liberty
reads=""
for vt in LVT RVT SLVT; do
    for file in "$libs"/asap7sc7p5t_{AO,OA,SIMPLE}_${vt}_TT_nldm_211120.lib.gz \
                "$libs"/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz \
                "$libs"/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib; do
        reads+="read_liberty -ignore_miss_func $file; "
    done
done
yosys -q -p "${reads} write_verilog -noattr $work/cells.v"

# read_liberty leaves out the clock gates, whose latch is written here
for cell in $(grep -oE '\bICGx[0-9p]+_ASAP7_75t_(L|R|SL)\b' "$netlist" | sort -u); do
    cat >> "$work/cells.v" <<CELL
module $cell (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
CELL
done

# chain lengths as stitched, which must cover every scan flop of the netlist
lengths=$(awk '/^chain/ {printf "+length%d=%d ", $2, $3}' "$chains")
stitched=$(awk '/^chain/ {sum += $3} END {print sum + 0}' "$chains")
flops=$(grep -cE '^\s*SDFH' "$netlist" || true)
if [[ $stitched -ne $flops || $flops -eq 0 ]]; then
    echo "scan shift: FAIL, $stitched flops on chains and $flops scan flops in $netlist" >&2
    exit 1
fi

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb \
    -Mdir "$work/obj" -o scan_shift_tb "$work/cells.v" "$netlist" scripts/scan_shift_tb.sv > "$work/build.log" 2>&1 \
    || { tail -n 20 "$work/build.log" >&2; echo "scan shift: FAIL, the bench did not build" >&2; exit 1; }
"$work/obj/scan_shift_tb" $lengths
