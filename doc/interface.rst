Chomutov-DPD interface
======================

This is what is seen at the ports and registers of ``dpd_engine``, fully enough to verify the block from.
The function is given in the Chomutov-DPD specification, section Algorithm.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - meaning
   * - ``clk``
     - in
     -
     - core clock, 1.45 GHz
   * - ``rst_n``
     - in
     - async
     - core reset, active low, asynchronous assertion
   * - ``pclk``
     - in
     -
     - APB clock, 200 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - async
     - APB reset, active low
   * - ``fr_valid``, ``fr_ready``
     - in/out
     - clk
     - full-resolution beat handshake
   * - ``fr_left[9:0]``, ``fr_right[9:0]``
     - in
     - clk
     - left and right luma
   * - ``fr_sos``
     - in
     - clk
     - first beat of a stripe
   * - ``fr_stripe[1:0]``
     - in
     - clk
     - stripe number modulo 4, read with ``fr_sos``
   * - ``hr_valid``, ``hr_ready``
     - in/out
     - clk
     - half-resolution beat handshake
   * - ``hr_left[9:0]``, ``hr_right[9:0]``
     - in
     - clk
     - left and right luma
   * - ``hr_sos``
     - in
     - clk
     - first beat of a stripe
   * - ``hr_stripe[1:0]``
     - in
     - clk
     - stripe number modulo 4, read with ``hr_sos``
   * - ``out_valid``, ``out_ready``
     - out/in
     - clk
     - output beat handshake
   * - ``out_data[31:0]``
     - out
     - clk
     - output beat (specification, section Focus table and output beat)
   * - ``apb_psel`` ... ``apb_pslverr``
     - in/out
     - pclk
     - APB slave, 12-bit address, 32-bit data, with ``pready`` and ``pslverr``
   * - ``scan_en``
     - in
     -
     - scan shift enable
   * - ``scan_mode``
     - in
     -
     - test mode: reset synchronisers bypassed
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in/out
     -
     - scan chains (chain 15 in ``pclk``); outputs are 0 until the chains are stitched

A beat moves on a rising ``clk`` edge where ``valid`` and ``ready`` are both 1.
``valid`` may not fall, and the data may not change, while it waits for ``ready``; ``ready`` may rise and fall freely.
The engine's ``fr_ready``, ``hr_ready`` and ``out_valid`` are 0 while ``rst_n`` is low and until the core reset has ended.
After that, the inputs stay not ready until CTRL.ENABLE is set.

Streams
~~~~~~~

Each stream carries whole stripes in raster order, the full-resolution one 512 by ``H`` and the half-resolution one 256 by ``H``/2.
The reader keeps the half-resolution stream eight full-resolution rows ahead, and never more than 16 (specification, section Stripes and streams).
Stripes may follow each other without a gap, or after any gap.

Output
~~~~~~

The output carries one beat per pixel of every paired stripe, in raster order, stripe after stripe.
``out_valid`` stays 1 until the beat is taken, and ``out_data`` holds.
``out_data`` is defined only while ``out_valid`` is 1, and may hold an old beat at other times.
Bit 26 of ``out_data`` is 1 on the last beat of a stripe, pixel (511, ``H``-1), from release 1.2, and it reads 0 in release 1.1 (specification, section Focus table and output beat).
Sustained throughput is one beat every 64/``LANES`` cycles, that is every 4 cycles in the released block (16 lanes) and every 8 cycles in the eight-lane variant.

Registers
---------

Every register is 32 bits wide at a word address; bits not listed read 0 and are ignored on write.
An access to an unlisted address, to an address with ``paddr[1:0]`` not zero, or a write to a read-only register, ends with ``apb_pslverr`` and has no effect; a read that ends so returns 0.
``apb_prdata`` changes only at the ``pclk`` edge at which ``apb_pready`` rises and on an APB reset, so it holds its value between accesses.
It reads 0 after a write and after an access that ends with ``apb_pslverr``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - CAPABILITY
     - RO
     - 0x01204010
     - [7:0] ``LANES`` as built (16 in the released block, 8 in the eight-lane variant, which reads 0x01204008), [15:8] fine disparities (64), [23:16] coarse disparities (32), [31:24] version (1)
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] ENABLE: the streams take beats outside a stripe; [1] COMMIT: write 1 to commit the staged set (writing 0 has no effect), reads 1 until it is taken
   * - 0x008
     - STATUS
     - RO
     - 0
     - [0] COMMIT_PENDING, [1] TABLE_BUSY, [2] FINE_ACTIVE, [3] COARSE_ACTIVE, [5:4] settings queue entries
   * - 0x00C
     - ERROR
     - W1C
     - 0
     - [0] FR_DROPPED, [1] HR_DROPPED, [2] SOS_MISPLACED, [3] PARITY, [4] TABLE_REJECTED
   * - 0x010
     - HEIGHT
     - RW
     - 64
     - [12:0] stripe height ``H``, even, 16 to 4096
   * - 0x014
     - P1
     - RW
     - 8
     - [7:0] small disparity step penalty
   * - 0x018
     - P2
     - RW
     - 32
     - [7:0] large disparity step penalty
   * - 0x01C
     - P2_EDGE
     - RW
     - 16
     - [7:0] large step penalty across a luma edge
   * - 0x020
     - EDGE_THRESH
     - RW
     - 64
     - [9:0] luma step above which ``P2_EDGE`` applies
   * - 0x024
     - CONF_GAIN
     - RW
     - 16
     - [7:0] confidence gain (4.4 fixed point)
   * - 0x028
     - FILT_EDGE
     - RW
     - 32
     - [9:0] largest luma difference of a filter neighbour
   * - 0x02C
     - FILT_CONF
     - RW
     - 8
     - [7:0] least confidence of a filter neighbour
   * - 0x030
     - STRIPES_DONE
     - RO
     - 0
     - [15:0] stripes whose last output beat has been taken since the last core reset, modulo 65536
   * - 0x100
     - FOCUS[0..63]
     - RW
     - 0
     - [7:0] blur radius of whole disparity ``i`` at 0x100 + 4i, in the copy that writes go to

HEIGHT to FILT_CONF and FOCUS are staged: a write changes nothing in flight, and the stripe that takes the next commit uses them (specification, section Settings and the focus table).
A HEIGHT write of an odd value, or of a value outside 16 to 4096, ends with ``apb_pslverr`` and has no effect.
Reads of staged registers return the staged values.
A FOCUS read returns the copy that writes go to, the one that the active set does not name.
After a commit that switched the table, that copy holds the older table until software rewrites it.

ENABLE at 0 stops both streams between stripes, and a stripe in progress runs to its end.
Outside a stripe ``ready`` stays 0, so no beat is taken or dropped, except while the other stream has started a stripe that this stream has not: the full-resolution stream takes beats while the settings queue holds an entry, and the half-resolution stream while a full-resolution start is held with the queue empty, so that this stripe pairs and runs to its end on both streams.
ENABLE resets to 0, so software sets it after every core reset.

FINE_ACTIVE is 1 from the pairing of an ``fr_sos`` until the last flush slot of the last stripe has started, and COARSE_ACTIVE is 1 from the push of an ``hr_sos`` until the last coarse flush slot.
The last beats of a stripe can still be in the pipeline and the output FIFO when FINE_ACTIVE falls.
STRIPES_DONE counts from 0 after every core reset, and an APB reset does not change it.

ERROR bits are set by the events below and cleared by writing 1.
An event in the cycle of the clearing write leaves its bit set.

============== ============================================================================================
bit            event
============== ============================================================================================
FR_DROPPED     a full-resolution stripe was dropped because its half-resolution start was lost
HR_DROPPED     a queued half-resolution stripe was dropped because its full-resolution start was lost
SOS_MISPLACED  a beat with ``sos`` arrived where a stripe in progress expected a pixel; it was taken as that pixel
PARITY         the fine pass read a CD ring row of another stripe
TABLE_REJECTED a FOCUS write arrived while TABLE_BUSY was 1
============== ============================================================================================

Requests that meet
------------------

================================================ ==============================================================================
case                                             outcome
================================================ ==============================================================================
a settings write during a stripe                 staged only; the stripes in flight keep their sets
COMMIT while a commit is pending                 no change; one commit is taken
settings writes after COMMIT, before it is taken they join the pending set
a FOCUS write while TABLE_BUSY                   ``apb_pslverr``, no effect, TABLE_REJECTED set
a FOCUS write while a commit is pending          joins the pending set, and the commit switches the table
a write in the ``clk`` cycle that takes a commit the commit takes the set as it was before the write, which is staged for the next commit, and a COMMIT written then stays pending. A FOCUS write lands in the table being switched to if the commit switches it.
an ERROR clear and an event on the same bit      the bit stays set
fine reads and coarse writes of the CD ring      the fine read goes first; the coarse write waits; results do not change
both streams at once                             independent; they meet only by stripe number, and through the coarse rows that a fine slot waits for
``hr_valid`` held at 1                           ``hr_ready`` paces the stream at the coarse pass's rate; the reader still keeps the lead within 16 rows (section Streams)
the next stripe arriving during a flush          it joins at column 0 of the next flush row (specification, section End of a stripe and back-to-back stripes)
================================================ ==============================================================================

Resets and accesses in flight
-----------------------------

An APB access is carried into ``clk`` by a four-phase request and acknowledge.
The bridge raises the request at the first ``pclk`` edge at which it samples ``apb_penable`` high, with the address and data held in registers that no reset clears.
The core samples the request through two flops, executes the access and raises the acknowledge, which the bridge samples through two flops before it ends the access.

============================================ =========================================================================================================
event                                        outcome
============================================ =========================================================================================================
``rst_n`` low, access not yet acknowledged   the access ends with ``apb_pslverr`` once the bridge sees the core reset; a write may have been executed, but the reset restores every register, so it has no lasting effect
``rst_n`` low, access already acknowledged   the access ends as the core answered it (read data, or ``apb_pslverr`` for an access in error), because the core holds its answer through the reset; the reset then restores every register
access while the core is in reset            ``apb_pslverr``, no effect
access right after ``rst_n`` rises           ``apb_pslverr`` until the core's reset state has crossed into ``pclk``. The core reports the end of its reset at the 28th ``clk`` edge after ``rst_n`` rises, and an access whose setup phase starts at a ``pclk`` edge more than one ``clk`` period after it is normal; one that starts earlier may end with ``apb_pslverr``.
core reset while a request is high           after its reset the core reports itself inactive and takes no request until it has seen the request low, so the bridge ends a stale request with ``apb_pslverr`` and it never executes, at any ratio of the two clocks
``presetn`` low during an access             the access is abandoned; a write takes effect if its request had been high for three ``clk`` cycles before ``presetn`` fell, does not if ``presetn`` fell before the request rose, and may or may not in between
access right after ``presetn`` rises         normal, with extra wait states until the core's acknowledge of an abandoned request has fallen
============================================ =========================================================================================================

A core reset in mid-traffic drops every stripe in flight and all queued settings, and clears ENABLE.
Once software sets ENABLE again, each stream drops beats up to its next ``sos``, and the streams pair again by stripe number.
An APB reset alone disturbs neither stream nor the output.
