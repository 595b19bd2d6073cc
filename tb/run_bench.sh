#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BENCH_BUILD:-build/bench}
jobs=${BENCH_JOBS:-3}
mkdir -p "$build/logs"

# the clock gate cell model comes from the installed ASAP7 platform
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
cells="$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
if [ ! -f "$cells" ]; then
  echo "missing ASAP7 cell model $cells"
  echo "0 passed, 1 failed"
  exit 1
fi

runs=(
  "+test=workload"
  "+test=idle"
  "+test=latency"
  "+test=back3dw"
  "+test=mixed +seed=1"
  "+test=wrap"
  "+test=refresh"
  "+test=regerr"
  "+test=resets +seed=2"
  "+test=crossing +verilator+rand+reset+2 +verilator+seed+5"
  "+test=murphi"
  "+test=counts"
)

# rtl sources from design.json when it exists, with the macro models beside them
if [ -f design.json ]; then
  rtl=$(python3 -c '
import glob, json
files = json.load(open("design.json"))["files"]
files += [f for f in sorted(glob.glob("rtl/macros/*.sv")) if f not in files]
print(" ".join(files))')
else
  rtl="rtl/ide_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/ide_pkg.sv$') $(ls rtl/macros/*.sv)"
fi
# the gate check watches the clock-gate outputs inside ide_tx, so it is added to the rtl build only.
# The sign-off bench and its netlist runs take tb/ide_tx_tb.sv alone and keep to the ports.
tb="tb/ide_tx_tb.sv tb/gate_check.sv"

# the committed cases must be what the model writes now
rm -rf "$build/cases"
if ! python3 model/ide_model.py --check --cases "$build/cases" > "$build/logs/model.log" 2>&1; then
  cat "$build/logs/model.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
stale=0
for file in "$build"/cases/*.hex tests/cases/*.hex; do
  name=$(basename "$file")
  if ! cmp -s "$build/cases/$name" "tests/cases/$name"; then
    echo "tests/cases/$name differs from what model/ide_model.py --cases writes"
    stale=1
  fi
done
if [ "$stale" -ne 0 ]; then
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module ide_tx_tb \
    $rtl "$cells" $tb -Mdir "$build/obj" -o ide_tx_tb -j "$jobs" > "$build/logs/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/logs/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

passed=0
failed=0
start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "${run#+}" | sed 's/ +/,/g')
  log="$build/logs/$name.log"
  run_start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/ide_tx_tb" $run +period_ns=1.0 > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    status=pass
  else
    failed=$((failed + 1))
    status=FAIL
  fi
  printf '%-60s %-4s %6.2f s  %s\n' "$name" "$status" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  if [ "$status" = FAIL ]; then
    grep -m 5 'ERROR' "$log" | sed 's/^/    /'
  fi
done
total=$(echo "$(date +%s.%N) - $start" | bc)
printf 'all runs %.2f s\n' "$total"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
