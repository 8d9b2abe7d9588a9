r4 and r5: closing runs of revision A
=====================================

Run r4 is the flow from synthesis to GDS of commit 38743b4, in build/flow_r4, seven threads. It carries
the three fixes for the closing run: the hold margin derived from r2 and r3 (design review P7), the repair
on the routed extraction inside the route stage's own run (P8), and the trimmed delay chain of the
ungated clock branch (P3). Its synthesis, floorplan and placement were byte for byte those of r3 (the
same sha256 of 1_2_yosys.v, 2_floorplan.odb and 3_place.odb), since nothing before the clock tree had
changed.

r4's route stage extracted its own database, and extract_parasitics rewrote the router's wires and
dropped its patches; sign-off's lvs then found four degenerate M2 stubs of the database missing from
the GDS (``gds/wires``), and the run was given up (P8). Run r5 takes r4's databases through global route
(build/flow_r5, copies with their dates) and runs the route stage and the rest with the flow of commit
b7bddf6, whose stages up to global route are those of 38743b4. A ``make final`` from a clean checkout
of b7bddf6 runs the same stages on the same inputs. r5's first route stage failed with unrouted nets,
because the incremental global route takes the wires off a swapped cell's nets (its log is kept as
5_2_route_attempt1.log); the route stage of b7bddf6 routes those nets again.

Stages
------

=========================  ==========================================================================
Stage                      Time, peak memory, result (r4 up to global route, r5 from the route stage)
=========================  ==========================================================================
synthesis                  3 min 25 s, 0.9 GB; the same netlist as r3
floorplan, grid            2 min 15 s, 1.2 GB
placement                  9 min 47 s, 1.8 GB; the same database as r3
clock trees                6 min 1 s, 1.9 GB; 1 of 5 delay buffers out of the ungated branch (24.3 ps),
                           4,082 hold buffers (r3: 1,324)
global route               10 min 4 s, 2.8 GB; overflow 0; flow estimate setup +14.4 ps, hold +15.4 ps
                           at FF; 276 hold and 32 setup buffers (r3: 217 hold)
detailed route (first)     r5: 59 min 35 s in detailed_route (r4: 53 min 8 s); passes 21,654, 2,789,
                           1,856, 34, 3, 3, 0 markers in both
route repair               one cell swapped for SLVT in place (u_loop_engine/frequency_value[30]'s
                           path, setup -3.9 to +16.6 ps on the flow's extraction); the incremental global
                           route took the wires off three nets (u_delay_line1.window[53] and [54],
                           u_interpolator1/_05750_) nets
detailed route (second)    27 min 46 s (1,666 s), passes 27, 0 markers; whole route stage 92 min 13 s,
                           peak 29.8 GB (VmHWM of the run)
fill, report, GDS          6 min 18 s, 3.4 GB; 136,887 patch rectangles in the final DEF (r4: 355)
=========================  ==========================================================================

The second detailed route
-------------------------

The repair runs in the route stage's own openroad run, after its detailed route (flow/route_repair.tcl).
In r4 it changed one cell, destroyed the wires of its three nets and routed again in the same run. The
router did not take up only those nets: its track assignment handled every net again, the same counts
as the first route, and its first pass worked over the whole die. Its lines:

.. code-block:: text

   first route   [INFO DRT-0184] Done with 327786 vertical wires in 7 frboxes and 224919 horizontal wires in 5 frboxes.
                 passes: 21654, 2789, 1856, 34, 3, 3, 0 markers; 3,188 s in detailed_route (53.1 min)
   second route  [INFO DRT-0184] Done with 327786 vertical wires in 7 frboxes and 224919 horizontal wires in 5 frboxes.
                 passes: 27, 0 markers; 1,622 s (27.0 min); peak of the run 29.4 GB (VmHWM), router's own 28.7 GB

So a repair after routing costs about half a route here even inside the route stage, and the hold
margin before routing (P7) carries the closure. r5 repeated it: the same swap, and since the incremental global route took the wires off
the swapped cell's three nets, its second route ran as r4's did (1,666 s; 27, then 0 markers), this time
with the router's patches kept, since the extraction runs in a child process on a copy.

Hold margin
-----------

``scripts/hold_estimate.tcl`` wrote the global-route hold estimate at FF of every endpoint of r2 and r3 in
sign-off's func constraints, and ``scripts/hold_margin.py`` set it against sign-off's routed hold slack of
the same endpoints (``runs/r4_hold_margin.txt``):

==============================  ===========  ===========
Drop from estimate to routed    r2           r3
==============================  ===========  ===========
endpoints (worst by routed)     200          200
median                          2.1 ps       2.8 ps
90th percentile                 5.5 ps       6.2 ps
99th percentile                 7.2 ps       11.5 ps
largest                         8.6 ps       14.5 ps
==============================  ===========  ===========

The largest drops are on scan inputs of interpolator 1 and delay line 1. With HOLD_SLACK_MARGIN = 10 ps
r3 ended at -0.17 ps; 20 ps leaves 5.5 ps for the largest drop seen. Its cost in r4: 4,082 hold buffers
after the tree and 276 at global route (r3: 1,324 and 217), 81,679 standard cells and 10,161.5 um2 at
the flow's final report against r3's 78,882 and 9,958.3 um2 (+2.0% area). Shift mode was not estimated:
OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so the gated
registers are untimed there; the scan-input hold checks are the same arcs in func mode, where they
were estimated. The check fails on an input it cannot match (the shift-mode table: 176 of the 200
worst routed endpoints without an estimate). At global route r4's worst hold estimate was 15.4 ps
(in_data[25], whose setup budget bounds its repair), and the routed hold at FF on the flow's extraction
+5.1 ps.

Sign-off
--------

``signoff run signoff/molalla_pru.toml -D flow=flow_r5 --record -j 7`` on r5's final database, with the
configuration of commit ef971fa (b7bddf6's, with the hold row taken out of the pending list): SIGNOFF
PASS, 28 checks passing; frozen, antenna, rebuilt, levels, faults and record not applicable; 20 minutes
3 seconds. The figures went to ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           drop/VDD: 1.796 % (at most 2), 12.6 mV at clkbuf_memory_2 (40.23, 33.75)
                      drop/VSS: 1.5533 % (at most 2), 10.9 mV at clkbuf_memory_3 (49.032, 34.02)
   PASS  clocks       port_skew/func/SS/core_clk: 0.017623 ns (at most 0.05), in_data[33] at 0.2908, mean 0.2732
                      slew/func/TT: 50.063 ps (at most 60), in_data[14]$_SDFF_PN0_/CLK
   PASS  drc          gds/wires: 0 wires, vias or pins of the database are missing from the GDS
   SIGNOFF PASS molalla_pru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack of each mode and corner (sign-off, ps):

=====  ======  ======  ======  ======================================================================
Mode   Corner  Setup   Hold    Worst hold path
=====  ======  ======  ======  ======================================================================
func   SS      +16.6   +28.9   u_delay_line0.invalid_run[6] to u_delay_line1.held_newer_data[15]/SI
func   TT      +279.7  +20.1   the same
func   FF      +350.2  +12.2   u_delay_line0.previous_word_delay[5] to previous_word_delay[4]/SI
shift  SS      +316.3  +25.0   scan_in[2] to u_delay_line1.held_older_data[9]/SI
shift  TT      +376.0  +16.1   the same
shift  FF      +409.5  +9.1    the same
=====  ======  ======  ======  ======================================================================

The worst setup path in func at SS runs from u_report_receiver.read_gray[1] to
u_loop_engine/frequency_value[30]/D, the endpoint whose cell the route repair swapped; at TT and FF the
modulator input mod_valid to in_data[34] is the worst. The worst hold at FF, +9.1 ps in shift mode, is a
scan input port's path; among paths between registers the worst is +12.2 ps in func.

======================  ==========================  ==========================
Figure                  r3                          r5
======================  ==========================  ==========================
verdict                 FAIL, 25 passing            PASS, 28 passing
setup, func             SS +6.5, TT +289, FF +358   SS +16.6, TT +280, FF +350 ps
hold, worst             FF -0.17 ps (2 endpoints)   FF +9.1 ps (shift), +12.2 (func)
drop at full load       VDD 1.79%, VSS 1.55%        VDD 1.80%, VSS 1.55%
power, sustained        79.14 mW                    79.70 mW
clock-pin slew, TT      48.4 ps                     50.1 ps
port skew, SS           36.8 ps                     17.6 ps
cells after routing     9,848 um2 (sign-off)        10,051 um2 (sign-off)
wire                    511 mm                      514 mm
======================  ==========================  ==========================


Clock tree (design review P3)
-----------------------------

The clock tree hook took one delay buffer (delaybuf_8_core_clk, 24.3 ps on the placement estimate)
out of the five between core_clk and the branch of the 181 ungated registers, which hold the sample
port registers. Own clock tree report (``make clock_tree``), SS, arrival in ps:

=====================  ================  ================  ================  ================
Subtree                r3, clock tree    r4, clock tree    r3, routed        r5, routed
=====================  ================  ================  ================  ================
ungated (181)          312.1 to 328.3    290.0 to 306.2    296.2 to 312.2    272.5 to 290.8
g_stream0.u_icg        252.5 to 293.0    the same          238.1 to 283.9    235.8 to 279.9
g_stream1.u_icg        270.9 to 292.0    the same          256.6 to 311.1    256.8 to 295.9
g_engine.u_icg         282.8 to 308.4    the same          265.0 to 290.3    263.0 to 289.1
g_precoder.u_icg       290.0 to 328.3    the same          271.5 to 313.0    270.4 to 322.9
g_regport.u_icg        286.8 to 294.8    the same          276.3 to 285.1    275.1 to 284.4
mean, all registers    289.7             289.0             275.4             273.2
input port registers   27.2 to 38.6 off  5.8 to 17.2 off   24.3 to 36.8 off  3.9 to 17.6 off
output port registers  22.4 to 26.0 off  0.9 to 4.6 off    20.8 to 25.6 off  -0.7 to 4.6 off
core_clk insertion     328.3             328.3             313.0             322.9
core_clk skew          75.8              75.8              74.8              87.1
=====================  ================  ================  ================  ================

The clock tree columns read the clock tree stage's database on the placement estimate, the routed
ones the final database on the flow's SPEF. The sample input registers end 17.6 ps from the mean at SS
(sign-off's port_skew agrees: 17.6 ps), against the design review's 35 ps and sign-off's 50 ps, which
leaves 17 ps for revision B's reroute of every clock wire. The core_clk skew grew from 74.8 to 87.1 ps,
set by the precoder's latest register (u_precoder/imaginary_cross[45], 322.9 ps), within the 120 ps
target. Clock-pin slew at TT: 50.1 ps (sign-off), at most 60.

The own checks on r5's final database (``make own_checks``): scan shift through all 16 chains, xprop,
vt_share, outline, clock_tree and idle_power pass, and each failed on its bad input. In that run the clock tree report's bad copy could not be written:
its generator moves an input register's clock pin to the root net, and the route repair leaves the clock
nets do-not-touch (ODB-0372). The generator now lifts the mark in the copy
(tests/cases/clock_tree_skew.tcl), and ``make clock_tree_bad`` then failed as it must: core_clk skew
307.7 ps and the input port registers up to 257.9 ps off the mean.

``make handoff REVISION=A`` wrote revision A's views of r5 (handoff/MANIFEST.csv names flow_r5 and
b7bddf6); ``make handoff_check REVISION=A`` wrote them again and every file matched its manifest row, and
``make handoff_check_bad`` failed on the changed netlist checksum alone.

What was not run
----------------

- ``make signoff`` from a clean checkout in one piece: not run. r5's stages before the route stage are
  r4's databases, copied with their dates, not run again at b7bddf6; those stages' scripts and settings
  are unchanged between 38743b4 and b7bddf6.
- Revision B on r5's database, its sign-off and hand-off: not run in this record.
- ``signoff run --release``: not run.
- The hold estimate in shift mode (see above).
