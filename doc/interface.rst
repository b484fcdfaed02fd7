Sabalan-EOR interface
=====================

This note defines what is seen at the ports of ``eor_top`` and of the hardened slice ``eor_slice``.
The testbench and the reference model are written from it. Times are in cycles of ``core_clk``
(943 ps) unless a clock is named.

Top-level ports
---------------

Pipe ``p`` is 0 to 3. Every request, result and epoch pin is on the north edge. APB, clock,
reset and scan pins are on the south edge.

=====================  =====  =========  ==========================================================
Port                   Dir    Width      Description
=====================  =====  =========  ==========================================================
``core_clk``           in     1          Core clock, 1.06 GHz
``core_rst_n``         in     1          Core reset, active low, asserted asynchronously
``req{p}_valid``       in     1          Request valid, one request per cycle, no backpressure
``req{p}_data``        in     64         Request word
``res{p}_valid``       out    1          Result valid
``res{p}_data``        out    288        Result word
``epoch_in_valid``     in     1          Epoch message from the fabric interface
``epoch_in_data``      in     64         Epoch message
``epoch_in_ready``     out    1          High whenever the core domain is out of reset
``epoch_out_valid``    out    1          Epoch message to the fabric interface
``epoch_out_data``     out    64         Epoch message
``epoch_out_ready``    in     1          Fabric interface accepts ``epoch_out``
``apb_pclk``           in     1          APB clock, 200 MHz, asynchronous to ``core_clk``
``apb_presetn``        in     1          APB reset, active low, asserted asynchronously
``apb_psel``           in     1          APB select
``apb_penable``        in     1          APB enable
``apb_pwrite``         in     1          APB write
``apb_paddr``          in     12         APB byte address (bits 1:0 ignored)
``apb_pwdata``         in     32         APB write data
``apb_prdata``         out    32         APB read data
``apb_pready``         out    1          APB ready
``apb_pslverr``        out    1          APB error response
``scan_en``            in     1          Scan shift enable, low in functional mode
``scan_in``            in     17         Scan inputs: 16 core chains, chain 16 is the APB chain
``scan_out``           out    17         Scan outputs
=====================  =====  =========  ==========================================================

Every input is captured in a register at the north edge (requests, epoch) or in the APB
interface. Every output is driven from a register.

Request word
------------

=========  ===========  =====================================================
Bits       Field        Description
=========  ===========  =====================================================
19:0       ``nhid``     Global next-hop ID
27:20      ``tag``      Packet version tag
35:28      ``ttl``      TTL written into each label stack entry
38:36      ``tc``       Traffic class, written as VLAN PCP and label TC
54:39      ``handle``   Returned unchanged in the result
63:55      reserved     Ignored
=========  ===========  =====================================================

Result word
-----------

===========  ===========  ==================================================================
Bits         Field        Description
===========  ===========  ==================================================================
255:0        ``rewrite``  Rewrite string, byte ``i`` in bits ``255-8i`` down to ``248-8i``
261:256      ``length``   Length of the rewrite string in bytes, 12 to 30
269:262      ``ifindex``  Egress interface index from the adjacency entry
271:270      ``action``   0 FORWARD, 1 RECIRCULATE, 2 MISS, 3 ERROR
287:272      ``handle``   The request's handle
===========  ===========  ==================================================================

For any action other than FORWARD, ``rewrite``, ``length`` and ``ifindex`` are zero. Bytes of
the rewrite string beyond ``length`` are zero. While ``res{p}_valid`` is low, ``res{p}_data``
holds the last result of that pipe (zero after reset). Likewise ``epoch_out_data`` holds the
last message sent.

A request captured by the north-edge input register at rising edge ``R`` (``req{p}_valid`` high
before that edge) gives exactly one result, whose ``res{p}_valid`` is high in the cycle after
edge ``R + 11``. Results leave each pipe in request order. Requests that enter different
pipes at the same edge leave at the same edge. The resolution latency is 11 cycles.

Hash
----

The 9-bit set of a next-hop ID is

``set = nhid[8:0] ^ nhid[17:9] ^ {7'b0, nhid[19:18]}``

Software places an adjacency entry for ID ``n`` in one of the ``ADJ_WAYS`` ways of set
``set(n)``. Bit 8 of the set selects the bank, bits 7:0 the macro address.

Table entries
-------------

Every entry is stored as a SEC-DED codeword. A 64-bit codeword holds 57 data bits and a
128-bit codeword holds 120. The code is an extended Hamming code. Codeword bit ``i`` is
Hamming position ``i``. Positions that are powers of two (1, 2, 4, 8, 16, 32 and, in the
128-bit code, 64) hold check bits, each the even parity of every position whose index has
that bit set. The data bits fill the remaining positions from 3 upwards, data bit 0 first.
Bit 0 is the even parity of the whole codeword.

Decoding computes the syndrome (the XOR of the indices of all set bits) and the overall
parity. Parity odd means one error at the syndrome's position, which is corrected (syndrome
0 is bit 0 itself). Parity even with a non-zero syndrome means an uncorrectable error.

Adjacency entry (57 data bits):

=========  ===========  ==================================
Bits       Field        Description
=========  ===========  ==================================
0          ``valid``    Entry valid
20:1       ``key``      Next-hop ID
28:21      ``version``  Version of the entry
36:29      ``ifindex``  Interface table index
45:37      ``encap``    Encapsulation table pointer
56:46      zero
=========  ===========  ==================================

Interface entry (120 data bits):

=========  =================  ======================================
Bits       Field              Description
=========  =================  ======================================
47:0       ``smac``           Source MAC, first byte on the wire in 47:40
59:48      ``vlan_id``        VLAN ID
60         ``vlan_en``        Insert an 802.1Q tag
119:61     zero
=========  =================  ======================================

Encapsulation entry (120 data bits):

=========  ===============  =========================================
Bits       Field            Description
=========  ===============  =========================================
47:0       ``dmac``         Destination MAC, first byte in 47:40
49:48      ``label_count``  Number of labels, 0 to 3
69:50      ``label0``       Outermost label
89:70      ``label1``       Second label
109:90     ``label2``       Third label
119:110    zero
=========  ===============  =========================================

Lookup
------

The slice reads the ``ADJ_WAYS`` words of set ``set(nhid)``, decodes them, and compares the
key of every valid way with ``nhid``. The lowest matching way is the hit. The hit gives the
interface entry at ``ifindex`` and the encapsulation entry at ``encap``.

Versions compare in 8-bit serial arithmetic: ``a`` trails ``b`` when ``(b - a) mod 256`` lies in
1 to 127. The live window is ``[low, high]`` with ``low = high - width + 1`` (mod 256) and
``width`` from 1 to 128. A tag lies in the window when ``(tag - low) mod 256 <= width - 1``.

The action is the first rule that applies:

1. RECIRCULATE when the window is not loaded.
2. RECIRCULATE when the adjacency read was taken by a write (see table writes).
3. ERROR when any adjacency word of the set has an uncorrectable error.
4. RECIRCULATE when the tag is outside the window.
5. MISS when no valid way matches the key.
6. RECIRCULATE when the hit entry's version trails the tag.
7. RECIRCULATE when the interface or encapsulation read was taken by a write.
8. ERROR when the interface or encapsulation word has an uncorrectable error.
9. FORWARD.

Only the adjacency words are read for a lookup that ends at rules 1 to 6.

A request captured at edge ``R`` is judged against the window that the slices hold after
edge ``R + 4``, and reads the adjacency words as they stand after edge ``R + 1`` and the
interface and encapsulation words as they stand after edge ``R + 5``.

Rewrite string
--------------

The string is built from the hit entries and the request, byte 0 first:

==========================  =====  ===============================================================
Part                        Bytes  Content
==========================  =====  ===============================================================
DMAC                        6      ``dmac``, bits 47:40 first
SMAC                        6      ``smac``, bits 47:40 first
802.1Q tag                  4      when ``vlan_en``: 0x8100, then PCP = ``tc``, DEI = 0, VID = ``vlan_id``
MPLS EtherType              2      when ``label_count`` > 0: 0x8847
Label stack entries         4 n    ``label_count`` entries, ``label0`` first: label, TC = ``tc``,
                                   S = 1 on the last entry only, TTL = ``ttl``
==========================  =====  ===============================================================

The length is ``12 + 4 vlan_en + (label_count > 0 ? 2 + 4 label_count : 0)``.

Table writes
------------

Software stages a write in APB registers and issues it with a write to ``TW_CMD``. The core
adds the check bits to the staged data, XORs the codeword with the staged mask, and
broadcasts it to the four slices, where it loads the write buffer of its group (adjacency,
interface or encapsulation) on the same edge ``B`` in every slice. Each group has a one-entry
buffer in each slice. Staged data bits above the entry's width (bit 56 for the adjacency, bit
119 for the other tables) and, for the adjacency, ``TW_MASK`` bits above 63 are ignored.

* A lookup that reads the buffered address of that group takes the buffered codeword instead
  of the macro's word from edge ``B`` onwards, so all four copies change on one edge.
* The buffer drains into its macro in any cycle in which the lookup needs no word from that
  macro: no request in that slot, a read of the other bank, a read of the buffered address,
  or (interface and encapsulation) a lookup whose action was decided by rules 1 to 6.
* A write that has not drained 64 cycles after ``B`` takes the next cycle of its macro. A
  lookup that needed that macro in that cycle returns RECIRCULATE (rule 2 or 7) and counts in
  the taken counter. A write therefore completes within 65 cycles of ``B``.

The ``TW_CMD`` access ends with OKAY once the write is accepted, and the core channel stays
busy (``STATUS.busy``) until the write has drained in all four slices. A later access to a
core register waits (``apb_pready`` low) until the channel is free. Requests that enter in the
same cycle therefore see the same copy of an entry in every pipe. A request captured after the
``TW_CMD`` access ends sees the new entry. A request captured before the access starts sees
the old one. Between the two, which one a request sees is free, but all pipes agree for
requests captured at the same edge.

Epoch messages
--------------

=========  ============  ===================================================
Bits       Field         Description
=========  ============  ===================================================
63:60      ``type``      1 PREPARE, 2 ACK, 3 COMMIT, 4 ABORT, others invalid
59:55      ``source``    Sending chip
54:47      ``epoch``     Epoch number
46:43      ``attempt``   Attempt number, set by PREPARE and repeated by the others
42:0       reserved      Zero when sent, ignored when received
=========  ============  ===================================================

``epoch_in_ready`` is high whenever the core domain is out of reset, and every message is
handled in the cycle after it is captured. ``epoch_out`` carries this chip's ACK only. It holds
``epoch_out_valid`` and the message until ``epoch_out_ready`` is high.

The controller keeps: ``loaded``, ``high``, ``width``, ``low``, ``pending`` with its epoch
``P`` and attempt ``A``, the acknowledge set with its attempt ``AA``, ``ack_sent``, ``armed``
with the ready epoch ``Q``, one early PREPARE (``early``, attempt ``EA``) and a 4-bit abort
count. A message from a
source outside the participant mask, or any message while the window is not loaded, is
unexpected. For message ``(type, source, E, a)`` from a participant, with the window loaded:

=========  ==================================================  ==================================================
Type       Condition                                           Effect
=========  ==================================================  ==================================================
PREPARE    not pending and ``E = high + 1``                    pending, ``P = E``, ``A = a``, ``ack_sent = 0``;
                                                               the acknowledge set is kept if ``AA = a``, else cleared
PREPARE    pending and ``E = high + 2`` and no early PREPARE   kept as the early PREPARE with ``EA = a``
ACK        ``E = high + 1``, pending and ``a = A``             set the source's bit in the acknowledge set
ACK        ``E = high + 1``, not pending                       set the source's bit; if the set holds bits of
                                                               another attempt, it restarts with this bit; ``AA = a``
ACK        ``E`` trails ``high + 1``, or ``E = high + 1``      ignored and not counted (a late ACK, an ACK of
           while pending with ``a`` other than ``A``, or       another attempt, or one that overtook a COMMIT)
           ``E = high + 2`` while pending
COMMIT     pending, ``E = P``, ``a = A`` and ``ack_sent``      ``high = E``, ``low = E - width + 1``; counts a
                                                               mismatch if the acknowledge set differs from the
                                                               participant mask without this chip; clears the
                                                               set, pending and ``ack_sent``; disarms if
                                                               ``Q = E``; then applies
                                                               a held early PREPARE as a PREPARE of ``E + 1``
ABORT      pending, ``E = P`` and ``a = A``                    clears pending, ``ack_sent``, the set and the
                                                               early PREPARE; disarms if ``Q = E``; steps the
                                                               abort count
ABORT      pending, early PREPARE held, ``E = high + 2``       drops the early PREPARE; disarms if ``Q = E``;
           and ``a = EA``                                      steps the abort count
any        otherwise                                           unexpected: no state change, counted, kept
=========  ==================================================  ==================================================

The controller loads ACK ``(2, CHIP_ID, P, A)`` into ``epoch_out`` and sets ``ack_sent`` at
the first edge before which it is pending, armed with ``Q = P`` and ``ack_sent = 0``, and
``epoch_out_valid`` is low. It therefore never loads the ACK on the edge that makes these
conditions true, nor on the edge that hands a message over. A held ACK stays in
``epoch_out`` until it is accepted, even if its epoch is then committed or aborted. A
``WINDOW`` load changes neither the acknowledge set nor the arm. The new window is in force in
the slices before the ``WINDOW`` access ends.

Software loads the window with a write to ``WINDOW`` while no epoch is pending. After a core
reset the window is not loaded. Arming writes ``ARM`` with the ready epoch and the abort
count that software read from ``EPOCH_STATUS`` before it wrote that epoch's entries. An ARM
whose count differs from the controller's ends with PSLVERR and does not arm, so an arm made
before an ABORT never acknowledges the retry. An ARM that reaches the controller in the same
cycle as a message is applied before the message. A ``WINDOW``, ``PARTICIPANTS`` or
``CHIP_ID`` write that reaches the controller in the same cycle as a message is applied after
it. Both ``ARM`` and ``WINDOW`` travel through the core channel after any earlier table write
has drained.

A COMMIT captured at edge ``C`` changes the window held by all four slices after edge
``C + 3``. The window latency, measured at the ports, is ``R + 4 - C`` for the first request
``R`` that is judged against the new window. Its limit is 4.

Software rules
--------------

* Before arming epoch ``E``, software invalidates or rewrites every adjacency entry whose
  version is ``E - 128`` (mod 256). An entry left alone for 128 epochs no longer trails the
  tag and forwards again.
* After ``STATUS.lost`` is set, software clears the bit, then repeats, in order, every write
  whose ``TW_CMD`` access ended with PSLVERR. ``TW_CMD`` ends with PSLVERR while
  ``STATUS.lost`` is set, so no write can slip in ahead of the repeats. A write whose
  ``TW_CMD`` ended with OKAY needs no repeat, whatever reset followed it. An APB reset clears
  ``STATUS.lost``, so software that still holds writes to repeat after an APB reset repeats
  them before any new write.
* After an APB reset that cut a ``TW_CMD`` access short, software issues that write again.
* The controller holds one ready epoch. Software arms ``E + 1`` only after ``EPOCH_STATUS``
  shows ``ack_sent`` for ``E``, or after ``E`` was committed or aborted.
* Software writes the participant mask and chip ID before loading the window.

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchronizer on its
own clock. A reset of one domain leaves the other running.

Core reset (``core_rst_n``):

* Requests are ignored and ``res{p}_valid`` is low from the first edge of reset. Results of
  requests in flight are dropped. ``res{p}_data`` reads zero from the second edge of reset
  until the first result after it. This holds for a reset of any width, including a pulse
  that no rising edge of ``core_clk`` samples low. The first edge of reset is then the first
  rising edge after the assertion.
* ``epoch_in_ready`` and ``epoch_out_valid`` are low from the first edge of reset, and a
  message handed over at that edge is dropped. A message held in ``epoch_out`` is dropped.
  ``epoch_out_data`` reads zero from the first edge of reset until the next message.
* The window, the epoch state, the counters, ``PARTICIPANTS``, ``CHIP_ID`` and the core
  channel are cleared. The counters count no event of a request that the reset dropped.
  ``EPOCH_STATUS``, ``ACK_SET``, ``UNEXPECTED_COUNT``, ``UNEXPECTED_LO``, ``UNEXPECTED_HI``,
  ``MISMATCH_COUNT`` and ``MISMATCH_SET`` read zero after a core reset.
* Table contents are kept. Each write buffer that holds a write drains into its macro at the
  first edge of the slices' reset, so every write whose ``TW_CMD`` ended with OKAY is in all
  four copies. A write whose ``TW_CMD`` access the reset ended with PSLVERR is in all four
  copies or in none.
* An APB access to a core register that the reset meets ends with PSLVERR or with the core's
  own answer, as section APB access latency gives. If a table write had not been seen drained
  by the APB side, or a ``TW_CMD`` access was waiting, ``STATUS.lost`` is set.
* After ``core_rst_n`` rises, the request captured at the fourth rising edge of ``core_clk`` is
  the first accepted, and ``epoch_in_ready`` is high in the cycle before that edge. Core
  registers answer PSLVERR until ``STATUS.core_ready`` reads 1. The release must meet setup
  to ``core_clk``, so that the first rising edge after it counts as the first.
* ``core_ready`` rises at the 18th rising edge of ``core_clk`` after the release, and
  ``STATUS.core_ready`` reads 1 from the second ``apb_pclk`` edge after that.
  ``STATUS.core_ready`` can keep its value from before a core reset until the fourth
  ``apb_pclk`` edge after ``core_rst_n`` falls, so software starts polling four ``apb_pclk``
  cycles after it asserts ``core_rst_n``.

APB reset (``apb_presetn``):

* ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are low during reset. An access that is
  under way ends when the reset is released and is then served.
* APB registers return to their reset values (``STATUS.lost`` to 0). The staging registers
  (``TW_*``) have no reset.
* A core access under way when the APB reset arrives either takes effect once, exactly as
  issued, or not at all. The core side keeps running.
* An access whose setup phase is in the second ``apb_pclk`` cycle after ``apb_presetn`` rises,
  or later, is served normally.

APB registers
-------------

Undefined bits of a register read as 0, and fields of the epoch state that do not apply
(``P`` and ``A`` while not pending, ``Q`` while not armed, ``EA`` with no early PREPARE) read
as their last value. Registers marked APB are served in the APB domain in one wait-free access. Registers marked
core cross to the core domain through the core channel, with ``apb_pready`` low until the core
answers. Accesses to an unmapped address, writes to a read-only register and reads of a
write-only one end with PSLVERR.

======  ====================  ======  =====  ================================================================
Offset  Name                  Domain  Type   Fields
======  ====================  ======  =====  ================================================================
0x000   ``ID``                APB     RO     0x454F5231
0x004   ``STATUS``            APB     RO     0 ``core_ready``, 1 ``busy``, 2 ``lost``
0x008   ``STATUS_CLEAR``      APB     WO     bit 2 clears ``lost``
0x010   ``TW_ADDR``           APB     RW     1:0 table (0 adjacency, 1 interface, 2 encap), 6:4 way, 24:16 index
0x020   ``TW_DATA0..3``       APB     RW     data bits 31:0 to 127:96 (0x020, 0x024, 0x028, 0x02C)
0x030   ``TW_MASK0..3``       APB     RW     codeword XOR mask bits 31:0 to 127:96
0x040   ``TW_CMD``            core    WO     any value issues the staged write
0x044   ``ARM``               core    WO     7:0 ready epoch, 11:8 abort count
0x048   ``WINDOW``            core    WO     7:0 ``high``, 15:8 ``width`` (1 to 128)
0x050   ``PARTICIPANTS``      core    RW     participant mask, bit ``n`` is chip ``n``
0x054   ``CHIP_ID``           core    RW     4:0 this chip's ID
0x060   ``WINDOW_STATUS``     core    RO     7:0 ``high``, 15:8 ``low``, 23:16 ``width``, 24 ``loaded``
0x064   ``EPOCH_STATUS``      core    RO     7:0 ``P``, 11:8 ``A``, 12 pending, 13 ``ack_sent``, 14 armed,
                                             15 early PREPARE held, 23:16 ``Q``, 27:24 ``EA``,
                                             31:28 abort count
0x068   ``ACK_SET``           core    RO     acknowledge set
0x06C   ``UNEXPECTED_COUNT``  core    RO     unexpected messages, wraps at 2^32
0x070   ``UNEXPECTED_LO``     core    RO     last unexpected message as received (reserved bits included), 31:0
0x074   ``UNEXPECTED_HI``     core    RO     last unexpected message as received (reserved bits included), 63:32
0x078   ``MISMATCH_COUNT``    core    RO     commits applied with an incomplete acknowledge set
0x07C   ``MISMATCH_SET``      core    RO     acknowledge set at the last such commit
0x100   ``COUNT[s][k]``       core    RO     counter ``k`` of slice ``s`` at ``0x100 + 0x20 s + 4 k``
======  ====================  ======  =====  ================================================================

``TW_CMD`` ends with PSLVERR without a transfer while ``STATUS.lost`` is set, when the staged table is 3, the way is not below
``ADJ_WAYS`` for the adjacency, or the index is above 255 for the interface table. ``WINDOW``
ends with PSLVERR and changes nothing while an epoch is pending or when ``width`` is 0 or above
128. The staged index is the set for the adjacency and the entry for the other tables.

Slice counters, 32 bits each, wrapping, cleared by core reset:

===  ===============  ==========================================
k    Name             Counts
===  ===============  ==========================================
0    ``requests``     requests accepted
1    ``forward``      FORWARD results
2    ``recirculate``  RECIRCULATE results
3    ``miss``         MISS results
4    ``error``        ERROR results
5    ``taken``        lookups that lost their read to a write, whatever rule decided them
6    ``corrected``    lookups that corrected a single error in a word they used: any of the
                      adjacency words of the set (unless that read was taken), and the
                      interface and encapsulation words when the lookup reached rule 8
===  ===============  ==========================================

APB access latency
------------------

Wait states are counted in ``apb_pclk`` cycles, from the rising edge that ends the setup phase
to the rising edge that raises ``apb_pready``. The cycles of an access run from its setup cycle
to the cycle in which ``apb_pready`` is high, two more than its wait states. With the core
channel free and both domains out of reset they are:

========================================================  ===============  ===========  ======
Access                                                    Response         Wait states  Cycles
========================================================  ===============  ===========  ======
APB register                                              OKAY             0            2
Core register, including a refused ``ARM`` or ``WINDOW``  OKAY or PSLVERR  3            5
``TW_CMD``, write accepted                                OKAY             3            5
Refused without a transfer                                PSLVERR          0            2
========================================================  ===============  ===========  ======

An access is refused without a transfer when its address is unmapped, when it writes a
read-only register or reads a write-only one, when ``TW_CMD`` is refused for ``STATUS.lost`` or
its staged address, and for any core register while ``STATUS.core_ready`` reads 0.

The core figure is exact. The acknowledge rises 3 to 4 ``core_clk`` cycles after the request,
depending on the phase of the clocks, or 5 when the request synchronizer resolves late (4.7 ns
at most). This is less than one ``apb_pclk`` period, so the first ``apb_pclk`` edge after the
request always catches the acknowledge, and the interface answers two edges later.

Three things add to these figures:

* A busy channel. A core access that finds the channel busy waits until it is free, then takes
  the 3 wait states above. ``STATUS.busy`` reads 1 in the same cycles in which a core access
  would have to wait. After a core register access the channel is free for an access whose
  setup phase is in the second ``apb_pclk`` cycle after the cycle with ``apb_pready`` high, so
  an access that follows with no idle cycle takes 4 wait states. An access refused without a
  transfer leaves the channel as it was. After an accepted ``TW_CMD`` the acknowledge is held until the write has drained in every slice, at most 69 ``core_clk``
  cycles after it rose (one to load the slices, 65 for the drain and three for the busy flags
  to reach the channel). The channel is then free for an access whose setup phase is in the
  twelfth cycle after the ``TW_CMD``'s ``apb_pready`` cycle or later, so a core access right
  after ``TW_CMD`` takes at most 14.
* A core reset. An access under way when ``core_rst_n`` is asserted ends by the fourth rising
  edge of ``apb_pclk`` after the assertion. The core clears its acknowledge and ``core_ready``
  at its next edge, and the interface answers at the third ``apb_pclk`` edge after that. The
  access ends with PSLVERR if the core had not answered, and with the core's answer if the
  acknowledge had been high for more than one ``apb_pclk`` period at that core edge. Between
  the two, either can happen. The reset never changes an answer, so an access that ends with
  OKAY returns the register's value for a read, and a write that the core refused ends with
  PSLVERR. Until ``STATUS.core_ready`` reads 1 again, core registers are refused as above.
* An APB reset. An access under way is taken again in the second ``apb_pclk`` cycle after
  ``apb_presetn`` rises, as if its setup phase were in that cycle. A core access can then wait
  one more cycle for a core register access that the reset cut short, or up to 13 more cycles
  for a ``TW_CMD`` issued before the reset.

Slice ports
-----------

The slice is placed four times from one abstract. All its inputs and outputs are registered
inside it, except the clock and scan ports.

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 71

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Core clock
   * - ``core_rst_n``
     - in
     - 1
     - Synchronous reset from a top register, active low, registered once more inside the
       slice. From the second edge that samples it low, ``res_valid`` and ``evt_pulse`` are
       low, requests in flight are dropped and a buffered write drains into its macro. The
       request captured at the second edge that samples it high is the first accepted.
   * - ``req_valid``
     - in
     - 1
     - Request valid
   * - ``req_data``
     - in
     - 64
     - Request word
   * - ``res_valid``
     - out
     - 1
     - Result valid
   * - ``res_data``
     - out
     - 288
     - Result word
   * - ``evt_pulse``
     - out
     - 7
     - One-cycle counter events, bit ``k`` for counter ``k``
   * - ``win_valid``
     - in
     - 1
     - Window loaded
   * - ``win_low``
     - in
     - 8
     - Window low
   * - ``win_high``
     - in
     - 8
     - Window high
   * - ``tw_valid``
     - in
     - 1
     - Table write valid. The group's buffer loads on the edge that captures it.
   * - ``tw_table``
     - in
     - 2
     - Table
   * - ``tw_way``
     - in
     - 3
     - Adjacency way
   * - ``tw_index``
     - in
     - 9
     - Set or entry
   * - ``tw_data``
     - in
     - 128
     - Codeword, masked
   * - ``tw_busy``
     - out
     - 3
     - Buffer busy: 0 adjacency, 1 interface, 2 encap
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``
     - in
     - 4
     - Scan inputs
   * - ``scan_out``
     - out
     - 4
     - Scan outputs
