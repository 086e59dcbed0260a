route-09: the double-spacing rule kept on the clock root and trunk nets
=======================================================================

The tree builder gives 566 nets a non-default rule of double spacing: the
root and trunk nets of the two main trees and of the ring clock's trees,
and the root net of every gated subtree. With all of them kept, the
incremental global route during ``repair_design`` stopped on a chain-table
subtree root with GRT-0183, heap underflow (route-02), so the global-route
stage has since taken the rule off every net.

This trial keeps the rule on the six root and trunk nets alone (``clk_root``,
``clk_root_regs``, ``clknet_0_clk_root``, ``clknet_0_clk_root_regs``,
``clknet_0_ring_clk``, ``clknet_0_ring_clk_regs``) and takes it off the
other 560. It ran ``flow/groute.tcl`` with that one change, in a scratch
folder on signoff-05's clock-tree database (the same as signoff-06's), with
five threads while signoff-06 used ten.

Result at global route
----------------------

The global route and its repairs finished, with no GRT-0183 and no
GRT-0273 (a rule disabled for congestion)::

  NDR kept on 6 root and trunk nets
  global route: setup WNS -31.7 ps, TNS -676.7 ps at slow, hold WNS 7.2 ps at slow, -3.3 ps at fast
  global route, repaired: setup WNS 72.1 ps, TNS 0.0 ps at slow, hold WNS 13.8 ps at slow, 4.2 ps at fast
  [INFO GRT-0018] Total wirelength: 614807 um
  [INFO GRT-0303] Global routing runtime = 00:03:37

=============================  ===========  ===========
figure                         rule off     rule on 6
=============================  ===========  ===========
setup WNS before repair (ps)   -29.4        -31.7
setup TNS before repair (ps)   -859.3       -676.7
setup WNS repaired (ps)        +65.9        +72.1
hold WNS repaired, FF (ps)     +7.5         +4.2
wire length (um)               614,223      614,807
M2 to M7 overflow              0            0
=============================  ===========  ===========

The first column is signoff-05's global-route stage on the same database
(ten threads). The rule costs 584 um of wire and no overflow.

Not run
-------

The detailed route of this database was not run: the machine holds one
detailed route at a time, and the two clean runs of the day (signoff-06,
and the release run after it) had the router's turns. Whether the router
keeps the double spacing on these nets without violations is therefore
open, and the flow keeps the rule off every net.
