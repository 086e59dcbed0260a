views-04: the views of signoff-09 read back
===========================================

``make check-views`` on the build of signoff-09 (commit 8ba7b0b), 19:45 to
20:10, beside that run's record run. It ends ``check_views: PASS``. From
``build/flow/check_views.log``::

  ok   none of the abstract's 4221 M7 shapes in the 79 bands
  ok   slow     setup                 66 arcs, largest difference   +0.00 ps at rst_n fall (model -190.33, block -190.33)
  ok   slow     clock_to_output      172 arcs, largest difference   -0.31 ps at scan_out[6] rise (model 498.93, block 499.24)
  ok   slow     clock_to_output_min  172 arcs, largest difference   -0.27 ps at m_axis_seg_tdata[12] rise (model 434.21, block 434.48)
  ok   typical  clock_to_output_min  172 arcs, largest difference   -0.27 ps at scan_out[6] rise (model 355.43, block 355.70)
  ok   fast     clock_to_output      172 arcs, largest difference   -0.31 ps at scan_out[6] rise (model 299.00, block 299.31)
  ok   fast     clock_to_output_min  172 arcs, largest difference   -0.30 ps at scan_out[6] rise (model 286.69, block 286.99)
  ok   build/flow/views/dorab_lsd.func.sdc: 51 constraints as in the original, 2 reference lines resolved
  ok   func  fast     input hold      62 slacks, largest difference  +0.00 ps at m_axis_seg_tready rise (written 24.12, original 24.12), 6 unconstrained
  ok   build/flow/views/dorab_lsd.shift.sdc: 37 constraints as in the original, 2 reference lines resolved

Every setup and hold arc is within 0.01 ps of the block and every pin
capacitance exact at SS, TT and FF. Every clock-to-output arc of the
Liberty views and of the hold views is within 0.31 ps of the block's
longest and shortest paths. The written SDC of each mode, read in plain
OpenSTA without the sign-off helper, gives every port slack as the
original constraints do, to 0.00 ps, at every corner. These are the first
hold views and written SDC read back on a signed-off block (views-03 read
them on a scratch block).
