Molalla-PRU release 1.0
=======================

Release 1.0 delivers the transmit pre-rotation unit ``molalla_pru`` on ASAP7 at 1.0 GHz in two
revisions. Revision A has the report bus on the west edge. Revision B is an ECO on revision A's routed
database that moves the report bus to the west end of the north edge and tightens the modulator input
budget to 500 ps and the DAC output budget to 480 ps. Pins, clocks, budgets, supply and scan are given
in the integration note.

Each figure of these notes comes from the closing run of its revision. A cell that holds a field name
in the form ``revA.name`` or ``revB.name`` is filled from that run's sign-off report
(``build/signoff/NAME/report.json``), from the project's own checks on the same database, or from the
hand-off manifest. The release commit is ``release.commit``.

Revision A
----------

Verdict
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Result
   * - Flow run and its commit
     - ``revA.run``, ``revA.run_commit``
   * - Sign-off verdict
     - ``revA.verdict``
   * - Own checks (scan shift, four-state simulation, SLVT share, outline, clock trees, idle power)
     - ``revA.own_checks``
   * - Entries left in ``signoff/pending``
     - ``revA.pending_count``

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Limit
     - Revision A
   * - core_clk setup, SS, func
     - 1.0 ns, 30 ps uncertainty, 5% derates
     - ``revA.setup_slack_ps``
   * - Hold, func and shift, every corner
     - 8 ps uncertainty
     - ``revA.hold_slack_ps``
   * - Port registers against the mean arrival
     - within 50 ps
     - ``revA.port_skew_ps``
   * - core_clk insertion and skew, SS
     - 400 ps, 120 ps
     - ``revA.core_clk_tree_ps``
   * - Clock-pin slew, TT
     - 60 ps
     - ``revA.clock_slew_ps``
   * - Samples per cycle
     - 2.0
     - ``revA.samples_per_cycle``
   * - Sample latency at zero delay
     - at most 13 cycles, equal for both streams
     - ``revA.latency_cycles``
   * - Report to taps in use
     - at most 14 cycles
     - ``revA.report_latency_cycles``
   * - Cells
     - ceiling 96,000
     - ``revA.placed_cells``
   * - SLVT share
     - at most 25%
     - ``revA.slvt_pct``
   * - Static IR drop, VDD and VSS
     - 2% per rail
     - ``revA.ir_drop_pct``
   * - Total power, TT, sign-off workload
     -
     - ``revA.power_mw``
   * - Idle standard-cell power against the sustained workload
     - at most 15%
     - ``revA.idle_ratio_pct`` (``revA.idle_cell_mw`` of ``revA.sustained_cell_mw`` mW)
   * - DRC
     - no marker beyond a stock block's
     - ``revA.drc``
   * - LVS, routing, equivalence, crossings, gate-level bench
     - sign-off
     - ``revA.other_checks``

Hand-off contents
~~~~~~~~~~~~~~~~~

The views are written by ``make handoff REVISION=A`` from the closing run's database into
``handoff/revA``. Their sizes and checksums are the ``revA`` rows of ``handoff/MANIFEST.csv`` at the
release commit, and ``make handoff_check REVISION=A`` gave ``revA.handoff_check``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - File
     - Contents
   * - ``molalla_pru.odb.gz``
     - routed database
   * - ``molalla_pru.gds.gz``
     - layout
   * - ``molalla_pru.v.gz``
     - netlist
   * - ``molalla_pru.lef.gz``
     - abstract
   * - ``molalla_pru_{slow,typical,fast}.lib.gz``
     - timing model for each corner, func mode
   * - ``molalla_pru_{slow,typical,fast}.spef.gz``
     - parasitics for each corner
   * - ``molalla_pru_{func,shift}_{slow,typical,fast}.sdc.gz``
     - constraints for each mode and corner

Open items
~~~~~~~~~~

``revA.open_items``: the rows of ``signoff/pending`` at the release commit, each with its figure and
cause, and the limits of the integration note that still apply.

Revision B
----------

Verdict
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Result
   * - ECO run, the revision A database that it starts from, and its commit
     - ``revB.run``, ``revB.base_run``, ``revB.run_commit``
   * - Sign-off verdict (``signoff/molalla_pru_revb.toml``)
     - ``revB.verdict``
   * - Equivalence with revision A's netlist
     - ``revB.equivalence``
   * - Own checks
     - ``revB.own_checks``
   * - Entries left in ``signoff/pending``
     - ``revB.pending_count``

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Limit
     - Revision B
   * - Instances added, resized or moved
     - at most 2%
     - ``revB.changed_instances``
   * - Clock cells added, removed, resized or moved
     - none
     - ``revB.changed_clock_cells``
   * - Pins moved
     - the 68 report pins only
     - ``revB.moved_pins``
   * - ``mod_*`` input paths, func, SS
     - 500 ps budget
     - ``revB.mod_slack_ps``
   * - ``dac_*`` output paths, func, SS
     - 480 ps budget
     - ``revB.dac_slack_ps``
   * - ``rpt_*`` paths, func, SS
     - 560 ps budget
     - ``revB.rpt_slack_ps``
   * - core_clk setup, SS, func
     - 1.0 ns, 30 ps uncertainty, 5% derates
     - ``revB.setup_slack_ps``
   * - Hold, func and shift, every corner
     - 8 ps uncertainty
     - ``revB.hold_slack_ps``
   * - Static IR drop, VDD and VSS
     - 2% per rail
     - ``revB.ir_drop_pct``
   * - Total power, TT, sign-off workload
     -
     - ``revB.power_mw``
   * - Idle standard-cell power against the sustained workload
     - at most 15%
     - ``revB.idle_ratio_pct`` (``revB.idle_cell_mw`` of ``revB.sustained_cell_mw`` mW)
   * - DRC
     - no marker beyond a stock block's
     - ``revB.drc``
   * - LVS, routing, crossings, gate-level bench
     - sign-off
     - ``revB.other_checks``

Hand-off contents
~~~~~~~~~~~~~~~~~

The views are written by ``make handoff REVISION=B`` from the ECO's final database into
``handoff/revB``, with the same files as revision A. Their sizes and checksums are the ``revB`` rows of
``handoff/MANIFEST.csv`` at the release commit, and ``make handoff_check REVISION=B`` gave
``revB.handoff_check``. The report pin coordinates of the integration note are filled from this
database.

Open items
~~~~~~~~~~

``revB.open_items``: the rows of ``signoff/pending`` that apply to revision B at the release commit,
and the items of revision A that it inherits.
