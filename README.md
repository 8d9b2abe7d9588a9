# Molalla-PRU

Molalla-PRU is the transmit pre-rotation unit for one polarization of a 2x2 line-of-sight MIMO E-band
backhaul modem. Every core_clk cycle it takes two complex samples of each of two transmit streams,
delays each stream by an integer and a fractional number of samples, applies a unitary 2x2 precoding
matrix and hands two samples per antenna to the DAC serializers. Phase and timing reports from the
far-end demodulator steer the delays and the matrix through second-order loops. The block is one flat
level, `molalla_pru`, on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C), with nine SRAM macros, built with
OpenROAD-flow-scripts and the project's own Tcl hooks.

![routed layout](runs/routed.png)

The picture is the routed database of run r2, with the cells coloured by unit: stream 0's memories along the north edge and stream 1's
along the south edge, the interpolators beside them, the precoder in the east, the loop engine in the
centre band and the report receiver's registers in the north-west corner.

## Status

Revision A is not signed off. The figures below come from run r2, the flow of commit ffc4ac9 from
synthesis to GDS, and from the whole sign-off run on its database in both modes at SS, TT and FF. The
verdict was SIGNOFF FAIL with 23 checks passing: timing, clock trees, DRC, LVS, routing, equivalence,
crossings, the benches, coverage and mutants passed, and two items failed, both listed in
`signoff/pending` with their figures.

- Static IR drop at full load (VDD 2.74%, VSS 2.14%). Since r2 the drop is judged over the workload
  run's sustained window, 78.9 mW, and not over the whole run, which is mostly register configuration
  (run record g1). The flow now has M7 straps every 5.4 um and the chip's bumps alternate between the
  nets; laid on r1's database that read 1.72% and 1.43%.
- Slew on test_mode (396 ps at SS against 320 ps), whose port drove twenty gates unbuffered. The port
  now gets a strong buffer that repair may extend.

Both fixes are in the flow since commits 233b3e5 and a4c4c60 and wait for the routed run that carries
them. Revision B is written (`make revb`, `signoff/molalla_pru_revb.toml`) and was tried through
global route on run r1's database; it has not been routed or signed off.

The RTL is frozen at commit 6e5ceeb, the last change under `rtl/`. Later RTL changes need a reason from
a report, a review or a failing test, named in the commit. The outline is one of the locked limits.

| target | limit | measured | run |
|---|---|---|---|
| core_clk setup, func | 1.0 ns, 30 ps uncertainty, 5% derates | SS +13.6 ps, TT +276 ps, FF +399 ps | r2 |
| hold, func | 8 ps uncertainty | SS +16.8 ps, TT +11.2 ps, FF +4.2 ps | r2 |
| hold, shift | 8 ps uncertainty | SS +16.8 ps, TT +11.2 ps, FF +4.2 ps | r2 |
| sample port registers | within 50 ps of the mean arrival (35 ps in the design review) | 21.3 ps at SS | r2, own script |
| clock-pin slew, TT | at most 60 ps | pass | r2 |
| clock trees, SS | core_clk insertion 400 ps, skew 120 ps | 301.5 ps, 52.5 ps | r2, own script |
| samples per cycle | 2.0 | 2.0 | r2, bench |
| sample latency at zero delay | at most 13 cycles, equal for both streams | 11.5 cycles, equal | r2, bench |
| report to taps in use | at most 14 cycles | 9 (taps) and 11 (matrix) | r2, bench |
| cells | estimate 48,000 | 72,765 synthesized, 75,741 placed, 9,805 um2 after routing | r2 |
| outline | 1.6:1, 54%, die at most 24,301 um2 | die 193.968 x 125.280 um (24,300 um2) | r2, own script |
| SLVT share | at most 25% | 0.2% | r2, own script |
| static IR drop, full load | 2% per rail | VDD 2.74%, VSS 2.14% | r2 |
| slew, capacitance | Liberty limits | 4 pins of test_mode over 320 ps | r2 |
| idle power | at most 15% of full load | 3.2% (1.293 of 39.972 mW of standard cells, TT) | r2, own script |
| DRC | no marker beyond a stock block's | none | r2 |
| LVS, routing, equivalence, gate-level bench, crossings | sign-off | pass | r2 |
| mutants | 26 of 30, 14 of 20 in control | pass, 2 survivors | r2 |
| coverage | 90% lines and branches | pass | r2 |
| scan shift, four-state simulation | own scripts | pass, 16 chains | r2 |

Open, with the run that shows each:

- The two sign-off misses of r2 above, in `signoff/pending`.
- Revision B: not routed, not signed off; its hand-off views and idle figure wait for it.
- The closure ECO stage (`flow/eco_closure.tcl`) repairs the routed database and then routes it again
  whole, because a detailed route in a session of its own reroutes every net; on r2 it was stopped.
- The cell count is 52% above the estimate. No synthesis setting that met 1 GHz came near it, and
  TAPS = 3 is the nearest of the four (runs s1, s2, p5).
- Two mutants survive: a test_mode stuck-at on a scan_out gate whose other input is tied low until the
  chains are stitched, and bit 2 of a 4-bit sum compared with 8, where only bit 3 decides. Neither can
  change an output of the RTL.
- The four-state simulation keeps bits of the loop engine's fill count unknown through the core reset,
  because the synthesized clear reads its own output (`(QN | a) & !QN`); no output depends on it, and
  the two-state gate-level runs of sign-off are not affected.
- Sign-off counts each memory's Liberty power on top of the power that the specification states for
  it, so the drop at full load is an estimate on the safe side.
- The hand-off views (`make views`, `make handoff`) have not been written from a signed-off database,
  and `make signoff` has not been run from a clean checkout in one piece.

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
OpenROAD-flow-scripts with the asap7 platform, Yosys with read_slang, Verilator, Icarus Verilog, OpenROAD
and Python 3 with pytest. `.ci/run` installs the missing Debian and Python packages.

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
    make route          global and detailed routing
    make final          fill, extraction, GDS
    make views          GDS, LEF, netlist, SPEF, SDC and a Liberty view for each corner
    make signoff        all of the above, the sign-off command and the own checks
    make own_checks     the own checks on the final database, and each on its bad input
    make check          placement checks
    make floorplan_check   floorplan and scan targets

The own checks are `scan_shift` (every chain shifted on the final netlist), `xprop` (Icarus, no unknown
control output after reset), `vt_share`, `outline`, `clock_tree` (insertion and skew at SS, slew at TT)
and `idle_power`. Each has a target with the suffix `_bad` that runs it on a broken copy, where it must
fail. A miss of an own check that stands in `signoff/pending` is reported as open by `make own_checks`.

`build/` holds every result and is never committed.
