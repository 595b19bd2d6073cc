Model checking of key switch and hold-off
=========================================

The key switch, the hold-off queues and the key-slot pipeline of ide_tx are checked with two Murphi models in ``model/murphi``. ``make model`` translates each with rumur, compiles the C with ``-O2 -mcx16``, runs it with two threads and fails when a property fails or a run exceeds 300 s.

Both models use the smallest size at which requests collide. There are two substreams, two slots per substream, two hold-off queues and a payload FIFO of two TLPs. Every load stages the counter 0 and the counter has three values, so the count 2 plays the part of 2^64-1. Two TLPs are sent under each loaded key and the third is discarded and invalidates the slot. Idle fields (an empty queue entry, the target of a switch that is not pending, the counter of an invalid slot) are undefined.

Message model
-------------

``holdoff_messages.m`` has one rule per message: the start of a TLP per substream (lookup, park or issue), its last beat, the release of a queue head, the last beat of a TLP accepted on dl_*, a command from the ring side (load, switch or query) with its execution in the core, the key expander storing H, the result taken by the ring side, and the assertion and release of rst_n and ring_rst_n. A message that its receiver does not expect stops the run with an error, for example a result with no command outstanding, a completion of a TLP that is not counted in flight, or a release of a TLP that is not counted as parked.

Three pairs of traffic classes are start states: posted and posted, posted and completion, non-posted and completion. Non-posted and completion TLPs follow the same rules, so these pairs cover every case.

Pipeline model
--------------

``keyslot_pipeline.m`` advances one clk cycle per rule. All decisions read the state at the start of the cycle and all writes land at its end. The stages are:

==============  =====================================================================
stage           work
==============  =====================================================================
lookup          applies a pending switch, reads valid, the in-flight and parked counts and the queues, decides discard, issue or park (and the queue), issues the counter bank read
counter read    takes the count from the bank, turns a count of 2^64-1 into a discard
write-back      writes the count plus one, counts the TLP in flight or parked, invalidates an exhausted slot
==============  =====================================================================

Beside the pipeline, each cycle can send the head of the payload FIFO, end the TLP being received, release one queue head, execute a command in a cycle without a lookup, and complete a load. Commands can arrive in every cycle, which is faster than the crossing allows. The pipeline model keeps one class pair (posted and completion), queues of one TLP and no resets, because the message model covers those.

Properties
----------

==========  ====================================================================================
group       property (both models unless marked)
==========  ====================================================================================
ownership   No TLP is issued or sent under a slot that is invalid at lookup or whose key is not whole.
ownership   A slot is never loaded while a TLP under it is between lookup and issue, parked or in flight, or while it is active or the target of a pending switch.
ownership   A substream never has TLPs in flight under both slots.
data        A TLP is sent under the key that was loaded into its slot, never under the partial key of a load that runs or was dropped by a reset.
data        No invocation count is used twice under one key.
data        A pending switch target and every valid slot hold a whole key.
order       No TLP is issued while an older parked TLP that it must follow is still parked, at direct issue and at release.
order       A queue head is the oldest entry of its queue.
order       The in-flight and parked counts equal the contents of the payload FIFO and the queues.
deadlock    With no new TLP, command or reset, every parked TLP is released and every TLP is sent (message model by a drain run in the invariant, pipeline model within 12 cycles).
deadlock    A reset of the core leaves no load, parked TLP or queued data (message model).
pipeline    The single-port counter banks never see two accesses in one cycle (pipeline model).
==========  ====================================================================================

Results
-------

=================  ================  ==============  ================  ==============
model              states            rules fired     time, 2 threads   result
=================  ================  ==============  ================  ==============
holdoff_messages   3,236,218         27,060,144      198 s             no error
keyslot_pipeline   114,880           2,880,244       49 s              no error
=================  ================  ==============  ================  ==============

The message model uses two thirds of its time limit, so a slower machine can push it past 300 s. The first cut would be the third class pair.

Decisions
---------

The following had to be decided to write the models. Each one is a requirement on the RTL.

* The invocation count is read at lookup and a parked TLP carries it, so release never touches the counter banks.
* The pipeline has three stages. A TLP is at least three beats long at one beat per cycle, so lookups are at least three cycles apart and the write-back of one TLP lands before the next lookup. No counter bypass is needed, and none is modeled.
* The pipeline carries the slot from the lookup to the egress. A switch executed after the lookup of a TLP therefore affects only later TLPs.
* Payload FIFO space is reserved at lookup. A release waits for a lookup in the same cycle that reserves the last place, so the write-back never stalls.
* The payload FIFO takes one TLP at a time. A release waits while a passing TLP is issued or is still streaming into the FIFO, and a passing TLP waits (tl_ready low) while a released TLP is copied.
* The in-flight and parked counts can change by issue, release and completion in one cycle. These updates are merged into one write.
* A command executes in a cycle without a lookup and reads the counts at the start of that cycle. A completion in the same cycle can only make it refuse, which is safe.
* A load writes IV_FIXED and the counter in the cycle in which it sets valid, after H is stored.
* rst_n sets the active slot of every substream to 0. Because the active slot cannot be loaded, software brings a substream up by loading slot 1 and switching to it. The same holds after the active slot is exhausted.
* An exhausted slot keeps its key. TLPs that were issued or parked under it before the discard are still sent under it.
* The request crossing is one step in the message model, which executes a command at the core as soon as the ring side sends it. This is a sound abstraction of the RTL, in which a command that the ring node has taken always reaches the core. A load cut there by ring_rst_n ends exactly as the model's command followed by its ring_rst_n rule, with its slot invalid unless the load would be refused. A switch or query cut by ring_rst_n changes nothing and ends as a command never sent. rst_n erases a request in flight, and either reset erases a result in flight. The testbench checks the crossing itself.
* Software writes a new key before every load, so a load starts a new IV space.

Counterexamples
---------------

**Head released before it is whole.** With the release rule as first written, the message model finds this trace. Substream 0 loads slot 1, switches to it and issues TLP A. It then loads slot 0 and switches to it. TLP B of substream 0 starts under slot 0 and parks in queue 0 because A is in flight. A's last beat is accepted on dl_*, so the in-flight count of slot 1 falls to zero and B is released while its beats are still arriving. The two-beat read then overtakes the one-beat write. The rule is changed so that a queue head is released only after its tl_eop beat has been written into the queue (``RELEASE_WHOLE_HEAD``).

**Load meets a lookup in a counter bank.** When the load stores its counter in any cycle, the pipeline model finds this trace. Substream 1 loads slot 1 while substream 0 is active on slot 1. The load completes in the cycle in which a TLP of substream 0 is looked up, so both the counter write and the lookup read go to bank 1. The key-slot manager must store a loaded counter only in a cycle in which neither the lookup nor the write-back uses that bank, and the load completes one cycle later (``LOAD_WRITE_WAITS``).

**Lookups closer than the pipeline depth.** With a minimum of one beat per TLP instead of three (``MIN_BEATS``), the second lookup of a substream lands in the write-back cycle of the first. Both access the same bank, and the lookup would read the count before the write-back. The three-beat minimum excludes this, so any change that looks up a TLP before the previous one is written back needs a bypass from the write-back stage.

**Release and a passing TLP in the payload FIFO.** Two traces of the first pipeline model led to the two payload FIFO decisions above. In one, a head was released in the cycle in which a passing TLP left the write-back stage, and the two TLPs were interleaved in the FIFO. In the other, a release and a lookup took the last FIFO place in the same cycle and the FIFO overflowed.

The ``RELEASE_WHOLE_HEAD``, ``LOAD_WRITE_WAITS`` and ``MIN_BEATS`` constants bring back the first three counterexamples. Each counterexample is also a directed testbench case.

Switch with parked TLPs
-----------------------

A switch is allowed while the substream has parked TLPs, because parked TLPs carry their own slot. A head is released when the old-slot in-flight count of its own substream is zero, with no condition on other parked TLPs. The models check both rules as stated and find no break of order, ownership or drain. A TLP that must follow entries of both queues stalls tl_ready, so it never has to follow an older entry of the other queue.

Not modeled
-----------

The models leave out the register ring frames, STATUS, overrun and RESULT_DATA contents, result codes beyond their effect on the state, the drop count, bad commands (result 6), a third substream in hold-off and the 512-beat queue capacity (a queue holds two whole TLPs). The crossing toggles and synchronizer stages are not modeled. TLP length is modeled only as the minimum of three beats and as whether the last beat has arrived. The pipeline model has no resets, one class pair and queues of one TLP. The AES ring, GHASH and key expansion datapaths are not part of either model.
