Admiral-SLIC interface
======================

The engine ``slic_engine`` takes commands on an AXI4-Stream port, reads
frames and centers from DRAM and writes labels, distances and centers back
through one AXI4 master, and returns status records on a second stream.
Its pixel work is done by eight copies of the tile ``slic_tile``. The
arithmetic that produces labels, distances and centers is given in the
Admiral-SLIC specification (section Arithmetic, with its subsection Update).
You can verify the engine from these two documents alone.

All signals are synchronous to the rising edge of ``clk``. Every functional
input is registered at the boundary except ``m_axi_arready``,
``m_axi_awready``, ``m_axi_wready`` and ``m_sts_tready``, which reach the
clock-gate enables and next-state logic of the output slices before a
register. Every functional output is a constant or comes straight from a
register.

Engine ports
------------

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

=============== ===== ===== ==========================================================
Port            Dir   Width Description
=============== ===== ===== ==========================================================
``clk``         in    1     Core clock, 889 ps in ``func``, 10 ns in ``shift``
``rst_n``       in    1     Synchronous reset, active low. Also the ARESETn of the
                            AXI link and of both streams
``scan_en``     in    1     Scan shift enable. Held at 0 in functional operation
``scan_in``     in    8     Scan chain inputs, one per chain
``scan_out``    out   8     Scan chain outputs, valid only while ``scan_en`` is 1. They
                            must not be sampled in functional operation
=============== ===== ===== ==========================================================

AXI4 master (``m_axi_``)
~~~~~~~~~~~~~~~~~~~~~~~~

The engine is an AXI4 master with 40-bit addresses and 256-bit data. It uses
ID 0 for every transaction, so read data and write responses return in issue
order. Every burst is INCR, 32 bytes a beat (AxSIZE = 5), at most 16 beats,
and never crosses a 512-byte boundary. Every write strobe bit is 1.

================== ===== ===== ==============================================
Port               Dir   Width Description
================== ===== ===== ==============================================
``m_axi_arvalid``  out   1
``m_axi_arready``  in    1
``m_axi_araddr``   out   40    Byte address, 32-byte aligned
``m_axi_arlen``    out   8     Beats minus one, 0 to 15
``m_axi_arsize``   out   3     Always 5
``m_axi_arburst``  out   2     Always 1 (INCR)
``m_axi_arid``     out   4     Always 0
``m_axi_rvalid``   in    1
``m_axi_rready``   out   1
``m_axi_rdata``    in    256
``m_axi_rresp``    in    2     Non-zero marks a read error (see Errors)
``m_axi_rlast``    in    1
``m_axi_rid``      in    4     Ignored
``m_axi_awvalid``  out   1
``m_axi_awready``  in    1
``m_axi_awaddr``   out   40
``m_axi_awlen``    out   8
``m_axi_awsize``   out   3     Always 5
``m_axi_awburst``  out   2     Always 1
``m_axi_awid``     out   4     Always 0
``m_axi_wvalid``   out   1
``m_axi_wready``   in    1
``m_axi_wdata``    out   256
``m_axi_wstrb``    out   32    Always all ones
``m_axi_wlast``    out   1
``m_axi_bvalid``   in    1
``m_axi_bready``   out   1
``m_axi_bresp``    in    2     Non-zero marks a write error
``m_axi_bid``      in    4     Ignored
================== ===== ===== ==============================================

The engine issues a read only when it can accept the data without first
receiving other read data. Your slave can therefore hold ``m_axi_rvalid``
with a beat that the engine is not yet taking, and the engine will not hang
(see Read ordering). The engine may send the W beats of a burst before or
after its AW transfer, and sends the W beats of bursts in AW order.

Command stream (``s_cmd_``) and status stream (``m_sts_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== ===== ===== ==============================================
Port               Dir   Width Description
================== ===== ===== ==============================================
``s_cmd_tvalid``   in    1
``s_cmd_tready``   out   1
``s_cmd_tdata``    in    64    Packet word
``s_cmd_tlast``    in    1     Last word of a packet
``m_sts_tvalid``   out   1
``m_sts_tready``   in    1
``m_sts_tdata``    out   64    Status record
``m_sts_tlast``    out   1     Always 1 (every record is one word)
================== ===== ===== ==============================================

Frames, passes and streams
--------------------------

A frame is a CIELAB image 1920 pixels wide and ``16 * R`` rows high, where
``R`` (the grid rows) is 1 to 75. Its centers lie on a 16-pixel grid of
``120 x R`` cells. The engine runs ``P`` passes over a frame (``P`` is 1 to
15, normally 10). Each pass assigns every pixel to a center and then moves
every center to the rounded mean of its pixels. Labels and distances are
written in the last pass only. New centers are written in every pass.

The SoC runs up to six streams (0 to 5). Each stream has its own
configuration, loaded by a CONFIG packet. A START packet queues one frame of
a stream. The engine runs queued frames one after another, in START order.
The next frame's first pass can begin while the last center rows of the
previous frame are still being divided and written.

Configuration is captured at START. The frame keeps the stream's settings
from the moment its START packet is accepted until its completion record is
sent. A CONFIG packet that arrives later, even while that frame runs, changes
only frames started after it.

Command packets
---------------

A packet is a header word followed by its payload words. ``s_cmd_tlast`` is
1 on the last word and 0 on every other word.

Header word:

======== =========================================================
Bits     Field
======== =========================================================
63:56    Opcode: ``0x10`` CONFIG, ``0x20`` START
55:52    Stream, 0 to 5
51:48    Payload length in words: 5 for CONFIG, 1 for START
47:0     Ignored
======== =========================================================

CONFIG payload (5 words):

====== ======== ========================================================
Word   Bits     Field
====== ======== ========================================================
0      39:0     Pixel base address. Bits 8:0 are taken as 0
1      39:0     Label base address. Bits 8:0 are taken as 0
2      39:0     Prior center base address, read in pass 0. Bits 9:0 are
                taken as 0
3      39:0     Center base address, written in every pass and read in
                passes 1 to ``P-1``. Bits 9:0 are taken as 0
4      6:0      Grid rows ``R``, 1 to 75
4      15:8     Spatial weight ``w``, unsigned with 5 fraction bits
4      19:16    Passes ``P``, 1 to 15
====== ======== ========================================================

Bits of a payload word not listed are ignored.

The START payload is one word. Its bits 15:0 are the frame tag, which is
returned in the completion record.

Malformed packets
~~~~~~~~~~~~~~~~~

The engine checks every header and the length of every packet. It sends one
BAD_PACKET record, applies nothing, and discards words up to and including
the next word with ``s_cmd_tlast`` = 1 in these cases:

* The opcode is not CONFIG or START, the stream is above 5, or the length
  field is not the opcode's length.
* ``s_cmd_tlast`` is 1 before the last payload word (the packet is short), or
  0 on the last payload word (the packet is long).
* A CONFIG sets ``R`` outside 1 to 75 or ``P`` to 0.
* A START names a stream that has had no valid CONFIG since reset.

A header with ``s_cmd_tlast`` = 1 and a length that is not 0 is a short
packet. After a malformed packet the next word is read as a header.

Back-pressure
~~~~~~~~~~~~~

``s_cmd_tready`` is low while the logic behind the port is in reset and
during the accumulator clear sweep after reset. A word is held in these
cases:

* a START finds the frame queue full (one running and one waiting frame)
* a BAD_PACKET record finds the status queue full

A held word waits in the port's two-word input buffer, and the port takes at
most one word after it before ``s_cmd_tready`` falls. A START that meets a
full frame queue is therefore taken and waits in the engine. Every word
behind a held word waits with it, and nothing is lost or reordered. A CONFIG
word waits only behind a held word, never for a running frame.

The port takes about one word in 2.5 cycles (120 CONFIG words in 299
cycles). Apart from the cases above, ``s_cmd_tready`` is low for at most 3
cycles at a time.

Status records
--------------

Every record is one word. The status queue holds 4 records. A frame is
started only when a queue place is reserved for its completion record, so a
stalled status stream delays frame starts but loses nothing.

FRAME_DONE:

======== ===========================================================
Bits     Field
======== ===========================================================
63:56    ``0x01``
55:52    Stream
51       0
50       1 if any write response of the frame was not OKAY
49       1 if any read response of the frame was not OKAY
48       0
47:16    0
15:0     Frame tag from START
======== ===========================================================

BAD_PACKET:

======== ===========================================================
Bits     Field
======== ===========================================================
63:56    ``0x02``
55:0     Bits 55:0 of the header word of the rejected packet
======== ===========================================================

FRAME_DONE is sent only after the write response of every label, distance
and center burst of the frame has returned. When you read DRAM on receiving
it, you see the frame's final data. Records leave in the order in which they
enter the status queue. A FRAME_DONE enters its reserved place when the
frame's last write response returns, and a BAD_PACKET record enters when it
finds a free place. A FRAME_DONE can therefore leave ahead of the records of
malformed packets that were taken before its last write response.

DRAM formats
------------

Pixels
~~~~~~

A frame is stored row after row from the pixel base, 3 bytes a pixel (L, then
a, then b), so a row is 5,760 bytes (180 beats) and pixel ``(x, y)`` starts at
byte ``3 * (1920 * y + x)``. L, a and b are unsigned 8-bit values. The engine
reads the whole frame once in every pass.

Labels and distances
~~~~~~~~~~~~~~~~~~~~

Each pixel has one 24-bit record, stored in the pixel layout from the label
base. The record of pixel ``(x, y)`` starts at byte ``3 * (1920 * y + x)``,
low byte first. Every byte of the region is written once, in the last pass.

======== ===================================================================
Bits     Field
======== ===================================================================
13:0     Label
23:14    Saturated distance
======== ===================================================================

Centers
~~~~~~~

Each center has one 64-bit record, stored low byte first. Grid row ``gy``
starts at ``base + 1024 * gy``, and center ``(gy, gx)`` is at
``base + 1024 * gy + 8 * gx``. Bytes 960 to 1023 of each row are neither read
nor written.

======== ===================================================================
Bits     Field
======== ===================================================================
7:0      L
15:8     a
23:16    b
34:24    x, pixel column 0 to 1919
45:35    y, pixel row 0 to ``16 R - 1``
57:46    Pixels assigned to the center in the pass that wrote the record
63:58    0
======== ===================================================================

Pass 0 reads prior centers from the prior center base. Bits 63:46 of a prior
record are ignored. A prior x above 1919 or y above ``16 R - 1`` is used as
it is. Every pass writes its new centers to the center base, one row at a
time, and pass ``p + 1`` reads row ``gy`` there only after every write
response of pass ``p`` for that row has returned.

Ordering and collisions
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Two flushes of one accumulator entry, from the two tiles of a seam or
       from one tile, in any cycles
     - Both are added. The order of the additions is free, and the sum is
       exact, so the result does not depend on it.
   * - A CONFIG for stream s while a frame of s runs or waits
     - The running frame keeps the settings captured at its START. The new
       ones apply to the next START of s.
   * - START while a frame runs
     - Queued. It begins when the running frame's last pass has finished its
       scan. With a frame already waiting, the START waits in the engine
       until then, and every word behind it waits too, a CONFIG included
       (see Back-pressure).
   * - Center row read in pass p+1 while pass p's write of that row is in
       flight
     - The read is not issued until every write response for that row has
       returned.
   * - Prior center region that is the center region of an earlier frame
       still in flight
     - Not supported. Start the frame after that frame's FRAME_DONE.
   * - Pixel and center reads on the one R channel
     - Read data returns in issue order. A read is issued only when its data
       can be taken once the data ahead of it is taken (see Read ordering).
   * - Status stream held off
     - Records wait in the status queue. New frames wait for a free place,
       and nothing is dropped.
   * - AXI error response (RRESP or BRESP not OKAY)
     - The beat's data is used as it is, the frame continues, and its
       FRAME_DONE has bit 49 (read) or bit 50 (write) set.
   * - Label region overlapping a center or pixel region
     - Not supported. The regions must be disjoint.

Read ordering
~~~~~~~~~~~~~

Pixel rows are read into a two-row buffer, so the reads of row ``y`` target
the buffer half that row ``y - 2`` occupies. The engine issues them only when
the centers that the tiles need to finish row ``y - 2`` are already in the
center store, so that row drains without further read data. A center row is
read only into a free place of the center store. Center reads are never held
behind pixel data that waits for them.

Your slave must accept write addresses and data and return write responses
without waiting for read data to be taken, because in the last pass the
engine can hold ``m_axi_rready`` low until label results have been written.

Reset
-----

``rst_n`` is registered at the port. It reaches the spine's port units one
cycle after it is sampled, the rest of the spine two cycles after, and the
tiles' logic four cycles after. From the first rising edge after ``rst_n`` is
sampled low (the second at power-up) until the engine is ready again, every
valid and ready output is 0 (``m_axi_arvalid``, ``m_axi_awvalid``,
``m_axi_wvalid``, ``m_axi_rready``, ``m_axi_bready``, ``s_cmd_tready``,
``m_sts_tvalid``). A reset pulse must be at least 4 cycles long after
power-up. Once the clock has run for that long, a pulse of one cycle resets every
register, also while the engine is idle with its clock gates closed.

A reset ends every frame, queued START, stream configuration, status record
and AXI transaction. Because ``rst_n`` is also ARESETn of the link and of both
streams, the peers drop their side of any transfer in flight. After reset
the accumulators are cleared by a sweep of 256 cycles. ``s_cmd_tready`` rises
at most 300 cycles after ``rst_n`` is sampled high, and no AXI transfer
starts before a START has been accepted. Your master can present a word from
the first edge at which it samples ``rst_n`` high. The port takes it once
the sweep has ended.

Tile ports
----------

The tile (``slic_tile``) is instantiated eight times as ``u_tile_0`` to
``u_tile_7``. Tile ``t`` owns pixel columns ``240 t`` to ``240 t + 239``. All
its pins are on the spine-facing edge. Flow control across the edge uses
credits. A sender may transfer only while it holds a credit, and the receiver
returns one credit, as a one-cycle pulse, for every entry that it frees.

================== ===== ===== ===========================================================
Port               Dir   Width Description
================== ===== ===== ===========================================================
``clk``            in    1
``rst_n``          in    1     Synchronous reset from the spine, active low
``scan_en``        in    1
``scan_in``        in    4
``scan_out``       out   4
``ctl_tile``       in    3     Tile index ``t``, constant
``ctl_weight``     in    8     ``w`` of the pass, sampled with ``pix_first``
``ctl_rows``       in    7     ``R`` of the pass, sampled with ``pix_first``
``ctl_labels``     in    1     1 in a frame's last pass, sampled with ``pix_first``
``pix_valid``      in    1     A pixel word for this tile
``pix_first``      in    1     The word is the first of a pass for this tile
``pix_data``       in    192   Eight pixels, pixel ``i`` in bits ``24 i + 23 : 24 i``
                               (L in the low byte), in the DRAM order of the row
``pix_credit``     out   1     One buffer word freed. The tile holds 2 words
``ctr_req_valid``  out   1     Request for one center
``ctr_req_row``    out   7     Grid row ``gy``
``ctr_req_col``    out   5     Local column ``c`` = ``gx - 15 t + 1``, 0 to 16
``ctr_req_slot``   out   4     Window slot to load (see below)
``ctr_req_pass``   out   1     Pass parity of the tile, toggled at each ``pix_first``
``ctr_req_credit`` in    1     One request queue entry freed. The spine holds 4
``ctr_valid``      in    2     One center on each of two lanes
``ctr_tile``       in    6     Target tile of each lane (3 bits a lane)
``ctr_slot``       in    8     Target slot of each lane (4 bits a lane)
``ctr_data``       in    92    Center of each lane (46 bits a lane: L 7:0, a 15:8,
                               b 23:16, x 34:24, y 45:35)
``flush_valid``    out   1     One partial sum
``flush_data``     out   102   See Flush record
``flush_credit``   in    1     One flush queue entry freed. The spine holds 4
``res_valid``      out   1     One result word
``res_word``       out   5     Word index ``k`` within the stripe, 0 to 29
``res_data``       out   192   Eight records, record ``i`` for pixel ``240 t + 8 k + i``
================== ===== ===== ===========================================================

Pixel order
~~~~~~~~~~~

The spine sends tile ``t`` the 30 words of its stripe for each row. Even rows
run west to east (word 0 to 29, and pixel 0 to 7 within a word), odd rows
east to west (word 29 to 0, pixel 7 to 0 within a word). After the last row
of a pass (``y = 16 R - 1``) the next word, marked ``pix_first``, starts the
next pass at row 0.

Window slots
~~~~~~~~~~~~

The tile holds nine active centers and one prefetched column of three. A slot
number has the row place in bits 3:2 (``gy mod 3``) and the column place in
bits 1:0, which is ``c mod 3`` for an active center or 3 for the prefetched
column. The tile asks for a center only when its slot is empty, asks for each
center once, and asks only for centers inside the frame
(``0 <= gy < R`` and ``0 <= gx < 120``). The spine answers every request
exactly once, in any order, on either lane.

Flush record
~~~~~~~~~~~~

========== =====================================================================
Bits       Field
========== =====================================================================
6:0        Grid row ``gy``
11:7       Local column ``c``
12         Last, set on the tile's last flush of row ``gy`` in the pass
13         Pass parity
28:14      Sum of L
43:29      Sum of a
58:44      Sum of b
76:59      Sum of x
94:77      Sum of y
101:95     Pixel count, 0 to 96
========== =====================================================================

A tile flushes every active candidate inside the frame when it leaves the
window, whatever its count, and marks its last flush of each grid row. The
last flush of row ``gy`` is made when the scan leaves band ``gy + 1``, or at
the end of the pass.

Result record
~~~~~~~~~~~~~

Bits 13:0 of a record are the label and bits 23:14 the saturated distance,
as in DRAM. Result words are sent only in a pass whose ``ctl_labels`` was 1,
and always in the order of the rows. Result words have no back-pressure, and
the spine must accept one whenever ``res_valid`` is 1.
