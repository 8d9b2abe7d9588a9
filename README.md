# Molalla-PRU

Molalla-PRU is the transmit pre-rotation unit for one polarization of a 2x2 line-of-sight MIMO E-band
backhaul modem. Every core_clk cycle it takes two complex samples of each of two transmit streams,
delays each stream by an integer and a fractional number of samples, applies a unitary 2x2 precoding
matrix and hands two samples per antenna to the DAC serializers. Phase and timing reports from the
far-end demodulator steer the delays and the matrix through second-order loops. The block is one flat
level, `molalla_pru`, on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C), with nine SRAM macros, built with
OpenROAD-flow-scripts and the project's own Tcl hooks.

![routed layout](runs/h1_routed.png)

The picture is release 1.1's routed database (attempt h1, which release run m4 rebuilt byte for byte),
with the cells coloured by unit: stream 0's memories along the north edge and stream 1's along the south
edge, the interpolators beside them, the precoder in the east, the loop engine in the centre band and the
report receiver's registers in the north-west corner. Release 1.0's layout (run r5) is `runs/routed.png`.

## Status

Release 1.1 is made: commit 2d0ae28 (tag `release-1.1`), rebuilt from a clean checkout by its release
run m4 with SIGNOFF PASS and the release bars on both revisions, the own checks and the view checks
passing. The figures below are release 1.1's, with release 1.0's (commit 46315bb, tag `release-1.0`,
release run m2) beside them; the commit that records them changes no input of the flow or of sign-off.
`signoff/pending` holds no row; the open items are listed below the table.

Release 1.0 builds from its own commit: `git checkout release-1.0`, then `make signoff` as below; its
recorded figures are those of `runs/signoff.csv` at that commit.

## Release 1.1

Release 1.1 recovers the area that release 1.0's hold repair cost. The scan chains are ordered leaf by
leaf along the built clock tree, and the hold repair takes 10 ps for scan hops within one leaf and 20 ps
for every other endpoint, with the kit's HB*xp67 hold cells (specification, Modes and scan and Hold
repair; design review H1 to H6). Hold cells fell from 4,358 to 1,052 (the target was at most 2,179),
standard cells after routing from 81,679 to 78,521 and sign-off's cell area from 10,051 to 9,854.7 um2;
revision B's ECO, which added 35 hold buffers in release 1.0, changed no cell. The view script reads
the SPEF after the SDC, so the timing models no longer count the port load twice, and `make signoff`
checks each revision's models, abstract and netlist against its final database. The breakdown that
justified the fixes is `runs/b0_hold_breakdown.rst`, the attempt `runs/h1_hold_repair.rst`; the first
release run, m3 (`runs/m3_release.rst`), stopped on a Makefile fault that commit fdec7a3 mended.

Release run m4 (record `runs/m4_release.rst`) is `make signoff SIGNOFF_FLAGS=--release` run once from a
clean checkout of 2d0ae28, with build/ on a new, empty folder and seven threads a lane, from 2026-12-28
04:12 to 08:20 UTC (4 h 7 min 52 s, exit status 0), the first and only job of its working block. It rebuilt
both revisions from the committed files and gave:

- revision A: `signoff run signoff/molalla_pru.toml -D flow=flow --release`: SIGNOFF PASS, 29 checks
  passing (frozen, antenna, rebuilt, levels and faults not applicable)
- revision B: `signoff run signoff/molalla_pru_revb.toml -D flow=flow --release`: SIGNOFF PASS, 30 checks
  passing (antenna, rebuilt, levels and faults not applicable); changed cells 0%
- own checks (`make own_checks`) on both final databases: scan shift, four-state simulation, SLVT share,
  outline, clock tree and idle power pass on each, and each failed on its bad input
- hand-off of both revisions, with `make model_check`, `make lef_check` and `make netlist_check` passing
  on each and each failing on its bad input; `handoff/MANIFEST.csv` is run m4's, each row naming commit 2d0ae28, and
  `make handoff_check` matched all 14 rows of each revision

| step | wall time | peak memory | step | wall time | peak memory |
|---|---|---|---|---|---|
| synth | 2 min 58 s | 0.9 GB | revb_pins | 1 min 35 s | 2.1 GB |
| floorplan | 2 min 12 s | 1.2 GB | revb_grt | 1 min 22 s | 2.4 GB |
| place | 10 min 33 s | 1.8 GB | revb_route | 56 min 36 s | 27.2 GB |
| cts | 4 min 45 s | 1.9 GB | revb_final | 5 min 2 s | 3.2 GB |
| route | 88 min 53 s | 28.6 GB | signoff_b | 13 min 13 s | 10.6 GB |
| final | 4 min 29 s | 3.2 GB | own_checks_b | 25 min 54 s | 2.6 GB |
| views | 2 min 21 s | 1.4 GB | handoff_b | 8 min 45 s | 1.4 GB |
| signoff_a | 14 min 47 s | 10.6 GB | model_check_b | 3 min 53 s | 1.4 GB |
| own_checks_a | 27 min 51 s | 2.6 GB | lef_check_b | 3 s | 0.3 GB |
| handoff_a | 7 min 57 s | 1.4 GB | netlist_check_b | 39 s | 0.6 GB |
| model_check_a | 3 min 20 s | 1.4 GB | | | |
| lef_check_a | 3 s | 0.3 GB | | | |
| netlist_check_a | 36 s | 0.6 GB | | | |

After the views the steps ran in two lanes: A's sign-off beside A's own checks, then B's pins, global
route and route beside A's hand-off and view checks, then B's final step, B's sign-off beside B's own
checks, and B's hand-off and view checks. The route step holds global route (9 min 2 s) and the route
stage (79 min 35 s), whose route repair swapped one cell to SLVT and routed again (second detailed
route 1,285 s).

Against the signed-off runs, by sha256 (`scripts/compare_runs.py`): revision A's databases from
synthesis to the clock tree and from the route guide to the final database, its netlist, DEF, GDS (dates
zeroed) and SPEF (without `*DATE`) are h1's byte for byte, and all of revision B's results are h1b's. Only
the global-route database differs (24 bytes longer, the access-point numbering of one cell class, which
the route stage then makes again in h1's order), the SDCs hold the register file's two derates in
another order, and the synthesized netlist names the checkout's folder in its `src` attributes. Every
figure that `runs/signoff.csv` records for either revision equals this run's, and of all the reports'
figures only the RTL bench's time and the mutant score differ from release run m3's (mutant 28, below).
All 28 rows of the run's manifest equal h1's (`runs/h1_handoff_manifest.csv`).

The signed-off runs whose figures are recorded in `runs/signoff.csv` (commit f7d4ac9): revision A,
`signoff run signoff/molalla_pru.toml -D flow=flow_h1 --record`, SIGNOFF PASS with 28 checks passing on
attempt h1's final database (the flow of commit 09ca846 from the clock tree on, which the release
commit builds unchanged); revision B, `signoff run signoff/molalla_pru_revb.toml -D flow=flow_h1 --record`,
SIGNOFF PASS with 29 checks on run h1b, revision B's ECO on h1's final database.

Closed for both revisions: every sign-off check that applies, in func and shift at SS, TT and FF, with the
release bars; the own checks, each also failing on its bad input; the hand-off views with their checks.
Open, for both revisions unless marked: the items in the list below the table, each with its figure and
cause.

The RTL is frozen at commit 6e5ceeb, the last change under `rtl/`, and the testbench under `tb/` is
locked. Later RTL changes need a reason from a report, a review or a failing test, named in the commit.
The outline is one of the locked limits.

| target | limit | 1.1, revision A (h1, m4) | 1.1, revision B (h1b, m4) | 1.0, revision A (r5, m2) | 1.0, revision B (r5b, m2) |
|---|---|---|---|---|---|
| core_clk setup, func | 1.0 ns, 30 ps uncertainty, 5% derates | SS +14.8 ps, TT +292 ps, FF +362 ps | SS +10.4 ps, TT +195 ps, FF +262 ps | SS +16.6 ps, TT +280 ps, FF +350 ps | SS +19.1 ps, TT +183 ps, FF +252 ps |
| hold, func | 8 ps uncertainty | SS +29.2 ps, TT +16.6 ps, FF +11.4 ps | SS +29.3 ps, TT +16.6 ps, FF +11.4 ps | SS +28.9 ps, TT +20.1 ps, FF +12.2 ps | SS +32.0 ps, TT +22.6 ps, FF +11.6 ps |
| hold, shift | 8 ps uncertainty | SS +29.2 ps, TT +16.6 ps, FF +11.4 ps | SS +29.3 ps, TT +16.6 ps, FF +11.4 ps | SS +25.0 ps, TT +16.1 ps, FF +9.1 ps | SS +23.9 ps, TT +16.0 ps, FF +8.2 ps |
| sample input, setup at SS | 400 ps (A), 500 ps (B) input delay | +168.8 ps | +68.6 ps | +145.9 ps | +45.9 ps |
| DAC output, setup at SS | 400 ps (A), 480 ps (B) output delay | +373.4 ps | +294.4 ps | +373.7 ps | +293.5 ps |
| report bus, setup at SS | 560 ps input delay, west (A) or north (B) edge | +179.2 ps | +180.2 ps | +179.7 ps | +179.7 ps |
| sample port registers | within 50 ps of the mean arrival (35 ps in the design review) | 17.9 ps at SS | 18.9 ps at SS | 17.6 ps at SS | 19.0 ps at SS |
| clock-pin slew, TT | at most 60 ps | 49.7 ps | 51.7 ps | 50.1 ps | 49.1 ps |
| clock trees, SS | core_clk insertion 400 ps, skew 120 ps | 316.5 ps, 77.9 ps | 314.5 ps, 76.2 ps | 322.9 ps, 87.1 ps | 322.0 ps, 85.3 ps |
| hold cells | at most 2,179 (half of release 1.0's) | 992 after the tree + 60 at global route = 1,052 | the same, none added | 4,082 + 276 = 4,358 | 35 more |
| changed cells | at most 2% (B) | \- | 0% (none) | \- | 0.045% (35 added) |
| samples per cycle | 2.0 | 2.0 | 2.0 | 2.0 | 2.0 |
| sample latency at zero delay | at most 13 cycles, equal for both streams | 11.5 cycles, equal | 11.5 cycles, equal | 11.5 cycles, equal | 11.5 cycles, equal |
| report to taps in use | at most 14 cycles | 9 (taps) and 11 (matrix) | 9 and 11 | 9 and 11 | 9 and 11 |
| cells | estimate 48,000 | 72,765 synthesized, 78,521 after routing, 9,854.7 um2 (sign-off) | the same | 72,765 synthesized, 81,679 after routing, 10,051 um2 | 35 more, 10,054 um2 |
| outline | 1.6:1, 54%, die at most 24,301 um2 | die 193.968 x 125.280 um (24,300 um2) | the same | the same | the same |
| SLVT share | at most 25% | 0.19% | 0.19% | 0.13% | 0.13% |
| static IR drop, full load | 2% per rail | VDD 1.79%, VSS 1.55% at 79.0 mW | VDD 1.79%, VSS 1.55% at 79.0 mW | VDD 1.80%, VSS 1.55% at 79.7 mW | VDD 1.80%, VSS 1.55% at 79.7 mW |
| slew, capacitance | Liberty limits | pass | pass | pass | pass |
| idle power | at most 15% of full load | 3.2% (1.295 of 40.131 mW, TT) | 3.2% (1.295 of 40.130 mW, TT) | 3.3% (1.337 of 40.812 mW, TT) | 3.3% (1.351 of 40.824 mW, TT) |
| DRC | no marker beyond a stock block's | none | none | none | none |
| LVS, routing, equivalence, gate-level bench, crossings | sign-off | pass | pass | pass | pass |
| mutants | 85% of all, 70% in control | 28 of 30 in m4 (29 of 30 in h1's release-bar run), 20 of 20 in control | 29 of 30 in m4 and in h1b's release-bar run, 20 of 20 in control | 28 of 30 (2 survive), 20 of 20 in control | the same |
| coverage | 90% lines and branches | pass | pass | pass | pass |
| scan shift, four-state simulation | own scripts | pass, 16 chains | pass, 16 chains | pass, 16 chains | pass, 16 chains |
| route step of the release run, wall time and peak memory (A: global route and route stage) | \- | 88 min 53 s, 28.6 GB (m4) | 56 min 36 s, 27.2 GB (m4) | 109 min 28 s, 29.3 GB (m2) | 85 min 11 s, 27.5 GB (m2) |

The slack and drop figures are sign-off's, the port groups `scripts/port_group_slack.py`'s on sign-off's
SS endpoint table, the clock tree figures the own clock tree report's, the idle figures the own idle
power script's on the workload run simulated on each final netlist. Release 1.1's figures come from runs
h1 and h1b, and release run m4 gave the same (record `runs/m4_release.rst`); release 1.0's come from runs
r5 and r5b, and release run m2 gave the same (record `runs/m2_release.rst`).

Open, with the run that shows each:

- A rebuild can give databases whose bytes differ from the recorded run's from global route on, in the
  numbering of one cell class's access points, which depends on the router's threads (release run m2,
  record `runs/m2_release.rst`). Runs m3 and m4 came out in h1's order and repeated h1's and h1b's
  databases to the byte, m2 did not repeat r5's. The layout, netlist, GDS and SPEF are the same either
  way. The manifest compares the database view by its bytes, so a rebuild from a clean checkout may give
  another checksum for that one view.
- Release 1.0's Liberty models give every output 33 ps (SS), 20 ps (TT) and 14 ps (FF) more
  clock-to-output delay than the block has, because the view script read the SPEF before the SDC and
  the 10 fF port load was counted twice; a chip that times hold against them sees up to 14 ps more hold
  slack at the block's outputs than there is. Release 1.1's models agree with the block within 2.7 ps
  (revision A) and 2.8 ps (revision B) per port group (`make model_check`, run m4). Release 1.0's views
  in its manifest are not rewritten.
- The model check's tolerance of 10 ps is derived from the largest wire resistance between an output's
  driver and its pin (integration note, Checks of the views). In release 1.1's revision B that wire,
  `reg_rdata[3]`, has 1.02 kohm, so the bound on that one output, 10.2 ps, lies 0.2 ps above the
  tolerance; the measured differences stay within 2.8 ps, and the tolerance is not changed.
- The Liberty models hold no early clock-to-output arc, so a chip's hold check at an output uses the
  late arrival, which at FF overstates hold by up to 7.7 ps (`rpt_ready`, run m4). No simulation or
  top-level run reads the netlist or LEF views.
- A repair after routing costs a second detailed route of about 22 minutes even inside the route stage's
  own run, since the router assigns every net's tracks again (r4, r5, h1, m4; design review P8). The
  repair of h1 and m4 was one threshold-voltage swap for a miss of 0.6 ps at SS.
- The cell count is 64% above the estimate of 48,000 after routing (78,521) and 52% above it
  synthesized (72,765). No synthesis setting that met 1 GHz came near it, and TAPS = 3 is the nearest of
  the four (runs s1, s2, p5).
- Two mutants are not caught: a test_mode stuck-at on a scan_out gate whose other input is tied low
  until the chains are stitched, and bit 2 of a 4-bit sum compared with 8, where only bit 3 decides.
  Neither can change an output of the RTL. Sign-off proves the second one equivalent in some runs and
  counts it as a survivor in others, on the same RTL and bench (29 of 30, 96.7%, in h1's runs with the release bars, m3's revision A and m4's revision B; 28 of 30, 93.3%, in m3's revision B and m4's revision A), so that proof does not always
  decide. Every figure is above the bar of 85%.
- The four-state simulation keeps bits of the loop engine's fill count unknown through the core reset,
  because the synthesized clear reads its own output (`(QN | a) & !QN`); no output depends on it, and
  the two-state gate-level runs of sign-off are not affected.
- The scan shift, four-state and idle power own checks write their reports into `build/checks` for
  both revisions, so in `make signoff` revision B's reports replace revision A's; each check's log
  (`build/flow` and `build/flow/revb_checks`) and printed verdict stay apart.
- Sign-off counts each memory's Liberty power on top of the power that the specification states for
  it, so the drop at full load is an estimate on the safe side. The drop is judged over the workload's
  sustained window since run r2 (record g1), and the chip's bumps are modelled with a footprint.
- The hand-off carries one SPEF for the three corners, since the kit's extraction rules hold one RC
  corner (design review P9).

## Release 1.0

Release 1.0 is commit 46315bb (tag `release-1.0`). Its release run, m2 (record `runs/m2_release.rst`),
is `make signoff SIGNOFF_FLAGS=--release` run once from a clean checkout of that commit, with build/ on
a new, empty folder and seven threads, from 2026-12-26 21:20 to 2026-12-27 03:43 UTC (6 h 22 min 41 s,
exit status 0). It rebuilt both revisions from the committed files and gave revision A SIGNOFF PASS with
29 checks passing and revision B with 30 (changed cells 0.045%), and the own checks passed on both
final databases, each failing on its bad input. Its figures are in the table above. Its netlists, DEFs,
GDS (dates zeroed) and SPEFs are those of its signed-off runs, r5 for revision A and r5b for revision B;
its databases from global route on differ in the numbering of one cell class's access points. Revision
A was signed off on run r5, the flow of commit b7bddf6 (record `runs/r5_closing.rst`), with 28 checks
passing; revision B on run r5b, the ECO of commit efc839f on r5's final database (record
`runs/r5b_revision_b.rst`), with 29, its ECO adding 35 hold buffers (0.045% of the placed cells). The
hold margin of 20 ps cost 2,797 cells and 203 um2 against r3 (design review P7), which release 1.1
recovered.

| step | wall time | peak memory | step | wall time | peak memory |
|---|---|---|---|---|---|
| synth | 4 min 19 s | 0.9 GB | revb_pins | 1 min 36 s | 2.2 GB |
| floorplan | 2 min 49 s | 1.2 GB | revb_grt | 2 min 33 s | 2.4 GB |
| place | 12 min 10 s | 1.8 GB | revb_route | 85 min 11 s | 27.5 GB |
| cts | 6 min 50 s | 1.9 GB | revb_final | 7 min 56 s | 3.4 GB |
| route | 109 min 28 s | 29.3 GB | signoff_a | 24 min 49 s | 10.7 GB |
| final | 6 min 45 s | 3.4 GB | own_checks_a | 32 min 2 s | 2.6 GB |
| views | 3 min 48 s | 1.5 GB | signoff_b | 23 min 34 s | 10.7 GB |
| handoff_a | 12 min 21 s | 1.5 GB | own_checks_b | 34 min 26 s | 2.6 GB |
| handoff_b | 12 min 4 s | 1.5 GB | | | |

Release 1.0 ran its steps one after the other; release 1.1's `make signoff` runs two lanes side by side.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench and the behavioural models of the memory macros |
| `model/` | Python reference model and the generator of the bench's vectors |
| `tests/cases/` | vectors and check inputs that the project writes |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | OpenROAD-flow-scripts settings and hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records, layout picture |

## Tools

The project needs the `signoff` command installed on the machine, which is its sign-off, together with
OpenROAD-flow-scripts with the asap7 platform, Yosys with read_slang, Verilator, Icarus Verilog, OpenROAD,
KLayout, jq and Python 3 with pytest. `.ci/run` installs the missing Debian and Python packages.

## Test command

    bash .ci/run

It runs `make ci`: the model's tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow
through global placement with its checks (unconstrained endpoints, constraints that match nothing, legal
macros, connected supplies), the floorplan and scan check on the placed database and on a copy with a
moved macro, which must fail, and `signoff run --early` on the placed database. It takes about 21
minutes on seven threads.

## Build

    make synth          synthesis
    make floorplan      floorplan, macros, pins, power grid, scan flop swap
    make global_place   global placement, scan stitching, scan port buffers
    make place          placement repair and detailed placement
    make cts            clock trees, memories on their own buffers, repair against the tree
    make grt            global route, where a run is judged before its detailed route
    make route          global and detailed routing; the route stage's own run then repairs on the
                        routed extraction and routes the touched nets again (flow/route_repair.tcl)
    make final          fill, extraction, final report, GDS
    make closure        fallback only: the closure ECO in a run of its own, which routes every net again
    make views          GDS, LEF, netlist, SPEF, SDC and a Liberty view for each corner
    make revb           revision B: the ECO on revision A's final database, then its GDS
    make handoff        hand-off views of one revision (REVISION=A or B) and their manifest
    make handoff_check  the views written again and compared with handoff/MANIFEST.csv
    make model_check    each corner's timing model in a wrapper against the block's own timing,
                        worst setup and hold per port group within 10 ps (integration note)
    make lef_check      the abstract's size and every pin rectangle against the final database
    make netlist_check  the netlist view linked and compared with the final database: ports,
                        instances and every signal net's pins
    make revb_eco       the ECO's steps alone, on a work folder that holds revision A's final database
    make signoff        all of the above for both revisions, both sign-off runs and the own checks
                        (SIGNOFF_FLAGS=--release applies the release bars; each step's start, wall
                        time and peak memory go to build/flow/steps.csv). After the views it runs
                        two lanes of seven threads side by side: A's sign-off beside A's own checks,
                        B's ECO beside A's hand-off and view checks, B's sign-off beside B's own
                        checks, then B's hand-off and view checks
    make own_checks     the own checks on the final database, and each on its bad input
    make check          placement checks
    make floorplan_check   floorplan and scan targets

The own checks are `scan_shift` (every chain shifted on the final netlist), `xprop` (Icarus, no unknown
control output after reset), `vt_share`, `outline`, `clock_tree` (insertion and skew at SS, slew at TT)
and `idle_power`, and for the hand-off `handoff_check_bad`. `make signoff` ends with
`model_check`, `lef_check` and `netlist_check` of each revision, each followed by its bad input (an
output arc moved by 20 ps, a moved pin, two swapped gate inputs), which must fail. Each own check has a target with the
suffix `_bad` that runs it on a broken copy, where it must fail. A miss of an own check that stands in `signoff/pending` is reported as open by `make own_checks`.

`build/` holds every result and is never committed.
