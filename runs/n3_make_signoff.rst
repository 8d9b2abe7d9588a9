n3: make signoff from a clean checkout of 2cc37fa, stopped in revision B's route
=================================================================================

Run n3 is ``make signoff`` with no other arguments, on a clean clone of commit 2cc37fa (``git clone``,
no local change) under /var/cache, with an empty work folder, on 2026-12-31 from 22:31:32 UTC, on a
machine of 15 cores (Intel Xeon at 2.00 GHz) and 47 GB. Nothing else ran on the machine beside it. The
run did not end. At 04:07 UTC on 2027-01-01, when this record was written, it stood in revision B's
first detailed route (third iteration), and the session's stop, which follows, ends it. It gives no exit
status, and no level of it counts as signed off by a whole ``make signoff``. Step times are wall times and peak
memory that of the largest process, from the work folder's ``steps.csv``.

Steps
-----

================  ====================  ==========  ========  ======
Step              Start (UTC)           Wall (s)    Peak GB   Status
================  ====================  ==========  ========  ======
synth             2026-12-31 22:31:32       313.2      0.9     0
floorplan         2026-12-31 22:36:46       184.7      1.2     0
place             2026-12-31 22:39:50       851.4      1.8     0
cts               2026-12-31 22:54:02       432.6      1.9     0
route             2026-12-31 23:01:14    10,257.3     28.9     0
final             2027-01-01 01:52:12       454.4      3.2     0
views             2027-01-01 01:59:46       260.4      1.4     0
signoff_a         2027-01-01 02:04:06     1,409.8     10.6     0
own_checks_a      2027-01-01 02:04:06       852.9      2.5     0
revb_pins         2027-01-01 02:27:36       111.6      2.1     0
revb_grt          2027-01-01 02:29:28       114.4      2.4     0
handoff_a         2027-01-01 02:27:36       799.3      1.4     0
model_check_a     2027-01-01 02:40:56       400.7      1.4     0
lef_check_a       2027-01-01 02:47:36         4.3      0.3     0
netlist_check_a   2027-01-01 02:47:41        59.7      0.6     0
eco_synth         2027-01-01 02:48:40       644.1      0.9     0
revc_patch        2027-01-01 02:59:57       451.2      1.5     0
revc_grt          2027-01-01 03:07:28       286.8      2.8     0
================  ====================  ==========  ========  ======

Revision A
----------

Synthesis to views took 3 h 32 min, against 1 h 56 min in release run m4 on the same flow: the route
step took 10,257 s here and 5,333 s in m4, with the same counts (first detailed route 22,155 violations
at first, 0 at the end; the repair on the routed extraction read -0.6 ps at SS and made one
threshold-voltage swap, as in h1 and m4). The step times of this machine are 1.2 to 1.9 times m4's,
the detailed routes about 1.9 times.

``signoff_step_a``: SIGNOFF PASS, 28 checks passed, record 24 of 24; setup +14.8 ps at SS, +292.1 ps at
TT, +361.6 ps at FF; hold +29.2 ps at SS, +16.6 ps at TT, +11.4 ps at FF; drop 1.79% at 79.0 mW; 74,391
cells after the repair, 9,854.7 um2; lines 100%, branches 99.1%, mutants 28 of 30 (93.3%), control 20 of
20. The lock check was not applicable: sign-off compares the lock kept beside the project's own
checkout, and the clone lay elsewhere. ``signoff run --only lock`` on each of the four revisions'
files, in the project's own checkout at the same commit, passed (3 of 3 items for A, 2 of 2 for B, C
and D).

``own_checks_step_a`` passed, each check failing on its bad input: 16 scan chains, four-state
simulation, SLVT 0.19% of 74,391 cells, outline, core_clk insertion 316.5 ps and skew 77.9 ps at SS,
sample input registers within 17.9 ps of the mean arrival at SS, idle power 3.2% of the sustained figure.

``view_steps_a`` passed, each check failing on its bad input. Every file of revision A's hand-off has
the compare checksum that ``handoff/MANIFEST.csv`` records, and the database's own checksum is the
committed one, so revision A is release 1.1's byte for byte. The model check's register output
hold-side correction at FF (3.0 ps) left 0.8 ps to spare.

Revisions B and C
-----------------

Revision B's pins and global route passed (``revb_pins``, ``revb_grt``). Its route step began at 02:31
UTC; its first detailed route read 22,105, 2,933 and 1,827 violations after iterations 0, 1 and 2 (about
30 minutes an iteration), and was in its third iteration when this record was written.

The patched copy's synthesis and revision C's patch and global route passed: 759 cells added (1.02%),
0 resized or moved; -165.8 ps of setup at SS on global-route parasitics before the repair of the new
cells and -43.6 ps after it, n1's figures.

Revisions C and D were not routed in n3, nor signed off.

Length
------

From the step times above and n2's, scaled as this machine's stand to theirs (A's route step took
98 min in n1 and 171 min here), the whole ``make signoff``
would take about 17 hours on this machine: revision A to its views 3 h 32 min, A's sign-off lane 24
min, B's ECO lane about 2 h, C's route lane about 4 h 15 min, D's ECO lane about 5 h 20 min, the last
two lanes about 1 h. A session here ends at 8 hours and its stop ends every run.
