route-12: the routed block of repeat-01, before the ECO
======================================================

The global-route database of repeat-01 (build B, commit dc4c744, chain-
table derate 1.18, no spacing rule) was routed in detail with the routing
stage of that commit, at ten threads. A global-route stage of the same
commit ran beside it at seven threads for most of the route (build C of
repeat-01). This block is the reference for the stage-margin attempts of
route-10, route-11 and fit-01, and the block that fit-01 is fitted on.

Route
-----

The router went from 19,735 violations in its first pass to 0 in its
eighth, in 59 minutes (peak 25.7 GB)::

  routed, extracted: setup WNS -78.2 ps, TNS -6017.5 ps at slow, hold WNS -44.2 ps at slow, -29.3 ps at fast
  router violations 0
  antenna nets 0
  signal shapes in reserved M7 bands 0, on M8 and M9 0

The block is 21 ps worse in setup and 23 ps worse in hold at SS than
signoff-06's at the same point. Its placement differs from signoff-06's
in the orientation of about 2,600 cells (repeat-01's mirroring), so the
two blocks are not routed from the same cell pins. Its ECO was not run.

Stage margins
-------------

``scripts/stage_margins.tcl`` (with the arrival-gap and capacitance
reports of commit 3f3fc9b and the 1.18 data derate of dc4c744), eight
threads::

  routed and extracted before the ECO: 23724 endpoints, 411 failing setup, worst slack -78.2 ps
  place  margin 20 ps: loss median 19.3, 99% 157.6, 99.9% 216.7, worst 4054.5 ps; 411 endpoints meet the margin here and fail after extraction
  cts    margin 20 ps: loss median  1.0, 99% 104.5, 99.9% 121.0, worst  185.8 ps; 409 endpoints meet the margin here and fail after extraction
  groute margin 10 ps: loss median -0.9, 99% 112.9, 99.9% 128.8, worst  145.9 ps; 9 endpoints meet the margin here and fail after extraction
  chain-table clock: gated registers arrive 14.3 ps after the free ones at the clock tree, 14.0 at global route, 46.3 after extraction (+32.1 against the clock tree)
  chain-table path nets of 5 fF or more: 701, extracted wire capacitance 10080.8 fF against 8342.6 fF estimated (+20.8%); per net median 1.196, 90% 1.394, worst 1.594

The 9 endpoints are chain-table registers (``cur``, ``prev_q`` and
``compare_copy`` bits) with 114 to 131 ps of slack at global route, 10.7 to
24.0 ps in the derated view, and -0.3 to -5.7 ps after extraction.

The global route's estimate of the gated subtrees is no better than the
tree stage's (14.0 against 14.3 ps of gap), so the 32 ps that the gated
registers gain after extraction are outside every estimate the flow
repairs against. The 1.18 data derate cannot hold them, because it acts on
data paths only.
