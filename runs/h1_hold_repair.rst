h1: scan order along the tree, hold margins by class, hold cells
=================================================================

Attempt h1 carries the three fixes that the breakdown of run b0 justifies (record b0_hold_breakdown.rst):
the chains ordered leaf by leaf once the tree is built (flow/scan_order.tcl, from cts_post.tcl), the hold
repair in two passes with 10 ps for scan hops within one leaf and 20 ps for every other endpoint, and the
kit's HB*xp67 hold cells let into that repair (flow/hold_repair.tcl, after the tree and, through
flow/grt_pre.tcl, at global route). Nothing before the tree changed, so h1 starts from b0's placement
(a build folder of its own, stages 1 to 3 copied with their dates) and runs the flow of commit 09ca846
from the clock tree on, with seven threads.

Clock tree stage
----------------

.. code-block:: text

   scan order: 6183 hops, within one leaf 2902 before and 4968 after, 31254.1 um before and 26413.9 um after, 23 buffers left without load removed
   hold repair: 4968 scan hops within one leaf at 10 ps, other endpoints at 20 ps
   repair_timing -hold -setup_margin 15 -hold_margin 20 -verbose
   [INFO RSZ-0046] Found 1205 endpoints with hold violations.
   repair_timing -hold -setup_margin 15 -hold_margin 10 -verbose
   [INFO RSZ-0033] No hold violations found.

The setup repair before it ended at +10.2 ps on the placement estimate with RSZ-0062, as in release 1.0.
The first pass inserted 992 HB4xp67_ASAP7_75t_R over several rounds (its RSZ-0032 line counts only the
last round's 17), and the second found nothing under 10 ps: with no offset, every hop within one leaf
already had 10 ps after the 8 ps uncertainty.

Global route
------------

The stage's design repair inserted 232 buffers in 111 nets (b0: 126 in 75), most of them on the longer
jumps between leaves of the new order. Its setup repair took 406 endpoints from -17.4 ps to +15.1 ps on
the global-route estimate. The hold repair found 61 endpoints under their margins and inserted 60
HB4xp67. Overflow was 0.

=====================================  ====================  ==========
At global route                        release 1.0 (b0)      h1
=====================================  ====================  ==========
hold cells after the tree              4,082 BUFx2           992 HB4xp67
hold cells at global route             276 BUFx2             60 HB4xp67
hold cells, total (target 2,179)       4,358                 1,052
hold cell area                         317.7 um2             107.4 um2
standard cells                         77,549                74,391
standard-cell area                     10,035.9 um2          9,839.3 um2
clock tree stage, global route         391 s, 712 s          375 s, 705 s
=====================================  ====================  ==========

Standard cells are the database's core cells at global route, taps excluded. The breakdown of h1's
hold cells at the global-route estimate (scripts/hold_fix_breakdown.tcl, SPEF=global_route):

==================  =====  ==========  ============  =====
Class               Cells  Tree stage  Global route  Paths
==================  =====  ==========  ============  =====
scan, two leaves    545    513         32            545
scan, one leaf      0      0           0             0
input port          182    181         1             182
functional          311    287         24            297
no hold path        14     11          3             \-
total               1,052  992         60            \-
==================  =====  ==========  ============  =====

Route stage
-----------

The first detailed route took 49 min 22 s and its passes left 22,155, 2,891, 1,783, 51, 3, 3, 1, 1, 1,
1 and 0 markers (release 1.0's route in b0: 21,654, 2,789, 1,856, 34, 3, 3 and 0). On the route
stage's own extraction hold was +11.4 ps at FF, so no hold repair was needed, and setup at SS in the
flow's constraints, which hold the sample ports to revision B's budgets, was -0.6 ps:

.. code-block:: text

   route repair: after the first detailed route: slow max worst slack -0.632161
   route repair: after the first detailed route: fast min worst slack 11.382547
   route repair: 0 instances added, 0 resized or moved, 1 swapped for another threshold voltage in place
   route repair: u_delay_line1.window\[43\] has no wire after the incremental global route
   route repair: second detailed route took 1458 s
   route repair: after the route repair: slow max worst slack 14.764079

As in release 1.0, the swap's incremental global route took the wires off two nets, and the second
detailed route (28 and 0 markers) cost 24 min 18 s. The route stage took 80 min 42 s with a peak of
30.1 GB (release 1.0's in run m2: 109 min 28 s, 29.3 GB), and fill, final report and GDS 4 min 41 s.
The final report counts 78,521 standard cells and 9,964.8 um2 (release 1.0: 81,679 and 10,161.5 um2),
with the same 1,052 hold cells.

Sign-off of revision A
----------------------

``signoff run signoff/molalla_pru.toml -D flow=flow_h1`` on h1's final database gave SIGNOFF PASS with
29 checks passing (frozen, antenna, rebuilt, levels and faults not applicable), without the release
bars, in 13 min 13 s. The own checks (``make own_checks`` on the same database) passed, and each failed
on its bad input.

=================================================  ==========================  ==========================
Revision A                                         release 1.0 (m2, r5)        h1
=================================================  ==========================  ==========================
standard cells, flow's final report                81,679                      78,521
hold cells (after the tree + at global route)      4,082 + 276 = 4,358         992 + 60 = 1,052
- scan hops between leaves                         2,448                       545
- scan hops within one leaf                        965                         0
- input ports                                      390                         182
- functional (memory inputs among them)            503                         311
- no timed path (scan_in, scan_en)                 52                          14
cell area, sign-off                                10,051 um2                  9,854.7 um2
standard-cell power at TT, full load and idle      40.812 and 1.337 mW (3.3%)  40.131 and 1.295 mW (3.2%)
core_clk insertion and skew at SS                  322.9 and 87.1 ps           316.5 and 77.9 ps
setup, func, SS / TT / FF                          +16.6 / +279.7 / +350.2 ps  +14.8 / +292.1 / +361.6 ps
hold, func, SS / TT / FF                           +28.9 / +20.1 / +12.2 ps    +29.2 / +16.6 / +11.4 ps
hold, shift, SS / TT / FF                          +25.0 / +16.1 / +9.1 ps     +29.2 / +16.6 / +11.4 ps
sample input, DAC output, report input setup (SS)  +145.9, +373.7, +179.7 ps   +168.8, +373.4, +179.2 ps
sample port registers off the mean (SS)            17.6 ps                     17.9 ps
clock-pin slew at TT                               50.1 ps                     49.7 ps
static IR drop at full load                        1.80%                       1.79%
SLVT share                                         0.13%                       0.19%
route stage, wall time and peak memory             109 min 28 s, 29.3 GB       80 min 42 s, 30.1 GB
=================================================  ==========================  ==========================

The drop from the global-route estimate to the routed slack (design review H4), over the endpoints
whose estimate is under 40 ps, on h1's final database with the flow's SPEF:

================  =========  ======  ====  ====  =====  =====
Class             Endpoints  Median  p90   p99   p99.9  Max
================  =========  ======  ====  ====  =====  =====
scan, one leaf    4,843      0.66    1.47  2.99  7.33   9.35
scan, two leaves  532        0.31    2.34  6.87  7.90   9.05
register          346        1.35    3.72  6.56  6.87   6.87
memory            232        1.29    4.77  8.66  10.37  10.37
================  =========  ======  ====  ====  =====  =====

The largest drop of a hop within one leaf, 9.35 ps, is 0.65 ps under its 10 ps margin. The routed hold
slack of those hops is at least 11.4 ps at FF, because the repair left them well above the margin. The
shift-mode hold of the chain tails (design review H1) passed with the rest of shift mode.

Not run on h1: revision B and its sign-off, the release bars (``--release``), the hand-off and its checks.
The figures of release 1.0 are those of runs/signoff.csv and the release run m2; h1's are of this
sign-off run and of the own checks' reports.
