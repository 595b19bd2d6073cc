Release run from a clean checkout
=================================

The release run builds the frozen block and its kit-update ECO from a clean
clone of the repository with an empty build folder, and runs the whole
sign-off with the release bars and every own check on both databases::

   git clone <repository> ide_tx && cd ide_tx
   ln -s <empty folder> build
   make signoff SIGNOFF_FLAGS=--release JOBS=12

It ran in two parts on one clone and one build folder: rel-1 built the
frozen block and signed it off, and rel-2 ran the same command again, found
every flow stage up to date and went on through the ECO and its sign-off.
It ran on the 15-core, 47 GB design machine with a 56 GB swap file and the
kernel's compressed swap cache (zswap, lzo, at most 20% of memory) switched
on; both are settings of the machine and not part of the repository. The
flow and the ECO run on 8 threads (``FLOW_CORES``), as in every earlier
run, so their results can be compared bit for bit; ``JOBS=12`` gives the
sign-off runs twelve jobs.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - se2
     - ``signoff run signoff/ide_tx_eco.toml -j 7 --release`` on eco-5, beside
       the synthesis and placement of the release run
     - SIGNOFF FAIL: 30 checks passed, rtl erred (its read of the RTL had
       not ended after the 60 minutes of patience 4); 1 h 9 min 43 s
   * - rel-1
     - ``make signoff SIGNOFF_FLAGS=--release JOBS=12`` on a clean clone
     - flow to GDS with every database equal to finish-ru4-3; whole run of
       the frozen block SIGNOFF PASS (30 passed); every own check passed; the
       ECO was held for se3 and the run ended at 00:20 without it
   * - se3
     - ``signoff run signoff/ide_tx_eco.toml -j 8 --release`` on eco-5, patience
       6, beside rel-1's own checks
     - SIGNOFF PASS: 31 passed; 1 h 9 min 19 s
   * - rel-2
     - ``make signoff SIGNOFF_FLAGS=--release JOBS=12`` again in rel-1's clone
       and build folder
     - flow up to date; frozen block SIGNOFF PASS again (30 passed) and every
       own check passed; ECO database equal to eco-5, SIGNOFF PASS (31
       passed) and every own check passed; make ended with status 0

se2
---

The whole ECO run with the release bars started at 19:06, beside a first
start of the release run that was stopped in synthesis at 19:36 to change
the order of ``make signoff``; rel-1 started at 19:37. se2's first 50
minutes, in which the rtl compare reads the RTL, met the synthesis of both
starts and rel-1's placement, and the machine held 47 GB of memory and 28 GB of
swap. Every check but one passed::

   PASS  frozen       4 of 4 items passed, 2098 s
   PASS  slack        42 of 42 items passed, 2131 s
   PASS  electrical   13 of 13 items passed, 2109 s
   PASS  ir           2 of 2 items passed, 2969 s
   ERROR rtl          0 of 1 items passed, 3736 s
        error run: read_slang: yosys had not finished after 60 minutes (patience = 3 triples every time-out)
   PASS  mutants      2 of 2 items passed, 4128 s
   PASS  drc          3 of 3 items passed, 4139 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL ide_tx_eco (not signed off): 30 passed; failed: rtl; not applicable: antenna, rebuilt, levels

The yosys process of the read held 19.5 GB with 6.6 GB more in swap, and
had 14 minutes of processor time after 48 minutes; the mutants' two proof
models held 9.8 and 8.5 GB with 5.3 and 6.5 GB in swap, and the checker
itself 8.4 GB in swap. The figures equal se1's: setup +15.4 ps at SS, hold
+9.6 ps at FF, worst slew 318.6 ps, IR 1.96% and 2.40%, power 93.44 mW,
mutants 27 of 30 and 15 of 20. Both configurations now have patience 6
(commit 3cd1bbd); rel-1's sign-off runs read that configuration.

rel-1
-----

A clean clone of commit 6610f49, with ``build`` linked to an empty folder,
ran ``make signoff SIGNOFF_FLAGS=--release JOBS=12`` from 19:37. The clone
was fast-forwarded to 3cd1bbd at 20:19, during the clock-tree stage: that commit
changes only the patience of the two sign-off configurations, which the
flow does not read, and no stage stamp names them.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - note
   * - synthesis
     - 13 min 1 s
     - beside se2's first 13 minutes, 6.7 GB peak
   * - floorplan
     - 2 min 5 s
     -
   * - placement
     - 11 min 23 s
     -
   * - clock tree and repair
     - 18 min 4 s
     -
   * - global route
     - 11 min 33 s
     -
   * - detailed route
     - 1 h 29 min 30 s
     - 37.5 GB peak, alone; violations 39,809, 7,025, 5,805, 162, 2, ..., 0
       after 23 iterations, the same sequence as route-ru4-5
   * - fill, final report, GDS
     - 8 min 12 s
     -
   * - whole sign-off run of the frozen block, ``--release``
     - 1 h 0 min 31 s
     - alone, 12 jobs, patience 6; SIGNOFF PASS
   * - own checks of the frozen block
     - 46 min 19 s
     - beside se3; every own check passed
   * - kit-update ECO
     - held
     - its OpenROAD session was stopped (SIGSTOP) at 23:12:13, as it read the
       frozen database, to give se3 the machine, and the run was ended at
       00:20, so the ECO, its sign-off run and its own checks did not run

The flow's stages ran about 25% slower than the same stages in the third
pass (detailed route 1 h 29 min against 1 h 11 min) with the same threads
and memory; the machine was otherwise idle during the route.

The flow repeats
~~~~~~~~~~~~~~~~

Every database of rel-1 equals that of the third pass (finish-ru4-3), which
signoff-5 signed off and eco-5 took through the kit update::

   file                 finish-ru4-3   rel-1          (md5, first 12 digits)
   1_2_yosys.v          554e78b76175   554e78b76175
   3_place.odb          a8b6a769fce2   a8b6a769fce2
   4_cts.odb            37f23d8fb71f   37f23d8fb71f
   5_1_grt.odb          a8489b3fddf8   a8489b3fddf8
   5_route.odb          88e669415d87   88e669415d87
   6_final.odb          aa72023577bf   aa72023577bf
   6_final.def          1bf7767503a0   1bf7767503a0
   6_final.v            cda261f6b3a8   cda261f6b3a8

The GDS files differ in 237 records, all of them the dates of the library
and of its structures (BGNLIB, BGNSTR), and in no other of their 17,245,815
records; the SPEF files differ only in their ``*DATE`` line. Since the ECO
reads only the frozen final database, the committed scripts and the
installed kit, and its stamp inputs in rel-1 equal those of eco-5, the
ECO that rel-1 held would have started from the same database as eco-5.
Whether it also ends in the same database was not shown: the ECO was not
run to its end here.

Sign-off of the frozen block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   signoff 1.6d: ide_tx (block, asap7)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 99 s
   PASS  equiv        6 of 6 items passed, 139 s
   PASS  coverage     3 of 3 items passed, 166 s
   PASS  electrical   13 of 13 items passed, 701 s
   PASS  slack        42 of 42 items passed, 708 s
   PASS  lvs          7 of 7 items passed, 768 s
   PASS  power        4 of 4 items passed, 973 s
   PASS  gatesim      24 of 24 items passed, 1211 s
   PASS  drc          3 of 3 items passed, 1643 s
   PASS  ir           2 of 2 items passed, 1648 s
   PASS  routing      5 of 5 items passed, 2146 s
   PASS  mutants      2 of 2 items passed, 3466 s
   PASS  rtl          7 of 7 items passed, 3505 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS ide_tx: 30 passed; not applicable: frozen, antenna, rebuilt, levels

report.json gives ``"release": true``. Every figure equals signoff-5's:
setup +46.4 ps at SS, +119.4 ps at TT and +145.2 ps at FF (rst_n to
tl_ready; register paths +214.3 and +294.2 ps), hold +32.5 ps at SS,
+14.7 ps at TT and +4.2 ps at FF, shift setup +623.1 ps at SS, worst slew
299.9 ps, IR 1.94% (VDD) and 2.36% (VSS), power 92.76 mW, coverage 98.98%
of lines and 97.32% of branches, mutants 28 of 30 and 15 of 20, rtl 7,935
of 8,381 registers proved and no difference in 64 random runs of 20,000
cycles, record 22 of 22 figures within 2% of runs/signoff.csv. The rtl
compare's read of the RTL ended within the run's first 48 minutes, with 33
GB of swap in use at its peak.

Own checks of the frozen block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -k own-checks`` on rel-1's final database with its sign-off
parasitics, beside se3, from 23:11:59 to 23:58:18; every check passed with
the figures of own-5::

   xcheck         11 passed, 0 failed
   check-vt       PASS SLVT share 13.8%, limit 35.0%
   scan-shift     9 passed, 0 failed (8 chains, all 8250 scan flops)
   clock-check    16 passed, 0 failed
                  func slow: insertion 298.7 ps, skew 72.6 ps (target 60 ps missed)
                  func fast: insertion 194.6 ps, skew 47.2 ps
   reserve-check  PASS round_path: 73.3 ps, PASS ghash_loop: 192.9 ps, reserve 55 ps
   floorplan      check_floorplan: 0 failures
   power          gate-level workload tx_busy_pct 100.00
                  PASS standard-cell idle power 12.17% of the workload, at most 15%

se3
---

With rel-1's flow repeating the third pass bit for bit, the ECO database
eco-5 was signed off with the release bars while rel-1's own checks ran and
its ECO was held::

   signoff 1.6d: ide_tx_eco (block, asap7)
   PASS  frozen       4 of 4 items passed, 401 s
   PASS  equiv        6 of 6 items passed, 190 s
   PASS  ir           2 of 2 items passed, 2577 s
   PASS  drc          3 of 3 items passed, 3262 s
   PASS  routing      5 of 5 items passed, 3302 s
   PASS  mutants      2 of 2 items passed, 3908 s
   PASS  rtl          7 of 7 items passed, 4031 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS ide_tx_eco: 31 passed; not applicable: antenna, rebuilt, levels

report.json gives ``"release": true``. The rtl compare's read ended within
the run's first 55 minutes with up to 36 GB of swap in use; the check
proved 7,934 of 8,381 registers and the 447 GHASH carry points that rest on
random cycles showed no difference in 64 runs of 20,000 cycles.
Equivalence proved all 8,257 registers against the frozen synthesized
netlist, and ``[frozen]`` found no change of ports, pins, pin order or
outline. The other figures equal se1's and se2's (setup +15.4 ps at SS,
hold +9.6 ps at FF, worst slew 318.6 ps, IR 1.96% and 2.40%, power 93.44
mW), except the mutants: 28 of 30 (one more proved equivalent, against 27
of 30 in se2, where that proof did not end in time) and 15 of 20.

rel-2
-----

rel-1's clone and build folder were kept. The clone was fast-forwarded from
3cd1bbd to 90d3fa6, whose commits changed only run records, the README and
the pending list, and ``make signoff SIGNOFF_FLAGS=--release JOBS=12`` ran
again from 00:56. Every stage stamp of the flow matched, so ``make finish``
did nothing, and the recipe ran all of its sign-off part from the frozen
block's sign-off run on.

.. list-table::
   :header-rows: 1

   * - part
     - time
     - note
   * - whole sign-off run of the frozen block, ``--release``
     - 1 h 16 min 17 s
     - alone, 12 jobs; SIGNOFF PASS, 30 passed
   * - own checks of the frozen block
     - 20 min 24 s
     - beside the ECO; every own check passed
   * - kit-update ECO
     - 1 h 58 min 30 s
     - detailed route 1 h 34 min 0 s, 38.8 GB peak; violations 38,980,
       6,639, 5,585, 130, 6, ..., 0 after 25 iterations, the same sequence
       as eco-5
   * - whole sign-off run of the ECO database, ``--release``
     - 1 h 19 min 29 s
     - 12 jobs, beside the ECO database's own checks; SIGNOFF PASS (31 passed)
   * - own checks of the ECO database
     - 43 min 15 s
     - beside its sign-off run, with the flow's parasitics from the updated
       rules; every own check passed
   * - clock check of the ECO database
     - 8 min 40 s
     - with the ECO sign-off run's parasitics, after it; 16 of 16 passed

The detailed route of the ECO took 1 h 34 min here against 1 h 15 min in
eco-5, with the same threads and the same violations in every iteration,
which matches the slower flow of rel-1.

The frozen block signs off again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second whole run of the frozen block gave SIGNOFF PASS with 30 checks
passed and ``"release": true``, and each of its 109 figures equals rel-1's
but the simulation time of the RTL bench (2.769 s against 2.808 s). Its rtl
and mutants checks ended last, at 4,450 s and 4,397 s. The own checks gave
rel-1's figures again (xcheck 11 of 11, SLVT 13.8%, 8 chains and 8,250 scan
flops, clock 298.7 and 72.6 ps at SS, 194.6 and 47.2 ps at FF, reserve +73.3
and +192.9 ps, floorplan 0 failures, idle 12.17%).

The ECO repeats
~~~~~~~~~~~~~~~

The ECO read rel-1's frozen database, which equals finish-ru4-3's, and
wrote the database of eco-5 again::

   file                 eco-5          rel-2          (md5, first 12 digits)
   6_final.odb          704abd0e1a9d   704abd0e1a9d
   6_final.def          ad1bed5cdde3   ad1bed5cdde3
   6_final.v            e7150ea5dedd   e7150ea5dedd

Its timing reports before and after the edits are equal to eco-5's, the
ECO's own SPEF differs only in its date line, and the GDS files differ in
209 of their 17,307,089 records, all of them dates (BGNLIB, BGNSTR).

Sign-off of the ECO database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   signoff 1.6d: ide_tx_eco (block, asap7)
   PASS  frozen       4 of 4 items passed, 382 s
   PASS  equiv        6 of 6 items passed, 198 s
   PASS  slack        42 of 42 items passed, 1501 s
   PASS  ir           2 of 2 items passed, 2223 s
   PASS  routing      5 of 5 items passed, 3267 s
   PASS  mutants      2 of 2 items passed, 4528 s
   PASS  rtl          7 of 7 items passed, 4742 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS ide_tx_eco: 31 passed; not applicable: antenna, rebuilt, levels

report.json gives ``"release": true``, and each of its 114 figures equals
se3's but the simulation time of the RTL bench: setup +15.4 ps at SS,
+118.3 ps at TT and +144.5 ps at FF, hold +34.0, +17.8 and +9.6 ps, shift
setup +618.8 ps at SS, IR 2.40% (16.8 mV), wire capacitance 134.6 pF,
mutants 28 of 30 and 15 of 20, rtl 7 of 7 items. The rtl check ended last,
at 4,742 s, with up to 29 GB of swap in use while it read the RTL beside the
mutants and the own checks.

The own checks of the ECO database, beside that run and after it::

   check-banned       PASS no banned instances (0 of 256,123)
   check-eco-changes  macros 9 frozen, 0 changed; pins 117 frozen, 0 changed
                      change     banned   rest
                      added        4040      8
                      removed      2020      0
                      resized      5825     30
                      moved           0      0
                      touched     11885     38   of 110102 standard cells
                      PASS no macro or pin moved, 0.03% touched beyond the
                      banned replacements, limit 6.0%
   check-vt           PASS SLVT share 8.0%, limit 35.0%
   scan-shift         9 passed, 0 failed (8 chains, all 8250 scan flops)
   floorplan          check_floorplan: 0 failures
   power              gate-level workload tx_busy_pct 100.00
                      PASS standard-cell idle power 11.95% of the workload
                      (6.431 of 53.811 mW), at most 15%
   clock-check        16 passed, 0 failed
                      func slow: insertion 302.1 ps, skew 72.7 ps (target 60 ps missed)
                      func fast: insertion 198.0 ps, skew 48.6 ps

``make signoff`` ended at 05:39:13 with status 0, after 4 h 43 min. With
the 2 h 34 min of rel-1's flow, a whole ``make signoff`` takes about
7 h 17 min on this machine at the speed of these runs.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` then wrote the views of the release's ECO database under
``build/handoff`` (591 MB, exit status 0, 11 min 32 s): GDS, final netlist,
abstract LEF, SDC by mode and corner, Liberty and SPEF per corner from
rel-2's sign-off parasitics, and the ECO scripts. Each corner's Liberty was
written in an OpenROAD session of its own. The clock-to-output of dl_valid
in the first table entry is 451.1 ps in the slow view and 272.6 ps in the
fast one, so the fast view does not carry the slow corner's delays.

What is open
------------

- The release ran in two parts. rel-1 ended after the frozen block's own
  checks, and rel-2 took up the same clone and build folder, at a commit
  that changed only records, and ran the command again. A single
  ``make signoff`` from an empty build folder would take about 7 h 17 min,
  longer than the window in which a run on this machine can be kept.
- The flow's stages ran about 25% slower in rel-1 than in the third pass,
  and the ECO's detailed route about 25% slower in rel-2 than in eco-5, with
  the same threads and the same results; the cause was not found.
- The round over kept wires (repair_stage in the pending list) is still
  open. The release's ECO routes every signal net again. (Release 1.1 closed
  it: see "Release 1.1 (rel-3)" below.)

Release 1.1 (rel-3)
-------------------

Release 1.1 changes only the kit-update ECO, which now routes over kept
wires by default (``ECO_ROUND ?= kept``). rel-3 is ``make signoff
SIGNOFF_FLAGS=--release JOBS=12`` in a clean clone at commit 170d838 with an
empty HOME, on the build folder of rebuild-2, which had made the frozen block
from an empty build folder (every database equal to finish-ru4-3 by md5).
The ECO's two stamps were removed first, so the recipe found every flow
stage up to date and ran the frozen block's sign-off, its own checks beside
the whole ECO, and the ECO's sign-off with its own checks and the clock
check. It ran on the same 15-core, 47 GB machine with the same swap file
and zswap.

.. list-table::
   :header-rows: 1

   * - part
     - time
     - note
   * - whole sign-off run of the frozen block, ``--release``
     - 57 min 19 s (16:00:01 to 16:57:20)
     - alone, 12 jobs; SIGNOFF PASS, 30 passed; setup +46.4 ps, hold +4.2
       ps at FF, power 92.76 mW, wire 698,891 um, as in rel-1
   * - own checks of the frozen block
     - beside the ECO
     - every own check passed with rel-1's figures: xcheck 11 of 11, SLVT
       13.8%, 8 chains and 8,250 scan flops, clock 298.7 and 72.6 ps at SS,
       194.6 and 47.2 ps at FF, reserve +73.3 and +192.9 ps, floorplan 0
       failures, idle 12.17%
   * - kit-update ECO over kept wires (``make eco-kit``, 12 threads)
     - 1 h 34 min 31 s (16:57:20 to 18:31:51)
     - first round ended at 17:46:40 with the same violations as eco-14
       (34,525 ... 0 in iterations 0 to 9); repair round 272, 7, 1, 1, 0;
       after it setup +28.0 ps at SS, hold +9.8 ps at FF, round path +34.8
       ps, no slew or capacitance violation
   * - whole sign-off run of the ECO database, ``--release``
     - about 51 min (from 18:31:51; its last check, rtl, ended at 3,068 s)
     - 12 jobs, beside the ECO database's own checks; SIGNOFF PASS (31
       passed)
   * - own checks of the ECO database
     - beside its sign-off run
     - every own check passed, check-eco-wires among them (97,185 kept, 0
       rewired by the router's own choice; ndr-spacing passed), 0 banned,
       0.04% touched, SLVT 8.0%, 8 chains and 8,250 scan flops, floorplan 0
       failures, idle 11.95%
   * - clock check of the ECO database
     - after it, to 19:29:56
     - 16 of 16 passed: insertion 302.1 ps at SS and 198.2 ps at FF, skew
       73.1 ps at SS (build target 60 ps missed) and 49.1 ps at FF

``make signoff`` ended at 19:29:56 with status 0 after 3 h 29 min 55 s, at
42.2 GB max RSS (the ECO's detailed route). With the 2 h 28 min 25 s of
rebuild-2's ``make finish`` from an empty build folder, a whole ``make
signoff`` of release 1.1 takes about 6 h on this machine.

The ECO repeats
~~~~~~~~~~~~~~~

From the frozen database that equals finish-ru4-3, rel-3's ECO wrote
eco-14's databases again::

   file                   eco-14         rel-3          (md5, first 12 digits)
   6_1_fill_round1.odb    3d45032bddec   3d45032bddec
   6_final.odb            b1913f1cbc43   b1913f1cbc43
   6_final.def            12069b4c6ee9   12069b4c6ee9
   6_final.v              7d49e77f52a1   7d49e77f52a1

so the figures, checks and hand-off views of eco-14 (se5, own-eco14,
clock-eco14, reserve-eco14, handoff-eco14) stand for rel-3's ECO database
too.

Sign-off of the ECO database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   signoff 1.6d: ide_tx_eco (block, asap7)
   PASS  routing      5 of 5 items passed, 1891 s
   PASS  rtl          7 of 7 items passed, 3068 s
   PASS  mutants      2 of 2 items passed, 3069 s
   SIGNOFF PASS ide_tx_eco: 31 passed; not applicable: antenna, rebuilt, levels

report.json gives ``"release": true``, and each of its 114 figures equals
se5's but the simulation time of the RTL bench (2.721 s against 2.427 s):
setup +28.0 ps at SS, hold +9.8 ps at FF, worst slew 319.5 ps, and the rest
as in runs/route_eco.rst, "Signed off: eco-14 against eco-5".
