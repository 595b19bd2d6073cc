RTL against the final netlist
=============================

The ``rtl`` check of sign-off compares the final netlist with the RTL,
register by register, and had no verdict in signoff-1 and before, because
its Yosys was ended by the kernel for memory beside other jobs. Run alone on
the second routed block (finish-ru4-2) as rtl-1, with nothing else large on
the machine, it finished and failed::

   OPEN  rtl          4 of 6 items passed, 1866 s
        fail registers: 734 of 8378 registers' next states differ from the RTL
        fail macros: 16 of 928 macro inputs differ from the RTL
        note: 2 registers of the final netlist have no partner: u_framer.look_state[3], u_framer.owner[2]

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - wall time
     - peak memory
     - registers not proved
     - macro inputs not proved
   * - rtl-1
     - finish-ru4-2
     - 32 min 19 s
     - 31.0 GB (Yosys reading the RTL with its memories as flops)
     - 388 differ, 346 without partner, 448 undecided
     - 16 (counter bank address and enable, hold-off enables)

The memory peak is the Yosys run that reads the RTL, flattens it and maps
the nine memory models to flops, and the 3.4 GB netlist it writes is then
read by the checker itself (23 GB). Nothing else of more than a few GB may
run beside it.

Cause
-----

Yosys had extracted and recoded the state machines of the block. Two of them
gained a state bit (``look_state`` and ``owner`` in the framer), and the
recoded machines keep their register names with other codes, so none of them
has a partner with the same next state in the RTL. Every register whose next
state reads one of them (decision and park state of the framer, pending and
active key slots, hold-off pointers, the counter-bank addresses) then differs
as well. Gate-level simulation passed all runs on the same netlist, so the
netlist is correct, but the check cannot prove it.

Fix
---

The flow now sets ``fsm_encoding`` to ``none`` on every wire of the
canonical RTLIL before synthesis (``flow/fsm_keep.ys``), so that every state
register keeps the encoding written in the RTL. This changes the netlist, so
the third pass started again from synthesis (synth-ru4-3). Its final netlist
(finish-ru4-3) passed, run alone as rtl-3::

   PASS  rtl          7 of 7 items passed, 1439 s
        note: compared only with scan_en = 0, scan_mode = 0
        note: not a full proof: 446 of 25880 compare points rest on 20000 random cycles

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - wall time
     - verdict
   * - rtl-1
     - finish-ru4-2, recoded state machines
     - 32 min 19 s
     - 734 registers and 16 macro inputs not proved
   * - rtl-3
     - finish-ru4-3, RTL encodings
     - 24 min
     - passed, 446 points (the GHASH carry and partial sums among them) by random cycles

The state machines now use the RTL's binary codes, which made the keyslot
command decode slower before repair (-442 ps after placement, repaired to
+0.9 ps in place-ru4-6), with no cost left at sign-off. In signoff-3 the
same check, beside the mutants' survivor proofs, was lost with the whole run
when the kernel ended the checker (28 GB) for memory.
