r1: first routed database and sign-off
======================================

Run r1 is the flow from synthesis to GDS at commit dff5d41, with the clock tree of that commit: BUFx12
buffers, wires estimated on M5, the memories' clock pins taken off the tree builder's macro tree and
joined to the nearest register leaf of their gate. Seven threads. Its route stage ended before an edit
of the constraints (a guard around ``set_driving_cell`` for the hand-off views, which changes nothing in
the flow) restarted the chain, so the routed database was finished in a folder of its own. The whole
sign-off command then ran on it in both modes at SS, TT and FF.

=========================  ===========================================
Figure                     Value
=========================  ===========================================
global route               overflow 0 after 7 extra iterations, 661 mm
detailed route             24,362 violations after the first pass, 0 after the last, 65 minutes
standard cells             75,494 placed, 9,876 um2, utilization 58.0% with the macros
wire                       537 mm, 827,488 vias, nothing on M8 or M9
setup, func                SS -18.0 ps (9 endpoints), TT +257 ps, FF +372 ps
hold, func                 SS +18.2 ps, TT +12.0 ps, FF +1.3 ps
hold, shift                SS -65.2 ps, TT -55.0 ps, FF -48.9 ps (scan_in to the first flop)
core_clk tree              mean arrival 289 ps at SS, port registers within 44 ps of it
clock-pin slew, TT         100.2 ps at worst, 18 of 6,213 pins over 60 ps
power, TT, workload        25.85 mW, of which 17.56 mW macros and 1.82 mW clock
static IR drop             VDD 2.58%, VSS 2.81%
=========================  ===========================================

The verdict was SIGNOFF FAIL with 23 checks passing, among them equiv, rtl, gatesim, crossings, lvs,
routing, power, coverage, mutants and the bench.

.. code-block:: text

   FAIL  ir           drop/VDD: 2.5776 % (at most 2), 18 mV at input522 (0.621, 110.43)
                      drop/VSS: 2.8126 % (at most 2), 19.7 mV at hold11702 (39.933, 108.54)
   FAIL  drc          rule/M6.W.2: 1 of 'Max. vertical width of M6 : 640nm' at (58.45, 96.66)
                      rule/V7.M7.EN.1: 1 of 'Min. enclosure of V7 by M7 on at least two opposite sides'
   FAIL  clocks       slew/func/TT: 100.2 ps (at most 60), u_delay_line0.window[8]$_DFF_P_/CLK; 18 of 6213 pins over
   FAIL  electrical   slew/func/SS: 86 pins over; worst u_loop_engine/entry00[24]$_DFFE_PP_/SE 0.4221 ns
                      port_buffers: 32 ports meet logic with no buffer or pad between: scan_in[0], ...
   FAIL  slack        setup/func/SS: -0.017998 ns, u_delay_line0.window[78] to u_interpolator0/partial[331]
                      hold/shift/SS: -0.065197 ns, scan_in[6] to u_interpolator1/sample_out[19]$_DFF_P_/SI

Causes and fixes, all in the flow (commit 4a1a920):

- IR drop. The chip's bumps feed the ends of four M9 straps of each net along each edge, and the drop
  grows along the straps towards the middle and across M8 to the west, where the four delay-line
  macros draw 8 of the 10.5 mW. The worst 20 um tiles lie in the west third at 15 to 20 mV; tiles next
  to a feed point in the east read 5 mV. M8 and M9 are now 2 um wide, the deck's widest, with a pair every
  5.4 um in place of 1.6 um every 10.8 um.
- DRC. The memories' grid joined its M5 straps to M8 with a via stack as tall as the M8 strap, so the
  stack's M6 pad was 1.54 um tall against M6's limit of 640 nm, and the V7 array had one row more than
  the V6 array below it. The deck ran on 52 of 260 windows, so every such stack over a memory is taken as
  faulty. The connection now has six rows of cuts, with 444 nm pads.
- Clock-pin slew. The four clock pins of each delay line's register files had joined one register leaf,
  and that leaf's flops saw 148 ps at TT. Each memory now has its own BUFx12 beside the leaf nearest to
  it, fed from that leaf's parent. The tree builder had also left two registers on inner nets up to 70 um
  from their driver; they move to the nearest leaf. On the placed database of p5 the rebuilt tree has
  no clock pin over 60 ps at TT (placement parasitics).
- scan_en slew. Repair had read the 77-load branch under 320 ps on global-route parasitics; the
  extraction gave 422 ps. Repair now keeps 30% slew and 20% capacitance margin.
- Scan port buffers. buffer_ports buffers no port under case analysis, and the flow held scan_in at 0
  and scan_out at 0 through test_mode. A hook after global placement now buffers every scan port that
  meets logic, and the flow times scan_in against core_clk, which also gives the first flop of each
  chain the hold repair that shift mode needs.
- Setup. The last repair before routing left 0 ps of margin, and the extraction took 18 ps more on
  nine interpolator endpoints. Repair now keeps 15 ps.

A second whole run on the same database (with the configuration of commit dff5d41, whose feed points
lie on r1's grid) gave the same figures and wrote them to ``signoff.csv``. The project's own checks,
run on r1 afterwards, all passed: SLVT 0.11% of 75,142 cells, core_clk insertion 334.7 ps and skew
71.3 ps at SS, idle standard-cell power 3.3% of the sustained figure (1.341 of 40.486 mW), all 16 chains
shifted, and no unknown control output after reset. Each also failed on its bad input.

What went unchecked: the fixes above on a routed database (run a3 stopped in detailed routing).
