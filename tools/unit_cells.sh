#!/bin/bash
# Cell count of each unit and of the partition by lane count
set -euo pipefail

out=${UNIT_CELLS_DIR:-build/cells}
mkdir -p "$out"

# Clock every unit at the core period
sdc="$out/unit.sdc"
cat > "$sdc" <<'SDC'
foreach name {clk clk_core lane_clk hclk tck} {
  if {[llength [get_ports -quiet $name]] > 0} {
    create_clock -name $name -period 8.0 [get_ports $name]
  }
}
SDC

# Synthesize one module with the level's libraries and settings
run_unit() {
  local name=$1 top=$2 sources=$3 parameters=$4
  echo "cells: synthesizing $name ($top $parameters)"
  SYNTH_TOP=$top SYNTH_NETLIST="$out/$name.v" SYNTH_REPORTS="$out/$name" \
  SYNTH_SOURCES="$sources" SYNTH_INCLUDES="rtl/meas rtl/top" SYNTH_BLACKBOXES="cta_meas" \
  SYNTH_SDC="$sdc" SYNTH_SDC_DIRS="" SYNTH_LIBS="$SYNTH_LIBS" SYNTH_TECH_LEF="$SYNTH_TECH_LEF" \
  SYNTH_DONT_USE="$SYNTH_DONT_USE" SYNTH_CLOCK_GATE="$SYNTH_CLOCK_GATE" SYNTH_THREADS="$TOOL_THREADS" \
  SYNTH_PARAMETERS="$parameters" \
    $SYNTH_EXE tools/synth.tcl > "$out/$name.log" 2>&1 || { echo "cells: $name failed, see $out/$name.log"; exit 1; }
  local cells registers
  cells=$(awk '$1 == "cells" {print $2}' "$out/$name/synth_results.txt")
  registers=$(awk '$1 == "registers" {print $2}' "$out/$name/synth_results.txt")
  if [ -z "$cells" ] || [ -z "$registers" ]; then
    echo "cells: no count in $out/$name/synth_results.txt"
    exit 1
  fi
  printf '%s\t%s\t%s\t%s\n' "$name" "$top" "$cells" "$registers" >> "$out/cells.tsv"
}

meas=$(ls rtl/meas/*.sv)
top=$(ls rtl/top/*.sv)
: > "$out/cells.tsv"
for unit in meas_capture meas_window meas_replica meas_sched meas_search meas_peak meas_tracker meas_regs meas_mbist; do
  run_unit "$unit" "$unit" "$meas" ""
done
for unit in cta_ahb cta_bridge cta_regs cta_results cta_timebase cta_power cta_iso cta_tap cta_mbist; do
  run_unit "$unit" "$unit" "$top rtl/meas/cta_meas.sv" ""
done
for lanes in 24 16 12; do
  run_unit "cta_meas_lanes$lanes" cta_meas "$meas" "LANES=$lanes"
done
run_unit cta_top cta_top "$top rtl/meas/cta_meas.sv" ""
echo "cells: table in $out/cells.tsv"
