Run e1: revisions C and D by ECO on release 1.1's routed databases
=====================================================================

Run e1 builds revision C on release run m4's final database of revision A, and revision D on m4's
final database of revision B, with ``make revc_eco`` and ``make revd_eco`` (scripts at commits d2b98aa
and fbea706) in a work folder that holds m4's databases. Each stage was run alone with ``ECO_STAGES``
while the scripts were written; the figures below are those of the last run of each stage. Step times
are wall times from the work folder's ``steps.csv``, peak memory the process's maximum resident size.

Patch
-----

``scripts/eco_patch.py`` compares revision A's final netlist with the synthesis of the patched RTL
(``make eco_synth``) by simulation: 4 rounds of 4,096 random patterns (ones at 1/2, 1/8, 7/8 and 1/2)
on the shared leaves, with ``scan_en`` and ``test_mode`` at 0.

- One register pair merged differently by the two syntheses was paired by its D signature
  (``u_precoder.common[120]`` of the patched synthesis with ``common[600]`` of revision A).
- 26 new registers: ``u_saturation_counter0/1.count[11:0]`` and ``u_precoder/antenna_clipped[1:0]``.
- 12 changed registers: ``u_register_port.core_read_data[11:0]``. Seven showed a different D signature
  (bits 0 to 3, 7, 8 and 11); the other five read a new register. With the first round alone (one round
  of 4,096 patterns at 1/2) none showed a difference: the read of address 6 or 7 with the capture
  enabled was too rare, which is why the biased rounds were added.
- 724 new gates: 159 and 216 for the two clip flags, 2 to 17 for each count bit, the rest for the read
  multiplexer's 12 bits; 88 of them are two-input gates over nets that revision A already has
  (resubstitution), and 475 existing nets are read.
- The patch step took 214.7 s (C) and 255.7 s (D), 1.2 GB.

Apply (``flow/eco_apply.tcl``, step ``revc_grt``: 163.6 s, 2.6 GB; ``revd_grt``: 191.1 s, 2.6 GB)
--------------------------------------------------------------------------------------------------

- The 12 rewired D pins left 177 gates of the old read multiplexer without loads; they were removed,
  and 286 nets that lost a load lost their wires.
- 11 shield buffers: every existing net that the patch reads with a setup slack under 40 ps at the
  start (``frequency_value`` bits, ``report_available`` and others, 18.8 to 38.4 ps) feeds the patch
  through one BUFx2 of its own.
- Clock: the two clip flags joined one leaf each of the precoder gate's tree (``clknet_leaf_75`` and
  ``clknet_leaf_90_g_precoder.gated_clk``), the 24 count bits four each on six leaves of
  ``core_clk_regs`` (``clknet_4_1`` to ``clknet_4_6``, 13 to 21 sinks after). No clock cell changed.
- Scan: each new register went into the chain ahead of the nearest register of its leaf. Chains 0, 3,
  8 and 11 grew by 8, 16, 1 and 1 registers (425, 433, 418 and 418); the chain record is written to the
  revision's reports as ``scan_chains.txt``.
- Legalization with every start cell locked: mean displacement 0.72 um, worst 4.66 um over 761 new
  cells; no start cell moved.
- Setup repair of the new cells alone (start cells and nets held): global-route parasitics gave
  -101.3 ps at SS before it (a count bit's enable through a start buffer with 186 ps slew), placement
  parasitics -89.7 ps; the repair inserted 6 buffers and swapped 3 cells, to +20.0 ps on placement
  parasitics and -0.4 ps on global-route parasitics (``u_loop_engine/delay_value[12]``, the loop
  engine's known worst path, +18.2 ps at the start on the same estimate).
- Cells against the start: 767 added, 0 resized, 0 moved, 177 removed (1.03%) in C.

Three faults were found and fixed on the way: the incremental global route crashed (signal 11 in
``updateDirtyRoutes``) when nets were destroyed inside its window, so the dead logic goes before it; the
resizer's incremental global-route parasitics stopped with EST-0104 on this database, so the repair reads
placement parasitics; and a first repair with hold on placement parasitics iterated on 1,823 start
endpoints it could not change, so the hold of the patch is left to sign-off.

Route
-----

The incremental detailed route (``flow/eco_route.tcl``: every net not touched keeps its wires, and the
router's incremental mode routes only nets without wires) stopped twice at the end of its first
iteration with ``DRT-1231 Pin u_delay_line0.recent_data[65]$_DFF_P_/SE does not have access point``, a
pin of ``net10840``, a scan enable net that the ECO did not touch and whose wires were kept: once with the
router's own pin access (897 s to the stop, 27.0 GB) and once after ``pin_access`` of every pin, as the
flow's global route takes it. The route of every net (``flow/eco_revb_route.tcl``, revision B's) is the
default since; it is an open item against the target of rerouting only the touched nets.

Revision C's route of every net: detailed route 5,847 s with 30 iterations down to 0 violations, 25.9 GB;
its repair on the routed extraction found -0.54 ps at SS (``u_loop_engine/delay_accumulator[4]``), swapped
one cell's threshold voltage and routed the touched nets again.

Its repair's second detailed route ran down to 0 violations; the route step took 7,849 s and 27.8 GB
in all, the final report and GDS 359 s.

Sign-off of revision C
----------------------

``signoff run signoff/molalla_pru_revc.toml -D flow=rel12 -j 7`` (22:06 to about 22:20 UTC) on run e1's
database, not with the release bars:

- PASS: lock, placement, size, structure, design, grid, crossings, lvs, electrical, parasitics,
  corners, slack (36 of 36: setup and hold in func and shift at SS, TT and FF, the port budgets of
  revision A), coverage, bench.
- FAIL equiv: 2 of 6,242 registers' next states differ from the patched RTL's synthesis,
  ``u_register_port.core_read_data[2]`` and ``[3]``.
- FAIL frozen: placement, 177 changes, the removed gates of the old read multiplexer (``_06231_`` and
  others); the clock tree's 26 changes are the new registers that the configuration lists.
- ERROR power and ir: the workload run fails on the final netlist, ``STATUS 0000000c in the idle
  state, every gate should be closed`` at core cycle 17,068.

The two bits are STATUS[2] and [3], the stream gates' open state, an OR of the streams' valid, window
and busy bits. Random patterns hold such an OR at 1 in every pattern of every round, so a gate of the
synthesis that ANDs it with the STATUS decode had the signature of revision A's decode alone, and the
patch took the decode net for it. The patch's own simulation of the final netlist against the synthesis
(6 draws with a bias of its own for each leaf) found no difference either; the structure did: the
synthesis's D of ``core_read_data[2]`` reads 161 leaves, among them ``u_delay_line0.window``,
``recent_valid`` and ``u_interpolator0``'s busy bits, the final netlist's only 67, none of them. The
sign-off run was stopped there; gate-level runs, mutants, DRC and routing were not reached.

Fixes, not yet built into a layout:

- ``scripts/eco_patch.py`` takes an existing net for a net of the synthesis only where both read the same
  leaves (structural support over the shared leaves), and a two-input gate over existing nets only where
  the two supports make up the synthesis net's. With it the read multiplexer of bit 2 takes 54 gates and
  101 existing nets (33 and 45 before), and the patch 767 gates.
- A self-check at the end of the patch: the patched logic of every target register must read exactly the
  leaves of its D in the synthesis. It passed on the new patch; with ``--no-support-rule`` (matching by
  signature alone, as in run e1) it failed on the run's patch (figures below).
- The gates of the old read multiplexer stay in place (``ECO_REMOVE_DEAD`` = 0), since sign-off's frozen
  placement forbids the removal of a start cell; their outputs drive nothing.

Self-check figures (run e1's netlists, scripts at this record's commit): the new patch passed, "the
patched logic of all 38 registers reads the same leaves as the synthesis", exit status 0; with
``--no-support-rule`` it failed with "the patched logic of 2 registers reads other leaves than the
synthesis: core_read_data[2], core_read_data[3]", exit status 1, the two registers that sign-off's equiv
found. CI (.ci/run on a fresh clone of 650f797, empty HOME) passed in 20 min 19 s with exit status 0,
beside this work on the machine.
