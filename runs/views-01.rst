views-01: readback of signoff-03's hand-off views
=================================================

``scripts/check_views.tcl`` was run on the views that ``make signoff``
wrote in run signoff-03 (commit 385ba8c), with ``CHECK_FLOW_DIR`` set to
that run's ``build/flow`` and two threads per session. For each corner one
session reads the kit's technology and cell LEFs, the abstract and that
corner's Liberty model and links a wrapper around one instance of the
model. Another session times the block itself from ``6_final.odb`` and
``6_final.spef`` with the functional constraints of the run. The block is
timed as ``write_timing_model`` saw it: without the driving cell and
without derates, with the port delays taken out of every path, and at the
constraints' 4 fF load on both sides.

Ports, abstract and bands pass. The 122 signal ports are in the block, the
LEF and all three Liberty models with the same direction, and VDD and VSS
are supply pins of both views. The text of the LEF holds 108,877
rectangles, and the LEF reader took all of them. The 79 bands computed from
``m7_bands.tcl`` and the die are exactly the floorplan's M7 blockages in
the database, and none of the abstract's 3,961 M7 shapes lies in one. The
supply pins are on M8 and M9 only. Setup and hold arcs agree with the block
to 0.01 ps at every corner. The clock-to-output arcs and the input pin
capacitances do not::

  FAIL slow     clock_to_output      172 arcs, largest difference  +13.13 ps at scan_out[2] rise (model 602.93, block 589.80), over 2.0 ps
  FAIL slow     capacitance          122 pins, largest difference   +4.00 fF at m_axis_seg_tready (model 4.73, block 0.73), over 0.1 fF
  FAIL typical  clock_to_output      172 arcs, largest difference   +8.35 ps at scan_out[2] rise (model 436.62, block 428.28), over 2.0 ps
  FAIL fast     clock_to_output      172 arcs, largest difference   +5.81 ps at scan_out[2] rise (model 342.67, block 336.85), over 2.0 ps
  check_views: FAIL (6)

Cause
-----

``flow/views.tcl`` reads the SPEF before the constraints. The constraints
start the first delay calculation themselves, when they measure the mean
clock arrival, and at that point the 4 fF ``set_load`` of every port is in
place. ``write_timing_model`` then sets the loads aside, but the port nets
keep the load in their delays. Every output arrival of the model therefore
already holds 4 fF when its table adds the load of the top level, and the
pin capacitance of every input holds it as well. Models written again in a
scratch session from the same database confirm this. With ``set_load``
left out of the model constraints, or with the SPEF read once more after
them, the slow model's tables come out alike, and the clock-to-output error
drops from +13.1 ps to -0.25 ps.

The fix is to leave ``set_load`` out of the model constraints in
``flow/views.tcl``, as is already done for ``set_driving_cell``. This record
does not change ``flow/views.tcl``. The fix is the next change to the views
stage.

Before and after
----------------

Largest difference of model against block, signoff-03's views as written
and the trial models written from signoff-03's database without
``set_load`` (scratch, not in the flow):

===========  =========================  ===============  =============
corner       kind                       signoff-03       trial
===========  =========================  ===============  =============
SS           setup, 66 arcs             0.00 ps          0.00 ps
SS           hold, 62 arcs              0.00 ps          0.00 ps
SS           clock to output, 172 arcs  +13.13 ps        -0.25 ps
SS           input pin capacitance      +4.00 fF         0.00 fF
TT           clock to output            +8.35 ps         -0.24 ps
TT           input pin capacitance      +4.00 fF         0.00 fF
FF           clock to output            +5.81 ps         -0.25 ps
FF           input pin capacitance      +4.00 fF         0.00 fF
result                                  FAIL (6)         PASS
===========  =========================  ===============  =============

The arcs are held to 2 ps. The model evaluates a port driver's load from
lumped tables, while the block's timing sees the extracted wire of the port
net. The port nets are short, so the two differ by at most 0.25 ps, while
a wrong corner, a derate, a driving cell or a load counted twice moves an
arc by 5 ps or more. Pin capacitances are held to 0.1 fF.

Not checked
-----------

The model gives each output one table, written from the longest path, and a
top level reads it for hold as well. The block's shortest clock-to-output
path is shown against it but not judged. On signoff-03 it is up to 304.7 ps
shorter at SS (``s_axis_pix_tready``, 525.2 ps against 829.9 ps), so a hold
check through the model at the outputs is optimistic. Hold at those ports
rests on the block's own port budgets, which sign-off checks. The
clock-tree path arcs (insertion delay), the output transition tables, the
shift-mode constraints, and the copies of the GDS, netlist and SPEF were
not read back. The abstract was not compared with the GDS. The check was
not run on a build of the current flow.
