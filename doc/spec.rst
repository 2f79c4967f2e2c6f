Chomutov-DPD specification
==========================

The engine turns one stereo stripe, left and right 10-bit luma, 512 pixels wide, into a depth-driven blur radius for every pixel.
A coarse pass matches 5x5 census codes of a half-resolution copy over 32 disparities, box-filters the costs and picks a winner.
A fine pass matches 7x7 census codes of the full-resolution stripe over 16 disparities centred on twice the coarse winner, aggregates the costs semi-globally along four paths, and picks a disparity with a confidence.
An edge-aware filter smooths the disparity, and a focus-plane table maps it to a blur radius on a 32-bit output stream.
Configuration is on APB.

The block is one flat hardened level, ``dpd_engine``, built in ASAP7 on a seven-layer stack (M1 to M7) at 1.45 GHz with 23 SRAM macros.
Ports, registers and ordering rules are in the interface description (Chomutov-DPD interface, all sections).

Stripes and streams
-------------------

A stripe is ``W`` = 512 columns by ``H`` rows, where ``H`` is even and lies between 16 and 4096.
The full-resolution stream carries the stripe in raster order, one pixel (left and right luma) per beat.
The half-resolution stream carries a 256 by ``H``/2 copy in raster order, one pixel per beat.
How the reader forms the half-resolution copy is its own business; the engine takes the values as given.

The first beat of a stripe on each stream has its ``sos`` bit set and carries the stripe number modulo 4 (``fr_stripe``, ``hr_stripe``).
The reader sends half-resolution row ``j`` of a stripe together with full-resolution row ``2j-8`` of the same stripe, so the half-resolution stream leads by eight full-resolution rows.
The engine needs of this lead that the coarse rows arrive in time: fine row ``y`` is processed when full-resolution row ``y+3`` enters, and needs coarse row ``floor(y/2)``, which is complete once half-resolution row ``floor(y/2)+4`` and four more pixels have arrived.
With the reader's lead, half-resolution row ``floor(y/2)+5`` starts with full-resolution row ``2*floor(y/2)+2``, so the coarse row is complete early in that row, one row ahead of need for even ``y`` and two for odd ``y``.
A reader that lags further only slows the engine down if it sends the half-resolution stream without waiting for the full-resolution one.
With a reader that sends it only as the full-resolution stream moves, a lag of a full-resolution row or more, half-resolution rows lost upstream or a half-resolution stripe lost whole stop both streams until a core reset.
With a reader that sends the full-resolution stream only as the half-resolution one moves, a full-resolution stripe lost whole, or an ``sos`` inside a dropped full-resolution body, can stop both streams until a core reset.
A lead of more than 16 full-resolution rows is not allowed: after a stripe body dropped on the full-resolution stream, the next stripe's coarse rows can fill the ring before its ``fr_sos``, and the engine then drops that stripe and can drop the ones after it (section Stripe pairing).

The settings of a stripe (height, path penalties, confidence and filter settings, focus table) are fixed for the whole stripe.

Algorithm
---------

This section is the function that the reference model computes and the RTL must match bit for bit.
The matching binarizes each window into a bit code and compares codes by counting the bits that differ with an adder tree, the Hamming-distance approach described in *Beyond Network Switching: FPGA-based Switch Architecture for Fast and Accurate Ensemble Learning* (section 2.4, Distance Metrics, and section 3.2, System Architecture for kNN Classifier with Hamming Distance as Metric).
All coordinates are within one stripe.
``clamp(v, lo, hi)`` limits ``v`` to the range, and every window reads its pixels at clamped coordinates, so borders replicate the nearest stripe pixel.

Coarse census
~~~~~~~~~~~~~

For a half-resolution pixel ``(u, v)`` (``u`` in 0 to 255, ``v`` in 0 to ``H``/2-1) and each image (left ``l``, right ``r``), the 24-bit code has one bit per neighbour in the 5x5 window, centre excluded.
The neighbours are taken in raster order (``dv`` from -2 to 2, then ``du`` from -2 to 2), and the first one is bit 0.
A bit is 1 when the neighbour's luma is strictly less than the centre's.

Coarse cost and box filter
~~~~~~~~~~~~~~~~~~~~~~~~~~

For disparity ``d`` in 0 to 31, ``c(u, v, d)`` is the number of ones in ``cl(u, v) XOR cr(u-d, v)``, or 31 when ``u-d`` is below 0.

``B(u, v, d)`` is the sum of ``c`` over the 5x5 window around ``(u, v)`` at clamped coordinates (a border cost is counted again, it is not recomputed).
It needs 10 bits.

The coarse disparity ``dc(u, v)`` is the smallest ``d`` that gives the least ``B(u, v, d)``.

Fine census, window and cost
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a full-resolution pixel ``(x, y)``, the 48-bit codes ``CL`` and ``CR`` follow the same rule over the 7x7 window (``dy``, then ``dx``, from -3 to 3, centre excluded, first neighbour bit 0).

The fine window of ``(x, y)`` is the 16 disparities ``base(x, y)`` to ``base(x, y)+15``, with ``base(x, y) = clamp(2*dc(floor(x/2), floor(y/2)) - 8, 0, 48)``.
Fine disparities therefore lie in 0 to 63.

``C(x, y, d)`` is the number of ones in ``CL(x, y) XOR CR(x-d, y)``, or 63 when ``x-d`` is below 0.

Semi-global aggregation
~~~~~~~~~~~~~~~~~~~~~~~

There are four paths ``r``, each with its predecessor ``q`` of pixel ``p = (x, y)``:

============ ====================
path         predecessor
============ ====================
left         ``(x-1, y)``
up           ``(x, y-1)``
up-left      ``(x-1, y-1)``
up-right     ``(x+1, y-1)``
============ ====================

A predecessor outside the stripe does not exist; the first row of a stripe has no up, up-left or up-right predecessor.
Without a predecessor, ``Lr(p, d) = C(p, d)`` for every ``d`` in the window of ``p``.

With one, the predecessor's costs are taken at the disparities of ``p``'s window, and a disparity outside the predecessor's window reads as 255:

* ``Q(d) = Lr(q, d)`` if ``d`` lies in the window of ``q``, else 255 (also for ``d`` below 0 or above 63).
* ``m`` is the least ``Lr(q, d')`` over the window of ``q``.
* ``P2e`` is ``P2_EDGE`` when ``|Y(p) - Y(q)|`` is greater than ``EDGE_THRESH``, else ``P2``, where ``Y`` is the full-resolution left luma.
* ``t = min(Q(d), Q(d-1) + P1, Q(d+1) + P1, m + P2e)``, exact (at most 510).
* ``Lr(p, d) = min(255, C(p, d) + t - m)``.

``t`` is never less than ``m``, so the subtraction never goes below zero.
Path costs are 8 bits.

The aggregated cost is ``S(p, d)``, the sum of the four ``Lr(p, d)``, 10 bits.

Selection and confidence
~~~~~~~~~~~~~~~~~~~~~~~~

The disparity ``D(p)`` is the smallest ``d`` of the window that gives the least ``S(p, d)``, with ``best = S(p, D)``.
``second`` is the least ``S(p, d)`` over the disparities of the window with ``|d - D|`` of 2 or more.
The confidence is ``K(p) = min(255, ((second - best) * CONF_GAIN) >> 4)``.

Edge-aware filter
~~~~~~~~~~~~~~~~~

The filter takes the 5x5 window around ``p`` at clamped coordinates.
Each of the 25 window positions is a neighbour ``n``, also where clamping repeats a pixel.
A neighbour takes part when ``|Y(n) - Y(p)|`` is at most ``FILT_EDGE`` and ``K(n)`` is at least ``FILT_CONF``.
Only the centre position (offset 0, 0) takes part without the test, and a position that clamps back onto the centre pixel is tested like any other.
With ``count`` taking part (1 to 25) and ``sum`` the sum of their ``D``, the filtered disparity in unsigned 6.2 format is
``F(p) = (sum * RECIP[count] + 8192) >> 14``, where ``RECIP[n] = floor((131072 + n) / (2n))`` (65536 divided by ``n``, rounded).
``F`` lies in 0 to 252.

Focus table and output beat
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 64-entry focus-plane table ``T`` of the stripe holds 8-bit blur radii indexed by whole disparity.
With ``i = F >> 2`` and ``f = F & 3``, the blur radius is ``(T[i] * (4-f) + T[min(i+1, 63)] * f) >> 2``.

Each output beat carries one pixel, in raster order:

========= ============================================
bits      field
========= ============================================
[7:0]     blur radius
[15:8]    filtered disparity ``F`` (unsigned 6.2)
[23:16]   confidence ``K`` of the pixel itself
[24]      first pixel of the stripe ``(0, 0)``
[25]      last pixel of a row (``x`` = 511)
[26]      last pixel of the stripe ``(511, H-1)``
[31:27]   zero
========= ============================================

Bit 26 is the end-of-stripe flag from release 1.2.
It is 1 on the one beat that ends a stripe, which is the beat whose pop STRIPES_DONE counts, and 0 on every other beat.
A stripe cut short by a core reset has no such beat.
Release 1.1 drives bit 26 as 0.

Pixel slots and flow control
----------------------------

The fine pass runs in pixel slots of 64/``LANES`` cycles, four at 16 lanes and eight at 8 lanes.
The coarse pass has a quarter of the pixels and keeps slots of at least four cycles at both lane counts.
The fine pass and the coarse pass have slots of their own, each started by ``dpd_intake``.
Once started, a slot runs to its end without stalls, so no stall signal fans out across the pipeline.
Each unit gets its own registered copy of the slot strobe at a known stage offset, does one step of its sliding windows, and holds its outputs until its next strobe.

A fine slot starts when all of these hold:

* at least 64/``LANES`` cycles have passed since the last fine slot;
* the slot has its pixel: the input register holds a pixel of the current stripe, or the slot is a flush slot (below);
* the coarse row that the slot's census row needs has been written (``floor(y/2)`` of its stripe);
* the output FIFO has a free entry for this slot and for every slot already in flight (section Unit boundary signals).

A coarse slot starts when at least four cycles have passed since the last coarse slot, the half-resolution input register holds a pixel (or the slot is a coarse flush slot), and the coarse disparity ring has room for the row that the slot's winner belongs to.

``fr_ready``, ``hr_ready`` and ``out_valid`` come straight from flops, and no combinational path runs from ``out_ready`` to an input ready.
Every output pixel comes from exactly one input pixel, so sustained throughput is one pixel per slot.

The RTL elaborates at ``LANES`` = 8 and 16 only, because 64/``LANES`` is exact only there.
Slots are whole cycles and a lane holds whole disparities.
At 12 lanes, for example, a 16-disparity window puts two disparities in some lanes, so each path still takes two lane cycles and a pixel takes 8 cycles, not 5.33.
Any other value stops elaboration, because ``dpd_engine`` then instantiates a module named ``dpd_lanes_must_be_8_or_16``, which does not exist, and the error names that module.

Input side and lags
~~~~~~~~~~~~~~~~~~~

The input side of a slot is the position whose pixel enters: column ``x_in`` and an input row.
A unit with a window sees its output pixel a fixed number of rows and columns behind the input side:

============================== ===================== ====================
unit                           fine lag (rows, cols) coarse lag (rows, cols)
============================== ===================== ====================
census, cost, SGM, select      3, 3                  2, 2 (census, cost)
filter, output                 5, 5                  4, 4 (box, winner)
============================== ===================== ====================

The column lag wraps into the previous input row: input column 0 produces the census of column 509 of the row before.
Each line buffer stores, per column, the rows above the row entering it, and every slot reads and rewrites the word of the column entering that buffer exactly once, so a stored row's place in the word is fixed by how many rows have passed since it was written.

End of a stripe and back-to-back stripes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the last input row, the fine pass runs six flush rows (input rows ``H`` to ``H+5``) and the coarse pass five (``H/2`` to ``H/2+4``).
These bring out the lookahead rows and columns by edge replication, driven by ``H`` and not by input.
The last output pixel leaves at input column 4 of the sixth flush row, and the remaining flush slots of that row produce nothing.

A new stripe joins only at column 0 of a flush row, and its first pixel is held in the input register until then.
From that slot on, the flush slots of the old stripe also take the new stripe's pixels, and wait for them: the new stripe's first input rows (six when it joins at the first flush row) share slots with the flush rows, and produce no output of their own yet.
If the new stripe's first pixel arrives after all flush rows, it starts at once.
Each flush row reads one stored row of the old stripe fewer than the row before, so every line buffer is deep enough for both stripes.

The coarse pass follows the same rule on its own slots.

Coarse disparity ring
~~~~~~~~~~~~~~~~~~~~~

``dpd_coarse_rows`` keeps the coarse disparities in one 256x32 macro, one word per half-resolution column, with six 5-bit fields.
Coarse rows are numbered from the last core reset, across stripes, and row ``g`` goes to field ``g mod 6``.
Each field has a stripe parity flop, written with the row and checked by the fine pass.

Fine row ``y`` reads coarse row ``floor(y/2)`` for its own window base, and coarse row ``floor((y-1)/2)`` for the bases of its up, up-left and up-right predecessors.
Coarse row ``k`` of a stripe therefore stays allocated until fine row ``2k+2`` has made its last read, or until the last fine row of the stripe has, and the coarse pass waits (``hr_ready`` low) while the ring holds six allocated rows.
The single port serves fine reads (one per two fine slots) and coarse read-modify-writes (one per coarse slot with a valid winner).
A fine read always takes the port in the cycle after its request, and a coarse access waits.
A fine slot's lowest row is released one fine slot spacing (64/``LANES`` cycles) after the slot starts, whether or not the next slot has started.
A read in flight keeps the margin that it has at full rate (at least 2·64/``LANES``\ +3 cycles from the last reader's slot strobe to a coarse slot that writes the same field), and the ring never waits for a fine slot that a reader in lockstep holds back until the coarse pass moves.

Settings and the focus table
----------------------------

Software writes the staged settings and the staged focus table, and then sets ``CTRL.COMMIT``.
Every half-resolution stripe pushes a settings set, with its stripe number and the number of its first coarse row, into a two-entry queue.
The push happens once the ``hr_sos`` beat is in the coarse input register, the coarse pass has started its previous stripe and the queue has a free entry.
A commit that is pending at the push is taken then: the staged set becomes the active set and is pushed, and ``COMMIT`` reads 0 again.
Without a pending commit the active set is pushed.
A commit written after the ``hr_sos`` beat was accepted but before the push therefore still applies to that stripe.
The fine pass pops the queue at the matching ``fr_sos`` into one of two stripe contexts.
The contexts alternate with every pairing, starting with context 0 after a core reset, and each later unit reads its stripe's context from the stripe's first slot on.
So a multi-register update never splits across stripes.

The focus table has two copies.
The active set names the copy in use.
Table writes go to the other copy.
A commit taken after a table write switches the active set to that copy, and from then until the output stage starts the first stripe that uses it, both copies are in use: ``STATUS.TABLE_BUSY`` reads 1 and a table write ends with ``apb_pslverr`` and no effect.
TABLE_BUSY is cleared only by the first output beat of a stripe of the new copy, so if the stripe that took the commit is dropped, it stays 1 until a later stripe of that copy reaches the output.
A commit with no table write since the last one keeps the table.
A copy that becomes free holds the older table, so software rewrites all 64 entries before the next table change.
A FOCUS read returns the entry of the copy that writes go to, which after a switching commit is the older table.

Stripe pairing
--------------

``dpd_intake`` pairs the two streams by stripe number.
Outside a stripe, that is after a reset, after a stripe's last input row, or after a dropped stripe start, each stream drops its beats (``ready`` high) until a beat with ``sos``.
This needs ``CTRL.ENABLE`` at 1, or a stripe that the other stream has started and this one has not.
With ENABLE at 0 a stream outside a stripe keeps ``ready`` at 0, so no beat is taken or dropped, except that the full-resolution stream takes beats while the settings queue holds an entry and the half-resolution stream while a full-resolution start is held with the queue empty, so that such a stripe pairs and runs to its end on both streams.
The coarse pass takes a half-resolution stripe and queues it with its number.
An ``fr_sos`` that finds the queue empty is held, unless the half-resolution stream is dropping the body of a stripe whose start it never saw.
With the reader's lead a stripe's ``hr_sos`` comes before its ``fr_sos``, so in that case the full-resolution stripe has lost its partner: it is dropped to its next ``sos`` and ``ERROR.FR_DROPPED`` is set.
Holding it instead would stop both streams for good, since the reader sends the rest of the half-resolution stripe only as the full-resolution one moves.
Once the queue has an entry, the difference of the queue head's number and the beat's number, modulo 4, decides:

* 0: the stripes pair and the fine pass starts;
* 1: the half-resolution start of this stripe was lost, so the full-resolution stripe is dropped to its next ``sos``, and ``ERROR.FR_DROPPED`` is set;
* 2 or 3: the queue entry has no full-resolution partner. It is popped, its coarse rows are released unread, ``ERROR.HR_DROPPED`` is set, and the beat is compared with the next entry.

An entry also loses its partner without a later ``fr_sos`` reaching it when the reader holds the full-resolution stream behind the half-resolution one.
The coarse pass then waits for ring rows that the entry holds, while the fine pass is outside a stripe with no start held and the full-resolution stream drops a stripe body.
With the reader's lead this happens only once that stripe's ``fr_sos`` is overdue, so the entry is popped in the same way, its coarse rows are released and ``ERROR.HR_DROPPED`` is set.
The test takes the ring's room only once it has been computed from the current queue head with the fine pass idle: the fine pass must have been idle, with no stripe pending and the head in the queue, on the two cycles before, and no pop or pairing may have happened in them.

A beat with ``sos`` set where the stream expects a pixel of a stripe in progress is taken as that pixel and sets ``ERROR.SOS_MISPLACED``.

Resets
------

``rst_n`` resets all control state in ``clk``, including the registers, the settings, the focus table, the settings queue and the output FIFO.
Its synchroniser asserts at once and releases at the second ``clk`` edge after ``rst_n`` rises.
A counter then holds the internal reset ``core_rst`` until the 27th edge, 25 cycles after the release and longer than three ``pclk`` periods.
``fr_ready``, ``hr_ready`` and ``out_valid`` are each ANDed after their flops with a reset synchroniser of their own, placed beside their pins, so no beat is taken or offered from the edge at which ``rst_n`` falls.
After the reset CTRL.ENABLE is 0, so neither stream takes a beat until software sets it.
Output beats in flight are lost.
While the core is in reset the APB side keeps working and ends every access with ``apb_pslverr``.
The core holds its answer to an access (read data and error) from its acknowledge until it executes the next request, and no reset clears it, so an access acknowledged before a core reset ends with the answer that the core gave.
The request synchroniser has no reset, and after its reset the core reports itself active only once it has seen the request low.
A request still high from before the reset therefore keeps the core inactive until the bridge has ended it with ``apb_pslverr`` and dropped it, so no stale request executes, whatever the ratio of the two clocks.
With the request low, the core reports the end of its reset at the 28th ``clk`` edge after ``rst_n`` rises, as before.

``presetn`` resets only the APB bridge.
The core keeps running, and the streams are not disturbed.

The outcome of an APB access that a reset meets is given in the interface description (Chomutov-DPD interface, section Resets and accesses in flight).

Clocks, test and crossings
--------------------------

``clk`` runs everything but the APB front end, at 1.45 GHz (SDC period 689.6 ps).
``pclk`` runs the APB bridge at 200 MHz, asynchronous to ``clk``.
In scan shift both run at 100 MHz with ``scan_en`` and ``scan_mode`` at 1.

The only crossings are the bridge's request and acknowledge, each through a two-flop synchroniser, the address, write data and read data as qualified data held stable during the handshake, and the core's reset state into ``pclk`` through a synchroniser.

Clock gates (``dpd_clock_gate``, the kit's integrated clock gate with its test enable on ``scan_en``) gate the census windows and output registers, the coarse cost and box filter, the fine cost history and output registers, the aggregation's capture, store and lane registers, and the filter window.
The synchronised reset is ORed into every gate's enable, because the gated registers have a synchronous reset.

Functional registers have a synchronous reset or none, because no ASAP7 scan flop has an asynchronous one.
The reset synchronisers are the only flops with an asynchronous clear, and in ``scan_mode`` their output is bypassed by the reset port.
Scan has 16 chains, 0 to 14 in ``clk`` and 15 in ``pclk``, stitched by location after the first global placement.

Memories
--------

All macros are single-port.
``rd_out`` is used only in the cycle after a read.
A line buffer reads the word of its column and writes it back a few cycles later in the same slot, and no read takes its data from a cycle that writes.

============ ====================================== ================================================= =============================
group        macros                                 word                                              accesses per slot
============ ====================================== ================================================= =============================
FR lines     2 x 256x128, by column parity          6 rows x (left, right) x 10 bits = 120            1 read, 1 write
HR lines     2 x 256x64, side by side               4 rows x (left, right) x 10 bits = 80 of 128      1 read, 1 write per coarse slot
CB band      4 x (256x128 + 256x32), a pair a row   32 costs x 5 bits = 160                           each pair 1 read, the oldest 1 write
CD ring      1 x 256x32                             6 rows x 5 bits = 30                              shared, see above
PC store     6 x 256x128: up, up-left, up-right     16 disparities x 8 bits = 128 per path            each path 1 read, 1 write
             by column parity
FL lines     4 x 256x64: 2 wide by column parity    4 rows x (D 6, K 8, Y 10 bits) in 32 = 128         1 read, 1 write
============ ====================================== ================================================= =============================

For each path a slot reads word ``x+1`` of the previous row and, some cycles later, writes word ``x`` for the next row.
The reads are requested at ``fc_go+2`` at both lane counts.
The writes of the up, up-left and up-right paths are due at ``fc_go+10``, ``+11`` and ``+12`` at 16 lanes and at ``fc_go+14``, ``+15`` and ``+16`` at 8 lanes, with their write data complete by then.
The two usually fall on the two macros of the pair, and a write that meets a read of the same macro waits one cycle.

Every SRAM pin is driven from a flop beside the macro, and every ``rd_out`` is captured by a flop beside it.

Fine lanes
----------

The lanes hold the disparities of the fine window by their low part, ``d`` mod 16, and the sixteen disparities of a window have sixteen different low parts.
A low part always goes to the same lane, so when the window moves between neighbours a disparity present in both stays in its lane and no shifter is needed.
Each lane masks its own, its ``d-1`` and its ``d+1`` predecessor terms to 255 unless that disparity lies in the predecessor's window.
The masks depend only on the two bases, so they are formed in the cycles before the path enters the lanes and stay out of the loop.
The predecessor bases step past the mask logic in path order (left, up, up-left, up-right).
The up paths read word ``x+1`` of the previous row's store once per pixel and delay it for ``x`` and ``x-1``.
``fc_cost``, ``sg_sum`` and the store words are in low-part order at both lane counts.

One disparity a lane (16 lanes)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lane ``l`` holds the window disparity with low part ``l``.
The four paths enter the lanes one a cycle, the left path at ``fc_go+4`` and the up-right path at ``fc_go+7``.
The lane datapath is a four-stage loop, so each path's result is back when that path's next pixel enters, and the sum over the four paths is a fifth stage outside the loop.
The left-path recurrence (predecessor costs, plus P1 or P2, four-way minimum, minus the predecessor's minimum, plus the matching cost, then the 16-way minimum) closes within those four cycles.
The 16-way minimum is a tree of two registered four-way levels over the sixteen left costs, and it closes the loop after lane stage 4.
The previous-row words load at ``fc_go+5``.

Two disparities a lane (8 lanes)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lane ``l`` (``dpd_sgm_lane_pair``) holds the two window disparities congruent to ``l`` modulo 8, which have low parts ``l`` and ``l+8``.
Each path takes two lane cycles, the low half (low parts 0 to 7) and then the high half (8 to 15).
The eight path halves enter stage 1 one a cycle from ``fc_go+4`` to ``fc_go+11``, in this order:

* left at +4 and +5;
* up at +6 and +7;
* up-left at +8 and +9;
* up-right at +10 and +11.

Each half's recurrence closes within the 8-cycle slot.

Every stage 1 operand, the left path's too, comes from a ten-byte stage window loaded in the cycle before.
Byte ``i`` of the window holds low part ``8h-1+i`` (mod 16) of half ``h``, so lane ``l`` finds its ``d-1``, own and ``d+1`` terms at bytes ``l``, ``l+1`` and ``l+2``.
Each pair of window bytes has its own one-hot picks (left, up, up-left and up-right, each low then high).
The lane keeps the left path costs of both halves for the next pixel.

The masks are formed for all sixteen low parts, and the lanes take the eight of the half, so at the window's ends and at window moves the masks follow the disparity and not the lane.
The predecessor bases step past the mask logic one path every two cycles.
The stage 3 operands (predecessor minimum, P2 or P2_EDGE step and predecessor flag) load once a path and hold for both halves, and stage 4 takes the 6-bit cost of the half.
The partial sums of the two halves alternate, so each comes back two cycles later.
The low sums are taken at ``fc_go+14`` and the high sums at ``fc_go+15``.

The left minimum comes from the same two-level tree over the sixteen stored left costs, which the 8-cycle slot leaves time for.
An eight-way tree with a running minimum over the two halves was considered instead.
We kept the sixteen-way tree, because the stored left costs are needed as stage 1 operands anyway and a tree over them needs no running-minimum control.

The previous-row words load three cycles later than at 16 lanes, at ``fc_go+8``.
The up and up-left paths take the older words into the stage window until then, and the up-right path takes the word read in its own slot from ``fc_go+9``.

Unit interfaces
---------------

Every unit moves on a strobe (``*_go``, one cycle) and holds its outputs from that cycle until its next strobe, at least four cycles later.
The consumer samples them in the strobe cycle or in the cycles after it, before the next strobe.
Positions travel with the data.
The fine units pass ``valid`` (a real pixel of a stripe), ``x``, ``y`` and the stripe context ``ctx``, the coarse units pass ``valid``, ``x`` and ``y``, and the box filter passes ``valid`` and ``x`` with the ring field and parity of the winner's row.
Every strobe of the chain fires once for each slot, whether its pixel is valid or not.

``dpd_intake`` gives every slot a descriptor: the input column ``x_in``, the entering pixel, and the resolved position of each lag class, computed from the input row's identity in the current and the flushing stripe.
The fine classes are the census capture row (lag 3, for the column entering the window), the census output pixel (``x_in-3``), the filter capture row (for select column ``x_in-3``, lag 5) and the filter output pixel (``x_in-5``).
The coarse pass has the same four, with lags 2 and 4.
A capture row carries ``valid``, ``y`` and the clamp distances ``top = min(y, R)`` and ``bottom = min(H-1-y, R)`` for the window radius ``R``.
An output pixel carries ``valid``, ``x``, ``y`` and, in the fine pass, ``ctx``, and the census output and the box output also carry the CD ring fields and the stripe parity.
The descriptor is wider than its users need.
The tables below name the unit that takes each field, and a field that no unit takes is left unconnected.

Unit boundary signals
~~~~~~~~~~~~~~~~~~~~~

The core reset inside the engine is ``core_rst``, active high and synchronous to ``clk``.
All signals below are in ``clk``.
A strobe's companion signals are held from the strobe until the next strobe of the same name.

Fine slot descriptor, from ``dpd_intake``, with strobe ``fs_go``:

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
     - taken by
   * - ``fs_go``
     - slot strobe
     - ``dpd_fine_lines``, ``dpd_output`` (FIFO credits)
   * - ``fs_x_in[8:0]``
     - input column
     - ``dpd_fine_lines``
   * - ``fs_pix_valid``
     - the slot carries a pixel (flush slots without a joined stripe have none)
     - none
   * - ``fs_left[9:0]``, ``fs_right[9:0]``
     - the entering pixel, stale in a slot without one (the vertical clamp replaces it before use)
     - ``dpd_fine_lines``, ``dpd_census7``
   * - ``fs_cap_valid``, ``fs_cap_y[11:0]``
     - census row served by the input row (lag 3), for the column entering the window
     - none
   * - ``fs_cap_top[1:0]``, ``fs_cap_bottom[1:0]``
     - ``min(y, 3)`` and ``min(H-1-y, 3)`` of that row
     - ``dpd_census7``
   * - ``fs_cen_valid``, ``fs_cen_x[8:0]``, ``fs_cen_y[11:0]``, ``fs_cen_ctx``
     - census output pixel (column ``x_in-3``)
     - ``dpd_census7``
   * - ``fs_cen_field[2:0]``, ``fs_cen_field_up[2:0]``
     - CD ring fields of coarse rows ``floor(y/2)`` and ``floor((y-1)/2)`` (in fine row 0 both name coarse row 0)
     - ``dpd_census7``
   * - ``fs_cen_parity``
     - stripe parity that those CD rows must carry
     - ``dpd_census7``
   * - ``fs_fcap_valid``, ``fs_fcap_y[11:0]``, ``fs_fcap_top[1:0]``, ``fs_fcap_bottom[1:0]``
     - filter row served by select column ``x_in-3`` (lag 5, radius 2)
     - ``dpd_census7``, into the side band (the filter reads only top and bottom)
   * - ``fs_flt_valid``, ``fs_flt_x[8:0]``, ``fs_flt_y[11:0]``, ``fs_flt_ctx``
     - filter output pixel (column ``x_in-5``)
     - ``dpd_census7``, into the side band

Coarse slot descriptor, from ``dpd_intake``, with strobe ``hs_go``.
The coarse pass needs no context, since ``H`` enters only through the clamp distances.

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
     - taken by
   * - ``hs_go``
     - slot strobe
     - ``dpd_half_lines``, ``dpd_census5``
   * - ``hs_x_in[7:0]``
     - input column
     - ``dpd_half_lines``, ``dpd_census5`` (census column ``x_in-2`` and its column clamps)
   * - ``hs_pix_valid``
     - the slot carries a pixel
     - none
   * - ``hs_left[9:0]``, ``hs_right[9:0]``
     - the entering pixel
     - ``dpd_half_lines``
   * - ``hs_cap_valid``, ``hs_cap_y[10:0]``
     - census row served by the input row (lag 2)
     - none
   * - ``hs_cap_top[1:0]``, ``hs_cap_bottom[1:0]``
     - clamp distances of that row (radius 2)
     - ``dpd_census5``
   * - ``hs_cen_valid``, ``hs_cen_y[10:0]``
     - census and cost output pixel (column ``x_in-2``)
     - ``dpd_census5``
   * - ``hs_cen_x[7:0]``
     - column of that pixel
     - none
   * - ``hs_bcap_valid``, ``hs_bcap_y[10:0]``, ``hs_bcap_top[1:0]``, ``hs_bcap_bottom[1:0]``
     - box row served by cost column ``x_in-2`` (lag 4, radius 2)
     - ``dpd_census5``, into the side band (the box reads only top and bottom)
   * - ``hs_box_valid``, ``hs_box_x[7:0]``
     - box and winner output pixel (column ``x_in-4``)
     - ``dpd_census5``, into the side band
   * - ``hs_box_y[10:0]``
     - row of that pixel
     - none
   * - ``hs_box_field[2:0]``, ``hs_box_parity``
     - CD ring field and stripe parity of the winner's row
     - ``dpd_census5``, into the side band

The line buffers hand the census units the stored rows of the input column:

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``lines_go``
     - strobe, three cycles after ``fs_go``
   * - ``lines_rows[119:0]``
     - the six rows above the entering pixel, age ``a`` (1 newest, 6 oldest) in bits ``20a-1:20a-20`` as ``{right, left}``
   * - ``hl_go``
     - strobe, three cycles after ``hs_go``
   * - ``hl_left[49:0]``, ``hl_right[49:0]``
     - the entering pixel and the four rows above it, age ``k`` (0 entering, 4 oldest) in bits ``10k+9:10k``

``dpd_census7`` takes the entering pixel from ``fs_left`` and ``fs_right`` and captures its descriptor fields with the window at ``lines_go``, while they are still held.

Stripe contexts, from ``dpd_regs``, for ``ctx`` 0 and 1: ``ctxN_h[12:0]``, ``ctxN_p1[7:0]``, ``ctxN_p2[7:0]``, ``ctxN_p2_edge[7:0]``, ``ctxN_edge_thresh[9:0]``, ``ctxN_conf_gain[7:0]``, ``ctxN_filt_edge[9:0]``, ``ctxN_filt_conf[7:0]``, ``ctxN_table``.
The aggregation takes the penalties and the edge threshold, the select unit the gain, the filter the height and its two limits, and the output stage the table copy.

Data between the units, each with its strobe:

.. list-table::
   :header-rows: 1

   * - from, to
     - strobe
     - data
   * - census7 to fine cost
     - ``c7_go``
     - ``c7_valid``, ``c7_x``, ``c7_y``, ``c7_ctx``, ``c7_census_left[47:0]``, ``c7_census_right[47:0]``, luma of the pixel and of its left, up-left, up and up-right neighbours at clamped positions (``c7_luma_c``, ``_l``, ``_ul``, ``_u``, ``_ur``, 10 bits each), ``c7_field``, ``c7_field_up``, ``c7_parity``, ``c7_side[39:0]``
   * - fine cost to SGM
     - ``fc_go``
     - ``fc_valid``, ``fc_x``, ``fc_y``, ``fc_ctx``, ``fc_cost[95:0]`` (low part ``l`` in bits ``6l+5:6l``), ``fc_base[5:0]`` and the predecessors' ``fc_base_l``, ``_ul``, ``_u``, ``_ur``, the five lumas (``fc_luma_*``), ``fc_side``
   * - SGM to select
     - ``sg_go``
     - ``sg_valid``, ``sg_x``, ``sg_y``, ``sg_ctx``, ``sg_sum[159:0]`` (low part ``l`` in bits ``10l+9:10l``), ``sg_base[5:0]``, ``sg_luma[9:0]``, ``sg_side``
   * - select to filter
     - ``se_go``
     - ``se_disp[5:0]``, ``se_conf[7:0]``, ``se_luma[9:0]``, ``se_side``, and ``se_x``, which runs over every slot, valid or not, and addresses the FL lines. The filter takes its output position from the side band and does not use ``se_valid``, ``se_y`` or ``se_ctx``.
   * - filter to output
     - ``fl_go``
     - ``fl_valid``, ``fl_ctx``, ``fl_disp[7:0]`` (6.2), ``fl_conf[7:0]``, ``fl_first`` (pixel (0, 0)), ``fl_last_col`` (``x`` = 511) and ``fl_last`` (the stripe's last pixel). ``fl_x`` and ``fl_y`` are not used.
   * - census5 to coarse cost
     - ``c5_go``
     - ``c5_valid``, ``c5_x``, ``c5_y``, ``c5_census_left[23:0]``, ``c5_census_right[23:0]``, ``c5_side[28:0]``
   * - coarse cost to box
     - ``cc_go``
     - ``cc_valid``, ``cc_x``, ``cc_y``, ``cc_cost[159:0]`` (disparity ``d`` in bits ``5d+4:5d``), ``cc_side``. The box takes only ``cc_x``, ``cc_cost`` and ``cc_side``.
   * - box to coarse rows
     - ``cb_go``
     - ``cb_valid``, ``cb_winner[4:0]``, ``cb_x[7:0]``, ``cb_field[2:0]``, ``cb_parity``

Side bands carry the later units' descriptors down the pipeline.
``dpd_census7`` packs ``fs_fcap_*`` and ``fs_flt_*`` into the 40-bit ``c7_side`` (``{fcap_valid, fcap_y[11:0], fcap_top[1:0], fcap_bottom[1:0], flt_valid, flt_x[8:0], flt_y[11:0], flt_ctx}``, first named field in the top bits), and each later unit delays it with its own data (``fc_side``, ``sg_side``, ``se_side``).
It passes ``fs_cen_field``, ``fs_cen_field_up`` and ``fs_cen_parity`` on as ``c7_field``, ``c7_field_up`` and ``c7_parity`` in the same way.
On the coarse side, ``dpd_census5`` takes ``hs_bcap_*``, ``hs_box_valid``, ``hs_box_x``, ``hs_box_field`` and ``hs_box_parity`` at ``hs_go`` as the 29-bit ``c5_side`` (``{bcap_valid, bcap_y[10:0], bcap_top[1:0], bcap_bottom[1:0], box_valid, box_x[7:0], box_field[2:0], box_parity}``), and ``dpd_coarse_cost`` delays it as ``cc_side``.

The fine cost unit reads the CD ring through ``dpd_coarse_rows``.
It raises ``cd_rd_req`` with ``cd_rd_col[7:0]`` for one cycle, and ``cd_rd_word[29:0]`` (field ``f`` in bits ``5f+4:5f``) and ``cd_rd_parity[5:0]`` are valid two cycles later, for that cycle only.
They come straight from the macro and from the parity flops, so the fine cost unit captures them beside the macro.
``dpd_coarse_rows`` pulses ``cd_row_done`` when it has written column 255 of a row, and ``dpd_intake`` counts these pulses from the last core reset.
The focus table is read by index: ``tab_sel`` and ``tab_index[5:0]`` in one cycle, ``tab_lo`` = ``T[i]`` and ``tab_hi`` = ``T[min(i+1, 63)]`` of that copy in the next.

The output FIFO holds 19 beats, an 18-entry store and the output register.
``dpd_output`` counts a credit for every ``fs_go``.
A slot returns its credit in the cycle after its beat is taken, or at its push stage when it has no valid pixel.
``out_space_ok`` is registered and is 1 while fewer than 19 credits are out, so a pushed beat always finds room.
With the output always ready a credit is out for about 58 cycles at 16 lanes, under 15 slots, so the four spare entries absorb the registered start decision and short output stalls without stopping the intake.
At 8 lanes a credit is out for about 62 cycles, under 8 slots.

The control signals between the units are these:

.. list-table::
   :header-rows: 1

   * - signals
     - from, to
     - meaning
   * - ``enable``
     - regs to intake
     - CTRL.ENABLE
   * - ``push_go``, ``push_stripe[1:0]``, ``push_base[13:0]``
     - intake to regs
     - the coarse pass claims a stripe start. The regs push the active set (after taking a pending commit) with the stripe number and the number of the stripe's first coarse row.
   * - ``push_h[12:0]``
     - regs to intake
     - height of the set that a push would take
   * - ``q_count[1:0]``, ``q_stripe[1:0]``, ``q_base[13:0]``, ``q_h[12:0]``
     - regs to intake
     - queue fill and the head entry
   * - ``pair_go``, ``pair_ctx``
     - intake to regs
     - the head pairs and is popped into context ``pair_ctx``
   * - ``drop_go``
     - intake to regs
     - the head is popped without a partner
   * - ``cd_row_done``
     - coarse rows to intake
     - a coarse row is written
   * - ``err_fr_dropped``, ``err_hr_dropped``, ``err_sos_misplaced``, ``err_parity``
     - intake and fine cost to regs
     - one-cycle events that set ERROR bits
   * - ``fine_active``, ``coarse_active``
     - intake to regs
     - STATUS bits
   * - ``stripe_start``, ``stripe_start_table``
     - output to regs
     - the first beat of a stripe is pushed, with its table copy
   * - ``stripe_done``
     - output to regs
     - the last beat of a stripe is taken

Pipeline latencies
~~~~~~~~~~~~~~~~~~

The strobes follow the slot strobe by fixed numbers of cycles, whatever the slot carries, and the unit benches check each step.
Every strobe, memory access and credit from the lanes onward moves by 64/``LANES`` - 4 cycles, so at 8 lanes ``sg_go`` and every later fine step come four cycles later than at 16 lanes.

============= =========== =========== =========== ===========
..            cycles after ``fs_go``  cycles after previous step
------------- ----------------------- -----------------------
fine strobe   16 lanes    8 lanes     16 lanes    8 lanes
============= =========== =========== =========== ===========
``lines_go``  3           3           3           3
``c7_go``     5           5           2           2
``fc_go``     15          15          10          10
``sg_go``     27          31          12          16
``se_go``     37          41          10          10
``fl_go``     50          54          13          13
output push   55          59          5           5
============= =========== =========== =========== ===========

The coarse strobes are the same at both lane counts.

============= ================== ==========================
coarse strobe cycles after hs_go cycles after previous step
============= ================== ==========================
``hl_go``     3                  3
``c5_go``     4                  1
``cc_go``     7                  3
``cb_go``     21                 14
============= ================== ==========================

A pushed beat reaches ``out_valid`` in the next cycle when the FIFO is empty.
A valid winner can be read from the CD ring 5 to 8 cycles after its ``cb_go``, depending on the fine reads that take the port first.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - period, uncertainty
     - 689.6 ps, 20.7 ps setup (3%); hold 8 ps
   * - derate
     - 5% early and late on cells, SRAMs and nets
   * - logic per stage at SS
     - about 525 ps inside a unit, 515 ps between units
   * - SRAM read
     - 348 ps at SS (218 ps typical), into a flop beside the macro; an estimate
   * - input budget ``fr_*``, ``hr_*``
     - 280 ps outside, from the mean clock arrival
   * - output budget ``out_*``
     - 310 ps outside; ``out_ready`` has the same budget
   * - APB
     - 2.5 ns outside, against ``pclk``
   * - insertion delay
     - at most 380 ps at SS
   * - SLVT
     - at most 28% of cells
   * - standard-cell leakage
     - from release 1.3, at most 0.898 mW at SS, a third below release 1.2's 1.347 mW; by threshold-voltage swaps that keep 30 ps of setup slack at SS (90 ps on paths that start or end at an SRAM pin) and hold at +8.7 ps or more
   * - IR drop
     - 3% per rail at SS (18.9 mV), macros at 1.5, 1.0 and 0.6 mW, 27 mW in all
   * - throughput
     - at most 64/``LANES`` cycles per pixel, 4.0 at 16 lanes and 8.0 at 8 lanes (``bench_cycles_per_pixel``)

The throughput figure is the cycles from the first to the last output beat over the beats minus one, in a workload of at least three back-to-back stripes with inputs always valid, the reader's eight-row lead and the output always ready.

SRAM timing views
-----------------

The kit ships the fakeram models with a typical view only (0.7 V, 25 C).
We make a slow and a fast view of each model at build time (``scripts/sram_corner_views.py``, ``make libs``).
Library and cell names, pins, capacitances and table indices stay as they are.
The delay, transition, setup and hold tables and the ``min_period`` of ``clk`` are each multiplied by one ratio, and the header takes the conditions of the kit's own SS (0.63 V, 100 C) and FF (0.77 V, 0 C) libraries.

Each ratio is measured from TT to SS and from TT to FF on the kit's own cells, at the first point of each table, with the arcs that stand for that part of a memory periphery:

.. list-table::
   :header-rows: 1

   * - SRAM figure
     - kit arcs
     - part they stand for
     - SS
     - FF
   * - ``clk`` to ``rd_out``
     - DFFHQNx1 CLK to QN, NAND2x1, BUFx4 in LVT and in the SRAM threshold
     - address latch, decode, wordline and bitline, output driver
     - 1.596
     - 0.684
   * - ``rd_out`` transition
     - DFFHQNx1 QN and BUFx4 Y transitions
     - output driver
     - 1.566
     - 0.727
   * - setup
     - DFFHQNx1 D setup, NAND2x1 and BUFx4 delays
     - input latch and input buffering
     - 1.681
     - 0.793
   * - hold
     - DFFHQNx1 D hold
     - input latch
     - 1.866
     - 1.071
   * - ``min_period``
     - as ``clk`` to ``rd_out``
     - read cycle
     - 1.596
     - 0.793

The kit's ``*_SRAM_*`` libraries are its standard cells built with the bitcell's threshold, which slows more at SS than LVT (x1.60 against x1.43 for BUFx4).
Their buffer sets the slow access time, 348 ps against 314 ps with LVT arcs alone.
Delays and transitions take the largest ratio at SS and the smallest at FF.
Constraints take the largest ratio at both corners.
The kit's flop hold does not shrink from TT to FF (8.19 to 8.77 ps), so the SRAM hold rises 7% at FF instead of falling with the delays.

================================ ======== ======== ========
figure (ps, first table point)   typical  slow     fast
================================ ======== ======== ========
``clk`` to ``rd_out``            218.0    347.9    149.1
``rd_out`` transition            9.0      14.1     6.5
``clk`` ``min_period``           157.0    250.6    124.5
setup, every input               50.0     84.1     39.7
hold, every input                50.0     93.3     53.5
================================ ======== ======== ========

The layout flow times the SRAMs with these views at its two corners and sign-off takes them by corner, with the 5% derates of every other cell.
Synthesis still reads the typical view, which only sets the SRAM arcs as black-box timing.
Every figure through the SRAMs remains an estimate, because the fakeram figures were never characterized, the ratios come from standard cells at one table point, and the tables keep their typical shape.

Floorplan
---------

The outline is a rectangle 1.6 times as wide as it is high.
The macros take 22,823 um2: twelve 256x128 of 16.72 x 84 um, six 256x64 of 16.72 x 42 um and five 256x32 of 8.36 x 42 um.
The first outline was about 310 x 194 um, from the macros and an estimated 14,000 um2 of cells at 62% utilization, counted as cell and macro area over the core.
At RTL freeze it was fixed from the measured synthesized area at 16 lanes: 9,869 um2 of cells and 22,823 um2 of macros, 32,692 um2 in all.
At 62% that asks for a core of 52,729 um2, which at 1.6:1 is a core of 290.52 x 181.44 um (672 rows of 0.27 um, 52,712 um2, 62.0%), inside a die 0.54 um larger on every side.
The two macro rows take 168 um of that height, so the centre band shrinks from the first outline's 26 um to 12.3 um after the halos, and more of the east-west traffic crosses the macro rows on M6.

fakeram pins all lie on the left edge (M4) in R0.
Macros stand upright (R0 or MY) with the pin edge facing the logic that uses them, mostly as facing pairs around a channel of at least 12 um that holds their interface flops.

* South row: the FR pair with the fine census in its channel, the fine cost beside it with CD facing it, the three PC pairs, the FL pair with the filter, the output stage at the east edge.
* North row: the HR column with the coarse census, the CB pairs with the coarse cost and box filter in their channels, then macro-free area for the lanes, the select unit and the APB registers.
* The centre band between the macro rows (12.3 um) stays free of macros for the east-west buses. The pixel pins enter the west edge inside this band.
* Output pins on the east edge; clocks, resets, APB and scan on the north edge over the macro-free part, the clock near the middle.

M1 to M4 are blocked over every macro, so crossings use M5 to M7, with M6 the only horizontal layer there.
The grid has M1 and M2 rails, M5 straps, M6 straps (at most 20% of M6 tracks) and M7 straps (at most 25% of M7 tracks).
The M7 straps are the block's supply pins; the chip top reaches them only at their north and south ends, so the IR check is fed there.
Wide M5 straps run over both macro rows and every macro is strapped on M5 over its M4 supply pins.

Eight lanes
-----------

The released block has 16 lanes.
``dpd_engine`` takes ``LANES`` from the define ``DPD_LANES``, 16 when it is not defined, and CAPABILITY reports the value it was built with.
The eight-lane variant is built and checked at function and logic level, and it is placed once in the released outline as a trial.
It has no layout of its own, because the macros set the outline.
They take 70% of the cell and macro area, and the two macro rows with their halos take 169.1 um of core height.
Even with two thirds of the 16-lane cell area, a core at 62% and 1.6:1 would be about 47,500 um2 (275.7 x 172.3 um), and the macro rows would leave a centre band of 3.2 um against the 12 um minimum.
A 12 um band needs a core 181.1 um high, which at 62% holds 98% of the 16-lane cell area, so an eight-lane outline would save almost no die area.

Only the lanes share hardware over the longer slot.
The fine cost unit already computes the sixteen costs of a slot with four popcount units in four cycles at both lane counts, and selection is unchanged, so neither is shared further at 8 lanes.

At its first synthesis the eight-lane variant has 63,930 cells against 66,863 at 16 lanes, 4.4% fewer, where the requirements expected about a third fewer.
``u_sgm`` goes from 14,761 to 11,827 cells, and every other unit stays within 114 cells of its 16-lane size.
The lanes are a small part of the block, and the path-cost capture, the word delays and the other units do not shrink with them.
The figures by unit are in the run record Eight-lane variant.
The planned eight-lane size is therefore about 64,000 synthesized cells.

1.6 GHz grade
-------------

The 1.6 GHz grade (release 2.0) runs the release 1.2 function at 625 ps for a premium application processor that runs the ISP at 1.6 GHz: four cycles a pixel give 400 Mpixel/s against 362.5.
It takes the slot of the 1.45 GHz product: the same die (291.60 x 182.52 um), core, pins, pin positions, layers and order, and M7 straps, so either grade drops into the same chip-top floorplan.
Its placement, clock tree, grid below M7 and routing are its own: it is a new layout, not a change to the layers of an existing one.
The RTL of the product stays as it is; the grade is built from a copy with the ECO 1 patch and the grade's own patch of timing changes, each of which keeps the function cycle for cycle.

.. list-table::
   :header-rows: 1

   * - item
     - 1.6 GHz grade
   * - ``clk``
     - 625 ps; setup uncertainty 18.75 ps (3%), hold 8 ps; the 5% derates as before
   * - ``pclk``, scan shift
     - 200 MHz asynchronous, and 100 MHz in shift, as before; modes ``func`` and ``shift``
   * - ports
     - the same absolute budgets as the product, since the neighbours' delays do not change with this block's clock: pixel inputs 280 ps, output stream 310 ps, APB 2.5 ns outside. Inside the block the pixel input paths have 345 ps before uncertainty (409.6 ps at 1.45 GHz) and the output paths 315 ps. Nothing else changes at the ports: names, widths, protocols and pins are the product's
   * - clock tree
     - insertion delay at most 380 ps at SS (it matches the neighbours, not the period); registers on port paths within 31.25 ps (5% of the period) of their mean; SRAM clocks as early as their paths need
   * - static drop
     - at most 2.85% per rail, since the chip top keeps 0.15% of the 3% at the grade's current; SRAMs at 1.66 (256x128), 1.11 (256x64) and 0.67 mW (256x32), 1.6/1.45 of the product's figures
   * - M6 and M7 straps
     - M7 as in release 1.2, at most 25% of its tracks; M6 at 13%, at most 20%
   * - standard-cell leakage
     - at most release 1.2's 1.347 mW at SS; this goal, not the 28% limit, bounds the SLVT share
   * - throughput
     - 4.0 cycles per pixel (``bench_cycles_per_pixel``), as for the product

At 625 ps the internal reset ``core_rst`` is held until the 27th ``clk`` edge as at 1.45 GHz.
The guard against a stale request does not rest on that length, because the core stays inactive until it has seen the request low (section Resets).

Compact derivative
------------------

The compact derivative (release 3.0) runs the release 1.2 function at 1.45 GHz for a cost-down application processor, whose floorplan gives the ISP a block 266.06 um wide and 182.52 um high.
That is the product's height, so the stripe reader and the renderer meet the west and east edges as they do in the product, and 48,561 um2 against 53,223 (8.8% less).
It is a new layout, built from the grade's sources (the RTL, the ECO 1 patch and the grade's patch, which hold the release 1.2 function cycle for cycle) with the product's constraints, whose clock period is set once in the functional SDC.
Releases 1.3 and 2.0 stay as they are.

.. list-table::
   :header-rows: 1

   * - item
     - compact derivative
   * - ``clk``, ``pclk``, scan shift
     - the product's: 689.6 ps with 20.7 ps setup and 8 ps hold uncertainty and the 5% derates, 5 ns asynchronous, 10 ns in shift; modes ``func`` and ``shift``
   * - ports
     - the product's budgets: pixel inputs 280 ps, output stream 310 ps, APB 2.5 ns outside
   * - outline
     - die 266.06 x 182.52 um (1.458:1), core 264.98 x 181.44 um (4,907 sites by 672 rows); the die area between 48,450 and 48,650 um2 and the aspect between 1.44 and 1.47
   * - clock tree
     - insertion delay at most 380 ps at SS; registers on port paths within 34.5 ps (5%) of their mean; SRAM clocks early where their paths need it
   * - static drop
     - at most 2.87% per rail, with the SRAMs at 1.5 (256x128), 1.0 (256x64) and 0.6 mW (256x32)
   * - M6 and M7 straps
     - at most 20% of M6 tracks and 25% of M7 tracks; M7 is the top layer
   * - standard-cell leakage
     - at most 0.55 mW at SS, the tree included
   * - throughput
     - 4.0 cycles per pixel (``bench_cycles_per_pixel``)

The drop limit leaves the chip top its share of the 3%.
The product's integration notes give the top 0.13% at 66.1 mW, which is about 0.12% at the 63 mW of release 1.3, so the block may drop 2.87% per rail.
At the same height the drop grows with power over width, and release 1.3's 2.67% becomes about 2.93% at 266 um, so the leakage recovery of release 1.3 runs on the derivative's routed layout from the first one on.
The cost-down chip budgets 0.55 mW of standard-cell leakage at SS for the block.

Floorplan
~~~~~~~~~

The two macro rows and a centre band of at least 12 um fix the height as in the product.
Channels are 13.5 um (12 um between two 0.54 um halos), and every south channel has a macro pin edge on both sides, so none can be shared.
Release 1.2's south row holds 175.6 um of macros, five channels (67.5 um), the fine cost area (29.5 um) and the output stage (18 um), which in a 264.98 um core would leave the fine cost 3.9 um.
CD (8.36 um, written by the coarse pass in the north row) and the output stage (whose pins lie in the north-east) therefore move to the north row.

* South row: the FR pair with the fine census in its channel, the fine cost area (30.24 um), the three PC pairs and the FL pair, which ends at the east core edge.
* North row: the HR column with the coarse census (20 um), the CB pairs, then CD with its pin edge east, 77.3 um of macro-free area for the coarse pass, lanes, select, registers and APB bridge, and the output stage in the last 18 um beside its pins.

The flow places the macros by query (``flow/macro_place_compact.tcl``) and the channels hold no rows, so the standard cells fill the fine cost area, the band and the north row's free areas at about 0.78, against 0.52 to 0.63 in the product.

Pins
~~~~

Every signal pin keeps release 1.2's edge, layer and order.
West pins keep their positions and east pins their heights on the new east edge.
North pins (APB, clocks, resets and scan) keep their order over the free part of the north edge, east of CD, from 170.30 to 265.16 um: the first pin stands as far from the last north macro and the last as far from the corner as in release 1.2, neighbours keep at least two M5 tracks (96 nm) between them, and only the part of each gap above that is scaled, by 0.711.
The clock pin lands at 173.72 um, near the west end of that part, and the tree is built from there.

Grid
~~~~

The M7 straps are the block's supply pins, fed by the chip top at both ends of every strap.
There are 46 straps a rail at a 5.784 um pitch, each VDD strap 1.5 um east of its VSS strap, so the first (VSS) stands 1.6 um inside the west core edge and the last (VDD) 1.6 um inside the east one; they take 24.9% of the M7 tracks.
M6 keeps the product's straps (13.1% of its tracks).
The core M5 straps keep the grade's width (0.792 um) at a 2.16 um pitch, where the grade has 2.7 um, because they carry part of each column's current north and south beside M7 (run record Compact derivative).
