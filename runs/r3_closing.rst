r3: closing run of revision A
=============================

Run r3 is the flow from synthesis to GDS at commit a4c4c60, in build/flow_r3, seven threads. It adds
two fixes to r2: M7 straps under every M9 strap (a VDD and a VSS strap in every 5.4 um, record g1) and a
strong port buffer on test_mode that repair may size and extend. The whole sign-off ran on its base
database with the configuration of the same commit (``-D flow=r3base``, a folder of links, with
``--record``), and the own checks on the same database.

=========================  ===================================================================
Stage                      Time, peak memory, result
=========================  ===================================================================
synthesis                  4 min 28 s, 0.9 GB; 72,765 cells
floorplan, grid            3 min 12 s, 1.2 GB
placement                  13 min 57 s, 1.8 GB; 75,964 cells, 9,612.0 um2, worst -5.2 ps (ideal)
clock trees                4 min 57 s, 1.9 GB; 5 gates moved, 9 memory buffers, worst +9.7 ps
global route               11 min 21 s, 2.7 GB; overflow 0, worst +14.9 ps, hold +10.0 ps
detailed route             65 min 12 s, 27.1 GB; 21,709, 2,845, 1,920, 35, 5, 4, 4, 0 markers
fill, report, GDS          5 min 36 s, 3.2 GB
=========================  ===================================================================

Sign-off gave SIGNOFF FAIL with 25 checks passing, among them drop, electrical, clocks, DRC, LVS,
routing, equivalence, crossings, power, the benches, coverage and mutants. Two endpoints missed hold by
0.17 ps at FF, and the pending rows of the drop and of test_mode's slew had nothing left to hold.

.. code-block:: text

   FAIL  slack        hold/func/FF: -0.000169 ns, u_precoder/imaginary_cross[286] to u_interpolator1/partial[412]/SI;
                      2 of 12946 endpoints miss, by 0.000205 ns in all
   PASS  ir           drop/VDD: 1.7914 % (at most 2), 12.5 mV at clkbuf_memory_2 (40.23, 33.75)
                      drop/VSS: 1.546 % (at most 2), 10.8 mV at clkbuf_memory_3 (49.032, 34.02)
   PASS  clocks       slew/func/TT: 48.389 ps (at most 60); port_skew/func/SS/core_clk: 0.036815 ns (at most 0.05)

======================  ==========================  ==========================
Figure                  r2                          r3
======================  ==========================  ==========================
setup, func             SS +13.6, TT +276 ps        SS +6.5, TT +289, FF +358 ps
hold, func and shift    FF +4.2, SS +16.8 ps        FF -0.17, SS +3.9, TT +3.7 ps
drop at full load       VDD 2.74%, VSS 2.14%        VDD 1.79%, VSS 1.55%
slew                    4 pins of test_mode over    none over
power, sustained        78.86 mW                    79.14 mW, 38.80 mW of it memories
cells after routing     9,805 um2                   9,848 um2
wire                    497 mm                      511 mm
core_clk tree, SS       301.5 ps, skew 52.5         313.0 ps, skew 74.8 (own check)
sample input registers  21.3 ps from the mean       36.8 ps (own check, 35 ps target)
idle power              3.2%                        3.3%, 1.341 of 40.257 mW (own check)
======================  ==========================  ==========================

The two hold misses are scan inputs of interpolator 1 fed by the precoder's cross products, whose
shift paths are short. The flow's own extraction showed the same two endpoints at -0.17 ps, and the
closure stage added two hold buffers and began to route the whole database again, since a detailed
route in a session of its own reroutes every net. Its first pass ended with 22,225 markers, as a fresh
route does, and the kernel stopped it two minutes into the second pass at 26 GB, while the sign-off
run, the own checks and the hand-off views of the base database ran beside it. That run is no
evidence either way, and the closure has to run again with nothing else beside it.

.. code-block:: text

   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 22225 violations.
       elapsed time = 00:02:03, memory = 26245.13 (MB).
   Command terminated by signal 9

The own checks passed on this database, and each failed on its bad input, except the clock tree
report's target for the sample input registers: they sit 24.3 to 36.8 ps after the mean arrival at SS,
against the design review's 35 ps (P3). The 181 ungated registers, the sample port registers among
them, arrive at 296 to 312 ps while the gated subtrees average 258 to 280 ps, so the tree builder's
coarse balance between gated and ungated branches sets this figure. Sign-off's bar of 50 ps is met at
every corner (36.8 ps at SS, 30.7 ps at TT, 27.7 ps at FF).

The hand-off views of this database were written by ``make handoff REVISION=A`` and listed in
``handoff/MANIFEST.csv``.
