place-01: hierarchical synthesis
================================

The first placement of the whole block kept ``lsd_chain_table`` as a module
of its own in synthesis, so that its cells could be found and fenced by
name. The placement report read::

  cells 48244, in u_chain_table 24322, SLVT 7727
  worst slack max -48.31
  tns max -94.16

The worst paths were the chain-table loop. Across the module boundary the
broadcast register's fanout could not be restructured together with the
compare logic, and the find-first and load-select logic could not be merged
with the entries' next-state logic.

The same RTL synthesized flat placed at +7 ps with no negative endpoint
(:doc:`place-03-flat`), so synthesis is flat from then on. Flip-flops, clock
gates and macros keep their RTL paths through flattening, which is all that
the flow needs to find them.

======================  =========  =========
figure                  module     flat
======================  =========  =========
WNS at placement (ps)   -48.3      +7
TNS at placement (ps)   -94.2      0
======================  =========  =========
