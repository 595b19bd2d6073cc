#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
rtl=${1:-rtl}
build=${XCHECK_BUILD:-build/xcheck}
expected=11
mkdir -p "$build"

fail() {
  echo "FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}

# tools and kit files
for tool in python3 yosys iverilog vvp timeout; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
cells="$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
liberty="$platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"
[ -f "$cells" ] || fail "missing ASAP7 cell model $cells"
[ -f "$liberty" ] || fail "missing ASAP7 library $liberty"
[ -d "$rtl" ] || fail "missing RTL folder $rtl"

# sources from design.json, taken from the chosen RTL folder
sources=$(python3 - "$rtl" <<'EOF'
import glob, json, os, sys
folder = sys.argv[1]
files = [os.path.join(folder, os.path.relpath(f, "rtl")) for f in json.load(open("design.json"))["files"]]
files += sorted(glob.glob(os.path.join(folder, "macros", "*.sv")))
missing = [f for f in files if not os.path.isfile(f)]
if missing:
    sys.exit("missing " + " ".join(missing))
print(" ".join(files))
EOF
) || fail "source list from design.json"

# icarus cannot elaborate the sources, so yosys writes them out as plain verilog first.
# only proc and bwmuxmap run, which leaves every register and memory without an initial
# value, and the clock gate cell stays a black box for the kit model to fill.
TMPDIR=/tmp yosys -q -l "$build/elaborate.log" -p "
  read_liberty -lib $liberty
  read_slang $sources --top ide_tx
  hierarchy -top ide_tx
  proc
  bwmuxmap
  write_verilog -noattr $build/ide_tx_elab.v
" >/dev/null 2>&1 || fail "yosys elaboration, see $build/elaborate.log"

iverilog -g2012 -o "$build/xcheck.vvp" -s ide_tx_xcheck_tb \
  tests/xcheck/ide_tx_xcheck_tb.sv "$build/ide_tx_elab.v" "$cells" \
  >"$build/compile.log" 2>&1 || fail "iverilog compile, see $build/compile.log"

timeout 600 vvp -n "$build/xcheck.vvp" >"$build/sim.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "simulation exit status $status, see $build/sim.log"

# results
passed=0
failed=0
ended=0
while IFS= read -r line; do
  case "$line" in
    PASS\ *)
      echo "$line"
      passed=$((passed + 1))
      ;;
    FAIL\ *)
      echo "$line"
      failed=$((failed + 1))
      ;;
    END)
      ended=1
      ;;
    *)
      echo "FAIL unexpected simulator output: $line"
      failed=$((failed + 1))
      ;;
  esac
done <"$build/sim.log"

if [ $ended -ne 1 ]; then
  echo "FAIL simulation ended without its results"
  failed=$((failed + 1))
fi
if [ $((passed + failed)) -lt $expected ]; then
  echo "FAIL $((expected - passed - failed)) of $expected checks missing"
  failed=$((failed + expected - passed - failed))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
