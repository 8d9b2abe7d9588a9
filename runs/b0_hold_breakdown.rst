b0: where release 1.0's hold buffers go
========================================

Run b0 rebuilt release 1.0 (commit 52e51ee) from synthesis with ``make final``, seven threads. Its
synthesis, placement, clock tree and global route are release 1.0's: the repair after the tree inserted
4,082 hold buffers (``[INFO RSZ-0032] Inserted 4082 hold buffers.``) and global route 276 more, and its
first detailed route, with the route stage's repair (one cell swapped for SLVT, -3.9 to +16.6 ps as in
r5), gave a database with release 1.0's 4,358 hold buffers and 77,549 core cells, whose port-group
slacks equal release 1.0's sign-off figures. That database and the global-route one were copied aside.
While the detailed route ran, the global-route hook of attempt h1 (flow/grt_pre.tcl) was added to the
working tree, and the flow's make rules, which list the hook, ran global route and detailed route again
before the final stages. b0's final database therefore carries 245 global-route hold cells of the new
repair in place of release 1.0's 276, and it is not used below.

The classification is scripts/hold_fix_breakdown.tcl on the copy of the first routed database, with
parasitics extracted by the kit's rules and via resistances as the hand-off's SPEF is, at FF in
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

==================  =====  ==========  ============  =====  =========  ==========  ============
Class               Cells  Tree stage  Global route  Paths  Delay, ps  Needed, ps  Margin cells
==================  =====  ==========  ============  =====  =========  ==========  ============
scan, two leaves    2,448  2,259       189           1,832  39,295     3,247       2,214
scan, one leaf      965    960         5             965    14,728     0           965
input port          390    376         14            181    7,708      4,088       200
functional          503    444         59            265    12,170     5,274       314
total               4,306  4,039       267           3,243  73,901     12,609      3,693
==================  =====  ==========  ============  =====  =========  ==========  ============

52 more cells (43 from the tree stage, 9 from global route) lie on paths that sign-off's func
constraints leave untimed, behind scan_in and scan_en, which both hold constant (46 and 3 of the 49
such cells of b0's final database were traced).

Largest groups
--------------

==================  =========================  =====  =====  ==========  ============  ==========
Class               Launch > capture           Cells  Paths  Offset, ps  Distance, um  Needed, ps
==================  =========================  =====  =====  ==========  ============  ==========
scan, two leaves    g_precoder > g_precoder    456    444    5.7         3.1           2
scan, two leaves    g_stream0 > g_stream0      438    350    12.4        4.9           489
scan, two leaves    g_stream1 > g_stream1      350    292    10.0        4.2           435
input port          port > ungated             253    80     \-          32.4          3,860
scan, one leaf      g_precoder > g_precoder    253    253    0.2         1.2           0
scan, one leaf      g_stream1 > g_stream1      241    241    0.2         1.3           0
scan, one leaf      g_stream0 > g_stream0      213    213    0.1         1.3           0
scan, two leaves    g_engine > g_engine        191    181    8.1         5.1           11
functional          ungated > memory           186    85     25.8        43.7          2,652
functional          g_regport > memory         183    70     27.5        25.3          2,356
scan, one leaf      g_engine > g_engine        143    143    0.2         1.5           0
scan, two leaves    g_precoder > ungated       132    52     25.7        2.4           546
scan, two leaves    g_stream0 > g_engine       131    58     30.2        14.8          442
scan, two leaves    ungated > g_precoder       106    52     18.1        4.0           72
scan, two leaves    rpt_clk > rpt_clk          93     93     4.4         1.8           0
==================  =========================  =====  =====  ==========  ============  ==========

Offset and distance are means over the group's paths. The full table has 46 groups.

Estimate against extraction
---------------------------

Drop from release 1.0's global-route estimate (scripts/hold_estimate.tcl on its global-route database)
to the routed slack, over the endpoints whose estimate is under 40 ps, in ps. The second set is b0's
second global route and final database, for comparison.

================  =========  ======  ====  ====  =====  =====  ==============
Class             Endpoints  Median  p90   p99   p99.9  Max    Max, b0 final
================  =========  ======  ====  ====  =====  =====  ==============
scan, one leaf    2,746      0.87    1.76  3.29  7.25   8.42   8.97
scan, two leaves  2,786      0.72    2.92  6.61  12.35  14.32  12.29
register          746        1.16    4.02  6.34  7.65   10.28  8.90
memory            402        1.04    5.16  8.06  10.51  10.51  8.69
================  =========  ======  ====  ====  =====  =====  ==============

Findings
--------

Scan hops take 3,413 of the 4,306 cells on timed paths, and 3,179 of them were asked for by the margin
alone. The chains were stitched by location before the tree existed, so neighbouring stages of one
subtree often hang on different leaf buffers (2,902 of 6,183 hops share a leaf). A hop between leaves
sees their skew and the derates below their common buffer, a mean offset of 5.7 to 12.4 ps within one
gate's subtree and 18 to 30 ps between subtrees. A hop within one leaf has no offset, and without hold
cells its slack at the placement estimate was 10.9 to 22.6 ps (median 17.3 ps) after the 8 ps
uncertainty, below the 20 ps margin but above its own largest drop, 8.42 ps here and 8.97 ps on b0's
final database. Input ports and memory inputs need most of their delay (the memories' 50 ps hold time,
the modulator inputs' zero minimum delay), and there the repair strings BUFx2 cells of 14 ps each at
FF, 2.6 a path on memory inputs (up to 5) and 2.2 on input ports (up to 4), where the path asks for a
delay cell. Paths between subtrees, memory inputs included, carry 1,333 cells (31%); without the
memories most of them are scan hops, which the new order takes off, so the subtrees' insertion targets
were left as they are.

The fixes for attempt h1 follow: the chains ordered leaf by leaf after the tree, a margin of 10 ps for
hops within one leaf (the larger of the two largest drops, 8.97 ps, and 1 ps more) with 20 ps kept for
every other endpoint, whose drops reach 14.32 ps, and the kit's HB*xp67 hold cells in the repair.

Not done here: the first routed database was not filled or signed off, and its parasitics are the
project's extraction, not sign-off's own.
