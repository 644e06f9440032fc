Implementation plan
===================

The adaptive path selector (APS) picks an uplink for every packet that four 800G ingress ports send toward the fabric. At 1.19 Gpps of minimum frames per port it must make one decision per port per cycle at 1.2 GHz, so the block makes four decisions per cycle. The chip has 16 copies. This document is the specification of the implementation: the levels, the pipeline, the memories, the clocks, the floorplan and the budgets, with their derivations. What is seen at the ports and in the registers is specified in the interface document (Interface), and the faults found in the plan are in the design review table (Design review).

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells planned
     - Cells at synthesis
     - Cells in the final database
     - Macros
   * - Slice partition, hardened
     - ``aps_slice``
     - ``u_slice0`` to ``u_slice3``
     - 26,000 each
     - 31,026 each
     - 36,725 each
     - 4 x ``fakeregfile_128x64``
   * - Top
     - ``aps_top``
     -
     - 15,000
     - 28,262
     - 38,155
     - 5 x ``fakeregfile_128x64``, 1 x ``fakeregfile_64x64``
   * - All
     -
     -
     - 119,000
     - 152,366
     - 185,055
     - 22

The table gives revision A. Revision B adds no cell, because both its changes use spare cells, and revision C's top is synthesized from revision B's sources (see Revisions). The top's sixth SRAM holds the refreshed bits of exact aging (see Exact aging), so the block has one SRAM more than the 21 of the requirements' estimate.

The slice is hardened once and placed four times. It is instantiated without a parameter override, so ``UPLINKS``, the number of uplinks weighed per lookup, is set by its default value. The requirements allow 24 to 32 uplinks, and the table row always holds 32. ``UPLINKS`` is 24, the lowest value they accept, because it gives the count nearest the plan: 31,026 cells against 39,890 at 32.

The measured counts are standard cells (logic, flops, buffers, clock gates and tie cells) without taps, end caps, fill and macros, counted by ``scripts/cell_count.py`` on the synthesized netlists and the final DEFs. They come from the release 1.2 run (see the run record Release 1.2), whose slice is that of the whole run of b4d339b (see the run record Closure: nets over the slices, and the whole run). The design is 1.28 times the plan at synthesis and 1.56 times in its final databases. Neither level was padded or cut to meet the plan. The whole run of b4d339b, whose top had five SRAMs and 26,655 cells at synthesis, showed where the plan falls short (``scripts/cell_kinds.py`` sorts the cells by kind):

* The synthesized logic alone exceeds the plan. Logic, flops, clock gates and tie cells come to 140,569 cells across the design before any buffer, 18% over 119,000. The top is furthest over, at 1.78 times its 15,000.
* Most of the slice is per uplink. The in-flight counters and the weight stage are about 12,160 and 9,050 of its 31,026 cells, measured in synthesis runs outside the flow that kept one of them as a unit.
* The top's queue-level smoother is larger than the rest of the top together. Kept as a unit, it maps to 16,831 cells with 2,289 flops, and its 224 threshold compares to about 10,500. The register file's four copies of the slice configuration hold 1,108 flops behind 156 clock gates.
* The back end adds 34,112 cells, 23% of the synthesized design. Hold buffers are the largest part (21,382, 3,660 in each slice and 6,742 at the top), then port and repair buffers (11,487), spares with their tie cells (7,920) and the clock trees (3,093). Placement removes almost every buffer that synthesis put in.

Full scan adds no cells, because each flop is swapped for its scan twin, but it adds 25% to the flop area. The unit figures come from those runs, with the hierarchy kept at the units, which map the slice 26% larger in all than the flat netlist, so they are shares and not exact sizes. The cells that the back end adds were not attributed to units, and no 32-uplink slice was placed.

Slice pipeline
--------------

A descriptor accepted in cycle *t* gives its decision in cycle *t* + 9. Stage P\ *k* is the logic of cycle *t* + *k*, registered at the edge that ends it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - P0
     - Descriptor, row update, levels and configuration write registered at the ports
   * - P1
     - Table read issued to both macros of the bank chosen by ``group[7]``. Hash uplink ``entropy[15:0] mod UPLINKS``
   * - P2
     - Read data (about 220 ps after the edge) through the bank select and the update forwarding, then each weighed uplink's ``WQ[quality]`` into its base register. ``WQ`` is taken at its next state, the value it holds in the cycle of P3, so the lookup reads it in the cycle that the interface document gives
   * - P3
     - 24 weight units: ``max(0, base - WL[level] - WF[bucket])`` through one carry-save step and one carry chain, gated by the enable mask. Lowest eligible uplink and the hash uplink's enable
   * - P4
     - First half of the prefix sums. The total reduced to two carry-save rows
   * - P5
     - Second half of the prefix sums. The total added, and the partial products of ``lfsr[15:0] * total`` reduced to four rows
   * - P6
     - Last prefix level. The product reduced to two rows and added, giving the draw ``r``
   * - P7
     - 24 compares ``r < s[i]``, the first set index, and the fallbacks
   * - P8
     - Decision registered at the ports. In-flight counter of the chosen uplink increased by the length

The critical paths were the row that fans out to the weight units, the prefix sums and the draw. The table look-up of ``WQ`` moved into P2, where the read data leaves time, and the total and the product are carry-save rows that are added a stage later, so each stage holds one carry chain. The latency of nine cycles leaves three cycles of the 12-cycle limit for later timing fixes. The update path has no more register stages than the lookup path: an update is written in the cycle after it reaches the port, at the same edge at which a lookup accepted in the cycle of the update reads the table. The macro's result for that case is undefined, so P2 takes the update's row instead whenever the groups match.

Top logic
---------

Reports are registered at the ports and written to the report queue, one entry per arrival cycle. The merge engine and the ager share one read-modify-write pipeline on the master table:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - M0
     - Operation chosen (ager slot, or the next queued report), its row read issued, and its hits on the operations one, two and three ahead decided
   * - M1
     - Read data registered. On a hit the row of the operation two ahead (in M3) or three ahead (in M4) is taken instead
   * - M2
     - On a hit the row of the operation one ahead (in M3) replaces the registered row, and the row is modified
   * - M3
     - Row written to the master table and driven to the slices as the broadcast
   * - M4
     - Last written row held for a read issued at the edge of the write

The register loaded at the end of M2 drives both the write and the broadcast, so a row reaches the slices' ports in its M3 cycle. A read issued in the M3 cycle of a write to its row is made at the edge of that write, and the macro returns X for it, so the row held in M4 replaces it.

Exact aging
~~~~~~~~~~~

A visit lowers only the qualities that no report has refreshed since the row's previous visit (Interface, Aging). Lowering every quality of the row would age an entry that a report wrote a cycle earlier (design review case R1). A refreshed bit for each of the 8,192 entries is kept for this. In flops, with their read and clear logic, the bits would more than double the top's own logic, so they are held in a sixth ``fakeregfile_128x64`` at the top. Row *g* lies in word *g*\ [6:0], in bits 32 x *g*\ [7] + 31 to 32 x *g*\ [7], and uplink *u* of the row is bit 32 x *g*\ [7] + *u*. A word therefore pairs rows *g* and *g* + 128, as the two master table banks do at one address. The macro's read and write addresses are those of the master table (``issue_group[6:0]`` and ``write_group[6:0]``), and the initialisation writes zeros to all 128 words in the same 128 cycles as the master table.

The memory follows the master table's pipeline stage for stage. Every operation reads its word in M0 and writes the whole word in M3: a merge with its entry's bit set, and a visit with its row's half cleared. In M2 a visit selects, for each of the 32 uplinks, between the lowered and the kept quality, with the row's half of the refreshed word after forwarding as the select. The select stands after the forwarding mux and beside the decrement. Three 64-bit word registers stand beside the master table's three row registers, loaded at the ends of M1, M2 and M3.

The refreshed word is forwarded by its 7-bit word address, not by group. An operation on row *g* + 128 that is one, two or three cycles ahead of an operation on row *g* supplies the word in the same way that the master table supplies a row of the same group: the one ahead in M2, and the two and three ahead in M1. Without this, the later operation would write back the other row's half as it was read before the earlier write, and undo that write. The three-ahead case is a read at the edge of the earlier write, which the macro model returns as X. The macro's bit mask would not remove the forwarding, because the model returns X for a read at the edge of a write to its address whatever the mask. The mask therefore stays all ones, and every write is of the whole word.

The hits are decided in M0 from ``issue_group``, which the ager's slot select chooses. The path from the ager's ``slot_count`` through ``age_slot`` and the ``issue_group`` select into the hit registers (``read_hit_one_ahead``, ``read_hit_two_ahead`` and ``read_hit_three_ahead``) is among the top's longest at placement, and the refreshed memory's read address adds one more load to ``issue_group[6:0]``. Each hit is therefore computed once, as a word hit on the 7-bit address for the refreshed word, and the master table's group hit is that word hit ANDed with the equality of bit 7. The path gains one AND2 and no second comparator.

Clocks and resets
-----------------

``clk`` (833 ps) clocks everything but the ring node. ``ring_clk`` (10 ns, asynchronous) clocks only the ring node and the ring side of its handshake. In the ``shift`` mode both clocks run at 10 ns, and ``scan_en`` and ``test_mode`` are 1.

Each reset passes a two-flop synchronizer in its own domain. The flops of the kit's scan library have no asynchronous reset, so every reset in the design is synchronous, and the reset synchronizers are plain flops that need a running clock. The minimum length of ``rst_n`` follows from the handshake. The ring side must see the core reset through its own two-flop synchronizer before the core leaves reset, so that it drops a request in flight and the core side never takes a stale one. That takes at most three ``ring_clk`` edges after the core's synchronizer has asserted, which itself takes two ``clk`` edges. Five ``ring_clk`` periods cover that with margin, and 32 ``clk`` periods cover the core's own synchronizer, the registered reset of each slice and the clearing of every pipeline.

Test
----

Every flop is a scan flop. Chains stay inside one clock domain. Each slice has four chains, and the top has four core chains and one ring chain, 21 in all at the top's ports. Each slice chain passes a pipeline register of the top's RTL at each end (``scan_pipeline_in`` and ``scan_pipeline_out``), which the flow puts beside the chain's ``scan_in`` and ``scan_out`` ports in the top's column and keeps off the top's own chains: a scan flop whose D and SI share one net, so that it passes the chain's data on in every mode. The wire of up to 300 um between a west-edge port and a slice then has a cycle of its own; within the port budget of the ``func`` mode it missed setup at SS. A slice chain at the top is so two flops longer than in the slice. The registers are in the RTL, because sign-off's equivalence checks compare every input of a hardened block with the RTL in ``func`` mode. Clock gates are the kit's ``ICGx2`` behind a wrapper, with ``scan_en`` as their test enable. ``test_mode`` bypasses both reset synchronizers.

Floorplan
---------

The outline of each level is computed by the floorplan script from the synthesized area, so it follows the netlist. Sizes below are those of the placement run recorded in the run table (Run records).

**Slice.** Four ``fakeregfile_128x64`` macros (8.36 x 33.6 um, every pin on the west edge on M4) stand in one row near the north edge, below a band of at least 14 um of rows for the broadcast's port registers and the table's write stage. West to east they are FN, channel, N, FN, channel, N, so that each pair's pin edges face a logic channel and the backs of the two middle macros abut. A channel must hold rows of at least 14 um after a keep-out of 0.54 um at each pin edge, or the rows get no tap cell, so the slice is at least 2 x 8.36 + 2 x (8.36 + 14.148 + 2 x 0.54) = 63.9 um wide. The lookup datapath from P2 to P8 fills the southern two thirds. Descriptor and decision pins are on the south edge, in the order ``desc_valid``, ``desc_data[0]`` to ``desc_data[95]``, ``desc_ready``, ``dec_valid``, ``dec_tag[0]`` to ``dec_tag[15]``, ``dec_uplink[0]`` to ``dec_uplink[4]`` from west to east. Every other pin is on the north edge, with ``clk`` at its middle. The slice routes on M1 to M5.

The core area is the synthesized standard-cell and macro area divided by the floorplan utilization of 46%. Placement buffers, the scan swap and legalization bring that to about 49% at placement, and the clock tree, timing repair and hold buffers add the rest of the way to the 52% that the requirements set for the final database. The build at 42% grew to 47.7% by its final database, a factor of 1.136, so 0.52 / 1.136 gives the 46%. Width and height are then solved together so that the top, with its 48 um column, stays a 2:1 rectangle.

**Outline.** With the slice netlist of 3,687 um2 of cells and 1,124 um2 of macros, the core is 4,811 / 0.46 = 10,458 um2. The top's height is the south strip, the slice, the north channel and one row (3.24 + H + 10.8 + 0.27 um), and its width is twice that. The width holds two macro backs of 8.37 um, the 48 um column, four slices and three gaps of 2.16 um, so the slice width W solves 4 W\ :sup:`2` + 2 a W = 2 x 10,458 with a = (2 x 8.37 + 48 + 3 x 2.16) / 2 - 14.31 = 21.30 um. W comes to 67.18 um, above the 63.9 um that the channels need. Each macro channel is then (W - 2 x 8.37) / 2 - 8.36 = 16.86 um, rounded up to the site grid, which makes the slice 67.284 um wide, and its height is the core area over that width in pairs of rows plus a row at each edge, 156.060 um. The top is then 340.848 x 170.370 um, with slices 69.552 um apart (gaps of 2.268 um) and a logic column of 48.06 um. These two outlines stand from RTL freeze on, and the floorplan check holds each placed level to its own.

**Top.** The top's own logic stands in a column of about 48 um at the west end, beside the ring, clock and scan pins on the west edge and above the report and queue-depth pins. Its six macros stand in two columns with their pin edges facing the logic: the west column is FN, the east column N. The east column's macros start two channel heights below the top row and step down by 34.56 um (the macro height on the 2.16 um grid), so the two macros of the master table's second bank stand at 112.32 and 77.76 um and the refreshed memory below them at 43.20 um, whose halo ends about 39 um above the south strip. The report queue stands at the south end of the west column. The macro script finds the refreshed memory by its own instance and not by its place in a sorted list. The four slices stand east of it in a row along the south edge, all in orientation N, with gaps of 2.268 um between them (the limit is 12 um). A north channel of 10.8 um above the slices carries the clock trunk and the broadcast, and a south strip of 3.24 um holds the port buffers. From west to east the south edge carries the reports, the queue depths, then each slice's descriptor and decision pins directly under that slice and in the slice's own order, 931 pins in all. The top routes on M1 to M7 and crosses the slices on M6 and M7.

Power grid
----------

The slice has M1 and M2 rails and M5 straps, and its supply pins are the M5 straps. At least three VDD and three VSS M5 straps cross every SRAM's pin row, and the SRAMs' M4 supply pins are joined to them. The top adds M6 and M7 straps over the whole die, joined to the slices' M5 straps at every crossing, with an M6 pair over each slice's SRAM row, and its supply pins are its M7 straps. The 3% limit on static drop per rail is shared as 1.0% in the slice and 2.0% at the top, because the two drops add. The slice is analysed with its feed points at the crossings of the top's M6 straps with its M5 straps, not along the whole length of its pins, and each SRAM counts 2 mW on top of its Liberty power. The top's M6 pairs repeat every 3.24 um (VSS from 1.35 um, VDD from 1.734 um above the die edge), and its M7 pairs every 10.8 um. Each SRAM of the top draws about 8.6 mW into the middle of its M4 strips, so the top doubles the M5 straps over its SRAMs to a 1.08 um pitch. At 6.48 um of M6 pitch and 2.16 um of M5 pitch over the SRAMs the report queue's SRAM alone dropped 2.1%.

The top's drop analysis joins each slice's whole current to the middle of each of its supply pin shapes. The slice's abstract therefore lists each M5 strap as pieces that meet half-way between the top's M6 crossings, so that the slice's current enters the top's grid at the crossings, where the slice's own analysis is fed. The two figures then add up to the drop from the chip's grid to a slice's cells. With full-height pin shapes the top read 4.9%, all of it on the M5 strap between the middle of the slice and the nearest crossing, which the slice's own analysis already covers.

Budgets
-------

**Port delays.** The top's budgets are the specification's: 300 ps outside for descriptors and decisions, 375 ps for queue depths, 420 ps for reports and 4 ns for the ring, each counted from the mean clock arrival at the registers. The slice's descriptor and decision ports join the top's ports through a port buffer and a few microns of wire in the south strip, about 30 ps, so the slice gets 330 ps outside. The broadcast (``upd_``, ``lvl_``, ``cfg_``) and the slice's ``rst_n`` are launched by top registers in the west column and cross the north channel with repeaters to each slice's north edge: about 70 ps of clock to output, 200 to 300 ps of repeated wire and the fan-out to four slices, so the slice gets 450 ps outside and keeps about 330 ps for its own port logic. ``slice_id`` and scan get 40% of the period.

**Latency and throughput.** A decision leaves nine cycles after its descriptor, against a limit of 12, and every slice takes a descriptor in every cycle, so the block makes four decisions per cycle.

**Timing.** Each stage is sized for about 700 ps of logic: the 833 ps period less clock to output (about 60 ps at SS), setup (about 15 ps), 25 ps of uncertainty and the 5% derate. SLVT cells are kept out of synthesis and allowed only in timing repair, up to 25% of the cells of each level.

Constraints
-----------

Each level has one SDC per mode (``func``, ``shift``) under sdc/. Every timing exception has its reason in a comment above it. The top has 14: six path exceptions in each mode and one case analysis in each. Sign-off counted 4,668 excepted endpoints on the top layout of 8e0dd25 (102 in ``func``, 4,566 in ``shift``). The endpoint lists below come from OpenSTA on that final netlist, with each mode's SDC and each exception's ``-from`` and ``-to``. On the top laid out for exact aging, which adds four synchronously reset registers to the master table, sign-off counts 4,678 excepted endpoints. The lists were not read again on that netlist, so the counts below are those of 8e0dd25.

.. list-table::
   :header-rows: 1

   * - Exception (both modes unless named)
     - Endpoints in func
     - Endpoints in shift
     - What they are, and why that many
   * - ``set_case_analysis`` on ``scan_en`` and ``test_mode``: 0 in ``func``, 1 in ``shift``
     - -
     - -
     - These hold the mode. They remove no endpoint of their own.
   * - ``set_max_delay`` of one core period, ``-ignore_clock_latency``, ``clk`` to ``ring_clk``
     - 18
     - 18
     - The 16 ``response_data`` registers of the ring node, loaded from ``read_data`` and held until the acknowledge comes back, and the two first stages of the ring node's synchronizer (``acknowledge`` and ``core_in_reset``). These are every register that ``clk`` launches into the ``ring_clk`` domain.
   * - ``set_max_delay`` of one core period, ``ring_clk`` to ``clk``
     - 29
     - 29
     - 16 ``access_data`` and 8 ``access_address`` registers, and ``access_write``, loaded from the request that the handshake holds stable. Three more registers load from ``request_address[0]`` to ``[2]``; the final netlist names them ``_44673_`` to ``_44675_``. The last is the first stage of the request synchronizer. These are every register that ``ring_clk`` launches into the ``clk`` domain.
   * - ``set_false_path -hold`` on the same two crossings
     - 18 and 29
     - 18 and 29
     - The same endpoints. Sign-off asks for this pair of exceptions on every crossing: the bound is kept, and hold is removed.
   * - ``set_max_delay`` of one period from ``rst_n`` and ``ring_rst_n``, ``-ignore_clock_latency``
     - 4
     - 2,236
     - In ``func``: the D input of each reset synchronizer's first stage, and the two gates of the ``test_mode`` bypass where the case analysis stops the path. In ``shift``, ``test_mode`` passes each reset port straight to the registers, so the bound covers every register the reset reaches: 1,538 in the register file, 393 in the queue levels, 84 thresholds, 64 in the master table, 35 in the report queue, the ring node's and ring port's registers, and the rest of the top's own control. The period there is the 10 ns shift period.
   * - ``set_false_path -hold`` from the same ports
     - 4
     - 2,236
     - The same endpoints. The reset ports are asynchronous to every clock, and sign-off asks for this pair on an asynchronous input.

No exception was narrowed, because none covers more than its reason. The two crossing exceptions name clocks rather than registers, and they cover exactly the registers that launch into the other domain. A new unsynchronized crossing between the two clocks would be covered silently. Revision C's constraints name the launching registers instead (see Revisions). The endpoint lists above were read for this table, and no automatic check repeats that reading. The ``shift`` count of the reset bound is large because the bypass reaches every register. Those registers keep their setup check at the 10 ns shift period through the bound, and only their hold on the reset path is removed. In scan test the reset ports are driven by the tester and not by the chip.

The slice has no timing exception. Its only constraint of that kind is the case analysis on ``scan_en`` in each mode.

Respin provisions
-----------------

The respin changes metal masks only, so its logic must be placed in the base. Spare cells make up at least 3% of each level's instances, spread so that every cell is within 20 um of one. They are NAND2, NOR2, INV, AOI22, OAI22, XOR2 and scan flops (the kit has no MUX2). Spare flops hang on the nearest ungated ``clk`` leaf and sit on scan chains. All spare inputs are tied through wires above M1.

The first change makes a zero total select the hash uplink, with its eligibility fallback, as hash mode already does. At P7 the selection is ``hash_mode ? hash_choice : (zero_total ? lowest_eligible : drawn)``, so the change replaces the select of the first multiplexer by ``hash_mode | zero_total``. That is one OR gate, and the base netlist already holds it: synthesis built ``~(hash_mode | zero_total)`` for the lowest-eligible select, so the change moves the select's other two loads of ``~hash_mode`` onto that net and takes no spare gate (see the run record of the respin trial).

The second change adds a sticky flag, set when a full queue drops a report and read in bit 3 of ``STATUS``. The base keeps the drop event (``report_drop``) and the status read select (``status_read``) as named nets. The flag is a spare scan flop on an ungated ``clk`` leaf near the register file, with its next state from spare gates. The read data leaves the register file three cycles after the access, from a register that reloads in every cycle while the address is held. A second spare flop therefore copies the flag on the status read, and its output joins bit 3 of that register's input while the address is 0x01. Joined to bit 3 directly, ``status_read & flag`` would be gone before the data leaves, and the respin testbench's ``drop_seen`` run fails on such a patch.

The netlist edit (``eco/change2_top.edits``) takes thirteen spare gates and two spare flops, traced on the top's final netlist. The flag's next state is one OAI22 of the inverted drop event, the core reset, the flag's own QN and the inverted keep term of the ``REPORTS_DROPPED`` counter (that counter's ``~(reset | clear)``, which the base already holds). The copy's is an AOI22 multiplexer on the status read, with an inverter and a NOR2 for the reset. The status read is built again from the base's access, write and address decode nets by a NAND2 and a NOR2, because the router cannot reach the pin of the base's own ``status_read`` driver among the held wires. Bit 3 of the read register takes the base's next state ORed with the copy while ``access_address`` is 0x01, from the base's two address decode nets, through a NAND2, two NOR2 and an inverter. The two spare flops are on scan chain 18 and stay on it, and their QN nets keep their names. Both changes stay far below the 30 spare gates allowed per instance. Spares in the dense row beside the register file were avoided where a pin via could not reach M2's minimum area or a new pin via fell off the routing grid, and no group's tie net is rerouted unless the edit already uses that group (see the run record Exact aging in revisions A and B).

RTL freeze
----------

The RTL is frozen at commit ea4ee90. The last changes before it came from the placed and tree-stage timing of the top: the smoother's update and compares were restructured, register reads take three cycles, and the decision counters register each slice's ``dec_valid`` before counting (see the run records of the top's placed timing and clock tree). From this commit on, an RTL change needs a reason from a report, a review finding or a failing test, named in its commit message. Four changes have been made since:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Commit
   * - The master table's ``run`` is a register of its own, loaded one edge earlier with the same value.
     - Placed timing of the frozen RTL, whose worst paths started at the slices-ready register.
     - 9d58b5a
   * - The smoother's threshold compare flags are registered, so the levels reach the slices four cycles after the depths are sampled.
     - Placed timing, whose worst paths ran from the smoother's averages through the seven threshold compares and the level count into the ``lvl_level`` registers (see the run record of the top's placed timing).
     - 407b78e
   * - A pipeline register at each end of every slice chain in the top (``scan_pipeline_in``, ``scan_pipeline_out``). They are in the RTL because sign-off's equivalence checks compare each input of a hardened block with the RTL (see Test).
     - Setup of slice 3's scan outputs in the ``func`` mode at sign-off.
     - 8e0dd25
   * - Exact aging in the master table, with the refreshed memory of Exact aging in the master table and the top's sixth SRAM.
     - Design review case R1, whose failing run is ``top:r1``.
     - d342ba2

Top implementation
------------------

The top is built by its own scripts under ``flow/top``, from synthesis to the timing ECO. The slice keeps the scripts under ``flow/pnr``, ``flow/scan`` and ``flow/synth`` with which it was laid out. The top keeps its outline (340.848 x 170.370 um), its pins and its four slice positions, so its abstract has the same pins, outline and header as the tops of releases 1.0 and 1.1, and its obstructions follow its own shapes.

Synthesis
~~~~~~~~~

The top's synthesis maps the queue-level smoother in an ABC run of its own and flattens it after, with the same ABC script as the rest of the top (``flow/top/synth/synth.tcl``). In a flat run ABC mapped the smoother's threshold add, whose RTL is a parallel prefix, as a ripple carry of ten MAJ cells, 747 ps at SS without wires, and the top placed at -47.3 ps. Mapped apart, the smoother's worst path at synthesis is about 658 ps (see the run record of revision C's placed timing). The smoother's flops keep their register names under ``u_queue_level``. The top's synthesis gives 28,262 standard cells and 26,342 logic cells without buffers, under the top's ceiling of 30,000. The refreshed memory's 192 word flops join the top's four core chains, about 48 on each.

Placement
~~~~~~~~~

The sixth macro takes rows from the logic column, and the top's cells then need a density of at least 0.56 of the free area (the placer's own estimate). At a target of 0.60 the placer spread one smoother uplink along the rows at the south edge. The top places at a target of 0.64, a margin of 0.02 over the density that uses 90% of the free area. Its placed WNS at SS with ideal clocks is -36.2 ps, against the plan's -42 ps, with no overflow in the placement's global route (see the run record Exact aging in revisions A and B).

Clock tree
~~~~~~~~~~

Hold buffers are the largest cost of the top. The top of releases 1.0 and 1.1 held 6,742 of them in its final database, and the aim is half that number. In the tree run that set the tree's method, about 2,050 of 6,510 ended on scan inputs, many of them chain links between taps, and the slice pins, aligned with the top's median register at SS, landed 55 to 67 ps after it at FF (see the run record of the top's clock tree). The top's tree therefore aligns the slice pins at both corners and orders each scan chain by clock leaf.

The alignment at both corners cannot come from one kind of buffer. The slice's view scales its insertion delay by 177/266 from SS to FF, while the top's LVT tree scales by about 0.53, so a slice aligned at SS is late at FF. The trunk's branch to the slice pins, and the buffers that pad it, are therefore RVT cells, whose delay falls by about half from SS to FF, and the top's own tree is LVT. The slices then stand 23 to 38 ps after the taps' median at FF instead of about 55. An SLVT tree for the top's own registers aligned the slices within 12 ps, but it lengthened every register's clock at FF, and with it the on-chip variation that hold repair answers.

The tree stage orders each core chain again once the leaves exist: the chain keeps its flops and its two end units, and takes its other flops leaf by leaf, the leaves in the order in which the placed chain first reached them (``flow/top/scan/order_by_leaf.tcl``). A link between two leaves of one trunk tap would still see the variation of both branches below the tap, some 20 ps at FF.

What remains of the hold buffers is mostly on the input ports. The queue depths (384 bits) and the reports (64 bits) have a minimum input delay of 0 against the register nearest the mean clock arrival. At FF the late derate on the capturing register's whole clock path, about 38 ps, then comes on top of the uncertainty and the repair margin of 15 ps, and each depth bit takes five or six hold buffers. The top's final database holds 5,061 hold buffers, against the aim of half of 6,742 (see Other open items in the README).

Timing ECO
~~~~~~~~~~

The top's timing ECO (``flow/top/pnr/eco.tcl``) makes threshold swaps only, which move no cell and change no wire. Setup is repaired to 10 ps and hold to 7 ps. Every path that starts at an input port or at a slice gets 40 ps of setup margin at SS, because flat timing with the slices counts the port budgets from a reference 28.7 ps later than the top's own timing does, and finds a slice output 26.4 ps later than the slice's timing view gives it (runs/2026-12-25-revision-c-top.rst). Paths into a slice keep 60 ps of setup in the slice's view, since flat timing found one at least 50.4 ps worse than the view. Each swap keeps the hold margin at FF.

Hold is repaired in three steps. The data-path swaps take the first cell of a path that has a slower flavour and the setup slack. Where a slice's inputs stay under the hold margin at FF, every buffer that drives one slice's clock pin alone, then the trunk buffers that feed only slices, nearest the slices first, are swapped one flavour faster, so the slice's clock pin arrives earlier. Where a path is left under the margin with no slower flavour on it, its capturing register's leaf clock buffer is swapped faster. Each clock swap stays only if the hold it targets improves and the setup and hold of every other path through the changed clock keep their margins (runs/2026-12-26-revision-c-hold.rst, runs/2026-12-26-revision-c-placed-timing.rst).

Power grid and drop
~~~~~~~~~~~~~~~~~~~

The refreshed memory gets the same doubled M5 straps at a 1.08 um pitch as the other SRAMs, because the grid script selects every ``fakeregfile_128x64``. It is read and written for every operation, where each master table macro takes only the operations of its own bank, so its access power can be up to twice theirs. Sign-off reads 1.368% on VDD for the top, within its 2.0%.

Revisions
---------

Revision A is the base. Revision B is a metal-only respin of revision A with two changes (see Respin provisions). Revision C is revision B's sources with the top placed and routed again by the top's scripts, over the revision B slice. The ports, clocks, modes, port budgets, register map and latencies are the same in all three.

Revision B is a patch series on a copy of the RTL, testbench and model (``eco/change1_zero_total_hash.patch``, ``eco/change1_bench.patch``, ``eco/change2_drop_seen.patch``, ``eco/change2_bench.patch``), and two netlist edits on the final databases of revision A, routed by ``flow/eco/metal_eco.py`` (``flow/respin.mk``). Revision C applies the same series (``flow/revc.mk``). Its design file (``designs/aps_top_revc.json``) lists the patched slice RTL, so its testbench sees the zero-total rule of the slices that its layout holds. Its slices are revision B's, reused with their layout, abstract, timing views and sign-off run.

Revision C's constraints (``sdc/aps_top_revc.func.sdc`` and ``sdc/aps_top_revc.shift.sdc``) differ from the top's in one method. Each crossing exception names its launching registers by their RTL names and goes ``-to`` the other clock:

* From ``ring_clk``: ``request``, ``request_write``, ``request_address`` and ``request_data`` in the ring node, 26 registers.
* From ``clk``: ``read_data``, ``acknowledge`` and ``core_in_reset`` in the ring port, 18 registers.

A crossing from any other register is then timed as a path between the two clocks, and fails. Numbered cells of the netlist are never named, because synthesis renumbers them, and the constraints stop when they find other than 26 and 18 launching registers.

Each configuration has its own sign-off configuration under ``signoff/``. Revision C's names the revision B slice as its macro and has no frozen table, since every layer of its top is new. The project's own checks run on every top: the floorplan, the crossings over the slices, the spares (at least 3% of instances, every cell within 20 um of one), the scan shift of every chain, the four-state reset simulation, the SLVT share, and flat timing with the slices of the same revision.

Build and release
~~~~~~~~~~~~~~~~~

Every level runs at a pinned 12 threads, because the router's result depends on the thread count. The GDS is written without a date, so an unchanged layout gives the same bytes. A release is one ``make signoff`` from an empty build folder of one commit, which builds and signs off revisions A, B and C and writes their hand-off views, followed by ``signoff run --release`` on all five configurations. ``make release_compare`` then holds both revisions' slice netlists and abstracts to the checksums of release 1.0, since the slices are the same in every release.
