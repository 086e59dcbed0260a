fit-01: the gated clock's loss taken into the global route's estimate
====================================================================

On route-12 the chain table's gated registers arrive 14.0 ps after the free
ones at global route and 46.3 ps after extraction. The global route's
estimate of the gated subtrees is no better than the tree stage's, and the
chain-table data derate of 1.18 acts on data paths only, so the gated
launch clock's gain is outside every view that the stage repairs against.
This attempt puts that gain into the estimate where it arises, as late
clock derates on the gated subtrees, fitted by a committed script to a
named routed block.

Fit
---

``make fit-margins FIT_DIR=<build B>/flow FIT_RUN=route-12`` times the
global-route database (with its saved routes) and the routed database (with
its SPEF) at SS, in a session each, and compares the delay of every member
of four classes. Each class's derate is 1.05 times the 90th percentile of
its ratio, extracted over estimated::

  loop_cell    815 members, delay ratio median 1.043, 90% 1.171, worst 1.560; late derate 1.230
  loop_net     771 members, delay ratio median 1.410, 90% 1.888, worst 18.288; late derate 1.982
  clock_cell   960 members, delay ratio median 1.057, 90% 1.178, worst 1.335; late derate 1.237
  clock_net   4915 members, delay ratio median 1.185, 90% 1.582, worst 3.255; late derate 1.661

The loop classes are the gates that drive the table's loop nets and the
nets themselves. The clock classes are the table's clock gates and the
buffers and nets below them. ``flow/margins.tcl`` takes the two clock
derates. The loop classes are reported only, because the stage keeps its
1.18 data derate on every cell of the worst path to each chain-table
register, which covers them and the cells around them.

Judgement at global route, on the fitted block
----------------------------------------------

``scripts/stage_margins.tcl`` on route-12, with the global-route view
derated as the stage now repairs (1.18 on the data paths, the fitted clock
derates on the gated subtrees)::

  groute margin 10 ps: loss median -0.9, 99% 112.9, 99.9% 128.8, worst 145.9 ps; 0 endpoints meet the margin here and fail after extraction
  stage_margins: PASS

==========================================  ==================
global-route view of route-12               meet, then fail
==========================================  ==================
1.18 data derate (route-12 as built)        9
1.18 and the fitted clock derates           0
==========================================  ==================

On ``g_entry[47].cur`` the global-route slack with the clock derates alone
falls from 128.0 to 100.9 ps, most of it in the launching gate's subtree.

A first check of all four classes together, with the loop derates in place
of the 1.18 data derate, reported 37 endpoints. That session looked cells
up by pattern, and the database's escaped bus names (``g_entry\[47\]``)
matched nothing, so the clock derates and the derates on bracketed cells
were not applied. The lookup now goes by exact name and fails on a missing
object. The loop classes were not judged again.

Confirmation
------------

The count of 0 above is taken on the block that the derates were fitted
to, which was repaired without them. route-13 repairs with them and was
routed and judged: 0 endpoints meet the margin at global route and fail
after extraction, and setup before the ECO improves from -78.2 to -46.2 ps.
