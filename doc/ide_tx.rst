ide_tx specification
====================

ide_tx is the transmit-side IDE engine of one PCIe Gen4 x2 root port. It accepts TLPs from the transaction layer at one DW per 1.0 GHz cycle, maps each to one of 24 substreams, encrypts the payload with AES-256 in counter mode under the substream's active key, authenticates header and ciphertext with GHASH, inserts the IDE prefix, appends a 96-bit MAC and passes the result to the data link layer. Keys, invocation counts and key switches are controlled over an 8-bit register ring at 125 MHz. What is seen at the ports and registers is in the interface chapter. This chapter gives the structure, the pipeline, the clocking and the floorplan.

The block is built flat on ASAP7 and closed at the slow corner (SS, 0.63 V, 100 C), with hold also at the fast corner.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
     - macros
   * - framer
     - ide_framer
     - decodes DW0, assigns the substream, looks up its slot, discards TLPs without a valid key, passes header and payload on
     -
   * - hold-off
     - ide_holdoff
     - two ordered queues that park whole TLPs during a key switch, released at two DWs per cycle
     - 2 x fakeram_256x64
   * - key slots
     - ide_keyslot
     - active slot, valid and pending switch per substream, in-flight counts per substream and slot, invocation counts (read, increment, write back), command execution
     - 2 x fakeram7_128x64, one per slot
   * - counter blocks
     - ide_ctrgen
     - the data counter blocks and J0 of each TLP
     -
   * - AES ring
     - aes_ring, aes_round_unit, aes_sbox
     - ROUND_UNITS round units in a closed loop, one round per unit per cycle
     - one fakeram_256x128 round-key bank per unit
   * - key expander
     - ide_keyexp
     - AES-256 key schedule, writes the round keys, computes H = E(K, 0) on the ring and stores it
     -
   * - cipher
     - ide_cipher
     - keystream FIFO, payload XOR, GHASH feed
     -
   * - GHASH
     - ide_ghash
     - digit-serial GF(2^128) multiplier, one 32-bit digit per cycle
     - 1 x fakeram7_128x64, hash subkeys
   * - egress
     - ide_egress
     - prefix, header, ciphertext and MAC onto dl_*
     -
   * - ring node
     - ring_node
     - register ring node, registers and key staging (ring_clk)
     -
   * - crossing
     - ring_cdc
     - request and acknowledge toggles, reset copies
     -
   * - wrappers
     - sram_256x128, sram_256x64, sram_128x64, clock_gate, sync_bit, reset_sync
     - macros, clock-gate cells and synchronizers
     -

ROUND_UNITS is a parameter of the package ide_pkg and is 4 in this design. The macros are four round-key banks, two hold-off buffers, two counter banks and one hash-subkey bank. Each macro type has a plain simulation model of its own (rtl/macros), used in RTL and gate-level simulation, because the shipped models OR a write into the old word or are empty.

Data flow
---------

Data flows west to east. The header and the slot lookup take the long path through the key slots, the counter blocks and the AES ring. The payload takes the short path through the hold-off stage and the payload FIFO to the cipher. Descriptors and the payload FIFO are written in issue order after the hold-off stage, so a TLP that passes a parked one never meets its data.

AES ring
--------

Rounds 0 to 14 of a block run in units r mod N (N = ROUND_UNITS). Round 0 is AddRoundKey alone and round 14 has no MixColumns. Unit u's bank holds round keys u, u + N, u + 2N and so on of every key, at row key index x 4 + r div N (192 of 256 rows), where the key index is 2 x substream + slot.

The ring is a set of N slots that advance one unit per cycle and never stall. A block enters at unit 0 and leaves after round 14 from unit 2. Its slot then passes unit 3 empty and is free again at unit 0, so each slot carries one block per 16 cycles and the ring delivers one block every 4 cycles. The bank read is issued two cycles ahead from the tag of the block two units upstream, and the bank output is registered. AddRoundKey is the last step of every round, so no SRAM output reaches the S-boxes and the round path is the state register, S-boxes, ShiftRows, MixColumns and AddRoundKey. The key expander writes a bank only in a cycle in which the bank is not read, and the ring leaves a slot empty on its request.

GHASH and MAC
-------------

The accumulator takes one 32-bit digit per cycle (header, ciphertext or length block) and closes its loop in one cycle. Digits enter in arrival order, which is the low-order end of GCM's reflected polynomial, so each digit position is multiplied by H x^(32 j) and the sum of a block is ready after its fourth digit. The previous block's sum enters every digit of the next block, so only the zero pad word of a 3-DW header (in the first block, where the sum is still zero) can be left out. H of the next TLP is loaded from the hash-subkey bank (two 64-bit rows) while the current TLP is absorbed. The MAC is the first 96 bits of S xor E(K, J0).

Throughput
----------

.. list-table:: Budget of a maximum-payload posted write with a 4-DW header
   :header-rows: 1

   * - resource
     - count
     - cycles
   * - output beats: prefix 1, header 4, payload 128, MAC 3
     - 136
     - 136
   * - AES blocks: 32 data blocks and J0, one every 4 cycles
     - 33
     - 132
   * - GHASH digits: header 4, payload 128, length 4
     - 136
     - 136

GHASH is exactly as busy as the output, so it must take a digit in every cycle across TLP boundaries, and the cipher runs ahead of the egress far enough that the MAC is ready when the last payload beat leaves. With a 3-DW header both the output and GHASH need 135 cycles. The throughput goal is tx_busy_pct of at least 99.5: the share of cycles with dl_valid and dl_ready high over back-to-back maximum-payload posted writes with dl_ready high, from the end of the first TLP to the end of the last. One lost cycle per TLP reads 99.26.

Latency
-------

.. list-table:: First TLP after idle, 4-DW header, cycle 0 = DW0 accepted
   :header-rows: 1

   * - cycle
     - step
   * - 1
     - input register
   * - 2
     - slot lookup and counter read
   * - 3
     - IV_FIXED read
   * - 4
     - lookup result, validity and count checked
   * - 5
     - hold-off decision
   * - 6, 7
     - the TLP is taken and issued (descriptor, prefix and DW0)
   * - 10
     - first counter block ready
   * - 11
     - the ring accepts the block, the prefix leaves on dl_*
   * - 28
     - the block leaves the ring (17 cycles including the two-cycle bank read lead)
   * - 29
     - payload XOR
   * - 30
     - egress FIFO to the output register
   * - 31
     - first ciphertext beat on dl_data

The limit is 36 cycles. A payload beat takes 27 cycles from tl_data to dl_data and a header beat 11. An empty ring takes four injections in a row and then none until the first slot returns, so J0 enters after the first data blocks. dl_valid can fall between the header beats of the first TLP after idle and before its MAC, while the cipher builds up its lead on the egress. A steady stream loses no cycle after the first TLP, except about 10 cycles for each load, whose round-key writes and H take ring slots. first_ciphertext_cycles is measured on the first TLP after an idle period, with the clock gates closed.

Buffers
-------

.. list-table::
   :header-rows: 1

   * - buffer
     - size
     - storage
   * - input buffer
     - 8 beats
     - flops
   * - payload FIFO
     - 32 beats of 34 bits
     - flops
   * - hold-off queues
     - 2 x 256 rows of 64 bits
     - fakeram_256x64
   * - keystream FIFO
     - 8 blocks
     - flops
   * - egress FIFO
     - 8 DWs
     - flops
   * - H load FIFO
     - 8 entries
     - flops

Commands execute in the key slots one at a time, in cycles in which no lookup starts, and read the counts of that cycle. The TLP at the lookup in the cycle of a command therefore keeps its slot. The counter bank of each slot holds the count of substream s at row s and IV_FIXED at row 32 + s. A lookup reads both, and the count is written back in the next cycle but one. TLPs are at least three beats long, so lookups are at least three cycles apart and no bypass is needed. The payload FIFO takes one whole TLP at a time. When the issue port is free, the head of queue 0 goes first, then the head of queue 1, then a TLP that passes.

Key refresh
-----------

Software writes the key, IV_FIXED and the initial count of the inactive slot into the staging registers and then a load command. The slot becomes invalid at once. The key expander writes the 15 round keys, runs E(K, 0) on the ring, stores H, and the key slots store IV_FIXED and the count. Only then does the slot become valid and the command complete. Software then writes a switch command, which takes effect at the next TLP boundary of the substream. The refusal rules and the ordering of parked TLPs are given in the interface chapter. The protocol was model-checked before its RTL was written (see the model-checking chapter).

Invocation counts are 64 bits per substream and slot, in the counter bank of the slot at the substream's row. The count 2^64 - 1 is never used. A TLP that would use it is discarded and counted, and its slot becomes invalid, so an IV is never reused under one key.

Clocks, gating and scan
-----------------------

clk enters at the centre of the north edge. Clock gates (ICG cells with their test enable on scan_en) stand near the root for the AES ring, GHASH, the cipher and its FIFOs, the payload FIFO, the key expander and the hold-off queues, so that an idle link stops those trees. Every gate enable is forced on while rst_n is asserted, so the gated control flops take their synchronous clear. The framer control, the key-slot state, the egress control and the crossing stay on the free-running branch. ring_clk has a small tree of its own.

The clk tree is built to an insertion delay of at most 320 ps and a skew of at most 60 ps at every corner, SRAM clock pins included, against limits of 350 ps and 80 ps. The margins of 30 ps and 20 ps are kept for the late kit update, which raises wire capacitance.

The counter banks' clock pins are clocked about 18 ps late on purpose, for their ce_in paths from the framer, and are the tree's latest sinks. After detailed routing, the trim stage takes every leaf buffer whose sinks arrive more than 72 ps before the latest clk sink at SS (late arrivals with the SDC's derates, extracted parasitics) from SLVT to LVT, and if need be on to RVT. The Vt twins share footprint and pins, so no wire changes. A swap is taken back where it would leave under 5 ps of hold slack at its sinks' inputs, under 25 ps of setup slack at their outputs, or the setup slack of the round path or the GHASH loop lower than before and under 58 ps.

Full scan uses eight chains: seven on clk and one on ring_clk, so no chain mixes clocks. Flops are swapped to SDFH after the floorplan. The chains are stitched by placement after global placement, so that placement sees them, and stitched again once the clock tree is built, in the tree's order: a depth-first walk from each clock port, children latest first, with the flops of one leaf driver in nearest-neighbour order. A hop then joins flops of one leaf driver or, mostly, of two leaves that meet within a level or two of the tree; between sibling leaves the walk runs from the later to the earlier. Where the two clocks agree within a few picoseconds a QN-to-SI hop needs no hold buffer. The seven clk chains are cut from the walk in equal lengths (1,111 flops, the last 1,107) and chain 7 takes the 477 ring_clk flops. scan_mode bypasses the reset synchronizers, and no chain ends on a synchronizer's first stage.

Hold is repaired by class of endpoint, each to the largest hold slack that the route and extraction took from an endpoint of that class on release 1.1 (runs/scan_restitch.rst): 7 ps for a scan hop whose leaves meet within two levels of the tree, 17 ps for a scan hop between leaves further apart or from a scan port, and 13 ps for every functional endpoint (D and enable pins, SRAM inputs, outputs). The repair runs after the tree and again after the global route.

Resets
------

Each reset is released through a reset synchronizer in its own domain and copied into the other domain through a plain two-flop synchronizer. Control flops clear synchronously, because no ASAP7 scan flop has an asynchronous reset. Datapath registers (cipher state, round keys, FIFO data, GHASH operands) have no reset, which keeps the reset gating off the round path.

The crossing carries commands with a request toggle (ring_clk to clk) and an acknowledge toggle (clk to ring_clk), with the command and result data held stable. The toggles pass three synchronizer stages against two for the reset copies. Both ends of the request toggle are cleared by rst_n alone, the ring end by the copy of rst_n in the ring_clk domain, and command detection is blocked while rst_n is asserted. A ring reset clears neither end, so a command that the node has taken (busy set) always reaches the core, and a ring reset can never make the two ends differ. Both ends of the acknowledge toggle clear on either reset, and completion detection is blocked while either reset or its copy is asserted. A cleared toggle therefore never reads as a new command or result.

The core drops a command that arrives while its copy of ring_rst_n is asserted, and one that is running when that copy asserts, with no result. A load that the refusal rules of the interface chapter would accept (its slot not active, not held by TLPs in flight or parked, and not the target of a pending switch) invalidates its slot even when it is dropped, so a load that the node has taken leaves its slot invalid when either reset drops it, however early the reset comes. A switch or query that is dropped changes nothing.

The minimum length of rst_n is 40 clk cycles. Its copy in the ring_clk domain needs up to three ring_clk cycles (24 clk cycles) to assert, and the ring side must see it before rst_n is released, so that a command in flight is dropped there too and the ring end of the request toggle is clear before the clk end is released. The reset synchronizer (2 cycles), the clock-gate latch (1 cycle) and the deepest synchronous clear (1 cycle) fit in that. The minimum length of ring_rst_n is 4 ring_clk cycles, which covers its own synchronizer (2 cycles) and the copy in the clk domain (up to 3 clk cycles).

Timing margins
--------------

The round path and the GHASH loop are single-cycle loops, so no pipeline stage can be added to them after RTL freeze. The late kit update adds wire capacitance (10 to 15 ps on these paths) and replaces banned four-input and small SLVT cells (20 to 40 ps more). Both paths must therefore keep at least 55 ps of setup slack at SS at RTL freeze.

The flow repairs setup to 40 ps of slack after the clock tree and at global route, where the estimated wires make every path 20 ps or more slower than extraction does, so the reserve holds at sign-off. repair_design keeps 25% of the slew and capacitance limits in hand, because global route reads the long nets of the round units with up to 28% less capacitance than extraction.

Floorplan
---------

The outline is a rectangle of 3:2 (width to height), sized from the synthesis with scan flops for a starting utilization of 54%. Every DFFHQN is counted at the area of the SDFH that replaces it, and the die height is rounded up to an even number of rows. The RTL is frozen, and with it the outline in the table below. The floorplan hook still derives the outline from the synthesized netlist, which gives exactly these figures for the frozen RTL, and the floorplan check fails on any other die or core.

.. list-table:: Frozen outline (run place-ru4-4)
   :header-rows: 1

   * - figure
     - value
   * - standard cells after synthesis
     - 98,624 cells, 11,643 um2
   * - growth from the scan flop swap
     - 605 um2
   * - macros (four 256x128, two 256x64, three 128x64)
     - 8,106 um2
   * - core
     - 239.490 x 158.220 um (37,892 um2)
   * - die, with a 2.16 um margin
     - 243.810 x 162.540 um
   * - utilization at the floorplan
     - 53.7%

The S-box form sets the size. A table S-box mapped by ABC gives a round path of 739 ps placed against 873 ps for the composite-field form, whose slack would stay short of the 55 ps reserve, so the table form is used although it costs about 3,900 cells per round unit. With ROUND_UNITS = 4 the block synthesizes to about 99,000 cells and places to about 100,000 (110,000 after the clock tree and hold repair), against a first estimate of 50,000. A fifth round unit adds about 10,800 cells, so 4 is the setting nearest the estimate, and the planned size of the block is about 100,000 placed cells.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - west
     - framer and payload FIFO head beside the tl_ pins, counter banks flush with the west edge in the south-west corner, hold-off buffers flush with the north edge in the north-west corner
   * - centre, south
     - the AES ring: round-key banks flush with the south edge in facing pairs in folded ring order, [bank 0 MY, unit 0, unit 3, bank 3 R0] [bank 1 MY, unit 1, unit 2, bank 2 R0], so that no ring hop crosses more than one pair and the exit unit is the easternmost
   * - centre, north
     - key expander over the banks it writes, key slots, ring node and crossing under the ring pins
   * - east
     - keystream FIFO, cipher, GHASH, hash-subkey bank flush with the east edge (pins facing west), egress beside the dl_ pins

Pins are placed by interface: tl_ on the west edge and dl_ on the east edge, both at the middle, and ring_, scan_, clk, ring_clk and ring_rst_n on the north edge with clk at its centre. rst_n stands on the west edge beside tl_ready, because tl_ready falls combinationally with it within the transaction layer's budgets.

Every macro has its pins facing the logic and a channel of about 10 um in front of its pin edge for the pins' wiring and hold buffers. Signals use M1 to M7. The grid has M1 and M2 rails, straps on M5, M6 and M7, and an M8 and M9 mesh that carries power only. M5 and M7 run north-south, so the east-west ring hops cross the banks on M6, and the M6 straps over the ring band take at most a fifth of its tracks.
