#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build="${BENCH_BUILD:-$root/build/tb}"
cells=/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
period_ns="${BENCH_PERIOD:-1.0}"
mkdir -p "$build"

# the platform models only the RVT clock gate, which behaves as the LVT cell in the RTL
cat > "$build/clock_gate_cell.sv" <<'CELL'
module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
CELL

# a patched copy of the sources brings its own design description and runs
design="${BENCH_DESIGN:-design.json}"
runs="${BENCH_RUNS:-tb/runs.txt}"

cd "$root"
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") || exit 1
bench=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design") || exit 1

# This build carries the synchronizers' late-change model, which sign-off's
# bench leaves out: its coverage check builds the RTL alone, where the
# model's draws from the bench package do not exist.
defines=+define+MEC_SYNC_JITTER
echo "building the testbench"
if ! verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module mec_tb \
    $defines $rtl "$build/clock_gate_cell.sv" "$cells" $bench \
    -Mdir "$build/obj" -o mec_tb > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi

status=0
total=0
while read -r plusargs; do
  [ -z "$plusargs" ] && continue
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/$name.log"
  start=$(date +%s%N)
  timeout 300 "$build/obj/mec_tb" $plusargs +period_ns=$period_ns > "$log" 2>&1
  code=$?
  finish=$(date +%s%N)
  milliseconds=$(( (finish - start) / 1000000 ))
  total=$(( total + milliseconds ))
  # Verilator's own closing lines start with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' "$log" || [ $code -ne 0 ]; then
    status=1
    [ $code -ne 0 ] && last="$last (exit $code)"
  fi
  printf '%-22s %6d ms  %s\n' "$name" "$milliseconds" "$last"
  grep '^FIGURE' "$log" | sed 's/^/                                 /'
done < "$runs"
printf '%-22s %6d ms\n' "all runs" "$total"
exit $status
