n1: revision A rebuilt and revision C through the route of every net
=====================================================================

Run n1 answers a ``make signoff`` that exited with status 2 at its fourth pair of lanes (revision D's
ECO beside revision C's sign-off, own checks and revision B's hand-off) on commit 3d692a2. It rebuilds
revision A from a fresh work folder under /var/cache, linked as build/, with the targets that
``make signoff`` calls, one after the other, seven threads a job, on 2026-12-31 from 03:01 UTC: ``make
views``, then ``signoff_step_a`` beside ``own_checks_step_a``, ``view_steps_a``, ``eco_source``,
``eco_synth``, ``eco_cells``, and ``make revc_eco ECO_STAGES="patch grt route final"`` with the route of
every net (``ECO_ROUTE=full``, the default from this run's commit), then ``signoff_step_c``,
``own_checks_step_c`` and the hand-off and view checks of revision C. Revisions B and D were not built
in this run. Step times are wall times from the work folder's ``steps.csv``.

Revision A
----------

Synthesis to views took 2 h 9 min (route step 98 min 22 s, 29.0 GB). ``signoff run
signoff/molalla_pru.toml`` gave SIGNOFF PASS, 29 checks passed, with run m4's figures: setup +14.8 ps at
SS, hold +11.4 ps at FF, drop 1.79%. The own checks passed, each failing on its bad input (12 min 5 s
with the idle power check beside the others). The hand-off views of A, written again, have the checksums
that the committed manifest records in its compare column for every file (the GDS without dates, the
SPEF without its date line, Liberty and constraints sorted); the model, abstract and netlist checks of
A passed and failed on their bad inputs.

Revision C
----------

- Patch 5 min 28 s, apply and global route 3 min 40 s: 759 cells added (1.02%), the spreading moved 190
  of them to a neighbouring tile; -165.8 ps of setup at SS on global-route parasitics before the repair
  of the new cells, -43.6 ps after it, as in run e2's third attempt.
- Route of every net (``flow/eco_revb_route.tcl``), 7,047 s for the step, 29.4 GB peak. The first
  detailed route took 4,379 s with 23,503, 3,501, 2,498, 272, 149, 118, 112, 64, 64, 52, 21, 19, 2 and 0
  violations (run e1's route of every net on the older patch needed 30 iterations); after five
  iterations 107 of its 118 violations lay in the tile of the new read multiplexer (x 40 to 50 um, y 60
  to 70 um), whose 2,132 signal pins are 17% more than any other 10 um tile holds (99 new cells with 524
  pins among them), and the router cleared them.
- The repair on the routed extraction read -35.2 ps at SS (``u_register_port.core_read_data[3]``) and no
  hold miss; it resized 39 cells (37 threshold-voltage swaps, 2 sized up) and reached +7.9 ps on its own
  extraction. Legalization moved one of the two sized-up cells, ``u_interpolator1._13202_``, a start
  cell, by one site. The second detailed route (2,360 s, 1,162 violations at first, 0 after six
  iterations) ended with +6.4 ps of setup at SS and +11.1 ps of hold at FF on the flow's extraction.
- Final report and GDS 4 min 59 s.

``signoff run signoff/molalla_pru_revc.toml``: 28 checks passed; slack 36 of 36 (setup +6.4 ps at SS,
hold +11.1 ps at FF, the shift mode's and revision A's port budgets included), drop 1.79% at 79.2 mW,
equiv, lvs, drc, routing, gatesim, bench, coverage (100% lines, 99.2% branches), mutants (28 of 30,
control 20 of 20), changed cells 1.06% (759 added, 31 resized, 1 moved). It failed on two checks:

- frozen, placement: ``1 changes: u_interpolator1._13202_ (was 44.334 34.02 R0, is 44.28 34.02 R0)``,
  the sized-up start cell above. The route repair (``flow/route_repair.tcl``, shared with revision A's
  route stage) locks unchanged cells in legalization but lets a resized start cell move. It stands in
  ``signoff/pending`` with this figure.
- record: ``runs/signoff.csv`` held no row for revision C. The run was repeated with ``--record``, which
  wrote revision C's rows.

Own checks of revision C (``own_checks_step_c``): scan shift (16 chains), four-state simulation, SLVT
share (0.23%), outline and clock trees (core_clk insertion 317.8 ps and skew 79.2 ps at SS, sample input
registers within 20.1 ps of the mean arrival) passed, each failing on its bad input. The idle power
check first failed on revision C with "the workload run printed no FIGURE busy_start_ns": it ran
revision A's bench, which stops on revision C's ID value and counts. With the patched copy's bench, as
sign-off runs it, it passed with 3.3% (1.339 of 40.335 mW at TT) and failed on its bad input.

Hand-off of revision C: the views were written. The model check failed on one line, the register output
hold-side correction at FF: the stated 2.5 ps left -0.1 ps to spare, since revision C's earliest register
output is ``reg_rdata[1]`` at +64.1 ps against the model's +66.6 ps (a difference of 2.6 ps, 2.2 ps in
m4). The stated correction is now 3.0 ps, by the table's own rule. The views' rows are not in the
committed manifest, which records the release's views.

``n1_revc_routed.png`` is revision C's final database coloured by unit (``make image IMAGE_STAGE=6_final``
with ``FINAL`` set to revision C's results), drawn as revision A's ``h1_routed.png`` is.
