First whole sign-off run
========================

Run ``signoff-1`` was the first ``signoff run signoff/ide_tx.toml`` over
every check, on the GDS and database of ``finish-ru4-1``. That stage took
the detailed route of ``route-ru4-2`` through fill, extraction and GDS
(about 10 minutes). The run used 8 jobs and ended in SIGNOFF FAIL::

   SIGNOFF FAIL ide_tx (not signed off): 24 passed; failed: rtl, crossings,
   ir, slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels

Functional mode met setup and hold at every corner. The misses lie in
shift mode, at the scan ports, in the supply grid and in the configuration.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack, func (ps)
     - +30.8
     - +146.0
     - +164.9
   * - hold slack, func (ps)
     - +35.4
     - +20.4
     - +9.2
   * - setup slack, shift (ps)
     - -3,628.5
     - -3,483.2
     - -3,407.6
   * - hold slack, shift (ps)
     - -35.4
     - -27.2
     - -25.2
   * - clk arrival at the registers, mean (ps)
     - 258.2
     - 197.2
     - 164.4

Other figures of the run: 110,435 placed cells, cell area 13,397 um2,
utilization 57.1%, wire 699,336 um, 0 router violations, DRC 0 violations,
LVS and equivalence passed, power 92.0 mW on the workload at TT (39.6 mW of
it the macros' stated powers), clock skew 69.2 ps and clock-pin slew 50.0 ps
at TT, port skew 40.2 ps on clk (limit 50), gate-level simulation of the
final netlist 24 of 24.

Misses and their causes
-----------------------

``slack``, shift setup: rst_n to ``u_ring_cdc.u_core_reset_copy.chain[0]``.
The shift SDC gave rst_n the 4 ns input delay of the other clk inputs, and
the path into the ring_clk synchronizer is bounded at 1 ns. rst_n is held
inactive while the chains shift, because scan_mode bypasses its
synchronizer, so the shift SDC now sets it by case analysis, as it already
did for ring_rst_n.

``slack``, shift hold: ``scan_in[6]`` to the SI pin of the first flop of its
chain, 3 to 6 endpoints at each corner. The functional SDC leaves the scan
ports free, so no flow step saw a hold budget on them.

``electrical``: 32 pins at SS over the 320 ps slew limit, all on one net in
the cipher (worst ``u_cipher/_19042_/B1``, 368 ps), and 15 scan ports with
no buffer. The flow buffered the ports while the scan ports were under case
analysis, so they were skipped.

``ir``: 5.21% on VDD and 5.93% on VSS, against 3%. The worst points are
the hash-subkey bank at the east edge (36.5 mV) and the counter banks in the
south-west corner (41.5 mV on VSS). The median cell drop is 8.8 mV (1.3%),
and the worst standard cell lies on the east edge beyond the last M7
strap. The figures and the trials that followed are in ``ir_first.rst``.

``crossings``: the result registers of the crossing leave from
``u_ring_cdc.ring_result*`` in the final netlist, where the configuration
named the key-slot registers that synthesis had merged with them, and the
shift-mode entry for the reset bypass matched nothing, since shift mode is
not searched. Both entries are corrected.

``rtl``: not judged. Its Yosys was ended by the kernel for memory (11.6 GB)
while eight checks and another flow ran beside it, so the check has no
verdict and counts as failed.

``record``: runs/signoff.csv had no row yet. It is written by a whole run
with ``--record``.

Not checked by this run: the project's own scripts on the routed block,
which are recorded beside their scripts.
