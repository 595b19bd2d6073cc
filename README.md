# ide_tx

ide_tx is the transmit-side PCIe IDE engine of one Gen4 x2 root port. It takes TLPs from the transaction layer at one DW per 1.0 GHz cycle, maps each to one of 24 substreams, encrypts and authenticates it with AES-256-GCM under the substream's active key, and passes the IDE TLP with its prefix and 96-bit MAC to the data link layer. Keys, invocation counts and key switches are controlled over an 8-bit register ring at 125 MHz. The block is built flat on ASAP7 with OpenROAD-flow-scripts and nine SRAM macros: four round-key banks, two hold-off buffers, two counter banks and one hash-subkey bank.

![ide_tx after placement](runs/ide_tx_placed.png)

The design is not signed off. The RTL, testbench and reference model are complete, and the flow reaches detailed placement. Routing, GDS and the sign-off run are still to come.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS with OCV | WNS -329 ps after placement (not met) | place-ru4-2 |
| throughput, tx_busy_pct | at least 99.5 | 100.00 (4-DW), 100.00 (3-DW) | bench workload, back3dw |
| first ciphertext | at most 36 cycles | 31 | bench latency |
| SLVT share | at most 35% of cells | 39.0% (not met) | place-ru4-2 |
| idle power | at most 15% of full load | not measured | |
| clk insertion delay and skew | 350 ps and 80 ps | no clock tree yet | |
| static IR drop | 3% per rail | not run | |
| setup and hold at SS, hold at FF | no violation | not routed | |
| size | about 50,000 placed cells | 108,345 placed cells | place-ru4-2 |

Figures come from the runs named, which are recorded in runs/. The size is twice the first estimate because the table S-boxes were chosen for the round path's delay (see the first-synthesis record); ROUND_UNITS = 4 is the setting nearest the planned size.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/macros holds the simulation models of the SRAM macros |
| tb/, tests/ | the testbench, the cases written by the reference model, the four-state reset bench |
| model/ | the reference model (Python) and the Murphi models of the key-switch protocol |
| flow/ | constraints by mode, the ORFS configuration and the Tcl hooks |
| signoff/ | the sign-off configuration, the specification's limits and the pending list |
| scripts/ | the project's own checks |
| doc/ | specification, interface, integration notes, design review, verification, model checking |
| runs/ | run records and the runs table |

## Tools

The flow needs the tools of the ASAP7 design machine: OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, Python 3 with the `cryptography` package, and the `signoff` command, which is the project's sign-off. Only a `signoff run` whose last line is SIGNOFF PASS signs the design off. rumur (a Debian package) runs the Murphi models.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model self-check, four-state reset check, `signoff run --only lock,design,bench,coverage,mutants`, and the flow through global placement with its checks and `signoff run --early` |
| `make bench` | all testbench runs, ending in a pass count |
| `make model` | both Murphi models (outside CI, about five minutes) |
| `make synth`, `make floorplan`, `make place` | the flow by stage, each redone only when its inputs' content changes |
| `make xcheck`, `make check-vt` | the four-state reset check and the SLVT share |
