Runs
====

Each row is one run of the flow or of synthesis alone. Timing is at the SS corner with ideal clocks,
5% derates, 30 ps setup uncertainty and placement parasitics, in the flow's constraints (sample ports at
revision B's budgets). Hold is at the FF corner with ideal clocks, in ps. Overflow and DRC are measured
from global routing on, so they are empty until a run reaches it. Area is the standard-cell area after
the stage named, taps and buffers included.

=====  ==========================  =====================  =========  ==========  =====  ========  ===  ==========
Run    Netlist                     Stage reached          WNS (ps)   TNS (ns)    Hold   Overflow  DRC  Area (um2)
=====  ==========================  =====================  =========  ==========  =====  ========  ===  ==========
s1     TAPS 4, every module kept   synthesis              \-         \-          \-     \-        \-   15,065
p1     s1                          detailed placement     +2         0           \-     \-        \-   \-
s2     TAPS 3 to 6, settings       synthesis              \-         \-          \-     \-        \-   7,821
p2     TAPS 3, full-adder map      detailed placement     -358       -16.4       \-     \-        \-   8,584
p5     TAPS 3, no full-adder map   detailed placement     0          0           +2.8   \-        \-   9,605
r1     p5's sources, clock tree    GDS and sign-off       -18        -0.081      -65    0         2    9,876
a3     r1's fixes                  detailed routing       \-         \-          \-     0         23   \-
r2     a3's, two-cut stacks        GDS and sign-off       +13.6      0           +4.2   0         0    9,805
r3     r2's, M7 every 5.4 um       GDS and sign-off       +6.5       0           -0.2   0         0    9,848
r4     r3's, hold margin 20 ps     GDS, lvs failed        \-         \-          \-     0         \-   \-
r5     r4's, route stage mended    GDS and sign-off       +16.6      0           +9.1   0         0    10,051
r5b    r5's, revision B ECO        GDS and sign-off       +19.1      0           +8.2   0         0    10,054
m1     clean checkout, b0c8db5     views of revision A    \-         \-          \-     0         \-   \-
m2     clean checkout, 46315bb     A and B, sign-off      +16.6      0           +9.1   0         0    10,051
b0     rebuild of 52e51ee          GDS (flow)             +11.9      0           +11.8  0         0    10,166
h1     b0's placement, 09ca846     GDS and sign-off       +14.8      0           +11.4  0         0    9,855
h1b    h1's, revision B ECO        GDS and sign-off       +10.4      0           +11.4  0         0    9,855
c1     clean checkout, f7d4ac9     GDS (flow), equal h1   +14.8      0           +11.4  0         0    9,855
m3     clean checkout, 6df5ac6     A and B (B by hand)    +14.8      0           +11.4  0         0    9,855
m4     clean checkout, 2d0ae28     A and B, sign-off      +14.8      0           +11.4  0         0    9,855
n1     3d692a2, route all nets     A again, C by ECO      +6.4       0           +11.1  0         0    9,941
n2     af2023b, C keeps place      B again, C signed off  +6.5       0           +11.1  0         0    9,941
n2d    n2's, revision D ECO        GDS and sign-off       +8.2       0           +10.2  0         0    9,941
n3     clean checkout, 2cc37fa     A signed off, B route  +14.8      0           +11.4  0         0    9,855
=====  ==========================  =====================  =========  ==========  =====  ========  ===  ==========

The records: ``s1_first_synthesis.rst``, ``s2_synthesis_settings.rst``, ``p2_full_adder_map.rst``,
``p5_placement.rst``, ``r1_first_signoff.rst``, ``a3_route_memory.rst``, ``r2_routed.rst``,
``r3_closing.rst``, ``r5_closing.rst`` (r4 and r5), ``r5b_revision_b.rst`` (revision B on r5's database), ``m1_make_signoff.rst`` (``make signoff`` from a clean checkout, stopped after revision A's views; its databases equal r5's), ``m2_release.rst`` (the release run of release 1.0: ``make signoff`` from a clean checkout of 46315bb, both revisions, sign-off with the release bars and hand-off), ``m3_release.rst`` and ``m4_release.rst`` (release 1.1's first release run and its release run) and ``n1_revision_c.rst`` (revision A rebuilt from an empty work folder, equal to m4's figures, and revision C by ECO with the route of every net; its row gives revision C's figures), ``n2_revisions_bcd.rst`` (revision B rebuilt byte for byte and signed off, revision C with the route repair that keeps every placed cell in place, SIGNOFF PASS, and revision D by ECO on B, signed off; its row gives revision C's figures and n2d's revision D's), ``n3_make_signoff.rst`` (``make signoff`` from a clean checkout of 2cc37fa, ended by the session's stop in revision B's route; revision A byte for byte release 1.1's, SIGNOFF PASS) and ``g1_full_load_drop.rst``, the last one a study of the supply grid at full load on r1's database. From r1 on, the timing columns are sign-off's, with
propagated clocks and extracted parasitics: setup at SS in func, hold as the worst of every mode and
corner (r1's is the shift mode's), and DRC is the sign-off deck's count of markers beyond those of
stock blocks. Run a3 stopped in detailed routing, and its DRC figure is the router's last count. Run r4's sign-off was stopped once lvs had failed on the router's patches that its route stage dropped; r5 takes r4's databases through global route and runs the route stage again. Run p1 was made on the first netlist to try the floorplan, pin and scan scripts;
its detailed-placement report gave a core_clk minimum period of 997.7 ps and no failing endpoint, and
nothing else of it was kept. A run p4 without the full-adder map but with the pre-add still in the
precoder was stopped when the pre-add moved, and p3 when the floorplan's aspect rule changed.
Run b0's timing is the route stage's own extraction after its repair and its DRC the router's count,
since it was not signed off; it rebuilt release 1.0 to classify the hold buffers (record
``b0_hold_breakdown.rst``). Run h1 is the first attempt at release 1.1's hold repair and h1b its revision B (record
``h1_hold_repair.rst``, both signed off and recorded in runs/signoff.csv); c1 rebuilt h1's flow from a
clean checkout to the final database, byte for byte h1's (same record), and was not signed off; its row repeats h1's figures. Run m3, the first release run of 1.1 (record ``m3_release.rst``), stopped at revision B's final step on a Makefile fault; up to there it rebuilt h1 byte for byte and signed revision A off with the release bars, and revision B's remaining steps, run by hand in its clone, gave h1b's files and SIGNOFF PASS with the release bars; its row gives revision A's figures. Run m4, the release run of 1.1 on commit 2d0ae28 (record ``m4_release.rst``), went through with exit status 0, rebuilt h1's and h1b's final databases byte for byte and gave SIGNOFF PASS with the release bars on both revisions; its row gives revision A's figures. Run m2's row gives revision A's figures; its revision B gave r5b's figures, and both equal the signed-off runs' (record ``m2_release.rst``).
