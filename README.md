# Molalla-PRU

Molalla-PRU is the transmit pre-rotation unit for one polarization of a 2x2 line-of-sight MIMO E-band
backhaul modem. Every core_clk cycle it takes two complex samples of each of two transmit streams,
delays each stream by an integer and a fractional number of samples, applies a unitary 2x2 precoding
matrix and hands two samples per antenna to the DAC serializers. Phase and timing reports from the
far-end demodulator steer the delays and the matrix through second-order loops. The block is one flat
level, `molalla_pru`, on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C), with nine SRAM macros, built with
OpenROAD-flow-scripts and the project's own Tcl hooks.

![routed layout](runs/routed.png)

The picture is the routed database of run r5, with the cells coloured by unit: stream 0's memories
along the north edge and stream 1's along the south edge, the interpolators beside them, the precoder in
the east, the loop engine in the centre band and the report receiver's registers in the north-west
corner.

## Status

Release 1.0 is made: commit 46315bb (tag `release-1.0`), rebuilt from a clean checkout by its release
run m2, with SIGNOFF PASS and the release bars on both revisions. Both revisions are signed off, and the
figures below are release 1.0's.

Release 1.1, which recovers the area of the hold repair, is in progress and not released. The chains
are now ordered along the built clock tree and the hold repair takes a margin per endpoint class and the
kit's hold cells (specification, Hold repair). Attempt h1 (the flow of commit 09ca846, which the current
commit still builds) has 1,052 hold cells against release 1.0's 4,358 (the target is at most 2,179),
78,521 standard cells against 81,679 and 9,854.7 against 10,051 um2 of cell area. Both of its revisions
gave SIGNOFF PASS in runs with `--record`, whose figures are now the ones in `runs/signoff.csv`:
revision A (run h1) with 28 checks passing, setup +14.8 ps at SS and hold +11.4 ps at FF;
revision B (run h1b), whose ECO on h1's database changed no cell (release 1.0's added 35), with 29 checks passing,
setup +10.4 ps at SS and hold +11.4 ps at FF. With the release bars (`--release`) on the same
databases, revision A gave SIGNOFF PASS with 29 checks and revision B with 30. The own checks pass on
both databases (idle power 3.2% on each), and the hand-off of both revisions with its model, abstract and netlist checks passed (records
`runs/b0_hold_breakdown.rst`, `runs/h1_hold_repair.rst`).

The release run of 1.1, m3 (`make signoff SIGNOFF_FLAGS=--release` on a clean clone of 6df5ac6,
2026-12-27 22:42 UTC; record `runs/m3_release.rst`), stopped with exit status 2 after 3 h 36 min, in
revision B's last ECO step: the Makefile called the flow's report and GDS goals in one sub-make, and
under the lanes of `make signoff` the two started together, so the GDS step found no DEF. Commit fdec7a3
runs them in order. Up to the stop, m3 rebuilt h1's final database, netlist, DEF, GDS (dates zeroed)
and SPEF and h1b's routed database byte for byte, and gave revision A SIGNOFF PASS with the release bars
(28 checks passing; the lock check found no locked copies beside the fresh clone, and passed in a run of
its own once they were there), its own checks, and its hand-off with the view checks. The remaining
steps, run by hand in the same clone, gave revision B's final files equal to h1b's, SIGNOFF PASS with
the release bars (30 checks), its own checks and its view checks; every recorded figure of both
revisions is equal, the 28 views' checksums are h1's (`runs/m3_handoff_manifest.csv`), and `make
handoff_check` matched them for both revisions. Release 1.1 is therefore still not made: open is one `make signoff
SIGNOFF_FLAGS=--release` that runs through from a clean checkout of the release commit, then its
manifest, `make handoff_check` and the release record. Release 1.0 builds
from its own commit: `git checkout release-1.0`, then `make signoff` as below; its recorded figures are
those of `runs/signoff.csv` at that commit.

![attempt h1, routed](runs/h1_routed.png)

Attempt h1's final database (revision A), coloured by unit as above.

## Release 1.0

Release 1.0 is commit 46315bb. Its release run, m2 (record `runs/m2_release.rst`), is
`make signoff SIGNOFF_FLAGS=--release` run once from a clean checkout of that commit, with build/ on a new,
empty folder and seven threads, from 2026-12-26 21:20 to 2026-12-27 03:43 UTC (6 h 22 min 41 s, exit status 0). It rebuilt
both revisions from the committed files and gave:

- revision A: `signoff run signoff/molalla_pru.toml -D flow=flow --release`: SIGNOFF PASS, 29 checks
  passing (frozen, antenna, rebuilt, levels and faults not applicable)
- revision B: `signoff run signoff/molalla_pru_revb.toml -D flow=flow --release`: SIGNOFF PASS, 30 checks passing (antenna, rebuilt, levels and faults not applicable); changed cells 0.045%
- own checks (`make own_checks`) on both final databases: scan shift, four-state simulation, SLVT share, outline, clock tree and idle power pass on each, and each failed on its bad input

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

Against the signed-off runs, by sha256 (`scripts/compare_runs.py`): every netlist, DEF, GDS (dates
zeroed) and SPEF (without `*DATE`) of the run is the same as r5's for revision A and r5b's for revision B,
and so are the databases up to the clock tree. The SDCs hold the same commands with the register file's
two derates in another order, and the synthesized netlist names the checkout's folder in its `src`
attributes. The databases from global route on differ (the global-route database is 32 bytes longer, the later
ones differ in a few hundred bytes of the same size): the router's pin access,
run on seven threads, numbers the access points of one cell class (OA211x2_ASAP7_75t_SL) in an order
that changes from run to run, while the points and the layout are the same (`scripts/access_point_dump.py`).
Every sign-off figure of both runs equals its row in `runs/signoff.csv`, and the port-group slacks equal
r5's and r5b's, so the figures in the table below are m2's as well as r5's and r5b's. Idle power:
revision A 3.3% (1.337 of 40.812 mW at TT), revision B 3.3% (1.351 of 40.824 mW).

Closed for both revisions: every sign-off check that applies, in func and shift at SS, TT and FF, with the
release bars; the own checks, each also failing on its bad input; the hand-off views, listed in
`handoff/MANIFEST.csv` under run m2 and commit 46315bb and matched by `make handoff_check`. Open, for both
revisions unless marked: the items in the list below the table, each with its figure and cause.
`signoff/pending` holds no row.

The signed-off runs whose figures are recorded:

Revision A: `signoff run signoff/molalla_pru.toml -D flow=flow_r5 --record` gave SIGNOFF PASS with 28
checks passing (frozen, antenna, rebuilt, levels, faults and record not applicable) on the routed
database of run r5. Run r5 is the flow of commit b7bddf6: its stages up to global route are byte for byte
run r4's (commit 38743b4, whose flow before the route stage is the same), and its route stage, fill,
final report and GDS ran at b7bddf6 (record `runs/r5_closing.rst`).

Revision B: `signoff run signoff/molalla_pru_revb.toml -D flow=flow_r5 --record` gave SIGNOFF PASS with
29 checks passing (antenna, rebuilt, levels, faults and record not applicable) on run r5b, the ECO of
commit efc839f on r5's final database (record `runs/r5b_revision_b.rst`). The ECO added 35 hold buffers
and changed no other cell (0.045% of the placed cells, against 2%), and the frozen check found no change
to the ports, clock tree, logic, outline or pins beyond the report bus.

Both sign-off runs were recorded in `runs/signoff.csv`, under molalla_pru and molalla_pru_revb (at commit
46315bb; the file now holds attempt h1's figures). The own
checks (`make own_checks`) pass on both final databases: scan shift through all 16 chains, four-state
simulation, SLVT share, outline, clock tree and idle power, and each failed on its bad input. The
hand-off views of both revisions are listed in `handoff/MANIFEST.csv`, written by the release run m2.

The RTL is frozen at commit 6e5ceeb, the last change under `rtl/`. Later RTL changes need a reason from
a report, a review or a failing test, named in the commit. The outline is one of the locked limits.

| target | limit | revision A, runs r5 and m2 | revision B, runs r5b and m2 |
|---|---|---|---|
| core_clk setup, func | 1.0 ns, 30 ps uncertainty, 5% derates | SS +16.6 ps, TT +280 ps, FF +350 ps | SS +19.1 ps, TT +183 ps, FF +252 ps |
| hold, func | 8 ps uncertainty | SS +28.9 ps, TT +20.1 ps, FF +12.2 ps | SS +32.0 ps, TT +22.6 ps, FF +11.6 ps |
| hold, shift | 8 ps uncertainty | SS +25.0 ps, TT +16.1 ps, FF +9.1 ps | SS +23.9 ps, TT +16.0 ps, FF +8.2 ps |
| sample input, setup at SS | 400 ps (A), 500 ps (B) input delay | +145.9 ps | +45.9 ps |
| DAC output, setup at SS | 400 ps (A), 480 ps (B) output delay | +373.7 ps | +293.5 ps |
| report bus, setup at SS | 560 ps input delay, west (A) or north (B) edge | +179.7 ps | +179.7 ps |
| sample port registers | within 50 ps of the mean arrival (35 ps in the design review) | 17.6 ps at SS | 19.0 ps at SS |
| clock-pin slew, TT | at most 60 ps | 50.1 ps | 49.1 ps |
| clock trees, SS | core_clk insertion 400 ps, skew 120 ps | 322.9 ps, 87.1 ps | 322.0 ps, 85.3 ps |
| changed cells | at most 2% (B) | \- | 0.045% (35 added) |
| samples per cycle | 2.0 | 2.0 | 2.0 |
| sample latency at zero delay | at most 13 cycles, equal for both streams | 11.5 cycles, equal | 11.5 cycles, equal |
| report to taps in use | at most 14 cycles | 9 (taps) and 11 (matrix) | 9 and 11 |
| cells | estimate 48,000 | 72,765 synthesized, 81,679 after routing, 10,051 um2 (sign-off) | 35 more, 10,054 um2 (sign-off) |
| outline | 1.6:1, 54%, die at most 24,301 um2 | die 193.968 x 125.280 um (24,300 um2) | the same |
| SLVT share | at most 25% | 0.13% | 0.13% |
| static IR drop, full load | 2% per rail | VDD 1.80%, VSS 1.55% at 79.7 mW | VDD 1.80%, VSS 1.55% at 79.7 mW |
| slew, capacitance | Liberty limits | pass | pass |
| idle power | at most 15% of full load | 3.3% (1.337 of 40.812 mW, TT) | 3.3% (1.351 of 40.824 mW, TT) |
| DRC | no marker beyond a stock block's | none | none |
| LVS, routing, equivalence, gate-level bench, crossings | sign-off | pass | pass |
| mutants | 85% of all, 70% in control | 28 of 30 (2 survive), 20 of 20 in control | the same |
| coverage | 90% lines and branches | pass | pass |
| scan shift, four-state simulation | own scripts | pass, 16 chains | pass, 16 chains |

The slack and drop figures are sign-off's, the clock tree figures the own clock tree report's (sign-off's
port_skew agrees within 0.1 ps), the idle figures the own idle power script's on the workload run
simulated on each final netlist. Revision A's figures come from run r5 (the flow of commit b7bddf6) and
revision B's from run r5b (the ECO of commit efc839f on r5's database); release run m2 (commit 46315bb)
gave the same figures for both (record `runs/m2_release.rst`).

Open, with the run that shows each:

- A full rebuild gives databases (and the hand-off's database view) whose bytes differ from the
  recorded run's from global route on, in the numbering of one cell class's access points, which
  depends on the router's threads (release run m2, record `runs/m2_release.rst`; run m1 repeated r5's
  route and final databases, m2 did not). The layout, netlist, GDS and SPEF are the same. The manifest
  compares the database view by its bytes, so `make handoff_check` matches it when the views are written
  again from the same database, but a rebuild from a clean checkout may give another checksum for that
  one view.
- Release 1.0's Liberty models give every output 33 ps (SS), 20 ps (TT) and 14 ps (FF) more
  clock-to-output delay than the block has, because the view script read the SPEF before the SDC and
  the 10 fF port load was counted twice. A chip that times hold against them sees up to 14 ps more hold
  slack at the block's outputs than there is. The new own check `make model_check` found it (run b0's
  views), the view script now reads the SPEF after the SDC, and models written so agree with the block
  within 2.4 ps per port group. The release 1.0 views in the manifest are not rewritten. `make lef_check`
  matches the abstract with the database, and `make netlist_check` the netlist view's ports, instances
  and connections (attempt h1, both revisions). No simulation or top-level run reads the netlist view. The project no longer runs sign-off's frozen check on broken copies of revision B
  (the former `make revb_clock_bad` and `make revb_pin_bad`), since the project does not test the
  checks that sign-off makes.
- A repair after routing costs a second detailed route of about 28 minutes even inside the route stage's
  own run, since the router assigns every net's tracks again (r4, r5; design review P8). r5's repair was
  one threshold-voltage swap, and the incremental global route took the wires of its three nets, which
  forced that route.
- The hold margin of 20 ps costs 2,797 cells and 203 um2 (2.0%) against r3 (design review P7). The cell
  count is 70% above the estimate. No synthesis setting that met 1 GHz came near it, and TAPS = 3 is the
  nearest of the four (runs s1, s2, p5).
- Two mutants survive in release 1.0's runs: a test_mode stuck-at on a scan_out gate whose other input
  is tied low until the chains are stitched, and bit 2 of a 4-bit sum compared with 8, where only bit 3
  decides. Neither can change an output of the RTL. In h1's runs with the release bars and in m3's
  revision A, sign-off proved the second one equivalent (29 of 30 caught, 96.7%); in m3's revision B it
  counted it as a survivor again (28 of 30, 93.3%), on the same RTL and bench, so that proof does not
  always decide (record `runs/m3_release.rst`). Both figures are above the bar of 85%.
- The four-state simulation keeps bits of the loop engine's fill count unknown through the core reset,
  because the synthesized clear reads its own output (`(QN | a) & !QN`); no output depends on it, and
  the two-state gate-level runs of sign-off are not affected.
- Sign-off counts each memory's Liberty power on top of the power that the specification states for
  it, so the drop at full load is an estimate on the safe side. The drop is judged over the workload's
  sustained window since run r2 (record g1), and the chip's bumps are modelled with a footprint.
- The hand-off carries one SPEF for the three corners, since the kit's extraction rules hold one RC
  corner (design review P9).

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
