route-11: double spacing on M4 to M7 only, without the leaf clock nets
=====================================================================

route-10's second global route did not clear its overflow with the
double-spacing rule on M2 to M7. This trial kept the rule's minimum
spacing on M2 and M3, where the table's pins sit, and doubled it on M4 to
M7 only, where the long broadcast wires run. On the clock side it left out
the nets that reach registers, and kept the rule on the clock gates'
output nets, the subtree nets above the leaves and the six root and trunk
nets.

Change
------

The spacing step of route-10, on the global-route database of repeat-01
(build B, commit dc4c744, repaired with the chain-table derate of 1.18),
read back with its saved routes and then routed again from scratch at
four threads::

  global route, repaired (read back): setup WNS 49.0 ps, TNS 0.0 ps at slow, hold WNS 16.6 ps at slow, 7.9 ps at fast
  double spacing on 882 loop nets and 414 clock nets

Result
------

The global route again did not converge. It was in its 45th extra
iteration after 13 minutes, with no rule yet disabled, where the stage's
first global route needs five or six extra iterations. It was stopped
there, so that the machine's one detailed route could go to a block that
would finish.

==========================  ===========  ==============  ===============
trial                       spaced nets  extra rounds    result
==========================  ===========  ==============  ===============
route-10, M2 to M7          1,848        50, then 30+    stopped, 116 rules disabled
route-11, M4 to M7          1,296        45+             stopped
==========================  ===========  ==============  ===============

Both trials show that the table has no spare routing room for a spacing
rule on this floorplan at the stage's layer adjustments. Giving the table
more area (padding or a lower placement density there) would make that
room, at the cost of a new placement, and was not run. The flow routes
every net with the default rule, and the chain table's coupling is taken
into the estimate instead (fit-01).

Not run: detailed routing and extraction of either database.
