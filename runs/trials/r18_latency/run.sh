#!/bin/bash
# ==================================================================
# run.sh
# Latency measurement on the ten runs and three extra cases
# ==================================================================
# Usage, from the repository: runs/trials/r18_latency/run.sh WORKDIR
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
work=$(mkdir -p "$1" && cd "$1" && pwd)

# Bench copy with the monitors
mkdir -p "$work/tb"
sed 's|^endmodule|`include "latency_monitor.svh"\n\nendmodule|' "$repo/tb/pinedale_csi_tb.sv" > "$work/tb/pinedale_csi_tb.sv"
cp "$here/latency_monitor.svh" "$work/tb/"
files=$(python3 -c "import json,sys; d=json.load(open(sys.argv[1])); print(' '.join(sys.argv[2] + '/' + f for f in d['files']))" "$repo/design.json" "$repo")
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module pinedale_csi_tb -O2 \
  -I"$work/tb" $files "$repo"/views/csi_pll.v "$repo"/views/fakeram_256x128.v "$repo"/views/fakeram7_64x256.v \
  "$repo"/tb/cells/*.v "$work/tb/pinedale_csi_tb.sv" -Mdir "$work/obj" > "$work/build.log" 2>&1

# Cases
python3 "$repo/model/gen_cases.py" --out "$work/tests/cases" > "$work/gen.log"
python3 "$here/latency_cases.py" 540 548 "$work/tests/cases" end13 > /dev/null
python3 "$here/latency_cases.py" drain 1,2,3,4,5,6,7,9,13,273 "$work/tests/cases" > /dev/null
python3 "$here/latency_cases.py" drops 5 "$work/tests/cases" > /dev/null

# Runs
cd "$work"
for test in workload patterns detect backpressure slots config reset_core reset_apb reset_chip random trsrank drain drops; do
  seed=""
  [ "$test" = random ] && seed="+seed=december-traffic"
  ./obj/Vpinedale_csi_tb +test=$test $seed > "run_$test.log" 2>&1 || true
  echo "== $test: $(grep -c 'BENCH PASS' "run_$test.log") pass"
  grep '^LA ' "run_$test.log" | grep -v 'n=0 ' || true
done
