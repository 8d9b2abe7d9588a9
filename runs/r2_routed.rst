r2: first routed database of the fixed flow
===========================================

Run r2 is the flow from synthesis to GDS at commit ffc4ac9, in build/flow, seven threads. It carries
r1's fixes and three more: two-cut M2-to-M7 stacks in place of seven-cut ones, scan_en held to the
shift mode's 5 ns from its port (design review P1), and the coarse clock gates moved to the centroid of
their registers before the tree (P2). Detailed routing now ends after 30 passes at most. The whole
sign-off ran on its base database (``-D flow=r2base``, a folder of links) with the configuration of
commit 782ab74, whose bumps feed nine points each and overlap the other net's bump (design review G2).

=========================  ===================================================================
Stage                      Time, peak memory, result
=========================  ===================================================================
synthesis                  4 min 23 s, 0.9 GB; 72,765 cells
floorplan, grid            2 min 42 s, 1.2 GB
placement                  14 min 20 s, 1.8 GB; 75,741 cells, 9,587.8 um2, worst -7.0 ps (ideal)
clock trees                5 min 42 s, 1.8 GB; 5 gates moved, 9 memory buffers, worst +12.2 ps
global route               13 min 4 s, 2.7 GB; overflow 0, worst +16.0 ps, hold +10.0 ps
detailed route             72 min 39 s, 26.4 GB; 20,824, 2,347, 1,404, 58, 9, 9, 0 markers
fill, report, GDS          7 min 25 s, 3.2 GB
=========================  ===================================================================

The 23 M3 markers of run a3 against the VSS stacks under the M7 straps did not come back. With two
columns of cuts the stacks' M3 pads are 0.106 um wide in place of 0.496 um, and the router reached zero
markers in its seventh pass, against about 60 passes in r1.

Sign-off gave SIGNOFF FAIL with 23 checks passing. Timing passed in every mode and corner, and the
clock-pin slew, DRC and scan port buffers with it, so their pending rows were removed.

.. code-block:: text

   PASS  slack        setup/func/SS: 0.013569 ns, u_delay_line0.window[50] to u_interpolator0/partial[234]
                      hold/func/FF: 0.004199 ns, u_loop_engine/report_count[26] to u_phase_history.u_macro/wd_in[59]
   FAIL  electrical   slew/func/SS: 4 pins over; worst _07459_/A2 0.3956 ns (at most 0.32)
   OPEN  ir           drop/VDD: 2.737 % (at most 2), 19.2 mV at u_interpolator1/place8836 (28.782, 15.39)
                      drop/VSS: 2.1413 % (at most 2), 15 mV at clkbuf_memory_0 (40.23, 121.5)

=====================  ======================  ==================================
Figure                 r1                      r2
=====================  ======================  ==================================
setup, func            SS -18.0, TT +257 ps    SS +13.6, TT +276 ps
hold, func             FF +1.3 ps              FF +4.2 ps, SS +16.8 ps
hold, shift            SS -65.2 ps             FF +4.2 ps, SS +16.8 ps
core_clk tree, SS      334.7 ps, skew 71.3     301.5 ps, skew 52.5 (own check)
sample port registers  27.2 ps from the mean   21.3 ps (own check)
clock-pin slew, TT     100.2 ps                under 60 ps
wire                   537 mm                  497 mm
power                  25.85 mW (whole run)    78.86 mW (sustained window)
=====================  ======================  ==================================

The slew misses are on test_mode, whose port drives twenty gates spread over the core. The flow holds
test_mode at 0, buffer_ports skips constant ports, and repair leaves nets that a port drives, so the
net had no buffer. The port now gets a strong buffer in the placement hook, which repair may size and
buffer behind. The drop is judged at full load since this run (record g1): with the flow's M7 straps
every 10.8 um it is over 2%, and the flow now builds them every 5.4 um.

Other figures from this database, with the flow's SPEF at SS: the Gray write pointer reaches its first
synchronizer flop with 323 ps to spare against its 0.5 ns bound and the read pointer with 330 ps
(design review R4). The precoder's cross products have 19 endpoints within 60 ps of failing, the worst
at +19.3 ps, behind the interpolator's +13.6 ps (P4). Every own check passed on it, and each failed on
its bad input once the SLVT swap left do-not-touch cells alone.

The closure stage was started on r2 and stopped: with the flow's 30% slew margin it found 34 nets to
repair, and a repair costs a whole detailed route in a session of its own (see the closure stage in the
flow). It now repairs without margin.
