# Molalla-PRU

Molalla-PRU is the transmit pre-rotation unit for one polarization of a 2x2 line-of-sight MIMO E-band
backhaul modem. Every core_clk cycle it takes two complex samples of each of two transmit streams,
delays each stream by an integer and a fractional number of samples, applies a unitary 2x2 precoding
matrix and hands two samples per antenna to the DAC serializers. Phase and timing reports from the
far-end demodulator steer the delays and the matrix through second-order loops. The block is one flat
level, `molalla_pru`, on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C), with nine SRAM macros, built with
OpenROAD-flow-scripts and the project's own Tcl hooks.

![routed layout](runs/routed.png)

The picture is the routed database of run r1: stream 0's memories along the north edge and stream 1's
along the south edge, the interpolators beside them, the precoder in the east, the loop engine in the
centre band and the report receiver's registers in the north-west corner.

## Status

This is revision A after its first full pass. It is not signed off. The figures below come from run r1,
the flow of commit dff5d41 from synthesis to GDS, and from the whole sign-off run on it in both modes at
SS, TT and FF (recorded in `runs/signoff.csv`). The verdict was SIGNOFF FAIL: 23 checks passed, and ir,
drc, clocks, electrical and slack failed. Every miss stands in `signoff/pending` with its figure and
cause; a partial run on r1 with that list read electrical, slack and clocks as OPEN (ir and drc were
not run again). The fixes for all of them are in the flow since commit 4a1a920, but the run that carries them
(a3) stopped in detailed routing when the router ran out of memory with 23 markers left, so none of the
fixes has been judged on a routed database yet. Revision B has not been started.

The RTL is frozen at commit 6e5ceeb, the last change under `rtl/`. The first sign-off run called for no
RTL change: every miss was in the flow. Later RTL changes need a reason from a report, a review or a
failing test, named in the commit. The outline below is the one to add to the locked limits.

| target | limit | measured | run |
|---|---|---|---|
| core_clk setup, SS, func | 1.0 ns, 30 ps uncertainty, 5% derates | -18.0 ps, 9 endpoints (interpolator 0) | r1 |
| setup, TT and FF, func | | +257 ps, +372 ps | r1 |
| hold, func | 8 ps uncertainty | SS +18.2 ps, TT +12.0 ps, FF +1.3 ps | r1 |
| hold, shift | 8 ps uncertainty | SS -65.2 ps, TT -55.0 ps, FF -48.9 ps, scan_in to the first flop | r1 |
| port registers | within 50 ps of the mean arrival | 44 ps | r1 |
| clock-pin slew, TT | at most 60 ps | 100.2 ps, 18 of 6,213 pins | r1 |
| clock trees, SS | core_clk insertion 400 ps, skew 120 ps | 334.7 ps, 71.3 ps | r1, own script |
| samples per cycle | 2.0 | 2.0 | r1, bench |
| sample latency at zero delay | at most 13 cycles, equal for both streams | 11.5 cycles, equal | r1, bench |
| report to taps in use | at most 14 cycles | 9 (taps) and 11 (matrix) | r1, bench |
| cells | estimate 48,000, ceiling 96,000 | 72,765 synthesized (9,027 um2), 75,494 placed (9,876 um2) | r1 |
| outline | 1.6:1, 54% | core 193.536 x 120.960 um, die 193.968 x 125.280 um, 53.95% at the floorplan | r1, own script |
| SLVT share | at most 25% | 0.11% | r1, own script |
| static IR drop | 2% per rail | VDD 2.58%, VSS 2.81% (1.33% with the new grid laid on r1's database) | r1 |
| idle power | at most 15% of full load | 3.3% (1.341 of 40.486 mW standard-cell power) | r1, own script |
| DRC | no marker beyond a stock block's | 2 rules in the memories' via stacks | r1 |
| LVS, routing, equivalence, gate-level bench, crossings | sign-off | pass | r1 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | r1 |
| coverage | 90% lines and branches | 100% lines, 99.1% branches | r1 |
| scan shift, four-state simulation | own scripts | pass, 16 chains | r1 |

Open, with the run that shows each:

- Every sign-off miss of r1, listed in `signoff/pending`, waits for a routed run of the current flow.
- Detailed routing of the current flow: run a3 left 23 M3 markers against the VSS via stacks under the
  M7 straps, and its stubborn-tiles pass grew past the machine's memory (a3).
- The cell count is 52% above the estimate. No synthesis setting that met 1 GHz came near it, and
  TAPS = 3 is the nearest of the four (runs s1, s2, p5).
- Two mutants survive: a test_mode stuck-at on a scan_out gate whose other input is tied low until the
  chains are stitched, and bit 2 of a 4-bit sum compared with 8, where only bit 3 decides. Neither can
  change an output of the RTL.
- The four-state simulation keeps bits of the loop engine's fill count unknown through the core reset,
  because the synthesized clear reads its own output (`(QN | a) & !QN`); no output depends on it, and
  the two-state gate-level runs of sign-off are not affected.
- The hand-off views (`make views`) have not been written from a signed-off database.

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
