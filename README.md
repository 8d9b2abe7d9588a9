# Molalla-PRU

Molalla-PRU is the transmit pre-rotation unit for one polarization of a 2x2 line-of-sight MIMO E-band
backhaul modem. Every core_clk cycle it takes two complex samples of each of two transmit streams,
delays each stream by an integer and a fractional number of samples, applies a unitary 2x2 precoding
matrix and hands two samples per antenna to the DAC serializers. Phase and timing reports from the
far-end demodulator steer the delays and the matrix through second-order loops. The block is one flat
level, `molalla_pru`, on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C), with nine SRAM macros, built with
OpenROAD-flow-scripts and the project's own Tcl hooks.

![routed layout](runs/h1_routed.png)

Release 1.1's routed database (run h1), coloured by unit: stream 0's memories on the north edge, stream
1's on the south edge, the precoder in the east and the loop engine in the centre band.

## Status

Release 1.1 is commit 2d0ae28 (tag `release-1.1`). Its release run m4 gave SIGNOFF PASS with the release
bars on revisions A and B, and the own checks and view checks passed on both. The figures below are those
of runs h1 and h1b, recorded in `runs/signoff.csv` at commit f7d4ac9, which m4 repeated byte for byte.
The RTL is frozen at commit 6e5ceeb and the testbench is locked.
Release 1.2 adds revisions C and D, an ECO that adds two saturation counters to revisions A and B; their
RTL, model and testbench changes are patches in `eco/`. Run n2 (`runs/n2_revisions_bcd.rst`, the flow
of commit af2023b, figures recorded in `runs/signoff.csv` at commits 85101c8 for C and b21856e for D)
rebuilt revision B byte for byte (SIGNOFF PASS) and built C with the route of every net and a route
repair that keeps every placed cell in place, and D in the same way on B: revisions C and D give SIGNOFF
PASS (30 checks each, the record check included), and their own and view checks pass. The four
revisions have not been through one whole `make signoff` run (first item under Open).
Release history is in `doc/release_notes.rst`.

| target | limit | A (h1, m4) | B (h1b, m4) | C (n2) | D (n2) |
|---|---|---|---|---|---|
| core_clk setup, func | 1.0 ns, 30 ps uncertainty, 5% derates | SS +14.8 ps, TT +292 ps, FF +362 ps | SS +10.4 ps, TT +195 ps, FF +262 ps | SS +6.5 ps, TT +289 ps, FF +364 ps | SS +8.2 ps, TT +197 ps, FF +263 ps |
| hold, func and shift | 8 ps uncertainty | SS +29.2 ps, TT +16.6 ps, FF +11.4 ps | SS +29.3 ps, TT +16.6 ps, FF +11.4 ps | SS +28.3 ps, TT +16.8 ps, FF +11.1 ps | SS +29.3 ps, TT +16.7 ps, FF +10.2 ps |
| port budgets, setup at SS | sample input 400 ps (A) or 500 ps (B), DAC output 400 ps (A) or 480 ps (B), report bus 560 ps on the west (A) or north (B) edge | sample +168.8 ps, DAC +373.4 ps, report +179.2 ps | sample +68.6 ps, DAC +294.4 ps, report +180.2 ps | A's budgets, pass in sign-off's slack check (`port_group_slack.py` not run) | B's budgets, pass in sign-off's slack check (`port_group_slack.py` not run) |
| sample port registers | within 50 ps of the mean arrival (35 ps in the design review) | 17.9 ps at SS | 18.9 ps at SS | 20.1 ps at SS | 19.0 ps at SS |
| clock trees | core_clk insertion 400 ps and skew 120 ps at SS, clock-pin slew 60 ps at TT | 316.5 ps, 77.9 ps, 49.7 ps | 314.5 ps, 76.2 ps, 51.7 ps | 317.9 ps, 79.2 ps, 51.0 ps | 327.4 ps, 90.0 ps, 50.6 ps |
| hold cells | at most 2,179 (half of release 1.0's) | 992 after the tree + 60 at global route = 1,052 | the same, none added | A's, none added | B's, none added |
| changed cells | at most 2% (B) | \- | 0% (none) | 1.06% (759 added, 30 resized, 0 moved) | 1.07% (759 added, 38 resized, 0 moved) |
| throughput and latency | 2.0 samples per cycle, sample latency at most 13 cycles and equal, report to taps in use at most 14 cycles | 2.0, 11.5 cycles and equal, 9 (taps) and 11 (matrix) | the same | 2.0, 11.5 cycles and equal, 9 (taps) and 11 (matrix) | 2.0, 11.5 cycles and equal, 9 (taps) and 11 (matrix) |
| cells | estimate 48,000 | 72,765 synthesized, 78,521 after routing, 9,854.7 um2 (sign-off) | the same | 73,414 synthesized (patched RTL), 75,502 placed, 9,940.5 um2 | 73,414 synthesized (patched RTL), 75,502 placed, 9,940.5 um2 |
| outline | 1.6:1, 54%, die at most 24,301 um2 | die 193.968 x 125.280 um (24,300 um2) | the same | the same | the same |
| SLVT share | at most 25% | 0.19% | 0.19% | 0.23% | 0.24% |
| static IR drop, full load | 2% per rail | VDD 1.79%, VSS 1.55% at 79.0 mW | VDD 1.79%, VSS 1.55% at 79.0 mW | VDD 1.79%, VSS 1.55% at 79.2 mW | VDD 1.79%, VSS 1.55% at 79.2 mW |
| idle power | at most 15% of full load | 3.2% (1.295 of 40.131 mW, TT) | 3.2% (1.295 of 40.130 mW, TT) | 3.3% (1.338 of 40.335 mW, TT) | 3.3% (1.339 of 40.336 mW, TT) |
| mutants | 85% of all, 70% in control | 28 of 30 in m4 (29 of 30 in h1's release-bar run), 20 of 20 in control | 29 of 30 in m4 and in h1b's release-bar run, 20 of 20 in control | 28 of 30, 20 of 20 in control | 28 of 30, 20 of 20 in control |
| DRC | no marker beyond a stock block's | none | none | none | none |
| other sign-off checks | slew and capacitance (Liberty), coverage (90% lines and branches), LVS, routing, equivalence, gate-level bench, crossings | pass | pass | pass, frozen ports, pins, clock tree and placement included | pass, frozen ports, pins, clock tree and placement included |
| scan shift, four-state simulation | own scripts | pass, 16 chains | pass, 16 chains | pass, 16 chains | pass, 16 chains |

Slack and drop are sign-off's figures, port groups those of `scripts/port_group_slack.py` on sign-off's
SS endpoints, and clock trees and idle power those of the own checks on each final netlist.

## Open

- No whole `make signoff` run with the four revisions has ended with SIGNOFF PASS at every level. Run n3
  (`runs/n3_make_signoff.rst`), `make signoff` from a clean checkout of 2cc37fa, rebuilt revision A byte
  for byte with SIGNOFF PASS and its own and view checks passing, and ended with the session in
  revision B's route. The last finished layout of revision A is n3's (commit 2cc37fa); those of B, C and
  D are n2's (the flow of commit af2023b, which later commits change only in documents and records).
- A rebuild can number one cell class's access points in another order from global route on (m2), which
  changes only the checksum of the database view in the manifest.
- Release 1.0's Liberty models put 33 ps (SS), 20 ps (TT) and 14 ps (FF) too much delay on every output
  and are not rewritten. Release 1.1's agree with the block within 2.7 ps (A) and 2.8 ps (B) (m4).
- Release 1.1's model check used a fixed 10 ps tolerance, 0.2 ps under revision B's bound of 10.2 ps.
  `make model_check` derives each revision's tolerance from its own SPEF (A 9.8 ps and B 10.2 ps on
  m4's databases, C 9.8 ps in n1).
- The models hold no early clock-to-output arc (`write_timing_model` writes one table an arc). The
  integration note gives a hold-side correction for each output group and corner, up to 14.0 ps for
  `rpt_ready` at SS, and `make model_check` checks that it covers the block's early arrival (m4's and
  n1's A views with 0.3 to 0.5 ps to spare, n2's C and D views with 0.4 and 0.9 ps to spare on the
  register outputs at FF; a copy with one correction at 0 fails).
- A repair after routing costs a second detailed route of about 22 minutes (r4, r5, h1, m4; design
  review P8). In h1 and m4 it was one threshold-voltage swap for a miss of 0.6 ps at SS.
- The cell count is 64% above the estimate after routing and 52% synthesized. No synthesis setting that
  met 1 GHz came nearer than TAPS = 3 (s1, s2, p5).
- Two mutants survive, a test_mode stuck-at on a scan_out gate tied low until stitching and bit 2 of a
  4-bit sum compared with 8. Neither can change an output, and the proof of the second does not always
  decide (29 of 30 in h1, m3 A and m4 B, 28 of 30 in m3 B and m4 A).
- The four-state simulation keeps bits of the loop engine's fill count unknown through the core reset,
  because the synthesized clear reads its own output (`(QN | a) & !QN`). No output depends on them.
- In release 1.1's `make signoff` revision B's scan shift, four-state and idle power reports replaced
  A's in `build/checks`; each revision has its own folder there (`reva`, `revb`, `revc`, `revd`) from
  release 1.2 on. The idle power check of revisions C and D runs the patched copy's bench
  (`IDLE_POWER_BENCH`), since revision A's bench stops on C's and D's ID value.
- Sign-off adds each memory's Liberty power to its stated power, so the IR drop is a safe-side estimate
  (sustained window since r2, record g1, bumps modelled by a footprint).
- The hand-off carries one SPEF for the three corners, since the kit holds one RC corner (design review P9).
- The ECO's patch (26 registers, 721 gates, 759 cells added, 1.02%; runs e2, n1 and n2) matches nets
  only on equal leaves and passes its self-check.
- The repair on the routed extraction of C and D keeps every placed cell where it is
  (`ROUTE_REPAIR_KEEP_PLACE` in `flow/route_repair.tcl`): a cell sized to a wider outline keeps it only
  where it fits at its origin, else it gets its former size back and the setup repair runs again. In n2
  it gave C's `u_interpolator1._13202_` its former outline back (OR2x4 to OR2x2, both SLVT), and C closed
  at +6.5 ps of setup at SS. Revision A's and B's route stages run without it (B's sign-off holds logic,
  not placement). After its incremental global route, 237 nets of C had no wire and went to the second
  detailed route with the 5 touched nets; that global route's rip-up is not narrowed.
- Revision D (n2) closed at +8.2 ps of setup at SS and +10.2 ps of hold at FF. Its core_clk tree reads
  327.4 ps of insertion and 90.0 ps of skew at SS against B's 314.5 and 76.2 ps: the tree's cells are
  B's, but the route of every net lays the clock wires again.
- The ECO of C and D routes every net again (`ECO_ROUTE=full`, the default): the route step took 128 min
  for C in n2 (first detailed route 79 min, 0 violations after 14 iterations; second route 45 min after
  the repair), 160 min for D (100 min and 22 iterations; 55 min) and 58 min for B. The route of the
  touched nets alone (`ECO_ROUTE=incremental`) has not reached zero violations: in e2 it stood at 135
  after 15 iterations, all in the tile of the new read multiplexer, which holds 17% more signal pins than
  any other 10 um tile (n1). With three routes of every net, `make signoff` with four revisions takes
  about 9 hours (estimate from n1's, n2's and m4's step times), above its aim of 5 h 30 min, and about
  17 hours on the machine of n3, whose detailed routes took 1.9 times m4's.
- The hand-off views of revisions C and D were written and checked in n2 (the register output
  hold-side correction at FF, 3.0 ps, left 0.4 ps to spare in C and 0.9 ps in D); their rows are not in
  `handoff/MANIFEST.csv`, which holds the release's views.
- The saturation run judges a read that returns 4,095 at the clearing edge that earlier reads of the same
  clock phase showed (12 or 13 core_clk edges after the request), an offset that the interface
  specification bounds but does not fix.

## Tools

The project needs the `signoff` command installed on the machine, which is its sign-off, together with
OpenROAD-flow-scripts with the asap7 platform, Yosys with read_slang, Verilator, Icarus Verilog, OpenROAD,
KLayout, jq and Python 3 with pytest. `.ci/run` installs the missing Debian and Python packages.

## Test command

    bash .ci/run

It runs `make ci`: the model's tests, then two lanes of seven threads side by side. One runs
`signoff run --only lock,design,bench,coverage,mutants` and then, on the copy patched for revisions C
and D, the patched model's tests and `signoff run signoff/molalla_pru_revc.toml --only design,bench`.
The other runs the flow through global placement with its checks (unconstrained endpoints, constraints
that match nothing, legal macros, connected supplies) and the floorplan and scan check on the placed
database and on a copy with a moved macro, which must fail. `signoff run --early` on the placed database
comes last. On commit 85101c8 it took 15 min 40 s with an empty HOME, beside a detailed route.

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
                        worst setup and hold per port group within the revision's tolerance, its
                        largest output wire resistance times the port load (integration note)
    make lef_check      the abstract's size and every pin rectangle against the final database
    make netlist_check  the netlist view linked and compared with the final database: ports,
                        instances and every signal net's pins
    make revb_eco       the ECO's steps alone, on a work folder that holds revision A's final database
    make signoff        all of the above for the four revisions, their sign-off runs, own checks and
                        hand-off (SIGNOFF_FLAGS=--release applies the release bars; each step's start,
                        wall time and peak memory go to build/flow/steps.csv), in two lanes of seven
                        threads with no two detailed routes at once
    make revc_eco       revision C, the ECO on revision A's final database (revd_eco: D on B's), one
                        stage at a time with ECO_STAGES (patch grt route final)
    make own_checks     the own checks on the final database, and each on its bad input
    make check          placement checks
    make floorplan_check   floorplan and scan targets
    make eco_source     revisions C and D: the patches in eco/ applied to a copy under build/eco/source
    make eco_synth      the copy's RTL synthesized as revision A's, the reference netlist of C and D
    make eco_function   sign-off's design and bench checks on that copy

The own checks are `scan_shift` (every chain shifted on the final netlist), `xprop` (Icarus, no unknown
control output after reset), `vt_share`, `outline`, `clock_tree` (insertion and skew at SS, slew at TT)
and `idle_power`, and for the hand-off `handoff_check_bad`. `make signoff` ends with
`model_check`, `lef_check` and `netlist_check` of each revision, each followed by its bad input (an
output arc moved by 20 ps, a moved pin, two swapped gate inputs), which must fail. Each own check has a target with the
suffix `_bad` that runs it on a broken copy, where it must fail. A miss of an own check that stands in `signoff/pending` is reported as open by `make own_checks`.

`build/` holds every result and is never committed.
