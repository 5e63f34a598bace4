#!/bin/bash
# Equivalence of a layout netlist with the RTL, or with an earlier netlist
set -euo pipefail

# The checker refuses inputs in its working folder and paths through links,
# so it runs in the real folder with its inputs one folder below.
work=$(realpath -m "$EQUIV_DIR")
mkdir -p "$work/in"
cp "$EQUIV_NETLIST" "$work/in/net.v"
rm -rf "$work/in/stages"
hints="['in/stages']"

# Take an earlier netlist as the reference, with the macro list of its proof
# The synthesis stages guide only a proof against the RTL.
if [ -n "${EQUIV_REFERENCE_NETLIST:-}" ]; then
  echo "equiv: reference of $EQUIV_TOP is $EQUIV_REFERENCE_NETLIST"
  cp "$EQUIV_REFERENCE_NETLIST" "$work/in/ref.v"
  cp "$EQUIV_REFERENCE_BOXES" "$work/in/ref.v.boxes"
  hints="[]"
else
cp -r "$EQUIV_STAGES" "$work/in/stages"

# Write the reference from the RTL, without the scan outputs
echo "equiv: reference of $EQUIV_TOP"
ref_options=(--top "$EQUIV_TOP" --threads "$EQUIV_THREADS")
for lib in $EQUIV_LIBS; do
  ref_options+=(--lib "$lib")
done
for dir in $EQUIV_INCLUDES; do
  ref_options+=(-I "$dir")
done
for module in $EQUIV_BLACKBOXES; do
  ref_options+=(--blackbox "$module")
done
for port in $EQUIV_REMOVE_PORTS; do
  ref_options+=(--remove-port "$port")
done
"$SYNTH_EXE" ref "${ref_options[@]}" --findings "$work/in/ref.findings" -o "$work/in/ref.v" $EQUIV_SOURCES
fi

# Write the job
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$EQUIV_TOP'"
  echo "verilog_design2_top: '$EQUIV_TOP'"
  echo "liberty_files: [$(echo $EQUIV_LIBS | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [$(echo $EQUIV_CLOCKS | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
  echo "constants: {$(echo $EQUIV_CONSTANTS | sed 's/ /, /g; s/=/: /g')}"
  echo "hints: $hints"
  echo "threads: $EQUIV_THREADS"
  echo "budget_wall_s: $EQUIV_BUDGET"
  echo "report_json: 'report.json'"
  echo "log_file: 'equiv.log'"
  # Several clocks leave glitches and crossings to the crossing checks
  if [ "$(echo $EQUIV_CLOCKS | wc -w)" -gt 1 ]; then
    echo "control_rule: off"
  # A layout reference counts each spare flip-flop's tied clock as a clock
  # of its own. It never ticks, so no register crosses from it, and the
  # guard against pulses stays on.
  elif grep -q 'spare_c[0-9]*_flop' "$work/in/ref.v"; then
    echo "crossings: best_effort"
  fi
} > "$work/job.yaml"

# Prove; only exit 0 is a pass
echo "equiv: proving the layout netlist of $EQUIV_TOP"
cd "$work"
status=0
"$EQUIV_EXE" --config job.yaml || status=$?
case $status in
  0) echo "equiv: $EQUIV_TOP PASS" ;;
  1) echo "equiv: $EQUIV_TOP FAIL, the netlists differ" ;;
  2) echo "equiv: $EQUIV_TOP FAIL, no answer within the budget" ;;
  *) echo "equiv: $EQUIV_TOP FAIL, the check could not run (exit $status)" ;;
esac
exit $status
