#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/scan_shift.sh [-o DIR] [-s verilator|icarus] [-j JOBS] [-r SEED] [-F] TOP NETLIST [BLOCK_NETLIST...]" >&2
  exit 2
}

out=""
simulator=verilator
jobs=4
seed=1
flat=0
while getopts "o:s:j:r:Fh" option; do
  case $option in
    o) out=$OPTARG ;;
    s) simulator=$OPTARG ;;
    j) jobs=$OPTARG ;;
    r) seed=$OPTARG ;;
    F) flat=1 ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ $# -ge 2 ] || usage
top=$1
shift
netlists=("$@")
out=${out:-build/scan/$top}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || { echo "scan_shift: no netlist $netlist" >&2; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"
start=$(date +%s)

# CHAIN TRACE
tclsh tb/scan/trace_chains.tcl "$out" "$top" "${netlists[@]}" | tee "$out/trace.log"

# CELL MODELS
# Macros and the clock gate have their own models. Every other cell is built
# from its Liberty function by Yosys, since the kit's Verilog models rely on
# UDP tables and timing-check delayed nets, and exist in RVT only.
models=(rtl/sim/*.sv tb/cells/*.sv)
grep -hoP '^\s*module\s+\K\w+' "${models[@]}" | sort -u > "$out/modelled.txt"
comm -23 <(sort -u "$out/cells.txt") "$out/modelled.txt" > "$out/liberty_cells.txt"

libraries=$FLOW_HOME/platforms/asap7/lib/NLDM
{
  for vt in LVT RVT SLVT; do
    for file in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib \
                SIMPLE_${vt}_SS_nldm_211120.lib.gz; do
      echo "read_liberty -ignore_miss_func $libraries/asap7sc7p5t_$file"
    done
  done
  echo "select -none"
  sed 's/.*/select -add &/' "$out/liberty_cells.txt"
  echo "write_verilog -noattr -selected $out/cells.v"
} > "$out/cells.ys"
yosys -q -l "$out/cells.log" -s "$out/cells.ys" > /dev/null

# The clock gates' Liberty function is a state table, which Yosys leaves
# empty, so a gate left to it would stop the clock.
missing=$(comm -23 "$out/liberty_cells.txt" <(grep -oP '^module \K\w+' "$out/cells.v" | sort -u) || true)
empty_gates=$(grep -oP '^module \KICG\w+' "$out/cells.v" || true)
if [ -n "$missing$empty_gates" ]; then
  echo "scan_shift: no simulation model for: $missing $empty_gates" >&2
  exit 1
fi
while read -r cell; do
  printf 'module %s;\nendmodule\n' "$cell"
done < "$out/physical_cells.txt" > "$out/physical_cells.v"

prepared=$(date +%s)

sources=(tb/scan/scan_shift_tb.sv "$out/scan_dut.sv" "${netlists[@]}" "$out/cells.v"
         "$out/physical_cells.v" "${models[@]}")

# SIMULATION
case $simulator in
  verilator)
    hierarchy=()
    if [ $flat -eq 0 ] && grep -q hier_block "$out/blocks.vlt"; then
      hierarchy=(--hierarchical "$out/blocks.vlt")
    fi
    verilator --binary --timing --threads 1 -j "$jobs" --build-jobs "$jobs" --top-module scan_shift_tb \
      -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --x-initial unique \
      -Mdir "$out/obj" -I"$out" "${hierarchy[@]}" "${sources[@]}" > "$out/build.log" 2>&1 \
      || { tail -40 "$out/build.log"; exit 1; }
    run=("$out/obj/Vscan_shift_tb" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2)
    ;;
  icarus)
    iverilog -g2012 -s scan_shift_tb -I"$out" -o "$out/scan_shift.vvp" "${sources[@]}" > "$out/build.log" 2>&1 \
      || { tail -40 "$out/build.log"; exit 1; }
    run=(vvp -n "$out/scan_shift.vvp" +seed="$seed")
    ;;
  *)
    usage
    ;;
esac
built=$(date +%s)
"${run[@]}" > "$out/run.log" 2>&1 || true
finished=$(date +%s)

grep -E '^(scan_in|scan:|SCAN)' "$out/run.log" || true
echo "scan_shift: $simulator, trace and models $((prepared - start)) s, build $((built - prepared)) s, shift $((finished - built)) s"

# VERDICT
# Every flop must be on a chain, and the bench must end with its pass line.
read -r scan_flops < <(awk '$1 == "scan_flops" {print $2}' "$out/summary.txt")
read -r chained < <(awk '$1 == "chained_flops" {print $2}' "$out/summary.txt")
read -r non_scan < <(awk '$1 == "non_scan_flops" {print $2}' "$out/summary.txt")
status=0
if [ "$chained" -ne "$scan_flops" ] || [ "$non_scan" -ne 0 ]; then
  echo "scan_shift: $chained of $scan_flops scan flops on chains, $non_scan flops without scan"
  status=1
fi
if [ "$(grep -E '^SCAN (PASS|FAIL)' "$out/run.log" | tail -1)" != "SCAN PASS" ]; then
  status=1
fi
if [ $status -eq 0 ]; then
  echo "scan_shift: PASS $top"
else
  echo "scan_shift: FAIL $top"
fi
exit $status
