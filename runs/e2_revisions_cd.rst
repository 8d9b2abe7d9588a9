Run e2: revisions C and D rebuilt with the mended patch finder and the incremental route
==========================================================================================

Run e2 builds revision C on release run m4's final database of revision A, and revision D on m4's
final database of revision B, in the same work folder as run e1, with ``make revc_eco`` and
``make revd_eco`` one stage at a time (``ECO_STAGES``) while the scripts were mended. The scripts of
the figures below are those of commit 1578a7f and the commits after it that this record names. Step
times are wall times from the work folder's ``steps.csv``, peak memory the process's maximum resident
size. Started 2026-12-29 01:04 UTC.

Patch (``scripts/eco_patch.py``)
--------------------------------

First attempt, with the leaf-support rule of run e1's record: 767 gates; the self-check passed. The
global route stage then read -686.9 ps of setup slack at SS before the repair (-649.6 ps on placement
parasitics) at ``u_register_port.core_read_data[2]``: the patch had copied the stream gate's OR of the
window and busy bits gate by gate, 17 levels deep, since a net that random patterns hold at 1 was never
taken for an existing one (only balanced signatures, 1% to 99% ones, were trusted). The repair then
stopped with ODB-0373 (a move that joined a cell to a held net).

Second attempt, kept: two more rounds of patterns with ones at 1/32 and 31/32 (6 rounds of 4,096), and an
existing net stands for a synthesized one where both read the same leaves and the signature holds at
least 16 ones and 16 zeros; the two-input resubstitution still asks for a balanced signature. The patch
took 378.5 s (C) and 382.1 s (D), 1.5 GB: 26 new registers, 721 new gates (80 of them two-input gates
over existing nets), 12 rewired D pins; the self-check passed on all 38 registers. The STATUS bits now
read the start's own stream-gate logic (``u_interpolator0`` and ``1``'s OR trees and the AND3 after them).

Apply (``flow/eco_apply.tcl``)
-------------------------------

- The 12 old D nets of the read-data registers kept only their drivers once the D pins were rewired
  (the old read multiplexer stays in place). The first incremental route stopped on them with DRT-0222
  (a pin that no guide visits), so the drivers' outputs are now left open and the 12 nets removed.
- 12 shield buffers on existing nets with less than 40 ps of setup slack (18.2 to 38.4 ps).
- Clock: the two clip flags on ``clknet_leaf_75`` and ``clknet_leaf_96`` of the precoder gate's tree,
  the 24 count bits four each on ``clknet_4_1`` to ``clknet_4_6`` of ``core_clk_regs`` (13 to 21 sinks
  after). No clock cell changed.
- Scan: chains 0, 3, 8 and 11 grew by 8, 16, 1 and 1 registers (425, 433, 418 and 418).
- Legalization with every start cell locked: mean displacement 0.75 um, worst 5.86 um over 759 new
  cells.
- Repair of the new cells: the resizer stopped, rather than skipping the move, on held start cells and
  nets (ODB-0373 on gate cloning and buffer removal, RSZ-3006 on load buffering where a net's loads
  include a start cell). The repair now swaps the new cells' threshold voltage and sizes them up, and
  nothing else. Before it, -151.7 ps at SS on global-route parasitics and -102.7 ps on placement
  parasitics; after it, -3.4 ps on placement parasitics (23 cells resized, 15 of them to a faster
  threshold voltage) and -47.9 ps on global-route parasitics (C), -46.5 ps (D), at
  ``core_read_data[3]``, where an AOI21x1, the largest of its kind, drives 15 fF to the next gate.
- Cells against the start: 759 added, 0 resized, 0 moved, 0 removed (1.02%) in C and in D.
- The apply step took 361 s (C) and 276 s (D, with the previous repair settings), 2.7 GB.

Route (``flow/eco_route.tcl`` in rounds, ``scripts/eco_route_rounds.sh``)
-------------------------------------------------------------------------

Revision C: 1,439 nets without wires (the new and touched nets) and 74,212 kept.

- Round 1 stopped after 943 s (27.4 GB) in its first iteration with
  ``DRT-1231 Pin u_delay_line0.recent_data[65]$_DFF_P_/SE does not have access point``, the pin and
  net of run e1's two stops (``net10840``, a scan enable net of 43 pins that the ECO did not touch).
- Round 2 took that net's wires out as well. Its first iterations over the whole die took 15 min 13 s
  (7,476 violations) and 13 min 51 s (3,317); in the third it stopped with
  ``DRT-1231 Pin u_precoder/imaginary_cross[40]$_DFF_P_/SE``, on ``u_precoder/net10919`` (26 pins),
  another scan enable net that the ECO did not touch.
- Round 3 took both nets out and ran past both stops, but did not converge: 7,475 violations after
  its first iteration (15 min 8 s), then 3,269 (15 min 35 s), 2,859 (4 min 35 s), 2,105 (24 min 51 s,
  with one worker running alone for most of it), 1,992 and 1,973, where the full route of run e1 stood
  at 325 after the same number of iterations. It was stopped after 6,279 s in all (28.2 GB).
- The router's marker report after the sixth iteration placed 1,946 of the 1,973 violations in one 10 um
  tile of the core (x 40 to 50 um, y 60 to 70 um; shorts, end-of-line keep-outs and spacing on M2 to M4).
  That tile holds 400 start cells, and the patch put 148 new cells in it, the register port's new read
  multiplexer; a tile of the precoder that took 74 new cells among 505 start cells (15%) had none.

Attempt three of the incremental route: the new cells spread so that a tile takes new cells up to a
share of its start cells (``ECO_TILE_SHARE``, at least 10 cells), the rest going to the nearest tile with
room; and the two pins found above are taken from the first round (``eco/access_pins_revc.txt``). With a
share of 0.25 the spreading moved 20 of 759 new cells and left 103 in the tile; the route was stopped at
its start and the share set to 0.12, below the 15% that routed clean.

Attempt three, revision C (started 04:47 UTC): the spreading moved 190 of 759 new cells to a neighbouring
tile and left at most 54 new cells in a tile; global route read -165.8 ps before the repair and -43.6 ps
after it (-104.8 and -3.4 ps on placement parasitics), and the apply step wrote 759 cells added, none
changed (1.02%). The route's first round took the two seeded nets out with the 1,440 touched ones and ran
past both pins. Violations after each iteration: 4,763 (the first, over the whole die), 1,572, 1,395,
427, 270, 260, 252, 180, 142, 142, 136, against 23,662, 3,651, 2,380, 544, 325, 260, 145, 145, 112, 97
for the route of every net in run e1. The marker report after the tenth iteration placed all 136 in the
same tile as before (x 40 to 50 um, y 60 to 70 um), where the rewired read-data registers and the new
read multiplexer's nets meet; the iterations there take about 4 minutes each.

The iterations after the tenth gave 136, 136, 135, 135 and 135 violations (fifteenth iteration at about
06:20 UTC), all in that tile: the spreading halved the early counts but left the tile's crowding, which
comes from the nets that converge on the rewired read-data registers rather than from the number of
new cells. The run was left going at the end of the working block; its end, the repair on the routed
extraction, the final step and the sign-off of C are not part of this record. Revision D's patch and
global route are built with the second attempt's settings (without the spreading); its route was not run.

Next fix, not yet run: take the wires of every kept net with a pin in a tile that the router's markers
crowd (here the one tile) out as well, so that the router can rearrange that tile as the route of every
net does, or route every net (``ECO_ROUTE=full``), which ran to 0 violations in run e1.

Other figures of this block
---------------------------

- ``make model_check model_check_bad REVISION=A`` on m4's revision A views with the hold-side
  corrections: every line passed, the corrections with 0.3 to 0.5 ps to spare at SS; the bad input with
  the report output's fast correction at 0 failed on that line alone (-5.8 ps to spare) and on nothing
  else.
- ``make own_checks OWN_CHECKS="outline idle_power"`` on m4's revision A, with the idle power check and
  its bad input beside the others: all four passed as expected (the idle power check passes, its bad
  input fails), exit status 0.
- CI: .ci/run on a fresh clone of 98a02c9 with an empty HOME passed in 18 min 43 s (exit status 0), beside the route of attempt three.
