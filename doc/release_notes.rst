Molalla-PRU release notes
=========================

Release 1.1
-----------

Release 1.1 recovers the area and power that release 1.0's hold repair cost, with both revisions
signed off again. Its function, RTL, testbench, pins, budgets and outline are release 1.0's.

Release 1.1 is commit 2d0ae28 (tag ``release-1.1``). ``make signoff SIGNOFF_FLAGS=--release``, run once
from a clean checkout of that commit with an empty work folder (release run m4, record
``runs/m4_release.rst``), rebuilt both revisions from the committed files and gave SIGNOFF PASS with the
release bars on both: revision A with 29 checks passing and revision B with 30. The own checks passed
on both final databases, and the hand-off's model, abstract and netlist checks on both revisions' views,
each failing on its bad input. Every final database, netlist, DEF, GDS (dates zeroed) and SPEF of the
run is byte for byte that of the signed-off runs, h1 for revision A and h1b for revision B, and every
recorded sign-off figure equals its row in ``runs/signoff.csv``. The figures below are therefore both
those of h1 and h1b and of the release run.

The signed-off runs were recorded at commit f7d4ac9. Revision A was signed off with
``signoff run signoff/molalla_pru.toml -D flow=flow_h1 --record`` on attempt h1's final database, and
revision B with ``signoff run signoff/molalla_pru_revb.toml -D flow=flow_h1 --record`` on run h1b,
revision B's ECO on that database.

Its changes against release 1.0:

- The scan chains are ordered leaf by leaf along the built clock tree, and the hold repair takes 10 ps
  for scan hops within one leaf and 20 ps for every other endpoint, with the kit's HB*xp67 hold cells
  (specification, Modes and scan and Hold repair; design review H1 to H6). Hold cells fall from 4,358
  to 1,052 (the target was at most 2,179), and revision B's ECO changes no cell. The breakdown behind
  the change is ``runs/b0_hold_breakdown.rst`` and the attempt ``runs/h1_hold_repair.rst``.
- The Liberty views are written with the SPEF read after the SDC, so the 10 fF port load is no longer
  counted twice (Known problems of release 1.0); ``make model_check``, ``make lef_check`` and
  ``make netlist_check`` check each revision's models, abstract and netlist against its final database
  inside ``make signoff``.
- ``make signoff`` runs two lanes of seven threads side by side where memory allows, and runs the flow
  goals of one sub-make in order (``-j1``) inside the lanes.
- Sign-off's frozen check is no longer run by the project on broken copies of revision B.

=================================================  ==========================  ==========================
Figure                                             release 1.0 (r5, r5b, m2)   release 1.1 (h1, h1b, m4)
=================================================  ==========================  ==========================
standard cells after routing                       81,679                      78,521
hold cells (after the tree + at global route)      4,082 + 276 = 4,358         992 + 60 = 1,052
hold cells added by revision B's ECO               35                          0
cell area, sign-off, A / B                         10,051 / 10,054 um2         9,854.7 / 9,854.7 um2
standard-cell power at TT, A: full load and idle   40.812 and 1.337 mW         40.131 and 1.295 mW
core_clk insertion and skew at SS, A               322.9 and 87.1 ps           316.5 and 77.9 ps
core_clk insertion and skew at SS, B               322.0 and 85.3 ps           314.5 and 76.2 ps
setup, func, SS / TT / FF, A                       +16.6 / +279.7 / +350.2 ps  +14.8 / +292.1 / +361.6 ps
setup, func, SS / TT / FF, B                       +19.1 / +183.0 / +252.2 ps  +10.4 / +195.3 / +261.8 ps
hold, func, SS / TT / FF, A                        +28.9 / +20.1 / +12.2 ps    +29.2 / +16.6 / +11.4 ps
hold, shift, SS / TT / FF, A                       +25.0 / +16.1 / +9.1 ps     +29.2 / +16.6 / +11.4 ps
hold, func, SS / TT / FF, B                        +32.0 / +22.6 / +11.6 ps    +29.3 / +16.6 / +11.4 ps
hold, shift, SS / TT / FF, B                       +23.9 / +16.0 / +8.2 ps     +29.3 / +16.6 / +11.4 ps
route step / B's route step, release runs          109 min 28 s / 85 min 11 s  88 min 53 s / 56 min 36 s
peak memory of those steps                         29.3 / 27.5 GB              28.6 / 27.2 GB
=================================================  ==========================  ==========================

Release 1.0's figures are those of runs r5 and r5b, which release run m2 gave again, and of
``runs/signoff.csv`` at commit 46315bb; release 1.1's are of h1's and h1b's sign-off runs and own
checks, which release run m4 gave again. The route times are those of the release runs m2 and m4.

Release run
~~~~~~~~~~~

Run m4 (record ``runs/m4_release.rst``) ran from 2026-12-28 04:12 to 08:20 UTC on a fresh clone of
2d0ae28 with an empty work folder, seven threads a lane, 4 h 7 min 52 s in all, and ended with exit
status 0. No other flow, sign-off or CI job ran beside it. Revision A was signed off with
``signoff run signoff/molalla_pru.toml -D flow=flow --release`` and revision B with
``signoff run signoff/molalla_pru_revb.toml -D flow=flow --release``, and ``make handoff_check`` matched
all 14 manifest rows of each revision. Its steps, wall time and peak memory:

===============  ===========  ===========  ===============  ===========  ===========
Step             Wall time    Peak memory  Step             Wall time    Peak memory
===============  ===========  ===========  ===============  ===========  ===========
synth            2 min 58 s   0.9 GB       revb_pins        1 min 35 s   2.1 GB
floorplan        2 min 12 s   1.2 GB       revb_grt         1 min 22 s   2.4 GB
place            10 min 33 s  1.8 GB       revb_route       56 min 36 s  27.2 GB
cts              4 min 45 s   1.9 GB       revb_final       5 min 2 s    3.2 GB
route            88 min 53 s  28.6 GB      signoff_b        13 min 13 s  10.6 GB
final            4 min 29 s   3.2 GB       own_checks_b     25 min 54 s  2.6 GB
views            2 min 21 s   1.4 GB       handoff_b        8 min 45 s   1.4 GB
signoff_a        14 min 47 s  10.6 GB      model_check_b    3 min 53 s   1.4 GB
own_checks_a     27 min 51 s  2.6 GB       lef_check_b      3 s          0.3 GB
handoff_a        7 min 57 s   1.4 GB       netlist_check_b  39 s         0.6 GB
model_check_a    3 min 20 s   1.4 GB
lef_check_a      3 s          0.3 GB
netlist_check_a  36 s         0.6 GB
===============  ===========  ===========  ===============  ===========  ===========

After the views the steps ran in two lanes: A's sign-off beside A's own checks, then B's pins, global
route and route beside A's hand-off and view checks, then B's final step, B's sign-off beside B's own
checks, and B's hand-off and view checks. The route step holds global route (9 min 2 s) and the route
stage (79 min 35 s), whose route repair swapped one cell to SLVT and routed again (second detailed
route 1,285 s).

Compared with the signed-off runs by sha256 (``scripts/compare_runs.py``), revision A's databases from
synthesis to the clock tree and from the route guide to the final database, its netlist, DEF, GDS (dates
zeroed) and SPEF (without ``*DATE``) are h1's byte for byte, and all of revision B's results are h1b's.
Only the global-route database differs, by 24 bytes, in the access-point numbering of one cell class,
which the route stage then makes again in h1's order. The SDCs hold the register file's two derates in
another order, and the synthesized netlist names the checkout's folder in its ``src`` attributes. All 28
rows of the run's manifest equal h1's (``runs/h1_handoff_manifest.csv``). Of all the reports' figures
only the RTL bench's time and the mutant score differ from release run m3's (Known problems).

The first release run of 1.1, m3 on commit 6df5ac6 (record ``runs/m3_release.rst``), had stopped with
exit status 2 in revision B's final step, because the Makefile called the flow's report and GDS goals in
one sub-make that under the lanes of ``make signoff`` started both together; commit fdec7a3 runs them in
order, and m4 went through.

Rebuilding the hand-off views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

As for release 1.0 (below), on a checkout of commit 2d0ae28: ``make signoff SIGNOFF_FLAGS=--release``
builds both revisions, signs them off and writes both hand-offs, in about 4 h 8 min on seven threads a
lane. The manifest committed with the release names run m4 (``flow/results/asap7/molalla_pru/base`` and
``.../revb``) and commit 2d0ae28 for every row. The views are those of release 1.0's list below, and the
Liberty models are now checked against the block's own timing by ``make model_check`` (integration
note, Checks of the views), the abstract against the final database by ``make lef_check`` and the
netlist's ports, instances and connections by ``make netlist_check``.

Known problems
~~~~~~~~~~~~~~

- Sign-off's equivalence proof of one mutant (bit 2 of a 4-bit sum compared with 8 in the loop engine,
  where only bit 3 decides) does not always decide: the same RTL and bench gave 29 of 30 mutants caught
  in some runs and 28 of 30 in others (29 of 30, 96.7%, in h1's runs with the release bars, m3's revision A and m4's revision B; 28 of 30, 93.3%, in m3's revision B and m4's revision A). Both figures are above the bar of 85%.
- The four-state simulation keeps bits of the loop engine's fill count unknown through the core reset,
  as in release 1.0; no output depends on them.
- The scan shift, four-state and idle power own checks write their reports into one folder for both
  revisions, so in ``make signoff`` revision B's reports of those replace revision A's; each check's
  log stays apart, and each revision's verdict is printed when it runs.
- The Liberty models hold no early clock-to-output arc, so a hold check at an output uses the late
  arrival and overstates hold at FF by up to 7.7 ps on ``rpt_ready`` in run m4 (integration note,
  Checks of the views).

Revision A
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - State
   * - Signed-off run
     - h1, the flow of commit 09ca846 from the clock tree on (the release commit builds it unchanged),
       sign-off recorded in ``runs/signoff.csv``; rebuilt byte for byte by release run m4 (commit
       2d0ae28)
   * - Sign-off verdict
     - SIGNOFF PASS, 28 checks passing on h1 (recorded); in release run m4, with ``--release``, SIGNOFF
       PASS, 29 checks passing (frozen, antenna, rebuilt, levels and faults not applicable)
   * - Own checks
     - scan shift (16 chains), four-state simulation, SLVT share (0.19%), outline, clock tree and idle
       power pass
   * - Hold cells
     - 992 after the tree and 60 at global route, 1,052 in all (release 1.0: 4,358)
   * - Setup, func
     - SS +14.8 ps, TT +292.1 ps, FF +361.6 ps
   * - Hold, func / shift
     - SS +29.2 / +29.2 ps, TT +16.6 / +16.6 ps, FF +11.4 / +11.4 ps
   * - Port groups at SS, setup
     - sample inputs +168.8 ps at 400 ps, DAC outputs +373.4 ps at 400 ps, report inputs +179.2 ps at
       560 ps
   * - Static IR drop at full load
     - VDD 1.79%, VSS 1.55% at 79.0 mW
   * - Sample port registers
     - 17.9 ps from core_clk's mean arrival at SS (sign-off's bar 50 ps, design review 35 ps)
   * - Clock tree at SS
     - core_clk insertion 316.5 ps, skew 77.9 ps; clock-pin slew at TT 49.7 ps
   * - Idle power
     - 3.2% of full load, 1.295 of 40.131 mW of standard cells at TT (windows as in release 1.0,
       activity from the workload run on the final netlist)
   * - Die
     - 193.968 x 125.280 um, 78,521 standard cells after routing, 9,854.7 um2 of cell area (sign-off)
   * - Hand-off views
     - written by release run m4 (``make handoff REVISION=A`` inside ``make signoff``) and listed in
       ``handoff/MANIFEST.csv`` (run flow/results/asap7/molalla_pru/base, commit 2d0ae28); model,
       abstract and netlist checks pass, every port group's model within 2.7 ps of the block

Revision B
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - State
   * - ECO
     - ``make revb`` (``flow/eco_revb_pins.tcl``, ``flow/eco_revb.tcl``, ``flow/eco_revb_route.tcl``) on
       revision A's final database
   * - Signed-off run
     - h1b, the same ECO on h1's final database, sign-off recorded in ``runs/signoff.csv`` under
       molalla_pru_revb; rebuilt byte for byte by release run m4 (commit 2d0ae28)
   * - Sign-off verdict
     - SIGNOFF PASS, 29 checks passing on h1b (recorded); in release run m4, with ``--release``,
       SIGNOFF PASS, 30 checks passing (antenna, rebuilt, levels and faults not applicable)
   * - Own checks
     - scan shift (16 chains), four-state simulation, SLVT share (0.19%), outline, clock tree and idle
       power pass
   * - Changed pins
     - the 68 report pins only, on M5 at the north edge
   * - Changed cells
     - none: every port group kept its margin at revision B's budgets, so the repair opened no path
       (release 1.0: 35 hold buffers added, 0.045%)
   * - Setup, func
     - SS +10.4 ps, TT +195.3 ps, FF +261.8 ps
   * - Hold, func / shift
     - SS +29.3 / +29.3 ps, TT +16.6 / +16.6 ps, FF +11.4 / +11.4 ps
   * - Port groups at SS, setup
     - sample inputs +68.6 ps at 500 ps, DAC outputs +294.4 ps at 480 ps, report inputs +180.2 ps at
       560 ps
   * - Static IR drop at full load
     - VDD 1.79%, VSS 1.55% at 79.0 mW
   * - Sample port registers
     - 18.9 ps from core_clk's mean arrival at SS (revision A 17.9 ps)
   * - Clock tree at SS
     - core_clk insertion 314.5 ps, skew 76.2 ps; clock-pin slew at TT 51.7 ps
   * - Idle power
     - 3.2% of full load, 1.295 of 40.130 mW of standard cells at TT
   * - Hand-off views
     - written by release run m4 (``make handoff REVISION=B`` inside ``make signoff``) and listed in
       ``handoff/MANIFEST.csv`` (run flow/results/asap7/molalla_pru/revb, commit 2d0ae28); model,
       abstract and netlist checks pass, every port group's model within 2.8 ps of the block

Release 1.0
-----------

Release 1.0 is to deliver the transmit pre-rotation unit ``molalla_pru`` on ASAP7 at 1.0 GHz in two
revisions. Revision A has the report bus on the west edge. Revision B is an ECO on revision A's routed
database that moves the report bus to the west end of the north edge and tightens the modulator input
budget to 500 ps and the DAC output budget to 480 ps. Pins, clocks, budgets, supply and scan are given
in the integration note.

Release 1.0 is commit 46315bb (tag ``release-1.0``). ``make signoff SIGNOFF_FLAGS=--release``, run once
from a clean checkout of that commit with an empty work folder (run m2, record ``runs/m2_release.rst``),
rebuilt both revisions from the committed files and gave SIGNOFF PASS with the release bars on both:
revision A with 29 checks passing and revision B with 30. The own checks passed on both final databases,
and each failed on its bad input. Every database, netlist and GDS of the run is byte for byte that of the
signed-off runs, r5 for revision A and r5b for revision B, apart from the differences listed in the
record, none of which reaches the layout, and every sign-off figure equals the recorded one. The figures
below are therefore both those of the release run and of r5 and r5b.

Revision A was signed off on run r5 (record ``runs/r5_closing.rst``) and revision B on run r5b (record
``runs/r5b_revision_b.rst``). The hold margin of 20 ps cost 2,797 cells and 203 um2 against run r3
(design review P7), which release 1.1 recovered. Release 1.0's layout (run r5) is ``runs/routed.png``.

Release run
~~~~~~~~~~~

Run m2 (record ``runs/m2_release.rst``) ran from 2026-12-26 21:20 to 2026-12-27 03:43 UTC on a fresh clone of
46315bb with an empty work folder, seven threads, 6 h 22 min 41 s in all, and ended with exit status 0.
Its steps ran one after the other, with these wall times and peak memory:

=========  ============  ===========  ============  ===========  ===========
Step       Wall time     Peak memory  Step          Wall time    Peak memory
=========  ============  ===========  ============  ===========  ===========
synth      4 min 19 s    0.9 GB       revb_pins     1 min 36 s   2.2 GB
floorplan  2 min 49 s    1.2 GB       revb_grt      2 min 33 s   2.4 GB
place      12 min 10 s   1.8 GB       revb_route    85 min 11 s  27.5 GB
cts        6 min 50 s    1.9 GB       revb_final    7 min 56 s   3.4 GB
route      109 min 28 s  29.3 GB      signoff_a     24 min 49 s  10.7 GB
final      6 min 45 s    3.4 GB       own_checks_a  32 min 2 s   2.6 GB
views      3 min 48 s    1.5 GB       signoff_b     23 min 34 s  10.7 GB
handoff_a  12 min 21 s   1.5 GB       own_checks_b  34 min 26 s  2.6 GB
handoff_b  12 min 4 s    1.5 GB
=========  ============  ===========  ============  ===========  ===========

Its netlists, DEFs, GDS (dates zeroed) and SPEFs (without ``*DATE``) are those of r5 and r5b byte for
byte. Its databases from global route on differ (by 32 bytes of length at global route, in a few hundred
bytes of the same size after it), because the router's pin
access, which runs on seven threads, numbers the access points of one cell class in an order that
changes between runs; the points and the layout are the same. For the same reason the database views
in the manifest have other checksums than r5's and r5b's, while the other 26 views match.

Rebuilding the hand-off views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On a checkout of the release commit (``git checkout release-1.0``),
``make signoff SIGNOFF_FLAGS=--release`` builds both revisions, signs them off and writes both hand-offs
into ``handoff/revA`` and ``handoff/revB``, with their rows in ``handoff/MANIFEST.csv``; it takes about
six and a half hours on seven threads. Once the work folder holds both final databases,
``make handoff REVISION=A`` and ``make handoff REVISION=B`` write one revision's views again, and
``make handoff_check REVISION=A`` (or ``B``) writes them into ``build/handoff_check`` and compares each
file with its manifest row, in the form named in the row's ``compare`` column. The manifest committed
with the release names run m2 (``flow/results/asap7/molalla_pru/base`` and ``.../revb``) and commit
46315bb for every row.

What each view was checked against:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Checked against
   * - ``molalla_pru.odb.gz``
     - a copy of the final database that sign-off read (placement, routing, extraction, timing, IR drop
       and, for revision B, the frozen check against revision A); the manifest compares its bytes
   * - ``molalla_pru.gds.gz``
     - a copy of the final stage's GDS, on which sign-off ran its DRC and LVS; the manifest compares it
       with the date words zeroed
   * - ``molalla_pru.v.gz``
     - written from the same final database without physical-only cells; sign-off's equivalence and
       gate-level bench read the netlist of that database, not this file, and no simulation reads the
       file itself; the manifest compares its bytes
   * - ``molalla_pru.lef.gz``
     - written from the final database by OpenROAD's abstract writer; no check reads the LEF itself;
       the manifest compares its bytes
   * - ``molalla_pru_slow.lib.gz``, ``_typical``, ``_fast``
     - written by OpenSTA from the final database and the SPEF view, one corner a session, func mode;
       the manifest compares them with the statements of every group sorted. No check compared the
       arcs with the block's timing at the release. The own check added since (``make model_check``)
       shows that every output's clock-to-output arc of these models is late by 33 ps at SS, 20 ps at
       TT and 14 ps at FF, because the SPEF was read before the SDC and the 10 fF port load counted
       twice (Known problems)
   * - ``molalla_pru.spef.gz``
     - extracted from the final database with the kit's rules and via resistances, as sign-off
       extracts; it is not compared with sign-off's own extraction; the manifest compares it without its
       ``*DATE`` line
   * - ``molalla_pru_MODE_CORNER.sdc.gz``
     - the constraints of each mode as sign-off reads them at that corner, written by OpenSTA after
       reading ``constraints/func.sdc`` or ``constraints/shift.sdc``; the manifest compares their
       commands sorted

Known problems
~~~~~~~~~~~~~~

The Liberty models of both revisions overstate every output's clock-to-output delay by 33 ps at SS,
20 ps at TT and 14 ps at FF. A chip that times setup against them is pessimistic by that much, and one
that times hold at the block's outputs is optimistic by up to 14 ps at FF. Setup and hold of the inputs
are exact. Models written by the view script of a later commit, which reads the SPEF after the SDC,
agree with the block within 2.4 ps per port group (integration note, Checks of the views).

Revision A
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - State
   * - Closing run
     - r5, the flow of commit b7bddf6 (stages up to global route from r4, commit 38743b4, the same
       scripts), sign-off recorded in ``runs/signoff.csv``; rebuilt by release run m2 (commit 46315bb)
       with the same figures
   * - Sign-off verdict
     - SIGNOFF PASS, 28 checks passing on r5 (recorded); in release run m2, with ``--release``, SIGNOFF
       PASS, 29 checks passing (frozen, antenna, rebuilt, levels and faults not applicable)
   * - Own checks
     - scan shift (16 chains), four-state simulation, SLVT share (0.13%), outline, clock tree and idle
       power pass
   * - Setup, func
     - SS +16.6 ps, TT +279.7 ps, FF +350.2 ps
   * - Hold, func / shift
     - SS +28.9 / +25.0 ps, TT +20.1 / +16.1 ps, FF +12.2 / +9.1 ps
   * - Port groups at SS, setup
     - sample inputs +145.9 ps at 400 ps, DAC outputs +373.7 ps at 400 ps, report inputs +179.7 ps at
       560 ps
   * - Static IR drop at full load
     - VDD 1.80%, VSS 1.55% at 79.7 mW
   * - Sample port registers
     - 17.6 ps from core_clk's mean arrival at SS (sign-off's bar 50 ps, design review 35 ps)
   * - Clock-pin slew at TT
     - 50.1 ps
   * - Throughput and latency
     - 2.0 samples per cycle, sample latency 11.5 cycles at zero delay and equal for both streams, 9
       cycles from a report to the taps in use and 11 to the matrix
   * - Mutants
     - 28 of 30 caught (2 survive), 20 of 20 in control
   * - Idle power
     - 3.3% of full load, 1.337 of 40.812 mW of standard cells at TT (sustained window 12,438.5 to
       14,587.5 ns, idle window 14,948.5 to 16,948.5 ns, activity from the workload run on the final
       netlist)
   * - Die
     - 193.968 x 125.280 um, 72,765 standard cells synthesized, 81,679 after routing
   * - Hand-off views
     - written by release run m2 (``make handoff REVISION=A`` inside ``make signoff``) and listed in
       ``handoff/MANIFEST.csv`` (run flow/results/asap7/molalla_pru/base, commit 46315bb)

Revision B
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - State
   * - ECO
     - ``make revb`` (``flow/eco_revb_pins.tcl``, ``flow/eco_revb.tcl``, ``flow/eco_revb_route.tcl``) on
       revision A's final database
   * - Run
     - r5b, the ECO of commit efc839f on run r5's final database, sign-off recorded in
       ``runs/signoff.csv`` under molalla_pru_revb; rebuilt by release run m2 (commit 46315bb)
       with the same figures
   * - Sign-off verdict
     - SIGNOFF PASS, 29 checks passing on r5b (recorded); in release run m2, with ``--release``,
       SIGNOFF PASS, 30 checks passing (antenna, rebuilt, levels and faults not applicable)
   * - Own checks
     - scan shift (16 chains), four-state simulation, SLVT share (0.13%), outline, clock tree and idle
       power pass; the frozen check fails on both bad copies (a resized clock buffer, a moved pin)
   * - Changed pins
     - the 68 report pins only, on M5 at the north edge from x = 0.252 to 13.116 um
   * - Changed cells
     - 35 hold buffers added, none removed, resized or moved: 0.045% of 77,936 placed cells (at most 2%)
   * - Setup, func
     - SS +19.1 ps, TT +183.0 ps, FF +252.2 ps
   * - Hold, func / shift
     - SS +32.0 / +23.9 ps, TT +22.6 / +16.0 ps, FF +11.6 / +8.2 ps
   * - Port groups at SS, setup
     - sample inputs +45.9 ps at 500 ps, DAC outputs +293.5 ps at 480 ps, report inputs +179.7 ps at
       560 ps
   * - Static IR drop at full load
     - VDD 1.80%, VSS 1.55% at 79.7 mW
   * - Sample port registers
     - 19.0 ps from core_clk's mean arrival at SS (revision A 17.6 ps)
   * - Clock-pin slew at TT
     - 49.1 ps
   * - Throughput, latency and mutants
     - as revision A
   * - Idle power
     - 3.3% of full load, 1.351 of 40.824 mW of standard cells at TT, measured as for revision A (same
       windows, activity from the workload run on revision B's final netlist)
   * - Hand-off views
     - written by release run m2 (``make handoff REVISION=B`` inside ``make signoff``) and listed in
       ``handoff/MANIFEST.csv`` (run flow/results/asap7/molalla_pru/revb, commit 46315bb)
