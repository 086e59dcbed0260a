route-13: the global-route stage with the fitted clock derates, routed
=====================================================================

This run confirms fit-01 on a block other than the one that it was fitted
on. The global-route stage of commit 9f9c016 (1.18 data derate and the
fitted gated-clock derates during setup repair) ran on repeat-01's
placement and clock tree at eight threads (build D), and its database was
routed and extracted by the routing stage at twelve threads. Placement and
clock tree are byte for byte those of route-12, so the two blocks differ
only from the global-route stage's repair on.

Global route
------------

::

  global route: setup WNS -29.5 ps, TNS -501.1 ps at slow, hold WNS 11.4 ps at slow, 0.0 ps at fast
  class derates: gated clock 960 cells 1.237, 960 nets 1.661
  global route, repaired: setup WNS 73.7 ps, TNS 0.0 ps at slow, hold WNS 16.6 ps at slow, 7.9 ps at fast
  Design area 20782 um^2 58% utilization.

Its setup repair took about 60 minutes, against about 30 for route-12's
stage on a less loaded machine.

Route
-----

The router went from 19,647 violations to 0 in 49 minutes (peak 26.5 GB)::

  routed, extracted: setup WNS -46.2 ps, TNS -1188.4 ps at slow, hold WNS -43.9 ps at slow, -29.8 ps at fast
  router violations 0
  antenna nets 0
  signal shapes in reserved M7 bands 0, on M8 and M9 0

Stage margins
-------------

``scripts/stage_margins.tcl`` of 9f9c016, eight threads::

  routed and extracted before the ECO: 23724 endpoints, 124 failing setup, worst slack -46.2 ps
  groute margin 10 ps: loss median -0.8, 99% 108.2, 99.9% 130.6, worst 144.3 ps; 0 endpoints meet the margin here and fail after extraction
  chain-table clock: gated registers arrive 14.3 ps after the free ones at the clock tree, 14.0 at global route, 47.3 after extraction (+33.0 against the clock tree)
  chain-table path nets of 5 fF or more: 706, extracted wire capacitance 10112.4 fF against 8359.5 fF estimated (+21.0%)
  stage_margins: PASS

=================================  ==========  ==========  ===========
before the ECO                     route-12    route-13    change
=================================  ==========  ==========  ===========
setup WNS at SS (ps)               -78.2       -46.2       +32.0
setup TNS at SS (ps)               -6,017.5    -1,188.4    +4,829
endpoints failing setup            411         124         -287
hold WNS at FF (ps)                -29.3       -29.8       -0.5
design area (um2, global route)    20,783      20,782      -1
meet, then fail                    9           0           -9
=================================  ==========  ==========  ===========

The derates did not narrow the loss itself: the gap and the loop
capacitance are as on route-12. They make the stage repair the chain
table's gated launches against it, for no measurable area.

Not run: the ECO, final stage, views and sign-off of this block, so its
cells, SLVT share, power and ECO edits against signoff-07 are not known.
The target is met on this block; a clean ``make signoff`` of the flow has
not been run.
