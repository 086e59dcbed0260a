signoff-05: refitted RC table and 1.18 chain-table derate; the ECO's reroute did not finish
=========================================================================================

``make groute`` with ten threads in a fresh clone of commit 6f15f41, which
adds to signoff-04's flow the RC table fitted on signoff-04's routed block
and a chain-table derate of 1.18 at global route (margin-01). The clone was
updated to cef5b8a before the detailed route and later to the ECO commits
named below. Only ``flow/eco.tcl`` and ``flow/views.tcl`` changed in those
updates, so every stage up to routing is that of the current flow. The ECO
ran three times on the routed block; none gave a clean reroute within the
session, and the final, views and sign-off stages did not run.

Up to routing
-------------

::

  cells 50449, named under u_chain_table 5948, SLVT 6177          (placement)
  setup WNS 20.2 ps, TNS 0.0 ps at slow; hold WNS 14.3 ps at slow, 2.3 ps at fast   (clock tree)
  global route: setup WNS -29.4 ps, TNS -859.3 ps at slow, hold WNS 10.0 ps at slow, -3.2 ps at fast
  chain-table margin: late data derate 1.180 on 11736 cells
  global route, repaired: setup WNS 65.9 ps, TNS 0.0 ps at slow, hold WNS 21.1 ps at slow, 7.5 ps at fast
  Design area 20815 um^2 58% utilization.
  routed, extracted: setup WNS -57.0 ps, TNS -4988.3 ps at slow, hold WNS -20.8 ps at slow, -14.9 ps at fast
  router violations 0

The derate left 9 ps more at global route than signoff-04 and nothing more
after extraction (-57.0 against -48.2 ps), so it covers the loss in the
stage margin rather than narrowing it.

Stage margins and RC table
--------------------------

``scripts/stage_margins.tcl`` (four sessions of one thread) on this block::

  stage_margins: build/flow, routed and extracted before the ECO: 23724 endpoints, 346 failing setup, worst slack -57.0 ps
  place  margin 20 ps: loss median 19.8, 99% 173.9, 99.9% 221.7, worst 4037.8 ps; 346 endpoints meet the margin here and fail after extraction
  cts    margin 20 ps: loss median  1.3, 99% 101.7, 99.9% 128.7, worst  171.0 ps; 344 endpoints meet the margin here and fail after extraction
  groute margin 10 ps: loss median -0.7, 99% 112.7, 99.9% 132.4, worst  152.0 ps; 8 endpoints meet the margin here and fail after extraction
  stage_margins: FAIL

The eight are chain-table registers that meet the margin with 0.4 to
19.3 ps to spare at global route and fail by 2.6 to 23.0 ps. With 1.155 on
route-08 the count was 75, so the derate took most of it, and the rest is
the same cause (margin-01). ``scripts/rc_correlation.tcl`` on the routed
block (one thread), against the table fitted on signoff-04::

  M2        16.4     29.77    29.77    -0.0    0.1586   0.1652    -4.0
  M3        25.0     31.31    31.31    +0.0    0.1354   0.1362    -0.6
  M4        25.6     18.04    18.04    +0.0    0.1802   0.1767    +2.0
  M5         9.1     19.00    19.00    -0.0    0.1461   0.1471    -0.7
  M6        17.0     11.87    11.87    -0.0    0.1706   0.1707    -0.0
  M7         6.9     12.50    12.50    +0.0    0.1475   0.1463    +0.8
  signal    89.7     22.57    22.60    -0.1    0.1581   0.1586    -0.3
  clock     10.3     16.10    16.09    +0.1    0.1615   0.1613    +0.1
  rc_correlation: PASS, every judged layer within 10.0%

The check that ``make signoff`` makes on the final block did not run.

ECO
---

All three attempts reached setup +0.9 ps at SS by the threshold swap (761
cells to SLVT in the first round, nine rounds, SLVT 7,341 of 56,766 cells),
and the block had 297 slew pins and hold -20.8 ps after it.

1. Commit cef5b8a, sizing and hold in one pass, with the global-route
   stage's layer adjustments in the incremental route. 181 drivers were
   sized (196 over 225 ps to 20), three slew buffers added, 213 hold buffers
   inserted, and the wires of 533 nets removed. The router stopped once with
   DRT-1231, then went from 24,826 to 3,017 violations and stayed there to
   its 30th pass, so the pass kept its swapped database.
2. Commit d657ebb, the same without the adjustments and without removing
   wires (751 nets on changed cells). The router went from 23,552 to 3,305
   violations and stayed there. The run was stopped in its fifth pass.
3. Commit 57df143, pass 1 with hold alone (175 hold buffers, 345 nets on
   changed cells). The router went from 20,143 to 3,673 and then 152
   violations, and stayed at 152 to its 30th pass, so pass 1 kept its
   swapped database. Pass 2 (sizing and hold again) was still running when
   this record was written, and its outcome is not part of it.

The router's report of the second attempt (3,305 markers) holds 1,500
shorts, 1,315 end-of-line keep-outs and 147 spacing markers, 1,169 of them
on M4 and 400 to 520 on each of M2, M3, M5 and M6; where they lie was not
mapped. With 88 to 95
hold buffers (signoff-03, signoff-04) the same reroute finished clean, so
the count of edits in the congested region is the likely cause; it was not
proven.

========================  ==========  ==========  ==========
signoff-05                setup (ps)  hold (ps)   slew pins
========================  ==========  ==========  ==========
global route, repaired    +65.9       +7.5        not counted
routed, before the ECO    -57.0       -20.8       302
ECO, after the swap       +0.9        -20.8       297
ECO, rerouted             no clean reroute (3,017, 3,305, 152 left)
========================  ==========  ==========  ==========
