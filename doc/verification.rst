Verification
============

ide_tx is verified by one self-checking testbench, ide_tx_tb, which drives the ports of ide_tx from scripts and compares everything the block sends against a reference model. The model and the testbench are written from the interface chapter alone. The model writes one script per run into tests/cases, with the stimulus and the expected IDE TLPs and register values, so the testbench itself holds no AES or GHASH code.

Testbench
---------

The testbench instantiates ide_tx once as ``dut`` and reads tests/cases/NAME.hex for the run ``+test=NAME``. It applies clk at the period given by ``+period_ns``, unless the script sets another period for a case, and ring_clk at 8.0 ns, asynchronous to clk. Scan inputs are held low. Both resets are asserted from time zero and released at their minimum length, rst_n after 40 clk cycles and ring_rst_n after 4 ring_clk cycles. A run ends with ``BENCH PASS`` or ``BENCH FAIL`` as its last line, and every error line gives the cycle, the case number of the script and the TLP or register concerned.

.. list-table::
   :header-rows: 1

   * - process
     - clock
     - function
   * - script interpreter
     - both
     - executes the script in order: queues TLPs, sends ring frames, polls STATUS, applies resets, sets the clk period, waits
   * - TLP driver
     - clk
     - offers queued TLPs on tl_* with optional random gaps, drives tl_stream with noise outside the tl_sop beat, asserts and releases rst_n
   * - dl_ready driver
     - clk
     - holds dl_ready low, high, or random at a given share
   * - egress monitor
     - clk
     - collects IDE TLPs from dl_*, matches each against its substream's expected TLP, checks ordering, measures the figures
   * - ring driver
     - ring_clk
     - sends frames one byte per cycle and samples what is forwarded, changing inputs and sampling outputs at the falling edge of ring_clk
   * - ring monitor
     - ring_clk
     - checks ring_out_* in every cycle without an input frame and during ring_rst_n
   * - watchdog
     - clk
     - stops the run at 1,000,000 clk cycles, or 40,000 cycles after a wait that does not complete
   * - gate check (RTL only)
     - clk
     - counts the rising edges at the output of each root clock gate

Expected TLPs are kept in one queue per substream, in the order in which their TLPs are offered. An IDE TLP on dl_* is taken from the queue of the substream that its prefix names, so the order within a substream is exact, and every beat (prefix, header, ciphertext and MAC) must equal the expected one. A TLP that the model expects to be discarded has no entry, so any output for it fails as an unexpected TLP. The script can also require one TLP to leave ahead of another, which is used where a TLP must pass parked TLPs of other substreams.

The testbench keeps the next invocation count of every substream and slot, set when a load completes and advanced by every IDE TLP sent under that slot. The expected TLP must be the one computed with that count. A repeated count (IV reuse), a skipped count or a rewound count therefore fails, even where the model allows more than one slot for a TLP.

Checks
------

.. list-table::
   :header-rows: 1

   * - item
     - rule checked in every cycle or TLP
   * - IDE TLP content
     - equal to the model's TLP for the slot in the K bit and the testbench's count of that slot
   * - order within a substream
     - equal to the order of acceptance on tl_*
   * - order across substreams
     - a TLP leaves ahead of an earlier accepted one only where the interface's passing rule allows it
   * - passing parked TLPs
     - in directed cases, a TLP that need not park leaves ahead of the parked TLPs of other substreams that it may pass
   * - dl_* handshake
     - the beat and its flags stay unchanged until accepted, dl_sop on the first beat only
   * - tl_ready
     - low in every cycle in which rst_n is low, the first cycle included
   * - dl_valid
     - low from the second cycle of rst_n on. A TLP cut by rst_n must match the expected TLP as far as it went
   * - ring forwarding
     - every frame leaves exactly one ring_clk cycle after it arrives, with the hop reduced, the response code for hop 0 and the register value for a read
   * - ring idle
     - ring_out_frame low and ring_out_data 0 in every cycle after one without ring_in_frame
   * - ring_out_frame
     - low in every cycle in which ring_rst_n is low, the first cycle included
   * - frames around ring_rst_n
     - a frame that meets the reset is forwarded only up to the reset and never resumed, and a frame that starts in the first cycle after it is forwarded whole or not at all
   * - register values
     - equal to the model's value under a mask that the script gives
   * - command results
     - STATUS after busy falls holds the model's result, completed count, overrun and reset state
   * - scan_out
     - 0 throughout, since scan_mode is low
   * - figures
     - tx_busy_pct and tx_busy_3dw_pct at least 99.5, first_ciphertext_cycles at most 36
   * - root clock gates (RTL only)
     - one edge at every gate output in each cycle from the third cycle of rst_n to its release, and no edge in the idle window of ``idle``

Reference model
---------------

model/ide_model.py holds the whole engine at transaction level: TLP decoding and classes, substreams, the two slots of every substream with their keys, IV_FIXED, counts and wrap, pending switches, discard counts, the register ring and its frames, the staging registers, the commands with their refusal rules, STATUS and RESULT_DATA. AES-256, GHASH and GCM are implemented in the model itself. ``python3 model/ide_model.py --check`` compares them with FIPS-197 (appendix C.3, AES-256) and with test cases 14 and 16 of McGrew and Viega, The Galois/Counter Mode of Operation (appendix B), and then with the AESGCM class of the Python ``cryptography`` package over 300 random keys, IVs, AAD and payload lengths, and over 200 random IDE TLPs. The check fails if that package is missing. ``python3 model/ide_model.py --cases tests/cases`` writes the scripts, which are generated files and must not be edited.

Where the timing of the block decides an outcome, the script is built so that the outcome stays exact or is bounded:

- A TLP that may take either slot around a switch written during traffic carries one expected TLP for every slot and count that the possible switch points give. The testbench picks the one whose slot matches the K bit and whose count is its own next count. The window covers the TLPs from three before the switch command was written up to the first TLP queued after STATUS showed it done. A slot whose count is uncertain after such a window is loaded again before it is switched to.
- Where a switch is repeated with the first TLP offered one clk cycle later at each step, the script requires the old slot up to one step and the new slot from the next step on. A query after a TLP that kept the old slot must show the switch still pending.
- Refusals for TLPs in flight are only expected while dl_ready is held low, so that the TLPs concerned cannot leave. A load under sustained traffic is repeated while it is refused with result 2.
- Commands with more than one applicable refusal are not used, because the interface gives no precedence between them.
- Around rst_n in a command's crossing, STATUS may hold result 0 or 5, and the completed count must grow by exactly one command. After ring_rst_n in a switch's crossing STATUS is clear, so a query shows whether the core took the switch, and a second switch must then give result 3 or 0 to match it.
- A load cut by ring_rst_n may leave its slot invalid or loaded with the new key. A query shows which, a switch to the slot must then give 4 or 0 to match, and the TLP under the new key is offered only after a switch that gave 0.
- TLPs accepted before rst_n may leave whole and correct, leave cut without dl_eop, or not leave at all. Every TLP accepted after rst_n is checked exactly.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - plusargs
     - content
     - review rows
   * - ``+test=workload``
     - 30 back-to-back 512-byte posted writes with 4-DW headers, dl_ready high
     - R8
   * - ``+test=idle``
     - link up with a key loaded, no TLPs for 3,000 cycles
     - idle power
   * - ``+test=latency``
     - first TLP after 600 idle cycles, then a 3-DW TLP after another idle period
     - R16
   * - ``+test=back3dw``
     - 30 back-to-back 512-byte posted writes with 3-DW headers
     - R8
   * - ``+test=mixed +seed=1``
     - 90 random posted, non-posted and completion TLPs on streams 0, 5 and 7 and a stream without a key, payloads of 0 to 40 DWs, 20% gaps on tl_valid, dl_ready high 70% of cycles, then a query of every substream
     - S4
   * - ``+test=wrap``
     - count loaded at 2^64 - 3, so the third TLP and the ones after it are discarded and the slot becomes invalid, recovery with a new key, discard count saturating at 255
     - S4
   * - ``+test=refresh``
     - one slot loaded twice with different keys, a switch with parked non-posted and completion TLPs and passing writes, two substreams switching at once with a TLP that must follow both queues, three refreshes under sustained posted writes, a posted write and a completion that must leave ahead of parked non-posted TLPs of two other substreams, one in each queue, then 20 switches of stream 2 completions whose first TLP is offered 4 to 23 cycles after the CMD write, so that its lookup moves one cycle per step across the cycle in which the core takes the switch
     - R1, R2, R7, S2
   * - ``+test=regerr``
     - every register, frames for other nodes, responses and reserved frames, bad commands, every refusal code, a load followed at once by a switch, key and IV writes while busy, staging kept after commands, the completed-command count run through its wrap at 256 with a refused switch, a query, a load and a bad command around the wrap
     - R3, R4, S1
   * - ``+test=resets +seed=2``
     - rst_n alone in mid-traffic with a beat offered in its first cycle and a new TLP in the first cycle after it, rst_n with a TLP half received and the rest offered after it, TLPs on a substream without a key after rst_n beside one that flows, rst_n while idle and just after a completed load, register accesses during a long rst_n, ring_rst_n alone in mid-traffic, frames in the first cycle of ring_rst_n and after it, then ring_rst_n at 109 points across a reload of a valid, inactive slot, at two phases of clk
     - R5, R6, R15, S4
   * - ``+test=crossing +verilator+rand+reset+2 +verilator+seed+5``
     - from a random start state: rst_n in each of the first 48 cycles of a load's crossing and every second cycle from 96 to 174, rst_n in each of 48 cycles of a switch's crossing, ring_rst_n in each of 48 clk cycles of a switch's crossing, both resets together across a load, ring_rst_n just after a completed switch, ring_rst_n during a load, TLPs with fresh counts after the sweeps, then loads, switches, queries and a bad command with clk at 3.25 ns
     - R5, R6, S1, S3
   * - ``+test=murphi``
     - one directed case for each counterexample of the Murphi models, under the counterexample's name: holdoff_release_whole_head, release_meets_passing_issue (swept over 16 cycles), switch_between_lookup_and_issue (swept over 24 cycles), load_refused_while_pending_switch, ring_reset_drops_load, counter_exhaustion, back_to_back_minimum_tlps and counter_write_meets_lookup, with a full hold-off queue before the last two
     - M rows
   * - ``+test=counts``
     - every substream in turn: a TLP under slot 1, a switch to slot 0 and one back to slot 1, each with two TLPs parked behind one held in flight by dl_ready low, and after every drain a load of the slot just left, which must give result 0. Then, after the traffic of all substreams, a switch to slot 1, a TLP and a load of slot 0 on every substream
     - S2

The sign-off command takes at most twelve runs, so a new case joins the run nearest its subject. Every run uses its resets at their minimum lengths at power-up, both together. Only ``crossing`` starts from random state. Gate-level runs repeat all runs from further random starts.

The refusal with result 2 is how ``counts`` reads the in-flight and parked counts of every substream and slot. A count that does not return to zero refuses the load or the switch, or holds the parked TLPs of its substream until the drain times out.

In the sweep at the end of ``refresh`` the lookup of step 10 (offset 13) falls in the cycle in which the core takes the switch, and that step keeps the old slot. Steps 1 to 9 look up earlier and steps 11 to 20 later, the first of them two cycles after the switch is taken, because no lookup starts in the cycle in which a command executes. This was read once from a probe of the RTL outside the bench, as the run record Clock-gate checks in the bench gives under Switch sweep checks. At the ports only the single change of slot is checked.

The last two cases of ``resets`` cut a reload with ring_rst_n at its minimum length. Substream 18 has slot 1 active and slot 0 valid with an old key, and slot 0 is loaded with a new key, IV_FIXED and count. ring_rst_n is asserted a set time after the ring_clk edge that takes the last byte of the CMD write, every 0.5 ns from 0.1 to 19.6 ns, every 2.5 ns from 20.35 to 37.85 ns, every 1.25 ns from 40.6 to 59.35 ns around the end of the load, and every 10 ns from 64.1 to 154.1 ns, 74 cuts in all. In the second case clk is moved by half a period, so that the ring_clk edges fall 0.3 ns after a clk edge instead of 0.2 ns before one, and 35 cuts follow, every 0.75 ns from 0.35 to 19.85 ns with 8.1 and 15.85 ns added, and every 9.5 ns from 22.6 to 70.1 ns. Both grids place cuts just before and just after the ring_clk edges 8 and 16 ns after the write. Twelve ring_clk cycles after the release a query must show slot 0 either invalid or valid, and a switch to it must be refused with 4 or accepted to match. After an accepted switch the next TLP of the substream must leave with K = 0, under the new key at its initial count, and all its beats are compared with the model's. The substream then returns to slot 1 and slot 0 is loaded again with the old key. Each case ends with the number of cuts, the number of each outcome and one letter per cut. The load completes about 50 ns after the edge, so the later cuts find the new key.

The last case of ``crossing`` runs clk at 3.25 ns. At 1.0 GHz the core takes a command three to four clk cycles after the request toggles, which always falls in the first ring_clk cycle after the write. At 3.25 ns it falls 9.75 to 13 ns after the toggle, in the second ring_clk cycle, so the staged command must hold for longer than one ring_clk cycle. The period is chosen so that no clk edge meets a ring_clk edge.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - definition
   * - tx_busy_pct
     - workload
     - share of cycles with dl_valid and dl_ready high, from the cycle after the first dl_eop to the last dl_eop
   * - workload_start_ns, workload_end_ns
     - workload
     - the times of the first and last dl_eop of that window
   * - tx_busy_3dw_pct
     - back3dw
     - as tx_busy_pct, for 3-DW headers
   * - first_ciphertext_cycles
     - latency
     - cycles from the acceptance of the first beat of the TLP on tl_* to the transfer of its first payload beat on dl_*
   * - idle_start_ns, idle_end_ns
     - idle
     - the idle window for power, after the key load and 200 quiet cycles

Building and running
--------------------

The bench builds with Verilator 5 from the repository root, with the ASAP7 sequential cell model for the clock-gate cell::

   verilator --binary --timing -Wno-fatal --top-module ide_tx_tb <design files> rtl/macros/*.sv \
       $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/ide_tx_tb.sv \
       -Mdir build/bench/obj -o ide_tx_tb
   build/bench/obj/ide_tx_tb +test=workload +period_ns=1.0

tb/run_bench.sh checks the model, builds the bench, runs every run and ends with a line of the form ``N passed, M failed``. It adds tb/gate_check.sv to the build, which is bound into ``ide_tx_tb`` and reads the six gate outputs inside ``dut``. The sign-off bench must keep to the ports and its gate-level runs use flat netlists, so the sign-off command builds tb/ide_tx_tb.sv alone and the gate check is left out of every sign-off run. Add ``+verbose`` to a run to list every IDE TLP with its substream, slot and count, and every assertion of rst_n.

Mutation check
--------------

The sign-off mutant check reruns the bench on copies of the synthesized design that each carry one change. The mutants below are caught only by the checks given for them.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - mutant
     - change
     - caught by
   * - 2
     - bit 0 of the in-flight count of substream 8, slot 0, inverted in every cycle
     - ``counts``, the count stays nonzero and the parked TLPs of substream 8 never leave
   * - 22
     - every parking event also counted in the parked count of substream 14, slot 1
     - ``counts``, the load of substream 14, slot 1 is refused with result 2
   * - 10
     - a parked non-posted TLP counted as posted in its queue, so later TLPs of other substreams park behind it
     - ``refresh``, the passing write and completion leave after the parked TLPs
   * - 29
     - bit 0 of the staged command op inverted in every ring_clk cycle after the write
     - ``crossing``, the load at 3.25 ns gives result 6

Three mutants are not visible at the ports. Mutants 1 and 16 hold a clock-gate enable high (GHASH and payload FIFO), which costs power only. The gate check of tb/run_bench.sh catches both in ``idle``, but the sign-off mutant check, whose bench keeps to the ports, still lists them as survivors. Mutant 27 writes back the count of a discarded TLP. Such a TLP uses the active slot, which is invalid or exhausted, and that slot can be used again only after a load, which writes the count first.

Checks on the netlist and layout
--------------------------------

The sign-off command judges the bench on the netlists, equivalence, timing and the layout. The project's own scripts cover what it does not measure. Each of them fails on a missing input or tool, and each has been seen to fail once on a bad input, as its run record shows.

.. list-table::
   :header-rows: 1

   * - command
     - checks
     - record
   * - ``make xcheck``
     - four-state simulation in Icarus: no control output unknown after reset
     - reset_xcheck_and_vt.rst
   * - ``make scan-shift ODB=...``
     - a shift through each of the eight chains of the database's netlist
     - scan_shift_check.rst
   * - ``make check-vt ODB=...``
     - SLVT share of the standard cells, at most 35%
     - reset_xcheck_and_vt.rst
   * - ``make clock-check ODB=...``
     - clk insertion delay and skew to every sink, SRAM clock pins included, per corner and mode
     - clock_tree_check.rst
   * - ``make floorplan-check ODB=...``
     - frozen outline, utilization of the placed design, macro places and orientations, pin sides, routing layers, scan chains
     - floorplan_check_bad_pin.rst
   * - ``make power``
     - standard-cell idle power against the sustained workload, at most 15%
     - power_check.rst

``make signoff`` runs all six after the sign-off command, on the final database.

Not covered
-----------

- Which step of the switch sweep in ``refresh`` meets the switch is not visible at the ports, so a rule that moved the switch by one cycle would pass the bench.
- The clock gates are checked in RTL simulation only, and closed only in the idle window of ``idle``.
- The hold-off queue limit is reached only with 512-byte writes behind one switch. A queue that fills with many short TLPs is not tested.
- The CMD register is write-only, and its read value is not checked.
- Scan shift is not exercised. scan_en and scan_mode stay low.
- Only the run ``crossing`` starts from random state in RTL simulation.
- ring_rst_n is never asserted at the very ring_clk edge that takes a CMD write, because whether the node takes the write is then a race in simulation.
