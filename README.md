# ide_tx

ide_tx is the transmit-side PCIe IDE engine of one Gen4 x2 root port. It takes TLPs from the transaction layer at one DW per 1.0 GHz cycle, maps each to one of 24 substreams, encrypts and authenticates it with AES-256-GCM under the substream's active key, and passes the IDE TLP with its prefix and 96-bit MAC to the data link layer. Keys, invocation counts and key switches are controlled over an 8-bit register ring at 125 MHz. The block is built flat on ASAP7 with OpenROAD-flow-scripts and nine SRAM macros: four round-key banks, two hold-off buffers, two counter banks and one hash-subkey bank.

![ide_tx after routing](runs/ide_tx_routed.png)

The routed block from the final database of finish-cut-2 (the repaired RTL laid out anew with the scan chains stitched by the clock tree; not yet signed off, next section), drawn by `make picture`.

![ide_tx after the kit-update ECO](runs/ide_tx_eco_wires.png)

The kit-update ECO of the frozen block stitched by the tree (eco-16, below) against its frozen route, drawn by `make eco-picture` from both final DEFs: wire of the 89,192 signal nets that kept their frozen wires in grey (524,349 um, and 673 um on the 54 of them with the router's patches), wire of the 16,293 rewired nets in red (163,905 um), and the SRAM macros framed in blue. Release 1.1's ECO (eco-14) kept 97,239 nets (runs/route_eco.rst).

Both databases are signed off, and this is release 1.1. The frozen block is release 1.0's: the release run built it with `make signoff SIGNOFF_FLAGS=--release` from a clean clone with an empty build folder (rel-1, every database equal to that of the third pass, finish-ru4-3, by md5), and rebuild-2 made it again equal on another machine. Release 1.1 changes only the late kit update's ECO: it now keeps the frozen wires of every signal net whose cells and pins did not change and routes the rest around them (eco-14: 97,185 of 112,313 signal nets kept exactly, none rewired by the router's own choice), where release 1.0 routed every signal net again (eco-5). The whole sign-off run with the release bars (`signoff run --release`) ended in SIGNOFF PASS on the frozen block (30 checks passed, rel-1, rel-2 and rel-3) and on the new ECO database (31 checks passed, se5), and every own check passed on both. The release command, `make signoff SIGNOFF_FLAGS=--release JOBS=12`, then ran again from a clean clone on rebuild-2's build folder (rel-3): it found the flow up to date, signed off the frozen block again, made the ECO over kept wires anew, equal to eco-14 by md5, and signed it off (SIGNOFF PASS, every figure equal to se5's), with every own check passed, in 3 h 30 min. Release 1.1's RTL is that of commit 13a6383 (later commits changed only comments until 29f7469, whose repair the next section describes), and the outline is frozen: die 243.810 x 162.540 um, core 239.490 x 158.220 um. The pending list is empty. The clk skew at SS misses its 60 ps build target (72.6 ps frozen, 73.1 ps ECO, within the 80 ps limit). Each figure below names its run, recorded in runs/.

Version: 1.1, as built by the files of commit 17df7a5. From commit 6c13f50 on, main's flow builds another frozen block, with its scan chains stitched by the clock tree, and from commit 5a05685 on its ECO with derived repair margins and a ripup pass (next section); neither is yet released. The release run rel-3 ran at commit 170d838; eco-14, whose databases rel-3 made again byte for byte, ran with the scripts of commit 01fc629 (`make eco-kit ECO_ROUND=kept`, now the default), and se5 with the ECO's own checks at 170d838. The frozen block's figures come from rel-1 (release 1.0: commit 3cd1bbd), the ECO database's from se5, own-eco14, clock-eco14 and reserve-eco14. They are recorded in runs/release.rst, runs/route_eco.rst and runs/eco_kit_update.rst.

Open items: the release runs of both versions ran in two parts on one build folder (release 1.1's: rebuild-2's `make finish` from an empty build folder, then rel-3), never as one command from an empty folder, which would take about 6 h. The clk skew at SS misses its 60 ps build target (within the 80 ps limit). Release 1.0's whole-block route (`ECO_ROUND=all`) ran again on the block with the current scripts (eco-15): the same violations per iteration as eco-5 and the same DEF and netlist by md5 (the .odb file differs; what differs inside was not read), and SIGNOFF PASS with the release bars (se6, 31 checks). The detailed router's own check of the frozen database (check-1) read 9 to 52 violations on kept M2 and M3 wires in each of four 30 um boxes, where the sign-off routing and DRC checks pass; check-2 found the same 52 in one box on the routed and the final database alike, 41 of them at nine gaps between two via pads of one net that a wire of the net covers in the database, so the check misses some of a net's own wire as it reads the database back; why only those was not found. Keeping the wires does not make this block's ECO route faster (runs/route_eco.rst). runs/signoff.csv now holds the recorded figures of the blocks towards release 1.2 (the frozen block by se8, its ECO by se11), not those of release 1.1, whose figures the table below and runs/release.rst give.

## Repair of a load cut by a ring reset: not yet signed off

Release 1.1's RTL, and the frozen block built from it for release 1.2, leave a reloaded slot valid with its old key when ring_rst_n drops the load within about 10 ns of the ring_clk edge at which the node takes the CMD write: a query then shows the slot valid, a switch to it is accepted, and the substream's TLPs leave under the retired key. The interface chapter (Resets, Commands) has such a slot invalid. Main's RTL carries the repair from commit 29f7469: both ends of ring_cdc's request toggle clear on rst_n alone, and a load that fits its slot clears the slot's valid bit even while the ring reset's copy is asserted (doc/ide_tx.rst; runs/cut_load.rst has the cause). The testbench's resets run cuts a reload at 109 points; it fails on the RTL before the repair (bench-cut-0: 21 of 74 and 15 of 35 cuts leave the old key) and passes with it (bench-cut-1: 12 of 12 runs). With the repair, `signoff run --only lock,design,bench,coverage,mutants` passes (func-cut-1: coverage 98.98% of lines and 97.32% of branches, mutants 28 of 30 and 15 of 20 in control), and both Murphi models find no error (model-cut-1).

The repair needs no ECO of a routed database: the flow lays the block out anew from the repaired RTL, with release 1.2's flow, outline, macro and pin places. The outline derived from it is the frozen one. Two runs of `make finish` from an empty build gave the same figures up to global route: 100,733 cells after placement, +15.4 ps after the tree, and at global route +13.6 ps of setup, +7.35 ps of hold and no overflow (finish-cut-1, finish-cut-2). finish-cut-2 then routed to 0 violations: 103,812 standard cells, 12,957.0 um2, SLVT 13.4%, the frozen outline, macros, pins and scan flops, all eight chains shift through, 1,007 hold buffers, 11 of them serving SI pins, and standard-cell idle power 12.18% of the workload (6.434 of 52.832 mW) with tx_busy_pct 100.00 at gate level (vt-cut2, fp-cut2, scan-cut2, holdcount-cut2, power-cut2; runs/cut_load.rst). No sign-off run has read it yet.

Still to do for this repair: the whole sign-off run of the new frozen block (`--record`, then `--release`) with the own checks that read its parasitics (clock and reserve checks), the kit-update ECO on it with its sign-off and own checks (the wire check among them), the hand-off views, and `make signoff SIGNOFF_FLAGS=--release` from a clean checkout. Until then no database built from main's RTL is signed off, and the tables below give the figures of release 1.1 and of the 1.2 work, both on the RTL before the repair.

## Work towards release 1.2: scan chains by the clock tree

Release 1.1's frozen block carries 7,392 hold buffers, 6,857 of them in front of SI pins, because the chains were stitched after global placement, before the tree existed, and every endpoint was repaired to one 20 ps hold margin (runs/scan_restitch.rst). The flow on main now stitches the chains again once the tree is built, in the tree's order, and repairs hold to margins derived by class from release 1.1's losses to sign-off: 7 ps for a scan hop whose leaves meet within two levels of the tree, 17 ps for other scan hops and 13 ps for functional endpoints (doc/ide_tx.rst, "Clocks, gating and scan"). The RTL, outline, macro and pin places, grid and SDC are release 1.1's. The frozen block that it builds (finish-restitch-3, from release 1.1's placed database) has:

| figure | release 1.1 | run | finish-restitch-3 | run |
|---|---|---|---|---|
| hold buffers serving SI pins (at most 1,000) | 6,857 of 7,392 | holdcount-rel11 | 2 of 446 | holdcount-r3 |
| cell area | 13,409.3 um2 | runs/signoff.csv | 12,908.4 um2 | se7 |
| standard-cell power, workload / idle | 53.14 / 6.47 mW (12.17%) | power-rel11 | 52.78 / 6.47 mW (12.25%) | power-r3 |
| setup at SS / hold at FF | +46.4 / +4.2 ps | rel-1 | +60.2 / +7.6 ps | se7 |
| round path / GHASH loop at freeze | +73.3 / +192.9 ps | rel-1 | +89.1 / +183.9 ps | reserve-r3 |
| clk insertion / skew at SS | 298.7 / 72.6 ps | rel-1 | 298.7 / 71.9 ps (60 ps target missed) | clock-r3 |
| SLVT, IR drop VDD / VSS | 13.8%, 1.94 / 2.36% | rel-1 | 14.6%, 1.94 / 2.38% | vt-r3, se7 |
| scan chains | 8 shift through | rel-1 | 8 shift through (1,111 flops each on chains 0 to 5, 1,107, 477) | scan-r3 |

`signoff run signoff/ide_tx.toml --release` on it (se7) passed every check but the record, whose cell area it moved by more than 2% (12,908 against the recorded 13,409); se8 (`--record`) then gave SIGNOFF PASS and wrote the frozen block's rows of runs/signoff.csv again, and se9 (`--release`, against that record) gave SIGNOFF PASS with the release bars, 30 checks.

The kit-update ECO ran again on it (eco-16, runs/eco_margins.rst), with its repair margins derived as the hold margins were: the flow's extraction and sign-off's give the same hold slack at every endpoint and the same slew on every net of the frozen block (ext-r3), so a scan hop over kept wires is repaired to 1 ps of hold (release 1.1's round lost at most 0.4 ps at its margin) and every other endpoint to release 1.1's 10 ps; the route raised an estimated net's slew by up to 81.4 ps on the frozen block (slew-r3), so the repair aims 26% below the 320 ps limit. On the round itself the rewired nets' slew rose by 66.5 ps at most and the scan hops near their margin lost 0.25 ps. The first route left 253 violations at iteration 64 in the densest S-box rows (10 at its best), and one further pass of the nets in or near them, with the tree's rule nets routed again, took them to 0; `ECO_RIPUP_PASSES` is now 1. The ECO database has 457 hold buffers (2 serving SI pins) and 13,068.6 um2 of cells, and `signoff run signoff/ide_tx_eco.toml --record` gave SIGNOFF PASS (se11, 30 checks; runs/signoff.csv's ECO rows rewritten): setup +26.8 ps at SS, hold +8.1 ps at FF, 93.12 mW, IR 2.41%; its worst slew is 244.7 ps by the round's own extraction, which equals sign-off's (release 1.1's ECO: +28.0 ps, +9.8 ps, 93.45 mW, 319.5 ps, se5). Standard-cell power 53.49 mW on the workload and 6.43 mW idle (12.02%), SLVT 8.5%, all eight chains shift through, clk insertion 302.9 ps and skew 72.5 ps at SS (60 ps target missed, limit 80), and `make handoff` from it passed (own-eco16, clock-eco16, handoff-eco16; runs/eco_margins.rst has the table against release 1.1's ECO). The ECO's wire check fails: 221 nets whose cells and pins did not change were rewired by the router's own choice in the first route, which ran to iteration 64 (eco-14's ended at iteration 10 with none); a first route that ends near iteration 16, before the router widens its boxes, and then the pass is the next run. An earlier sign-off run of it (se10) stopped in its first minute, because the own checks beside it ran the kit update, which takes the extraction rules away before writing them again; `make signoff` now keeps the kit for them (`KIT_READY=1`).

Not yet done for release 1.2: the ECO round without the router's own rewiring, the ECO database's sign-off with `--release`, and `make signoff SIGNOFF_FLAGS=--release` from a clean checkout. Until then the release is 1.1, and the table below gives its figures.

## Targets

The frozen block is finish-ru4-3 on the installed kit. The ECO database is the kit-update ECO of it over kept wires (eco-14, `make eco-kit`), judged on the updated kit; release 1.0's ECO, which routed the whole block again (eco-5), is compared with it in runs/route_eco.rst. Timing is extracted, at SS with 5% OCV unless a corner is named.

| target | limit | frozen block | run | ECO database | run |
|---|---|---|---|---|---|
| clock at SS, func | 1.0 GHz, no setup violation | +46.4 ps (TT +119.4, FF +145.2) | rel-1 | +28.0 ps (TT +117.9, FF +144.2) | se5 |
| hold, func and shift | no violation | +32.5 ps SS, +14.7 ps TT, +4.2 ps FF | rel-1 | +34.7 ps SS, +18.6 ps TT, +9.8 ps FF | se5 |
| shift mode setup | no violation | +623.1 ps (10 ns) | rel-1 | +618.1 ps (10 ns) | se5 |
| slew, capacitance, port buffers | within Liberty and 320 ps, every port buffered | met (13 of 13 items) | rel-1 | met (13 of 13 items, worst slew 319.5 ps) | se5 |
| throughput, tx_busy_pct | at least 99.5 | 100.00 RTL (3-DW 100.00), 100.00 gate level | rel-1 bench, rel-1 own checks | 100.00 RTL (3-DW 100.00), 100.00 gate level | se5 bench, own-eco14 |
| first ciphertext | at most 36 cycles | 31 | rel-1 bench | 31 (same RTL, gatesim passes) | se5 |
| SLVT share | at most 35% of cells | 13.8% | own check, rel-1 | 8.0% | own check, own-eco14 |
| clk insertion delay | at most 350 ps (build target 320) | 298.7 ps SS, 194.6 ps FF | own check, rel-1 | 302.1 ps SS, 198.2 ps FF | own check, clock-eco14 |
| clk skew | at most 80 ps (build target 60) | 72.6 ps SS (build target missed), 47.2 ps FF | own check, rel-1 | 73.1 ps SS (build target missed), 49.1 ps FF | own check, clock-eco14 |
| setup reserve of the round path and GHASH loop at freeze | at least 55 ps | +73.3 ps and +192.9 ps | own check, rel-1 | spent by the update, not judged (+34.8 ps and +169.7 ps) | own check, reserve-eco14 |
| standard-cell idle power | at most 15% of full load | 12.17% (6.47 of 53.14 mW) | own check, rel-1 | 11.95% (6.43 of 53.82 mW) | own check, own-eco14 |
| static IR drop | 3% per rail | 1.94% VDD, 2.36% VSS | rel-1 | 1.96% VDD, 2.39% VSS | se5 |
| routing, DRC, LVS | no violation | passed (DRC on 85 of 425 windows) | rel-1 | passed (DRC on 85 of 425 windows) | se5 |
| RTL against the final netlist | proved | 7 of 7 items (7,935 of 8,381 registers proved, the rest by 64 random runs) | rel-1 | 7 of 7 items (7,934 of 8,381 registers proved, 447 of 25,880 points by 64 random runs) | se5 |
| testbench coverage | 90% of lines and branches | 98.98% and 97.32% | rel-1 | 98.98% and 97.32% | se5 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 15 of 20 | rel-1 | 28 of 30, 15 of 20 | se5 |
| banned cells after the update | none | 7,845 instances (before the ECO) | eco-5 | 0 (7,845 replaced) | own check, own-eco14 |
| cells touched beyond the banned replacements | at most 6% | | | 0.04% (44 cells), no macro or pin moved | own check, own-eco14 |
| size | about 50,000 placed cells (first estimate) | 110,102 standard cells without fill and taps | finish-ru4-3 | 112,134 standard cells without fill and taps | own-eco14 |
| frozen wires kept by the ECO | every signal net whose cells and pins are unchanged | | | 97,185 of 112,313 signal nets kept exactly (54 more with router patches only), 0 rewired by the router's own choice | check-eco-wires, eco-14 |

The size is twice the first estimate because the table S-boxes were chosen for the round path's delay. ROUND_UNITS = 4 is the setting nearest the estimate, and the specification now plans about 100,000 placed cells. Every figure that rests on the fakeram views is an estimate, because those views are typical only.

## Late kit update

`make kit-update` derives the update from the installed kit (132 banned cells, wire capacitance up 10% on M1 to M3 and 6% on M4 to M7), and `make eco-kit` takes it by ECO on the frozen final database. On the updated kit the frozen block still passes timing, slew and drop (eco-base): the update costs the worst setup path 23.4 ps (+46.4 to +23.0 ps) and the round path 22.3 ps (+73.3 to +51.0 ps). The ECO replaces all 7,845 banned instances (5,825 Vt twins in place, 1,162 AND4 and 858 OR4 rebuilt from two gates) and estimates its repair with the update's wire RC per layer. It extracts the frozen database in a session of its own, since an extraction in the ECO's session rewrites every routed wire and the route over them then diverged (runs/route_eco.rst, "The cause"). It rewires only the nets of changed cells, of exchanged pins, of the clock rule and of kept M1 or M2 wires over changed cells, routes them over the kept wires of the rest, and runs a repair round on its own routed database, since the rewired nets come out longer than their estimates. In eco-14 the two rounds' detailed routes took 41 min and 23 min at 12 threads (`ECO_CORES`), the whole `make eco-kit` 1 h 39 min at 42.3 GB; 0.04% of the cells beyond the replacements were touched, and the ECO database has +28.0 ps at SS, +9.8 ps of hold at FF and the round path at +34.8 ps, against +15.4, +9.6 and +17.5 ps for release 1.0's whole-block route (eco-5, `ECO_ROUND=all`). runs/route_eco.rst has both side by side, and runs/eco_kit_update.rst the frozen block on both kits and both ECOs.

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

The flow needs the tools of the ASAP7 design machine: OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, Python 3 with the `cryptography` package, and the `signoff` command, which is the project's sign-off. Only a `signoff run` whose last line is SIGNOFF PASS signs the design off. rumur (a Debian package) runs the Murphi models. A whole sign-off run asks for about 65 GB of memory in its first 50 minutes, when the rtl compare's read of the RTL (20 to 26 GB) meets the mutants' two proof models (about 15 GB each) and the checker itself (up to 9 GB). The runs here had 47 GB of memory, a 56 GB swap file and, from rel-1 on, the kernel's compressed swap cache (zswap); these are settings of the machine, not of the repository. With another job of a few GB beside it, the read ran past the 45 and 60 minutes that patience 3 and 4 gave it (se1, se2), so both configurations have patience 6, and the detailed route (37 GB) never runs beside a sign-off run.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model self-check, four-state reset check, `signoff run --only lock,design,bench,coverage,mutants`, and the flow through global placement with its checks and `signoff run --early`, and the ECO wire checks on planted faults, the five side by side |
| `make bench` | all testbench runs, ending in a pass count |
| `make model` | both Murphi models (outside CI, about five minutes) |
| `make synth`, `make floorplan`, `make place` | the flow by stage, each redone only when its inputs' content changes |
| `make cts`, `make groute`, `make route`, `make finish` | the later stages, finish ending in the GDS |
| `make signoff` | the flow to GDS, the whole `signoff run` of the frozen block, its own checks beside the kit-update ECO, then the whole `signoff run` of the ECO database with its own checks beside it and its clock check last (`SIGNOFF_FLAGS=--release` for the release bars, `--record` to write runs/signoff.csv; `JOBS=12` gives the sign-off runs twelve jobs); about 6 h from an empty build on 15 cores (2 h 28 min of flow in rebuild-2, 3 h 30 min for the rest in rel-3; release 1.0's, with the whole-block route, about 7 h 17 min) |
| `make handoff` | from the ECO database (`HANDOFF_DB=base` for the frozen block): GDS, final netlist, SDC by mode and corner with the budgets as numbers, abstract LEF, Liberty and SPEF per corner, and the ECO scripts, under build/handoff |
| `make xcheck`, `make check-vt ODB=...` | the four-state reset check and the SLVT share |
| `make scan-shift ODB=...`, `make clock-check ODB=...` | shift through every scan chain, clk insertion delay and skew per corner and mode |
| `make power` | standard-cell idle power against the sustained workload on the final database, with the hold buffers' share by class |
| `make hold-count`, `make hold-count-faults`, `make hold-margins` | hold buffers by what they drive (at most `HOLD_SI_MAX`, 1,000, may serve SI pins), the count on 1,001 planted ones, and each endpoint's hold slack at the tree, at global route and at sign-off with the slack lost per class (needs a sign-off run's parasitics) |
| `make floorplan-check ODB=...` | the frozen outline, macro places, pin sides, routing layers and scan chains of a placed database |
| `make eco` | the repair stage on the routed block (port buffers, slew, hold) into a database of its own, routed whole again |
| `make picture`, `make eco-picture` | the pictures above, from the final DEF, and from the ECO's and the frozen final DEF (scripts/eco_picture.py) |
| `make kit-update` | the banned cells, layer RC and extraction rules of the late kit update, derived from the installed kit under build/eco/kit |
| `make eco-kit`, `make eco-kit-trial` | the kit-update ECO on the frozen final database, redone when its inputs change, and its edits and repair alone on an unrouted copy; it routes over kept wires and then runs a repair round (`ECO_ROUND=all` routes every signal net again, as release 1.0 did); its sessions take `ECO_CORES` threads (12); `ECO_RIPUP_PASSES` (1) further passes route again, each in a session of its own, the nets in or near a violation that the route left and the tree's nets with a non-default rule (eco/ripup_pass.tcl); the repair aims 26% below the slew limit (`ECO_SLEW_MARGIN`) and repairs hold to 1 ps on scan hops (`ECO_HOLD_MARGIN_SI`) and 10 ps elsewhere (`ECO_HOLD_MARGIN`) |
| `make eco-repair-round`, `make eco-finish` | the repair round alone on the first round's database, and the flow's final report and GDS of the ECO database |
| `make check-eco-wires`, `make check-eco-wires-faults` | the ECO's signal nets against the frozen final DEF (kept, kept with the router's patches, or rewired and why: new net, pins changed, cell moved or resized, clock rule, wire over a changed cell, routed again by a further pass, router's own choice; a net with two or more pins and no wire fails) and new wires against the clock rule's spacing, for the round over kept wires; both checks on planted faults |
| `make kept-wire-study`, `make router-check ODB=...` | the round over kept wires on the platform's example design, built under build/study, with the read-back after an in-session extraction, a round cut short and mended by one further pass, and a second round on the first round's database; the detailed router's own check of a database as it reads it (eco/worker_dump.tcl and eco/worker_run.tcl read the violations of one worker of a route, runs/route_eco.rst) |
| `make eco-checks`, `make eco-own-checks`, `make check-eco-changes-faults` | banned instances, macro and pin places and the share of cells touched by the ECO, every own check on the ECO database (with check-eco-wires on the round over kept wires), and the change check on planted faults |
