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

Revision B on h1
----------------

Revision B's ECO (``make revb_eco``'s steps: flow/eco_revb_pins.tcl, flow/eco_revb.tcl,
flow/eco_revb_route.tcl, then the flow's final report and GDS) ran on h1's final database with seven
threads, from 2026-12-27 17:27 to 18:34 UTC, as in release 1.0. The pins step moved the report bus to
the north edge; with it, and with the sample ports at revision B's budgets, every port group kept its
margin, so the repair step opened no path and changed no cell:

.. code-block:: text

   pins moved   sample_in      max     55.1 ps  min     25.8 ps
   pins moved   report_in      max    362.6 ps  min     20.6 ps
   clock network held: 698 nets, 1202 cells
   port paths open to repair: 0 cells, 0 nets
   cells against revision A: 0 added, 0 resized, 0 moved, 0 removed, of 74391
   nets routed again after the repair: 0

In release 1.0 (r5b) the same step added 35 hold buffers. The route step routed every net again once
(22,105, 2,933, 1,827, 53, 8, 7, 7, 1, 1, 1, 1 and 0 markers); on its extraction setup at SS was
+10.4 ps and hold at FF +11.4 ps, so the route repair changed nothing and there was no second detailed
route. Steps (``steps.csv`` of h1): pins 1 min 9 s (2.1 GB), repair and global route 1 min 12 s (2.4 GB),
route 59 min 41 s (27.0 GB; release 1.0 in m2: 85 min 11 s, 27.5 GB), final report and GDS 4 min 44 s.

Recorded sign-off runs
----------------------

Both revisions of h1 were signed off again with ``--record``, which wrote their figures into
runs/signoff.csv (release 1.0's rows are in that file's history at commit 46315bb):

- revision A: ``signoff run signoff/molalla_pru.toml -D flow=flow_h1 --record``: SIGNOFF PASS, 28 checks
  passing (frozen, antenna, rebuilt, levels, faults and record not applicable), about 14 min, beside
  revision B's ECO steps.
- revision B: ``signoff run signoff/molalla_pru_revb.toml -D flow=flow_h1 --record`` (through
  ``make signoff_step_b own_checks_step_b``, the two lanes of ``make signoff``): SIGNOFF PASS, 29 checks
  passing (antenna, rebuilt, levels, faults and record not applicable), 15 min 48 s, 10.6 GB; the frozen
  check found no change to ports, clock tree, logic, outline or pins beyond the report bus, and 0% of the
  cells changed. Beside it, ``make own_checks`` on revision B's database took 27 min 25 s (2.6 GB): scan
  shift through 16 chains, four-state simulation, SLVT share 0.19%, outline, clock tree and idle power
  pass, and each failed on its bad input.

==============================================  ==========================  ==========================
Revision B                                      release 1.0 (m2, r5b)       h1
==============================================  ==========================  ==========================
cells changed by the ECO                        35 added (0.045%)           none (0%)
setup, func, SS / TT / FF                       +19.1 / +183 / +252 ps      +10.4 / +195.3 / +261.8 ps
hold, func, SS / TT / FF                        +32.0 / +22.6 / +11.6 ps    +29.3 / +16.6 / +11.4 ps
hold, shift, SS / TT / FF                       +23.9 / +16.0 / +8.2 ps     +29.3 / +16.6 / +11.4 ps
sample input, DAC output, report input (SS)     +45.9, +293.5, +179.7 ps    +68.6, +294.4, +180.2 ps
sample port registers off the mean (SS)         19.0 ps                     18.9 ps
clock-pin slew at TT                            49.1 ps                     51.7 ps
core_clk insertion and skew at SS               322.0 and 85.3 ps           314.5 and 76.2 ps
static IR drop at full load, VDD / VSS          1.80% / 1.55%               1.79% / 1.55%
standard-cell power at TT, full load and idle   40.824 and 1.351 mW (3.3%)  40.130 and 1.295 mW (3.2%)
cell area, sign-off                             10,054 um2                  9,854.7 um2
route step, wall time and peak memory           85 min 11 s, 27.5 GB        59 min 41 s, 27.0 GB
==============================================  ==========================  ==========================

The slacks are sign-off's; the port groups are ``scripts/port_group_slack.py`` on sign-off's SS endpoint
table; insertion and skew are the own clock tree report's; power is the own idle power check's.
Revision B's worst setup path at SS is the same register-port path as revision A's (command_address[9]
to the loop engine's delay_value[9]), with 4.4 ps less slack after the full re-route.

Hand-off and its checks
-----------------------

The hand-off of both revisions was written from h1's final databases into a folder of its own (not the
committed manifest, which the release run writes), and the views' own checks ran on each
(``make view_steps_a`` and ``view_steps_b``, the hand-off half of ``make signoff``):

- revision A: hand-off 7 min 23 s (1.4 GB); ``make model_check``: 349 ports on model and block at each
  corner, every port group's worst setup and hold within 2.7 ps of the block's (at most 10 ps), and
  the bad input (an output arc moved by 20 ps) failed on sample output setup at SS alone (-17.3 ps),
  3 min 23 s in all; ``make lef_check``: size and all 349 pins (418 rectangles) equal, and the copy with
  mod_valid moved failed on that pin alone.
- revision B: hand-off 7 min 35 s (1.4 GB); ``make model_check``: every group within 2.8 ps, the bad
  input failed on sample output setup at SS alone (-17.4 ps), 3 min 37 s; ``make lef_check``: size and
  all 349 pins equal (the report bus on M5 of the north edge), the moved pin failed alone.

``make netlist_check`` (added after this hand-off and run on its views from the same databases): both
revisions' netlists hold 347 ports, 74,752 instances and 74,996 signal nets, all equal to the database,
and the copy with one NAND gate's inputs swapped failed on two nets on each side, ports and instances
passing; 14 s a revision.

Revision B's model gives sample input setup +124.1 ps at SS under revision B's 500 ps budget, as the
block does in the same wrapper; both sides leave out the SDC's driving cell, as the views do, hence
more than sign-off's +68.6 ps. The manifest that this hand-off wrote (``make handoff`` through
``scripts/handoff_manifest.py``, run names flow_h1, commit c2a7bbc) is kept as
``runs/h1_handoff_manifest.csv``, so that the release run's views can be compared with h1's; the
committed ``handoff/MANIFEST.csv`` still lists release 1.0's views.

Rebuild from a clean checkout (run c1)
-------------------------------------

``make grt`` on a fresh clone of commit f7d4ac9, with build/ on a new empty folder and seven threads
(2026-12-27 19:28 to 20:01 UTC; synth 3 min 10 s, floorplan 2 min 14 s, place 11 min 34 s, cts 5 min
19 s, grt 9 min 49 s), compared with h1 by ``scripts/compare_runs.py files``: 1_synth.odb,
2_floorplan.odb, 3_place.odb, 4_1_cts.odb, 4_cts.odb and 4_cts.sdc are the same bytes;
1_2_yosys.v differs in its ``src`` paths (the checkout's folder), 5_1_grt.sdc in the order of the
register file's two derates, and 5_1_grt.odb by 8 bytes of length, as between r5 and m2 (the router's
access-point numbering, record m2_release.rst). The global route's design repair (232 buffers in 111
nets) and hold repair (61 endpoints, 60 hold cells) are the same as h1's. So the current commit builds
h1's flow up to global route.

The same clone then ran ``make route`` and ``make final`` (20:38 to 22:10 UTC; route 86 min 51 s with a
peak of 29.3 GB, beside a CI run for its first 17 minutes, second detailed route 1,598 s; final 4 min
59 s). Its first detailed route left the same markers pass by pass as h1's, with the same slack
(-0.632 ps at SS), the same SLVT swap and the same two nets without wires, and 5_2_route.odb,
5_route.odb, 6_1_fill.odb, 6_final.odb, 6_final.v, 6_final.def, 6_final.gds (dates zeroed) and
6_final.spef (without ``*DATE``) are h1's bytes; 5_route.sdc differs in the derates' order. The current
flow therefore rebuilds h1's final database exactly from a clean checkout, and the release run can be
compared with h1 and h1b file by file.

With the release bars
---------------------

Once runs/signoff.csv held h1's and h1b's figures (commit f7d4ac9), both sign-off runs were made again
with ``--release``, each with its own ``--out`` folder, side by side with seven threads each (2026-12-27
20:14 to 20:31 UTC):

- ``signoff run signoff/molalla_pru.toml -D flow=flow_h1 --release``: SIGNOFF PASS, 29 checks passing
  (frozen, antenna, rebuilt, levels and faults not applicable); record: 24 of 24 figures within their
  bars of runs/signoff.csv.
- ``signoff run signoff/molalla_pru_revb.toml -D flow=flow_h1 --release``: SIGNOFF PASS, 30 checks
  passing (antenna, rebuilt, levels and faults not applicable); record: 25 of 25.

Not run on h1: a rebuild of the whole flow from a clean checkout, which is the release run's (run c1
above rebuilt revision A's flow to its final database, without sign-off). The figures of release 1.0 are those of the release run m2 and of runs/signoff.csv at
commit 46315bb; h1's are of the sign-off runs above and of the own checks' reports.
