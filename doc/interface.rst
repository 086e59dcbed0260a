Interface
=========

This page gives everything that can be seen at the ports and registers of
``dorab_lsd``. The algorithm that turns pixels into segments is in
:doc:`spec`.

Ports
-----

======================  ===  =====  ==========  ====  =================================================
port                    dir  width  clock       edge  function
======================  ===  =====  ==========  ====  =================================================
``clk``                 in   1                  west  main clock, 850 MHz
``rst_n``               in   1                  west  main-domain reset, active low, asynchronous
``ring_clk``            in   1                  west  ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``          in   1                  west  ring-domain reset, active low, asynchronous
``s_axis_pix_tdata``    in   8      clk         west  luma
``s_axis_pix_tvalid``   in   1      clk         west
``s_axis_pix_tready``   out  1      clk         west
``s_axis_pix_tuser``    in   1      clk         west  start of frame, on a frame's first pixel
``s_axis_pix_tlast``    in   1      clk         west  end of line, on each line's last pixel
``m_axis_seg_tdata``    out  64     clk         east  descriptor or trailer
``m_axis_seg_tvalid``   out  1      clk         east
``m_axis_seg_tready``   in   1      clk         east
``m_axis_seg_tlast``    out  1      clk         east  set on a trailer only
``ring_in_data``        in   8      ring_clk    west  upstream ring link
``ring_in_valid``       in   1      ring_clk    west
``ring_in_ready``       out  1      ring_clk    west
``ring_out_data``       out  8      ring_clk    west  downstream ring link
``ring_out_valid``      out  1      ring_clk    west
``ring_out_ready``      in   1      ring_clk    west
``scan_en``             in   1                  south scan shift enable, 0 in functional use
``scan_in``             in   9                  south chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``
``scan_out``            out  9                  south
======================  ===  =====  ==========  ====  =================================================

All three streams follow AXI4-Stream: a transfer takes place at a rising edge
of the stream's clock at which both valid and ready are high. Once valid is
high, the sender holds data, valid and the side-band bits until the transfer.
The block's outputs come from registers. At power-up the valid and ready
outputs are unknown until the second rising edge of their clock with the
reset pin low, and low from then on until the reset ends. ``scan_out`` is
known from the third edge. ``tlast`` is low from the third edge until the
reset ends, and afterwards, like the data, unknown while ``tvalid`` is low.
Data outputs are not reset and are unknown while their valid is low.

Pixel stream
------------

The block accepts pixels in raster order. ``tuser`` marks the first pixel of
a frame and ``tlast`` the last pixel of each line. With settings ``W`` and
``H`` the pixel input counts the position ``(x, y)`` of each accepted pixel
and makes every frame exactly ``W`` by ``H`` pixels, or shorter in height
when it is cut:

=====================================  =========================================================
case                                   outcome
=====================================  =========================================================
pixel with ``tuser`` = 1               Starts a frame at (0, 0). A frame still in progress is cut
                                       first (see below).
pixel with ``tuser`` = 0, no frame     Accepted and discarded. The next frame is malformed.
``tlast`` = 1 at ``x`` < ``W`` - 1     The rest of the line is filled with zero pixels, one per
                                       cycle with ``tready`` low. The frame is malformed.
``tlast`` = 0 at ``x`` = ``W`` - 1     The line ends there. Pixels that follow are discarded
                                       up to and including the next one with ``tlast`` = 1,
                                       unless one of them has ``tuser`` = 1. The frame is
                                       malformed. On the last line the frame ends there, and
                                       the pixels that follow are pixels with no frame.
line ``H`` - 1 complete                The frame ends. Later pixels without ``tuser`` are
                                       discarded.
``tuser`` = 1 inside a frame           The frame is cut: a partly received line is filled with
                                       zero pixels first (``tready`` low, the ``tuser`` pixel
                                       waits), the frame's height becomes the number of lines
                                       begun, and the frame is malformed. Then the ``tuser``
                                       pixel starts the next frame.
=====================================  =========================================================

``s_axis_pix_tready`` is low while the main domain is in reset, until the
main domain has received a set of settings after its reset, while a line is
being filled, and while the run queue cannot take the tokens that the pixels
already accepted may still produce. It can also stay low for up to two cycles
after a line fill, while pixels taken before it fell leave the input queue. A
line fill itself pauses while the run queue has no room. Otherwise
``tready`` is high, so a frame is taken at one pixel per clock while the
segment stream is ready and the detector's back end keeps up (see
:doc:`spec`, sizing).

Segment stream
--------------

A descriptor has ``tlast`` = 0:

=========  ======  ==============================================
bits       field   meaning
=========  ======  ==============================================
63:52      x0      start column
51:40      y0      start line
39:28      x1      end column
27:16      y1      end line
15:3       length  ``|x1 - x0| + |y1 - y0|``
2:0        class   angle class of the segment
=========  ======  ==============================================

Each frame ends with exactly one trailer, which has ``tlast`` = 1 and a
length of zero:

=========  ==========  ================================================================
bits       field       meaning
=========  ==========  ================================================================
63:32      count       descriptors sent for the frame
31:28      tag         tag of the settings the frame ran under
27:19                  zero
18         evicted     a chain was closed early because the table was full
17         malformed   the frame was cut, filled or trimmed, or pixels with no frame
                       were discarded before it
16         abort       an abort trailer (all other fields zero)
15:0                   zero
=========  ==========  ================================================================

After every reset of the main domain, power-up included, the first item sent
is an abort trailer. A frame that the reset cut short gets no trailer of its
own and no more descriptors, so the abort trailer separates it from the next
frame.

Descriptors of a frame come out in the order of :doc:`spec` (merge window
order) and always before the frame's trailer. No item is sent twice or lost
while ``m_axis_seg_tready`` is low, however long. ``m_axis_seg_tready`` acts
in the cycle in which it is sampled.

Register ring
-------------

The ring carries packets of four bytes: ``hop``, ``cmd``, ``addr`` and
``data``, in that order. Every packet that enters on ``ring_in`` leaves on
``ring_out`` in the same order, with ``hop`` decreased by one (modulo 256).
A packet whose ``hop`` is 0 on arrival is addressed to this block:

=======  ==========================================  ===========================
cmd in   action                                      cmd and data out
=======  ==========================================  ===========================
0x01     write ``data`` to register ``addr``         0x81, data unchanged
0x02     read register ``addr``                      0x82, data = register value
other    none                                        unchanged
=======  ==========================================  ===========================

A packet with any other ``hop`` passes unchanged but for ``hop``. Writes to
read-only or unused addresses are ignored, and unused addresses read as zero.
The block takes one byte per ``ring_clk`` cycle and sends one per cycle while
``ring_out_ready`` is high. Byte framing starts with the first byte after the
ring domain leaves reset, so the upstream node must start a packet there.
The block passes each byte on as it arrives, so a ring reset can cut a packet
that has partly left on ``ring_out``, and the downstream node must be reset
with this one.

Registers
---------

The setting registers written over the ring are staged. A commit copies them
into the held set, which the main domain then takes.

=====  ===========  ======  =====  ==================================================
addr   name         access  reset  contents
=====  ===========  ======  =====  ==================================================
0x00   ID           ro      0x4C   block identity
0x01   REVISION     ro      0x01
0x02   CONTROL      wo      0x00   bit 0: write 1 to commit the staged settings
0x03   STATUS       ro      0x00   bit 0 BUSY, bit 1 DEFERRED, bits 7:4 TAG
0x04   T_LOW_L      rw      0x40   T_LOW bits 7:0
0x05   T_LOW_H      rw      0x00   T_LOW bits 10:8 in bits 2:0
0x06   T_HIGH_L     rw      0x80   T_HIGH bits 7:0
0x07   T_HIGH_H     rw      0x00   T_HIGH bits 10:8 in bits 2:0
0x08   WIDTH        rw      0x78   frame width in units of 16 pixels (1920)
0x09   HEIGHT_L     rw      0x38   HEIGHT bits 7:0
0x0A   HEIGHT_H     rw      0x04   HEIGHT bits 11:8 in bits 3:0 (1080)
0x0B   MIN_LEN_L    rw      0x10   MIN_LENGTH bits 7:0
0x0C   MIN_LEN_H    rw      0x00   MIN_LENGTH bits 12:8 in bits 4:0
0x0D   MERGE_DX     rw      0x02   MERGE_DX
0x0E   MERGE_DY     rw      0x02   MERGE_DY
=====  ===========  ======  =====  ==================================================

Unused bits of a register read as zero, and CONTROL reads as zero. The held
set and its tag reset with the ring domain to the staged registers' reset
values and tag 0.

Settings
--------

Writing 1 to CONTROL bit 0 asks for a commit. The commit copies the staged
registers into the held set, increments the tag (modulo 16) and offers the
held set to the main domain. A commit that is not deferred is carried out
before the next packet's data byte is handled, so a STATUS read in that
packet shows its TAG. The main domain copies the held set into its
pending set as soon as it sees the offer and acknowledges at once. The commit
is complete when the acknowledge has been seen and has fallen again.

While a commit or reload is in progress, STATUS.BUSY is 1. BUSY is also 1
while the ring side waits for an acknowledge left high by a ring reset to
fall, and during the reload that follows every main-domain reset, power-up
included. For the reload, BUSY rises at most one ``clk`` and four ``ring_clk``
cycles after both domains are out of reset, and falls after
``s_axis_pix_tready`` has risen. A reload offers the held set again with its
tag unchanged. A commit that is asked for while BUSY is 1 is deferred
(STATUS.DEFERRED is 1) and carried out when the handshake in progress has
ended, with the staged values as they are then. Several commits asked for in that time make one. The ring is never
stalled by a commit. Software that needs exactly one set per commit waits for
BUSY = 0 before writing the next set.

A pending set is applied when a frame's first pixel is accepted, and the frame
runs under it to its trailer, however many frames are in flight behind a
stalled segment stream. A later set replaces a pending set that has not been
applied. The trailer's tag tells which set a frame ran under.

Resets
------

Each reset pin is sampled by two flip-flops of its own domain, so the domain
enters reset at the second rising edge of its clock at which the pin is low
and leaves it at the second rising edge at which the pin is high. Transfers
that complete at the first two of those edges on entry are taken and then
lost to the reset. From the edge after that until the reset ends no port of
the domain takes or offers a transfer, and every valid and ready output of
the domain is low. The clock must run while the pin is low, for at least four
cycles.

At power-up every register starts unknown, so the outputs are unknown until
the second rising edge of their clock with the pin low, and whatever a
neighbour takes at those first two edges is meaningless. The ring domain must
be in reset before the main domain leaves it: ``rst_n`` is released only
after ``ring_clk`` has made four rising edges with ``ring_rst_n`` low.
Otherwise the main domain can take a set from a ring domain that has not yet
been reset. After power-up either pin can be asserted and released alone at
any time.

============================  ============================================================
event                         outcome
============================  ============================================================
main reset alone              The frame in progress and every queued segment are dropped.
                              ``s_axis_pix_tready`` stays low until the main domain has
                              asked the ring domain for the held set and received it, so
                              also while the ring domain is in reset. The
                              first item on the segment stream is then an abort trailer.
                              Pixels that follow without ``tuser`` are discarded. The ring
                              domain keeps working. A commit in progress stays BUSY until
                              the main reset ends, and the reload that follows then fetches
                              the current held set.
ring reset alone              The staged registers, the held set and the tag return to their
                              reset values, and a packet in flight through the block is lost.
                              The main domain keeps running with its applied and pending
                              sets. After the reset the ring side waits for any acknowledge
                              still high to fall before it offers a set.
both                          Both of the above. The main domain then runs under the reset
                              values with tag 0.
============================  ============================================================

Where requests meet
-------------------

====================================================  ===========================================
case                                                  outcome
====================================================  ===========================================
a run reaches several chains                          the lowest-indexed chain is extended
several runs reach one chain                          the leftmost run extends it; the others
                                                      are matched against other chains or open
                                                      chains of their own
a close and an open in the same cycle                 never: closes caused by a run come before
                                                      it, and an eviction closes the victim first
a run needs an entry while the table is full          the oldest chain is evicted
a commit during a frame                               the frame keeps its set; the next frame
                                                      takes the new set
a commit while BUSY                                   deferred, as above
two commits before a frame start                      the later set is applied
a ring packet during a main reset                     handled normally
a ring packet during a ring reset                     not accepted (``ring_in_ready`` low)
``tuser`` pixel while a line is being filled          waits with ``tready`` low until the fill ends
====================================================  ===========================================
