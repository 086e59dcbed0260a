signoff-02: clean rebuild of the frozen RTL and the whole sign-off
=================================================================

``make signoff NUM_CORES=10`` ran in a fresh clone of commit 82fd1ff with
an empty build folder. It stopped in the ECO stage, whose retry after
DRT-1231 read the router's log before the log was written. The fix
(commit 30dc47c, ``flow/eco.tcl`` only) was pulled into the same clone and
``make signoff`` resumed. Stages are redone by the content of their inputs,
so the ECO and every stage after it ran again and the earlier ones stood.

Stages
------

=============  ==================================================  ===========
stage          result                                              time
=============  ==================================================  ===========
synth          49,045 cells, 18,386 um2, all 11,146 flip-flops     3 min
               named as in the RTL
floorplan      die 242.688 x 152.280 um, core 239.760 x 150.120    1 min
               um, 53.99%
place          +19.0 ps with ideal clocks, 50,451 cells, 54.80%,    2 min
               SLVT 6,178 (12.2%), nine chains
cts            +20.5 ps, hold +3.5 ps at FF, 55,507 cells, 1,545   11 min
               tree and 2,732 hold buffers
groute         -30.0 ps before repair, +11.6 ps after, hold +8.0   25 min
               ps at FF, no overflow, 618,503 um
route          no router violation after six passes, 502,762 um;   61 min
               extracted -97.6 ps, TNS -41.7 ns (route-05)
eco            -97.6 ps before, -181.7 ps after                    70 min
               (see below); DRT-1231 once, retried
final          56,733 cells, fill in every flavour,                3 min
               GDS
views          LEF, Liberty at SS, TT and FF, netlist,             5 min
               SPEF, SDC, GDS
signoff        whole run, both modes, SS, TT, FF                   21 min
=============  ==================================================  ===========

The tree stage's first run crashed in ``repair_design`` (signal 11 in
``findFlatDbNet``) after it had destroyed the buffers that the scan restitch
left idle, because the resizer still held their pins. Those buffers are now
removed at the start of the global-route session (2 of them in this run).

Sign-off
--------

To finish before the end of the working session, ``make signoff`` was
stopped once the final stage had written its database. The views
(``make views``), the sign-off run and the project's scripts were then
started by hand with the commands of the ``signoff`` target, side by side,
on the same checkout and build folder. ``signoff run signoff/dorab_lsd.toml
-j 12`` took 21 minutes::

  FAIL  rtl          6 of 8 items passed, 332 s
          fail pending/registers: nothing fails under the pending row dorab_lsd:rtl:registers: remove the row
          fail pending/macros: nothing fails under the pending row dorab_lsd:rtl:macros: remove the row
          fail setup/func/SS: -0.18169 ns (at least 0), u_chain_table.g_entry[52].u_entry.class_id[0]$_DFF_P_/QN to u_chain_table.compare_copy[97]$_DFFE_PP_/D; 2328 of 23638 endpoints miss, by 127.1 ns in all
          fail hold/func/FF: -0.001982 ns (at least 0), u_chain_table.payload_q[15]$_DFFE_PP_/QN to u_chain_table.g_entry[40].u_entry.lxe[0]$_DFFE_PP_/D; 1 of 23558 endpoints miss, by 0.001982 ns in all
          fail slew/func/SS: 404 pins over; worst _80309_/A2 0.5959 ns (at most 0.25), _53073_/B1 0.5955 ns (at most 0.25)
  PASS  lvs          7 of 7 items passed, 406 s
  PASS  ir           2 of 2 items passed, 904 s
  PASS  gatesim      24 of 24 items passed, 954 s
  PASS  routing      6 of 6 items passed, 960 s
  PASS  drc          3 of 3 items passed, 1210 s
  PASS  mutants      2 of 2 items passed, 1246 s
  SIGNOFF FAIL dorab_lsd (not signed off): 25 passed; failed: rtl; open: slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The proof against the RTL now passes every item. It failed only on its two
pending rows, which are removed. Power on the workload is 51.7 mW at TT and
the worst static drop 1.44%, both estimates because the SRAMs are taken at
2 mW. The final netlist holds 56,733 cells at 57.7% utilization, with
519,404 um of wire.

The ECO made setup worse. Its slew repair inserted buffers (``wire4822``,
``load_slew4801``) whose new nets it timed on a wire-load estimate
(``EST-0027``), so it chose BUFx2 and BUFx3. Routed, ``wire4822`` drives
34.9 fF with a 201 ps slew, and the next gate takes 167 ps::

  857.2 ^ wire4822/Y (BUFx2_ASAP7_75t_SL)      34.9 fF  200.8 ps slew
  1024.1 v _68018_/Y (AOI21x1_ASAP7_75t_L)      166.9 ps
  -181.7   slack (VIOLATED)

The first detailed route of the ECO stopped with DRT-1231 on an untouched
flop's scan enable. The retry removed the wires of that cell's nets, the
scan enable among them, and the route took six passes (20,338 markers at
the first) and 60 minutes to reach zero.

Own scripts
-----------

All ran on the final netlist and database, except the stage margins, which
compare against the routed database of route-05:

==================  ======  ==================================================
script              result  figure
==================  ======  ==================================================
scan_shift_sim      pass    9 chains, 11,136 flops
reset_sim           pass    1,281 main and 149 ring samples
slvt_share          pass    6,658 of 56,733 cells, 11.7%
check_floorplan     pass    0 rules failed
rc_correlation      fail    M2 to M6 within 8.6%, M7 C +29.6%
stage_margins       fail    global route loses up to 131.8 ps, placement 439.5
==================  ======  ==================================================

``rc_correlation`` on this block, with the fitted table loaded::

  M2        16.9     29.76    29.76    -0.0    0.1592   0.1741    -8.6
  M3        26.1     31.30    31.31    -0.0    0.1318   0.1389    -5.1
  M4        25.2     18.05    18.04    +0.0    0.1816   0.1804    +0.6
  M5        10.9     18.99    19.00    -0.1    0.1563   0.1440    +8.6
  M6        15.5     11.87    11.88    -0.0    0.1703   0.1729    -1.5
  M7         5.4     12.50    12.51    -0.0    0.1724   0.1330   +29.6  FAIL
  signal    91.1     22.16    22.91    -3.3    0.1603   0.1609    -0.3
  clock      8.9     15.74    16.42    -4.1    0.1671   0.1601    +4.3

What is open
------------

* Setup: the gated subtrees of the chain table (route-05) and an ECO that
  times its own buffers on real wire estimates, or keeps the routed
  database when it does worse. ``-balance_levels`` on the tree builder was
  tried on the same placement and gave the same tree to the picosecond.
* Slew: 404 pins, on the ECO's nets.
* M7 capacitance of the RC table, stage margins, and runs/signoff.csv.
