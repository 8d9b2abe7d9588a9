m3: the release run of release 1.1, stopped at revision B's final step
======================================================================

Run m3 is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit 6df5ac6, with build/ linked
to a new, empty folder under /var/cache, seven threads a lane, started on 2026-12-27 at 22:42 UTC as the
first job of a working block. Beside it ran only short single-thread reads of finished files for the
comparison below (checksums, reports, greps).

It is not a release run in the end. ``make`` stopped with exit status 2 at 02:18:41 on 2026-12-28, in
revision B's last ECO step (``revb_final``), after revision A had been built, signed off with the release
bars, checked and handed off, and after revision B's detailed route. The cause is a fault of the
Makefile: ``revb_final`` calls the flow with two goals, ``do-6_report do-gds``, and the second reads the
DEF that the first writes. Under the lanes of ``make signoff`` (``make -j2``) that sub-make shares the job
server, and once revision A's hand-off lane had ended, a free job slot let both goals start together;
``do-gds`` stopped at once (``Unable to open file: .../revb//6_final.def``) while ``do-6_report`` went
on to the end. A two-goal sub-make under ``make -j3`` with one free slot showed the same on a toy
Makefile, and ``-j1`` on the sub-make ran the goals in order. With the mended call, ``do-6_report do-gds``
with ``-j1`` on a copy of revision B's routed database under ``make -j3`` beside a five-second job
(so that a slot was free) ran in order and wrote the GDS (dates zeroed), database and netlist of the
run's ``revb_final`` again (03:36 to 03:41, after the run). Revision B's ECO on attempt h1 had run its
steps one by one, not through the lanes, so the fault had not shown. Commit fdec7a3 gives that call,
and the closure fallback's five goals, ``-j1``; the flow and every script that the run used are
otherwise unchanged.

To see whether the rest of the release run would pass on its own databases, the remaining steps were
run by hand in the same clone and work folder, with the commands of the Makefile: ``revb_final`` with
``-j1`` (02:40), then ``make -j2 --output-sync=target signoff_step_b own_checks_step_b
SIGNOFF_FLAGS=--release`` and ``make view_steps_b`` (02:47 on). These results are recorded below as
run m3's, but they are not a release run: release 1.1 needs ``make signoff SIGNOFF_FLAGS=--release`` to
run through once from a clean checkout of the release commit.
CI (``.ci/run`` on a fresh clone of fdec7a3 with an empty HOME, 16 min 29 s, passed) ran beside the
first of them, from 02:40 to 02:57.

Steps
-----

The step log (``build/flow/steps.csv``, written by ``scripts/step_time.sh``: start, wall time, peak
memory of the largest process, exit status). Steps with the same start ran side by side, in the two
lanes of ``make signoff``. The last column gives the times of attempt h1 and its revision B
(h1b) on the same machine:

=================  ========  ============  ===========  ======  ==================================
Step               Start     Wall time     Peak memory  Status  h1, h1b or c1
=================  ========  ============  ===========  ======  ==================================
synth              22:42:49  3 min 14 s    0.9 GB       0       3 min 10 s (c1)
floorplan          22:46:03  2 min 32 s    1.2 GB       0       2 min 14 s (c1)
place              22:48:35  9 min 54 s    1.8 GB       0       11 min 34 s (c1)
cts                22:58:28  5 min 2 s     1.9 GB       0       6 min 15 s (h1)
route              23:03:30  88 min 35 s   29.1 GB      0       11 min 45 s + 80 min 42 s (h1)
final              00:32:05  4 min 27 s    3.2 GB       0       4 min 41 s (h1)
views              00:36:32  2 min 7 s     1.4 GB       0       \-
signoff_a          00:38:39  11 min 51 s   10.6 GB      0       about 14 min (h1)
own_checks_a       00:38:39  24 min 35 s   2.6 GB       0       \-
revb_pins          01:03:14  1 min 8 s     2.1 GB       0       1 min 9 s (h1b)
revb_grt           01:04:22  1 min 15 s    2.4 GB       0       1 min 12 s (h1b)
handoff_a          01:03:14  6 min 52 s    1.4 GB       0       7 min 23 s (h1)
model_check_a      01:10:06  2 min 46 s    1.4 GB       0       3 min 23 s (h1)
lef_check_a        01:12:52  2 s           0.3 GB       0       3 s (h1)
netlist_check_a    01:12:54  25 s          0.6 GB       0       14 s (h1)
revb_route         01:05:37  66 min 58 s   27.4 GB      0       59 min 41 s (h1b)
revb_final         02:12:35  6 min 6 s     3.2 GB       2       4 min 44 s (h1b)
revb_final *       02:40:12  5 min 33 s    3.3 GB       0       4 min 44 s (h1b)
signoff_b *        02:47:34  14 min 23 s   10.6 GB      0       15 min 48 s (h1b)
own_checks_b *     02:47:34  26 min 38 s   2.6 GB       0       27 min 25 s (h1b)
handoff_b *        03:14:12  7 min 33 s    1.4 GB       0       7 min 35 s (h1b)
model_check_b *    03:21:45  3 min 32 s    1.4 GB       0       3 min 37 s (h1b)
lef_check_b *      03:25:18  3 s           0.3 GB       0       3 s (h1b)
netlist_check_b *  03:25:21  35 s          0.6 GB       0       14 s (h1b)
=================  ========  ============  ===========  ======  ==================================

Rows marked * ran by hand after the stop, in the same clone and work folder, with the Makefile's
commands (``revb_final`` with ``-j1``). The route step holds global route and the route stage; h1 ran
them as two steps. Revision B's detailed route took 3,715 s against h1b's 3,340 s for the same markers.

``make signoff`` ran from 22:42:49 on 2026-12-27 to 02:18:41 on 2026-12-28 (3 h 35 min 52 s) and ended
with exit status 2 in the first ``revb_final`` (above). The steps run by hand then took from 02:40:12 to
03:25:56. Had the run gone through, revision B's final step, sign-off, own checks and view checks would
have added about 44 minutes, for about 4 h 14 min in all.

Revision A's route step holds global route (8 min 4 s) and the route stage (80 min 12 s). Global route's
design repair inserted 232 buffers in 111 nets and its hold repair 60 hold cells, as in h1. The first
detailed route took 3,252 s with markers per pass of 22,155, 2,891, 1,783, 51, 3, 3, 1, 1, 1, 1 and 0, as
in h1. The route repair saw the same setup miss as h1 on the flow's extraction, -0.632 ps at SS, swapped
the same one cell to SLVT, found the same two nets without wire after the incremental global route, and
the second detailed route (1,337 s, 28 then 0 markers) ended with +14.8 ps of setup at SS and +11.4 ps
of hold at FF on the flow's extraction, as in h1. Revision B's pins step moved the same port groups with
the same margins, its repair opened no path and changed no cell, and its one detailed route (3,715 s,
22,105, 2,933, 1,827, 53, 8, 7, 7, 1, 1, 1, 1 and 0 markers) ended with +10.4 ps of setup at SS and
+11.4 ps of hold at FF, with no route repair, as in h1b.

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
4_cts.sdc                        the same commands, the register file's two derates in another
                                 order
5_1_grt.odb                      8 bytes longer than h1's: the router's pin access numbers the
                                 access points of one cell class in an order that depends on its
                                 threads (record m2_release.rst), as in run c1
5_1_grt.sdc, route.guide,        the same
route_repair_in.odb,
route_repair_out.odb,
5_2_route.odb, 5_route.odb,
5_route.sdc, 5_3_fillcell.odb,
6_1_fill.odb, 6_final.odb,
6_final.v, 6_final.def,
6_final.sdc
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
                                 order
6_final.gds, 6_1_merged.gds      the same once the date words are zeroed (from the ``revb_final``
                                 run by hand)
6_final.spef,                    the same without their ``*DATE`` lines
route_repair_in.spef,
route_repair_out.spef
===============================  ================================================================

So, unlike release run m2, whose databases from global route on carried another numbering of the access
points than r5's, this run's final databases are h1's and h1b's to the byte: the route stage's pin
access, which runs again over the whole routing, came out in h1's order.

Sign-off
--------

Revision A, step signoff_a: ``signoff run signoff/molalla_pru.toml -D flow=flow --release -j 7``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 174 s
   PASS  ir           2 of 2 items passed, 540 s
   PASS  drc          3 of 3 items passed, 671 s
   PASS  mutants      2 of 2 items passed, 703 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS molalla_pru: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

(other lines left out). The lock check was not applicable here: it compares the locked limits and the
testbench with the copies beside the checkout, and the fresh clone had none beside it, so it compared
nothing. The copies were put beside the clone at 01:12, after this sign-off run and before revision B's,
which compared them (below); the lock was also compared for revision A in a run of its own after the
release run (below). On h1's database with the copies present, the same command gave 29 checks passing,
the lock among them (record h1_hold_repair.rst).

``scripts/compare_runs.py figures`` found each of the 22 figures that ``runs/signoff.csv`` records under
molalla_pru equal to this run's, and of the 122 figures of the report only ``rtl_simulation_s``, the RTL
bench's time (1.14 s against 1.07 s), differs from those of the release bars' run on h1's database.
Setup / hold (ps): func SS +14.8 / +29.2, TT +292.1 / +16.6, FF +361.6 / +11.4; shift SS +316.9 /
+29.2, TT +376.3 / +16.6, FF +409.8 / +11.4; IR drop VDD 1.79%, VSS
1.55% at 79.0 mW; mutants 29 of 30 caught (one survivor, the test_mode stuck-at on a scan_out gate;
one proved equivalent), 20 of 20 in control.

Revision B, step signoff_b, run by hand after the stop: ``signoff run signoff/molalla_pru_revb.toml -D
flow=flow --release -j 7``, beside revision B's own checks:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 189 s
   PASS  slack        36 of 36 items passed, 234 s
   PASS  drc          3 of 3 items passed, 827 s
   PASS  ir           2 of 2 items passed, 851 s
   PASS  mutants      2 of 2 items passed, 853 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS molalla_pru_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each of the 23 figures recorded under molalla_pru_revb equals this run's. Of the 128 figures of the
report two differ from those of the release bars' run on h1b's database: ``rtl_simulation_s`` (1.014 s
against 1.291 s) and ``mutants_percent``, 93.3% against 96.7%. The mutant draw is the same; mutant 28
(bit 2 of ``excess_top + wrap`` stuck at 0 in the loop engine's wrap compare, where only bit 3
decides) was proved equivalent in revision A's run and in both of h1's runs with the release bars, and
counted as a survivor here, on the same RTL, with the same bench. Sign-off's equivalence proof of that
mutant therefore does not always decide; both figures are above the bar of 85%, and the mutant is
listed among the open items. Setup / hold (ps): func SS +10.4 / +29.3, TT +195.3 / +16.6, FF +261.8 /
+11.4; shift SS +317.5 / +29.3, TT +376.8 / +16.6, FF +410.2 / +11.4; changed cells 0%; IR drop VDD
1.79%, VSS 1.55% at 79.0 mW. The frozen check found 0 changes to the ports, clock tree, logic, outline,
pins and pin order. The port-group slacks (``scripts/port_group_slack.py`` on the SS and FF endpoint
tables) are h1's and h1b's to the line for both revisions (revision B at SS: sample inputs +68.6 ps,
DAC outputs +294.4 ps, report inputs +180.2 ps).

Revision A's lock, run on its own once the copies lay beside the clone: ``signoff run
signoff/molalla_pru.toml -D flow=flow --only lock --out build/signoff_lock_a``: PASS, 3 of 3 items
(SIGNOFF PARTIAL, as a run of one check is).

Own checks
----------

Steps own_checks_a and own_checks_b (``make own_checks``, for revision B with ``FINAL`` on its results):

.. code-block:: text

   PASS  scan_shift            PASS  scan_shift fails on its bad input
   PASS  xprop                 PASS  xprop fails on its bad input
   PASS  vt_share              PASS  vt_share fails on its bad input
   PASS  outline               PASS  outline fails on its bad input
   PASS  clock_tree            PASS  clock_tree fails on its bad input
   PASS  idle_power            PASS  idle_power fails on its bad input

Both revisions gave these twelve lines. Figures, revision A / revision B, each equal to h1's and h1b's:
SLVT share 0.19% of 74,391 cells for both; core_clk insertion 316.5 / 314.5 ps and skew 77.9 / 76.2 ps
at SS; sample input registers up to 17.9 / 18.9 ps off the mean arrival at SS; clock-pin slew at TT
49.7 / 51.7 ps; idle power 1.295 of 40.131 mW / 1.295 of 40.130 mW of standard cells at TT, 3.2% in
both. Revision A's clock tree, SLVT share and idle power reports are h1's line for line once the work
folder's paths and the run times are taken out. Revision A's own checks took 24 min 35 s beside its
sign-off (11 min 51 s); revision B's 26 min 38 s beside its sign-off (14 min 23 s), run by hand.

The scan shift and four-state checks, each with its bad input, and the idle power check write their
reports into ``build/checks`` whatever the revision (the others into ``build/checks/revb`` for revision
B), so revision B's reports of those replaced revision A's in the run's folder; revision A's figures
above were read before.
Each check's own log stays apart (``build/flow/revb_checks`` for revision B).

Hand-off and its checks
-----------------------

Steps handoff_a (inside ``make signoff``) and handoff_b (by hand) wrote both revisions' views and
every row of ``handoff/MANIFEST.csv`` with run ``flow/results/asap7/molalla_pru/base`` (or ``.../revb``)
and commit 6df5ac6; the file is kept as ``runs/m3_handoff_manifest.csv``, and the committed
``handoff/MANIFEST.csv`` still lists release 1.0's views, since release 1.1 is not made. Against h1's
manifest (``runs/h1_handoff_manifest.csv``, by ``scripts/compare_runs.py manifest``) all 28 rows have the
same checksum in their comparison's form, the two database views included, since the final databases
are h1's and h1b's bytes.

The view checks of each revision passed and each failed on its bad input alone:

- revision A: ``make model_check``: 349 ports on model and block at each corner, every port group's
  worst setup and hold within 2.7 ps of the block's (at most 10 ps); the model with one output arc moved
  by 20 ps failed on sample output setup at SS alone (-17.3 ps). ``make lef_check``: size and all 349
  pins (418 rectangles) equal; the copy with ``mod_valid`` moved failed on that pin alone. ``make
  netlist_check``: 347 ports, 74,752 instances and 74,996 nets equal; the copy with one NAND gate's
  inputs swapped failed on two nets each side, ports and instances passing.
- revision B: the same, every port group within 2.8 ps, the bad model failing on sample output setup
  at SS alone (-17.4 ps), the abstract's 349 pins equal (the report bus on M5 of the north edge), the
  netlist's ports, instances and nets equal.

The mean clock arrivals that the model check measures on the block, with which a chip times the models
against the port budgets (integration note, Checks of the views), at SS / TT / FF: revision A core_clk
249.0 / 187.6 / 152.9 ps, rpt_clk 85.9 / 64.5 / 52.4 ps, reg_clk 63.5 / 48.7 / 40.2 ps; revision B
core_clk 249.3 / 187.8 / 153.1 ps, rpt_clk 86.2 / 64.8 / 52.7 ps, reg_clk 63.2 / 48.4 / 39.9 ps.

After the run, in the same clone: ``make handoff_check REVISION=A`` and ``make handoff_check
REVISION=B``, side by side, wrote each revision's views again into ``build/handoff_check`` and matched
all 14 rows of each (03:26 to 03:35).

What was not run
----------------

- A release run that goes through: ``make signoff`` stopped at revision B's final step, and the steps
  after it ran by hand. The lanes' last part (revision B's sign-off beside its own checks, then its
  hand-off) ran with the Makefile's commands, but not as part of one ``make signoff``.
- The lock check in revision A's release-bar run, which found no locked copies beside the fresh clone;
  it passed in a run of its own afterwards, and in revision B's sign-off.
- No simulation or top-level run reads the netlist or LEF views; no check compares the Liberty models
  with sign-off's own timing, only with the block's timing in OpenROAD (integration note).
