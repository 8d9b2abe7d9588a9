Molalla-PRU release notes
=========================

Release 1.0 is to deliver the transmit pre-rotation unit ``molalla_pru`` on ASAP7 at 1.0 GHz in two
revisions. Revision A has the report bus on the west edge. Revision B is an ECO on revision A's routed
database that moves the report bus to the west end of the north edge and tightens the modulator input
budget to 500 ps and the DAC output budget to 480 ps. Pins, clocks, budgets, supply and scan are given
in the integration note.

Release 1.0 has not been made. Both revisions are signed off, revision A on run r5 and revision B on run
r5b. A release needs ``make signoff SIGNOFF_FLAGS=--release`` to run from a clean checkout in one piece
and pass on both configurations, which has not been done. ``signoff run --release`` passes on both
signed-off databases when run on its own (run record m1), and a clean checkout rebuilt revision A's
databases equal to r5's up to its views (run m1, stopped there). The state of each revision follows, with the
run that gives each figure.

Revision A
----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - State
   * - Closing run
     - r5, the flow of commit b7bddf6 (stages up to global route from r4, commit 38743b4, the same
       scripts), sign-off recorded in ``runs/signoff.csv``
   * - Sign-off verdict
     - SIGNOFF PASS, 28 checks passing; with ``--release`` on the same database, 29 passing
   * - Own checks
     - scan shift (16 chains), four-state simulation, SLVT share (0.13%), outline, clock tree and idle
       power pass
   * - Setup, func
     - SS +16.6 ps, TT +279.7 ps, FF +350.2 ps
   * - Hold, func / shift
     - SS +28.9 / +25.0 ps, TT +20.1 / +16.1 ps, FF +12.2 / +9.1 ps
   * - Static IR drop at full load
     - VDD 1.80%, VSS 1.55% at 79.7 mW
   * - Sample port registers
     - 17.6 ps from core_clk's mean arrival at SS (sign-off's bar 50 ps, design review 35 ps)
   * - Idle power
     - 3.3% of full load, 1.337 of 40.812 mW of standard cells at TT (sustained window 12,438.5 to
       14,587.5 ns, idle window 14,948.5 to 16,948.5 ns, activity from the workload run on the final
       netlist)
   * - Die
     - 193.968 x 125.280 um, 81,679 standard cells after routing
   * - Hand-off views
     - written from r5's database by ``make handoff REVISION=A`` and listed in
       ``handoff/MANIFEST.csv`` (run flow_r5, commit b7bddf6)

Revision B
----------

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
       ``runs/signoff.csv`` under molalla_pru_revb
   * - Sign-off verdict
     - SIGNOFF PASS, 29 checks passing; with ``--release`` on the same database, 30 passing
   * - Own checks
     - scan shift (16 chains), four-state simulation, SLVT share, outline, clock tree and idle power
       pass; the frozen check fails on both bad copies (a resized clock buffer, a moved pin)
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
   * - Idle power
     - 3.3% of full load, 1.351 of 40.824 mW of standard cells at TT, measured as for revision A (same
       windows, activity from the workload run on revision B's final netlist)
   * - Hand-off views
     - written from r5b's database by ``make handoff REVISION=B`` and listed in ``handoff/MANIFEST.csv``
       (run flow_r5/results/asap7/molalla_pru/revb, commit efc839f)
