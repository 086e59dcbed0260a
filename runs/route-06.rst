route-06: clean rebuild of ccaeb3c, stopped in the ECO by the kernel
=====================================================================

``make signoff NUM_CORES=10`` in a fresh clone of commit ccaeb3c with an
empty build folder, on a new machine of the same kind (OpenROAD 26Q2,
Yosys 0.69). Synthesis took 2 minutes, placement 2, the clock tree 7, the
global route 16 and the detailed route 28 (24.5 minutes of routing on 10
threads, peak 25.3 GB). Every figure up to the extracted block equals
signoff-02's within 1.4 ps, so the flow repeats on the new machine::

  placement: worst slack max 19.01, cells 50451, utilization 54.80%
  setup WNS 20.5 ps, TNS 0.0 ps at slow; hold WNS 11.7 ps at slow, 3.5 ps at fast   (clock tree)
  global route: setup WNS -30.0 ps, TNS -2065.4 ps at slow, hold WNS 5.4 ps at slow, -6.1 ps at fast
  global route, repaired: setup WNS 11.6 ps, TNS 0.0 ps at slow, hold WNS 21.3 ps at slow, 8.0 ps at fast
  routed, extracted: setup WNS -99.0 ps, TNS -45205.9 ps at slow, hold WNS -7.9 ps at slow, -19.4 ps at fast
  router violations 0, antenna nets 0, signal shapes in reserved M7 bands 0, on M8 and M9 0

The ECO stage's detailed route was then killed by the kernel for want of
memory::

  Completing 40% with 3627 violations.
  elapsed time = 00:02:30, memory = 25462.21 (MB).
  make: *** [Makefile:109: build/flow/6_eco.odb] Killed

A trial ECO (eco-02) was routing in a scratch folder at the same time with
about 24 GB of its own; two detailed routes of this block do not fit in the
machine's 48 GB. The run is not a clean ``make signoff``: no final
database, GDS or sign-off report came from it. Its routed database and SPEF
were the input of the threshold-voltage swap trial in eco-02.

What follows: detailed routes are run one at a time; the clean rebuild is
repeated on the flow of eco-02 (signoff-03).
