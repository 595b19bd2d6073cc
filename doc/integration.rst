Integration notes
=================

ide_tx is a hard block of one level, delivered as GDS, LEF, Liberty, the final netlist, SPEF and the constraints of both modes. It serves one Gen4 x2 root port.

Power
-----

The block has one supply pair, VDD and VSS, at 0.7 V nominal. The grid runs M1 and M2 rails, straps on M5 to M7 and a mesh on M8 and M9 that carries power only. The static IR-drop figures of the block assume that the SoC feeds each rail from bumps above the block on a pitch of at most 50 um per rail, and that every bump reaches the M9 straps under its 16 um pad along their whole width. The block's share of the SoC drop budget is 3% per rail.

.. list-table::
   :header-rows: 1

   * - rail
     - bump pitch
     - connection
   * - VDD
     - 50 um or less, in both directions
     - M9 straps under the 16 um pad
   * - VSS
     - 50 um or less, in both directions
     - M9 straps under the 16 um pad

The SoC bump map must place the VDD bumps at (12.5 + 50i, 12.5 + 50j) um and the VSS bumps at (37.5 + 50i, 37.5 + 50j) um from the lower-left corner of the die, to within 5 um. The counter banks in the south-west corner draw the most current for their area, and this places a VDD bump 2 um and a VSS bump 37 um from the first of them, and both rails within 27 um of the second bank and of the hash-subkey bank in the north-east. The IR-drop figures of the runs use exactly these places, 20 VDD and 15 VSS bumps over the block. scripts/bump_sources.tcl writes the feed points from the M9 straps of a database.

.. list-table:: Supply grid
   :header-rows: 1

   * - layer
     - direction
     - strap width
     - pitch of each rail
   * - M1, M2
     - east-west
     - 0.018 um (row rails)
     - 0.54 um
   * - M5
     - north-south
     - 0.12 um
     - 10.8 um, and 2.16 um over the counter banks and the hash-subkey bank
   * - M6
     - east-west
     - 0.288 um
     - 10.8 um
   * - M7
     - north-south
     - 0.544 um
     - 10.8 um
   * - M8
     - east-west
     - 2.0 um
     - 6.0 um
   * - M9
     - north-south
     - 2.0 um
     - 6.0 um

Signals use M1 to M7 only. The M8 and M9 straps leave 1 um gaps, so the SoC should not route over the block on those layers.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source requirement
   * - clk
     - 1.0 ns
     - from the root port's 1.0 GHz link clock. The block's insertion delay is at most 350 ps at every corner, so that its port registers balance with the data link layer.
   * - ring_clk
     - 8.0 ns
     - register ring clock, asynchronous to clk
   * - clk and ring_clk in shift mode
     - 10 ns
     - from the tester

The port budgets are 450 ps outside the block on tl_*, 400 ps on dl_* and 4 ns on ring_* and scan_*, each counted from the mean clock arrival at the block's registers.

Resets
------

rst_n and ring_rst_n are active low. rst_n must be asserted and released synchronously to clk while the transaction layer is running, driven from a register of the reset controller and arriving at most 300 ps after the mean clock arrival at the block's registers, because tl_ready falls combinationally with it and must meet the transaction layer's 450 ps budget. Its pin stands on the west edge beside tl_ready. ring_rst_n may be asserted asynchronously. The minimum lengths are 40 clk cycles for rst_n and 4 ring_clk cycles for ring_rst_n. The effect of each reset is given in the interface chapter.

Register ring
-------------

The block is one node of an 8-bit daisy chain. ring_out_* is registered and follows ring_in_* by one ring_clk cycle. A frame is six bytes (operation and hop count, register address, four data bytes) as described in the interface chapter. The node executes frames whose hop count is 0 and decrements the hop count of all others, so the position of the block on the ring is its address. Software must wait for STATUS.busy to fall before it writes the next command or staging register.

Scan
----

There are eight chains. Chains 0 to 6 (scan_in[6:0] to scan_out[6:0]) are clocked by clk and chain 7 by ring_clk. The chains are built from SDFH flops, whose only output is inverted, so every chain inverts an odd or even number of times as given in the hand-off view. scan_mode bypasses the reset synchronizers and enables scan_out. In functional mode scan_en and scan_mode must be tied low.

Hand-off views
--------------

``make handoff`` writes the views of the routed block under build/handoff, from the database of the kit-update ECO, whose SPEF is extracted with the updated rules (``HANDOFF_DB=base`` writes those of the frozen block instead). The SDC files stand alone: each port budget is written as a plain delay at the port, which includes the block's mean clock arrival at that corner, so they source nothing and need no clock-tree data. The kit-update ECO keeps the frozen route of every signal net whose cells and pins did not change (97,185 of 112,313 signal nets in release 1.1) and routes only the rest, so a later metal fix can start from the same wires; the clock tree's insertion delay moved by under 4 ps at either corner (302.1 ps at SS and 198.2 ps at FF on the ECO database).

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ide_tx.gds
   * - final netlist
     - ide_tx.v
   * - abstract
     - ide_tx.lef
   * - timing models, one per corner
     - ide_tx_slow.lib, ide_tx_fast.lib
   * - parasitics, one per corner
     - ide_tx_slow.spef, ide_tx_fast.spef
   * - constraints, one per mode and corner
     - ide_tx_func_slow.sdc, ide_tx_func_fast.sdc, ide_tx_shift_slow.sdc, ide_tx_shift_fast.sdc
   * - the kit-update ECO and its derivation
     - eco/kit_update.py, eco/kit_eco.tcl, eco/extract_spef.tcl (the extraction in a session of its own), eco/ripup_pass.tcl (a further route of the nets in or near a violation left, in a session of its own), eco/def_wires.py (the updated wire RC of the round over kept wires), eco/eco_route.tcl (the ECO's route)

The SoC must provide the bump map of the power section, clk at 1.0 GHz with an insertion delay at the block's pin that balances the 302 ps of the block's own tree at SS (198 ps at FF) on the ECO database that the views come from (299 and 195 ps on the frozen block), ring_clk at 125 MHz, rst_n from a register of the reset controller at most 300 ps after the mean clock arrival at the block's registers, and ring_rst_n from the ring's reset source.
