#!/bin/bash
# =============================================================================
# idle_power.sh
# Idle against sustained standard-cell power from gate-level activity
# =============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

# any exit before the verdict is a failure
trap 'status=$?; [ $status -eq 0 ] || echo "IDLE POWER FAIL"; exit $status' EXIT

# a placed or routed database, and an optional SPEF of it
odb=${1:-build/flow/6_final.odb}
spef=${2:-}
# IDLE_LIMIT_PCT replaces the limit only to show the check failing.
limit_pct=${IDLE_LIMIT_PCT:-15}
out=build/own_checks/idle_power
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

for file in "$odb" ${spef:+"$spef"} "$liberty" tb/ofdm_evm_tb.sv tests/cases/workload/stim.hex; do
  if [ ! -f "$file" ]; then
    echo "missing input: $file"
    exit 1
  fi
done
rm -rf "$out"
mkdir -p "$out"

# ------------------------------------------------------------------ netlist and parasitics
POWER_ODB=$odb POWER_SPEF=$spef POWER_OUTPUT=$out timeout 1800 openroad -exit -no_init -threads 4 \
  tests/idle_power_prepare.tcl > "$out/prepare.log" 2>&1
grep "^PARASITICS" "$out/prepare.log"
spef=${spef:-$out/parasitics.spef}
if [ ! -f "$out/netlist.v" ] || [ ! -f "$spef" ]; then
  tail -5 "$out/prepare.log"
  echo "no netlist or parasitics from $odb"
  exit 1
fi

# ------------------------------------------------------------------ gate-level bench
yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v"

# Cell ports are traced, since the activity is read pin by pin; Verilator
# leaves names that begin with an underscore out unless told.
if ! timeout 1800 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL --x-initial unique --x-assign unique --trace-vcd --trace-depth 3 --trace-underscore \
    --top-module idle_power_tb --Mdir "$out/obj" -o bench -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$out/cells.v" tests/sg13g2_slgcp_1.sv "$out/netlist.v" tb/ofdm_evm_tb.sv tests/idle_power_tb.sv \
    > "$out/build.log" 2>&1; then
  grep "%Error" "$out/build.log" | head -10
  echo "the gate-level bench does not build"
  exit 1
fi

# ------------------------------------------------------------------ workload run
bench="$out/obj/bench +verilator+seed+1 +test=workload +period_ns=8.333"
timeout 1200 $bench > "$out/run.log" 2>&1 || true
if [ "$(grep -E "^BENCH (PASS|FAIL)" "$out/run.log" | tail -1)" != "BENCH PASS" ]; then
  grep -E "^(ERROR|BENCH)" "$out/run.log" | head -10
  echo "the workload fails on the netlist"
  exit 1
fi

figure() {
  awk -v name="$1" '$1 == "FIGURE" && $2 == name {value = $3} END {if (value == "") exit 1; print value}' "$out/run.log"
}
workload_start=$(figure workload_start_ns)
workload_end=$(figure workload_end_ns)
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)
echo "windows: sustained $workload_start to $workload_end ns, idle $idle_start to $idle_end ns"

# ------------------------------------------------------------------ activity
# The same seed repeats the run exactly, so each window is dumped in a run of
# its own. OpenSTA finds cells by their escaped names, so the brackets in
# scope names get the escape that the simulator drops.
for window in sustained idle; do
  if [ $window = sustained ]; then
    from=$workload_start
    to=$workload_end
  else
    from=$idle_start
    to=$idle_end
  fi
  timeout 1200 $bench +dump_from_ns=$from +dump_to_ns=$to +dump_file=$out/$window.raw.vcd \
    > "$out/dump_$window.log" 2>&1 || true
  if ! grep -q "^DUMP" "$out/dump_$window.log"; then
    tail -5 "$out/dump_$window.log"
    echo "no activity dump for the $window window"
    exit 1
  fi
  # OpenSTA's read_vcd stopped (stoll) on the release 1.2 netlist's dumps,
  # on the real variables (time_a, time_b) of the SRAM models' behavioural
  # cores; the bench's 84-bit source_beat is wider than the 64 bits it reads
  # a vector into. Neither is a pin of the block, whose pins alone are
  # annotated, so real variables and vectors wider than 64 bits are left
  # out, declarations and values, and listed.
  touch "$out/wide_$window.txt"
  sed -e '/^ *\$scope module/{s/\[/\\[/g;s/\]/\\]/g}' "$out/$window.raw.vcd" | awk -v list="$out/wide_$window.txt" -v definitions=1 '
    definitions && $1 == "$var" && ($2 == "real" || $3 + 0 > 64) { wide[$4] = 1; print $5, $2, $3 > list; next }
    $1 == "$enddefinitions" { definitions = 0 }
    !definitions && /^[br]/ && ($2 in wide) { next }
    { print }' > "$out/$window.vcd"
  echo "$window window: $(wc -l < "$out/wide_$window.txt") real variables and vectors wider than 64 bits left out"
  rm "$out/$window.raw.vcd"
done

# ------------------------------------------------------------------ power
for window in sustained idle; do
  POWER_ODB=$odb POWER_SPEF=$spef POWER_VCD=$out/$window.vcd POWER_WINDOW=$window \
    timeout 1800 openroad -exit -no_init -threads 4 tests/idle_power_report.tcl > "$out/power_$window.log" 2>&1 || true
done

# ------------------------------------------------------------------ verdict
# Every figure must be read, and at least 95% of the pins annotated.
read_power() {
  awk -v window="$1" '$1 == "POWER" && $2 == window {
    for (i = 3; i < NF; i += 2) value[$i] = $(i + 1)
    total = value["annotated"] + value["unannotated"]
    if (total == 0 || value["annotated"] < 0.95 * total) exit 1
    printf "%s %s %s %s %s %s %.1f\n", value["cells_mw"], value["macros_mw"], value["clock_tree_mw"],
      value["clock_gates_mw"], value["registers_mw"], value["logic_mw"], 100.0 * value["annotated"] / total
  }' "$out/power_$1.log"
}
for window in sustained idle; do
  line=$(read_power $window || true)
  if [ -z "$line" ]; then
    grep -E "^(POWER|Error|\[ERROR)" "$out/power_$window.log" | head -5
    echo "no power figures for the $window window"
    exit 1
  fi
  read -r cells macros tree gates registers logic annotated <<< "$line"
  echo "$window: standard cells $cells mW (clock tree $tree, clock gates $gates, registers $registers," \
       "logic $logic), SRAM macros $macros mW, $annotated% of pins annotated"
  declare "cells_$window=$cells"
done

ratio=$(awk -v idle="$cells_idle" -v sustained="$cells_sustained" \
  'BEGIN {if (sustained <= 0 || idle <= 0) exit 1; printf "%.2f", 100.0 * idle / sustained}') || {
  echo "standard-cell power of a window is not positive"
  exit 1
}
echo "idle to sustained standard-cell power: $ratio% (limit $limit_pct%)"
if awk -v ratio="$ratio" -v limit=$limit_pct 'BEGIN {exit !(ratio > limit)}'; then
  exit 1
fi
echo "IDLE POWER PASS"
