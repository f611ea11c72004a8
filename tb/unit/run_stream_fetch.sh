#!/bin/sh
# builds and runs the stream fetch testbench, passing extra arguments to the simulation
set -e

if [ -z "${SIM_VERILATE:-}" ]; then
  echo "run_stream_fetch.sh: SIM_VERILATE is not set; it must hold the simulator's Verilator-compatible build command" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit-fetch}
mkdir -p "$build"

# SIM_VERILATE is split into words on purpose
$SIM_VERILATE --binary --timing -j 2 -Wno-LATCH \
  --timescale 1ns/1ps --assert \
  --top-module lzd_stream_fetch_tb --Mdir "$build/obj" -o lzd_stream_fetch_tb \
  "$root"/tb/models/*.v \
  "$root"/rtl/common/lzd_pkg.sv \
  $(ls "$root"/rtl/common/*.sv | grep -v '/lzd_pkg.sv$') \
  "$root"/rtl/slice/lzd_bit_reader.sv \
  "$root"/rtl/slice/lzd_fetch_requester.sv \
  "$root"/rtl/slice/lzd_stream_fetch.sv \
  "$root"/tb/unit/lzd_stream_fetch_tb.sv > "$build/verilate.log" 2>&1 \
  || { cat "$build/verilate.log"; exit 1; }

"$build/obj/lzd_stream_fetch_tb" +seed=${SEED:-1} "$@"
