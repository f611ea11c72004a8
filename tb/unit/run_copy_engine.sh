#!/bin/sh
# usage: SIM_VERILATE="build command" run_copy_engine.sh [seed] [chunks]
set -e

if [ -z "${SIM_VERILATE:-}" ]; then
  echo "run_copy_engine.sh: SIM_VERILATE is not set; it must hold the simulator's Verilator-compatible build command" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit-copy}
slice=${SLICE_RTL:-$root/rtl/slice}
seed=${1:-1}
chunks=${2:-40}
mkdir -p "$build"
cd "$build"

# SIM_VERILATE is split into words on purpose
$SIM_VERILATE --binary --timing -j 2 -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
  --top-module lzd_copy_engine_tb -Mdir obj_copy_engine -o lzd_copy_engine_tb \
  "$root"/tb/models/*.v "$root"/rtl/common/*.sv \
  "$slice"/lzd_literal_fifo.sv "$slice"/lzd_history.sv \
  "$slice"/lzd_segment_builder.sv "$slice"/lzd_copy_engine.sv \
  "$root"/tb/unit/lzd_copy_engine_tb.sv > build.log 2>&1 || { cat build.log; exit 1; }

status=0
./obj_copy_engine/lzd_copy_engine_tb +seed="$seed" +chunks="$chunks" > "run_seed$seed.log" 2>&1 || status=$?
cat "run_seed$seed.log"
if [ "$status" -ne 0 ]; then
  echo "run_copy_engine.sh: simulation exited with status $status" >&2
  exit 1
fi
grep -q "^PASS lzd_copy_engine_tb" "run_seed$seed.log"
