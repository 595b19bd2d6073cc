# ide_tx

ide_tx is the transmit-side PCIe IDE engine of one Gen4 x2 root port. It takes TLPs from the transaction layer at one DW per 1.0 GHz cycle, maps each to one of 24 substreams, encrypts and authenticates it with AES-256-GCM under the substream's active key, and passes the IDE TLP with its prefix and 96-bit MAC to the data link layer. Keys, invocation counts and key switches are controlled over an 8-bit register ring at 125 MHz. The block is built flat on ASAP7 with OpenROAD-flow-scripts and nine SRAM macros: four round-key banks, two hold-off buffers, two counter banks and one hash-subkey bank.

![ide_tx after placement](runs/ide_tx_placed.png)

The design is not signed off. The RTL, testbench, reference model and Murphi models are complete, and the flow reaches global routing with no overflow and positive setup slack at SS. Detailed routing, GDS and the whole sign-off run are still to come. The flow figures come from the RTL of commit 13a6383, which later commits changed only in comments, and each figure names its run, recorded in runs/.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| clock at SS with OCV | 1.0 GHz, no setup violation | WNS -0.3 ps after placement, +20.1 ps at global route | place-ru4-4, groute-ru4-2 |
| hold, SS and FF | no violation | +20.0 ps at global route (estimated parasitics) | groute-ru4-2 |
| throughput, tx_busy_pct | at least 99.5 | 100.00 (4-DW), 100.00 (3-DW) | bench workload, back3dw |
| first ciphertext | at most 36 cycles | 31 | bench latency |
| SLVT share | at most 35% of cells | 13.4% | cts-ru4-3 |
| clk insertion delay | at most 350 ps (build target 320) | 360.6 ps at SS, not met | cts-ru4-3 |
| clk skew | at most 80 ps (build target 60) | 119.3 ps at SS, not met | cts-ru4-3 |
| setup reserve of the round path at freeze | at least 55 ps | +25.6 ps, not met | groute-ru4-2 |
| routing overflow | none | 0 | groute-ru4-2 |
| idle power | at most 15% of full load | not measured | |
| static IR drop | 3% per rail | not run | |
| testbench coverage | 90% of lines and branches | 99.0% and 97.3% | signoff coverage |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, control passed | signoff mutants |
| size | about 50,000 placed cells (first estimate) | 100,247 placed, 110,064 after the clock tree | place-ru4-4, cts-ru4-3 |

The size is twice the first estimate because the table S-boxes were chosen for the round path's delay. ROUND_UNITS = 4 is the setting nearest the estimate, and the specification now plans about 100,000 placed cells. The clock figures come from placement parasitics, and the slack figures before routing from estimated parasitics, so all of them are estimates. Every figure that rests on the fakeram views is an estimate too, because those views are typical only. signoff/pending lists the open targets.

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
| `make cts`, `make groute`, `make route`, `make finish` | the later stages, finish ending in the GDS |
| `make signoff` | the flow to GDS, the whole `signoff run` and the own checks on the routed block |
| `make handoff` | GDS, final netlist, SDC by mode, abstract LEF, Liberty and SPEF per corner, under build/handoff |
| `make xcheck`, `make check-vt ODB=...` | the four-state reset check and the SLVT share |
| `make scan-shift ODB=...`, `make clock-check ODB=...` | shift through every scan chain, clk insertion delay and skew per corner and mode |
| `make power` | standard-cell idle power against the sustained workload on the final database |
| `make floorplan-check ODB=...` | the frozen outline, macro places, pin sides, routing layers and scan chains of a placed database |
