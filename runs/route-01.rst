route-01: global route of cts-01
================================

``flow/route.tcl`` routes globally on M2 to M7 with the reserved M7 bands as
obstructions, then times the block with global-route parasitics before any
repair::

  [INFO GRT-0096] Final congestion report:
  global route: setup WNS -219.0 ps, TNS -175200.1 ps at slow, hold WNS -37.0 ps at slow, -55.1 ps at fast

The global route has no overflow, and most wire lies on the lower layers::

  M2              588985        242215           41.12%             0 /  0 /  0
  M3              875356        280568           32.05%             0 /  0 /  0
  M4              677430        230439           34.02%             0 /  0 /  0
  M5              782275        101811           13.01%             0 /  0 /  0
  M6              679332        103877           15.29%             0 /  0 /  0
  M7              502852         17349            3.45%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 689213 um

Setup fell from +25.6 ps with placement-estimated wires to -219 ps with the
global route's. The repair that follows started from -146.7 ps on 2,017
endpoints, the worst again in the chain table's entries, and had not ended
when this record was written. A separate routed trial of the same placement
showed the same step (+27.3 ps estimated at placement, -282.6 ps at global
route).

The step is far larger than the move from placement to global route should
cost, so either the placement estimate or the global-route estimate is off.
Three quarters of the wire is on M2 to M4, where the table's resistance per
micron is 1.7 to 3.9 times that of M6, while placement estimates every wire
with one averaged value. The capacitances per micron of the layers differ by
less than 30%, so the resistance alone may not explain the whole step. This
was not analysed further.
The per-layer R and C of the flow's RC table are still the platform's. They
are being compared with OpenRCX on a routed trial (scripts/rc_correlation.tcl,
not yet run to completion). Until that comparison shows which estimate is
right, neither the table nor a stage margin can be set, and detailed routing
of the full block is not started.
