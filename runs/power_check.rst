Idle power check
================

The specification limits the power of the standard cells of ide_tx while
the link is up and no TLP is sent to 15% of their full-load power, both
taken from the testbench's idle and sustained runs.
``scripts/power_check.sh [ODB] [SPEF]`` measures both figures on a database
and exits non-zero when the ratio is over the limit, or when any input,
window or tool is missing. It is run as ``make power`` (``6_final.odb``
with ``6_final.spef``) or ``make power ODB=... SPEF=...``.
``SPEF=global_routing`` replaces the extracted parasitics by an estimate
from global routing, for a database that has not been routed in detail.
Its files are written to ``build/power`` unless ``POWER_BUILD`` names
another folder.

Method
------

OpenROAD writes the netlist of the database (``write_verilog``, cells
without signal pins removed). Verilator builds it under the project's
testbench ``tb/ide_tx_tb.sv`` with cell models made from the ASAP7 TT
Liberty of the RVT cells and the macro models in ``rtl/macros``. Yosys
reads the Liberty (``read_liberty -ignore_miss_func``) and writes a
behavioural module for every combinational cell, flop and latch into the
build folder, with every flop a nonblocking posedge process. Yosys leaves
out the integrated clock gates, which are modelled in
``scripts/power_icg.v`` from their statetable: a latch on ``ENA | SE`` that
is transparent while ``CLK`` is low, and ``GCLK = CLK & latch``. Only the
RVT cells are modelled, so the simulation copy of the netlist names the RVT
cell for every LVT and SLVT cell. A small top above the testbench dumps a
VCD of the netlist, with every cell pin but without the nets inside the
cells, between two times given as plusargs. The simulator is rebuilt only
when the netlist, the testbench or a model changes.

Both resets are low from time 0, which Verilator does not treat as an edge,
so the simulator is built with ``--x-initial-edge`` to give the
asynchronous flops of the reset synchronizers the edge that an
event-driven simulator sees. Verilator runs without its DFG optimisation
and exits before the C++ is compiled (``make -j 2``), which keeps every
step within 3 GB. A build with the DFG optimisation and the compile in the
same run was stopped at 3.5 GB.

Each of the runs ``+test=idle`` and ``+test=workload`` is made twice. The
first run must end in ``BENCH PASS`` and gives the window from the bench's
``FIGURE idle_start_ns`` and ``idle_end_ns`` (or ``workload_start_ns`` and
``workload_end_ns``). The second run dumps exactly that window, and the
script checks that the first and last time stamps of the VCD are its
bounds.

``scripts/power.tcl`` reads the TT Liberty files of the three Vt flavours
and of the three fakerams, the database, ``flow/ide_tx_func.sdc`` with
propagated clocks, the parasitics and the VCD of one window, then runs
``report_power``. The power of the nine fakeram instances (``is_memory``),
listed by ``report_power -instances``, is subtracted from the design total. The check fails when fewer than 98% of
the pins get their activity from the VCD, or fewer than 98% of the drivers
have parasitics.

Results
-------

Run ``power-4`` used the present ``6_final.odb`` and ``6_final.spef`` of
the routed block, with the cell models from Liberty. Both gate-level runs
passed the bench with the same windows as the RTL bench::

   idle window 1415.5 to 4415.5 ns
   workload window 1385.5 to 5329.5 ns
   window     macros   total mW  macros mW   cells mW   activity  parasitics
   idle            9     13.010      6.540      6.470    100.00%      99.35%
   workload        9     73.094     19.951     53.143    100.00%      99.35%
   PASS standard-cell idle power 12.17% of the workload, at most 15%
   1 passed, 0 failed

Every one of the 383,685 pins was annotated, and 723 drivers have no
parasitics.

.. list-table:: Standard-cell power by group (mW)
   :header-rows: 1

   * - group
     - ``power-final`` idle
     - ``power-final`` workload
     - ``power-4`` idle
     - ``power-4`` workload
   * - sequential
     - 2.82
     - 10.30
     - 2.81
     - 10.30
   * - combinational
     - 0.36
     - 33.00
     - 0.35
     - 32.80
   * - clock
     - 3.05
     - 9.14
     - 3.32
     - 10.00
   * - standard cells
     - 6.23
     - 52.39
     - 6.47
     - 53.14

In idle almost all of the standard-cell power is clock: the flops on the
free-running branches (internal power at their clock pins, 2.79 mW) and the
tree that reaches them. The clock group is 0.27 mW higher in idle than in
``power-final``. Both the database and the cell models changed between the
two runs, and their shares of the difference were not separated. The
macros are outside the target. In idle they draw 6.54 mW, 2.69 mW of it in
each of the two counter banks of the key-slot manager from their clock
pins.

Race in the kit's flop model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the kit's Verilog models the idle run failed the bench on the present
database::

   ERROR cycle 6480 (6480300) case 2: STATUS busy after 100 reads
   idle: 0 tlps checked, 318 ring frames, 21115 clk cycles, 7 errors
   BENCH FAIL

A VCD of the first 2 us of that run was checked flop by flop: at each
rising clock edge the new ``QN`` must be the inverse of the ``D`` (or
``SI``) held before the edge. Of 5,846,604 captures, 109 broke this rule,
all in four flops of ``u_ring`` on the gated ``clk_ring`` tree
(``slot_row[1][0]`` and ``slot_row[1][4]`` from the first edge at 500 ps,
``slot_tag[1][2]`` and ``slot_tag[1][5]`` from 909.5 ns). At 500 ps
``slot_row[1][0]`` took the value that ``slot_row[0][0]`` had just
launched through a hold buffer and an inverter::

   time    flop             D before  D after  QN after
   500 ps  slot_row[0][0]   0         0        1
   500 ps  slot_row[1][0]   1         0        1

The C++ that Verilator made of the kit's ``altos_dff`` UDP shows why. The
table rows become level tests with blocking assignments in the active
region (``if (CLK & d) IQN = 1;``), and both flops are updated there, one
after the other, under the same clock trigger. The order that Verilator
picks follows from the netlist, so a new database can put a launching flop
ahead of its capturing flop, as here. With the Liberty models every flop is
a nonblocking process, and the same check on the ``power-4`` simulator
found no wrong capture in 4,754,236.

.. list-table:: Idle run on the present database
   :header-rows: 1

   * - cell models
     - wrong captures in the first 2 us
     - idle bench
     - idle standard cells (mW)
   * - kit Verilog (UDP)
     - 109
     - fail, 7 errors
     - none
   * - Liberty through Yosys
     - 0
     - pass
     - 6.470

The Liberty models brought out a second difference. The asynchronous
flops of the reset synchronizers start unreset, because the kit's UDPs
were level-sensitive and the Liberty flops wait for an edge that Verilator
does not give at time 0. The idle run then failed with ``ring_out_frame is
high during ring_rst_n`` until ``--x-initial-edge`` was added.

Earlier runs
~~~~~~~~~~~~

Run ``power-final`` used ``6_final.odb`` and ``6_final.spef`` of the
earlier routed block with the kit's Verilog models. Its netlist is
identical to that of ``5_1_grt.odb``, and to ``6_final.v`` of that block.
Every one of its 384,400 pins was annotated. The 752 drivers without
parasitics are the outputs of the clock tree's dummy loads
(``clkload*``), which drive no net, and eight tie-low cells. Run
``power-grt`` was made earlier on a copy of ``5_1_grt.odb`` with
``SPEF=global_routing`` as a stand-in, before the routed database existed.
Its estimate is within 2% of the extracted figures.

.. list-table::
   :header-rows: 1

   * - run
     - database
     - parasitics
     - idle (mW)
     - workload (mW)
     - ratio
     - exit status
   * - power-grt
     - ``5_1_grt.odb``
     - estimated from global routing
     - 6.353
     - 53.212
     - 11.94%
     - 0
   * - power-final
     - earlier ``6_final.odb``
     - ``6_final.spef``
     - 6.229
     - 52.390
     - 11.89%
     - 0
   * - power-idle-traffic
     - earlier ``6_final.odb``, bench with ``tests/faults/power_idle_traffic.patch``
     - ``6_final.spef``
     - 51.870
     - 52.390
     - 99.01%
     - 1
   * - power-4
     - present ``6_final.odb``
     - ``6_final.spef``
     - 6.470
     - 53.143
     - 12.17%
     - 0

Run times
~~~~~~~~~

``power-4`` took 14 min 3 s on 2 threads with a peak of 2.5 GB: the
netlist 4 s, the cell models under 1 s, the Verilator conversion
2 min 49 s, the C++ compile 6 min 53 s, the four simulations 12 s, and the
two power runs 1 min 46 s and 2 min 18 s. The VCD of the workload window
is 399 MB. ``power-final`` took 19 min 21 s on 3 threads: the Verilator
build 12 min 32 s (peak 4.4 GB), the four simulations 1 min 49 s, and the
two power runs 1 min 44 s and 3 min 11 s (peak 2.1 GB). Its workload VCD,
with the nets inside the kit's cells, was 921 MB. With the simulator
already built, ``power-grt`` took 5 min 35 s and a repeat of
``power-final`` (``make power``) 6 min 44 s.

Failing run
-----------

Run ``power-idle-traffic`` applied ``tests/faults/power_idle_traffic.patch``
to a copy of the work tree, which makes the reference model send 24
back-to-back 512-byte writes inside the idle window. The cases were written
again with ``python3 model/ide_model.py --cases tests/cases`` and the check
was run on the routed database. The idle run still passed the bench
(``idle: 24 tlps checked``), and its window grew to 1415.5 to 4733.5 ns::

   idle            9     71.682     19.811     51.870    100.00%      99.32%
   workload        9     72.341     19.951     52.390    100.00%      99.32%
   FAIL standard-cell idle power 99.01% of the workload, above 15%
   0 passed, 1 failed

The run was not repeated with the Liberty models.

A missing input fails before anything is built. With the ``power-4``
script, a platform folder (``PLATFORM_DIR``) that lacks the SEQ library of
the RVT cells gave::

   FAIL missing ASAP7 Liberty .../lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
   0 passed, 1 failed

The kit's Verilog models on the present database failed the bench in the
idle run, as described under Results.

Not covered
-----------

Power is taken at the TT corner only. The simulation has no delays, so
glitches are not counted and the activity is that of the zero-delay
netlist. The cell models are two-state, so an unknown from a flop without
reset is not propagated, and the reset synchronizers depend on
``--x-initial-edge``. The check itself does not look for a capture of a
same-edge value. The flop-by-flop comparison above was made once on the
kit's models and once on ``power-4``. The idle window holds 3,000 cycles
after the key load, with ring_clk running and no ring frame sent. Register
traffic on the ring during idle, key refresh and a link with ``dl_ready``
low are not measured. A real gating fault (a clock-gate enable held high
in idle) was not simulated, because it needs a database built from changed
RTL. The fault run puts traffic into the idle window instead, which the
check must refuse in the same way.
