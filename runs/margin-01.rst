margin-01: stage margins from each stage's own database
=======================================================

On signoff-03 ``scripts/stage_margins.tcl`` stopped with GRT-0263 (pin
``_50388_/Y`` not covered in net ``_19005_``). It read the global route's
saved segments onto the routed database, whose nets the routing stage had
changed since. The script now times each stage on its own database, in an
OpenROAD session of its own (placement on ``4_place.odb`` with ideal
clocks, clock tree on ``5_cts.odb``, global route on ``6_groute.odb`` with
its segments), and compares endpoints by name with the routed, extracted
block before the ECO (``6_route.odb`` with ``6_route.spef``). At global
route an endpoint meets the margin when its slack, with the stage's
chain-table derate on the cells of its worst path, is 10 ps or more.

Results
-------

Both blocks were timed at SS with the constraints' derates (four sessions
of one thread each)::

  signoff-03  routed before the ECO: 23724 endpoints, 353 failing setup, worst slack -77.3 ps
  place  margin 20 ps: loss median 25.7, 99% 191.3, 99.9% 235.2, worst 4023.2 ps; 348 endpoints meet the margin here and fail after extraction
  cts    margin 20 ps: loss median  1.7, 99% 110.1, 99.9% 132.6, worst  186.7 ps; 351 endpoints meet the margin here and fail after extraction
  groute margin 10 ps: loss median -0.6, 99%  98.5, 99.9% 109.4, worst  133.8 ps; 10 endpoints meet the margin here and fail after extraction

  route-08    routed before the ECO: 23724 endpoints, 246 failing setup, worst slack -53.4 ps
  place  margin 20 ps: loss median 23.2, 99% 188.0, 99.9% 230.1, worst 4019.8 ps; 241 endpoints meet the margin here and fail after extraction
  cts    margin 20 ps: loss median  1.4, 99%  93.2, 99.9% 113.5, worst  148.8 ps; 244 endpoints meet the margin here and fail after extraction
  groute margin 10 ps: loss median -0.7, 99% 102.2, 99.9% 115.5, worst 131.6 ps; 75 endpoints meet the margin here and fail after extraction

The route-08 set took its placement database from signoff-03, whose flow
is the same up to placement. The placement's worst loss of about 4 ns is
the scan input of a ``ring_clk`` register, which keeps more than 5 ns of
slack at both stages. The placement and tree figures are reported only,
since the target is set at global route.

Cause
-----

Every endpoint that met the global route's margin and failed after
extraction is a chain-table register. On ``compare_copy[23]`` of route-08
the slack fell from +105.8 to -25.3 ps. The capture clock gained 1.6 ps
and the gated launch clock 26.9 ps (the clock gate's output stage alone
8.3 ps). The rest is the data path, where the long loop nets have the same
length as estimated and more capacitance::

  net of    global route            routed and extracted
  _49773_   10.5 fF, 49.1 um        13.7 fF, 48.9 um (47.3 um on M6)
  _65486_   16.9 fF, 95.2 um        22.6 fF, 96.4 um
  _75465_   40.6 fF                 51.7 fF (slew at the load 119 to 151 ps)

The broadcast wires of the table run side by side, so they couple more
than the layer's average per micron, which the RC table holds within 1%
for the block as a whole.

Derate
------

The global-route session was timed again with the chain-table derate
raised, on route-08's block::

  late derate   endpoints meeting the margin and failing    chain-table endpoints under the margin
  1.155         75                                           771
  1.18          0                                            1453
  1.20          0                                            1860
  1.25          0                                            2494

The flow's global-route stage now repairs with 1.18 on the worst path to
every chain-table register (before, 1.155 on the paths within 150 ps of
failing). Those endpoints are then repaired to the margin rather than left
under it, so the count has to be taken again on a whole run of the new
flow. Not done here: a placement-density or routing-capacity change in the
chain table, which would narrow the loss instead of covering it.
