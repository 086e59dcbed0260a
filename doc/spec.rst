Dorab-LSD specification
=======================

Dorab-LSD finds straight line segments in a stream of 8-bit luma pixels. It
takes one pixel per clock at 850 MHz on an AXI4-Stream slave and returns one
64-bit descriptor per segment on an AXI4-Stream master, followed by a trailer
at the end of every frame. It is one flat block, ``dorab_lsd``, on ASAP7 with
nine single-port SRAMs. Settings arrive over the byte-wide register ring on
its own 100 MHz clock.

The algorithm is the step-length detector of "A Low-Latency ASIC Architecture
for Real-Time Line Segment Detection" (Section II), with two changes: the
hysteresis thresholds are programmable, and the run extractor uses neither
multiply nor divide. Everything below is exact. The reference model in
``model/`` implements this page and turns an image into the descriptor stream
that the block must produce.

What is seen at the pins and registers is given in :doc:`interface`. The
floorplan and clocks are in :doc:`floorplan` and :doc:`clocking`.

Frame geometry
--------------

A frame is ``W`` pixels wide and ``H`` lines high, with pixel ``p(x, y)`` for
``0 <= x < W`` and ``0 <= y < H``, ``y`` counting down from the top line.
``W`` is a multiple of 16 from 32 to 3840 and ``H`` is 16 to 4095, as set by
the WIDTH and HEIGHT registers. Widths that are not multiples of 16 are not
supported, because every line must fill whole line-buffer and label words.

Every window is 3 x 3, and three windows are stacked (smoothing, gradients,
suppression), so only pixels with ``3 <= x <= W-4`` and ``3 <= y <= H-4``
can be edges. These are the interior pixels. All others are border pixels and
are never edges. The longest possible L1 distance between two interior pixels
is therefore (3836 - 3) + (4091 - 3) = 7,921, which fits the 13-bit length
field.

Front end
---------

All arithmetic is on integers. ``>>`` is a right shift that truncates.

Smoothing
~~~~~~~~~

For ``1 <= x <= W-2`` and ``1 <= y <= H-2``::

  s(x, y) = ( p(x-1,y-1) + 2 p(x,y-1) + p(x+1,y-1)
            + 2 p(x-1,y) + 4 p(x,y)   + 2 p(x+1,y)
            + p(x-1,y+1) + 2 p(x,y+1) + p(x+1,y+1) ) >> 4

``s`` is 8 bits (at most 255).

Gradients
~~~~~~~~~

For ``2 <= x <= W-3`` and ``2 <= y <= H-3``::

  gx = (s(x+1,y-1) - s(x-1,y-1)) + 2 (s(x+1,y) - s(x-1,y)) + (s(x+1,y+1) - s(x-1,y+1))
  gy = (s(x-1,y+1) - s(x-1,y-1)) + 2 (s(x,y+1) - s(x,y-1)) + (s(x+1,y+1) - s(x+1,y-1))

Both lie in -1020 to 1020 and are held as 11-bit two's complement values.

Magnitude and class
~~~~~~~~~~~~~~~~~~~

The magnitude is ``m = |gx| + |gy|`` (11 bits, at most 2040).

The class is the gradient direction folded into 0 to 180 degrees and cut into
eight sectors of about 22.5 degrees by the four tests below, which define the
class (the y axis points down, so class 2 is a gradient towards the lower
right).
With ``ax = |gx|`` and ``ay = |gy|`` the sector within the quadrant, ``q``,
comes from four shift-and-add tangent tests on the boundaries at 11.25,
33.75, 56.25 and 78.75 degrees:

=====  ======================================  ==================
test   true when                               tangent it stands for
=====  ======================================  ==================
b0     ``256 ay >= 51 ax``                     0.1992 (11.25 deg)
b1     ``256 ay >= 171 ax``                    0.6680 (33.75 deg)
b2     ``256 ay >= 383 ax``                    1.4961 (56.25 deg)
b3     ``256 ay >= 1287 ax``                   5.0273 (78.75 deg)
=====  ======================================  ==================

``q = b0 + b1 + b2 + b3`` (0 to 4). The products are written as sums of
shifted copies (51 = 32 + 16 + 2 + 1, 171 = 128 + 32 + 8 + 2 + 1,
383 = 256 + 128 - 1, 1287 = 1024 + 256 + 4 + 2 + 1). If ``gx`` and ``gy``
have opposite signs (one negative and the other positive, zero counting as
positive), the class is ``(8 - q) mod 8``, otherwise it is ``q``. A pixel
with ``gx = gy = 0`` has ``q = 4`` by these tests and ``m = 0``, so it never
becomes an edge.

Non-maximum suppression
~~~~~~~~~~~~~~~~~~~~~~~

Suppression works on the 3 x 3 window of magnitudes and classes centred on an
interior pixel ``c``. The class selects the gradient step ``d`` and the edge
step ``e`` (perpendicular to ``d``):

======  ================  ================
class   d = (dx, dy)      e = (dx, dy)
======  ================  ================
0, 7    (1, 0)            (0, 1)
1, 2    (1, 1)            (1, -1)
3, 4    (0, 1)            (1, 0)
5, 6    (-1, 1)           (1, 1)
======  ================  ================

With ``m`` and ``k`` the magnitude and class of a window position, and two
classes called near when ``(a - b) mod 8`` is 0, 1 or 7::

  peak    = m(c) >  m(c - d)  and  m(c) >= m(c + d)
  support = ( m(c + e) > 0  and  k(c + e) near k(c) )
            or ( m(c - e) > 0  and  k(c - e) near k(c) )
  n(c)    = m(c) if peak and support, else 0

``peak`` is the usual test across the edge, with the tie broken towards
``+d`` so that a plateau two pixels wide keeps exactly one pixel. ``support``
is the neighbour check: a peak is kept only when one of its two neighbours
along the edge also carries a gradient of a near class. An isolated noise
peak has no such neighbour and is removed, while every pixel of a real edge
has one.

Hysteresis
~~~~~~~~~~

Hysteresis runs in one pass, in raster order, with two thresholds
``T_LOW`` and ``T_HIGH`` (11 bits each). Each interior pixel gets a two-bit
label:

=====  ========  ======================================================
label  name      rule
=====  ========  ======================================================
3      strong    ``n(c) >= T_HIGH`` and ``n(c) > 0``
2      linked    not strong, ``n(c) >= T_LOW``, ``n(c) > 0``, and one of
                 the labels of ``(x-1, y)``, ``(x-1, y-1)``, ``(x, y-1)``,
                 ``(x+1, y-1)`` is 2 or 3
1      weak      not strong, ``n(c) >= T_LOW``, ``n(c) > 0``, not linked
0      none      otherwise
=====  ========  ======================================================

Border pixels have label 0. A pixel is an edge pixel when its label is 2 or
3. A weak pixel left of a later strong pixel stays weak, because the pass
never looks back.

Back end
--------

Runs
~~~~

On every interior line, each maximal group of horizontally adjacent edge
pixels is a run ``(xs, xe, y, k)`` with ``xs <= xe``. Its class ``k`` is the
majority of its pixels' classes: the class with the most pixels, the lowest
class number on a tie. Runs of a line come in increasing ``x``. After the
last run of each interior line ``y`` (``3 <= y <= H-4``) comes an end-of-line
token for ``y``, whether or not the line had runs. After the end-of-line token
of the last interior line comes the end-of-frame token. A frame of fewer than
seven lines has no interior line and yields only the end-of-frame token.

Two runs of one line are at least two pixels apart, so runs arrive at most
one per two pixels.

Chains
~~~~~~

The chain table holds ``ENTRIES`` entries (66 in this build; the parameter is
fixed from the synthesis count and recorded in :doc:`floorplan`). An entry is
free or holds an open chain:

=================  ====  =================================================
field              bits  meaning
=================  ====  =================================================
``fxs``, ``fxe``   12    span of the chain's first run
``y0``             12    line of the first run
``lxs``, ``lxe``   12    span of the chain's last run
``k``              3     class of the first run
``prev``           1     the last run lies on the line before the current
``cur``            1     the last run lies on the current line
=================  ====  =================================================

The table keeps the current line number ``line``, which is 3 at the start of
a frame. The last run of an open chain lies on line ``line`` if ``cur`` is set
and on ``line - 1`` otherwise. The table also keeps the opening order of its
open chains. The oldest chain is the open chain that was opened first.

A run ``r`` is said to reach an entry ``c`` when ``c`` is open, ``c.prev`` is
set, ``r.xs <= c.lxe + 1`` and ``r.xe + 1 >= c.lxs`` (overlap with one pixel
of slack on each side), and the classes are within one sector:
``(r.k - c.k) mod 8`` is 0, 1 or 7. Tokens are taken in order, each completely
before the next:

Run ``r``
  1. Every open entry with ``prev`` set and ``lxe + 1 < r.xs`` is closed,
     lowest index first. No later run of the line can reach these.
  2. If some entries reach ``r``, the lowest-indexed one is extended:
     ``lxs, lxe = r.xs, r.xe``, ``prev = 0``, ``cur = 1``.
  3. Otherwise ``r`` opens a chain in the lowest-indexed free entry. If no
     entry is free, the oldest chain is closed first (an eviction) and ``r``
     opens in its entry. The new chain has ``fxs, fxe, lxs, lxe = r.xs,
     r.xe, r.xs, r.xe``, ``y0 = line``, ``k = r.k``, ``prev = 0``,
     ``cur = 1``, and becomes the newest in the opening order.

End of line ``y``
  Every open entry with ``prev`` set is closed, lowest index first. Then
  every open entry moves ``cur`` to ``prev`` and ``line`` becomes ``y + 1``.

End of frame
  Every open entry is closed, lowest index first, and ``line`` returns to 3.

A run whose chain was already extended on the current line cannot extend it
again, so of several runs that reach one chain the leftmost wins and the
others open chains of their own. Of several chains that reach one run the
lowest-indexed wins.

A closed chain becomes a segment. With ``y1`` the line of its last run, the
segment runs from the first run to the last. If ``lxs + lxe >= fxs + fxe``
(the chain leans right or stands upright) the segment is ``(fxs, y0)`` to
``(lxe, y1)``, otherwise ``(fxe, y0)`` to ``(lxs, y1)``. Its class is ``k``
and its length is the L1 distance ``|x1 - x0| + (y1 - y0)``. A segment whose
length is below ``MIN_LENGTH`` is dropped as it enters the merge stage.

Merge
~~~~~

The merge stage keeps a window of up to eight segments, in arrival order,
that have not been sent yet. A new segment ``n`` joins the oldest window
segment ``w`` for which the classes are within one sector (as for runs),
``|n.x0 - w.x1| <= MERGE_DX`` and ``|n.y0 - w.y1| <= MERGE_DY``. Joining sets
``w.x1, w.y1 = n.x1, n.y1`` and keeps ``w``'s start, class and place in the
window. A segment that joins nothing is appended. If the window already holds
eight, the oldest is sent first. At the end of the frame the window is sent
oldest first and then the trailer follows.

The descriptor of a sent segment carries its endpoints, its class and its
length, recomputed from the endpoints as ``|x1 - x0| + |y1 - y0|``. The
trailer counts the descriptors sent for the frame.

Settings and frames
-------------------

Each frame is processed under one set of settings from its first pixel to its
trailer. The set is chosen when the frame's first pixel is accepted (see
:doc:`interface`, settings). Widths and heights outside their ranges are
clamped when a set is applied: WIDTH to 2 to 240 (32 to 3840 pixels) and
HEIGHT to 16 to 4095.

A frame that arrives malformed is first made regular by the pixel input, and
only the regular frame is processed. The rules are in :doc:`interface`. The
model takes the pixel stream as it is seen at the port, so it applies the
same rules.

Sizing
------

The chain table has ``ENTRIES`` entries. The value was set from the first
synthesis of the whole block, to the one whose cell count came nearest the
planned 48,000 cells (see :doc:`floorplan`). One entry costs about 380 cells.

The front end holds a pixel for 13 cycles from the pin register to the run
extractor's token register, and pixels that are accepted after the run queue
reports too little room (two in the input queue, one still taken because
``tready`` is registered, and those in the 12 pipeline stages) can still
produce at most 12 tokens: nine runs, one end-of-line, one end-of-frame and
one start-of-frame token. The run queue holds 32 tokens and drops its room
signal while fewer than 13 words are free, one more than that bound because
the signal is registered. The input is therefore held while the back end is
more than 19 tokens behind.

The chain table takes one token per cycle and one cycle for each close,
evictions included. The merge stage takes two cycles for a segment that it
keeps and one for a segment that it drops. Where many chains end on one
line, their closes and kept segments can leave the back end more than 19
tokens behind, and the input is held, even while tokens and closes together
stay below one per pixel on average and kept segments below one per two
pixels. Content such as a checkerboard of small squares causes that.

The compare fields of the token (the run's bounds, its class mask and the
token kind) are held in one register for each group of eight entries, nine in
all. Every entry's compare, the find-first over the results and the next load
of the token register fall in one cycle, and a single register that drove all
66 entries spent 292 ps of the 1,176 ps period on that net alone after
extraction (runs/route-04). The copies carry the keep attribute, because
synthesis would otherwise merge them.

=====================  ======  ===============================================
queue                  words   sized for
=====================  ======  ===============================================
run queue              32      12 tokens in flight plus the closes of a line
chain-table input      2       a skid register, so that its ready is registered
chain-table items      4       the close record and the merge stage's input
merge window           8       the specification's window
segment output queue   8       the merge stage's burst at the end of a frame
output stage           2       a ready that acts in the cycle it is sampled
=====================  ======  ===============================================
