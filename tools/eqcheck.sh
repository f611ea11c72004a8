#!/bin/bash
# eqcheck of a placed netlist against the RTL: tools/eqcheck.sh LEVEL ODB FOLDER
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the
# real folder with every input copied one folder below.
set -euo pipefail

level=$1
odb=$2
mkdir -p "$3"
work=$(realpath "$3")
rm -rf "$work/in" "$work/pass" "$work/job.yaml"
mkdir -p "$work/in"

# the placed netlist, without the scan outputs that the RTL ties low
ODB=$odb NETLIST=$work/in/net.v REMOVE_PORTS="scan_out*" \
  $PNR tools/export_netlist.tcl > "$work/export.log" 2>&1 || { tail -n 20 "$work/export.log"; exit 1; }

# the reference, without the same outputs
libs=()
for lib in $CELL_LIBS $MACRO_LIBS; do
  libs+=(--lib "$lib")
done
$SYNTH ref --top "$level" "${libs[@]}" --remove-port scan_out --findings "$work/in/ref.found" \
  -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1 || { tail -n 20 "$work/ref.log"; exit 1; }

cp -r "$STAGES" "$work/in/stages"

# The reference writes x where the RTL leaves a value open (a read past the end of an
# array) and synthesis picks one there, so its x is a don't care, but only when the
# findings name such places.
[ -f "$work/in/ref.found" ] || { echo "equivalence of $level: no findings of the reference"; exit 1; }
open_values=$(grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.found" || true)
if [ -n "$open_values" ]; then
  golden_x=dont_care
  echo "reference leaves values open, golden_x: dont_care at:"
  sed 's/^/  /' <<< "$open_values"
else
  golden_x=free
fi
if grep -qE '^(stop|z) ' "$work/in/ref.found"; then
  grep -E '^(stop|z) ' "$work/in/ref.found"
  echo "equivalence of $level: the findings of the reference name a stop or z"
  exit 1
fi

clock_list=$(printf "'%s', " $CLOCKS)
lib_list=$(printf "'%s', " $CELL_LIBS $MACRO_LIBS)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${clock_list%, }]
constants: {scan_en: 0}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $THREADS
budget_wall_s: $EQUIV_BUDGET_S
EOF
if [ "$(wc -w <<< "$CLOCKS")" -gt 1 ]; then
  # glitches and crossings are then left to the crossing check
  echo "control_rule: off" >> "$work/job.yaml"
fi

# only exit 0 is a proof
cd "$work"
status=0
$EQUIV --config job.yaml > run.log 2>&1 || status=$?
tail -n 15 run.log
if [ $status -ne 0 ]; then
  echo "equivalence of $level: not proved (exit $status)"
  exit 1
fi
touch pass
