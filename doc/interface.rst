ide_tx interface
================

ide_tx takes TLPs from the transaction layer on a 32-bit valid/ready interface, encrypts and authenticates each one with AES-256-GCM under the active key of its substream, and passes the IDE TLP to the data link layer. Keys, invocation counters and key switches are controlled over an 8-bit daisy-chained register ring. This chapter gives what is seen at the ports and in the registers. Everything here is binding for the RTL, the reference model and the testbench.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - clk
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - rst_n
     - in
     - 1
     - clk
     - core reset, active low
   * - ring_clk
     - in
     - 1
     -
     - register ring clock, 125 MHz, asynchronous to clk
   * - ring_rst_n
     - in
     - 1
     - ring_clk
     - register ring reset, active low
   * - tl_valid
     - in
     - 1
     - clk
     - a beat is offered
   * - tl_ready
     - out
     - 1
     - clk
     - the beat is accepted in a cycle with tl_valid and tl_ready high
   * - tl_sop, tl_eop
     - in
     - 1
     - clk
     - first and last beat of a TLP
   * - tl_data
     - in
     - 32
     - clk
     - one DW, tl_data[31:24] is the first byte
   * - tl_stream
     - in
     - 3
     - clk
     - IDE stream 0 to 7, sampled with tl_sop
   * - dl_valid
     - out
     - 1
     - clk
     - a beat is offered
   * - dl_ready
     - in
     - 1
     - clk
     - the beat is accepted in a cycle with dl_valid and dl_ready high
   * - dl_sop, dl_eop
     - out
     - 1
     - clk
     - first (prefix) and last (MAC) beat of an IDE TLP
   * - dl_data
     - out
     - 32
     - clk
     - one DW, dl_data[31:24] is the first byte
   * - ring_in_data, ring_in_frame
     - in
     - 8, 1
     - ring_clk
     - register ring input
   * - ring_out_data, ring_out_frame
     - out
     - 8, 1
     - ring_clk
     - register ring output
   * - scan_in, scan_out
     - in, out
     - 8
     - clk (bits 6 to 0), ring_clk (bit 7)
     - scan chains, shift mode only; scan_out is low while scan_mode is low
   * - scan_en, scan_mode
     - in
     - 1
     -
     - scan shift enable and test mode, low in functional mode

Both valid/ready interfaces follow the usual rule: once valid is high, the beat and its flags stay unchanged until accepted. The transaction layer may drop tl_valid between beats of a TLP. ide_tx may drop dl_valid between beats of a TLP, and the data link layer may hold dl_ready low at any time.

TLP input
---------

A TLP is 3 or 4 header DWs followed by 0 to 128 payload DWs (512 bytes, the maximum payload size). The header fields are read from DW0.

.. list-table::
   :header-rows: 1

   * - field
     - bits of DW0
     - use
   * - Fmt
     - [31:29]
     - Fmt[0] = 1 gives a 4-DW header, else 3 DW
   * - Type
     - [28:24]
     - class of the TLP
   * - Length
     - [9:0]
     - carried in the header, not checked

The payload is every beat after the header up to tl_eop. A TLP whose header is shorter than its Fmt says, or that carries more than 128 payload DWs, is outside this specification.

Each TLP belongs to one of three classes. Posted (class 0) is a memory write (Type 00000 with Fmt[1] = 1) or a message (Type 10xxx). Completion (class 2) is Type 01010. Every other TLP is non-posted (class 1). The substream of a TLP is 3 x stream + class, so there are 24 substreams (0 to 23).

IDE TLP output
--------------

Each sent TLP leaves as one IDE TLP.

.. list-table::
   :header-rows: 1

   * - beats
     - content
   * - 1
     - IDE prefix, with dl_sop
   * - 3 or 4
     - the header as received
   * - 0 to 128
     - the payload, encrypted
   * - 3
     - MAC, the last one with dl_eop

.. list-table:: IDE prefix
   :header-rows: 1

   * - bits
     - value
   * - [31:24]
     - 8'h93
   * - [23]
     - M = 1, a MAC is appended
   * - [22]
     - K, the key slot used (0 or 1)
   * - [21]
     - T = 0
   * - [20]
     - P = 0
   * - [19:16]
     - class (0 posted, 1 non-posted, 2 completion)
   * - [15:8]
     - stream (0 to 7)
   * - [7:0]
     - 0

The prefix is not authenticated. Its stream, class and K bit select the key at the receiver, so a changed prefix fails the MAC there.

Encryption
----------

Every TLP is protected with AES-256-GCM (NIST SP 800-38D) under the key K of its substream and slot.

- IV (96 bits) = IV_FIXED (32 bits) followed by the slot's invocation count (64 bits), both big-endian.
- J0 = IV followed by 32'h00000001. H = E(K, 0).
- Payload DW i is XORed with bytes 4(i mod 4) to 4(i mod 4)+3 of E(K, inc32 applied i div 4 + 1 times to J0).
- The additional authenticated data is the header (12 or 16 bytes). The ciphertext is the encrypted payload. A payload that is not a multiple of 16 bytes is padded with zeros for GHASH, as GCM does.
- The MAC is the first 12 bytes of E(K, J0) xor GHASH(H, AAD, ciphertext). MAC DW0 holds tag bytes 0 to 3.

Each sent TLP uses its slot's count c and leaves c + 1 in the slot. The count 2^64 - 1 is never used: a TLP that would use it is discarded as described below, and the slot becomes invalid, so that no IV is ever sent twice under one key. Software then loads a new key.

Keys and substream ordering
---------------------------

Every substream has two key slots (0 and 1), one of which is active. A slot holds a key, IV_FIXED and a count, and is valid once a load has completed. After rst_n every slot is invalid and slot 0 is active.

A TLP takes the active slot of its substream when its header reaches the slot lookup. If that slot is not valid, the TLP is accepted as usual, discarded whole, never sent on dl_*, and counted in the substream's discard count (see the query command). Other substreams are not held up by it.

A key switch takes effect at a TLP boundary of its substream: the first TLP of the substream whose header reaches the lookup after the switch has been accepted uses the new slot. TLPs of the substream still in flight under the old slot (issued but not yet completely accepted on dl_*) are never overtaken by a TLP under the new slot. Such a TLP is parked whole in one of two hold-off queues of 512 DWs each, together with every later TLP that may not pass a parked one. Ordering is the PCIe producer-consumer ordering without relaxed ordering or ID-based ordering:

.. list-table::
   :header-rows: 1

   * - a later TLP of class
     - may pass an earlier parked TLP of class
   * - posted
     - non-posted and completion
   * - non-posted, completion
     - non-posted and completion of another substream

Nothing passes a posted TLP, and the order within a substream is kept. A TLP that must follow parked TLPs joins their queue. A TLP that must park but follows no parked TLP takes an empty queue. The hold-off decision waits while a TLP would have to follow entries of both queues, while it must park and neither queue is empty, and while its queue cannot take a TLP of maximum size. A parked TLP takes two rows of 64 bits for its descriptor and one row per two DWs, out of 256 rows per queue, and a queue takes a new TLP only while more than 68 rows are free. While the decision waits, up to eight further beats are accepted into the input buffer before tl_ready falls. The head of a queue is released once its last beat is in the queue and its substream has no TLP in flight under the other slot. A TLP that need not park is never parked, so it is issued ahead of every parked TLP of another substream that it may pass. TLPs leave on dl_* in the order in which they are issued. Otherwise the output order of TLPs of different substreams that may pass each other is free.

A TLP takes its slot and its invocation count at the lookup and keeps both while it is parked. The lookup is two cycles after its first beat is accepted when nothing is ahead of it. Behind an earlier TLP that waits for its hold-off decision or its issue, or behind a command in the key slots, it waits for them. In flight means from the hold-off decision (for a TLP that passes) or from the release (for a parked TLP) until one cycle after its last MAC beat is accepted on dl_*.

Register ring
-------------

The ring carries frames of six bytes, one byte per ring_clk cycle with ring_in_frame high. Frames are separated by at least one cycle with ring_in_frame low.

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - op[7:6] (0 read, 1 write, 2 response, 3 reserved), hop[5:0]
   * - 1
     - register address
   * - 2 to 5
     - data, byte 2 holds data[31:24]

ide_tx forwards every frame to ring_out_* exactly one ring_clk cycle after it arrives. A read or write with hop 0 is executed and forwarded as a response (byte 0 = 8'h80) that carries the register's value for a read and the written data for a write. A read or write with a larger hop is forwarded with the hop reduced by one. Responses and reserved frames pass unchanged. With ring_in_frame low, ring_out_frame is low and ring_out_data is 0.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x00
     - ID
     - RO
     - 32'h1DE7_0001
   * - 0x01
     - CMD
     - WO
     - [4:0] substream, [8] slot, [17:16] op (1 load, 2 switch, 3 query)
   * - 0x02
     - STATUS
     - RO
     - [0] busy, [7:4] result of the last completed command, [15:8] completed commands (mod 256), [16] overrun, [17] core in reset
   * - 0x03
     - RESULT_DATA
     - RO
     - the last command's data: a query's result, 0 after any other command
   * - 0x08 to 0x0F
     - KEY0 to KEY7
     - WO, read as 0
     - the key, KEY0[31:24] is key byte 0
   * - 0x10
     - IV_FIXED
     - RW
     - IV bytes 0 to 3
   * - 0x11
     - COUNTER_HI
     - RW
     - initial count [63:32]
   * - 0x12
     - COUNTER_LO
     - RW
     - initial count [31:0]

Other addresses read as 0 and ignore writes. A write to CMD starts a command and sets busy, which falls when the result is in STATUS. Commands run one at a time: a write to CMD, KEY*, IV_FIXED or COUNTER_* while busy is ignored and sets overrun, which clears when the next command is accepted. The staging registers (KEY*, IV_FIXED, COUNTER_*) keep their values after a command.

Commands
--------

.. list-table::
   :header-rows: 1

   * - op
     - command
     - refused when (result)
     - effect
   * - 1
     - load slot k of substream s
     - k is the active slot (1), k has TLPs in flight or parked (2), k is the target of a pending switch (3)
     - k becomes invalid at once. The key, IV_FIXED and count are taken from the staging registers, the round keys and H are computed and stored, IV_FIXED and the count are written in cycles in which no TLP uses that slot's counter bank, and k becomes valid. The result follows then, 42 clk cycles after the command reaches the core, or up to about 50 while traffic delays its bank writes.
   * - 2
     - switch substream s to slot k
     - k is the active slot (1), k has TLPs in flight or parked (2), s has a pending switch (3), k is not valid (4)
     - the switch is pending, with result 0 at once. It takes effect at the next TLP of s.
   * - 3
     - query substream s
     - never
     - RESULT_DATA = [0] active slot, [1] switch pending, [2] slot 0 valid, [3] slot 1 valid, [15:8] TLPs of s discarded since the last query (saturating at 255). The discard count is cleared.

.. list-table:: Results
   :header-rows: 1

   * - result
     - meaning
   * - 0
     - done
   * - 1
     - refused, slot is active
   * - 2
     - refused, slot has TLPs in flight or parked
   * - 3
     - refused, switch pending
   * - 4
     - refused, slot not valid
   * - 5
     - dropped by a reset
   * - 6
     - bad command (op 0 or substream above 23), nothing done

Where several refusals apply, the first in this order is reported: 6, then 1, then 4 (switch only), then 2, then 3. The count of completed commands in STATUS counts every command that got a result, refused and dropped ones included. CMD reads as 0.

After rst_n, and after the active slot of a substream runs out of counts, software loads the other slot and switches to it, because a load of the active slot is refused.

A switch is accepted while its substream has parked TLPs, because every parked TLP carries its own slot. A load that a reset drops, however soon after its write to CMD has set busy, leaves its slot invalid unless it would have been refused, so a later switch to it is refused. A switch or query that is dropped before the core executes it changes nothing.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - load of a slot that is active, in flight, parked or the target of a pending switch
     - refused, the slot is untouched
   * - switch to a slot whose load has not completed
     - refused with result 4, since the slot is invalid from the start of the load
   * - switch while a switch of the same substream is pending
     - refused with result 3
   * - load then switch written without polling
     - the switch write is ignored with overrun set while the load is busy
   * - TLP lookup and an accepted switch in the same cycle
     - the TLP keeps the old slot and the switch stays pending for the next TLP
   * - a discard and a query of the same substream in the same cycle
     - the discard is counted after the query
   * - counter read for a TLP and counter write of a load
     - cannot meet, since a load never targets a slot with TLPs in flight, parked or active
   * - round-key bank write of a load and bank read of the AES ring
     - the write waits for a cycle in which that bank is not read
   * - TLP of a substream whose active slot is invalid
     - accepted, discarded, counted
   * - ring frame during ring_rst_n
     - dropped, nothing is forwarded
   * - ring frame whose first byte arrives in the first cycles after ring_rst_n ends
     - forwarded whole or dropped whole. The node takes a frame only after it has seen ring_in_frame low with its reset released
   * - register write during rst_n alone
     - staging writes take effect. A command, a bad one included, completes with result 5
   * - TLP beat offered in the first cycle of rst_n
     - not accepted, since tl_ready falls with rst_n
   * - beats offered after rst_n ends, before the next tl_sop
     - accepted and dropped

Resets
------

Each reset returns its own domain to idle. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - rst_n
     - 40 clk cycles
     - Every slot becomes invalid with slot 0 active, pending switches, queues, FIFOs, in-flight and discard counts clear. tl_ready is low from the start and dl_valid from the second cycle (a beat offered in the first cycle can still be accepted). A TLP being sent is cut without dl_eop, and the data link layer must discard it. A partly received TLP is lost. Keys, IV_FIXED and counts in storage are not cleared but cannot be used until the slot is loaded again. A command in progress is dropped with result 5.
   * - ring_rst_n
     - 4 ring_clk cycles
     - STATUS, RESULT_DATA and the register ring clear, and arriving frames are dropped. ring_out_frame is low from the assertion and ring_out_data 0 from the next ring_clk edge. The staging registers keep their values. A command in progress ends with no result. It is dropped as given under Commands, except that a switch the core has already accepted stays.

rst_n must be asserted and released synchronously to clk while the transaction layer is running, from a register of the reset controller and at most 300 ps after the mean clock arrival at the block's registers, because tl_ready falls combinationally with it and must still meet the transaction layer's 450 ps budget. ring_rst_n may be asserted asynchronously. The minimum lengths cover the reset synchronizers, the copy of each reset in the other domain, the clock-gate latches and the deepest synchronous clear. Either reset may be asserted in any cycle of a command's crossing between the clocks, and neither repeats nor invents a command.
