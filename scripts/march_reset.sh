#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# March reset test at lbist_hub's ports (tests/march_reset): a failing March
# test, rst_n alone, then every March and interrupt register at its reset
# value, then a second failing test.
#
#   bash scripts/march_reset.sh            passes on "MARCH RESET PASS"
#   bash scripts/march_reset.sh --fault    passes only if the test fails on a
#       copy of the RTL whose March sequencer keeps MARCH_FAIL_ADDR through
#       rst_n (the reset of fail_address in lbist_march.sv removed), with the
#       failure read at MARCH_FAIL_ADDR after rst_n
mode=${1:-}
out=build/march_reset${mode:+_fault}
rm -rf "$out"
mkdir -p "$out"
src=.

if [ "$mode" = "--fault" ]; then
  mkdir -p "$out/src"
  cp -r rtl "$out/src/rtl"
  march="$out/src/rtl/hub/lbist_march.sv"
  # The first "fail_address <= '0;" is the reset branch of the first-failure
  # register; the second is the clear at a start.
  line=$(grep -n "^ *fail_address <= '0;" "$march" | head -n 1 | cut -d: -f1)
  prior=$(sed -n "$((line - 3))p" "$march")
  if [ -z "$line" ] || ! [[ "$prior" =~ if\ \(!rst_n\) ]]; then
    echo "MARCH RESET ERROR: the reset of fail_address was not found in lbist_march.sv"
    exit 1
  fi
  sed -i "${line}s/fail_address <= '0;/;/" "$march"
  echo "fault: lbist_march.sv line $line now reads: $(sed -n "${line}p" "$march")"
  src="$out/src"
elif [ -n "$mode" ]; then
  echo "usage: $0 [--fault]"
  exit 1
fi

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique -j 4 \
  --Mdir "$out/obj" --top-module lbist_hub_march_reset -o march_reset \
  "$src"/rtl/common/*.sv "$src"/rtl/slice/*.sv "$src"/rtl/hub/*.sv "$src"/rtl/sim/*.sv tb/cells/*.sv \
  model/lbist_hub_model_pkg.sv tb/lbist_hub_tb_pkg.sv tb/lbist_hub_tb_axi.sv tb/lbist_hub_tb_tile.sv \
  tests/march_reset/lbist_hub_march_reset.sv > "$out/build.log" 2>&1 || { tail -n 40 "$out/build.log"; exit 1; }
"$out/obj/march_reset" +verilator+seed+1 +verilator+rand+reset+2 +period_ns=0.909 | tee "$out/run.log"

if [ "$mode" = "--fault" ]; then
  grep -q '^MISMATCH after rst_n: MARCH_FAIL_ADDR' "$out/run.log" && grep -q '^MARCH RESET FAIL' "$out/run.log"
else
  grep -q '^MARCH RESET PASS' "$out/run.log"
fi
