Clock tree check
================

``scripts/clock_tree_check.tcl`` measures the clk tree of a database after
clock-tree synthesis. It is run as ``make clock-check ODB=...`` and exits
non-zero on any failure, including a session that ends without its results.
The log of each session is written to ``build/clock_check`` unless
``CLOCK_BUILD`` names another folder.

Method
------

The check runs one OpenROAD session for each mode and corner. The pin
properties that it reads give the worst over every loaded corner, and
OpenSTA cannot replace one SDC by another in a session, so neither corners
nor modes share a session.

.. list-table::
   :header-rows: 1

   * - corner
     - Liberty
   * - slow
     - ASAP7 AO, INVBUF, OA, SEQ and SIMPLE at SS, for LVT, RVT and SLVT
   * - fast
     - the same at FF

The fakeram views, which are typical only, are read at both corners. Each
session reads the database and the mode's SDC (``flow/ide_tx_func.sdc`` or
``flow/ide_tx_shift.sdc``), sets every clock propagated and estimates
parasitics from placement with the platform's RC values and the clock wires
on M5, as the flow does for the tree. A SPEF per corner can be given in
``CLOCK_SPEF_SLOW`` and ``CLOCK_SPEF_FAST`` instead.

OpenSTA passes no rising edge through an ICG whose SE is held at 1. In shift
mode, where ``scan_en`` is 1 by case analysis, every gated branch would then
be unclocked (the arrivals read -inf). The case on ``scan_en`` is therefore
lifted in shift mode, since the CLK to GCLK arc is the same.

The sinks are the clock pins of every register that clk reaches and the clk
pins of the nine fakerams. The clock-gate cells are not sinks. The insertion
delay is the latest arrival of the rising edge at a sink. The skew is that
latest arrival minus the earliest. Both are taken from late arrivals with
the SDC's derates, and the figures without derates are printed beside them.

.. list-table::
   :header-rows: 1

   * - figure
     - limit (fails above)
     - build target (reported)
   * - insertion delay
     - 350 ps
     - 320 ps
   * - skew
     - 80 ps
     - 60 ps

The limits can be set by ``CLOCK_INSERTION_LIMIT`` and ``CLOCK_SKEW_LIMIT``.
When the SDC sets ``set_max_transition`` with ``-clock_path``, the slew is
also read at every pin of the clk tree (found by tracing from the clk port
through buffers, inverters and clock gates), and the check fails at any pin
over the limit. Neither SDC sets one at present.

Results
-------

Run ``clock-check-cts`` was made on a copy of ``4_cts.odb`` with placement
parasitics. The two modes gave the same figures, as they share the tree.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - insertion (ps)
     - skew (ps)
     - without derates (ps)
     - verdict
   * - func, shift
     - slow
     - 366.7
     - 81.1
     - 349.2 and 77.2
     - fail
   * - func, shift
     - fast
     - 232.9
     - 58.7
     - 221.8 and 55.9
     - pass

::

   func slow: insertion 366.7 ps at u_egress.dl_sop$_SDFFE_PN0P_/CLK
   func slow: earliest 285.6 ps at u_cipher/digit[29]$_DFFE_PP_/CLK
   FAIL func slow: insertion 366.7 ps, limit 350 ps, target 320 ps missed
   FAIL func slow: skew 81.1 ps, limit 80 ps, target 60 ps missed

At the slow corner the tree misses both limits only by the 5% late derate.
Without it, the insertion delay (349.2 ps) and the skew (77.2 ps) are within
the limits but above the build targets. The fast corner meets the targets.

Failing demonstrations
----------------------

Run ``clock-check-place`` was made on a copy of ``3_place.odb``, where the
clk net still drives every sink unbuffered. It failed at both corners in
both modes (8,359.1 ps of insertion and 5,605.5 ps of skew at the slow
corner).

Run ``clock-check-slow-sram`` was made on a copy of ``4_cts.odb`` in which
the clk pin of ``u_ghash/u_hkey_bank/u_macro`` was moved from
``clknet_leaf_26_clk_ghash`` behind a chain of eight HB4xp67 cells placed
beside the macro. The copy was made with odb and written with
``write_db``.

The check failed at both corners in both modes. The fast corner, which
passes on the unchanged database, failed by the SRAM pin alone::

   func fast: insertion 666.1 ps at u_ghash/u_hkey_bank/u_macro/clk
   func fast: earliest 174.2 ps at u_cipher/digit[29]$_DFFE_PP_/CLK
   FAIL func fast: insertion 666.1 ps, limit 350 ps, target 320 ps missed
   FAIL func fast: skew 491.9 ps, limit 80 ps, target 60 ps missed
   8 passed, 8 failed

Run ``clock-check-slew`` used a copy of the functional SDC with
``set_max_transition 60 -clock_path [get_clocks clk]`` added, on the
unchanged ``4_cts.odb``.

Both corners failed on the slew as well as on the figures above::

   FAIL func slow: clock slew 79.4 ps worst over 10528 tree pins, limit 60 ps, 86 over, such as delaybuf_5_clk/A 67.1 ps
   FAIL func fast: clock slew 76.2 ps worst over 10528 tree pins, limit 60 ps, 2 over, such as u_gate_holdoff.u_cell/CLK 76.2 ps

.. list-table::
   :header-rows: 1

   * - run
     - database and SDC
     - slow corner
     - fast corner
     - exit status
   * - clock-check-cts
     - ``4_cts.odb``
     - fail (366.7 and 81.1 ps)
     - pass (232.9 and 58.7 ps)
     - 1
   * - clock-check-place
     - ``3_place.odb``, no tree
     - fail
     - fail
     - 1
   * - clock-check-slow-sram
     - ``4_cts.odb``, eight HB4xp67 before one SRAM clk pin
     - fail (1,317.5 and 1,032.0 ps)
     - fail (666.1 and 491.9 ps)
     - 1
   * - clock-check-slew
     - ``4_cts.odb``, func SDC with a 60 ps clock-path limit
     - fail, 86 pins over
     - fail, 2 pins over
     - 1

Not covered
-----------

The figures come from placement parasitics, because no SPEF existed yet.
Whether the limits are meant with or without the derates is not settled by
the specification, and the check takes the stricter reading. ring_clk is
not measured. The early arrivals are not used, so the skew does not include
the early derate.
