#!/bin/bash
# elaborate the design and run a short bench at every accepted TAPS
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cells=/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
runs=("+test=workload" "+test=adapt" "+test=latency +seed=1" "+test=regs +seed=1")
status=0

for taps in ${TAPS_LIST:-2 3 4}; do
  work="$root/build/taps/$taps"
  rm -rf "$work"
  mkdir -p "$work/rtl" "$work/tb" "$work/tests"

  # a copy of the sources with the package set to this TAPS
  cp "$root"/rtl/*.sv "$work/rtl/"
  cp "$root"/tb/*.sv "$work/tb/"
  sed -i "s/parameter int TAPS = [0-9];/parameter int TAPS = $taps;/" "$work/rtl/mec_pkg.sv"
  sed -i "s/localparam int TAPS = [0-9];/localparam int TAPS = $taps;/" "$work/tb/mec_tb_pkg.sv"
  if ! grep -q "TAPS = $taps;" "$work/rtl/mec_pkg.sv" || ! grep -q "TAPS = $taps;" "$work/tb/mec_tb_pkg.sv"; then
    echo "TAPS $taps: could not set the parameter"
    status=1
    continue
  fi

  python3 "$root/tests/gen_cases.py" --taps "$taps" --out "$work/tests/cases" workload adapt > "$work/cases.log" 2>&1 || {
    echo "TAPS $taps: case generation failed"
    status=1
    continue
  }

  # the platform models only the RVT clock gate
  printf 'module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);\n  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\nendmodule\n' > "$work/clock_gate_cell.sv"

  cd "$work"
  sources=$(python3 -c 'import json; print(" ".join(json.load(open("'"$root"'/design.json"))["files"]))')
  if ! verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module mec_tb \
      $sources "$root/sim/fakeregfile_64x64.sv" clock_gate_cell.sv "$cells" tb/mec_tb_pkg.sv tb/mec_tb.sv \
      -Mdir obj -o mec_tb > build.log 2>&1; then
    echo "TAPS $taps: build failed, see $work/build.log"
    status=1
    cd "$root"
    continue
  fi

  for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    timeout 300 obj/mec_tb $plusargs +period_ns=1.0 > "$name.log" 2>&1
    code=$?
    last=$(grep -v '^- ' "$name.log" | tail -n 1)
    if [ "$last" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' "$name.log" || [ $code -ne 0 ]; then
      status=1
    fi
    printf 'TAPS %s %-18s %s\n' "$taps" "$name" "$last"
  done
  cd "$root"
done

exit $status
