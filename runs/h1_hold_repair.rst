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

Open at the time of this record: the detailed route, sign-off and the own checks of h1, the drop from
estimate to extraction per class on the new order (design review H4), and the shift-mode hold of the
chain tails (H1).
