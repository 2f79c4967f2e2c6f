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
The engine needs of this lead only that the coarse rows arrive in time: fine row ``y`` is processed when full-resolution row ``y+3`` enters, and needs coarse row ``floor(y/2)``, which is complete once half-resolution row ``floor(y/2)+4`` and four more pixels have arrived.
With the reader's lead that happens during full-resolution row ``2*floor(y/2)+1`` at the latest, one row ahead of need.
A reader that lags further only slows the engine down, because a fine slot waits for its coarse row.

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
A neighbour takes part when ``|Y(n) - Y(p)|`` is at most ``FILT_EDGE`` and ``K(n)`` is at least ``FILT_CONF``, and the centre position (offset 0, 0) always takes part.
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
[31:26]   zero
========= ============================================

Pixel slots and flow control
----------------------------

Everything runs in pixel slots of 64/``LANES`` cycles, 4 at 16 lanes.
The fine pass and the coarse pass have slots of their own, each started by ``dpd_intake``.
Once started, a slot runs to its end without stalls, so no stall signal fans out across the pipeline.
Each unit gets its own registered copy of the slot strobe at a known stage offset, does one step of its sliding windows, and holds its outputs until its next strobe.

A fine slot starts when all of these hold:

* at least four cycles have passed since the last fine slot;
* the slot has its pixel: the input register holds a pixel of the current stripe, or the slot is a flush slot (below);
* the coarse row that the slot's census row needs has been written (``floor(y/2)`` of its stripe);
* the output FIFO has a free entry for every slot already in flight.

A coarse slot starts when at least four cycles have passed since the last coarse slot, the half-resolution input register holds a pixel (or the slot is a coarse flush slot), and the coarse disparity ring has room for the row that the slot's winner belongs to.

``fr_ready``, ``hr_ready`` and ``out_valid`` come straight from flops, and no combinational path runs from ``out_ready`` to an input ready.
Every output pixel comes from exactly one input pixel, so sustained throughput is one pixel per slot.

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
Each line buffer stores, per column, the rows before the input row, and every slot reads and rewrites the word of its input column exactly once, so a stored row's place in the word is fixed by how many input rows have passed since it was written.

End of a stripe and back-to-back stripes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the last input row, the fine pass runs six flush rows (input rows ``H`` to ``H+5``) and the coarse pass five (``H/2`` to ``H/2+4``).
These bring out the lookahead rows and columns by edge replication, driven by ``H`` and not by input.
The last output pixel leaves at input column 4 of the sixth flush row, and the remaining flush slots of that row produce nothing.

A new stripe joins only at column 0 of a flush row, and its first pixel is held in the input register until then.
From that slot on, the flush slots of the old stripe also take the new stripe's pixels, and wait for them: input rows 0 to 5 of the new stripe share slots with the flush rows, and produce no output of their own yet.
If the new stripe's first pixel arrives after all flush rows, it starts at once.
Each flush row reads one stored row of the old stripe fewer than the row before, so every line buffer is deep enough for both stripes.

The coarse pass follows the same rule on its own slots.

Coarse disparity ring
~~~~~~~~~~~~~~~~~~~~~

``dpd_coarse_rows`` keeps the coarse disparities in one 256x32 macro, one word per half-resolution column, with six 5-bit fields.
Coarse rows are numbered from the last reset, across stripes, and row ``g`` goes to field ``g mod 6``.
Each field has a stripe parity flop, written with the row and checked by the fine pass.

Fine row ``y`` reads coarse row ``floor(y/2)`` for its own window base, and coarse row ``floor((y-1)/2)`` for the bases of its up, up-left and up-right predecessors.
Coarse row ``k`` of a stripe therefore stays allocated until fine row ``2k+2`` has made its last read, or until the last fine row of the stripe has, and the coarse pass waits (``hr_ready`` low) while the ring holds six allocated rows.
The single port is shared by fine reads (one per two fine slots) and coarse read-modify-writes (one per coarse slot); fine reads go first.

Settings and the focus table
----------------------------

Software writes the staged settings and the staged focus table, and then sets ``CTRL.COMMIT``.
The coarse pass takes a pending commit at the next ``hr_sos`` it accepts: the staged set becomes the active set, and ``COMMIT`` reads 0 again.
Every stripe takes the active set at its ``hr_sos`` and pushes it, with its stripe number, into a two-entry queue.
The fine pass pops the queue at the matching ``fr_sos``, into one of two stripe contexts (the stripe's parity picks it), and each later unit reads its stripe's context from the stripe's first slot on.
So a multi-register update never splits across stripes.

The focus table has two copies.
The active set names the copy in use.
Table writes go to the other copy.
A commit taken after a table write switches the active set to that copy, and from then until the output stage starts the first stripe that uses it, both copies are in use: ``STATUS.TABLE_BUSY`` reads 1 and a table write ends with ``apb_pslverr`` and no effect.
A commit with no table write since the last one keeps the table.
A copy that becomes free holds the older table, so software rewrites all 64 entries before the next table change.

Stripe pairing
--------------

``dpd_intake`` pairs the two streams by stripe number.
After a reset, each stream drops its beats (``ready`` high) until a beat with ``sos``.
The coarse pass takes a half-resolution stripe and queues it with its number.
An ``fr_sos`` that finds the queue empty is held, unless the half-resolution stream is dropping the body of a stripe whose start it never saw.
With the reader's lead a stripe's ``hr_sos`` comes before its ``fr_sos``, so in that case the full-resolution stripe has lost its partner: it is dropped to its next ``sos`` and ``ERROR.FR_DROPPED`` is set.
Holding it instead would stop both streams for good, since the reader sends the rest of the half-resolution stripe only as the full-resolution one moves.
Once the queue has an entry:

* equal numbers: the stripes pair and the fine pass starts;
* the queue's number is one ahead of the beat's: the half-resolution start of this stripe was lost, so the full-resolution stripe is dropped to its next ``sos``, and ``ERROR.FR_DROPPED`` is set;
* otherwise the queue entry has no full-resolution partner: it is popped, its coarse rows are released unread, ``ERROR.HR_DROPPED`` is set, and the beat is compared with the next entry.

A beat with ``sos`` set where the stream expects a pixel of a stripe in progress is taken as that pixel and sets ``ERROR.SOS_MISPLACED``.

Resets
------

``rst_n`` resets every ``clk`` register, including the settings, the focus table and both queues.
Its synchroniser asserts at once and releases after two ``clk`` edges, and the core holds its internal reset for 24 more ``clk`` cycles, longer than three ``pclk`` periods.
``fr_ready``, ``hr_ready`` and ``out_valid`` are ANDed with the synchronised reset after their flops, so no beat is taken or offered from the edge at which ``rst_n`` falls.
Output beats in flight are lost.
While the core is in reset the APB side keeps working and ends every access with ``apb_pslverr``.

``presetn`` resets only the APB bridge.
The core keeps running, and the streams are not disturbed.

The outcome of an APB access that a reset meets is given in the interface description (Chomutov-DPD interface, section Resets and accesses in flight).

Clocks, test and crossings
--------------------------

``clk`` runs everything but the APB front end, at 1.45 GHz (SDC period 689.6 ps).
``pclk`` runs the APB bridge at 200 MHz, asynchronous to ``clk``.
In scan shift both run at 100 MHz with ``scan_en`` and ``scan_mode`` at 1.

The only crossings are the bridge's request and acknowledge, each through a two-flop synchroniser, the address, write data and read data as qualified data held stable during the handshake, and the core's reset state into ``pclk`` through a synchroniser.

Clock gates (``dpd_clock_gate``, the kit's integrated clock gate with its test enable on ``scan_en``) gate the coarse pass, the census windows and histories, the lane registers and the filter.
The synchronised reset is ORed into every gate's enable, because the gated registers have a synchronous reset.

Functional registers have a synchronous reset or none, because no ASAP7 scan flop has an asynchronous one.
The reset synchronisers are the only flops with an asynchronous clear, and in ``scan_mode`` their output is bypassed by the reset port.
Scan has 16 chains, 0 to 14 in ``clk`` and 15 in ``pclk``, stitched by location after the first global placement.

Memories
--------

All macros are single-port.
``rd_out`` is used only in the cycle after a read, and the design never reads a word in the slot that writes it.

============ ====================================== ================================================= =============================
group        macros                                 word                                              accesses per slot
============ ====================================== ================================================= =============================
FR lines     2 x 256x128, by column parity          6 rows x (left, right) x 10 bits = 120            1 read, 1 write
HR lines     2 x 256x64, side by side               4 rows x (left, right) x 10 bits = 80 of 128      1 read, 1 write per coarse slot
CB band      4 x (256x128 + 256x32), a pair a row   32 costs x 5 bits = 160                           each pair 1 read, the oldest 1 write
CD ring      1 x 256x32                             6 rows x 5 bits = 30                              shared, see above
PC store     6 x 256x128: up, up-left, up-right     16 lanes x 8 bits = 128 per path                  each macro at most 1
             by column parity
FL lines     4 x 256x64: 2 wide by column parity    4 rows x (D 6, K 8, Y 10 bits) in 32 = 128         1 read, 1 write
============ ====================================== ================================================= =============================

Every SRAM pin is driven from a flop beside the macro, and every ``rd_out`` is captured by a flop beside it.

Fine lanes
----------

Lane ``l`` holds the one disparity of the window that is congruent to ``l`` modulo 16.
When the window moves between neighbours, a disparity present in both stays in its lane, so no shifter is needed.
Each lane masks its own, its ``d-1`` and its ``d+1`` predecessor terms to 255 unless that disparity lies in the predecessor's window.
The masks depend only on the two bases, which are known a slot ahead.

The four paths step through the lanes in turn, one path a cycle.
The lane datapath is a four-stage loop, so each path's result is back when that path's next pixel enters, and the sum over the four paths is a fifth stage outside the loop.
The left-path recurrence (predecessor costs, plus P1 or P2, four-way minimum, minus the predecessor's minimum, plus the matching cost, then the 16-way minimum) closes within those four cycles.
The up paths read word ``x+1`` of the previous row's store once per pixel and delay it for ``x`` and ``x-1``.

Unit interfaces
---------------

Every unit moves on a strobe (``*_go``, one cycle) and holds its outputs from that cycle until its next strobe, at least four cycles later.
The downstream unit captures them on the producer's strobe.
Positions travel with the data: each output carries ``valid`` (a real pixel of a stripe), ``x``, ``y`` and the stripe context ``ctx``.

``dpd_intake`` gives every fine slot a descriptor: the input column ``x_in``, whether the slot carries a pixel, and the resolved output position of each lag class, computed from the input row's identity in the current and the flushing stripe.
Each resolved position is ``valid``, ``x``, ``y``, ``ctx``, and the clamp distances ``top = min(y, R)`` and ``bottom = min(H-1-y, R)`` for the class's window radius ``R``.
The classes are: the census capture row (lag 3, for the column entering the window), the census output pixel (``x_in-3``), the filter capture row (for select column ``x_in-3``, lag 5) and the filter output pixel (``x_in-5``).
The coarse pass has the same four, with lags 2 and 4.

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
   * - ``fs_x_in[8:0]``
     - input column
   * - ``fs_pix_valid``, ``fs_left[9:0]``, ``fs_right[9:0]``
     - the entering pixel, if any (flush slots without a joined stripe have none)
   * - ``fs_cap_valid``, ``fs_cap_y[11:0]``
     - census row served by the input row (lag 3), for the column entering the window
   * - ``fs_cap_top[1:0]``, ``fs_cap_bottom[1:0]``
     - ``min(y, 3)`` and ``min(H-1-y, 3)`` of that row
   * - ``fs_cen_valid``, ``fs_cen_x[8:0]``, ``fs_cen_y[11:0]``, ``fs_cen_ctx``
     - census output pixel (column ``x_in-3``)
   * - ``fs_cen_field[2:0]``, ``fs_cen_field_up[2:0]``
     - CD ring fields of coarse rows ``floor(y/2)`` and ``floor((y-1)/2)``
   * - ``fs_cen_parity``
     - stripe parity that those CD rows must carry
   * - ``fs_fcap_valid``, ``fs_fcap_y[11:0]``, ``fs_fcap_top[1:0]``, ``fs_fcap_bottom[1:0]``
     - filter row served by select column ``x_in-3`` (lag 5, radius 2)
   * - ``fs_flt_valid``, ``fs_flt_x[8:0]``, ``fs_flt_y[11:0]``, ``fs_flt_ctx``
     - filter output pixel (column ``x_in-5``)

Coarse slot descriptor, from ``dpd_intake``, with strobe ``hs_go``; the coarse pass needs no context, since ``H`` enters only through the clamp distances:

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``hs_x_in[7:0]``
     - input column
   * - ``hs_pix_valid``, ``hs_left[9:0]``, ``hs_right[9:0]``
     - the entering pixel, if any
   * - ``hs_cap_valid``, ``hs_cap_y[10:0]``, ``hs_cap_top[1:0]``, ``hs_cap_bottom[1:0]``
     - census row served by the input row (lag 2, radius 2)
   * - ``hs_cen_valid``, ``hs_cen_x[7:0]``, ``hs_cen_y[10:0]``
     - census and cost output pixel (column ``x_in-2``)
   * - ``hs_bcap_valid``, ``hs_bcap_y[10:0]``, ``hs_bcap_top[1:0]``, ``hs_bcap_bottom[1:0]``
     - box row served by cost column ``x_in-2`` (lag 4, radius 2)
   * - ``hs_box_valid``, ``hs_box_x[7:0]``, ``hs_box_y[10:0]``
     - box and winner output pixel (column ``x_in-4``)
   * - ``hs_box_field[2:0]``, ``hs_box_parity``
     - CD ring field and stripe parity of the winner's row

Stripe contexts, from ``dpd_regs``, for ``ctx`` 0 and 1: ``ctxN_h[12:0]``, ``ctxN_p1[7:0]``, ``ctxN_p2[7:0]``, ``ctxN_p2_edge[7:0]``, ``ctxN_edge_thresh[9:0]``, ``ctxN_conf_gain[7:0]``, ``ctxN_filt_edge[9:0]``, ``ctxN_filt_conf[7:0]``, ``ctxN_table``.

Data between the units, each with its strobe, ``valid``, ``x``, ``y`` and ``ctx``:

============================ ============================ ===================================================================================
from, to                     strobe                       data
============================ ============================ ===================================================================================
census7 to fine cost         ``c7_go``                    ``c7_census_left[47:0]``, ``c7_census_right[47:0]``; luma of the pixel and of its left, up-left, up and up-right neighbours (``c7_luma_c``, ``_l``, ``_ul``, ``_u``, ``_ur``, 10 bits each, at clamped positions)
fine cost to SGM             ``fc_go``                    ``fc_cost[95:0]`` (lane ``l`` in bits ``6l+5:6l``), ``fc_base[5:0]`` and the predecessors' ``fc_base_l``, ``_ul``, ``_u``, ``_ur``, the five lumas
SGM to select                ``sg_go``                    ``sg_sum[159:0]`` (lane ``l`` in bits ``10l+9:10l``), ``sg_base[5:0]``, ``sg_luma[9:0]``
select to filter             ``se_go``                    ``se_disp[5:0]``, ``se_conf[7:0]``, ``se_luma[9:0]``; ``se_x`` runs over every slot, valid or not
filter to output             ``fl_go``                    ``fl_disp[7:0]`` (6.2), ``fl_conf[7:0]``, and the first-pixel and end-of-row flags
census5 to coarse cost       ``c5_go``                    ``c5_census_left[23:0]``, ``c5_census_right[23:0]``
coarse cost to box           ``cc_go``                    ``cc_cost[159:0]`` (disparity ``d`` in bits ``5d+4:5d``)
box to coarse rows           ``cb_go``                    ``cb_winner[4:0]``, ``cb_x[7:0]``, ``cb_field[2:0]``, ``cb_parity``
============================ ============================ ===================================================================================

Side bands carry the later units' descriptors down the pipeline: ``dpd_census7`` takes ``fs_fcap_*`` and ``fs_flt_*`` at ``fs_go`` as the 40-bit ``c7_side`` (``{fcap_valid, fcap_y[11:0], fcap_top[1:0], fcap_bottom[1:0], flt_valid, flt_x[8:0], flt_y[11:0], flt_ctx}``, first named field in the top bits), and each later unit delays it with its own data (``fc_side``, ``sg_side``, ``se_side``).
``dpd_census7`` likewise passes ``fs_cen_field``, ``fs_cen_field_up`` and ``fs_cen_parity`` on as ``c7_field``, ``c7_field_up`` and ``c7_parity``.
On the coarse side, ``dpd_census5`` takes ``hs_bcap_*``, ``hs_box_valid``, ``hs_box_x``, ``hs_box_field`` and ``hs_box_parity`` as the 29-bit ``c5_side`` (``{bcap_valid, bcap_y[10:0], bcap_top[1:0], bcap_bottom[1:0], box_valid, box_x[7:0], box_field[2:0], box_parity}``), and ``dpd_coarse_cost`` delays it as ``cc_side``.
Every strobe of the chain fires once for each slot, whether its pixel is valid or not.

The fine cost unit reads the CD ring through ``dpd_coarse_rows``: ``cd_rd_req`` and ``cd_rd_col[7:0]`` in one cycle, ``cd_rd_word[29:0]`` and ``cd_rd_parity[5:0]`` two cycles later.
``dpd_coarse_rows`` pulses ``cd_row_done`` when it has written column 255 of a row.
``dpd_output`` raises ``out_space_ok`` while its FIFO has room for every fine slot in flight, counting each ``fs_go`` until that slot's ``fl_go`` has passed.
The focus table is read by index: ``tab_sel`` and ``tab_index[5:0]`` in one cycle, ``tab_lo`` = ``T[i]`` and ``tab_hi`` = ``T[min(i+1, 63)]`` of that copy in the next.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - period, uncertainty
     - 689.6 ps, 20.7 ps setup (3%); hold 8 ps
   * - derate
     - 5% early and late on cells and nets; 10% on the SRAM models
   * - logic per stage at SS
     - about 525 ps inside a unit, 515 ps between units
   * - SRAM read
     - 218 ps typical, 240 ps derated, into a flop beside the macro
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
   * - IR drop
     - 3% per rail at SS (18.9 mV), macros at 1.5, 1.0 and 0.6 mW, 27 mW in all
   * - throughput
     - at most 4.0 cycles per pixel (``bench_cycles_per_pixel``)

The throughput figure is the cycles from the first to the last output beat over the beats minus one, in a workload of at least three back-to-back stripes with inputs always valid, the reader's eight-row lead and the output always ready.

Floorplan
---------

The outline is a rectangle 1.6 times as wide as it is high.
The macros take 22,823 um2: twelve 256x128 of 16.72 x 84 um, six 256x64 of 16.72 x 42 um and five 256x32 of 8.36 x 42 um.
The first outline was about 310 x 194 um, from the macros and an estimated 14,000 um2 of cells at 62% utilization, counted as cell and macro area over the core.
At RTL freeze it was fixed from the measured synthesized area: 9,869 um2 of cells and 22,823 um2 of macros, 32,692 um2 in all.
At 62% that asks for a core of 52,729 um2, which at 1.6:1 is a core of 290.52 x 181.44 um (672 rows of 0.27 um, 52,712 um2, 62.0%), inside a die 0.54 um larger on every side.
The two macro rows take 168 um of that height, so the centre band shrinks from the first outline's 26 um to about 13 um, and more of the east-west traffic crosses the macro rows on M6.

fakeram pins all lie on the left edge (M4) in R0.
Macros stand upright (R0 or MY) with the pin edge facing the logic that uses them, mostly as facing pairs around a channel of at least 12 um that holds their interface flops.

* South row: the FR pair with the fine census in its channel, the fine cost beside it with CD facing it, the three PC pairs, the FL pair with the filter, the output stage at the east edge.
* North row: the HR column with the coarse census, the CB pairs with the coarse cost and box filter in their channels, then macro-free area for the lanes, the select unit and the APB registers.
* A centre band of about 26 um stays free of macros for the east-west buses. The pixel pins enter the west edge inside this band.
* Output pins on the east edge; clocks, resets, APB and scan on the north edge over the macro-free part, the clock near the middle.

M1 to M4 are blocked over every macro, so crossings use M5 to M7, with M6 the only horizontal layer there.
The grid has M1 and M2 rails, M5 straps, M6 straps (at most 20% of M6 tracks) and M7 straps (at most 25% of M7 tracks).
The M7 straps are the block's supply pins; the chip top reaches them only at their north and south ends, so the IR check is fed there.
Wide M5 straps run over both macro rows and every macro is strapped on M5 over its M4 supply pins.
