Clock-gate checks in the bench
==============================

The RTL build of the bench carries a check on the six root clock gates (``u_gate_ring``, ``u_gate_keyexp``, ``u_gate_ghash``, ``u_gate_cipher``, ``u_gate_payload`` and ``u_gate_holdoff``). tb/gate_check.sv is bound into ``ide_tx_tb`` and counts the rising edges at each gate's ``gated_clk``. Every gate must pass one edge in each clk cycle from the third cycle of rst_n to its release, because every enable is forced on while rst_n is asserted. In the idle window of the run ``idle`` (after the key load and 200 quiet cycles, for 3,000 cycles) no gate output may rise, because an idle link stops those trees. A miss is reported once per gate and window through the bench's error line.

The check reads nets inside ``dut``, which the sign-off bench must not do and which a flat netlist need not keep. tb/run_bench.sh therefore adds the file to the RTL build only. The sign-off bench, gate-level and mutant runs compile tb/ide_tx_tb.sv alone, where the check does not exist, so nothing needs to switch it off on a netlist.

Runs
----

The whole bench (tb/run_bench.sh, 12 runs) was run on the RTL and on three copies of the repository in build/tb-work, each with one change by hand in its copy of rtl/ide_tx.sv. The first two are the survivors of the sign-off mutant run that held a gate enable high. The third removes the reset term of one enable, so that the check during rst_n is seen to fail.

.. list-table::
   :header-rows: 1

   * - RTL
     - change
     - runs passed
     - failing runs
   * - as committed
     -
     - 12 of 12
     -
   * - mutant 1
     - ``keyexp_busy`` taken as 1 in ``enable_ghash``
     - 11 of 12
     - ``idle``
   * - mutant 16
     - ``u_gate_payload`` enable tied to 1
     - 11 of 12
     - ``idle``
   * - reset term removed
     - ``enable_holdoff = holdoff_busy``
     - 0 of 12
     - all

Error lines of the failing runs::

   mutant 1, idle
   ERROR cycle 1417 (1417000) case 2: clock gate u_gate_ghash open in the idle window

   mutant 16, idle
   ERROR cycle 1417 (1417000) case 2: clock gate u_gate_payload open in the idle window

   reset term removed, at power-up in every run and at each later rst_n
   ERROR cycle 4 (4000) case 0: clock gate u_gate_holdoff gave 0 edges in cycle 3 of rst_n, expected 1
   ERROR cycle 3301 (3301000) case 2: clock gate u_gate_holdoff gave 0 edges in cycle 3 of rst_n, expected 1

Before the check, the port trace of every run (tl_ready, dl_*, scan_out and ring_out_* in every cycle) was the same for the RTL and for mutant 1, which is why the sign-off mutant check could not catch it.

Switch sweep checks
-------------------

The two script ops that came with the sweep in ``refresh`` (the slot of a TLP stored for an implication, and one change of slot over the sweep) were seen to fail on a copy of refresh.hex in build/tb-work with the old slots of the sweep inverted and the pending bit of the first implication inverted::

   ERROR cycle 30816 (30816300) case 7: 00000001 under 00000001 is 00000001, so 0000000f under 00000003 must be 00000001
   slots over the sweep: nnnnnnnnnnoooooooooo (o old slot, n new slot)
   ERROR cycle 45070 (45070500) case 7: slots over the sweep are nnnnnnnnnnoooooooooo, expected the old slot up to one step and the new slot after it

The committed script gives ``oooooooooonnnnnnnnnn``. A probe bound into the RTL build in build/tb-work, which is not part of the bench, printed the cycle in which the core takes each switch and the cycle of each lookup. The lookup of step 10 (offset 13) falls in the cycle in which the core takes the switch, and that step keeps the old slot. Steps 1 to 9 look up 9 to 1 cycles earlier, and steps 11 to 20 look up 2 to 10 cycles later, because no lookup starts in the cycle in which the command executes.

Not covered
-----------

The gate check does not run on the netlists, and the sign-off mutant check still lists mutants 1 and 16 as survivors, since its bench keeps to the ports. The gates are required closed only in the idle window of ``idle``, not after every drain of the other runs. Which step of the sweep meets the switch is known from the probe run alone. At the ports a rule that moved the switch one cycle earlier would give the same pattern.
