#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
odb=${1:-${ODB:-}}
build=${SCAN_BUILD:-build/scan_shift}
jobs=${SCAN_JOBS:-3}

fail() {
  echo "FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}

# tools and inputs
for tool in openroad yosys verilator python3 make timeout; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done
[ -n "$odb" ] || fail "no database, give scripts/scan_shift.sh ODB"
[ -f "$odb" ] || fail "missing database $odb"
odb=$(cd "$(dirname "$odb")" && pwd)/$(basename "$odb")
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
[ -d "$platform/lib/NLDM" ] || fail "missing ASAP7 Liberty folder $platform/lib/NLDM"
macros=$(ls rtl/macros/*.sv 2>/dev/null)
[ -n "$macros" ] || fail "missing macro models rtl/macros/*.sv"
mkdir -p "$build"
rm -rf "$build/obj" "$build/netlist.v" "$build/chains.txt" "$build/response.txt"

# shift period of clk from the shift-mode constraints, in ps
period=$(sed -n 's/^create_clock -name clk -period \([0-9.]*\) .*/\1/p' flow/ide_tx_shift.sdc)
[ -n "$period" ] || fail "no clk period in flow/ide_tx_shift.sdc"

# netlist and chain trace
cat >"$build/chains.tcl" <<'EOF'
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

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
write_verilog -remove_cells $removed $::env(SCAN_NETLIST)

proc driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell [$iterm getInst]]
    }
  }
  return ""
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

# buffers and inverters between a net and its real driver
proc through_buffers {net counts_name} {
  upvar $counts_name counts
  while 1 {
    set source [driver $net]
    if {[lindex $source 0] ne "cell"} {
      return [list $source $net]
    }
    set inst [lindex $source 1]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      incr counts(buffers)
      set net [input_net $inst A]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr counts(inversions)
      set net [input_net $inst A]
    } else {
      return [list $source $net]
    }
  }
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set report [open $::env(SCAN_CHAINS) w]
array set seen {}
for {set k 0} {$k < 8} {incr k} {
  set output [$block findBTerm "scan_out\[$k\]"]
  if {$output eq "NULL"} {
    puts $report "$k 0 0 0 no port scan_out\[$k\]"
    continue
  }
  set flops 0
  array set counts {inversions 0 buffers 0}
  set status ""

  # scan_out gate, one input from scan_mode
  lassign [through_buffers [$output getNet] counts] source net
  set gate [lindex $source 1]
  if {[lindex $source 0] ne "cell" || ![string match AND2* [[$gate getMaster] getName]]} {
    set status "scan_out\[$k\] is not driven by an AND2 gate"
  } else {
    set chain_net ""
    foreach pin {A B} {
      array set ignored {inversions 0 buffers 0}
      set from [lindex [through_buffers [input_net $gate $pin] ignored] 0]
      if {$from ne [list port scan_mode]} {
        set chain_net [input_net $gate $pin]
      }
    }
    if {$chain_net eq ""} {
      set status "gate [$gate getName] has no chain input"
    }
  }

  # back along SI to the scan input
  while {$status eq ""} {
    lassign [through_buffers $chain_net counts] source net
    lassign $source kind item
    if {$kind eq "port"} {
      if {$item ne "scan_in\[$k\]"} {
        set status "chain starts at port $item"
      }
      break
    }
    if {$kind eq ""} {
      set status "net [expr {$net eq "NULL" ? "(none)" : [$net getName]}] has no driver"
      break
    }
    set master [[$item getMaster] getName]
    if {![string match SDFH* $master]} {
      set status "net [$net getName] is driven by [$item getName] ($master)"
      break
    }
    set name [$item getName]
    if {[info exists seen($name)]} {
      set status "flop $name is also on chain $seen($name)"
      break
    }
    set seen($name) $k
    incr flops
    incr counts(inversions)
    set chain_net [input_net $item SI]
  }
  puts $report "$k $flops $counts(inversions) $counts(buffers) $status"
}
puts $report "all $scan_flops [array size seen]"
close $report
EOF

SCAN_ODB=$odb SCAN_NETLIST=$build/netlist.v SCAN_CHAINS=$build/chains.txt \
  timeout 900 openroad -no_init -no_splash -exit "$build/chains.tcl" \
  >"$build/openroad.log" 2>&1 || fail "openroad netlist and chain trace, see $build/openroad.log"
[ -s "$build/netlist.v" ] || fail "no netlist written, see $build/openroad.log"
[ -s "$build/chains.txt" ] || fail "no chain trace written, see $build/openroad.log"

# cell models from Liberty
# read_liberty skips the clock gates, which Liberty describes by a statetable,
# so their latch and AND are written here.
liberty=""
for vt in L R SL; do
  for name in AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
      OA_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib \
      SIMPLE_${vt}VT_SS_nldm_211120.lib.gz; do
    file=$platform/lib/NLDM/asap7sc7p5t_$name
    [ -f "$file" ] || fail "missing ASAP7 library $file"
    liberty="$liberty read_liberty -ignore_miss_func $file;"
  done
done
TMPDIR=/tmp yosys -q -l "$build/cells.log" -p "$liberty write_verilog -noattr $build/cells.v" \
  >/dev/null 2>&1 || fail "yosys cell models, see $build/cells.log"

for file in $platform/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib; do
  sed -n 's/^ *cell *(\(ICG[A-Za-z0-9_]*\)).*/\1/p' "$file"
done | sort -u | while read -r cell; do
  cat <<EOF
module $cell (input CLK, input ENA, input SE, output GCLK);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
done >"$build/clock_gates.v"
grep -q module "$build/clock_gates.v" || fail "no ICG cells found in the SEQ libraries"

# testbench
# scan_in changes and scan_out is sampled half a period before each rising
# edge. clk and ring_clk run in phase at the shift period.
cat >"$build/scan_shift_tb.sv" <<EOF
\`timescale 1ps/1ps
module scan_shift_tb;
  localparam int HALF = $period / 2;
  logic clk = 0;
  logic ring_clk = 0;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;
  logic [7:0] stimulus [0:65535];
  int cycles;
  int out;
  string stimulus_file;
  string response_file;

  ide_tx dut (
    .clk(clk), .ring_clk(ring_clk), .rst_n(1'b1), .ring_rst_n(1'b1),
    .scan_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  initial begin
    if (!\$value\$plusargs("stimulus=%s", stimulus_file) || !\$value\$plusargs("response=%s", response_file)
        || !\$value\$plusargs("cycles=%d", cycles)) begin
      \$display("missing plusargs");
      \$fatal(1);
    end
    \$readmemb(stimulus_file, stimulus);
    out = \$fopen(response_file, "w");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #HALF;
      \$fdisplay(out, "%b", scan_out);
      clk = 1;
      ring_clk = 1;
      #HALF;
      clk = 0;
      ring_clk = 0;
    end
    \$fdisplay(out, "END");
    \$fclose(out);
    \$finish;
  end
endmodule
EOF

# stimulus, a random sequence of its own for each chain
cycles=$(python3 - "$build/chains.txt" "$build/stimulus.mem" <<'EOF'
import random, sys
lengths = [int(line.split()[1]) for line in open(sys.argv[1]) if not line.startswith("all")]
cycles = max(lengths) + 256
generator = random.Random(7)
with open(sys.argv[2], "w") as stimulus:
    for _ in range(cycles):
        stimulus.write("".join(generator.choice("01") for _ in range(8)) + "\n")
print(cycles)
EOF
) || fail "stimulus"

# build and run
verilator --binary --timing -O3 --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
  -Wno-PINMISSING -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-LATCH --top-module scan_shift_tb \
  --Mdir "$build/obj" -j "$jobs" --build-jobs "$jobs" -o scan_shift_sim \
  "$build/scan_shift_tb.sv" "$build/netlist.v" "$build/cells.v" "$build/clock_gates.v" $macros \
  >"$build/verilator.log" 2>&1 || fail "verilator build, see $build/verilator.log"

timeout 1200 "$build/obj/scan_shift_sim" +verilator+rand+reset+2 +verilator+seed+11 \
  +stimulus="$build/stimulus.mem" +response="$build/response.txt" +cycles="$cycles" \
  >"$build/sim.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "simulation exit status $status, see $build/sim.log"

# results
python3 - "$build/chains.txt" "$build/stimulus.mem" "$build/response.txt" <<'EOF'
import sys

chains = {}
total = None
for line in open(sys.argv[1]):
    fields = line.split(None, 4)
    if fields[0] == "all":
        total = (int(fields[1]), int(fields[2]))
        continue
    status = fields[4].strip() if len(fields) > 4 else ""
    chains[int(fields[0])] = (int(fields[1]), int(fields[2]), int(fields[3]), status)

stimulus = [line.strip() for line in open(sys.argv[2]) if line.strip()]
response = [line.strip() for line in open(sys.argv[3]) if line.strip()]
passed = failed = 0
if not response or response[-1] != "END":
    print("FAIL simulation ended without its results")
    print("0 passed, 1 failed")
    sys.exit(1)
response = response[:-1]
cycles = len(response)

def bits(rows, k):
    return "".join(row[7 - k] for row in rows)

def matches(observed, sent, delay, invert):
    expected = sent[:cycles - delay]
    if invert:
        expected = expected.translate(str.maketrans("01", "10"))
    return observed[delay:] == expected

for k in range(8):
    length, inversions, buffers, status = chains.get(k, (0, 0, 0, "not traced"))
    invert = inversions % 2 == 1
    sent = bits(stimulus[:cycles], k)
    observed = bits(response, k)
    label = (f"chain {k}: scan_in[{k}] to scan_out[{k}], {length} flops, {buffers} buffers, "
             f"{'inverting' if invert else 'non-inverting'}")
    if status == "" and length > 0 and length < cycles - 64 and matches(observed, sent, length, invert):
        print(f"PASS {label}, pattern out after {length} cycles")
        passed += 1
        continue
    found = [f"{delay} cycles {'inverted' if flip else 'true'}" for delay in range(cycles - 64)
             for flip in (False, True) if matches(observed, sent, delay, flip)]
    seen = "pattern seen after " + found[0] if found else "pattern not seen at any delay"
    if status:
        label = f"chain {k}: broken {length} flops before scan_out[{k}], {status}"
    else:
        label += f", expected after {length} cycles"
    print(f"FAIL {label}, {seen}")
    failed += 1

if total is None:
    print("FAIL no flop count in the chain trace")
    failed += 1
elif total[0] != total[1]:
    print(f"FAIL {total[0] - total[1]} of {total[0]} scan flops on no traced chain")
    failed += 1
else:
    print(f"PASS all {total[0]} scan flops on the traced chains")
    passed += 1

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
EOF
