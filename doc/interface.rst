Interface
=========

The adaptive path selector picks one uplink for each packet descriptor that the ingress pipeline presents. Four slices make the decisions, one per port per cycle, and the top logic keeps the master path-quality table, smooths the egress queue depths and carries the register ring. This document gives everything that is seen at the ports and in the registers, with the cycle at which it is seen. You can verify the block from it alone. It covers three revisions, which differ only where a section says so (see Revisions).

Cycles are counted on ``clk`` unless a ring cycle is named. "Cycle *c*" means the clock period that ends with rising edge *c*. A value "at the port in cycle *c*" is sampled at the edge that ends cycle *c*. An output "in cycle *c*" is driven by a register during cycle *c*.

Top ports
---------

All wide interfaces are on the south edge. The ring, the clocks, the resets and scan are on the west edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.2 GHz
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, asynchronous, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - Register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     -
     - Ring reset, asynchronous, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 32
     - ``ring_clk``
     - Ring frame arriving from the previous station
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 32
     - ``ring_clk``
     - Ring frame leaving toward the next station
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - Bypasses both reset synchronizers, so that ``rst_n`` and ``ring_rst_n`` act directly
   * - ``scan_in``, ``scan_out``
     - in, out
     - 21, 21
     - see below
     - Scan chains. Bits 4k to 4k+3 belong to slice k, bits 16 to 19 are the top's core chains and bit 20 is the ring chain. Each slice chain passes one ``clk`` register of the top between ``scan_in`` and the slice and one between the slice and ``scan_out``, in every mode, so it is two flops longer at the top's ports than in the slice
   * - ``rpt_valid``
     - in
     - 2
     - ``clk``
     - Report slot valid bits
   * - ``rpt_data``
     - in
     - 64
     - ``clk``
     - Slot 0 in bits 31:0, slot 1 in bits 63:32
   * - ``tm_depth_valid``
     - in
     - 1
     - ``clk``
     - Queue depths valid
   * - ``tm_depth``
     - in
     - 384
     - ``clk``
     - Egress queue depth of uplink i in bits 12i+11:12i, in units of the traffic manager
   * - ``sN_desc_valid``, ``sN_desc_data``
     - in
     - 1, 96
     - ``clk``
     - Descriptor for slice N (N = 0 to 3)
   * - ``sN_desc_ready``
     - out
     - 1
     - ``clk``
     - Slice N accepts a descriptor in this cycle
   * - ``sN_dec_valid``, ``sN_dec_tag``, ``sN_dec_uplink``
     - out
     - 1, 16, 5
     - ``clk``
     - Decision of slice N

Scan ports are used only with ``scan_en`` high. In functional operation ``scan_en`` and ``test_mode`` are held at 0.

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``tag``
     - Returned with the decision
   * - 23:16
     - ``group``
     - Destination group, selects the table row
   * - 37:24
     - ``length``
     - Packet length in bytes, 0 to 16,383
   * - 69:38
     - ``entropy``
     - Flow entropy. Bits 15:0 of it (``desc_data[53:38]``) give the hash uplink
   * - 95:70
     - reserved
     - Not read. The ingress pipeline drives 0

A descriptor is accepted in cycle *t* when ``sN_desc_valid`` and ``sN_desc_ready`` are both 1 at the port in cycle *t*. Its decision is given in cycle *t* + 9, with ``sN_dec_valid`` high for that one cycle. Decisions have no ready, because the ingress pipeline reserves its slot. Every accepted descriptor gives exactly one decision, in order. ``sN_desc_ready`` is 0 only while the slice is in reset or initialising its table. ``sN_dec_tag`` and ``sN_dec_uplink`` are undefined while ``sN_dec_valid`` is 0.

Decision
--------

The table row of a group holds 32 qualities of 4 bits. Quality *q* of uplink *i* of the row is in bits 4i+3:4i. ``UPLINKS`` is the number of uplinks weighed, 24 in this build (the slice parameter's default; the requirements allow 24 to 32). Uplink *i* is eligible when ``ENABLE`` bit *i* is 1 and *i* < ``UPLINKS``.

For a descriptor accepted in cycle *t*, with row *R* of its group (see Table updates), the slice computes:

1. For each uplink *i*, with quality *q*\ :sub:`i` from *R*, level *l*\ :sub:`i` from ``lvl_level`` and bucket *b*\ :sub:`i` of the in-flight counter, the weight *w*\ :sub:`i` = max(0, WQ[*q*\ :sub:`i`] - WL[*l*\ :sub:`i`] - WF[*b*\ :sub:`i`]) if uplink *i* is eligible, and 0 otherwise. Weights are 6 bits.
2. The inclusive prefix sums *s*\ :sub:`i` = *w*\ :sub:`0` + ... + *w*\ :sub:`i`, and the total *T* = *s*\ :sub:`31`, all 11 bits.
3. The draw *r* = (*L* x *T*) >> 16, where *L* is bits 15:0 of the slice's LFSR state in cycle *t* + 5.
4. The hash uplink *h* = ``entropy[15:0]`` mod ``UPLINKS``.
5. The lowest eligible uplink *e*, or 0 when no uplink is eligible.

The decision is:

.. list-table::
   :header-rows: 1

   * - Condition
     - Uplink
   * - ``HASH_MODE`` is 1 and *h* is eligible
     - *h*
   * - ``HASH_MODE`` is 1 and *h* is not eligible
     - *e*
   * - ``HASH_MODE`` is 0 and *T* is 0
     - *e*
   * - ``HASH_MODE`` is 0 and *T* > 0
     - the lowest *i* with *r* < *s*\ :sub:`i`

Because *r* < *T* whenever *T* > 0, the last row always finds an uplink, and that uplink has a nonzero weight.

The respin (revision B) takes the hash uplink when every weight is zero, with the same fallback to *e* that hash mode has. Only the third row of the base (revision A) changes:

.. list-table::
   :header-rows: 1

   * - Condition
     - Revision A
     - Revision B
   * - ``HASH_MODE`` is 1 and *h* is eligible
     - *h*
     - *h*
   * - ``HASH_MODE`` is 1 and *h* is not eligible
     - *e*
     - *e*
   * - ``HASH_MODE`` is 0, *T* is 0 and *h* is eligible
     - *e*
     - *h*
   * - ``HASH_MODE`` is 0, *T* is 0 and *h* is not eligible
     - *e*
     - *e*
   * - ``HASH_MODE`` is 0 and *T* > 0
     - the lowest *i* with *r* < *s*\ :sub:`i`
     - the lowest *i* with *r* < *s*\ :sub:`i`

With no uplink eligible, *T* is 0 and *h* is not eligible, so both revisions give 0. The in-flight counter of the chosen uplink is charged in both revisions, as for any decision. Revision C is built with the revision B slice and decides as revision B does.

Every input to the decision is read in the cycle of the stage that uses it:

.. list-table::
   :header-rows: 1

   * - Input
     - Read in cycle
   * - Table row, including forwarded updates
     - see Table updates
   * - ``WQ``, ``WL``, ``WF``, ``ENABLE``, buckets, ``lvl_level`` register
     - *t* + 3
   * - LFSR bits 15:0
     - *t* + 5
   * - ``HASH_MODE``
     - *t* + 7

A configuration write at the slice's ``cfg_`` port in cycle *c* is visible from cycle *c* + 2 on. ``lvl_level`` at the slice's port in cycle *c* is the level register in cycle *c* + 1, so a lookup accepted in cycle *t* uses the levels at the slice's port in cycle *t* + 2.

Random draw
-----------

Each slice has a 32-bit LFSR *S* that advances 16 steps in every cycle after its reset. One step is ``S = {S[30:0], S[31] ^ S[21] ^ S[1] ^ S[0]}`` (the polynomial x^32 + x^22 + x^2 + x + 1). The state loaded at reset or by a seed write is mix(*v*) = *v* ^ *K*\ :sub:`id`, replaced by ``32'h0000_0001`` if the result is 0, where *K*\ :sub:`0` to *K*\ :sub:`3` are ``32'h0000_0000``, ``32'h9E37_79B9``, ``32'h3C6E_F372`` and ``32'hDAA6_6D2B`` (multiples of ``32'h9E37_79B9``) chosen by ``slice_id``. The LFSR therefore never holds 0, and the four slices never run in lockstep.

The reset state is mix(``32'hACE1_5EED``). If the first cycle with the slice out of reset is *r* + 1 (see Resets), the state in cycle *r* + 1 + *n* is the reset state advanced 16\ *n* steps. A write of ``SEED_HI`` at the slice's port in cycle *c* loads mix({``SEED_HI``, ``SEED_LO``}) as the state in cycle *c* + 2, with the ``SEED_LO`` register as it is in cycle *c* + 1. The state then advances as before.

In-flight counters
------------------

Each uplink has a 20-bit in-flight byte counter *C*\ :sub:`i`. In every cycle *c* the counter first drains and then adds the length of the decision that leaves in cycle *c* + 1:

*C*\ :sub:`i`\ (c+1) = min(2^20 - 1, max(0, *C*\ :sub:`i`\ (c) - ``DRAIN``\ (c)) + *a*), where *a* is the descriptor's length if the decision at the port in cycle *c* + 1 is uplink *i*, and 0 otherwise.

The bucket register holds *B*\ :sub:`i`\ (c+1) = min(7, *C*\ :sub:`i`\ (c) >> ``SCALE``\ (c)). A lookup accepted in cycle *t* reads the buckets in cycle *t* + 3, so it sees every decision given at the port up to cycle *t* + 2 and none of the six decisions given in cycles *t* + 3 to *t* + 8. The length is added for every decision, including a fallback and a decision for a disabled uplink. Counters and buckets are 0 after reset.

Table updates
-------------

The top broadcasts every changed row of the master table to all four slices. At the slice a row update is ``upd_valid``, ``upd_group`` and ``upd_row`` at its port in one cycle. An update at the slice's port in cycle *u* is seen by every lookup accepted in cycle *u* or later, and by no lookup accepted before cycle *u*. The slice resolves an update and a lookup of one row at the same memory edge by forwarding the update's row. Two updates in consecutive cycles, of one row or of two, are each seen from their own cycle on. Updates that arrive while ``desc_ready`` is 0 are ignored (the top never sends one then).

At the top a report at the port in cycle *c* is first merged into the master table and then broadcast. The latency from report to slice port depends on the reports queued ahead and on the ager slots (see Reports). Updates reach the slices in the order in which the master table was written, and each update carries the whole row as written.

Reports
-------

A report is 32 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - ``group``
   * - 12:8
     - ``uplink``
   * - 19:16
     - ``quality``
   * - 15:13, 31:20
     - reserved, not read

``rpt_valid[0]`` qualifies slot 0 (``rpt_data[31:0]``) and ``rpt_valid[1]`` slot 1 (``rpt_data[63:32]``). Each cycle with at least one valid slot is one arrival. The report queue holds 64 arrivals, one entry each, with both slots' valid bits. An arrival at the port in cycle *c* is queued from cycle *c* + 2 to the cycle in which the merge of its last valid slot starts. An arrival that finds the queue full is dropped whole, and ``REPORTS_DROPPED`` counts each valid slot in it. The report queue accepts arrivals from the first cycle after the core reset ends, including while the tables initialise.

The merge engine takes arrivals in order. Within an arrival slot 0 is merged before slot 1. A merge of (*g*, *u*, *q*) reads row *g* of the master table, replaces the quality of uplink *u* by *q*, writes the row and broadcasts it. The engine starts at most one operation per cycle. A report's merge can start from the fourth cycle after its arrival at the port, and while such a report waits the engine starts a merge in every cycle that is not an ager slot. With nothing queued ahead, an arrival at the port in cycle *c* therefore starts its first merge in cycle *c* + 4, or in cycle *c* + 5 when *c* + 4 is an ager slot (see Aging). A merge or visit that starts in cycle *m* is at the slices' ``upd_`` ports in cycle *m* + 3. Reports on one row, back to back or in one arrival, are applied in that order, so the last one wins and every intermediate row is broadcast.

Aging
-----

The ager visits rows 0 to 255 in order once per epoch. A visit lowers by one step toward zero the qualities of the row that no merge has written since the row's previous visit (see Exact aging, below), then writes the row and broadcasts it, even if no quality changed.

Merges and aging start in cycle *s*, the cycle after the first cycle in which all four ``sN_desc_ready`` are 1 (see Resets). The ager slots are the cycles *s* + 15 + 16\ *n*, whatever the report queue holds, so merges use at most 15 cycles in 16 and a merge never starts in an ager slot. An epoch is 16 x max(256, ``AGE_EPOCH``) cycles, and the first one begins in cycle *s*. The visits of an epoch take its first 256 slots, row *j* in slot *j*. Reports that arrive before cycle *s* are merged from cycle *s* on, in the cycles between the slots, so the first of them are merged before the visit of row 0. An epoch that begins while ``AGE_ENABLE`` is 0 visits no row, and clearing ``AGE_ENABLE`` lets the epoch in progress finish. Epochs keep their timing while aging is off, so aging resumes with row 0 at the start of the first epoch that begins with ``AGE_ENABLE`` at 1.

Merges and aging share one read-modify-write pipeline and are applied in the order in which they start. An operation that starts while an earlier one on the same row is still in the pipeline sees that one's result. The master table and every slice table therefore equal the result of applying all operations in start order.

If ``AGE_EPOCH`` is lowered below the position of the epoch in progress, that epoch ends at the next ager slot. That slot visits no row, and the next epoch begins after it, with row 0 in its first slot.

Exact aging
~~~~~~~~~~~

The top keeps a refreshed bit for each of the 8,192 entries. The bits are not seen at the ports or in the registers, only in the qualities that the visits leave:

* A merge of (*g*, *u*, *q*) sets the bit of entry (*g*, *u*).
* A visit of row *g* lowers by one step every quality of the row whose bit is 0, keeps every quality whose bit is 1, and clears all 32 bits of the row. It then writes and broadcasts the row.
* The core reset clears every bit. The bits are written to 0 in the same 128 cycles as the master table's rows.

The bits follow start order as the rows do. A visit therefore lowers entry (*g*, *u*) exactly when no merge of that entry started after the row's previous visit, and keeps its quality otherwise. At the first visit of a row after the core reset, the entries merged since the reset ended are kept and the others are lowered, so a row that no report has reached goes from 8 to 7. Merges set bits while ``AGE_ENABLE`` is 0 as at any other time, so the first visit of a row after aging resumes keeps every entry written since that row's last visit, however long ago, and lowers every other entry by one step only.

The bits of rows *g* and *g* + 128 (*g* < 128) are kept in one memory word. The two rows still behave as any two different rows: a merge on one of them neither protects an entry of the other at its visit nor is changed by that visit.

Operations that start one, two or three cycles apart are in the pipeline together. With a merge of (*g*, *u*, *q*) and a visit, entry (*g*, *u*) ends as follows, and every other entry as if the merge were not there:

.. list-table::
   :header-rows: 1

   * - Merge of (*g*, *u*, *q*)
     - Outcome
   * - 1, 2 or 3 cycles before the visit of row *g*
     - The visit writes *q* and clears the bit
   * - 4 or more cycles before the visit of row *g*, and after the row's previous visit
     - The visit writes *q* and clears the bit
   * - 1, 2 or 3 cycles after the visit of row *g*, or later
     - The merge writes *q* over the visited row and sets the bit. The next visit writes *q*
   * - 1, 2 or 3 cycles before or after the visit of row *g* + 128, or of row *g* - 128 when *g* is 128 or more
     - The merge writes *q* and sets the bit. The visit of the other row leaves that bit set and ages its own row as if the merge were not there
   * - Merges of rows *g* and *g* + 128 within three cycles of each other, no visit
     - Each merge writes its own row and sets its own bit, so both entries are kept at their rows' next visits

Queue levels
------------

For each uplink *i* the smoother keeps a 16-bit average *A*\ :sub:`i` in 12.4 fixed point. In each cycle in which ``tm_depth_valid`` is 1 at the port, *A*\ :sub:`i` becomes *A*\ :sub:`i` + ((16 x *d*\ :sub:`i` - *A*\ :sub:`i`) >>> *k*), computed in signed 17-bit arithmetic with an arithmetic shift, where *d*\ :sub:`i` is the depth and *k* = min(4, ``SMOOTH_K``). The result always lies between 0 and 65,520. The level *l*\ :sub:`i` is the number of thresholds ``THRESH[j]`` (j = 0 to 6) with (*A*\ :sub:`i` >> 4) >= ``THRESH[j]``. The levels from the depths at the port in cycle *c* are at the slices' ``lvl_level`` ports in cycle *c* + 4. Averages are 0 after reset. Note that from below, with *k* > 0, the average settles up to (2^k - 1)/16 under 16 x *d*, so a constant depth equal to a threshold can stay one level short of it. From above it reaches 16 x *d* exactly.

Register ring
-------------

Each frame is 32 bits and travels one station per ``ring_clk`` cycle. ``ring_in_valid`` low is an empty slot.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - ``response``
     - 1 for read data travelling to the ring master
   * - 30
     - ``write``
     - 1 for a write request, 0 for a read
   * - 29
     - ``retry``
     - Set by a station that could not take a request, or on a read that a core reset cut short
   * - 28:24
     - ``hops``
     - Stations still to pass. A station takes a request whose ``hops`` is 0
   * - 23:16
     - ``address``
     - Register address
   * - 15:0
     - ``data``
     - Write data, or read data in a response

The node registers every frame, so a frame leaves one ring cycle after it arrives. For each arriving frame:

.. list-table::
   :header-rows: 1

   * - Arriving frame
     - Node state
     - Leaving frame
   * - empty
     - read data waiting
     - the response
   * - empty
     - otherwise
     - empty
   * - ``response`` or ``retry`` set
     - any
     - unchanged
   * - request, ``hops`` > 0
     - any
     - the request with ``hops`` - 1
   * - request, ``hops`` = 0
     - core in reset, or node busy
     - the request with ``retry`` set
   * - request, ``hops`` = 0
     - idle, read data waiting
     - the response, and the request is taken
   * - request, ``hops`` = 0
     - idle, nothing waiting
     - empty, and the request is taken

The node takes one request at a time and is then busy until the handshake below leaves it idle. A write completes in the core and returns nothing. A read's data waits in the node until it leaves in the first empty slot, or in the slot of the next request that the node takes, so a ring full of requests cannot block it. A response is ``{1, 0, 0, 5'd0, address, data}``.

A request crosses to ``clk`` by a four-phase request and acknowledge handshake through two-flop synchronizers, with address, data and direction held stable while the request is high. The node raises its request at the ``ring_clk`` edge at which it takes the frame. It drops the request at the edge that ends the first ring cycle in which its synchronizer shows the acknowledge, and a read's data waits from the next ring cycle. The node is idle again from the ring cycle after its synchronizer shows the acknowledge low. After a ring reset it is idle from the first ring cycle in which its synchronizer shows the acknowledge low. The core side takes the request on a rising edge of its synchronized request and performs the access in the next ``clk`` cycle. The read data and the acknowledge are registered three ``clk`` cycles after the access, for writes as for reads. A read's data is held stable while the acknowledge is high. If the core enters reset while a request is in flight, the node drops the request. A read then returns the retry response ``{1, 0, 1, 5'd0, address, 16'd0}``, and a write may or may not have been performed.

Registers
---------

Registers are 16 bits. Reserved bits read 0 and writes to them are ignored. Addresses not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``ID``
     - R
     - 0xA957
     - Block identifier
   * - 0x01
     - ``STATUS``
     - R
     -
     - Bit 0 ``READY`` (top and all slices initialised), bit 1 ``QUEUE_EMPTY`` (no arrival queued), bit 2 ``QUEUE_FULL`` (64 arrivals queued), bit 3 ``DROP_SEEN`` (revisions B and C, see below). Bits 15:3 reserved in revision A, bits 15:4 in revisions B and C
   * - 0x02
     - ``CONTROL``
     - RW
     - 0x0001
     - Bit 0 ``AGE_ENABLE``
   * - 0x03
     - ``AGE_EPOCH``
     - RW
     - 0x0100
     - Epoch in units of 16 cycles. Values below 256 act as 256
   * - 0x04
     - ``SMOOTH_K``
     - RW
     - 0x0002
     - Bits 2:0, the smoother's shift. Values above 4 act as 4
   * - 0x05
     - ``CFG_SLICE``
     - RW
     - 0x0000
     - Bits 1:0, the slice that 0x40 to 0xBF read, and that 0x80 to 0xBF write
   * - 0x08 to 0x0E
     - ``THRESH[0]`` to ``THRESH[6]``
     - RW
     - 512 x (j + 1)
     - Bits 11:0, level thresholds
   * - 0x10, 0x11
     - ``REPORTS_ACCEPTED``
     - R, W clears
     - 0
     - Bits 15:0 and 31:16 of a 32-bit wrapping counter
   * - 0x12, 0x13
     - ``REPORTS_DROPPED``
     - R, W clears
     - 0
     - Reports dropped at a full queue
   * - 0x14, 0x15
     - ``REPORTS_MERGED``
     - R, W clears
     - 0
     - Merge operations
   * - 0x16, 0x17
     - ``ROWS_AGED``
     - R, W clears
     - 0
     - Age operations
   * - 0x18 to 0x1F
     - ``DECISIONS[0]`` to ``DECISIONS[3]``
     - R, W clears
     - 0
     - Decisions of slice N at 0x18 + 2N (low half) and 0x19 + 2N (high half)
   * - 0x40 + a
     - slice register *a*, all slices
     - RW
     -
     - A write goes to every slice. A read returns slice ``CFG_SLICE``'s copy
   * - 0x80 + a
     - slice register *a*, one slice
     - RW
     -
     - A write goes to slice ``CFG_SLICE``. A read returns its copy

Cycle *a* below is the access cycle, the ``clk`` cycle in which the core side performs a read or write (see Register ring). A read returns each register as it stands in cycle *a* + 1, except ``DROP_SEEN`` (see below). ``DECISIONS[N]`` therefore includes every decision of slice N given at the port up to cycle *a* - 1. After a write, the top's RW registers and its copies of the slice registers hold the new value from cycle *a* + 1, and a slice register write is at the slices' ``cfg_`` ports in cycle *a* + 1. ``AGE_EPOCH`` governs the ager slots from cycle *a* + 2, ``SMOOTH_K`` applies to the depths at the port from cycle *a* + 1, and ``THRESH`` reaches the slices' ``lvl_level`` ports in cycle *a* + 4.

A write to either half of a counter clears the whole counter. The two halves are read separately and are not a snapshot, so read the high half, the low half and the high half again.

``DROP_SEEN`` (revisions B and C) is a sticky flag. It is set at the end of every cycle in which an arrival finds the report queue full, that is, whenever ``REPORTS_DROPPED`` counts. It stays set until the core reset, or until a write to either half of ``REPORTS_DROPPED``. A ``STATUS`` read returns the flag as it stands in the access cycle *a*. Where events meet in one cycle:

.. list-table::
   :header-rows: 1

   * - Events in one cycle
     - Outcome
   * - A drop and a write to ``REPORTS_DROPPED``
     - The flag is set. The counter's clear wins (see Order where requests meet), so the counter can read 0 while the flag reads 1
   * - A drop and the access cycle of a ``STATUS`` read
     - The read returns the flag from before the drop. A read whose access falls in the next cycle or later returns 1
   * - The first cycle after the core reset ends
     - The flag is 0. No drop can happen yet, because the queue is empty after reset and holds 64 arrivals before it is full

Slice registers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - *a*
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x00 to 0x0F
     - ``WQ[0]`` to ``WQ[15]``
     - 5:0
     - 4q
     - Weight of quality q
   * - 0x10 to 0x17
     - ``WL[0]`` to ``WL[7]``
     - 5:0
     - 4l
     - Penalty of queue level l
   * - 0x18 to 0x1F
     - ``WF[0]`` to ``WF[7]``
     - 5:0
     - 4b
     - Penalty of in-flight bucket b
   * - 0x20
     - ``DRAIN``
     - 15:0
     - 0x0040
     - Bytes drained from every in-flight counter per cycle
   * - 0x21
     - ``SCALE``
     - 3:0
     - 0xA
     - Bucket shift
   * - 0x22
     - ``ENABLE_LO``
     - 15:0
     - 0xFFFF
     - Enable of uplinks 0 to 15
   * - 0x23
     - ``ENABLE_HI``
     - 15:0
     - 0xFFFF
     - Enable of uplinks 16 to 31
   * - 0x24
     - ``SLICE_CONTROL``
     - 0
     - 0
     - Bit 0 ``HASH_MODE``
   * - 0x25
     - ``SEED_LO``
     - 15:0
     - 0x5EED
     - Low half of the seed
   * - 0x26
     - ``SEED_HI``
     - 15:0
     - 0xACE1
     - High half of the seed. A write loads the LFSR

Other slice addresses are ignored by the slice and read 0 from the top's copy. ``ENABLE`` and the seed are two registers each and are not written atomically: between the two writes the slice uses the new half with the old one. Weights and penalties change one at a time, so a lookup can see a mix of old and new entries.

The slice's configuration port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Bits
     - Meaning
   * - ``cfg_valid``
     - 1
     - A write in this cycle
   * - ``cfg_all``
     - 1
     - The write goes to every slice
   * - ``cfg_slice``
     - 2
     - Otherwise, the slice whose ``slice_id`` equals this
   * - ``cfg_addr``
     - 6
     - Slice register *a*
   * - ``cfg_data``
     - 16
     - Data

Slice ports
-----------

The slice is a hardened partition. The top ties ``slice_id`` to the instance number, drives ``rst_n`` from a register, and joins ``desc_`` and ``dec_`` straight to its own ``sN_`` ports.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Reset, synchronous to ``clk``, active low
   * - ``slice_id``
     - in
     - 2
     - Static instance number
   * - ``desc_valid``, ``desc_data``, ``desc_ready``
     - in, in, out
     - 1, 96, 1
     - Descriptor, as at the top
   * - ``dec_valid``, ``dec_tag``, ``dec_uplink``
     - out
     - 1, 16, 5
     - Decision, as at the top
   * - ``upd_valid``, ``upd_group``, ``upd_row``
     - in
     - 1, 8, 128
     - Row update
   * - ``lvl_level``
     - in
     - 96
     - Level of uplink i in bits 3i+2:3i
   * - ``cfg_valid``, ``cfg_all``, ``cfg_slice``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 1, 2, 6, 16
     - Configuration write
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - Scan

Resets
------

Each reset is asynchronous at the top's port and passes a two-flop synchronizer in its own domain. ``test_mode`` bypasses both synchronizers.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_n``
     - 5 ``ring_clk`` periods and 32 ``clk`` periods (50 ns at the nominal clocks)
     - Every ``clk`` register of the top and the slices: the report queue, the master table pipeline, the smoother, the counters, the core side of the ring handshake, and all configuration
   * - ``ring_rst_n``
     - 5 ``ring_clk`` periods
     - The ring node and the ring side of the handshake

The core reset reaches each slice's ``rst_n`` one cycle after the top's synchronizer. The slice registers ``rst_n`` once more. If ``rst_n`` is 0 at the slice's port in cycles *c* to *r* - 1 and 1 in cycle *r*, the slice is in reset in cycles *c* + 1 to *r*. One cycle of ``rst_n`` at 0 is enough. In those cycles ``desc_ready`` and ``dec_valid`` are 0 and the slice takes nothing at its ports. Every descriptor accepted before cycle *c* + 1 whose decision has not left by cycle *c* gives no decision. After the reset the slice writes its table in cycles *r* + 1 to *r* + 128 (row *a* of both banks in cycle *r* + 1 + *a*) with every quality 8, and raises ``desc_ready`` in cycle *r* + 129.

The slice takes a configuration write in any cycle in which it is out of reset, including while it initialises its table. It takes a row update only in a cycle in which ``desc_ready`` is 1. The top writes its master table with every quality 8 in the same way. It starts merges and aging only when all four ``sN_desc_ready`` are 1, so that no slice misses the first update.

The core leaves reset two or three ``clk`` edges after ``rst_n`` rises at the port, because the reset is asynchronous and passes a two-flop synchronizer. Reports and depths are taken from then on, and descriptors once ``sN_desc_ready`` is 1.

A core reset alone leaves the ring node running. While the core is in reset, the node retries every request for this block, and a read already in flight returns a response with ``retry`` set. Reports, depths and descriptors are ignored and ``sN_desc_ready`` is 0. The first request taken after the core reset ends finds the registers at their reset values.

A ring reset alone leaves the core running. The ring node stays in reset for two or three ``ring_clk`` edges after ``ring_rst_n`` rises at the port, because of its synchronizer. Frames that arrive until then are lost, and ``ring_out_valid`` is 0. After the ring reset ends the node retries requests until the core side of the handshake is idle, then takes the next one. A write in flight when the ring reset begins is performed or not, and never half. Configuration and tables are not touched.

With both resets at once, each domain behaves as if reset alone, and both are idle when both resets have ended.

Order where requests meet
-------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Lookup and row update of one row, update at the slice port in the cycle of the lookup's acceptance
     - The lookup uses the updated row
   * - Lookup accepted one cycle before the update reaches the slice port
     - The lookup uses the old row
   * - Two reports on one row, in one arrival or in consecutive ones
     - Merged in arrival order, slot 0 first. Both rows are broadcast, the later last
   * - Merge and aging of one row in consecutive cycles, either first
     - Applied in start order, each on the result of the other. The visit keeps the quality of a merge that started before it (see Aging)
   * - Merge of row *g* + 128 and aging of row *g*, within three cycles
     - Independent, as for any two rows. The two rows share one word of refreshed bits, and neither changes the other's bits (see Aging)
   * - Configuration write and a lookup in flight
     - The lookup uses each register as it is in the cycle given under Decision. A two-register field can be seen half written
   * - Ring write to a slice register and the slice's copy in the top
     - Both are written, in the cycles given under Registers
   * - Report arrival at a full queue
     - The arrival is dropped and counted. Arrivals already queued are not affected
   * - Ring request at a busy node
     - Passed on with ``retry`` set. The ring master resends it
   * - Decisions counted and the counter cleared in one cycle
     - The clear wins

Revisions
---------

Revision A is the base design. Revision B is a metal-only respin of revision A. Revision C is revision B with its top placed and routed again, and behaves as revision B does. The ports, clocks, resets, register addresses, latencies and the broadcast format are the same in all three.

.. list-table::
   :header-rows: 1

   * - Revision
     - Top
     - Slices
     - Differs from revision A
   * - A
     - Base
     - Base
     - None
   * - B
     - Respin of revision A
     - Respin of revision A
     - A zero total takes the hash uplink when it is eligible (Decision). ``STATUS`` bit 3 is ``DROP_SEEN`` (Registers)
   * - C
     - Built again from revision B's sources
     - Revision B
     - As revision B
