#!/bin/sh
# builds the slice testbench and runs every case with a fast and with a random fetch responder and consumer
set -e

if [ -z "${SIM_VERILATE:-}" ]; then
  echo "run_slice.sh: SIM_VERILATE is not set; it must hold the simulator's Verilator-compatible build command" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${LZD_BUILD:-$root/build}/unit-slice
mkdir -p "$out"
cd "$root"

# SIM_VERILATE is split into words on purpose
$SIM_VERILATE --binary --timing -j 2 --timescale 1ps/1ps -Wno-LATCH \
  --top-module lzd_slice_tb -Mdir "$out/obj" -o lzd_slice_tb \
  +incdir+tests/cases \
  tb/models/*.v rtl/common/*.sv rtl/slice/*.sv tb/unit/lzd_slice_tb.sv > "$out/build.log" 2>&1 || {
  tail -40 "$out/build.log"
  exit 1
}

# the two runs go side by side, one thread each
"$out/obj/lzd_slice_tb" +cases=tests/cases +fast > "$out/fast.log" 2>&1 &
"$out/obj/lzd_slice_tb" +cases=tests/cases +seed="${SEED:-1}" > "$out/random.log" 2>&1 &
wait

status=0
for mode in fast random; do
  cat "$out/$mode.log"
  grep -q "^RESULT PASS" "$out/$mode.log" || status=1
done
exit $status
