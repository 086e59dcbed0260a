place-03: flat synthesis, no fence
==================================

The RTL of place-01 synthesized flat and placed without a region gave a
worst slack of +7 ps at SS with no negative endpoint. Timing-driven global
placement was also tried on this netlist and gave +22.4 ps against +22.3 ps
without it after repair, at nearly four times the run time, so it stays off.

The placement also showed 122 ns slews on the scan-enable pins of the scan
flops: the functional SDC holds ``scan_en`` at 0 by case analysis, which hid
the 11,000-pin net from ``repair_design``. The placement stage now releases
that case analysis for ``repair_design`` alone and restores it for timing
repair.
