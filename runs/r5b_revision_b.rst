r5b: revision B on run r5's database
====================================

Run r5b is the revision B ECO on the signed-off final database of run r5
(build/flow_r5/results/asap7/molalla_pru/base/6_final.odb), with the flow of commit efc839f, seven threads,
written as the flow variant revb of r5's work folder. It ran the steps of ``make revb`` one after another
(pin move, port-path repair with global route, whole detailed route with the route repair, final report
and GDS), without the target's dependency on ``final``, because the checkout was new and its file dates
would have made the flow start again from synthesis. Nothing else ran on the machine during its detailed
route.

Steps
-----

===================  ============  ===========  ==================================================================
Step                 Wall time     Peak memory  Result
===================  ============  ===========  ==================================================================
pins (5_0_pins)      1 min 24 s    2.1 GB       68 report pins on the north edge, report nets joined again
repair, global       2 min 15 s    2.4 GB       175 port-path cells open to repair, 35 hold buffers added, 70
route (5_1_grt)                                 nets routed again; overflow 0
route (5_2_route)    67 min 54 s   27.4 GB      every signal wire taken out and routed again; detailed_route
                                                3,715 s, markers per pass 21,526, 2,762, 1,844, 60, 10, 9, 6,
                                                6, 0; antenna check clean; route repair found no hold or setup
                                                miss, so no cell changed and no second detailed route ran
final report, GDS    6 min 22 s    3.4 GB       6_final.odb, .v, .spef, .gds
whole ECO            77 min 55 s
===================  ============  ===========  ==================================================================

The route repair's lines (flow extraction, worst slack in ps, the same before and after the repair):

.. code-block:: text

   route repair: after the first detailed route: slow min worst slack 21.087355
   route repair: after the first detailed route: slow max worst slack 19.108715
   route repair: after the first detailed route: fast min worst slack 5.400333
   route repair: after the first detailed route: fast max worst slack 258.770233
   [INFO RSZ-0033] No hold violations found.
   [INFO RSZ-0098] No setup violations found
   route repair: no net to route again, no second detailed route
   route repair: peak memory of the route stage's run so far: 27420024 kB

Port paths at the flow's global-route estimate, slow corner, in ps (``report_port_slack`` of the ECO):

===============  ====================  ====================
Group            after the pin move    after the repair
===============  ====================  ====================
sample input     max 31.2, min 15.4    max 31.2, min 20.0
sample output    max 285.8, min 57.6   the same
report input     max 363.5, min 20.2   the same
report output    max 454.7, min 75.9   the same
===============  ====================  ====================

Sign-off
--------

``signoff run signoff/molalla_pru_revb.toml -D flow=flow_r5 --record -j 7``: SIGNOFF PASS, 29 checks
passing, antenna, rebuilt, levels, faults and record not applicable, 18 minutes. Its figures went to
``runs/signoff.csv`` under molalla_pru_revb, and revision A's rows (molalla_pru, from r5) stand unchanged.

.. code-block:: text

   PASS  frozen       ports, clock_tree, logic, outline, pins, pin_order: 0 changes
   PASS  goals        changed_cells_pct=0.044929 (at most 2.0)
   PASS  ir           drop/VDD: 1.7957 % (at most 2), 12.6 mV at clkbuf_memory_2 (40.23, 33.75)
                      drop/VSS: 1.5537 % (at most 2), 10.9 mV at clkbuf_memory_3 (49.032, 34.02)
   PASS  clocks       port_skew/func/SS/core_clk: 0.018954 ns (at most 0.05), in_data[33] at 0.2919, mean 0.273
                      slew/func/TT: 49.095 ps (at most 60), in_data[14]$_SDFF_PN0_/CLK
   PASS  crossings    8 of 8 items passed
   SIGNOFF PASS molalla_pru_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Changed cells against revision A (sign-off's frozen figures): 35 added, 0 removed, 0 resized, 0 moved, of
77,936 placed cells, so changed_cells_pct is 0.045% against the goal of 2%. The 35 cells are the hold
buffers on sample input paths that the ECO's repair added (no clock cell among them).

Worst slack of each mode and corner (sign-off, ps):

=====  ======  ======  ======  ==============================================================
Mode   Corner  Setup   Hold    Worst path (setup; hold)
=====  ======  ======  ======  ==============================================================
func   SS      +19.1   +32.0   u_delay_line1.window[23] to u_interpolator1/partial[403]/D;
                               u_delay_line0.invalid_run[6] to u_delay_line1.held_newer_data[15]/SI
func   TT      +183.0  +22.6   mod_valid to in_data[34]/D; the same hold path as at SS
func   FF      +252.2  +11.6   mod_valid to in_data[14]/D; u_delay_line0.previous_word_delay[5]
                               to previous_word_delay[4]/SI
shift  SS      +317.0  +23.9   u_report_receiver.write_pointer[2] to its synchronizer; scan_in[2]
                               to u_delay_line1.held_older_data[9]/SI
shift  TT      +376.7  +16.0   the same paths
shift  FF      +410.3  +8.2    the same paths
=====  ======  ======  ======  ==============================================================

Port groups in func mode, read from sign-off's endpoint tables (``timing/func/CORNER/sta.tsv``) by
``scripts/port_group_slack.py``, in ps. Revision B's budgets are 500 ps for the sample inputs, 480 ps for
the DAC outputs and 560 ps for the report bus; revision A's (r5) are 400, 400 and 560 ps.

=================  ======  ==============================  ==============================================
Group              Corner  Revision A (r5), setup / hold   Revision B (r5b), setup / hold
=================  ======  ==============================  ==============================================
sample input       SS      +145.9 / +74.2                  +45.9 (mod_valid to in_data[56]) / +76.6
sample input       FF      \-                              +252.2 / +17.7 (mod_data[34] to in_data[34])
DAC output         SS      +373.7 / +111.6                 +293.5 (dac_data[51]) / +113.5 (dac_data[30])
DAC output         FF      \-                              +391.9 / +54.1
report input       SS      +179.7 / +59.2                  +179.7 (rpt_valid to fifo_word[99]) / +57.7
report input       FF      \-                              +401.4 / +21.8 (rpt_data[28] to fifo_word[156])
report output      SS      +462.7 / +146.3                 +467.6 (rpt_ready) / +142.7
=================  ======  ==============================  ==============================================

The sample input paths lose 100 ps of budget and keep 45.9 ps at SS. The report bus keeps its slack at
the north edge, +179.7 ps of setup at SS in both revisions, with rpt_valid the worst start in both.

Report bus pins
---------------

``scripts/port_pins.tcl`` on the final database: all 68 report pins are on M5 at the north edge,
y = 125.232 um (the pin's centre), x = 0.252 um (``rpt_valid``) to 13.116 um (``rpt_data[63]``) in steps
of 0.192 um, in the order ``rpt_valid``, ``rpt_ready``, ``rpt_data[0]`` to ``[31]``, ``rpt_clk``,
``rpt_rst_n``, ``rpt_data[32]`` to ``[63]``. The frozen check allows changes to ``rpt_*`` only and finds
none elsewhere. Sign-off's crossings pass with the same eight entries as revision A.

.. code-block:: text

   rpt_valid      M5      0.252   125.232 north
   rpt_ready      M5      0.444   125.232 north
   rpt_data[0]    M5      0.636   125.232 north
   rpt_clk        M5      6.780   125.232 north
   rpt_rst_n      M5      6.972   125.232 north
   rpt_data[63]   M5     13.116   125.232 north

Clock tree before and after
---------------------------

The tree is frozen and the whole route changed every clock wire. Own clock tree report (``make
clock_tree``) on both final databases with their flow SPEF, SS, arrival in ps:

=====================  ========================  ========================
Subtree                Revision A (r5)           Revision B (r5b)
=====================  ========================  ========================
ungated (181)          272.5 to 290.8            272.4 to 291.9
g_stream0.u_icg        235.8 to 279.9            236.7 to 281.3
g_stream1.u_icg        256.8 to 295.9            256.1 to 294.0
g_engine.u_icg         263.0 to 289.1            263.2 to 289.2
g_precoder.u_icg       270.4 to 322.9            269.9 to 322.0
g_regport.u_icg        275.1 to 284.4            274.6 to 284.2
mean, all registers    273.2                     273.0
input port registers   3.9 to 17.6 off           4.9 to 19.0 off
output port registers  -0.7 to 4.6 off           -0.5 to 4.4 off
core_clk insertion     322.9                     322.0
core_clk skew          87.1                      85.3
rpt_clk insertion      100.7                     102.3
reg_clk insertion      83.1                      83.5
clock-pin slew, TT     50.1                      49.1
=====================  ========================  ========================

The sample input registers move 1.4 ps further from the mean (19.0 ps at SS, sign-off's port_skew
18.95 ps), against the design review's 35 ps and sign-off's 50 ps. rpt_clk gains 1.6 ps of insertion
from the longer way in from the north edge. No figure missed, so nothing was changed on the tree.

Own checks and bad copies
-------------------------

``make own_checks`` with ``FINAL`` on revision B's results: scan shift (16 chains), four-state
simulation, SLVT share (0.13%), outline, clock tree and idle power pass, and each failed on its bad input.
The first attempt failed scan shift, outline and scan shift's bad input, because they read files that
only the flow's own variant holds (the chain record written in placement, and the synthesized database
for the outline's area); the Makefile now passes those from revision A's results, since the ECO adds no
flip-flop and keeps the outline, and the second attempt passed whole.

Idle power on revision B's final database, measured as on revision A's (TT, func, the flow SPEF, the
workload run simulated on the final netlist, the same windows): sustained window 12,438.5 to 14,587.5
ns (2,149 cycles), 40.824 mW of standard cells; idle window 14,948.5 to 16,948.5 ns (2,000 cycles),
1.351 mW; ratio 3.3% against 15% (revision A: 1.337 of 40.812 mW, 3.3%).

``make handoff REVISION=B`` wrote revision B's views and added their rows to ``handoff/MANIFEST.csv``
(run flow_r5/results/asap7/molalla_pru/revb, commit efc839f). ``make handoff_check REVISION=B`` wrote them
again and every file matched its row, and ``make handoff_check_bad REVISION=B`` failed on the changed
netlist checksum alone.

``make revb_clock_bad`` and ``make revb_pin_bad`` on this database: the frozen check failed on each copy
as it must.

.. code-block:: text

   clock_tree: 1 changes: clkbuf_0_core_clk_regs (was BUFx12_ASAP7_75t_L ..., is BUFx10_ASAP7_75t_L ...)
   pins: 1 changes: mod_data[0] (was M4 0.0 70.368 0.096 70.392, is M4 0.0 75.744 0.096 75.768)

The clock copy's generator first stopped on the do-not-touch mark that the route repair leaves on clock
buffers (ODB-0368); it now lifts the mark in the copy.

What was not run
----------------

- ``make revb`` as one target from a clean checkout; its steps ran as listed above on r5's databases.
- ``signoff run --release`` on this database ran afterwards and passed (run record m1).
