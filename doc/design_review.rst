Design review
=============

The plan was reviewed against the requirements before design work, and again later by a second reading of the plan. Each row gives a case that breaks the plan, its severity, the fix taken into this specification (or the reason for none) and the bench run, model or flow run that covers it. Bench runs are named by their ``+test`` argument (see the verification chapter). Rows M1 onwards come from the Murphi models (see the model-checking chapter).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A completion parked during a switch has its header and payload in the in-order payload FIFO already. A posted write that passes it is paired with the parked TLP's keystream, or both heads wait for each other.
     - serious
     - TLPs are parked whole in the hold-off queues. The payload FIFO and the descriptors are written in issue order after the hold-off stage.
     - ``refresh``, Murphi message model
   * - R2
     - Two substreams switch at once. A completion that must follow entries of both queues joins one of them and overtakes the entry in the other. A head was released on another substream's count.
     - serious
     - tl_ready falls for a TLP that must follow entries of both queues. A head is released on its own substream's count of TLPs in flight under the other slot.
     - ``refresh``, Murphi message model
   * - R3
     - A second switch of a substream is written while the first is pending.
     - serious
     - A switch is refused while its substream has a pending switch, or while its target is invalid or busy.
     - ``regerr``
   * - R4
     - A load is followed at once by a switch, which takes effect with a mix of old and new round keys. A reload of a pending switch's target does the same.
     - serious
     - The target slot is invalid from the start of its load, so the switch is refused. A load of a pending switch's target is refused. A command written while another is busy is ignored with overrun set.
     - ``regerr``
   * - R5
     - A reset of one domain clears one end of the request and acknowledge toggles, and the core repeats the last load, rewinding the count.
     - serious
     - Each reset is copied into the other domain. rst_n clears both ends of both toggles and ring_rst_n both ends of the acknowledge toggle, so no reset leaves one end of a toggle cleared alone. A command that the node has taken always reaches the core, which drops it while its copy of ring_rst_n is asserted. A command in progress is dropped with result 5 under rst_n, and with no result under ring_rst_n, which clears STATUS.
     - ``resets``, ``crossing``
   * - R6
     - Control flops behind closed clock gates miss the reset, so stale FIFO pointers and ring blocks survive it.
     - serious
     - Every gate enable is forced on while its domain's reset is asserted. The minimum reset length covers the gate latch.
     - ``resets``, four-state reset simulation
   * - R7
     - The shipped SRAM models OR a write into the old word and start as X, so a refresh of a slot stores old OR new.
     - serious
     - Each macro type has a plain model of its own behind its wrapper, used in RTL and gate-level simulation.
     - ``regerr`` (one slot refreshed twice)
   * - R8
     - A goal of 99% passes a design that loses one output cycle per maximum-payload TLP. A 3-DW header needed one GHASH digit too many.
     - serious
     - The goal is 99.5% from the end of the first TLP to the end of the last. The zero pad word of a 3-DW header takes no GHASH cycle.
     - ``workload``, ``back3dw``
   * - R9
     - Table S-boxes make the standard cells about twice the first estimate, so the first outline runs at 75%.
     - serious
     - The outline and bands are derived from the first synthesis with scan flops. The S-box form is chosen by measured delay and area.
     - first synthesis and floorplan run records
   * - R10
     - The one-cycle round path comes to about -20 ps at SS, and the kit update costs 30 to 55 ps more.
     - serious
     - Datapath registers have no reset. The round path and the GHASH loop keep setup slack at freeze (see S5).
     - placement run records, worst round and GHASH paths
   * - R11
     - A stock tree with gates at the root reaches about 346 ps of insertion delay.
     - serious
     - The tree is built to 320 ps with strong root gates and the trunk on M5 and M6. Each SRAM clock pin has a buffer of its own, and the branches and leaves are balanced after the tree.
     - insertion and skew script on the routed database (finish-ru4-1, then the balanced tree)
   * - R12
     - Bumps taken as single points at a 50 um pitch give 4.0 to 4.2% of static drop.
     - serious
     - Each bump feeds the M9 straps under its 16 um pad, at a pitch of at most 50 um per rail, as an integration requirement. The first routed grid still read 5.2% and 5.9%, so M7 straps stand every 10.8 um and the M8 and M9 straps are 2 um wide every 6 um.
     - static IR drop at sign-off (signoff-1, ir-grid-c)
   * - R13
     - The east-west ring hops can cross the banks on M6 alone.
     - minor
     - M6 power straps over the ring band take at most a fifth of its tracks.
     - global-route congestion map
   * - R14
     - Two hold-off buffers side by side face one's pins into the other's blockage.
     - minor
     - A channel of about 10 um is kept in front of every macro pin edge.
     - floorplan check, placement run
   * - R15
     - tl_ready and ring_out_frame are still high at the first edge of a reset, so a beat is accepted and lost.
     - minor
     - Both are forced low directly by their domain's reset.
     - ``resets``
   * - R16
     - The latency table left out the MAC lead and the injection order.
     - minor
     - The latency budget includes both. first_ciphertext_cycles is measured on the first TLP after idle.
     - ``latency``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A slot stays valid while it is reloaded. A load dropped by ring_rst_n after some round keys, or a switch written before the load ends, sends TLPs under a mixture of keys or with a rewound count.
     - serious
     - A load that is not refused makes its slot invalid when it executes in the key slots, before any bank write, even when a reset drops it. The slot becomes valid only after H is stored. IV_FIXED and the count are written only by an accepted load.
     - ``crossing`` (dropped load), ``regerr``
   * - S2
     - Under sustained posted writes a hold-off queue never empties, so every later switch of that substream is refused.
     - serious
     - Each parked TLP carries its slot, and a switch is accepted while its substream has parked TLPs. A load or switch is refused while its target slot has TLPs in flight or parked.
     - ``refresh`` (three refreshes in sustained traffic), Murphi message model
   * - S3
     - A ring reset clears the request toggle, and the clk side sees the change before its copy of the reset, so it executes the old command again.
     - serious
     - Each reset copy passes a plain two-flop synchronizer and the toggles pass three stages. The request toggle is cleared at both ends by rst_n alone and never by a ring reset, and command detection is blocked while rst_n is asserted. Completion detection is blocked while either reset or its copy is asserted.
     - ``crossing``
   * - S4
     - The outcome of a TLP whose substream has no valid key is not defined.
     - serious
     - Such a TLP is accepted, discarded whole before hold-off, never sent and counted per substream. Other substreams are not held up.
     - ``resets``, ``wrap``
   * - S5
     - The setup reserve for the kit update (40 ps) is smaller than its estimated cost (30 to 55 ps), and the clock tree may use the whole skew limit before the update.
     - serious
     - At RTL freeze the round path and the GHASH loop must keep at least 55 ps of setup slack at SS, and the clock tree is built to at most 60 ps of skew, which keeps 20 ps for the update. Not met yet: the round path has +25.6 ps at global route (groute-ru4-2) and the GHASH loop +163.0 ps, and the tree reads 119.3 ps of skew at SS (cts-ru4-3).
     - placement and clock-tree run records, clock-tree check
   * - S6
     - An asynchronous rst_n forces tl_ready low at any time in the cycle, so the transaction layer sees a beat both accepted and refused.
     - serious
     - rst_n must be asserted synchronously to clk while the transaction layer runs, at most 300 ps after the mean clock arrival at the block's registers. The constraints give it that input delay, so the path to tl_ready is timed against the 450 ps tl_ready budget, and its pin stands beside tl_ready. With the 450 ps tl_ input budget on rst_n the path could not close (-93.6 ps after repair, run place-ru4-3). With 300 ps it has +103.7 ps after placement (place-ru4-4) and +108.0 ps at global route (groute-ru4-2).
     - functional constraints, timing at sign-off

Murphi models
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - A TLP parks behind a switch while its old-slot predecessor is still leaving. The predecessor's last beat is accepted, the parked head is released while its own beats are still arriving, and the two-DW read overtakes the one-DW write.
     - serious
     - A queue head is released only once its last beat is in the queue.
     - message model, ``murphi`` (holdoff_release_whole_head)
   * - M2
     - A load stores its count in the cycle in which a TLP of another substream is looked up in the same counter bank, so the single-port bank gets two accesses.
     - serious
     - A load writes IV_FIXED and its count only in cycles in which no lookup or write-back uses that bank.
     - pipeline model, ``murphi`` (counter_write_meets_lookup)
   * - M3
     - Lookups closer than the pipeline depth would read a count before the previous TLP's write-back.
     - none
     - No fix needed, since a TLP is at least three beats long and lookups are at least three cycles apart. The case stays as a test.
     - pipeline model, ``murphi`` (back_to_back_minimum_tlps)
   * - M4
     - A released TLP and a passing TLP enter the payload FIFO in the same cycle, so their beats interleave, or both take its last place and it overflows.
     - serious
     - The payload FIFO takes one whole TLP at a time, and its space is reserved at the lookup.
     - pipeline model, ``murphi`` (release_meets_passing_issue)
