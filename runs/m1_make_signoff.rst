m1: make signoff from a clean checkout, stopped after revision A's views
========================================================================

Run m1 is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit b0c8db5, with build/ linked
to a new, empty folder, seven threads. It was a rehearsal of the release run: it started while revision B's
hand-off and own checks of run r5b were still running, and shared the machine with CI and with sign-off
runs for part of its time, so its step times are longer than on a quiet machine. It was stopped on purpose
once revision A's views were written, before revision B's ECO, because the remaining steps (about three
hours) could not end before the work had to land. It is not the release run.

Steps
-----

The step log (``steps.csv``, written by ``scripts/step_time.sh``), with r4's and r5's times for the same
stages on a quiet machine:

==========  =========  ============  ===========  ================================================
Step        Start      Wall time     Peak memory  r4 and r5
==========  =========  ============  ===========  ================================================
synth       17:31:37   4 min 5 s     0.9 GB       3 min 25 s
floorplan   17:35:42   2 min 41 s    1.2 GB       2 min 15 s
place       17:38:24   13 min 28 s   1.8 GB       9 min 47 s
cts         17:51:51   7 min 52 s    1.9 GB       6 min 1 s
route       17:59:44   120 min 12 s  29.4 GB      global route 10 min 4 s, route stage 92 min 13 s
final       19:59:55   7 min 46 s    3.4 GB       6 min 18 s
views       20:07:41   4 min 6 s     1.5 GB       \-
==========  =========  ============  ===========  ================================================

The route step holds global route and the route stage. Its first detailed route took 3,911 s (r5: 3,575 s)
and the second 2,114 s (r5: 1,666 s), while CI and a sign-off run used the other cores.

Comparison with run r5
----------------------

Revision A's files were compared with run r5's by sha256. All but the global-route database match byte for
byte, or match once the checkout's folder name and the write dates are taken out:

=========================  ==========================================================================
File                       Result against r5 (sha256)
=========================  ==========================================================================
1_2_yosys.v                differs only in the source paths of its ``src`` attributes, which name the
                           checkout's folder; 1_synth.odb is the same
2_floorplan.odb            the same
3_place.odb                the same
4_cts.odb                  the same
5_1_grt.odb                differs, 12 bytes shorter (see below)
5_route.odb                the same
route_repair_in.spef       the same except its ``*DATE`` line
6_final.odb                the same
6_final.v, 6_final.def     the same
6_final.spef               the same except its ``*DATE`` line
6_final.gds                the same once the date words of its BGNLIB and BGNSTR records are set to zero
                           (the hand-off's comparison)
views                      the netlist, LEF and database views, compressed with ``gzip -n``, have the
                           sha256 of revision A's rows in ``handoff/MANIFEST.csv``
=========================  ==========================================================================

The global-route database is the only one that differs. Its instances (names, masters, places,
orientations, status), nets (names, ids, connections, do-not-touch marks, non-default rules) and route
guides are the same in both, read back from each database by a short OpenROAD dump that was not kept. The first differing byte lies in a
list of object ids that holds 371 entries in r5's copy and 370 in m1's. r5's copy was written by run r4,
in another work folder, and the route stage's databases that follow from it (route_repair_in.odb,
5_route.odb) are the same in both, so the difference does not reach the layout. Its cause was not found.

The route stage repeated r5's repair exactly: setup -3.9 ps at SS on the flow's extraction after the
first detailed route, one cell swapped to SLVT, the same three nets without wire after the incremental
global route, and a second detailed route ending at 0 markers.

What was not run
----------------

- Revision B's ECO, both sign-off runs, the own checks and the hand-off views in this run: it was stopped
  after revision A's views.

Release bars on the signed-off databases
----------------------------------------

Outside this run, ``signoff run --release`` was run on r5's and r5b's final databases, each with an
``--out`` of its own (revision B's while m1's views were written, revision A's after m1 was stopped):

.. code-block:: text

   signoff run signoff/molalla_pru.toml -D flow=flow_r5 --release --out build/signoff/release_r5a -j 7
   SIGNOFF PASS molalla_pru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/molalla_pru_revb.toml -D flow=flow_r5 --release --out build/signoff/release_r5b -j 7
   SIGNOFF PASS molalla_pru_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

In both the record check compared every figure with ``runs/signoff.csv`` and passed. A first attempt at
revision B's release run, started during m1's detailed route, was stopped by a memory guard when free
memory fell under 5 GB, which confirms that no sign-off run may share the machine with a detailed
route.
