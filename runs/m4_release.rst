m4: the release run of release 1.1
==================================

Run m4 is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit 2d0ae28, with build/
linked to a new, empty folder under /var/cache, seven threads a lane, started on 2026-12-28 at
04:12:41 UTC as the first job of a working block. The locked limits and the testbench's locked copy lay
beside the clone before it started, so the lock check of both revisions compared them. Beside the run
ran only single-thread reads of finished files (checksums, reports, greps) and edits of documents;
no other flow, sign-off or CI job ran until it had ended. It is the release run of release 1.1: the
manifest names it, and the tag ``release-1.1`` is on 2d0ae28.

Commit 2d0ae28 differs from 6df5ac6, the commit of the first release run m3 (record
``m3_release.rst``), only in the Makefile's ``revb_final`` and closure fallback calls (``-j1`` on their
sub-makes, commit fdec7a3) and in documents; the flow, constraints, sign-off configuration and every
script that the run uses are otherwise the same.

``make`` ran from 04:12:36 to 08:20:28 UTC (4 h 7 min 52 s) and ended with exit status 0.

Steps
-----

The step log (``build/flow/steps.csv``, written by ``scripts/step_time.sh``: start, wall time, peak
memory of the largest process, exit status). Steps with the same start ran side by side, in the two
lanes of ``make signoff``. The last column gives run m3's times on the same machine (rows marked * ran
by hand there, after its stop):

=================  ========  ============  ===========  ======  ===============
Step               Start     Wall time     Peak memory  Status  m3
=================  ========  ============  ===========  ======  ===============
synth              04:12:36  2 min 58 s    0.9 GB       0       3 min 14 s
floorplan          04:15:34  2 min 12 s    1.2 GB       0       2 min 32 s
place              04:17:46  10 min 33 s   1.8 GB       0       9 min 54 s
cts                04:28:19  4 min 45 s    1.9 GB       0       5 min 2 s
route              04:33:04  88 min 53 s   28.6 GB      0       88 min 35 s
final              06:01:57  4 min 29 s    3.2 GB       0       4 min 27 s
views              06:06:26  2 min 21 s    1.4 GB       0       2 min 7 s
signoff_a          06:08:46  14 min 47 s   10.6 GB      0       11 min 51 s
own_checks_a       06:08:46  27 min 51 s   2.6 GB       0       24 min 35 s
revb_pins          06:36:37  1 min 35 s    2.1 GB       0       1 min 8 s
revb_grt           06:38:13  1 min 22 s    2.4 GB       0       1 min 15 s
handoff_a          06:36:37  7 min 57 s    1.4 GB       0       6 min 52 s
model_check_a      06:44:34  3 min 20 s    1.4 GB       0       2 min 46 s
lef_check_a        06:47:54  3 s           0.3 GB       0       2 s
netlist_check_a    06:47:57  36 s          0.6 GB       0       25 s
revb_route         06:39:35  56 min 36 s   27.2 GB      0       66 min 58 s
revb_final         07:36:11  5 min 2 s     3.2 GB       0       5 min 33 s *
signoff_b          07:41:13  13 min 13 s   10.6 GB      0       14 min 23 s *
own_checks_b       07:41:13  25 min 54 s   2.6 GB       0       26 min 38 s *
handoff_b          08:07:07  8 min 45 s    1.4 GB       0       7 min 33 s *
model_check_b      08:15:53  3 min 53 s    1.4 GB       0       3 min 32 s *
lef_check_b        08:19:46  3 s           0.3 GB       0       3 s *
netlist_check_b    08:19:49  39 s          0.6 GB       0       35 s *
=================  ========  ============  ===========  ======  ===============

The route step holds global route (9 min 2 s) and the route stage (79 min 35 s, peak 28.6 GB). Global
route's design repair inserted 232 buffers in 111 nets, its setup repair 97 buffers, and its hold
repair found 61 endpoints under their margins (4,968 scan hops within one leaf at 10 ps, the other
endpoints at 20 ps) and inserted 60 hold cells, as in h1. The first detailed route took 3,258 s with
markers per pass of 22,155, 2,891, 1,783, 51, 3, 3, 1, 1, 1, 1 and 0, as in h1 and m3. The route repair
saw the same setup miss on the flow's extraction, -0.632 ps at SS, swapped the same one cell to SLVT,
found the same two nets without wire after the incremental global route, and the second detailed route
(1,285 s, 28 then 0 markers) ended with +14.8 ps of setup at SS and +11.4 ps of hold at FF on the
flow's extraction. Revision B's pins step moved the same port groups, its repair opened no path and
changed no cell, and its one detailed route (3,162 s; 22,105, 2,933, 1,827, 53, 8, 7, 7, 1, 1, 1, 1 and 0
markers) ended with +10.4 ps of setup at SS and +11.4 ps of hold at FF, with no route repair. The
``revb_final`` call with ``-j1`` ran its report and GDS goals in order inside the lanes.

Comparison with the signed-off runs
-----------------------------------

Every file of the results folders was compared by sha256 with its namesake of attempt h1's results
(``flow_h1/results/asap7/molalla_pru/base`` for revision A, ``.../revb`` for revision B, the runs that
``runs/signoff.csv`` records) by ``scripts/compare_runs.py files``, which compares a GDS also with the
date words of its BGNLIB and BGNSTR records zeroed and a SPEF also without its ``*DATE`` line.

Revision A against h1:

===============================  ================================================================
Files                            Result
===============================  ================================================================
1_synth.odb, 2_floorplan.odb,    the same
3_place.odb, 4_1_cts.odb,
4_cts.odb
1_2_yosys.v                      differs only in the ``src`` attributes, which name the checkout's
                                 folder
4_cts.sdc, 5_1_grt.sdc,          the same commands, the register file's two derates in another
5_route.sdc, 6_final.sdc         order (equal once sorted)
5_1_grt.odb                      24 bytes longer than h1's: the router's pin access numbers the
                                 access points of one cell class in an order that depends on its
                                 threads (record m2_release.rst), as in runs c1 and m3
route.guide,                     the same
route_repair_in.odb,
route_repair_out.odb,
5_2_route.odb, 5_route.odb,
5_3_fillcell.odb, 6_1_fill.odb,
6_final.odb, 6_final.v,
6_final.def
6_final.gds, 6_1_merged.gds      the same once the date words are zeroed
6_final.spef,                    the same without their ``*DATE`` lines
route_repair_in.spef,
route_repair_out.spef
===============================  ================================================================

Revision B against h1b:

===============================  ================================================================
Files                            Result
===============================  ================================================================
5_0_pins.odb, 5_1_grt.odb,       the same
route.guide,
route_repair_in.odb,
route_repair_out.odb,
6_1_fill.odb, 6_1_fill.sdc,
6_final.odb, 6_final.def,
6_final.v, 6_final.sdc
5_1_grt.sdc                      the same commands, the register file's two derates in another
                                 order (equal once sorted)
6_final.gds, 6_1_merged.gds      the same once the date words are zeroed
6_final.spef,                    the same without their ``*DATE`` lines
route_repair_in.spef,
route_repair_out.spef
===============================  ================================================================

As in m3, the route stage's pin access, which runs again over the whole routing, came out in h1's
order, so the final databases of both revisions are h1's and h1b's to the byte.

Sign-off
--------

Revision A, step signoff_a: ``signoff run signoff/molalla_pru.toml -D flow=flow --release -j 7``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 279 s
   PASS  ir           2 of 2 items passed, 724 s
   PASS  drc          3 of 3 items passed, 851 s
   PASS  mutants      2 of 2 items passed, 878 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS molalla_pru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Revision B, step signoff_b: ``signoff run signoff/molalla_pru_revb.toml -D flow=flow --release -j 7``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 184 s
   PASS  slack        36 of 36 items passed, 273 s
   PASS  drc          3 of 3 items passed, 743 s
   PASS  mutants      2 of 2 items passed, 779 s
   PASS  ir           2 of 2 items passed, 782 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS molalla_pru_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

(other lines left out; every check in the log passed or was not applicable). ``scripts/compare_runs.py
figures`` found each of the 22 figures recorded under molalla_pru and each of the 23 under
molalla_pru_revb equal to this run's. Against m3's reports (also with the release bars), of the 122
figures of revision A's report and the 128 of revision B's only two differ in each: ``rtl_simulation_s``,
the RTL bench's time, and ``mutants_percent``. Sign-off counted mutant 28 (bit 2 of ``excess_top +
wrap`` stuck at 0 in the loop engine's wrap compare, where only bit 3 decides) as a survivor in revision
A's run, 28 of 30 caught (93.3%), and proved it equivalent in revision B's, 29 of 30 (96.7%), the other
way round from m3; when it is proved equivalent the draw takes one more mutant (number 31, caught) to
count 30. The other survivor in both is mutant 13, the test_mode stuck-at on a scan_out gate. Control
mutants: 20 of 20 in both. Both figures are above the bar of 85%.

Setup / hold (ps), revision A: func SS +14.8 / +29.2, TT +292.1 / +16.6, FF +361.6 / +11.4; shift SS
+316.9 / +29.2, TT +376.3 / +16.6, FF +409.8 / +11.4. Revision B: func SS +10.4 / +29.3, TT +195.3 /
+16.6, FF +261.8 / +11.4; shift SS +317.5 / +29.3, TT +376.8 / +16.6, FF +410.2 / +11.4; changed cells
0%, the frozen check finding 0 changes. IR drop VDD 1.79%, VSS 1.55% at 79.0 mW in both, at the same
nodes as r5 and h1 (``clkbuf_memory_2`` and ``clkbuf_memory_3``). Cell area 9,854.7 um2 in both. Port
groups (``scripts/port_group_slack.py`` on the SS and FF endpoint tables) equal h1's and h1b's line for
line: at SS, revision A sample inputs +168.8 ps, DAC outputs +373.4 ps, report inputs +179.2 ps;
revision B +68.6, +294.4 and +180.2 ps.

Own checks
----------

Steps own_checks_a and own_checks_b (``make own_checks``, for revision B with ``FINAL`` on its results)
each printed:

.. code-block:: text

   PASS  scan_shift            PASS  scan_shift fails on its bad input
   PASS  xprop                 PASS  xprop fails on its bad input
   PASS  vt_share              PASS  vt_share fails on its bad input
   PASS  outline               PASS  outline fails on its bad input
   PASS  clock_tree            PASS  clock_tree fails on its bad input
   PASS  idle_power            PASS  idle_power fails on its bad input

Figures, revision A / revision B: SLVT share 0.19% of 74,391 cells for both; core_clk insertion 316.5 /
314.5 ps and skew 77.9 / 76.2 ps at SS; rpt_clk 100.0 / 101.6 ps and 5.7 / 6.0 ps; reg_clk 80.7 / 80.8 ps
and 5.1 / 5.4 ps; sample input registers up to 17.9 / 18.9 ps off the mean arrival at SS; clock-pin
slew at TT 49.7 / 51.7 ps; idle power 1.295 of 40.131 mW / 1.295 of 40.130 mW of standard cells at TT,
3.2% in both. The clock tree reports of both revisions and revision B's idle power report are m3's line
for line once the work folder's paths and the run times are taken out. Revision A's scan shift,
four-state and idle power reports were copied aside before revision B's own checks replaced them in
``build/checks`` (the fault listed in the README).

Hand-off and its checks
-----------------------

Steps handoff_a and handoff_b wrote both revisions' views and every row of ``handoff/MANIFEST.csv``
with run ``flow/results/asap7/molalla_pru/base`` (or ``.../revb``) and commit 2d0ae28; that file is
committed as the release's manifest. Against h1's manifest (``runs/h1_handoff_manifest.csv``, by
``scripts/compare_runs.py manifest``) all 28 rows have the same checksum in their comparison's form,
the two database views included.

The view checks of each revision passed and each failed on its bad input alone, with reports equal to
m3's:

- revision A: ``make model_check``: 349 ports on model and block at each corner, every port group's
  worst setup and hold within 2.7 ps of the block's (at most 10 ps); the model with one output arc moved
  by 20 ps failed on sample output setup at SS alone (-17.3 ps). ``make lef_check``: size and all 349
  pins (418 rectangles) equal; the copy with ``mod_valid`` moved failed on that pin alone. ``make
  netlist_check``: 347 ports, 74,752 instances and 74,996 nets equal; the copy with one NAND gate's
  inputs swapped failed on two nets each side.
- revision B: the same, every port group within 2.8 ps, the bad model failing on sample output setup
  at SS alone (-17.4 ps), the abstract's 349 pins equal (the report bus on M5 of the north edge), the
  netlist's ports, instances and nets equal.

Mean clock arrivals measured by the model check on the block, SS / TT / FF: revision A core_clk 249.0 /
187.6 / 152.9 ps, rpt_clk 85.9 / 64.5 / 52.4 ps, reg_clk 63.5 / 48.7 / 40.2 ps; revision B core_clk
249.3 / 187.8 / 153.1 ps, rpt_clk 86.2 / 64.8 / 52.7 ps, reg_clk 63.2 / 48.4 / 39.9 ps.

After the run, in the same clone: ``make handoff_check REVISION=A`` and ``make handoff_check
REVISION=B``, side by side, wrote each revision's views again into ``build/handoff_check`` and matched all 14 rows of each (08:21 to 08:30). ``make handoff_check_bad
REVISION=A`` and ``REVISION=B``, each comparing the views with a copy of the manifest whose netlist
checksum is changed, failed on that file alone, as they must.

What was not run
----------------

- No simulation or top-level run reads the netlist or LEF views; no check compares the Liberty models
  with sign-off's own timing, only with the block's timing in OpenROAD (integration note).
