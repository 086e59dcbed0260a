eco-03: slew sizing inside the incremental route, two passes (trial on route-08)
================================================================================

eco-02 sized the drivers of slew-violating nets before the incremental
global route began and left the detailed router with 4,062 violations. The
ECO now sizes them after ``global_route -start_incremental``, so that the
router is told of the new outlines. Each driver of a net with a pin over
225 ps (10% inside the limit) or over its capacitance limit takes the next
larger cell of the same function and threshold voltage, for up to four
rounds. A driver that is already the largest of its kind and still over
250 ps gets a BUFx4f beside it, and a net whose far loads alone are over
the limit gets one halfway to them. Hold buffers follow, then placement of
the changed cells with every other cell locked, and the reroute.

Pass 1 on route-08's routed block
---------------------------------

The ECO stage as first written (one pass, sizing without the buffers) ran
on the scratch copy of route-08 with five threads::

  before: setup WNS -53.4 ps at slow, hold WNS -26.9 ps, 214 slew and 0 capacitance violations
  vt swap pass 5: 5 endpoints failing setup, 2 cells to SLVT, ... SLVT 7077 of 56872 cells; setup WNS 2.1 ps
  slew sizing round 1: 160 drivers over 225 ps or their capacitance limit, 136 sized up
  slew sizing round 4: 27 drivers over 225 ps or their capacitance limit, 3 sized up
  after sizing 136 drivers: setup WNS 2.0 ps at slow, hold WNS -26.9 ps, 6 slew and 0 capacitance violations
  [INFO RSZ-0032] Inserted 18 hold buffers.
  [INFO DRT-0199]   Number of violations = 6639.   (first pass; 0 after the last)
  cells swapped to SLVT 586, sized up for slew or capacitance 136, added for hold 84, moved or resized 136
  after: setup WNS -11.9 ps at slow, hold WNS 3.1 ps, 8 slew and 0 capacitance violations

The reroute finished clean. Setup lost 14 ps, on two endpoints behind
``_75351_`` (a BUFx4 whose far loads saw 269 ps after the reroute), and 8
pins stayed over the slew limit, on three drivers: two of them (OAI21x1 and
AOI22x1) have no larger size, and the third's far loads are limited by the
wire, not the driver.

Pass 2
------

Since the swap is exact on extracted parasitics, a second pass on pass 1's
extraction was added (``ECO_PASS=2``). It was run on the same block up to
the detailed route, because signoff-04's detailed route was using the
machine's memory::

  ECO pass 2 on 6_eco1
  vt swap pass 6: 1 endpoints failing setup, 3 cells to SLVT, ... setup WNS 0.7 ps
  slew sizing round 1: 38 drivers over 225 ps or their capacitance limit, 13 sized up
  slew buffers: 2, of them 2 beside a driver that has no larger size
  after sizing 15 drivers: setup WNS 5.6 ps at slow, hold WNS 3.1 ps, 4 slew and 0 capacitance violations

The four pins left are the two buffered drivers' outputs and the buffers'
inputs. Until the reroute, the driver's new net keeps the old net's
extracted wire (22.7 fF), and the buffer's net has none; on the placement
estimate the count is 0. Pass 2's detailed route was not run on this
block. The first whole run with both passes is signoff-04.

========================  ==========  ==========  ==============
route-08 block            setup (ps)  hold (ps)   slew pins
========================  ==========  ==========  ==============
routed, before the ECO    -53.4       -26.9       214
pass 1, after the swap    +2.1        -26.9       214
pass 1, rerouted          -11.9       +3.1        8
pass 2, before reroute    +5.6        +3.1        4 (see above)
========================  ==========  ==========  ==============
