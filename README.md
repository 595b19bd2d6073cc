# ide_tx

ide_tx is the transmit-side PCIe IDE engine of one Gen4 x2 root port. It takes TLPs from the transaction layer at one DW per 1.0 GHz cycle, maps each to one of 24 substreams, encrypts and authenticates it with AES-256-GCM under the substream's active key, and passes the IDE TLP with its prefix and 96-bit MAC to the data link layer. Keys, invocation counts and key switches are controlled over an 8-bit register ring at 125 MHz. The block is built flat on ASAP7 with OpenROAD-flow-scripts and nine SRAM macros: four round-key banks, two hold-off buffers, two counter banks and one hash-subkey bank.

![ide_tx after routing](runs/ide_tx_routed.png)

The routed block from the final database of finish-ru4-3, the third routed pass, drawn by `make picture`.

The frozen block is signed off: the whole run signoff-5 on finish-ru4-3 ended in SIGNOFF PASS (30 checks passed, commit 39a84bc), and every own check passed on the same database. The RTL is frozen (commit 13a6383, later commits changed only comments) and so is the outline: die 243.810 x 162.540 um, core 239.490 x 158.220 um. The late kit update is taken by ECO on that database (eco-5), and every sign-off check passed on the ECO database, but in two runs: the whole run se1 passed 29 checks and its rtl compare timed out while the machine swapped, and the rtl check alone passed (se1-rtl), so the ECO database has no whole run with SIGNOFF PASS yet. The release run from an empty build folder, `make signoff` of both databases and `signoff run --release`, has not been made, so there is no release 1.0 yet. signoff/pending lists what is open, and each figure below names its run, recorded in runs/.

Version: none released. The figures below come from runs on commits 39a84bc (signoff-5, eco-5) to be1e9d8 (se1, se1-rtl, own-eco5), whose flow and ECO scripts are those of this commit.

## Targets

The frozen block is finish-ru4-3 on the installed kit. The ECO database is the kit-update ECO of it (eco-5), judged on the updated kit. Timing is extracted, at SS with 5% OCV unless a corner is named.

| target | limit | frozen block | run | ECO database | run |
|---|---|---|---|---|---|
| clock at SS, func | 1.0 GHz, no setup violation | +46.4 ps (TT +119.4, FF +145.2) | signoff-5 | +15.4 ps (TT +118.3, FF +144.5) | se1 |
| hold, func and shift | no violation | +32.5 ps SS, +14.7 ps TT, +4.2 ps FF | signoff-5 | +34.0 ps SS, +17.8 ps TT, +9.6 ps FF | se1 |
| shift mode setup | no violation | +623.1 ps (10 ns) | signoff-5 | +618.8 ps (10 ns) | se1 |
| slew, capacitance, port buffers | within Liberty and 320 ps, every port buffered | met (13 of 13 items) | signoff-5 | met (13 of 13 items, worst slew 318.6 ps) | se1 |
| throughput, tx_busy_pct | at least 99.5 | 100.00 RTL (3-DW 100.00), 100.00 gate level | signoff-5 bench, own-5 | 100.00 RTL (3-DW 100.00), 100.00 gate level | se1 bench, own-eco5 |
| first ciphertext | at most 36 cycles | 31 | signoff-5 bench | 31 (same RTL, gatesim passes) | se1 |
| SLVT share | at most 35% of cells | 13.8% | own check, own-5 | 8.0% | own check, own-eco5 |
| clk insertion delay | at most 350 ps (build target 320) | 298.7 ps SS, 194.6 ps FF | own check, own-5 | 302.1 ps SS, 198.0 ps FF | own check, own-eco5 |
| clk skew | at most 80 ps (build target 60) | 72.6 ps SS (build target missed), 47.2 ps FF | own check, own-5 | 72.7 ps SS (build target missed), 48.6 ps FF | own check, own-eco5 |
| setup reserve of the round path and GHASH loop at freeze | at least 55 ps | +73.3 ps and +192.9 ps | own check, own-5 | spent by the update, not judged (+17.5 ps and +172.0 ps) | own check, own-eco5 |
| standard-cell idle power | at most 15% of full load | 12.17% (6.47 of 53.14 mW) | own check, own-5 | 11.95% (6.43 of 53.81 mW) | own check, own-eco5 |
| static IR drop | 3% per rail | 1.94% VDD, 2.36% VSS | signoff-5 | 1.96% VDD, 2.40% VSS | se1 |
| routing, DRC, LVS | no violation | passed (DRC on 85 of 425 windows) | signoff-5 | passed (DRC on 85 of 425 windows) | se1 |
| RTL against the final netlist | proved | 7 of 7 items (7,935 of 8,381 registers proved, the rest by 64 random runs) | signoff-5 | 7 of 7 items (447 of 25,880 points by random cycles) | se1-rtl |
| testbench coverage | 90% of lines and branches | 98.98% and 97.32% | signoff-5 | 98.98% and 97.32% | se1 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 15 of 20 | signoff-5 | 27 of 30, 15 of 20 | se1 |
| banned cells after the update | none | 7,845 instances (before the ECO) | eco-5 | 0 (7,845 replaced) | own check, own-eco5 |
| cells touched beyond the banned replacements | at most 6% | | | 0.03% (38 cells) | own check, own-eco5 |
| size | about 50,000 placed cells (first estimate) | 110,102 standard cells without fill and taps | finish-ru4-3 | 112,130 standard cells without fill and taps | eco-5 |

The size is twice the first estimate because the table S-boxes were chosen for the round path's delay. ROUND_UNITS = 4 is the setting nearest the estimate, and the specification now plans about 100,000 placed cells. Every figure that rests on the fakeram views is an estimate, because those views are typical only.

## Late kit update

`make kit-update` derives the update from the installed kit (132 banned cells, wire capacitance up 10% on M1 to M3 and 6% on M4 to M7), and `make eco-kit` takes it by ECO on the frozen final database. On the updated kit the frozen block still passes timing, slew and drop (eco-base): the update costs the worst setup path 23.4 ps (+46.4 to +23.0 ps) and the round path 22.3 ps (+73.3 to +51.0 ps). The ECO (eco-5) replaced all 7,845 banned instances (5,825 Vt twins in place, 1,162 AND4 and 858 OR4 rebuilt from two gates), touched 0.03% of the cells beyond them, and routed the whole block again on the new placement, because the detailed router diverged over kept wires. On the updated kit the ECO database has +15.4 ps at SS and +9.6 ps of hold at FF, and its round path is down to +17.5 ps. runs/eco_kit_update.rst has the three cases side by side.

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

The flow needs the tools of the ASAP7 design machine: OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, Python 3 with the `cryptography` package, and the `signoff` command, which is the project's sign-off. Only a `signoff run` whose last line is SIGNOFF PASS signs the design off. rumur (a Debian package) runs the Murphi models. A whole sign-off run needs about 70 GB of memory when its rtl compare (up to 31 GB) overlaps the mutants' proofs (about 22 GB); the runs here had 47 GB of memory and a 56 GB swap file, and the detailed route (37 GB) was held while one ran.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model self-check, four-state reset check, `signoff run --only lock,design,bench,coverage,mutants`, and the flow through global placement with its checks and `signoff run --early`, the four side by side |
| `make bench` | all testbench runs, ending in a pass count |
| `make model` | both Murphi models (outside CI, about five minutes) |
| `make synth`, `make floorplan`, `make place` | the flow by stage, each redone only when its inputs' content changes |
| `make cts`, `make groute`, `make route`, `make finish` | the later stages, finish ending in the GDS |
| `make signoff` | the flow to GDS and the kit-update ECO, then the whole `signoff run` and the own checks on the frozen block and on the ECO database (`SIGNOFF_FLAGS=--record` writes runs/signoff.csv) |
| `make handoff` | from the ECO database (`HANDOFF_DB=base` for the frozen block): GDS, final netlist, SDC by mode and corner with the budgets as numbers, abstract LEF, Liberty and SPEF per corner, and the ECO scripts, under build/handoff |
| `make xcheck`, `make check-vt ODB=...` | the four-state reset check and the SLVT share |
| `make scan-shift ODB=...`, `make clock-check ODB=...` | shift through every scan chain, clk insertion delay and skew per corner and mode |
| `make power` | standard-cell idle power against the sustained workload on the final database |
| `make floorplan-check ODB=...` | the frozen outline, macro places, pin sides, routing layers and scan chains of a placed database |
| `make eco` | the repair stage on the routed block (port buffers, slew, hold) into a database of its own, routed whole again |
| `make picture` | the picture above, from the final DEF |
| `make kit-update` | the banned cells, layer RC and extraction rules of the late kit update, derived from the installed kit under build/eco/kit |
| `make eco-kit`, `make eco-kit-trial` | the kit-update ECO on the frozen final database, redone when its inputs change, and its edits and repair alone on an unrouted copy |
| `make eco-checks`, `make eco-own-checks`, `make check-eco-changes-faults` | banned instances, macro and pin places and the share of cells touched by the ECO, every own check on the ECO database, and the change check on planted faults |
