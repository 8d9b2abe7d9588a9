n2: revision B rebuilt, revision C signed off, revision D by ECO
================================================================

Run n2 follows run n1 (``n1_revision_c.rst``) in the same work folder under /var/cache, linked as
build/, on 2026-12-31 from 14:27 UTC, seven threads a job, two jobs side by side and no two detailed
routes at once. Revision A's databases are n1's (SIGNOFF PASS, m4's figures). The targets are those that
``make signoff`` calls, one after the other: ``make revb_eco``; then ``make revc_eco ECO_STAGES="route
final"`` and ``make revd_eco ECO_STAGES="route final"`` in one lane, and in the other ``make revd_eco
ECO_STAGES="patch grt"``, ``signoff_step_b``, ``own_checks_step_b``, ``view_steps_b``, then C's and D's
sign-off, own checks and view steps. Revision C's patch and global route are n1's, whose inputs did not
change. Step times are wall times from the work folder's ``steps.csv``.

The change under test is the route repair's keep-place mode (``ROUTE_REPAIR_KEEP_PLACE`` in
``flow/route_repair.tcl``, set for C and D by ``eco_layout_route``, commit af2023b): every cell placed
before the repair is locked in legalization, and a cell that the repair sizes to a wider outline keeps it
only where that outline fits at its own origin; otherwise it gets its former size back, in the threshold
voltage that the repair chose, is held, and the setup repair runs again.

Probe
-----

``make route_repair_probe`` on n1's ``revc/route_repair_in.odb`` (revision C after its first detailed
route), with the second detailed route left out: the repair read -35.2 ps at SS, resized 39 cells (2
sized up, 37 threshold-voltage swaps), gave ``u_interpolator1/_13202_`` (OR2x4 in SLVT, no room at its
origin) its former outline back as OR2x2 in SLVT, and the second setup repair found no miss. Against the
loaded database, 0 cells moved and 37 changed their master.

Revision B
----------

``make revb_eco``: pins 58 s, global route 69 s, route 3,490 s (27.4 GB), final 299 s. The route repair
ended with +10.4 ps of setup at SS and +11.4 ps of hold at FF. ``signoff run
signoff/molalla_pru_revb.toml``: SIGNOFF PASS, 30 checks, record 25 of 25 (the figures of
``runs/signoff.csv``). The own checks passed and failed on their bad inputs. The view steps passed; the
hand-off manifest that they wrote again had the committed compare checksum of every revision B file, and
the database's own checksum equal to the committed one, so revision B is release 1.1's byte for byte.
The manifest was restored to the committed file.

Revision C
----------

Route of every net (``flow/eco_revb_route.tcl``), 7,657 s for the step, 29.1 GB peak. The first detailed
route took 4,725 s with n1's counts (23,503 down to 0 in 14 iterations). The repair on the routed
extraction read -35.2 ps at SS, resized 39 cells (2 sized up, 37 threshold-voltage swaps), and the
keep-place mode gave ``u_interpolator1/_13202_`` its former outline back as in the probe; the second
setup repair found no miss. 5 nets with a resized pin lost their wires, and 237 nets had no wire after
the incremental global route and went to the second detailed route too (2,683 s, 1,119 violations at
first, 0 after nine iterations). The route stage ended with +6.5 ps of setup at SS and +11.1 ps of hold
at FF on its own extraction. Final report and GDS 250 s.

``signoff run signoff/molalla_pru_revc.toml`` with ``--record`` wrote revision C's figures to
``runs/signoff.csv``, and failed only on the row that ``signoff/pending`` still held for n1's moved cell
("nothing fails under the pending row molalla_pru_revc:frozen:placement: remove the row"); frozen
placement itself showed 0 changes. With the row removed, ``make signoff_step_c`` gave SIGNOFF PASS, 30
checks, record 25 of 25:

- setup +6.5 ps at SS (``u_register_port.command_address[9]`` to ``u_loop_engine/delay_value[9]``),
  +289.4 ps at TT, +363.7 ps at FF; hold +28.3 ps at SS, +16.8 ps at TT, +11.1 ps at FF;
- drop VDD 1.79%, VSS 1.55% at 79.2 mW; lines 100%, branches 99.2%; mutants 28 of 30, control 20 of 20;
- frozen: ports, pins, pin order, outline, clock tree and placement with 0 changes; changed cells
  1.06% (759 added, 30 resized, 0 moved, 0 removed).

Own checks (``own_checks_step_c``) passed and failed on their bad inputs: SLVT 0.23% of 75,150 cells,
core_clk insertion 317.9 ps and skew 79.2 ps at SS, sample input registers within 20.1 ps of the mean
arrival at SS, core_clk register slew 51.0 ps at TT, idle power 3.3% (1.338 of 40.335 mW at TT). The
view steps passed; the model check's register output hold-side correction at FF (3.0 ps) left 0.4 ps
to spare. The views' rows were not added to ``handoff/MANIFEST.csv``.

Revision D
----------

Patch 290 s and global route 179 s on revision B's final database: 759 cells added (1.02%), 0 resized
or moved; -52.2 ps of setup at SS on placement parasitics after the repair of the new cells (start
+14.7 ps on the same parasitics).

Revision D's route stage (``flow/eco_revb_route.tcl``) took 9,571 s, 29.4 GB peak. The first detailed
route took about 5,990 s with 23,251 violations at first and 0 after 22 iterations. The repair on the
routed extraction read -41.0 ps at SS, resized 47 cells (3 sized up, 44 threshold-voltage swaps), and
the keep-place mode gave ``u_interpolator1/_13202_`` its former outline back (OR2x4 to OR2x2, both
SLVT); the other two sized-up cells fitted at their origins, and the second setup repair found no miss.
10 nets with a resized pin lost their wires and 247 nets had no wire after the incremental global route;
the second detailed route took 3,276 s (1,205 violations, 0 after nine iterations). The route stage ended
with +8.2 ps of setup at SS and +10.2 ps of hold at FF on its own extraction. Final report and GDS 281 s.

``make signoff_step_d SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS, 29 checks (record not applicable, as
it wrote revision D's figures to ``runs/signoff.csv``):

- setup +8.2 ps at SS (``u_register_port.command_address[9]`` to ``u_loop_engine/delay_value[9]``),
  +196.6 ps at TT, +262.9 ps at FF; hold +29.3 ps at SS, +16.7 ps at TT, +10.2 ps at FF;
- drop VDD 1.79%, VSS 1.55% at 79.2 mW; lines 100%, branches 99.2%; mutants 28 of 30, control 20 of 20;
- frozen: ports, pins, pin order, outline, clock tree and placement with 0 changes against revision B;
  changed cells 1.07% (759 added, 38 resized, 0 moved, 0 removed).

Own checks (``own_checks_step_d``) passed and failed on their bad inputs: 16 scan chains, SLVT 0.24% of
75,150 cells, core_clk insertion 327.4 ps and skew 90.0 ps at SS (B: 314.5 and 76.2 ps; the tree's
cells are B's, its wires laid again by the route of every net), sample input registers within 19.0 ps
of the mean arrival at SS, core_clk register slew 50.6 ps at TT, idle power 3.3% (1.339 of 40.336 mW at
TT).

``make signoff_step_d`` again, without ``--record``: SIGNOFF PASS, 30 checks, record 25 of 25. The view
steps of D passed; the register output hold-side correction at FF (3.0 ps) left 0.9 ps to spare. The
views' rows were not added to ``handoff/MANIFEST.csv``.

Nothing of n2 ran ``make signoff`` as one command: its steps were called one at a time, in the order and
pairing that ``make signoff`` uses from its second pair of lanes on, on revision A's databases of n1.
