Release run from a clean checkout
=================================

The release run builds the frozen block and its kit-update ECO from a clean
clone of the repository with an empty build folder, and runs the whole
sign-off with the release bars and every own check on both databases::

   git clone <repository> ide_tx && cd ide_tx
   ln -s <empty folder> build
   make signoff SIGNOFF_FLAGS=--release JOBS=12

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

What is open
~~~~~~~~~~~~

- The release run is not complete. rel-1 made the frozen block from a clean
  checkout and signed it off, but held and then ended its own ECO, so the
  ECO database of the release is eco-5 from the third pass's build, signed
  off by se3, and not one rebuilt from the clean checkout. A whole
  ``make signoff`` from an empty build takes about 6 h 30 min on this
  machine: flow 2 h 34 min, sign-off 1 h, ECO about 1 h 40 min (its
  detailed route 1 h 15 min in eco-5), sign-off 1 h 9 min, with the own
  checks beside the ECO and the second sign-off run.
- ``make eco-own-checks ECO_CLOCK_CHECK=0`` and the ECO half of the new
  ``make signoff`` recipe did not run in rel-1.
- The flow's stages ran about 25% slower in rel-1 than in the third pass;
  the cause was not found (same threads, the machine otherwise idle).
