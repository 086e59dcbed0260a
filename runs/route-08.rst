route-08: slew margin at global route (judged at global route only)
===================================================================

After extraction about 1,150 pins exceed the constraints' 250 ps slew limit
(route-06: 1,159; route-07: 1,139). They sit on long nets driven by small
cells. The worst, ``_19831_`` on route-06, is a BUFx2 at (145, 37) um
driving ten loads as far as (58, 25) um through 36.4 fF of extracted wire;
its loads see 367.7 ps. The global route's estimate gives such nets less
capacitance, and the repair there fixes slew only to the limit itself.

Trial: the global-route stage of route-07 (same tree database, four
threads) with ``repair_design -slew_margin 20``, so that the repair fixes
slews to 200 ps on the global route's estimate::

                                        route-07          slew margin 20
  slew violations found at 200/250 ps   87                376
  buffers inserted, nets                184 in 88 nets    723 in 341 nets
  cells resized                         0                 66
  area added by repair_design           +0.2%             +0.6%
  setup WNS before setup repair         -131.9 ps         -132.0 ps (margin derate on)
  global route, repaired                +51.6 / +7.9 ps   +56.7 / +4.5 ps   (setup at SS / hold at FF)

The margin costs nothing in setup at global route. The trial was then
routed and extracted (ten threads, after signoff-03 had finished)::

  routed, extracted: setup WNS -53.4 ps, TNS -3607.0 ps at slow, hold WNS -26.9 ps at slow, -14.1 ps at fast
  router violations 0, antenna nets 0, signal shapes in reserved M7 bands 0, on M8 and M9 0
  slew violations 214, capacitance violations 0          (route-07 on the same tree: 1,139 and 0)

So the margin cuts the extracted slew violations by a factor of five and
leaves 23 ps more setup slack before the ECO. The ECO, final and sign-off
stages were not run on it, and the change is not in the flow of signoff-03
(commit 385ba8c); it is the next change to the flow.
