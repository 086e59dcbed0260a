eco-07: a second detailed route in one session
==============================================

Until 930f1af an ECO pass routed its changed nets in place, among the kept
wires of the rest, and fell back to its swapped database when that route
stopped or left violations. The fallback keeps none of the pass's new
cells, so a block whose routes in place all fail reaches the final stage
with the routed block's slew and hold misses. The obvious retry, removing
every signal wire and routing the whole block again in the same session,
was tried here on a small block before it was built into the flow.

Set-up
------

The flow's example design ``gcd`` on the asap7 platform of the installed
OpenROAD-flow-scripts, run by its own Makefile to its routed block
(``make ... DESIGN_CONFIG=designs/asap7/gcd/config.mk NUM_CORES=2 route``,
in a scratch work folder), 431 signal nets. Each session below read
``5_route.odb`` (or the database named), set two threads, and used
``detailed_route -verbose 1`` with no other option than the pass limit.
OpenROAD 26Q2. The scripts were scratch files and are given in full:
``strip`` is::

  proc strip {} {
      set n 0
      foreach net [[ord::get_db_block] getNets] {
          if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
          if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr n }
      }
      return $n
  }

and each session started with ``read_db``, ``global_route -start_incremental``
and ``global_route -end_incremental``, as an ECO pass does.

=====  ==================================================  ================================  ==========
run    session                                             violations after each pass        result
=====  ==================================================  ================================  ==========
A      strip; route with ``-droute_end_iter 1``;           first route: 63 9                 9 left
       strip; route with ``-droute_end_iter 30``           second route: 72 18 17 9, then    9 left
                                                           9 in each pass to the 30th
B      strip; route with 30; strip; route with 30          first route: 63 9 8 0             clean
                                                           second route: 63 9 8 0            clean
C      strip; route with 30                                63 9 8 0                          clean
D      A's first session up to its second strip, then      --                                --
       ``write_db``
E      new session: ``read_db`` of D's database; route     63 9 8 0                          clean
       with 30
=====  ==================================================  ================================  ==========

Every net had its guides before and after the first route (431 of 431),
and every route reported every net routed.

Reading
-------

A second detailed route in the session of a route that ended with
violations does not start afresh, although every signal wire was removed
and the guides are intact: it starts from 72 violations in place of 63 and
stays at the first route's 9 for 30 passes. The same database, written
after the removal and routed in a new session (E), routes clean in the four
passes of a first route (C). After a route that ended clean, a second one in
the same session repeats the first pass for pass (B). What the router keeps
between the two calls was not traced.

So a failed route cannot be retried in its own session. signoff-05's first
attempt matches: its route in place stopped with DRT-1231, the route that
followed in the same session went from 24,826 to 3,017 violations and
stayed there to its 30th pass.

Change
------

From 2c54d5a every ECO pass that routes removes every signal wire after its
edits and routes the whole block again from the guides, in one route per
session, as every pass did from 8567dcd to 8ba7b0b (release 1.1), whose
routes of the whole block converged in 7 to 9 passes in signoff-06 to
signoff-09. A pass whose route still fails keeps its swapped database as
before, and the report gives the reason. The ECO also times hold at TT,
beside SS and FF, since sign-off judges all three.

Not run
-------

The ECO of 930f1af was not run on that commit's routed block here, and its
logs were not read. signoff-10 shows what it most likely did: pass 1's
swapped database on that block gives the failing build's sign-off figures
to the last digit (360 slew pins, setup -6.2 ps, hold -0.3 ps at SS and
-5.7 ps at TT), which is what a pass keeps when its route fails.
