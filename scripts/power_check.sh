#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
results=build/flow/results/asap7/ide_tx/base
odb=$(realpath -ms "${1:-${ODB:-$results/6_final.odb}}")
spef=${2:-${SPEF:-$results/6_final.spef}}
[ "$spef" = global_routing ] || spef=$(realpath -ms "$spef")
build=${POWER_BUILD:-build/power}

fail() {
  echo "FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}

# tools and inputs
for tool in openroad yosys verilator make sha256sum timeout; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done
[ -f "$odb" ] || fail "missing database $odb"
if [ "$spef" = global_routing ]; then
  echo "parasitics estimated from global routing, not extracted"
else
  [ -f "$spef" ] || fail "missing parasitics $spef"
fi
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
libraries=""
for name in AO_RVT_TT_nldm_211120.lib.gz INVBUF_RVT_TT_nldm_220122.lib.gz OA_RVT_TT_nldm_211120.lib.gz \
    SEQ_RVT_TT_nldm_220123.lib SIMPLE_RVT_TT_nldm_211120.lib.gz; do
  file=$platform/lib/NLDM/asap7sc7p5t_$name
  [ -f "$file" ] || fail "missing ASAP7 Liberty $file"
  libraries="$libraries $file"
done
[ -f scripts/power_icg.v ] || fail "missing clock gate model scripts/power_icg.v"
macros=$(ls rtl/macros/*.sv 2>/dev/null)
[ -n "$macros" ] || fail "missing macro models rtl/macros/*.sv"
mkdir -p "$build"
rm -f "$build"/*.vcd "$build/netlist.v" "$build/sim_netlist.v" "$build/summary.txt"

# cell models
# Verilator turns the UDP flops of the kit's Verilog models into blocking
# updates, so a flop can take the new value of another flop on the same clock
# edge. The models are therefore made from the Liberty functions, with every
# flop a nonblocking posedge process. Yosys leaves out the clock gates, which
# scripts/power_icg.v adds.
mkdir -p "$build/cells"
rm -f "$build/cells/liberty.v" "$build/cells/cells.v"
timeout 600 yosys -q -l "$build/cells/yosys.log" \
  -p "read_liberty -ignore_miss_func $libraries; opt_merge; opt_clean; write_verilog -noattr $build/cells/liberty.v" \
  >/dev/null 2>&1 || fail "cell models from Liberty, see $build/cells/yosys.log"
[ -s "$build/cells/liberty.v" ] || fail "no cell models written, see $build/cells/yosys.log"

# Power is annotated on the cell pins only, so the nets inside a cell are left
# out of the VCD.
sed 's#^  \(wire\|reg\) \(_[0-9]*_\);$#  /*verilator tracing_off*/ \1 \2; /*verilator tracing_on*/#' \
  "$build/cells/liberty.v" >"$build/cells/cells.v"
models="$build/cells/cells.v scripts/power_icg.v"

# netlist without the cells that have only supply pins
cat >"$build/netlist.tcl" <<'EOF'
read_db $::env(POWER_ODB)
set removed {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend removed [$master getName]
    }
  }
}
write_verilog -remove_cells $removed $::env(POWER_NETLIST)
EOF
POWER_ODB=$odb POWER_NETLIST=$build/netlist.v timeout 600 openroad -exit -no_splash "$build/netlist.tcl" \
  >"$build/netlist.log" 2>&1 || fail "netlist from $odb, see $build/netlist.log"
[ -s "$build/netlist.v" ] || fail "no netlist written, see $build/netlist.log"

# Only the RVT cells are modelled. LVT and SLVT cells have the same function,
# so the simulation copy of the netlist names the RVT cell instead.
sed 's/_ASAP7_75t_\(L\|SL\) /_ASAP7_75t_R /' "$build/netlist.v" >"$build/sim_netlist.v"

# testbench top that dumps the window
cat >"$build/power_top.sv" <<'EOF'
`timescale 1ns/1ps
module power_top;
  ide_tx_tb tb ();

  string file;
  real start_ns;
  real end_ns;

  initial begin
    if ($value$plusargs("vcd=%s", file) && $value$plusargs("start_ns=%f", start_ns)
        && $value$plusargs("end_ns=%f", end_ns)) begin
      $dumpfile(file);
      #(start_ns);
      $dumpvars(0, tb.dut);
      #(end_ns - start_ns);
      $dumpflush;
      $finish;
    end
  end
endmodule
EOF

# The bench's real variables stop the VCD reader of OpenSTA, so only the
# netlist is traced. Verilator leaves out names that begin with an underscore,
# which many instances have, unless --trace-underscore is given.
cat >"$build/trace.vlt" <<'EOF'
`verilator_config
tracing_off -scope "power_top*"
tracing_on -scope "power_top.tb.dut*"
EOF

# simulator, rebuilt only when its sources change
# The resets are low from time 0, which Verilator does not count as an edge, so
# the asynchronous flops would stay unreset. --x-initial-edge gives them the
# edge that an event-driven simulator sees. Verilator is run without its DFG
# optimisation and exits before the C++ is compiled, which keeps each step of
# the build within 3 GB.
jobs=${POWER_JOBS:-2}
sum=$(cat "$build/sim_netlist.v" "$build/power_top.sv" "$build/trace.vlt" tb/ide_tx_tb.sv $macros $models | sha256sum)
if [ ! -x "$build/obj/power_sim" ] || [ "$sum" != "$(cat "$build/obj/sources.sum" 2>/dev/null)" ]; then
  rm -rf "$build/obj"
  verilator --main --exe --timing --trace --trace-underscore --x-initial-edge -fno-dfg -Wno-fatal -Wno-lint -Wno-style \
    --top-module power_top "$build/trace.vlt" "$build/sim_netlist.v" $models $macros tb/ide_tx_tb.sv \
    "$build/power_top.sv" -Mdir "$build/obj" -o power_sim -j "$jobs" \
    >"$build/verilator.log" 2>&1 || fail "verilator build, see $build/verilator.log"
  make -C "$build/obj" -f Vpower_top.mk -j "$jobs" >>"$build/verilator.log" 2>&1 \
    || fail "simulator compile, see $build/verilator.log"
  [ -x "$build/obj/power_sim" ] || fail "no simulator built, see $build/verilator.log"
  echo "$sum" >"$build/obj/sources.sum"
fi

# gate-level runs
# The first run passes the bench and gives the window, the second dumps it.
for test in idle workload; do
  log=$build/$test.log
  timeout 1200 "$build/obj/power_sim" +test=$test +period_ns=1.0 >"$log" 2>&1 || fail "$test run, see $log"
  [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)" = "BENCH PASS" ] || fail "$test run, see $log"
  start=$(sed -n "s/^FIGURE ${test}_start_ns \([0-9.]*\)$/\1/p" "$log")
  end=$(sed -n "s/^FIGURE ${test}_end_ns \([0-9.]*\)$/\1/p" "$log")
  [ -n "$start" ] || fail "no FIGURE ${test}_start_ns in $log"
  [ -n "$end" ] || fail "no FIGURE ${test}_end_ns in $log"
  awk -v start="$start" -v end="$end" 'BEGIN { exit !(end > start) }' || fail "empty $test window $start to $end ns"

  vcd=$build/$test.vcd
  timeout 1200 "$build/obj/power_sim" +test=$test +period_ns=1.0 +vcd="$vcd" +start_ns="$start" +end_ns="$end" \
    >"$build/${test}_dump.log" 2>&1 || fail "$test dump, see $build/${test}_dump.log"
  first=$(grep -m 1 '^#' "$vcd")
  last=$(grep '^#' "$vcd" | tail -n 1)
  expected=$(awk -v start="$start" -v end="$end" 'BEGIN { printf "#%d #%d", start * 1000, end * 1000 }')
  [ "$first $last" = "$expected" ] || fail "$vcd spans $first to $last, not the window $expected ps"
  echo "$test window $start to $end ns"
done

# throughput of the gate-level workload run, for the exit criteria
busy=$(sed -n 's/^FIGURE tx_busy_pct \([0-9.]*\)$/\1/p' "$build/workload.log")
[ -n "$busy" ] || fail "no FIGURE tx_busy_pct in $build/workload.log"
echo "gate-level workload tx_busy_pct $busy"

# power of each window
for test in idle workload; do
  POWER_PLATFORM=$platform POWER_ODB=$odb POWER_SPEF=$spef POWER_WINDOW=$test POWER_VCD=$build/$test.vcd \
    POWER_SCOPE=power_top/tb/dut timeout 1800 openroad -exit -no_splash scripts/power.tcl \
    >"$build/power_$test.log" 2>&1 || fail "power of $test, see $build/power_$test.log"
  grep -q "^power $test " "$build/power_$test.log" || fail "no power figure in $build/power_$test.log"
  grep -q "^hold_power $test " "$build/power_$test.log" || fail "no hold buffer power in $build/power_$test.log"
  grep -h "^hold_power $test \|^power $test " "$build/power_$test.log"
done

# judgement
limit=15
least_annotated=98
awk -v limit="$limit" -v least="$least_annotated" '
  /^power / {
    for (i = 3; i < NF; i += 2)
      value[$2, $i] = $(i + 1)
  }
  END {
    printf "%-10s %6s %10s %10s %10s %10s %11s\n", "window", "macros", "total mW", "macros mW", "cells mW", "activity", "parasitics"
    failed = 0
    split("idle workload", windows, " ")
    for (k = 1; k <= 2; k++) {
      w = windows[k]
      printf "%-10s %6d %10.3f %10.3f %10.3f %9.2f%% %10.2f%%\n", w, value[w, "macros"], value[w, "total_mw"],
        value[w, "macro_mw"], value[w, "standard_mw"], value[w, "annotated_pct"], value[w, "parasitics_pct"]
      if (value[w, "annotated_pct"] < least) {
        printf "FAIL %s activity on %.2f%% of pins, below %d%%\n", w, value[w, "annotated_pct"], least
        failed = 1
      }
      if (value[w, "parasitics_pct"] < least) {
        printf "FAIL %s parasitics on %.2f%% of drivers, below %d%%\n", w, value[w, "parasitics_pct"], least
        failed = 1
      }
      if (value[w, "macros"] == 0) {
        printf "FAIL no macro found in the %s run\n", w
        failed = 1
      }
    }
    if (value["workload", "standard_mw"] <= 0) {
      print "FAIL no workload power"
      exit 1
    }
    ratio = 100 * value["idle", "standard_mw"] / value["workload", "standard_mw"]
    if (ratio > limit) {
      printf "FAIL standard-cell idle power %.2f%% of the workload, above %d%%\n", ratio, limit
      failed = 1
    } else {
      printf "PASS standard-cell idle power %.2f%% of the workload, at most %d%%\n", ratio, limit
    }
    exit failed
  }' "$build/power_idle.log" "$build/power_workload.log" | tee "$build/summary.txt"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
echo "1 passed, 0 failed"
