# ide_tx

ide_tx is the transmit-side PCIe IDE engine of one Gen4 x2 root port. It takes TLPs from the transaction layer at one DW per 1.0 GHz cycle, maps each to one of 24 substreams, encrypts and authenticates it with AES-256-GCM under the substream's active key, and passes the IDE TLP with its prefix and 96-bit MAC to the data link layer. Keys, invocation counts and key switches are controlled over an 8-bit register ring at 125 MHz. The block is built flat on ASAP7 with OpenROAD-flow-scripts and nine SRAM macros: four round-key banks, two hold-off buffers, two counter banks and one hash-subkey bank.

![ide_tx after routing](runs/ide_tx_routed.png)

The routed block from the final database of finish-ru4-2, the second routed pass, drawn by `make picture`.

The design is not signed off. The RTL is frozen (commit 13a6383, later commits changed only comments) and so is the outline: die 243.810 x 162.540 um, core 239.490 x 158.220 um. The flow runs to GDS. On the second routed block (finish-ru4-2) the sign-off run signoff-2 met functional setup and hold at every corner and passed equivalence, LVS, routing, gate-level simulation, crossings, clocks, power and the timing constraints checks. It still misses static IR drop on VSS (3.26%), the hold of the scan inputs in shift mode and the slew of 12 S-box pins, and no port buffer stands at the scan ports. The repair stage written for the last three does not yet route. signoff/pending lists each miss with its figure, and each figure below names its run, recorded in runs/.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| clock at SS with OCV, func | 1.0 GHz, no setup violation | +34.1 ps | signoff-2 |
| hold, func | no violation | met at SS, TT and FF | signoff-2 |
| shift mode | no violation | setup met, hold -28.5 ps at the scan inputs, not met | signoff-2 |
| throughput, tx_busy_pct | at least 99.5 | 100.00 (4-DW), 100.00 (3-DW) | bench workload, back3dw |
| first ciphertext | at most 36 cycles | 31 | bench latency |
| SLVT share | at most 35% of cells | 14.0% | finish-ru4-2 |
| clk insertion delay | at most 350 ps (build target 320) | 301.0 ps at SS, 195.3 ps at FF | finish-ru4-2, own check with extracted parasitics |
| clk skew | at most 80 ps (build target 60) | 58.0 ps at SS, 37.9 ps at FF | finish-ru4-2, own check |
| setup reserve of the round path at freeze | at least 55 ps | +42.1 ps, not met | signoff-2 |
| standard-cell idle power | at most 15% of full load | 12.14% (6.48 mW of 53.38 mW) | own check on finish-ru4-2 |
| static IR drop | 3% per rail | 2.23% VDD, 3.26% VSS, VSS not met | signoff-2 |
| routing | no violation | 0 router violations | route-ru4-4, signoff-2 |
| testbench coverage | 90% of lines and branches | 99.0% and 97.3% | signoff-1 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, control 15 of 20 | signoff-1 |
| size | about 50,000 placed cells (first estimate) | 109,950 standard cells without fill and taps | finish-ru4-2 |

The size is twice the first estimate because the table S-boxes were chosen for the round path's delay. ROUND_UNITS = 4 is the setting nearest the estimate, and the specification now plans about 100,000 placed cells. Every figure that rests on the fakeram views is an estimate, because those views are typical only. signoff-2 left out the checks that rest on the RTL alone (design, bench, coverage, mutants, unchanged since signoff-1), the rtl check, which has not had enough memory beside other jobs, and the record; DRC of the second GDS passed.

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
