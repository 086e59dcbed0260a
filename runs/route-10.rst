route-10: double spacing on the chain table's loop nets and gated clock subtrees, M2 to M7
=========================================================================================

The chain table loses up to 150 ps of setup between global route and
extraction. Its loop nets have the estimated length but 20 to 36% more
capacitance, and its gated registers arrive 44.5 ps later than the free
ones against 10.6 ps at the tree stage (margin-01, route-07). Both come
from wires that run side by side across the table. This trial gave the
table's wires room with a double-spacing rule.

Change
------

At the end of the global-route stage, after every repair, a rule of
minimum width and twice the minimum spacing on M2 to M7 was set on:

- the loop nets, every signal net of 20 um or more of global route on the
  worst path to a chain-table register (882 nets);
- every net from a chain-table clock gate down to its registers, and the
  six clock root and trunk nets of route-09 (966 nets).

The whole block was then routed globally again from scratch, with the
stage's layer adjustments. The rule is set only after repair because the
incremental routes inside repair stopped with GRT-0183 on spaced clock nets
(route-02).

Result
------

The build ran from the placement and clock tree of repeat-01 (commit
dc4c744 with this stage), at seven threads. Up to the repair it gave the
figures of repeat-01::

  global route, repaired: setup WNS 49.0 ps, TNS 0.0 ps at slow, hold WNS 16.6 ps at slow, 7.9 ps at fast
  double spacing on 882 loop nets and 966 clock nets

The second global route did not clear its overflow. After 50 extra
iterations the router took the rule off 116 nets (GRT-0273, disabled to
reduce congestion), among them loop nets and a gated clock net
(``u_chain_table.g_entry[12].u_entry.last_clock``), and began its extra
iterations again. It was stopped 28 minutes into that global route, in
the 30th iteration of the second round, against 6 minutes for the first.

The block's usage is low on every layer (M2 38.8%, M3 32.3%, the rest
under 32%), so the overflow sits where the rule meets the table's pin
rows on M2 and M3, where a doubled spacing takes a second track next to
dense pins, and on the leaf nets that reach every register.

Not run: detailed routing and extraction of this database, so the loss,
the arrival gap and the loop capacitance were not measured. route-11
keeps the rule off M2 and M3 and off the leaf clock nets.
