m2: the release run of release 1.0
==================================

Run m2 is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit 46315bb, with build/ linked
to a new, empty folder under /var/cache, seven threads, started on 2026-12-26 at 21:20 UTC. Beside it ran
only single-thread OpenROAD sessions of one to two minutes that read finished databases for the
comparison below (a few during the first minutes of revision A's first detailed route, two before
revision B's), and CI, which ran beside revision A's sign-off (see below). It is the release run: both sign-off runs in it carry ``--release``, and its verdicts are
the release verdicts.

Steps
-----

The step log (``build/flow/steps.csv``, written by ``scripts/step_time.sh``: start, wall time, peak
memory of the largest process, exit status), with the times of the recorded runs on a quiet machine
(r4 for the stages up to global route, r5 for the route stage and after, r5b for revision B):

============  =========  ============  ===========  ===============================================
Step          Start      Wall time     Peak memory  Recorded runs
============  =========  ============  ===========  ===============================================
synth         21:20:26   4 min 19 s    0.9 GB       3 min 25 s (r4)
floorplan     21:24:45   2 min 49 s    1.2 GB       2 min 15 s (r4)
place         21:27:34   12 min 10 s   1.8 GB       9 min 47 s (r4)
cts           21:39:43   6 min 50 s    1.9 GB       6 min 1 s (r4)
route         21:46:34   109 min 28 s  29.3 GB      global route 10 min 4 s (r4), route stage
                                                    92 min 13 s (r5)
final         23:36:01   6 min 45 s    3.4 GB       6 min 18 s (r5)
views         23:42:47   3 min 48 s    1.5 GB       4 min 6 s (m1)
revb_pins     23:46:34   1 min 36 s    2.2 GB       1 min 24 s (r5b)
revb_grt      23:48:10   2 min 33 s    2.4 GB       2 min 15 s (r5b)
revb_route    23:50:43   85 min 11 s   27.5 GB      67 min 54 s (r5b)
revb_final    01:15:55   7 min 56 s    3.4 GB       6 min 22 s (r5b)
signoff_a     01:23:51   24 min 49 s   10.7 GB      18 to 20 min (r5, alone)
own_checks_a  01:48:40   32 min 2 s    2.6 GB       about 17 min (r5)
signoff_b     02:20:42   23 min 34 s   10.7 GB      18 min (r5b)
own_checks_b  02:44:16   34 min 26 s   2.6 GB       about 17 min (r5b)
handoff_a     03:18:42   12 min 21 s   1.5 GB       \-
handoff_b     03:31:03   12 min 4 s    1.5 GB       \-
============  =========  ============  ===========  ===============================================

The whole run took 6 h 22 min 41 s, from 21:20:26 to 03:43:07 on 2026-12-27, and ``make`` ended with
exit status 0.

Revision A's route step holds global route (10 min 21 s) and the route stage (98 min 39 s). The first
detailed route took 3,658 s with markers per pass of 21,654, 2,789, 1,856, 34, 3, 3 and 0, as in r5. The
route repair then saw the same setup miss as r5 on the flow's extraction, -3.9 ps at SS, swapped the same
one cell to SLVT, found the same three nets without wire after the incremental global route, and the
second detailed route (1,924 s, 27 then 0 markers) ended with +16.6 ps of setup at SS and +5.1 ps of
hold at FF on the flow's extraction, as in r5. Revision B's route step took longer than r5b's with the same result: its
detailed route took 4,702 s against 3,715 s, with the same markers per pass (21,526, 2,762, 1,844, 60,
10, 9, 6, 6, 0), and its first pass used 2 h 9 min of processor time against r5b's 1 h 50 min for the
same work, so the machine ran slower per core than during r5b; the route repair again found no hold or
setup miss on the flow's extraction (SS setup +19.1 ps, FF hold +5.4 ps), changed no cell and ran no
second detailed route.

Comparison with the signed-off runs
-----------------------------------

Every file of the results folders was compared by sha256 with its namesake of the signed-off run, r5's
``flow_r5/results/asap7/molalla_pru/base`` for revision A and r5b's ``flow_r5/results/asap7/molalla_pru/revb``
for revision B, by ``scripts/compare_runs.py files``, which compares a GDS also with the date words of its
BGNLIB and BGNSTR records zeroed and a SPEF also without its ``*DATE`` line. The script was seen to fail
on a netlist with one added byte, on a missing file and on a GDS with one byte changed outside a date
record, and to pass a GDS that differed only in a date word.

Revision A against r5:

===============================  ================================================================
Files                            Result
===============================  ================================================================
1_synth.odb, 1_2_yosys.sdc       the same
1_2_yosys.v,                     differ only in the ``src`` attributes, which name the checkout's
1_1_yosys_canonicalize.rtlil,    folder (``tmp/rel2/main`` for ``work/main``); the same once the
mem.json                         folder is taken out of the paths
2_floorplan.odb and its steps,   the same
3_place.odb and its steps,
4_cts.odb, 4_1_cts.odb
route.guide, 6_final.def,        the same
6_final.v
6_final.gds, 6_1_merged.gds      the same once the date words are zeroed
6_final.spef,                    the same without their ``*DATE`` lines
route_repair_in.spef,
route_repair_out.spef
every SDC from 1_synth.sdc to    the same commands, two of them in another order (see below)
6_final.sdc
5_1_grt.odb                      differs: 32 bytes longer than r5's (see below)
route_repair_in.odb,             differ in 319 to 608 bytes, the same size (see below)
route_repair_out.odb,
5_2_route.odb, 5_route.odb,
5_3_fillcell.odb, 6_1_fill.odb,
6_final.odb
===============================  ================================================================

Revision B against r5b:

===============================  ================================================================
Files                            Result
===============================  ================================================================
5_1_grt.sdc, route.guide,        the same
6_final.def, 6_final.v
6_final.gds, 6_1_merged.gds      the same once the date words are zeroed
6_final.spef,                    the same without their ``*DATE`` lines
route_repair_in.spef,
route_repair_out.spef
6_1_fill.sdc, 6_final.sdc        the same commands, the register file's two derates in another
                                 order
5_0_pins.odb, 5_1_grt.odb        differ in 608 bytes, the same size: they carry revision A's final
                                 database's numbering of access points
route_repair_in.odb,             differ in 471 bytes, the same size (see below)
route_repair_out.odb,
6_1_fill.odb, 6_final.odb
===============================  ================================================================

The first stage that differs
----------------------------

Synthesis is the first stage whose output differs, in two ways that do not reach the layout:

- The synthesized netlist and the canonical RTLIL keep the path of each RTL file in their ``src``
  attributes, and the path counts from the flow's folder to the checkout, so it names the checkout's
  folder. ``1_synth.odb``, which the floorplan reads, is the same.
- ``1_synth.sdc`` lists the two derates of the register file macro (``set_timing_derate -cell_delay
  -early`` and ``-late`` on ``fakeregfile_128x64``) four lines earlier than r5's copy; sorted, the two
  files are the same. OpenSTA writes the derates of several library cells in the order of a set of
  pointers, which changes from one process to the next, as the hand-off's SDC views already showed. The
  flow copies this SDC from stage to stage (``1_synth.sdc`` to ``3_place.sdc`` are one file), so every later
  SDC carries the same order, and the databases that the flow writes from it are the same.

The first database that differs is the global-route database, as in run m1. Its cause was found in this
run: the detailed router's pin access, which the global-route stage runs on seven threads, creates the
access points of one class of cells in an order that depends on the threads, so their object ids differ,
while the points themselves do not. ``scripts/access_point_dump.py`` lists each instance pin's preferred
access points with their ids and places; on m2's and r5's global-route databases both lists hold 271,556
access points, the places are the same for every pin, and the ids differ on the 20 pins of four
instances of OA211x2_ASAP7_75t_SL in the loop engine (``_16544_``, ``_16553_``, ``_16629_``,
``_20246_``). The first differing bytes of the database are two lists of access point ids of that class
with 4 and 10 entries in m2 and 10 and 4 in r5, holding the same ids. In run m1 the global-route
database was 12 bytes shorter than r5's, so the order varies from run to run.

The route stage runs pin access again for the whole routing, which is why m1's route and final
databases were the same as r5's: the order came out the same there. In m2 it did not: ``6_final.odb``
differs from r5's in 608 bytes of the same size, and the dump finds the same places for every pin and
other ids on ten pins of five OA211x2_ASAP7_75t_SL instances (``_16572_`` besides the four above). The
DEF, the netlist, the GDS and the SPEFs written from the same database are the same as r5's, so the
difference lies in the access points' numbering and not in the layout; sign-off reads the final
database, and its figures are the same (below).

Revision B starts from revision A's final database, so its first two databases carry the same
difference. Its route stage runs pin access again, and its final database differs from r5b's in 471
bytes: the dump lists 272,512 access points in both, the same places for every pin, and other ids on six
pins of two OA211x2_ASAP7_75t_SL instances (``_16572_``, ``_20246_``). Its DEF, netlist, GDS and SPEFs
are the same as r5b's.

Sign-off
--------

Revision A, step signoff_a: ``signoff run signoff/molalla_pru.toml -D flow=flow --release -j 7``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 386 s
   PASS  drc          3 of 3 items passed, 1277 s
   PASS  ir           2 of 2 items passed, 1476 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS molalla_pru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``scripts/compare_runs.py figures`` found each of the 22 figures that ``runs/signoff.csv`` records under
molalla_pru equal to this run's, and of the 122 figures of the report only ``rtl_simulation_s``, the RTL
bench's time (2.241 s against 2.233 s), differs from those of the release bars' run on r5's database
(run record m1). Setup / hold (ps): func SS +16.6 / +28.9, TT +279.7 / +20.1, FF +350.2 / +12.2; shift
SS +316.3 / +25.0, TT +376.0 / +16.1, FF +409.5 / +9.1; IR drop 1.796% at 79.70 mW;
clock-pin slew 50.1 ps. The port-group slacks (``scripts/port_group_slack.py`` on the SS and FF endpoint
tables) are r5's to the line, and sign-off's endpoint tables, parasitics and power files are r5's once
paths, dates and the order of lines are taken out (26 files compared, the power SDC differing only in
its date line).

Revision B, step signoff_b: ``signoff run signoff/molalla_pru_revb.toml -D flow=flow --release -j 7``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 313 s
   PASS  slack        36 of 36 items passed, 383 s
   PASS  ir           2 of 2 items passed, 1286 s
   PASS  drc          3 of 3 items passed, 1337 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS molalla_pru_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each of the 23 figures recorded under molalla_pru_revb equals this run's, and of the 128 figures of the
report only ``rtl_simulation_s`` (2.061 s against 2.259 s) differs from those of the release bars' run on
r5b's database. Setup / hold (ps): func SS +19.1 / +32.0, TT +183.0 / +22.6, FF +252.2 / +11.6; shift SS
+317.0 / +23.9, TT +376.7 / +16.0, FF +410.3 / +8.2; changed cells 0.045% (35 added of 77,936); IR drop
1.796% at 79.72 mW. The frozen check found 0 changes to the ports, clock tree, logic, outline, pins and pin
order. The port-group slacks are r5b's to the line (sample inputs +45.9 ps at SS, DAC outputs +293.5 ps,
report inputs +179.7 ps), and the 26 endpoint, parasitics, drop and power files are r5b's once paths,
dates and line order are taken out.

Revision A's sign-off took 24 min 49 s, longer than r5's 18 to 20 minutes, because CI (``.ci/run`` on a
fresh clone of commit e9b2b6c, the sources of 46315bb with two scripts added that the run does not call)
ran beside it from 01:23:54 for 1,457 s, and passed. Revision B's took 23 min 34 s with nothing beside
it, so the machine also ran slower than during r5b, as revision B's route showed.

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

Both revisions gave these twelve lines. Figures, revision A / revision B: SLVT share 0.13% of 77,549 /
77,584 cells; core_clk insertion 322.9 / 322.0 ps and skew 87.1 / 85.3 ps at SS; sample input registers
3.9 to 17.6 / 4.9 to 19.0 ps off the mean arrival; clock-pin slew at TT 50.1 / 49.1 ps; idle power 1.337
of 40.812 mW / 1.351 of 40.824 mW of standard cells at TT, 3.3% in both. The clock tree reports of the
three corners are those of r5 and r5b line for line below their headers, which name the work folder.

Hand-off
--------

Steps handoff_a and handoff_b wrote both revisions' views and rewrote every row of
``handoff/MANIFEST.csv`` with run ``flow/results/asap7/molalla_pru/base`` (or ``.../revb``) and commit
46315bb; the manifest committed with this record is that file. Against the manifest of r5 and r5b
(``scripts/compare_runs.py manifest``), 26 of the 28 rows have the same checksum in their comparison's
form: GDS without dates, SPEF without ``*DATE``, netlist and LEF by bytes, Liberty and SDC sorted. The two
database views (``revA/molalla_pru.odb.gz``, ``revB/molalla_pru.odb.gz``) differ, since they are copies
of the final databases, whose access point numbering differs (above).

After the run, in the same checkout: ``make handoff_check REVISION=A`` wrote revision A's views again and
matched all 14 rows; ``make handoff_check REVISION=B`` matched all 14 rows of revision B; ``make
handoff_check_bad`` failed on the changed netlist checksum alone for each revision, as it must.

What was not run
----------------

- ``make revb_clock_bad`` and ``make revb_pin_bad``, which are not part of ``make signoff``: the frozen
  check's failure on its two bad copies was shown on r5b (record r5b) and not again on this run's
  databases.
- No check compares the hand-off's Liberty models with sign-off's timing, nor reads its netlist or LEF
  views in a simulation or a top-level run (release notes).
- The step times are not those of a quiet machine of r4 to r5b's speed: the first pass of revision B's
  detailed route used 18% more processor time than r5b's for the same markers, and CI shared the machine
  during revision A's sign-off.
