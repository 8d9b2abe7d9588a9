Molalla-PRU release notes
=========================

Release 1.0 is to deliver the transmit pre-rotation unit ``molalla_pru`` on ASAP7 at 1.0 GHz in two
revisions. Revision A has the report bus on the west edge. Revision B is an ECO on revision A's routed
database that moves the report bus to the west end of the north edge and tightens the modulator input
budget to 500 ps and the DAC output budget to 480 ps. Pins, clocks, budgets, supply and scan are given
in the integration note.

Release 1.0 has not been made. A release needs ``signoff run --release`` to pass on both
configurations, and neither revision is signed off yet. The state of each revision follows, with the
run that gives each figure.

Revision A
----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - State
   * - Closing run
     - r3, the flow of commit a4c4c60, sign-off recorded in ``runs/signoff.csv``
   * - Sign-off verdict
     - SIGNOFF FAIL, 25 checks passing; two endpoints miss hold by 0.17 ps at FF
   * - Own checks
     - scan shift, four-state simulation, SLVT share, outline and idle power pass; the clock tree report
       misses its 35 ps target for the sample input registers (36.8 ps at SS)
   * - Setup, func
     - SS +6.5 ps, TT +289 ps, FF +358 ps
   * - Hold, func and shift
     - SS +3.9 ps, TT +3.7 ps, FF -0.17 ps
   * - Static IR drop at full load
     - VDD 1.79%, VSS 1.55% at 79.1 mW
   * - Idle power
     - 3.3% of full load, 1.341 of 40.257 mW of standard cells at TT
   * - Die
     - 193.968 x 125.280 um, 75,964 placed cells
   * - Hand-off views
     - written from r3's database by ``make handoff REVISION=A`` and listed in ``handoff/MANIFEST.csv``

Revision B
----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - State
   * - ECO
     - ``make revb`` (``flow/eco_revb_pins.tcl``, ``flow/eco_revb.tcl``, ``flow/eco_revb_route.tcl``)
   * - Changed pins
     - the 68 report pins only, on M5 at the north edge from x = 0.252 to 13.116 um
   * - Run so far
     - pin move, port-path repair and global route on run r3's database: 8 hold buffers added on
       sample input paths, none resized or moved, of 74,752 cells; at the flow's estimate the sample
       inputs keep 46.2 ps of setup and 10.1 ps of hold against revision B's budgets, the report inputs
       363.7 ps and 10.3 ps
   * - Sign-off
     - not run; the configuration is ``signoff/molalla_pru_revb.toml``
   * - Hand-off views
     - not written
