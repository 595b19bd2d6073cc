# ide_tx

ide_tx is the transmit-side PCIe IDE engine of one Gen4 x2 root port. It takes TLPs from the transaction layer at one DW per 1.0 GHz cycle, maps each to one of 24 substreams, encrypts and authenticates it with AES-256-GCM under the substream's active key, and passes the IDE TLP with its prefix and 96-bit MAC to the data link layer. Keys, invocation counts and key switches are controlled over an 8-bit register ring at 125 MHz. The block is built flat on ASAP7 with OpenROAD-flow-scripts and nine SRAM macros: four round-key banks, two hold-off buffers, two counter banks and one hash-subkey bank.

![ide_tx after routing](runs/ide_tx_routed.png)

The routed block from the final database of finish-ru4-3, the third routed pass, drawn by `make picture`.

The design is not signed off. The RTL is frozen (commit 13a6383, later commits changed only comments) and so is the outline: die 243.810 x 162.540 um, core 239.490 x 158.220 um. The third pass (finish-ru4-3) took each miss of the second at its cause in the flow: port buffers and shift budgets for the scan ports, slew and setup repair with margins, M5 straps over the small banks and a bump map that reaches the corners, and synthesis that keeps the RTL's state encodings so that the netlist can be proved against the RTL. Every sign-off check that judges the block passed on it, but in four runs: the whole run signoff-3 passed 13 checks before the kernel ended it for memory at 39 minutes, and rtl-3, gatesim-3 and rest-3 passed the rest. In rest-3 the goals check had no die figures to read, because the layout checks that measure them ran in signoff-3. So no single run has given SIGNOFF PASS, the mutants have not been drawn on the extended bench outside CI, and runs/signoff.csv is not yet written. The own idle-power check does not run through on the third block's netlist. The late kit update is scripted and trialled, not yet routed. signoff/pending lists what is open, and each figure below names its run, recorded in runs/.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| clock at SS with OCV, func | 1.0 GHz, no setup violation | +46.4 ps (TT +119.4, FF +145.2) | signoff-3 (slack passed, 42 of 42 items) |
| hold, func and shift | no violation | +32.5 ps SS, +14.7 ps TT, +4.2 ps FF | signoff-3 |
| shift mode setup | no violation | +623.1 ps at SS (10 ns) | signoff-3 |
| slew, capacitance, port buffers | within Liberty and 320 ps, every port buffered | met (13 of 13 items) | signoff-3 |
| throughput, tx_busy_pct | at least 99.5 | 100.00 (4-DW), 100.00 (3-DW) | bench workload, back3dw |
| first ciphertext | at most 36 cycles | 31 | bench latency |
| SLVT share | at most 35% of cells | 13.8% | own check on finish-ru4-3 |
| clk insertion delay | at most 350 ps (build target 320) | 298.7 ps at SS, 194.6 ps at FF | own check on finish-ru4-3 with sign-off's parasitics |
| clk skew | at most 80 ps (build target 60) | 72.6 ps at SS (build target missed), 47.2 ps at FF | own check on finish-ru4-3 |
| setup reserve of the round path and GHASH loop at freeze | at least 55 ps | +73.3 ps and +192.9 ps at SS | own check on finish-ru4-3 |
| standard-cell idle power | at most 15% of full load | not measured on finish-ru4-3 (12.14% on finish-ru4-2) | own check |
| static IR drop | 3% per rail | 1.94% VDD (13.6 mV), 2.36% VSS (16.6 mV) | rest-3 |
| routing and DRC | no violation | 0 router violations, routing check passed, DRC 0 (85 of 425 windows drawn) | route-ru4-5, rest-3 |
| RTL against the final netlist | proved | 7 of 7 items, 446 of 25,880 points by 20,000 random cycles | rtl-3 |
| testbench coverage | 90% of lines and branches | 98.98% and 97.32% | rest-3 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, control 15 of 20 | signoff-1 (not re-run on the extended bench) |
| size | about 50,000 placed cells (first estimate) | 110,102 standard cells without fill and taps | finish-ru4-3 |

The size is twice the first estimate because the table S-boxes were chosen for the round path's delay. ROUND_UNITS = 4 is the setting nearest the estimate, and the specification now plans about 100,000 placed cells. Every figure that rests on the fakeram views is an estimate, because those views are typical only.

## Late kit update

`make kit-update` derives the update from the installed kit (132 banned cells, wire capacitance up 10% on M1 to M3 and 6% on M4 to M7), and `make eco-kit` takes it by ECO on the frozen final database. On the second routed block the updated extraction cost the worst setup path 30 ps (+34.1 to +3.8 ps at SS) and the round path 25 ps (+42.1 to +17.1 ps). The ECO replaced all 7,933 banned instances and touched 0.08% of the cells beyond them, and its estimate before routing is +30.9 ps (runs/eco_kit_update.rst). Its detailed route has not yet run.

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
| `make ci` | the test command: model self-check, four-state reset check, `signoff run --only lock,design,bench,coverage,mutants`, and the flow through global placement with its checks and `signoff run --early`, the four side by side |
| `make bench` | all testbench runs, ending in a pass count |
| `make model` | both Murphi models (outside CI, about five minutes) |
| `make synth`, `make floorplan`, `make place` | the flow by stage, each redone only when its inputs' content changes |
| `make cts`, `make groute`, `make route`, `make finish` | the later stages, finish ending in the GDS |
| `make signoff` | the flow to GDS, the whole `signoff run` and the own checks on the routed block |
| `make handoff` | GDS, final netlist, SDC by mode and corner with the budgets as numbers, abstract LEF, Liberty and SPEF per corner, under build/handoff |
| `make xcheck`, `make check-vt ODB=...` | the four-state reset check and the SLVT share |
| `make scan-shift ODB=...`, `make clock-check ODB=...` | shift through every scan chain, clk insertion delay and skew per corner and mode |
| `make power` | standard-cell idle power against the sustained workload on the final database |
| `make floorplan-check ODB=...` | the frozen outline, macro places, pin sides, routing layers and scan chains of a placed database |
| `make eco` | the repair stage on the routed block (port buffers, slew, hold) into a database of its own |
| `make picture` | the picture above, from the final DEF |
| `make kit-update` | the banned cells, layer RC and extraction rules of the late kit update, derived from the installed kit under build/eco/kit |
| `make eco-kit` | the kit-update ECO on the frozen final database (`ECO_SKIP_ROUTE=1` stops before its detailed route) |
| `make eco-checks`, `make check-eco-changes-faults` | banned instances, macro and pin places and the share of cells touched by the ECO, and those checks on planted faults |
