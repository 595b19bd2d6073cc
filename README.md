# ide_tx

ide_tx is the transmit-side PCIe IDE engine of one Gen4 x2 root port. It takes TLPs from the transaction layer at one DW per 1.0 GHz cycle, maps each to one of 24 substreams, encrypts and authenticates it with AES-256-GCM under the substream's active key, and passes the IDE TLP with its prefix and 96-bit MAC to the data link layer. Keys, invocation counts and key switches are controlled over an 8-bit register ring at 125 MHz. The block is built flat on ASAP7 with OpenROAD-flow-scripts and nine SRAM macros: four round-key banks, two hold-off buffers, two counter banks and one hash-subkey bank.

![ide_tx after routing](runs/ide_tx_routed.png)

The routed frozen block built from main's RTL (finish-trim-1), drawn by `make picture`.

![ide_tx after the kit-update ECO](runs/ide_tx_eco_wires.png)

The kit-update ECO of the frozen block built from the RTL before commit 29f7469 (eco-16, runs/eco_margins.rst) against its frozen route, drawn by `make eco-picture` from both final DEFs: wire of the 89,192 signal nets that kept their frozen wires in grey, wire of the 16,293 rewired nets in red, and the SRAM macros framed in blue. The ECO of the frozen block built from main's RTL is not yet drawn.

## Status

Main's RTL carries the repair of a load cut by ring_rst_n (commit 29f7469): a reload that the ring reset drops leaves its slot invalid, so that a later switch to it is refused, as the interface chapter requires (Resets, Commands). Every database that was signed off before se13 was built from the RTL before that commit, and leaves such a slot valid with its old key, so that a switch to it is accepted and the substream's TLPs leave under the retired key (runs/cut_load.rst). That includes release 1.1 (the files of commit 17df7a5), the last release, whose frozen block and ECO database are both signed off.

The frozen block built from main's RTL is finish-trim-1: `make route` from an empty build, then `make finish` at commit 6e92382, whose trim stage takes the clk tree's early leaf buffers from SLVT to LVT or RVT on the routed database (runs/clock_trim.rst); 103,812 standard cells, 12,957.0 um2; die 243.810 x 162.540 um, core 239.490 x 158.220 um, as frozen. It passes the whole `signoff run signoff/ide_tx.toml --release`: SIGNOFF PASS, 30 checks passed (se15), and every own check (own-trim1): the four-state reset check, SLVT share, scan shift through all eight chains, the clock check (clk skew 72.0 ps at SS against the 80 ps limit), the round-path and GHASH reserves, the floorplan, standard-cell idle power and the hold-buffer count. It is the first database built from main's RTL that is signed off and within every limit of the frozen block's column below; its build targets of 60 ps skew and 320 ps insertion at SS are missed (below).

Not yet done for main's RTL: the kit-update ECO on that frozen block with its sign-off, own checks and wire check; the hand-off views from it; and `make signoff SIGNOFF_FLAGS=--release` from a clean checkout. No ECO database built from main's RTL is signed off, and no release carries the repair: the last release, 1.1 (commit 17df7a5), was built from the RTL before commit 29f7469. The pending list is empty. Each figure below names its run, recorded in runs/runs.rst.

## Misses and open items

- clk skew at SS: 72.0 ps on the frozen block built from main's RTL (own-trim1), within the 80 ps limit and over the 60 ps build target that keeps 20 ps for the kit update, which every database so far has missed at SS (release 1.1: 72.6 ps frozen, 73.1 ps ECO). The trim stage brings the early sinks to 72 ps before the latest, the clock pins of u_keyslot's counter banks, which are clocked late on purpose (runs/clock_trim.rst).
- clk insertion at SS: 324.3 ps on the same block, within the 350 ps limit and over the 320 ps build target that keeps 30 ps for the kit update (own-trim1).
- The kit-update ECO of the block built from main's RTL, its sign-off and the release run: not yet run (above).
- The release runs have so far run in two parts on one build folder (a `make finish` from an empty build, then `make signoff`), never as one command from an empty folder, which takes about 6 h.
- The detailed router's own check of release 1.1's frozen database (check-1, check-2) read up to 52 violations in one 30 um box where the sign-off routing and DRC checks pass, 41 of them at gaps between two via pads of one net that a wire of the net covers in the database; why was not found (runs/route_eco.rst).
- The frozen block built from main's RTL has 1,007 hold buffers where the block before the repair had 446; why was not read (runs/cut_load.rst).
- The trim stage's own closing `report_worst_slack -max` printed -760.90 ps after its swaps, where a fresh session on the trimmed database read +27.99 ps and every path group met; why was not found, and no figure is taken from it (runs/clock_trim.rst).
- Every figure that rests on the fakeram views is an estimate, because those views are typical only.

## Targets

The frozen block is finish-trim-1, built from main's RTL, on the installed kit. The ECO column is release 1.1's ECO database (eco-14, built from the RTL before commit 29f7469), judged on the updated kit, until the ECO of the new frozen block is made and signed off. Timing is extracted, at SS with 5% OCV unless a corner is named.

| target | limit | frozen block, main's RTL | run | ECO database, release 1.1 | run |
|---|---|---|---|---|---|
| clock at SS, func | 1.0 GHz, no setup violation | +28.0 ps (TT +88.5, FF +121.6) | se15 | +28.0 ps (TT +117.9, FF +144.2) | se5 |
| hold, func and shift | no violation | +30.1 ps SS, +14.8 ps TT, +5.9 ps FF | se15 | +34.7 ps SS, +18.6 ps TT, +9.8 ps FF | se5 |
| shift mode setup | no violation | +594.6 ps (10 ns) | se15 | +618.1 ps (10 ns) | se5 |
| slew, capacitance, port buffers | within Liberty and 320 ps, every port buffered | met (13 of 13 items, worst slew 301.3 ps) | se15 | met (13 of 13 items, worst slew 319.5 ps) | se5 |
| throughput, tx_busy_pct | at least 99.5 | 100.00 RTL (3-DW 100.00), 100.00 gate level | se15 bench, own-trim1 | 100.00 RTL (3-DW 100.00), 100.00 gate level | se5 bench, own-eco14 |
| first ciphertext | at most 36 cycles | 31 | se15 bench | 31 | se5 |
| SLVT share | at most 35% of cells | 13.3% | own check, own-trim1 | 8.0% | own check, own-eco14 |
| clk insertion delay | at most 350 ps (build target 320) | 324.3 ps SS (build target missed), 214.6 ps FF | own check, own-trim1 | 302.1 ps SS, 198.2 ps FF | own check, clock-eco14 |
| clk skew | at most 80 ps (build target 60) | 72.0 ps SS (build target missed), 52.0 ps FF | own check, own-trim1 | 73.1 ps SS (build target missed), 49.1 ps FF | own check, clock-eco14 |
| setup reserve of the round path and GHASH loop at freeze | at least 55 ps | +58.8 ps and +188.8 ps | own check, own-trim1 | spent by the update, not judged (+34.8 ps and +169.7 ps) | own check, reserve-eco14 |
| standard-cell idle power | at most 15% of full load | 12.21% (6.428 of 52.640 mW) | own check, own-trim1 | 11.95% (6.43 of 53.82 mW) | own check, own-eco14 |
| static IR drop | 3% per rail | 1.77% VDD, 2.74% VSS | se15 | 1.96% VDD, 2.39% VSS | se5 |
| routing, DRC, LVS | no violation | passed (DRC on 85 of 425 windows) | se15 | passed (DRC on 85 of 425 windows) | se5 |
| RTL against the final netlist | proved | 7 of 7 items (7,934 of 8,381 registers proved, 447 of 25,880 points by 64 random runs) | se15 | 7 of 7 items (7,934 of 8,381 registers proved, 447 of 25,880 points by 64 random runs) | se5 |
| testbench coverage | 90% of lines and branches | 98.98% and 97.32% | se15 | 98.98% and 97.32% | se5 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 15 of 20 | se15 | 28 of 30, 15 of 20 | se5 |
| scan chains | every chain shifts through | 8 of 8 (1,111 flops each on chains 0 to 5, 1,107, 477) | own check, own-trim1 | 8 of 8 | own check, own-eco14 |
| banned cells after the update | none | | | 0 (7,845 replaced) | own check, own-eco14 |
| cells touched beyond the banned replacements | at most 6% | | | 0.04% (44 cells), no macro or pin moved | own check, own-eco14 |
| size | about 50,000 placed cells (first estimate) | 103,812 standard cells without fill and taps | finish-trim-1 | 112,134 standard cells without fill and taps | own-eco14 |
| frozen wires kept by the ECO | every signal net whose cells and pins are unchanged | | | 97,185 of 112,313 signal nets kept exactly, 0 rewired by the router's own choice | check-eco-wires, eco-14 |

The size is twice the first estimate because the table S-boxes were chosen for the round path's delay; the specification now plans about 100,000 placed cells.

## Late kit update

`make kit-update` derives the update from the installed kit (132 banned cells, wire capacitance up 10% on M1 to M3 and 6% on M4 to M7), and `make eco-kit` takes it by ECO on the frozen final database, with the flow's final report and GDS under the updated rules. The ECO replaces every banned instance (Vt twins in place, AND4 and OR4 rebuilt from two gates), estimates its repair with the update's wire RC per layer, and extracts the frozen database in a session of its own (runs/route_eco.rst, "The cause"). It rewires only the nets of changed cells, of exchanged pins, of the clock rule and of kept M1 or M2 wires over changed cells, and routes them over the kept wires of the rest; the first detailed route ends at iteration 16 (`ECO_FIRST_END_ITER`), before the router widens its boxes and starts rewiring kept nets by its own choice (eco-16 did so on 221 nets when run to iteration 64), and one further pass (`ECO_RIPUP_PASSES`) routes again the nets in or near a violation that it leaves. A repair round then runs on its own routed database, since rewired nets come out longer than their estimates. The repair aims 26% below the 320 ps slew limit and repairs hold to 1 ps on scan hops and 10 ps elsewhere, margins derived from what the route and extraction took on the frozen block (runs/eco_margins.rst). Release 1.1's ECO (eco-14) touched 0.04% of the cells beyond the replacements; the round with `ECO_FIRST_END_ITER` = 16 has not yet run to its end on any block.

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

The flow needs the tools of the ASAP7 design machine: OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, Python 3 with the `cryptography` package, and the `signoff` command, which is the project's sign-off. Only a `signoff run` whose last line is SIGNOFF PASS signs the design off. rumur (a Debian package) runs the Murphi models. A whole sign-off run asks for about 65 GB of memory in its first 50 minutes, when the rtl compare's read of the RTL (20 to 26 GB) meets the mutants' two proof models (about 15 GB each) and the checker itself (up to 9 GB). The runs here had 47 GB of memory, a 56 GB swap file and, from rel-1 on, the kernel's compressed swap cache (zswap); these are settings of the machine, not of the repository. With 32 GB of swap, the rtl compare's read was killed by the kernel for want of memory (se14). With another job of a few GB beside it, the read ran past the 45 and 60 minutes that patience 3 and 4 gave it (se1, se2), so both configurations have patience 6, and the detailed route (37 GB) never runs beside a sign-off run.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model self-check, four-state reset check, `signoff run --only lock,design,bench,coverage,mutants`, and the flow through global placement with its checks and `signoff run --early`, and the ECO wire checks on planted faults, the five side by side |
| `make bench` | all testbench runs, ending in a pass count |
| `make model` | both Murphi models (outside CI, about five minutes) |
| `make synth`, `make floorplan`, `make place` | the flow by stage, each redone only when its inputs' content changes |
| `make cts`, `make groute`, `make route`, `make trim`, `make finish` | the later stages: trim takes the clk tree's early leaf buffers to a slower Vt on the routed database, in place (runs/clock_trim.rst), and finish ends in the GDS |
| `make signoff` | the flow to GDS, the whole `signoff run` of the frozen block, its own checks beside the kit-update ECO, then the whole `signoff run` of the ECO database with its own checks beside it and its clock check last (`SIGNOFF_FLAGS=--release` for the release bars, `--record` to write runs/signoff.csv; `JOBS=12` gives the sign-off runs twelve jobs); the flow alone took 3 h 48 min from an empty build at 8 threads (finish-trim-1: route 3 h 30 min, trim 8 min, finish 10 min), and the rest took 3 h 30 min for release 1.1 (rel-3) |
| `make handoff` | from the ECO database (`HANDOFF_DB=base` for the frozen block): GDS, final netlist, SDC by mode and corner with the budgets as numbers, abstract LEF, Liberty and SPEF per corner, and the ECO scripts, under build/handoff |
| `make xcheck`, `make check-vt ODB=...` | the four-state reset check and the SLVT share |
| `make scan-shift ODB=...`, `make clock-check ODB=...` | shift through every scan chain, clk insertion delay and skew per corner and mode |
| `make power` | standard-cell idle power against the sustained workload on the final database, with the hold buffers' share by class |
| `make hold-count`, `make hold-count-faults`, `make hold-margins` | hold buffers by what they drive (at most `HOLD_SI_MAX`, 1,000, may serve SI pins), the count on 1,001 planted ones, and each endpoint's hold slack at the tree, at global route and at sign-off with the slack lost per class (needs a sign-off run's parasitics) |
| `make floorplan-check ODB=...` | the frozen outline, macro places, pin sides, routing layers and scan chains of a placed database |
| `make eco` | the repair stage on the routed block (port buffers, slew, hold) into a database of its own, routed whole again |
| `make picture`, `make eco-picture` | the pictures above, from the final DEF, and from the ECO's and the frozen final DEF (scripts/eco_picture.py) |
| `make kit-update` | the banned cells, layer RC and extraction rules of the late kit update, derived from the installed kit under build/eco/kit |
| `make eco-kit`, `make eco-kit-trial` | the kit-update ECO on the frozen final database, redone when its inputs change, and its edits and repair alone on an unrouted copy; it routes over kept wires and then runs a repair round (`ECO_ROUND=all` routes every signal net again, as release 1.0 did); its sessions take `ECO_CORES` threads (12); the first route over kept wires ends at iteration `ECO_FIRST_END_ITER` (16); `ECO_RIPUP_PASSES` (1) further passes route again, each in a session of its own, the nets in or near a violation that the route left and the tree's nets with a non-default rule (eco/ripup_pass.tcl); the repair aims 26% below the slew limit (`ECO_SLEW_MARGIN`) and repairs hold to 1 ps on scan hops (`ECO_HOLD_MARGIN_SI`) and 10 ps elsewhere (`ECO_HOLD_MARGIN`) |
| `make eco-repair-round`, `make eco-finish` | the repair round alone on the first round's database, and the flow's final report and GDS of the ECO database |
| `make check-eco-wires`, `make check-eco-wires-faults` | the ECO's signal nets against the frozen final DEF (kept, kept with the router's patches, or rewired and why: new net, pins changed, cell moved or resized, clock rule, wire over a changed cell, routed again by a further pass, router's own choice; a net with two or more pins and no wire fails) and new wires against the clock rule's spacing, for the round over kept wires; both checks on planted faults |
| `make kept-wire-study`, `make router-check ODB=...` | the round over kept wires on the platform's example design, built under build/study, with the read-back after an in-session extraction, a round cut short and mended by one further pass, and a second round on the first round's database; the detailed router's own check of a database as it reads it (eco/worker_dump.tcl and eco/worker_run.tcl read the violations of one worker of a route, runs/route_eco.rst) |
| `make eco-checks`, `make eco-own-checks`, `make check-eco-changes-faults` | banned instances, macro and pin places and the share of cells touched by the ECO, every own check on the ECO database (with check-eco-wires on the round over kept wires), and the change check on planted faults |
