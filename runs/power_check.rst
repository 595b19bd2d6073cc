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
testbench ``tb/ide_tx_tb.sv`` with the ASAP7 Verilog models and the macro
models in ``rtl/macros``. The kit has models for RVT cells only, so the
simulation copy of the netlist names the RVT cell for every LVT and SLVT
cell. A small top above the testbench dumps a VCD of the netlist, with
every cell pin, between two times given as plusargs. The simulator is
rebuilt only when the netlist, the testbench or a model changes.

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

Run ``power-final`` used ``6_final.odb`` and ``6_final.spef`` of the
routed block. Its netlist is identical to that of ``5_1_grt.odb``, and to
``6_final.v``. Both gate-level runs passed the bench with the same windows
as the RTL bench::

   idle window 1415.5 to 4415.5 ns
   workload window 1385.5 to 5329.5 ns
   window     macros   total mW  macros mW   cells mW   activity  parasitics
   idle            9     12.769      6.540      6.229    100.00%      99.32%
   workload        9     72.341     19.951     52.390    100.00%      99.32%
   PASS standard-cell idle power 11.89% of the workload, at most 15%
   1 passed, 0 failed

Every one of the 384,400 pins was annotated. The 752 drivers without
parasitics are the outputs of the clock tree's dummy loads (``clkload*``),
which drive no net, and eight tie-low cells.

.. list-table:: Standard-cell power by group, ``power-final`` (mW)
   :header-rows: 1

   * - group
     - idle
     - workload
   * - sequential
     - 2.82
     - 10.30
   * - combinational
     - 0.36
     - 33.00
   * - clock
     - 3.05
     - 9.14
   * - standard cells
     - 6.23
     - 52.39

In idle almost all of the standard-cell power is clock: the flops on the
free-running branches (internal power at their clock pins, 2.80 mW) and the
tree that reaches them. The macros are outside the target. In idle they
draw 6.54 mW, 2.69 mW of it in each of the two counter banks of the key-slot
manager from their clock pins.

Run ``power-grt`` was made earlier on a copy of ``5_1_grt.odb`` with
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
     - ``6_final.odb``
     - ``6_final.spef``
     - 6.229
     - 52.390
     - 11.89%
     - 0
   * - power-idle-traffic
     - ``6_final.odb``, bench with ``tests/faults/power_idle_traffic.patch``
     - ``6_final.spef``
     - 51.870
     - 52.390
     - 99.01%
     - 1

``power-final`` took 19 min 21 s on 3 threads: the Verilator build
12 min 32 s (peak 4.4 GB), the four simulations 1 min 49 s, and the two
power runs 1 min 44 s and 3 min 11 s (peak 2.1 GB). With the simulator
already built, ``power-grt`` took 5 min 35 s and a repeat of ``power-final``
(``make power``) 6 min 44 s. The VCD of the workload
window is 921 MB.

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

A missing input fails before anything is built, for example
``FAIL missing parasitics .../missing.spef``.

Not covered
-----------

Power is taken at the TT corner only. The simulation has no delays, so
glitches are not counted and the activity is that of the zero-delay
netlist. The idle window holds 3,000 cycles after the key load, with
ring_clk running and no ring frame sent. Register traffic on the ring
during idle, key refresh and a link with ``dl_ready`` low are not measured.
A real gating fault (a clock-gate enable held high in idle) was not
simulated, because it needs a database built from changed RTL. The fault
run puts traffic into the idle window instead, which the check must refuse
in the same way.
