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
global route's. With those parasitics ``repair_design`` found slew
violations that the placement estimate had not shown, and the setup repair
that followed then took the block back to positive slack with few changes::

  [INFO RSZ-0034] Found 389 slew violations.
  [INFO RSZ-0038] Inserted 729 buffers in 389 nets.
         0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -146.658 |    -4251.6 |   -73180.8 |   2017 | ...
      final |       4 |     270 |       30 |      1 |    19 |    +0.0% |   10.232 |    -1000.5 |        0.0 |      0 | ...

The setup repair runs with a 10 ps margin, so +10.2 ps is the margin met.
Hold repair on global-route parasitics started at -70.4 ps, again on scan
inputs, and had not ended when this record was written.

Most of the step therefore came from long nets whose slew the placement
estimate underrated. Three quarters of the wire is on M2 to M4, where the
table's resistance per micron is 1.7 to 3.9 times that of M6, while placement
estimates every wire with one averaged value. The per-layer R and C of the
flow's table are still the platform's. They are to be compared with OpenRCX
on the routed block before the stage margins are set, and detailed routing
of the full block has not been started.

=============================  ==============
point                          setup WNS (ps)
=============================  ==============
clock tree, estimated wires    +25.6
global route, no repair        -219.0
after repair_design            -146.7
after repair_timing            +10.2
=============================  ==============
