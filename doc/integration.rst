Molalla-PRU integration
=======================

Molalla-PRU is delivered as one flat hard block, ``molalla_pru``, on ASAP7. The modem carries two
instances, one per polarization. Samples enter from the modulator on the west edge and leave for the DAC
serializers on the east edge. The report port from the return-path demodulator and the register port run
on their own clocks, and the register port, the core clock and scan sit on the south edge. Behaviour at
the ports is given in the interface specification, and the derivation of every size and budget in the
specification.

The block is delivered in two revisions. Revision B is an ECO on revision A's routed database and
differs from it only where this table says.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Revision A
     - Revision B
   * - Report bus (``rpt_*``)
     - west edge, north end, M4
     - north edge, west end, M5
   * - Modulator input budget (``mod_*``)
     - 400 ps
     - 500 ps
   * - DAC output budget (``dac_*``)
     - 400 ps
     - 480 ps
   * - Clock tree, other pins, outline, grid
     - as built
     - as revision A (frozen)
   * - Source of the views
     - the flow's final database
     - the ECO's final database

Both revisions are equivalent to revision A's netlist. Revision B is used if the top level moves the
return-path demodulator.

Outline and layers
------------------

The die is 193.968 x 125.280 um and the core 193.536 x 120.960 um, with its lower-left corner at
(0.216, 2.160) um. The origin is the lower-left corner of the die. Signals use M1 to M7, and M8 and M9
carry only the supply grid. Revision A's abstract obstructs M1 to M9 over the whole block from y = 0
to y = 124.979 um, so the chip routes nothing across the block. The strip of 0.301 um along the north
die edge holds no shape of revision A but should be kept clear as well, because revision B puts the
report pins there.

The nine memory macros are kit abstracts without layout. The GDS places them as references to cells of
the kit's names (``fakeregfile_128x64``, ``fakeram7_128x64``, ``fakeram_256x64``, ``fakeram7_256x32``)
and does not define those cells, so the chip's merge must supply them or accept them empty.

Pins
----

Sample pins, and in revision A the report pins, are on M4 on the west and east edges, 0.096 x 0.024 um,
on every fourth M4 track (0.192 um pitch). Pins on the south edge are on M5. ``core_clk`` and
``core_rst_n`` are 0.024 x 0.096 um and fixed by the pin script, and the register, scan and test pins
are 0.024 x 0.084 um in the order that the pin placer chose within their half of the edge. Coordinates
are pin centres in um. Each pin's exact shape is in the LEF of its revision.

Revision A
~~~~~~~~~~

The figures are read from the final database of run r1. The pin script fixes the west, east and
``core_clk`` pins, so these coordinates hold for every run of the current flow. The south-edge
register and scan pins keep their half of the edge but may be ordered differently by a later run.

.. list-table::
   :header-rows: 1
   :widths: 26 8 7 25 34

   * - Pins
     - Edge
     - Layer
     - Span
     - Order
   * - ``mod_data[79:0]``, ``mod_valid``
     - west
     - M4
     - y = 70.380 to 55.020
     - north to south: ``mod_data[0]`` to ``[39]``, ``mod_valid`` at y = 62.700, ``mod_data[40]`` to
       ``[79]``
   * - ``dac_data[79:0]``, ``dac_valid``
     - east
     - M4
     - y = 70.380 to 55.020
     - as ``mod_*``, ``dac_valid`` at y = 62.700
   * - ``rpt_valid``, ``rpt_ready``, ``rpt_data[63:0]``, ``rpt_clk``, ``rpt_rst_n``
     - west
     - M4
     - y = 123.084 to 110.220
     - north to south: ``rpt_valid``, ``rpt_ready``, ``rpt_data[0]`` to ``[31]``, ``rpt_clk`` at
       y = 116.556, ``rpt_rst_n`` at y = 116.364, ``rpt_data[32]`` to ``[63]``
   * - ``reg_*`` (81 pins)
     - south
     - M5
     - x = 15.660 to 82.572
     - ``reg_rst_n`` at x = 15.660, ``reg_clk`` at x = 19.980, the others from x = 32.076 in the
       placer's order
   * - ``core_clk``, ``core_rst_n``
     - south
     - M5
     - x = 96.972, 97.164
     - west to east
   * - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - south
     - M5
     - x = 102.060 to 183.084
     - placer's order, ``test_mode`` at x = 103.980, ``scan_en`` at x = 104.556
   * - ``VDD``, ``VSS``
     - over the block
     - M9
     - y = 2.151 to 123.129
     - one pin shape for each M9 strap (Power grid)

Revision B
~~~~~~~~~~

Revision B moves the 68 report pins and nothing else. They run along the north edge from its west end,
on M5, on every fourth M5 track from the first track east of the core's west edge, in revision A's order
taken from the north-west corner: ``rpt_valid``, ``rpt_ready``, ``rpt_data[0]`` to ``[31]``,
``rpt_clk``, ``rpt_rst_n``, ``rpt_data[32]`` to ``[63]``, west to east. Their shape is that of the
south edge's fixed M5 pins. The coordinates below were read from revision B's final database of run
r5b (``scripts/port_pins.tcl``). The step places the pins by track from the die's edge, so they hold for
every run of this outline.

.. list-table::
   :header-rows: 1
   :widths: 26 8 7 25 34

   * - Pins
     - Edge
     - Layer
     - Span
     - Order
   * - ``rpt_valid``, ``rpt_ready``, ``rpt_data[63:0]``, ``rpt_clk``, ``rpt_rst_n``
     - north
     - M5
     - x = 0.252 to 13.116, y = 125.232, every 0.192 um
     - west to east as above, ``rpt_clk`` at x = 6.780
   * - all other pins
     - as revision A
     - as revision A
     - as revision A
     - as revision A

Revisions C and D
~~~~~~~~~~~~~~~~~

Revisions C and D keep the pins, outline, port budgets and clock tree of revisions A and B and add the
saturation counts SATCOUNT0 and SATCOUNT1 and the revision field of ID (interface specification,
Registers). Software tells the revisions apart by ID[11:8], which reads 0 in A and B and 1 in C and D.

Each is an ECO on the routed database of its start revision (``make revc_eco``, ``make revd_eco``). The
change is taken from the patched RTL, which is synthesized as revision A's was. ``scripts/eco_patch.py``
simulates the start's final netlist and that synthesis on the same random patterns, finds the 26 new
registers and the 12 read-data registers of the register port whose next state changes, and copies their
logic from the synthesis back to nets that the start already holds with the same function on the same
leaves. ``flow/eco_apply.tcl`` adds that logic to the database by query: the 24 count flip-flops join leaf
nets of the free ``core_clk`` tree and the two clip flags leaf nets of the precoder gate's tree, next to
the logic they read; no clock cell is added, removed, resized or moved. The new flip-flops are scan
flip-flops stitched into the core chains ahead of the nearest register on the same leaf, and the ECO
writes its own chain record, which the scan shift check follows. The gates of the old read multiplexer
stay in place with their outputs left open, since no start cell may move or go. At most 2% of the
start's instances may be added, resized or moved; run e2 adds 759 cells (1.02%) and changes none.

The register port's worst setup path, ``command_address[9]`` to the loop engine's ``delay_value[9]``,
starts at the address register that the new read decode also reads, and the loop engine's other tight
paths share nets with the read multiplexer. Every existing net that the patch reads with less than 40 ps of
setup slack at the start feeds the patch through one buffer of its own (12 in run e2). The new cells are
spread so that no 10 um tile takes more new cells than 12% of its own, and the ECO's repair may swap the
threshold voltage of the new cells and size them, nothing else. The route then takes out every signal
wire and routes every net again from its guide, the guides of the touched nets coming from the ECO's
incremental global route; the cells and the clock tree stay where they are, but every signal wire and
clock wire may change. The repair on the routed extraction that follows, with the clock network held, may
swap other cells' threshold voltage, size a cell where its wider outline fits at its own origin, and add
cells; every cell placed before it keeps its place (``ROUTE_REPAIR_KEEP_PLACE`` in
``flow/route_repair.tcl``), and a sized cell without room gets its former outline back before the setup
repair runs again. The route of the touched nets alone (``ECO_ROUTE=incremental``) has not run to zero
violations. Run e2's record (``runs/e2_revisions_cd.rst``) gives the attempts of the incremental route,
and run n1's (``runs/n1_revision_c.rst``) revision C's route of every net.

Clocks
------

The three clocks are asynchronous to each other. No phase relation between them is required, and the
block needs no clock from the chip beyond these three.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 32 26

   * - Clock
     - func period
     - shift period
     - Domain
     - Tree at SS, limit (release 1.1: revision A h1, B h1b; release 1.0: r5, r5b)
   * - ``core_clk``
     - 1.000 ns
     - 10 ns
     - sample path, loop engine, core side of the crossings
     - insertion 400 ps (316.5, 314.5; 1.0: 322.9, 322.0), skew 120 ps (77.9, 76.2; 1.0: 87.1, 85.3)
   * - ``rpt_clk``
     - 1.250 ns
     - 10 ns
     - report port, pacing, FIFO words and write pointer
     - insertion 250 ps (100.0, 101.6; 1.0: 100.7, 102.3), skew 80 ps (5.7, 6.0; 1.0: 5.7, 5.7)
   * - ``reg_clk``
     - 10.0 ns
     - 10 ns
     - register handshake, reg side
     - insertion 250 ps (80.7, 80.8; 1.0: 83.1, 83.5), skew 80 ps (5.1, 5.4; 1.0: 6.0, 5.7)

``core_clk`` has a setup uncertainty of 30 ps and a hold uncertainty of 8 ps, and the same figures apply
to the other clocks. The tree figures are those of the own clock tree report on each final database with
its flow SPEF; release run m4 gave the same figures for release 1.1. The tree is frozen in revision B,
whose whole reroute moved the sample input registers from 17.9 to 18.9 ps off core_clk's mean arrival at
SS and the worst clock-pin slew at TT from 49.7 to 51.7 ps in release 1.1 (release 1.0: from 17.6 to
19.0 ps and from 50.1 to 49.1 ps). The chip's clock source latency is not part of the block's budgets, since the port
budgets count from the block's own mean clock arrival (Port budgets).

Resets
------

The resets are active low, asserted asynchronously and released through a synchronizer in every domain
that uses them. The chip may drive them from any clock or none. Each pin is bounded at 500 ps to its
first synchronizer flop and has no hold check.

.. list-table::
   :header-rows: 1
   :widths: 16 16 44 24

   * - Reset
     - Edge
     - Clears
     - Minimum low
   * - ``core_rst_n``
     - south
     - core domain, both sides of the report FIFO and of the register handshake
     - 50 ns
   * - ``rpt_rst_n``
     - with the report bus
     - report port and both sides of the report FIFO
     - 6.25 ns
   * - ``reg_rst_n``
     - south
     - both sides of the register handshake
     - 50 ns

Port budgets
------------

Each budget is the delay outside the block, from the launching register to the pin or from the pin to
the capturing register, counted from the mean clock arrival at the block's registers on that clock. In
the delivered SDC it is a ``-reference_pin`` on the register nearest that mean at the corner of the file.
Every port is driven by a BUFx4_ASAP7_75t_R and loaded with 10 fF, and every minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 14 14 14

   * - Ports
     - Clock
     - Direction
     - func, revision A
     - func, revision B
     - shift
   * - ``mod_valid``, ``mod_data``
     - core_clk
     - input
     - 400 ps
     - 500 ps
     - 5 ns
   * - ``dac_valid``, ``dac_data``
     - core_clk
     - output
     - 400 ps
     - 480 ps
     - 5 ns
   * - ``rpt_valid``, ``rpt_data``
     - rpt_clk
     - input
     - 560 ps
     - 560 ps
     - 5 ns
   * - ``rpt_ready``
     - rpt_clk
     - output
     - 560 ps
     - 560 ps
     - 5 ns
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - reg_clk
     - input
     - 5 ns
     - 5 ns
     - 5 ns
   * - ``reg_ack``, ``reg_rdata``
     - reg_clk
     - output
     - 5 ns
     - 5 ns
     - 5 ns
   * - ``scan_in``, ``scan_out``
     - chain clock
     - input, output
     - constant
     - constant
     - 5 ns
   * - ``test_mode``, ``scan_en``
     -
     - input
     - 0
     - 0
     - 1

In shift every clock runs at 10 ns and the resets are held high. The flow holds the ``mod_*`` and
``dac_*`` ports to revision B's budgets from the first placement, so that the ECO need not touch the
frozen clock tree.

Worst slack of each port group at SS in func mode, from sign-off's endpoint tables
(``scripts/port_group_slack.py``), against each revision's own budgets. Release 1.1's figures are those
of h1 and h1b, which release run m4 gave again, and release 1.0's those of r5 and r5b:

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Ports, setup / hold
     - 1.1, revision A (h1)
     - 1.1, revision B (h1b)
     - 1.0, revision A (r5)
     - 1.0, revision B (r5b)
   * - ``mod_valid``, ``mod_data``
     - +168.8 / +82.4 ps
     - +68.6 / +82.2 ps
     - +145.9 / +74.2 ps
     - +45.9 / +76.6 ps
   * - ``dac_valid``, ``dac_data``
     - +373.4 / +113.9 ps
     - +294.4 / +113.7 ps
     - +373.7 / +111.6 ps
     - +293.5 / +113.5 ps
   * - ``rpt_valid``, ``rpt_data``, ``rpt_rst_n``
     - +179.2 / +61.0 ps
     - +180.2 / +56.7 ps
     - +179.7 / +59.2 ps
     - +179.7 / +57.7 ps
   * - ``rpt_ready``
     - +466.0 / +144.9 ps
     - +464.6 / +145.9 ps
     - +462.7 / +146.3 ps
     - +467.6 / +142.7 ps

Modes and scan
--------------

The modes are func and shift. In func, ``test_mode`` and ``scan_en`` are 0, and ``scan_out`` is held low.
In shift, both are 1, every scan flip-flop takes its scan input, every clock gate is open and the reset
pins drive the synchronized resets directly. The tester changes ``scan_en`` only between shift cycles.

Every flip-flop except those of the reset synchronizers is on one of 16 chains, each on one clock. The
chains are stitched by location after placement, and since release 1.1 each chain is ordered again leaf
by leaf along its clock tree once the trees are built (specification, Modes and scan), so their lengths
and order belong to the run. Revision B keeps revision A's chains, since the ECO adds no flip-flop. The stitched order of each chain is in the
run's ``scan_chains.txt`` report.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Chain ports
     - Clock
     - Flip-flops per chain (run r1)
     - Order of the core chains
   * - ``scan_in[0]`` to ``[13]``, ``scan_out[0]`` to ``[13]``
     - core_clk
     - 417 or 418
     - chains in slices from west to east; within a chain, leaf by leaf (release 1.1)
   * - ``scan_in[14]``, ``scan_out[14]``
     - rpt_clk
     - 272
     -
   * - ``scan_in[15]``, ``scan_out[15]``
     - reg_clk
     - 88
     -

A chip-level shift analysis of this netlist with the kit's stock Liberty leaves most registers unclocked.
The clock arc from ``CLK`` to ``GCLK`` of the ICGx1 cell has a rising part without a condition and two
falling parts with ``when`` conditions, one of them ``(ENA) + (!ENA * SE)``. That condition holds while
``scan_en`` keeps the test enable at 1, and OpenSTA then disables the unconditional arc of the same pins,
so the five clock gates pass only the falling edge of their clock. Timed at SS on the final database
with ``constraints/shift.sdc`` and ``SIGNOFF_MODE=shift``, the rising edge reaches 549 of the 6,213
flip-flop clock pins, the ungated ones, and OpenSTA reports 11,154 unconstrained endpoints. With that
``when`` line removed from a copy of the Liberty, as sign-off does, it reaches all 6,213 and no endpoint
is unconstrained. The counts are the clock pins of ``all_registers`` without the memories whose
``arrival_max_rise`` is finite, and the endpoints are those of ``check_setup -unconstrained_endpoints``.

Power grid and supply
---------------------

``VDD`` and ``VSS`` are the only supplies, at 0.63 V at SS and 0.70 V at TT. Standard cells take their
supply from M1 and M2 rails. The main straps are on M8 (east-west) and M9 (north-south), 2 um wide, with
a VDD and a VSS strap in every 5.4 um. M7 straps of 0.544 um under every M9 strap and short M5 straps
over the memories join the rails and the memories' M4 supply pins to the mesh. The block pins are the M9
straps along their whole length, from y = 2.151 to 123.129 um. VDD strap centres lie at
x = 5.616 + 5.4k um and VSS strap centres at x = 2.916 + 5.4k um.

The chip feeds the block through bumps over the ends of the M9 straps, one VDD and one VSS bump in every
50 um along the north and the south edge, the two nets alternating every 25 um. A bump is about 12 um
across and feeds the strap under its centre at 1, 6 and 11 um from the strap's end, and the straps of
its net on either side at 6 um. Sign-off places its supply sources at these points. Run r1 was built
with an earlier grid (1.6 um straps every 10.8 um) and run r2 with M7 straps every 10.8 um; runs r3 to r5
and revision B carry the grid above.

.. list-table::
   :header-rows: 1
   :widths: 14 12 37 37

   * - Net
     - Layer
     - Bump centre x (um)
     - Bump rows y (um)
   * - ``VDD``
     - M9
     - 11.016, 65.016, 113.616, 162.216
     - 3.151, 8.151, 13.151 (south) and 122.129, 117.129, 112.129 (north)
   * - ``VSS``
     - M9
     - 35.316, 89.316, 137.916, 186.516
     - 3.151, 8.151, 13.151 (south) and 122.129, 117.129, 112.129 (north)

Static IR drop inside the block is at most 2% of the supply on each rail, from these bumps, at full load
(the workload's sustained window), with 2 mW for each delay-line macro and 0.5 mW for each other memory
on top of the memories' own Liberty power. The chip's own drop up to the bumps adds to it and must be
budgeted at the top level.

Power
-----

Power is analysed at the typical corner (TT, 0.70 V, 25 C) in func mode, with parasitics extracted from
the final layout and the activity of the testbench's workload run (``+test=workload``) simulated on the
final netlist without cell delays. Every pin, clock pins included, takes its activity from that
simulation, so clock gating counts and glitch power does not. The memories have a typical Liberty view
only, so every figure that includes them is an estimate.

Run r1 predates the current grid and the full-load window of sign-off, and its figures are given for
orientation. Release 1.1's figures come from runs h1 (revision A) and h1b (revision B), its signed-off
databases, which release run m4 gave again; release 1.0's from runs r5 and r5b (r3's are kept for
comparison). Both revisions draw from the same bumps.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Figure
     - Run r1
     - Run r3
     - 1.0, A (r5)
     - 1.0, B (r5b)
     - 1.1, A (h1)
     - 1.1, B (h1b)
   * - Standard-cell power, sustained window (mW)
     - 40.486
     - 40.257
     - 40.812
     - 40.824
     - 40.131
     - 40.130
   * - Standard-cell power, idle window (mW)
     - 1.341
     - 1.341
     - 1.337
     - 1.351
     - 1.295
     - 1.295
   * - Idle ratio, at most 15%
     - 3.3%
     - 3.3%
     - 3.3%
     - 3.3%
     - 3.2%
     - 3.2%
   * - Sign-off total, whole run (mW)
     - 25.85
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - Sign-off total, sustained window (mW)
     - 79.38
     - 79.14
     - 79.70
     - 79.72
     - 79.02
     - 79.02
   * - of which memories, estimate (mW)
     - 38.80
     - 38.80
     - 38.81
     - 38.81
     - 38.80
     - 38.80
   * - Static IR drop, ``VDD`` and ``VSS``, sustained window, at most 2%
     - 7.14%, 8.15%
     - 1.79%, 1.55%
     - 1.80%, 1.55%
     - 1.80%, 1.55%
     - 1.79%, 1.55%
     - 1.79%, 1.55%

Workload windows
~~~~~~~~~~~~~~~~

The workload run prints the bounds of its two measurement windows as ``FIGURE`` lines, in ns at a
rising edge of ``core_clk``. The sustained window opens 420 cycles after the loops start tracking and
closes at the end of the round of register reads that crosses 2,000 cycles. The idle window opens
300 cycles after ``dac_valid`` falls under MUTE, which leaves the 256-word flush of the delay lines
behind it.

.. list-table::
   :header-rows: 1
   :widths: 14 26 40 20

   * - Window
     - Bounds
     - State of the block
     - Run r1 (ns)
   * - Whole run
     - start and end of the run
     - reset, register checks, table loads, latency measurement, both windows below
     - 0 to 17,128
   * - Sustained
     - ``busy_start_ns``, ``busy_end_ns``
     - both streams at 2 samples per cycle, reports offered continuously, both loops tracking, register
       reads of the status and the histories
     - 12,438.5 to 14,587.5 (2,149 cycles)
   * - Idle
     - ``idle_start_ns``, ``idle_end_ns``
     - MUTE set, the modulator sending at the full rate, no reports, no register traffic, all clocks
       running
     - 14,948.5 to 16,948.5 (2,000 cycles)

Idle power
~~~~~~~~~~

``make idle_power`` measures the idle figure on the final netlist. It simulates the workload run with
Verilator, dumps the activity from the start of the sustained window, cuts the dump into the two windows
and reads each window into OpenSTA with the func constraints, propagated clocks and the flow's SPEF. The
standard-cell figure is the power of the whole design less that of the nine memory instances, so it
includes the clock tree, the clock gates and the port registers. The specification limits the idle
figure to 15% of the sustained one. ``make idle_power_bad`` repeats the measurement on a copy of the
netlist whose precoder and stream clock gates never close, and passes only if the ratio then fails.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Window (run r1)
     - Standard cells (mW)
     - Memories, left out (mW)
   * - Sustained
     - 40.486
     - 28.174
   * - Idle
     - 1.341
     - 1.160
   * - Idle ratio
     - 3.3% (at most 15%)
     -

In the idle window the memories draw only their Liberty leakage, 0.129 mW each.

Sign-off's power figure
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's power check reports 25.85 mW for run r1, less than the 40.486 mW that the sustained window
draws in standard cells alone. The two differ in their window and in what they count, and agree once
both are aligned. The corner and the Liberty files are the same in both, and so are the parasitics,
because the flow's SPEF and sign-off's extraction both hold 93.834 pF on 75,650 nets. Both count the
clock network.

Sign-off averages its activity over the whole workload run unless its ``[power]`` table sets a window.
Of the 17,128 ns of the run, 12,438.5 ns come before the sustained window, while the block is configured
through the 100 MHz register port and the streams run only for the latency measurement. The table below
splits the run into consecutive windows, each measured with the idle script's method on the same
simulation dumped from time zero. The energies add up to the whole run's within 0.8%.

.. list-table::
   :header-rows: 1
   :widths: 36 24 20 20

   * - Window (run r1)
     - Span (ns)
     - Standard cells (mW)
     - Energy (nJ)
   * - Before the sustained window
     - 0 to 12,438.5
     - 3.418
     - 42.5
   * - Sustained
     - 12,438.5 to 14,587.5
     - 40.486
     - 87.0
   * - MUTE write and flush
     - 14,587.5 to 14,948.5
     - 22.687
     - 8.2
   * - Idle
     - 14,948.5 to 16,948.5
     - 1.341
     - 2.7
   * - After the idle window
     - 16,948.5 to 17,127
     - 1.355
     - 0.2
   * - Whole run
     - 0 to 17,127
     - 8.273
     - 141.7

Sign-off's total also includes the memories. Their figure is Liberty's power plus the specification's
IR assumption of 2 mW for each delay-line macro and 0.5 mW for each other memory (10.5 mW together),
which sign-off adds to each instance rather than putting in place of Liberty's figure. Sign-off's power
check, run with its window set to the sustained window (``from_ns = "busy_start_ns"`` and
``to_ns = "busy_end_ns"``), gives the same standard-cell power as the idle script within 0.3%.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (run r1, mW)
     - Whole run
     - Sustained window
     - Idle script
   * - ``power_mw``
     - 25.85
     - 79.38
     -
   * - ``macro_power_mw``
     - 17.56
     - 38.80
     -
   * - of which Liberty
     - 7.06
     - 28.30
     - 28.174 (sustained)
   * - of which the IR assumption
     - 10.50
     - 10.50
     -
   * - Standard cells (``power_mw`` less ``macro_power_mw``)
     - 8.29
     - 40.58
     - 8.273 (whole), 40.486 (sustained)
   * - ``clock_power_mw``
     - 1.82
     - 6.46
     -
   * - ``sequential_power_mw``
     - 2.49
     - 10.49
     -
   * - ``combinational_power_mw``
     - 3.98
     - 23.63
     -

Static IR drop
~~~~~~~~~~~~~~

Sign-off computes the static drop at the power of its workload window, and its window is the
sustained one, the block's normal state in service, which draws 3.07 times the whole-run average. The
drop was measured at both windows on run r1's database, and at full load on the routed runs r3 and r5
(run records g1, r3 and r5), and on release 1.1's h1 (record h1_hold_repair.rst) and its release run
m4.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Grid and feed, database
     - Window, ``power_mw``
     - ``VDD``
     - ``VSS``
   * - Earlier grid, point feeds, routed r1
     - whole run, 25.85
     - 2.58%
     - 2.81%
   * - Earlier grid, point feeds, routed r1
     - sustained, 79.38
     - 7.14%
     - 8.15%
   * - M7 every 10.8 um, point feeds, laid on r1
     - sustained, 79.38
     - 3.67%
     - 4.17%
   * - Current grid, bumps, laid on r1
     - sustained, 79.38
     - 1.72%
     - 1.43%
   * - Current grid, bumps, routed r3
     - sustained, 79.14
     - 1.79%
     - 1.55%
   * - Current grid, bumps, routed r5 (release 1.0, revision A)
     - sustained, 79.70
     - 1.80%
     - 1.55%
   * - Current grid, bumps, routed h1 (release 1.1, revision A)
     - sustained, 79.02
     - 1.79%
     - 1.55%

The worst nodes of r3 and r5 are the clock buffers of the stream 1 delay-line memories, at (40.23, 33.75) um
for ``VDD`` and (49.032, 34.02) um for ``VSS``, and sign-off names the same two nodes in release run
m4 (release 1.1). Almost half of the sustained figure is memory power,
with Liberty's 28.30 mW counted on top of the 10.5 mW of the IR assumption, so the drop is an estimate
and higher than the assumption alone would give.

Hand-off views
--------------

``make handoff REVISION=A`` writes revision A from the flow's final database, and
``make handoff REVISION=B`` writes revision B from the ECO's results (``ECO_DIR``, by default the flow
variant ``revb`` of the same work folder). Either folder must hold ``6_final.odb`` and ``6_final.gds``.
Each view is written by an OpenROAD session of its own corner, or of its own mode and corner,
compressed with ``gzip -n`` and listed in ``handoff/MANIFEST.csv``. The views themselves are not kept
in the repository, and the manifest is.

.. list-table::
   :header-rows: 1
   :widths: 32 40 28

   * - File in ``handoff/revA`` and ``handoff/revB``
     - Contents
     - Compared as
   * - ``molalla_pru.odb.gz``
     - routed database, as the final stage wrote it
     - bytes
   * - ``molalla_pru.gds.gz``
     - layout with the standard cells merged
     - bytes, dates zeroed
   * - ``molalla_pru.v.gz``
     - netlist without physical-only cells
     - bytes
   * - ``molalla_pru.lef.gz``
     - abstract, pins and obstructions
     - bytes
   * - ``molalla_pru_slow.lib.gz``, ``_typical``, ``_fast``
     - timing model of each corner, func mode, port drivers left out
     - statements of every group sorted
   * - ``molalla_pru.spef.gz``
     - parasitics, one file for the three corners (see below)
     - bytes, ``*DATE`` line left out
   * - ``molalla_pru_func_slow.sdc.gz`` and the other five of func and shift at each corner
     - constraints of that mode as sign-off reads them at that corner
     - commands sorted

Times in the SDC and the Liberty files are in ps and capacitances in fF, as in the kit's Liberty. ASAP7
has one set of extraction rules, which hold a single RC corner, so the parasitics are the same at every
corner. The hand-off therefore carries one SPEF for the three corners; revision A's first hand-off of run
r3 carried three per-corner files that were identical once their ``*DATE`` lines were removed, which
only looked like corners. The SPEF is extracted with the kit's via resistances, as sign-off extracts
it. A chip team that needs RC corners must extract them with rules of its own. Each corner has its own SDC because the
register nearest the mean clock arrival, which carries the port budgets, is chosen at that corner.

The manifest holds, for each file, its path, size and sha256, the comparison that its check uses with
the checksum for it, the run whose database it comes from and the commit of that run.
``make handoff_check REVISION=A`` writes the views again into ``build/handoff_check`` and compares each
with its manifest row. Writing the views of one database twice gives the same bytes for the database,
the netlist and the LEF, which are therefore compared as compressed, since ``gzip -n`` stores no name and
no time. A routed database read and written again by OpenROAD also keeps every byte. The other views
are compared in a canonical form, uncompressed:

- The GDS is the final stage's file, and klayout stamps the write time into every library and structure
  header whenever it writes the layout again, as a rebuilt final stage does. It is compared with the
  twelve date words of every BGNLIB and BGNSTR record set to zero and every other byte kept.
- The SPEF carries the time of its extraction in its ``*DATE`` line, and is compared without that line.
- The timing model lists the timing groups of a pin in an order that changes from one session to the
  next. It is compared with the statements of every group sorted, at every level, with their
  indentation removed.
- The SDC lists the derates of the memory cells in an order that changes from one session to the next.
  It is compared as its commands sorted, each with its continuation lines joined.

``make handoff_check_bad REVISION=A`` compares ``handoff/revA`` with a copy of the manifest in which the
netlist's checksum is changed, and passes only if that file alone fails.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make lef_check``, ``make model_check`` and ``make netlist_check`` compare the views of one revision
with the final database that they were written from. They take ``REVISION``, ``HANDOFF_DIR`` and the
database folder as ``make handoff`` does, and ``make signoff`` runs all three for each revision after its
hand-off, each followed by its bad input.

``make netlist_check`` links the netlist view against the kit's technology, cell and memory LEFs in an
OpenROAD session and compares it with the final database read in another: the ports and their
directions, each instance with its master, and every signal net as the sorted list of its instance pins
and ports, so that a net's name does not count. Names are compared with their backslashes taken out,
since the netlist reader escapes a ``/`` inside a name that the database keeps as it is. The database's
fill, tap and decap cells, which the view leaves out, are left out of its side and counted by master in
the report. On attempt h1 both revisions' netlists hold 347 ports, 74,752 instances (nine of them
memories) and 74,996 signal nets, all equal to the database. ``make netlist_check_bad`` swaps the nets on
the two inputs of the first two-input NAND gate in a copy of the netlist and must fail on the nets alone
(two nets on each side). The check reads the netlist's connections only; no simulation reads the view.

``make lef_check`` reads the compressed abstract as text and the database with OpenROAD. The macro's
``SIZE`` must equal the die, and each pin must have a block terminal of the same name and direction whose
pin boxes are exactly the pin's rectangles on the same layers, counted from the die's lower left corner.
A pin on one side only fails. Revision A's abstract holds 349 pins with 418 rectangles (230 on M4, 117 on
M5 and 71 on M9 for ``VDD`` and ``VSS``), all equal to the database. ``make lef_check_bad`` moves one
rectangle of ``mod_valid`` by 0.144 um in a copy of the abstract and must fail on that pin alone.

``make model_check`` places each corner's timing model in a wrapper, ``molalla_pru_wrapper``, whose ports
carry the block's port names and connect straight to the model's pins. The wrapper is linked with the
technology LEF and the hand-off abstract, and is timed in the boundary commands of that corner's func SDC:
clocks, uncertainty, port delays, case analysis, exceptions between ports and clocks, and loads. The block
is timed at the same corner in an OpenROAD session of its own, from the final database and the hand-off
SPEF, with ``constraints/func.sdc`` in sign-off's func mode, the revision's budgets and propagated clocks.
Both sides must have the same ports, and the worst setup and hold slack of each port group must agree
within 10 ps. The groups are those of ``scripts/port_group_slack.py`` without the reset pins.

The model is written by OpenSTA's ``write_timing_model``, and what it holds decides how the two sides are
compared:

- The command sets the SDC's derates, port delays, port loads and clock source latencies aside while it
  times the arcs, and the view script writes the model without port drivers. The arcs are therefore
  nominal and start from ideal ports, so the block is timed without derates and drivers as well, and the
  wrapper leaves both out. A chip's derates apply to the model's delay arcs but not to its setup and hold
  arcs. In release 1.1's revision A (run m4) at SS, sign-off's derates and BUFx4 drivers leave the
  sample inputs 168.8 ps of setup slack against the model's 221.9 ps, and at FF 28.5 ps of hold slack
  against the model's 48.2 ps.
- The setup and hold arcs of an input include the capture clock's insertion delay, and the clock-to-output
  arc of an output the launch clock's. The model's clock pins also carry the insertion delay as
  ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, which OpenSTA does not add to a path, so a
  chip must not give the model's clock pins the block's tree latency again.
- The SDC counts each port budget from the register nearest the mean clock arrival (``-reference_pin``),
  with its late arrival for a maximum delay and its early arrival for a minimum delay. The model's arcs
  count from its clock pins and the wrapper has no registers, so each such delay is given as a number, the
  budget plus the reference's arrival for an input and less it for an output. The arrival is measured in
  the block's session at the same corner, and both sides then count the budgets from the same instant.
  The mean arrivals below, without port drivers, are the offsets for a chip that times the model against
  the budgets. They are those of release 1.1's final databases, measured by the model check of release
  run m4, with release 1.0's (run b0's database, which rebuilt release 1.0's flow) beside them.
- The clock-to-output arcs are built from the late arrival only: ``write_timing_model`` writes one table
  for each arc and cannot write an early one, so the models carry no early clock-to-output delay, and a
  hold check at an output that reads them uses the late arrival. The model holds setup and hold arcs for
  the inputs at every corner. The check compares the model's output hold with the block's hold taken at
  the late arrival, and then the model's output hold less the hold-side correction below with the
  block's hold at the early arrival: the corrected figure must lie at or under the block's, and within
  the tolerance of it. A chip that times hold at the block's outputs from the models subtracts the
  correction of the output group and corner from each such hold slack. The corrections are stated in
  ``handoff/model_hold_corrections.csv``: the largest difference between the model's hold slack and the
  block's at the early arrival over revisions A and B of release run m4 (``dac_data[30]``,
  ``rpt_ready`` and ``reg_ack`` in each case) and revision C of run n1, rounded up to the next 0.5 ps
  with at least 0.25 ps to spare. Revision C's register output at FF (2.6 ps, ``reg_rdata[1]`` early
  against ``reg_ack`` in the model) set that figure; at 3.0 ps it leaves 0.4 ps to spare on revision C's
  views and 0.9 ps on revision D's (run n2). ``make model_check_bad`` also runs the fast corner with the report output's correction set to
  0 in a copy of the table, and must fail on that correction alone.

  .. list-table::
     :header-rows: 1
     :widths: 28 24 24 24

     * - Hold-side correction
       - SS
       - TT
       - FF
     * - sample output (``dac_*``)
       - 11.0 ps (10.5 in m4)
       - 8.0 ps (7.5)
       - 6.0 ps (5.5)
     * - report output (``rpt_ready``)
       - 14.0 ps (13.7)
       - 9.5 ps (9.1)
       - 6.5 ps (5.8)
     * - register output (``reg_ack``, ``reg_rdata``)
       - 8.0 ps (7.5)
       - 5.0 ps (4.4)
       - 3.0 ps (2.2 in m4, 2.6 in n1's revision C)

- The reset pins are bounded at 500 ps with ``-ignore_clock_latency``, while their setup arcs subtract
  the capture clock's insertion delay. The model overstates their slack by that delay, 83.3 ps at SS
  and 51.4 ps at FF on ``core_rst_n`` in release 1.1's revision A (run m4). The check reports them without comparing them, and the reset pins
  rest on the block's own sign-off.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Mean clock arrival, SS / TT / FF
     - 1.1, revision A
     - 1.1, revision B
     - 1.0, revision A (b0)
   * - ``core_clk``
     - 249.0 / 187.6 / 152.9 ps
     - 249.3 / 187.8 / 153.1 ps
     - 248.5 / 187.1 / 152.5 ps
   * - ``rpt_clk``
     - 85.9 / 64.5 / 52.4 ps
     - 86.2 / 64.8 / 52.7 ps
     - 86.3 / 64.8 / 52.7 ps
   * - ``reg_clk``
     - 63.5 / 48.7 / 40.2 ps
     - 63.2 / 48.4 / 39.9 ps
     - 64.3 / 49.3 / 40.8 ps

The tolerance follows from the one respect in which the two sides still differ. With both timed at the
same conditions, an input's setup and hold arcs give the block's figures to 0.01 ps. A clock-to-output
arc, however, gives the port driver's delay for the external load lumped at the driver, while the block
places the 10 fF behind the wire from the driver to the pin. In the Elmore approximation the two differ
by at most the wire's resistance times the load. The largest resistance between an output's driver and
its pin in revision A's SPEF of run b0 is 0.98 kohm (``reg_rdata[3]``), which gives 9.8 ps at every
corner, since the kit's extraction has one RC corner. Release 1.1 checked every revision against a fixed
10 ps, half the shift of the bad input, although revision B's largest output wire (``reg_rdata[3]``,
1.02 kohm) bounds its difference at 10.2 ps. ``make model_check`` now takes each revision's tolerance from
its own final SPEF: ``scripts/output_wire_resistance.py`` sums each output net's resistor tree from its
driver to its port, and the largest resistance times the 10 fF load, rounded up to 0.1 ps, is the
tolerance. On release 1.1's SPEFs (run m4) it gives 9.8 ps for revision A (``reg_ack``, 0.97 kohm) and
10.2 ps for revision B, where the check passed again with every group within 2.8 ps and failed on the
bad input. A SPEF that the script cannot read leaves no tolerance, and the check fails.
``make model_check_bad`` copies the slow model with the clock-to-output arc of the block's worst DAC
output moved 20 ps later, and must fail on the sample output group alone.

Release 1.0's models fail the check on the three output groups. Its view script read the SPEF before
the SDC, so the reduced port networks already held the SDC's 10 fF load when ``write_timing_model`` set
the loads aside, and each clock-to-output table added the load a second time. Those models' output
delays are 33 ps late at SS and 14 ps late at FF, so a chip that times hold against them sees that much
more slack at the block's outputs than there is. The view script now reads the SPEF after the SDC, and
its models pass, with every output group within 2.4 ps and every single output within 3.5 ps
(``dac_data[42]`` at SS). The figures of this paragraph and of the table below are those of run b0's
database, whose views were written both ways; the table gives the models written the old way. Release
1.1's models, written the new way, agree with the block within 2.7 ps per port group in revision A and
2.8 ps in revision B at every corner (run m4).

.. list-table::
   :header-rows: 1
   :widths: 22 26 17 17 18

   * - Ports, revision A
     - Block at SS, setup / hold
     - Model less block, SS
     - TT
     - FF
   * - ``mod_valid``, ``mod_data``
     - +200.8 / +104.4 ps
     - 0.0 / 0.0 ps
     - 0.0 / 0.0 ps
     - 0.0 / 0.0 ps
   * - ``dac_valid``, ``dac_data``
     - +386.0 / +126.5 ps
     - -33.4 / +27.8 ps
     - -20.7 / +18.5 ps
     - -14.1 / +13.5 ps
   * - ``rpt_valid``, ``rpt_data``
     - +228.2 / +59.0 ps
     - 0.0 / 0.0 ps
     - 0.0 / 0.0 ps
     - 0.0 / 0.0 ps
   * - ``rpt_ready``
     - +472.1 / +171.0 ps
     - -32.3 / +24.8 ps
     - -20.0 / +16.8 ps
     - -13.4 / +11.9 ps
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - +4816.9 / +48.8 ps
     - 0.0 / 0.0 ps
     - 0.0 / 0.0 ps
     - 0.0 / 0.0 ps
   * - ``reg_ack``, ``reg_rdata``
     - +4750.9 / +144.8 ps
     - -32.9 / +25.4 ps
     - -20.5 / +17.0 ps
     - -13.8 / +12.2 ps

The block's figures are nominal and without port drivers, and its hold at the outputs is taken at the late
arrival.

Limits and open items
---------------------

Release 1.1 (commit 2d0ae28) is signed off on run h1 for revision A and run h1b for revision B (SIGNOFF
PASS for each), and release run m4 rebuilt both from that commit with the same files and figures and
SIGNOFF PASS with the release bars. Release 1.0 (commit 46315bb) was signed off on runs r5 and r5b and
rebuilt by release run m2; its figures stand beside release 1.1's. Every open item below stands against
revision A, and revision B inherits it unless it says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Item
     - State
     - Shown by
   * - Hold at FF
     - Met: +11.4 ps in func and in shift in release 1.1 (release 1.0: +12.2 ps in func, +9.1 ps in
       shift). The hold repair takes 10 ps for a scan hop within one clock leaf and 20 ps for every other
       endpoint (specification, Hold repair).
     - runs h1, m4; design review P7, H1 to H6
   * - Hold cells
     - 992 after the clock tree and 60 at global route, 1,052 in all, against release 1.0's 4,358; revision
       B's ECO adds none (release 1.0: 35).
     - runs b0, h1, h1b, m4
   * - Sample input registers
     - 17.9 ps from core_clk's mean arrival at SS in revision A and 18.9 ps in revision B after its reroute
       of every clock wire (release 1.0: 17.6 and 19.0 ps), against the design review's 35 ps and
       sign-off's 50 ps.
     - runs h1, h1b, m4; own check and sign-off
   * - Revision B
     - Signed off on run h1b. The ECO moved the report pins and changed no cell; its whole detailed route
       took 3,162 s (the step 56 min 36 s, 27.2 GB) in release run m4, and the repair after it found nothing to mend.
     - runs h1b, m4
   * - Hand-off views
     - Both revisions' views are written by release run m4 (commit 2d0ae28) and listed in the manifest,
       and ``make handoff_check`` matched every file of both. Its databases, netlists, layouts and
       parasitics are those of h1 and h1b to the byte. A rebuild may still give another checksum for the
       database view, since the router's pin access numbers one cell class's access points in an order
       that depends on its threads (release run m2).
     - release runs m2, m4
   * - Release
     - Release 1.1 is commit 2d0ae28: ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout gave
       SIGNOFF PASS with the release bars on both revisions (release notes). Release 1.0 is commit
       46315bb (release run m2).
     - release runs m2, m4
   * - Memory models
     - Typical Liberty only, with a 10% derate. Timing and power figures that include the memories are
       estimates, and the GDS references the memories without defining them.
     - kit
   * - Cell count
     - 72,765 synthesized cells, 52% above the estimate of 48,000, and 78,521 after routing in release
       1.1 (release 1.0: 81,679).
     - runs s1, s2, p5, r5, h1
   * - Timing model
     - func mode only. The scan ports are constant in it, and shift is timed from the SDC and the
       netlist. No early clock-to-output arc (Checks of the views).
     - hand-off views
   * - Four-state simulation
     - Bits of the loop engine's fill count stay unknown through the core reset in the netlist, because
       the synthesized clear reads its own output. No output depends on them.
     - runs r1 to r5, h1, m4
   * - Surviving mutants
     - A ``test_mode`` stuck-at on a ``scan_out`` gate whose other input is tied low until the chains are
       stitched, and bit 2 of a 4-bit sum compared with 8, where only bit 3 decides. Neither can change an
       output of the RTL. Sign-off proved the second one equivalent in some runs and counted it as a
       survivor in others, on the same RTL and bench (29 of 30, 96.7%, in h1's runs with the release bars, m3's revision A and m4's revision B; 28 of 30, 93.3%, in m3's revision B and m4's revision A).
     - runs r1 to r5, h1, m3, m4
