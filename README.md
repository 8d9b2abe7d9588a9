# Molalla-PRU

Molalla-PRU is the transmit pre-rotation unit for one polarization of a 2x2 line-of-sight MIMO E-band
backhaul modem. Every core_clk cycle it takes two complex samples of each of two transmit streams,
delays each stream by an integer and a fractional number of samples, applies a unitary 2x2 precoding
matrix and hands two samples per antenna to the DAC serializers. Phase and timing reports from the
far-end demodulator steer the delays and the matrix through second-order loops. The block is one flat
level, `molalla_pru`, on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C), with nine SRAM macros, built with
OpenROAD-flow-scripts and the project's own Tcl hooks.

![routed layout](runs/routed.png)

The picture is the routed database of run r3, with the cells coloured by unit: stream 0's memories
along the north edge and stream 1's along the south edge, the interpolators beside them, the precoder in
the east, the loop engine in the centre band and the report receiver's registers in the north-west
corner.

## Status

Revision A is not signed off. The figures below come from run r3, the flow of commit a4c4c60 from
synthesis to GDS, and from the whole sign-off run on its routed database before the closure stage
(`-D flow=r3base`, links to that database) in both modes at SS, TT and FF, recorded in
`runs/signoff.csv`. The verdict was SIGNOFF FAIL with 25 checks passing: the drop at full
load, slew and capacitance, clock trees, DRC, LVS, routing, equivalence, crossings, power, the benches,
coverage and mutants passed. Two endpoints missed hold by 0.17 ps at FF, both scan inputs of
interpolator 1, and they stand in `signoff/pending`. The closure stage of the flow found the same two
endpoints on its own extraction, added two hold buffers and began to route the database again whole,
but the kernel stopped that run for lack of memory in its second routing pass, while a sign-off run,
the own checks and the hand-off views ran beside it. It has to run again on its own.

Of the own checks, the clock tree report misses its sample input register target: 36.8 ps from the
mean arrival at SS against the design review's 35 ps (sign-off's bar is 50 ps). It is listed in
`signoff/pending` too.

Revision B is written (`make revb`, `signoff/molalla_pru_revb.toml`) and was run through its pin move,
repair and global route on run r3's database, where it added 8 hold buffers on sample input paths and
changed nothing else; it has not been routed or signed off. Release 1.0 has not been made, because
neither revision is signed off.

The RTL is frozen at commit 6e5ceeb, the last change under `rtl/`. Later RTL changes need a reason from
a report, a review or a failing test, named in the commit. The outline is one of the locked limits.

| target | limit | measured | run |
|---|---|---|---|
| core_clk setup, func | 1.0 ns, 30 ps uncertainty, 5% derates | SS +6.5 ps, TT +289 ps, FF +358 ps | r3 |
| hold, func and shift | 8 ps uncertainty | SS +3.9 ps, TT +3.7 ps, FF -0.17 ps (2 endpoints) | r3 |
| sample port registers | within 50 ps of the mean arrival (35 ps in the design review) | 36.8 ps at SS, 30.7 at TT, 27.7 at FF | r3 |
| clock-pin slew, TT | at most 60 ps | 48.4 ps | r3 |
| clock trees, SS | core_clk insertion 400 ps, skew 120 ps | 313.0 ps, 74.8 ps | r3, own script |
| samples per cycle | 2.0 | 2.0 | r3, bench |
| sample latency at zero delay | at most 13 cycles, equal for both streams | 11.5 cycles, equal | r3, bench |
| report to taps in use | at most 14 cycles | 9 (taps) and 11 (matrix) | r3, bench |
| cells | estimate 48,000 | 72,765 synthesized, 75,964 placed, 9,848 um2 after routing | r3 |
| outline | 1.6:1, 54%, die at most 24,301 um2 | die 193.968 x 125.280 um (24,300 um2) | r3, own script |
| SLVT share | at most 25% | 0.1% | r3, own script |
| static IR drop, full load | 2% per rail | VDD 1.79%, VSS 1.55% at 79.1 mW | r3 |
| slew, capacitance | Liberty limits | pass | r3 |
| idle power | at most 15% of full load | 3.3% (1.341 of 40.257 mW of standard cells, TT) | r3, own script |
| DRC | no marker beyond a stock block's | none | r3 |
| LVS, routing, equivalence, gate-level bench, crossings | sign-off | pass | r3 |
| mutants | 26 of 30, 14 of 20 in control | pass, 2 survivors | r3 |
| coverage | 90% lines and branches | pass | r3 |
| scan shift, four-state simulation | own scripts | pass, 16 chains | r3 |

Open, with the run that shows each:

- Hold at FF, -0.17 ps on two endpoints (r3), for the closure stage.
- The sample input registers' offset from the mean arrival, 36.8 ps against 35 ps at SS (r3). The
  ungated registers arrive later than the gated subtrees, and the tree builder balances the two only
  coarsely.
- Revision B: not routed, not signed off; its hand-off views and idle figure wait for it.
- The closure ECO stage (`flow/eco_closure.tcl`) routes the whole database again after any repair,
  because a detailed route in a session of its own reroutes every net, so a repair costs about 65
  minutes.
- The cell count is 52% above the estimate. No synthesis setting that met 1 GHz came near it, and
  TAPS = 3 is the nearest of the four (runs s1, s2, p5).
- Two mutants survive: a test_mode stuck-at on a scan_out gate whose other input is tied low until the
  chains are stitched, and bit 2 of a 4-bit sum compared with 8, where only bit 3 decides. Neither can
  change an output of the RTL.
- The four-state simulation keeps bits of the loop engine's fill count unknown through the core reset,
  because the synthesized clear reads its own output (`(QN | a) & !QN`); no output depends on it, and
  the two-state gate-level runs of sign-off are not affected.
- Sign-off counts each memory's Liberty power on top of the power that the specification states for
  it, so the drop at full load is an estimate on the safe side. The drop is judged over the workload's
  sustained window since run r2 (record g1), and the chip's bumps are modelled with a footprint.
- `make signoff` has not been run from a clean checkout in one piece. From r3's stage times the flow to
  GDS takes about 1 hour 50 minutes on seven threads and a whole sign-off about 20 minutes.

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
    make signoff        all of the above for both revisions, both sign-off runs and the own checks
    make own_checks     the own checks on the final database, and each on its bad input
    make check          placement checks
    make floorplan_check   floorplan and scan targets

The own checks are `scan_shift` (every chain shifted on the final netlist), `xprop` (Icarus, no unknown
control output after reset), `vt_share`, `outline`, `clock_tree` (insertion and skew at SS, slew at TT)
and `idle_power`, and for revision B `revb_clock_bad` and `revb_pin_bad` (a resized clock buffer and
a moved pin, which its sign-off must fail) and `handoff_check_bad`. Each own check has a target with the
suffix `_bad` that runs it on a broken copy, where it must fail. A miss of an own check that stands in `signoff/pending` is reported as open by `make own_checks`.

`build/` holds every result and is never committed.
