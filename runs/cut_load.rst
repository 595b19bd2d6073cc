A load cut by ring_rst_n in its first ring_clk cycles
=====================================================

A reload of a valid, inactive slot whose CMD write was followed within
about 10 ns by ring_rst_n left the slot valid with its old key. A query
after the reset showed it valid, a switch to it was accepted, and the next
TLP of the substream left under the retired key. The interface chapter
(Resets, Commands) has a load that a reset drops leave its slot invalid.

Cause
-----

The node sets busy and its registered request at the ring_clk edge that
takes the CMD frame's last byte (E0). The request toggle of ring_cdc moved
only at the next ring_clk edge, and both ends of the toggle were cleared by
either reset. ring_rst_n reaches the node through its reset synchronizer,
which asserts at once, so a ring reset before E0 + 8 ns cleared the
request and the toggle before the toggle moved, and the command never left
the ring side. Once the toggle had moved, the clk copy of ring_rst_n
(cmd_abort, two stages) could still clear the three-stage request
synchronizer before the request was seen. In the key slots the load's
invalidation (load_accept) required cmd_abort low, so a copy that asserted
in the CMD_EXECUTE cycle also left the slot as it was.

Repair
------

* ring_cdc: both ends of the request toggle clear on rst_n alone, the ring
  end by the ring_clk copy of rst_n. A ring reset clears neither end, so a
  command that the node has taken always reaches the core, and it never
  leaves the two ends unequal, so a cleared toggle cannot read as a new
  command. The acknowledge toggle still clears at both ends on either
  reset.
* ide_keyslot: a command that arrives while cmd_abort is asserted is still
  taken into CMD_EXECUTE and then dropped with no result. A load that would
  be accepted (``load_fits``: slot not active, not held, not the target of
  a pending switch) clears its slot's valid bit in CMD_EXECUTE whether or
  not cmd_abort is asserted. Only ``load_accept``, which starts the load,
  still needs it low.

With a ring reset at E0 + x, x under 8 ns, the toggle moves at E0 + 8 ns
and the core takes the command three to four clk cycles later, at least
two cycles after cmd_abort has risen, which lasts at least the 4 ring_clk
cycles of the reset. The Murphi message model executes a command in one
step at the core; a load cut in the RTL now ends as that step followed by
the model's ring_rst_n rule, and a cut switch or query as a command never
sent, so the model's abstraction covers the repaired crossing
(``model-cut-1``: both models, no error found; 3,236,218 and 114,880
states).

The test
--------

The last two cases of the ``resets`` run reload slot 0 of substream 18
(slot 1 active, slot 0 valid with key A) with key B and cut the reload
with ring_rst_n at its minimum length, a set time after E0 (74 cuts: every
0.5 ns over the first 20 ns, then coarser to 154 ns), and again with clk
moved by half a period (35 cuts). Cuts fall just before and just after the
ring_clk edges at E0 + 8 and E0 + 16 ns. After each cut a query must show
slot 0 invalid or valid, a switch must give 4 or 0 to match, and after 0
the next TLP must leave under key B at its initial count, every beat
compared with the reference model's (doc/verification.rst, Runs).

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - resets run
     - cuts (slot invalid / new key / failed)
     - all twelve runs
   * - bench-cut-0
     - before the repair (1562cae)
     - FAIL
     - 35 / 18 / 21 and 17 / 3 / 15
     - 11 passed, 1 failed (5.03 s)
   * - bench-cut-1
     - repaired (29f7469)
     - pass, 1.34 s
     - 56 / 18 / 0 and 32 / 3 / 0
     - 12 passed (5.90 s)

Every failing cut of bench-cut-0 lies from 0.1 to 10.1 ns after E0 (and
0.35 to 10.1 ns at the second phase) and looks the same: the query shows
slot 0 valid, the switch gives 0, and the TLP leaves with K = 0 under key A
at its count::

   ERROR cycle 17778 (17778500) case 10: tlp 53 on substream 18 (stream 6 class 0) beat 5 is 4647974c, expected 24362460 (slot 0 count 3000)
   load cuts: xxxxxxxxxxxxxxxxxxxxxiiiiiiiiiiiiiiiiiiiiiiiiiiiiiiiiiiinnnnnnnnnnnnnnnnnn (i slot invalid, n new key, x failed)
   load cuts by ring_rst_n: 74, slot invalid 35, new key 18, failed 21

bench-cut-0 ran the new bench, model and cases against the tree of
1562cae in a scratch copy. With the repair the last cut that finds the
slot invalid is 49.35 ns after E0 and the first that finds key B 50.6 ns.
ring_rst_n is never asserted at E0 itself, where whether the node takes
the write is a race in simulation (doc/verification.rst, Not covered).

``func-cut-1``, ``signoff run signoff/ide_tx.toml --only
lock,design,bench,coverage,mutants -j 4`` at fea8e6e: SIGNOFF PARTIAL, 5
passed. Coverage 98.98% of lines and 97.32% of branches, mutants 28 of 30
and 15 of 20 (survivors 1 and 27, and 96, 99, 103, 105 and 106 in control,
all in ide_tx, ide_keyslot's bank write, ide_framer and ide_ghash; none in
the repaired lines), 43 min for the mutants beside the flow.

The new layout
--------------

The repair is laid out anew from the repaired RTL with release 1.2's flow;
no ECO of a routed database was made for it. The outline that the
floorplan derives from the repaired netlist is the frozen one (die
243.810 x 162.540 um, core 239.490 x 158.220 um, 53.7%).

``finish-cut-1``, ``make finish`` from an empty build at fea8e6e: 100,733
cells after placement (repair +1.6 ps); after the tree the chains were
stitched again in tree order (1,111 flops on chains 0 to 5, 1,107 and 477),
637, 3 and 206 hold buffers were added, and the tree's setup repair ended
at +15.4 ps, short of its 40 ps target on u_gate_ring's ENA pin, on the
tl_ready port and on u_ring_cdc.u_core_reset_copy.chain[0]/D. At global
route: 871,166 um of wire, no overflow, setup +13.6 ps (u_gate_ring's ENA)
and +13.8 ps (rst_n to tl_ready, whose path shares the rst_n trunk with the
removal path of u_core_reset.chain[0], where hold repair added a buffer at
the port), hold +7.35 ps. Detailed route went to 0 violations and wrote
the final database, but the machine was replaced before the final report
ended, and nothing of the run was kept.

``finish-cut-2`` ran the same stages on a new machine and gave the same
figures to global route. Its detailed route took 2 h 21 min (35.9 GB) and
reached 0 violations at iteration 28; the whole ``make finish`` took
3 h 44 min. The final database has 103,812 standard cells and
12,957.0 um2 of cell area (finish-restitch-3, on the RTL before the repair:
103,175 and 12,908.4 um2) and 692,206 um of detailed wire. Own checks on it:

.. list-table::
   :header-rows: 1

   * - check
     - run
     - result
   * - SLVT share (at most 35%)
     - vt-cut2
     - 13.4%, PASS
   * - outline, macros, pins, scan flops
     - fp-cut2
     - 0 failures
   * - hold buffers serving SI pins (at most 1,000)
     - holdcount-cut2
     - 11 of 1,007 (finish-restitch-3: 2 of 446), PASS
   * - scan shift
     - scan-cut2
     - all 8 chains shift through, 9 passed
   * - standard-cell idle power (at most 15% of the workload)
     - power-cut2
     - 12.18% (6.434 of 52.832 mW), gate-level tx_busy_pct 100.00, PASS

The hold buffers after the tree are those of finish-cut-1 (637, 3 and 206);
why they are more than twice finish-restitch-3's 376 was not read.

The machine was replaced after finish-cut-2 and its build was lost.
``finish-cut-3`` ran ``make finish`` again from an empty build at f5c8891,
whose RTL, flow and scripts are those of finish-cut-2: 3 h 20 min, with the
same figures wherever read, from the tree's repair to the detailed wire
(692,206 um), and the same 103,812 cells and 12,957.0 um2; ``make picture``
drew from it the same PNG, byte for byte. Its final database is the one
signed off below.

Sign-off of the new frozen block
--------------------------------

``se12``, ``signoff run signoff/ide_tx.toml --record -j 12`` on
finish-cut-2's database at 56d2493, alone: SIGNOFF PASS, 29 passed, with
frozen, antenna, rebuilt and levels N/A and the record written, not
compared. Setup +28.0 ps at SS, hold +5.6 ps, 92.46 mW, 12,957 um2 of
cell area, 692,210 um of wire, 98,607 cells after synthesis, 34,943 timed
endpoints and 17 exceptions over 1,662 of them; first ciphertext after 31
cycles, tx_busy_pct 100 in the workload and in the 3-DW run. The longest
checks: rtl 4,213 s, mutants 3,762 s, routing 2,727 s, drc 2,424 s, ir
2,146 s, gatesim 1,995 s, power 1,503 s, lvs 866 s. It rewrote the ide_tx
rows of runs/signoff.csv. The run was not made with the release bars, and
the machine was replaced after it, so its database was not kept.

``se13``, ``signoff run signoff/ide_tx.toml --release -j 12`` on
finish-cut-3's database at 8a9d617, against se12's record, alone: the
release bars, and SIGNOFF PASS, 1 h 16 min 57 s, 28.4 GB max RSS::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  slack        42 of 42 items passed, 940 s
   PASS  gatesim      24 of 24 items passed, 1719 s
   PASS  ir           2 of 2 items passed, 2004 s
   PASS  drc          3 of 3 items passed, 2261 s
   PASS  routing      5 of 5 items passed, 2740 s
   PASS  mutants      2 of 2 items passed, 3947 s
   PASS  rtl          7 of 7 items passed, 4434 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS ide_tx: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every recorded figure equals se12's. Setup +28.0 ps at SS (+88.5 TT,
+121.6 FF), hold +30.1 ps at SS, +14.8 TT, +5.6 FF; shift setup +594.6 ps
at SS; worst slew 301.3 ps (limit 320); static IR drop 1.77% on VDD and
2.74% on VSS (limit 3%); 92.46 mW; 0 of 103,969 signal nets open; DRC on
85 of the die's 425 windows; the RTL compare proved 7,934 of 8,381
registers, the other 447 compare points by 64 random runs of 20,000 cycles;
coverage 98.98% of lines and 97.32% of branches; mutants 28 of 30 and 15 of
20 in control (the same survivors as func-cut-1).

Own checks of the new frozen block
----------------------------------

``own-cut3``, ``make -k own-checks hold-count`` on the same database with
se13's parasitics, 44 min beside the first session of the kit-update ECO:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset check
     - 11 passed
   * - SLVT share (at most 35%)
     - 13.4%, PASS
   * - scan shift
     - all 8 chains shift through, 8,250 flops, 9 passed
   * - clk insertion (at most 350 ps, build target 320 ps)
     - 324.3 ps at SS (target missed), 214.6 ps at FF, PASS
   * - clk skew (at most 80 ps, build target 60 ps)
     - **83.0 ps at SS, FAIL**; 55.1 ps at FF
   * - round path and GHASH loop reserve (at least 55 ps)
     - +58.7 ps and +194.2 ps, PASS
   * - outline, macros, pins, scan flops
     - 0 failures
   * - standard-cell idle power (at most 15% of the workload)
     - 12.18% (6.434 of 52.832 mW), gate-level tx_busy_pct 100.00, PASS
   * - hold buffers serving SI pins (at most 1,000)
     - 11 of 1,007, PASS

The clock check judges late arrivals with the SDC's 5% derates over the
7,784 clk sinks, the nine SRAM clock pins among them. At SS the two latest
are the clock pins of u_keyslot's counter banks 0 and 1 (324.3 and
322.9 ps), and the earliest is a round-key flop of u_ring's unit 3
(241.3 ps); every other sink lies within 78.0 ps of it (the hash-subkey
bank's clock pin at 319.3 ps), so those two pins alone take the skew over
80 ps. Without derates the skew is 79.1 ps. Sign-off's own skew figure,
which it reads between launching and capturing registers, is 63.1 ps
(se13, not judged against this limit). The spread of the arrivals was read
by a copy of the check's session that wrote every sink's arrival to a file
outside the repository.

