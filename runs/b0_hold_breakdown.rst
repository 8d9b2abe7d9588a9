b0: where release 1.0's hold buffers go
========================================

Run b0 rebuilt release 1.0 (commit 52e51ee) from synthesis with ``make final`` in build/flow, seven
threads. Its synthesis, placement and clock tree are release 1.0's: the tree-stage repair inserted the same
4,082 hold buffers (``[INFO RSZ-0032] Inserted 4082 hold buffers.``). Its global route ran twice. The first
pass, with release 1.0's repair, inserted 276 hold buffers, and that database (release 1.0's global-route
database) was copied aside. While the first detailed route ran, the global-route hook of attempt h1
(flow/grt_pre.tcl) was added to the working tree, and the flow's make rules, which list the hook, ran
global route again before the final stages: its repair inserted 245 hold cells by class at 20 ps for
every class, 239 of them HB4xp67. So b0's routed database holds release 1.0's 4,082 tree-stage buffers and
245 global-route cells of the new kind. Its detailed route needed no repair (flow extraction: setup
+11.9 ps at SS, hold +11.8 ps at FF).

The classification is scripts/hold_fix_breakdown.tcl on b0's final database with its SPEF at FF, in
sign-off's func constraints, and scripts/hold_fix_summary.py on its table. Each hold cell is counted
under the worst hold path through it. A scan hop is a stage's QN into the next stage's SI. The subtree
of a register is the first clock gate, memory buffer or clock port above its clock pin (ungated is
core_clk's own branch). The offset is the capture edge less the 8 ps uncertainty, the library hold time
and the reconvergence credit, against the early launch edge. The delay is the hold cells' delay on the
path, and the delay needed is what the routed path needs for zero slack: the delay less the routed
slack, where positive. The rest was asked for by the margin alone, and the cells of each path are shared
out in that ratio.

By class
--------

==================  =====  ==========  ===========  =====  =========  ==========  ============
Class               Cells  Tree stage  Global route  Paths  Delay, ps  Needed, ps  Margin cells
==================  =====  ==========  ===========  =====  =========  ==========  ============
scan, two leaves    2,415  2,256       159          1,831  44,321     3,196       2,230
scan, one leaf      963    958         5            963    14,849     0           963
input port          390    376         14           181    8,254      4,092       212
functional          510    449         61           268    13,880     5,229       340
total               4,278  4,039       239          3,243  81,304     12,517      3,745
==================  =====  ==========  ===========  =====  =========  ==========  ============

49 more cells (43 from the tree stage, 6 from global route) lie on paths that sign-off's func constraints
leave untimed: 46 behind scan_in and 3 behind scan_en, which both hold constant. Of release 1.0's 276
global-route buffers (its own global-route database, at the global-route estimate), 190 served scan hops
between leaves, 5 hops within one leaf, 14 input ports and 58 functional paths, and 9 had no path.

Largest groups
--------------

==================  =========================  =====  =====  ==========  =============  ==========
Class               Launch > capture           Cells  Paths  Offset, ps  Distance, um   Needed, ps
==================  =========================  =====  =====  ==========  =============  ==========
scan, two leaves    g_precoder > g_precoder    456    444    5.7         3.1            1
scan, two leaves    g_stream0 > g_stream0      430    350    12.5        4.9            478
scan, two leaves    g_stream1 > g_stream1      335    292    9.9         4.2            422
input port          port > ungated             253    80     \-          32.4           3,865
scan, one leaf      g_precoder > g_precoder    252    252    0.2         1.2            0
scan, one leaf      g_stream1 > g_stream1      241    241    0.2         1.3            0
scan, one leaf      g_stream0 > g_stream0      213    213    0.1         1.3            0
functional          ungated > memory           191    85     25.6        43.7           2,619
scan, two leaves    g_engine > g_engine        191    181    8.2         5.1            10
functional          g_regport > memory         182    70     27.4        25.3           2,344
scan, one leaf      g_engine > g_engine        143    143    0.2         1.5            0
scan, two leaves    g_precoder > ungated       132    52     25.8        2.4            552
scan, two leaves    g_stream0 > g_engine       131    58     29.5        14.8           415
scan, two leaves    ungated > g_precoder       106    52     18.0        4.0            77
scan, two leaves    rpt_clk > rpt_clk          93     93     4.3         1.8            0
==================  =========================  =====  =====  ==========  =============  ==========

Offset and distance are means over the group's paths. The full table has 46 groups.

Estimate against extraction
---------------------------

Drop from the global-route estimate (scripts/hold_estimate.tcl on b0's second global-route database) to
the routed slack, over the endpoints whose estimate is under 40 ps, in ps:

================  =========  ======  ====  ====  =====  =====
Class             Endpoints  Median  p90   p99   p99.9  Max
================  =========  ======  ====  ====  =====  =====
scan, one leaf    2,737      0.87    1.76  3.38  7.23   8.97
scan, two leaves  2,618      0.67    2.77  6.05  8.57   12.29
register          716        1.05    3.89  6.36  7.20   8.90
memory            339        1.01    5.07  7.26  8.69   8.69
================  =========  ======  ====  ====  =====  =====

Findings
--------

Scan hops take 3,378 of the 4,278 cells, and 3,193 of them were asked for by the margin alone. The chains
were stitched by location before the tree existed, so neighbouring stages of one subtree often hang on
different leaf buffers (2,902 of 6,183 hops share a leaf). A hop between leaves sees their skew and the
derates below their common buffer, a mean offset of 5.7 to 12.5 ps within one gate's subtree and 18 to
30 ps between subtrees. A hop within one leaf has no offset, and without hold cells its slack at the
placement estimate was 10.9 to 22.6 ps (median 17.3 ps) after the 8 ps uncertainty, below the 20 ps
margin but well above its own largest drop of 8.97 ps. Input ports and memory inputs need most of their
delay (the memories' 50 ps hold time, the modulator inputs' zero minimum delay), and there the repair
strings BUFx2 cells of 14 ps each at FF, 2.6 a path on memory inputs (up to 6) and 2.2 on input ports
(up to 4), where the path asks for a delay cell. Paths between subtrees, memory inputs included, carry
1,331 cells (31%); without the memories most of them are scan hops, which the new order takes off.

The fixes for attempt h1 follow: the chains ordered leaf by leaf after the tree, a margin of 10 ps for
hops within one leaf (the largest drop, 8.97 ps, plus 1 ps) with 20 ps kept for every other endpoint, and
the kit's HB*xp67 hold cells in the repair.

Not done here: release 1.0's own routed database was not rebuilt, so the routed figures rest on b0, whose
tree-stage cells are release 1.0's and whose 245 global-route cells are not.
