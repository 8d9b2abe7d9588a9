Molalla-PRU design review
=========================

The plan was reviewed against the requirements before design work, by working concrete cases through it.
Rows R1 to R9 are the faults of the first review and S1 to S5 those of a second. Rows C1 to C3 record the
architecture changes made since, each reviewed against the case that it answers. Rows V1 to V4 are the
faults found by a review of those architecture changes. Rows P1 to P6 are the findings of the review of
the first full pass (run r1), and P7 to P9 findings of the closing runs r3 to r5. Rows G1 to G5 are the faults found by the review of the power analysis
change, which judges static IR drop at the sustained window and feeds the grid through bumps. Rows H1
to H6 are the faults found by the review of the scan order and hold repair change of release 1.1. Rows
E1 to E11 are the faults and ambiguities found by the review of revisions C and D. Bench runs
are named as in the specification (Verification).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Stream 0 steps from 5 + 127/128 to 6 + 0/128 samples. A single load strobe changes the read offset
       and the taps together, but the read happens three cycles before the products, so six output
       samples per stream combine new taps with words of the old delay.
     - high
     - The new integer delay goes to the read at once, and the taps load three cycles later, in time for
       the first samples read with it. The matrix has its own load.
     - bench runs delay_steps and model
   * - R2
     - The delay falls from 12 + 0/128 to 11 + 127/128 samples, so the read jumps from word w-8 to w-6
       and word w-7 is never read. The filter interpolates across the gap with errors up to full scale.
       A rising delay reads a word twice.
     - high
     - Each stream keeps even and odd words in two register files and reads both every cycle, so two
       consecutive words arrive each cycle. The read and write collision rule limits the word delay to
       253 and the integer delay to 0 to 507 samples.
     - bench run delay_steps, with an assertion that the window holds consecutive words
   * - R3
     - N is 16 with the last 16 errors at 0 and older ones at +40, then N is written to 256. Each of the
       next 240 reports subtracts 40 that was never added, and the loop settles 37.5 off. Reset does the
       same with stale history.
     - high
     - A fill count, cleared by the core reset and by every write of N, lets a report subtract the oldest
       entry only once N reports have been added.
     - bench run averaging
   * - R4
     - A report is accepted just after a core_clk edge. With port registers ahead of the FIFO, the write
       pointer leaves the synchronizer at edge 4 and the taps are in use at edge 15 or 16, against the
       limit of 14.
     - high
     - The FIFO is written from the pins at the accepting edge, and the Gray write pointer's path into
       the synchronizer is bounded at 0.5 ns. The taps are in use at edge 10 and the matrix at 12.
     - bench run report_latency, and the pointer paths of run r2 at SS with its extraction: the write
       pointer reaches its first synchronizer flop with 323 ps to spare against 0.5 ns, the read
       pointer with 330 ps
   * - R5
     - A 64-bit coefficient word is written as two 32-bit writes into a memory with one write enable and
       no mask. The second write destroys the first half.
     - medium
     - The low half is staged and the whole word is written with the high half. A low-half read keeps
       the high half for the following read.
     - bench run tables
   * - R6
     - The block idles with every gate closed and core_rst_n is pulsed for its minimum length. The
       registers behind the gates see no edge and keep their old values.
     - medium
     - Each gate is open while a reset that must clear its registers is asserted, and the minimum reset
       lengths count the edge at which the gate opens.
     - bench runs resets_alone and resets_together
   * - R7
     - MUTE is set while the modulator keeps sending at full rate. The idle state needed mod_valid low,
       so no gate closes and standard-cell power stays near full load against the 15% limit.
     - medium
     - MUTE forces the input valid low whatever mod_valid does, and the idle figure is measured with the
       modulator still sending.
     - bench run mute, and the idle-power script on the final netlist with the workload's idle window
       (planned)
   * - R8
     - The locked cell ceiling of 96,000 gives a size bar of 144,000, three times the estimate of
       48,000.
     - medium
     - None. The ceiling allows for synthesis settings that move the count by half. The count at the
       first synthesis and the choice of TAPS hold the design near the estimate.
     - runs s1 and s2: 121,667 cells at the first synthesis, 72,765 at TAPS = 3 after the multiplier
       rework (p5), 52% above the estimate
   * - R9
     - The interpolators and the precoder each hold 32 multipliers of similar size, but were given 45% and
       30% of the cells, which leaves the precoder's region about 3,600 cells short.
     - low
     - Both are now expected at 35 to 40%, and the regions are sized unit by unit from the first
       synthesis.
     - runs s1 and s2: the precoder holds 40% of the cells and each interpolator 17%, the macros and
       regions are placed from these counts (p5)
   * - S1
     - One dac_valid serves two streams with different or odd delays, so invalid samples can reach the
       filters next to valid ones, and an odd delay splits a word's two samples across two words.
     - high
     - Invalid words are stored as zero. Validity is kept per sample and taken at window positions 0 and
       1 of each stream (moved to the centre tap by V2), and dac_valid is the OR of both streams' output words, so the words that
       straddle an odd delay are kept.
     - bench runs bursts and model
   * - S2
     - MUTE stops the stream gates, which also clock the coefficient tables and tap registers, while
       reports and register accesses still need them.
     - high
     - Fixed differently from the stream-gate change that was suggested. All table-side state
       (coefficient tables, tap registers, history and sin/cos tables, matrix register) is on the loop
       engine's gate, which opens for reports and register accesses, and none of it on the stream gates.
     - bench runs mute and tables
   * - S3
     - The delay-line valid bits survive a core reset and a mute, so stale samples from before them reach
       the output when traffic restarts.
     - high
     - A count of the words written since the core reset marks older words invalid, and a stream gate
       closes only after 256 consecutive invalid words have been written.
     - bench runs resets_alone and mute
   * - S4
     - A write of N clears the fill count but not the sums, so entries from before the write stay in the
       sums and are never subtracted.
     - high
     - Every AVG write and the core reset clear all running sums together with the fill count.
     - bench runs averaging and model
   * - S5
     - An asynchronously asserted reset reaches a clock gate enable and clips a clock pulse into a runt.
     - high
     - Every reset is synchronized for assertion and release in each domain that uses it, and no
       flip-flop has an asynchronous reset. The minimum reset lengths include the synchronizer cycles.
     - bench runs resets_alone and resets_together, and sign-off's crossings check, which passed on run
       r2 (8 of 8 items)
   * - C1
     - A report arrives during MUTE with both stream gates closed. Its coefficient fetch, tap load and
       matrix load need clocks that the stream gates stopped (case S2).
     - high
     - Table-side state moves to the loop engine's gate, whose enable comes from the FIFO and the
       register port on free-running logic.
     - bench run mute
   * - C2
     - A reset pin falls between two core_clk edges while a gate enable depends on it (case S5).
     - high
     - Reset synchronizers are plain two-flop synchronizers without asynchronous reset, assertion is
       synchronous as well as release, and test mode takes the reset pin directly.
     - bench runs resets_alone and resets_together, and the four-state reset simulation (planned)
   * - C3
     - The window was held for a cycle when the delay rose, which left a fall by one word and any step of
       two or more words undefined. A programmed step from 10 to 14 samples had no stated output.
     - medium
     - The window rule V pushes one, none or both words of the pair read, for any change of the word
       delay. It is exact for steps of one word, and for larger steps the specification states the
       transient, which the model follows cycle by cycle.
     - bench runs delay_steps and model
   * - V1
     - A report is accepted just after a DELAY or PHASE write has loaded its accumulator. The write's apply
       sequence held the engine busy, so the report entered the engine up to 8 cycles late and its taps
       were in use at edge 18, against the limit of 14.
     - medium
     - An engine-touching write takes effect only at an edge at which the engine is idle and no report
       enters it, and a report may enter two edges after a write's accumulator load. The two sequences
       then never use one memory or register in the same cycle, so a report waits at most one cycle. The
       coefficients are in use within 11 and the matrix within 13 core_clk edges of the acceptance.
     - bench run report_latency, with a register write during a report
   * - V2
     - A burst passes an interpolator at zero delay. Validity was taken at window positions o and o+1,
       the newest taps, but a centred filter puts each sample on its centre tap m = floor((TAPS-1)/2), so
       the last m samples of every burst left with dac_valid low.
     - medium
     - The valid of output sample 2t+1 is that of window position o+m and of sample 2t that of o+m+1,
       and a stream's word is valid when either is. The sample latency becomes 11 cycles plus m samples,
       at most 12 against the limit of 13.
     - bench runs bursts and model
   * - V3
     - A reset pin falls while a report is offered. The synchronized reset acts at the third rpt_clk
       edge, so the registered rpt_ready stays high until then and a report accepted in those edges is
       discarded without notice. reg_ack can likewise stay high after the pin falls.
     - low
     - The interface specification defines a domain as in reset while its synchronized reset is active,
       gives the three-edge bound for rpt_ready and reg_ack with the outcome of a transfer in those edges,
       and every clock must run for at least three cycles while its reset is low.
     - bench run resets_alone
   * - V4
     - MUTE is set and the idle power is measured at once. The stream gates stay open for the 256-word
       flush, so the figure depended on where the idle window started.
     - low
     - The idle figure is measured in the workload run from 300 core_clk cycles after MUTE is set, over an
       idle window of at least 2,000 cycles.
     - bench run workload, and the idle-power script (make idle_power)
   * - P1
     - scan_en was timed in the flow at 1 GHz with a 400 ps outside budget, although it is a constant in
       both modes. After the tree, 443 endpoints missed setup, nearly all scan_en's, and repair spent
       228 resizes, 19 buffers and 16 clones on them and still ended at -6.9 ps on a report FIFO flop
       (run a3).
     - medium
     - The flow holds scan_en to the shift mode's 5 ns from its port in every domain
       (``set_max_delay``, flow only), and repair still keeps its slew and capacitance. After the tree
       75 endpoints missed setup, repair spent 100 resizes and no buffer, and ended at +12.2 ps. The
       hold buffers after the tree fell from 1,241 to 81, with the clock gates also moved (P2). At detailed placement (ideal clocks) the cell
       count went from 75,988 to 75,741 and the area from 9,609.9 to 9,587.8 um2, with the worst slack
       at -3.3 and -7.0 ps (runs a3 and r2, log of each stage).
     - runs a3 and r2, clock tree stage
   * - P2
     - The coarse clock gates were placed by the global placer, which does not weigh their high-fanout
       gated nets, so each sat beside the logic of its enable. The precoder's gate stood 128 um west of
       the centroid of the 1,803 registers that it clocks.
     - medium
     - The clock tree hook moves each gate to the centroid of the registers that it clocks and legalises
       it before the tree is built. The own clock tree report gives the insertion delay of each gated
       subtree and of the ungated registers at SS. On run r2 the registers' arrivals ran from 249.0 to
       274.9 ps behind the stream 0 gate, 254.1 to 278.3 behind stream 1's, 262.5 to 291.7 behind the
       engine's, 258.5 to 301.5 behind the precoder's, 264.4 to 271.2 behind the register port's and
       272.9 to 290.7 ps for the ungated registers. The core_clk insertion fell from 334.7 to 301.5 ps
       and the skew from 71.3 to 52.5 ps against r1.
     - run r2, clock tree stage log and make clock_tree
   * - P3
     - The sample port registers were read as 44 ps from the mean arrival in r1, against sign-off's
       50 ps, with the tree frozen for revision B.
     - low
     - The 44 ps figure is shift mode's, at the chain ends on scan_out, where the bar is 500 ps. In func
       the sample port registers of r1 were at most 27.2 ps from the mean (sign-off, port_skew/func/SS).
       The own clock tree report now holds the sample port registers to 35 ps of the mean at every
       corner, and its bad copy (an input register moved onto the root net) fails on it. On run r2 they
       were at most 21.3 ps from the mean at SS. Run r3 missed that target: 36.8 ps at SS after routing,
       because the tree builder had put five delay buffers between core_clk and the branch of the 181
       ungated registers, which then arrived at 296 to 312 ps against a mean of 275 ps. The clock tree
       hook now takes delay buffers out of that chain, nearest the branch first, while the branch's mean
       arrival stands more than half a buffer's delay above the mean over all registers (placement
       estimate, SS). On r3's placement one buffer of 24.3 ps came out, and the input port registers went
       from 27.2 to 38.6 ps off the mean to 5.8 to 17.2 ps (own clock tree report on the clock tree
       stage's database, placement estimate, SS). After routing (r5), the
       ungated registers arrive at 272.5 to 290.8 ps against a mean of 273.2 ps, and the input port
       registers lie 3.9 to 17.6 ps off the mean at SS (sign-off's port_skew: 17.6 ps). Revision B (run
       r5b) routes every clock wire again with the tree frozen. There the ungated registers arrive at
       272.4 to 291.9 ps against a mean of 273.0 ps, and the input port registers lie 4.9 to 19.0 ps off
       the mean at SS (sign-off's port_skew: 19.0 ps). The core_clk insertion is 322.0 ps, its skew
       85.3 ps and the clock-pin slew at TT 49.1 ps, so the row is closed for both revisions.
     - make clock_tree and clock_tree_bad; run records r5 and r5b
   * - P4
     - The precoder's cross-product stage starts at x1 scan flops whose outputs reach the multipliers
       through two levels of buffers.
     - low
     - Worked only if the stage is among the worst paths after routing. On run r2 the cross products had
       19 endpoints within 60 ps of failing at SS, the worst at +19.3 ps, behind the interpolator's
       +13.6 ps, so the stage was left as it is.
     - run record r2
   * - P5
     - Rows R4 and S5 waited for a routed run.
     - low
     - R4 and S5 now name run r2's figures.
     - rows R4 and S5
   * - P6
     - Every figure of the README and of the record of sign-off figures came from r1, a flow that has
       since changed.
     - low
     - The closing run is recorded with ``signoff run --record``, and every figure names its run and
       commit.
     - README and runs/signoff.csv
   * - P7
     - Run r3 routed with a pre-route hold margin of 10 ps and missed hold by 0.17 ps at FF on two scan
       inputs: the routed extraction gave less hold slack than the global-route estimate.
     - high
     - scripts/hold_estimate.tcl writes the global-route estimate at FF of every endpoint in sign-off's
       func constraints, and scripts/hold_margin.py sets it against sign-off's routed slack. Over the
       200 worst routed endpoints the slack fell by at most 8.6 ps in r2 and 14.5 ps in r3 (99th
       percentile 7.2 and 11.5 ps, median 2.1 and 2.8 ps), most on scan inputs. HOLD_SLACK_MARGIN is
       20 ps, which leaves 5.5 ps for the largest drop seen; it cost 4,082 hold buffers after the tree
       and 276 at global route in r4, against 1,324 and 217 in r3 (81,679 standard cells and 10,161.5 um2
       at the flow's final report against r3's 78,882 and 9,958.3 um2, 2.0% more area). Shift mode cannot be estimated in OpenSTA, whose clock
       gates pass no edge with scan_en at 1; its scan-input hold checks are the func mode's. Routed (r5,
       sign-off): hold at FF +12.2 ps in func between registers and +9.1 ps in shift on a scan input
       port's path; setup at SS +16.6 ps.
     - runs/r4_hold_margin.txt; run record r5
   * - P8
     - A post-route repair in a run of its own routes every net again (r3's closure stage: 22,225
       markers after its first pass). The repair was moved into the route stage's own run, after its
       detailed route. There, in run r4, the second detailed route still assigned every net's tracks
       again (DRT-0184, the same 327,786 vertical and 224,919 horizontal wires as the first) and took
       27.0 minutes against 53.1 for the first, ending at 0 markers in two passes. And
       extract_parasitics in that run rewrote the router's wires and dropped its patches: r4's final DEF
       held 355 patch rectangles against r3's 134,801, and sign-off's lvs found four degenerate M2 stubs
       of the database missing from the GDS.
     - high
     - The repair extracts a copy of the database in a child process (flow/route_repair_extract.tcl),
       and a cell swapped for another threshold voltage at the same place keeps its wires. r4's repair
       was one such swap, so run r5, the same flow through global route and this route stage, routes
       once. The fallback closure stage extracts the same way.
     - run records r4 and r5, sign-off lvs
   * - P9
     - The hand-off's three SPEF files of revision A (r3) were identical once their dates were removed,
       since the kit's extraction rules hold one RC corner, so they only looked like corners.
     - low
     - One SPEF for the three corners, and the integration note says why.
     - handoff/MANIFEST.csv, integration note
   * - G1
     - The bump sources read 1.45% on VDD and 1.27% on VSS only on a trial grid with M7 straps every
       5.4 um. The flow's grid has them every 10.8 um. On run r1's database with the flow's grid laid on
       it, at the sustained window (79.4 mW), the same sources give 2.01% on VDD (14.1 mV at
       clkbuf_3_1__f_g_stream1.gated_clk, 26.946, 14.31 um) and 2.71% on VSS (19.0 mV at hold11702,
       39.933, 108.54 um), so sign-off's IR check fails on the grid that make builds.
     - high
     - The grid script places the M7 straps every 5.4 um, and the Power grid section and the integration
       note follow. M7 also carries signals, so the routed run must show that routing and DRC stay clean
       with the denser straps. The comment in the sign-off configuration quotes the figure of the flow's
       own grid.
     - sign-off IR, routing and DRC checks of the closing run
   * - G2
     - At x = 25 um the VDD bump is centred on the strap at 27.216 um and the VSS bump on the strap at
       24.516 um, 2.7 um apart. At 12 um across the two overlap over 9.3 um, and their sources cover the
       same 10 um of the edge (VDD from x = 20.816 to 33.616 um, VSS from 18.116 to 30.916 um). The same
       holds at all eight places, and no chip can place two bumps there.
     - high
     - The bumps of the two nets alternate every 25 um, still one of each for every 50 um on each edge.
       VDD bumps are centred on the straps at x = 11.016, 64.016, 113.616 and 162.216 um, and VSS bumps
       on those at 35.316, 89.316, 137.916 and 186.516 um, at least 24.3 um apart. With M7 every 5.4 um
       this reads 1.59% on VDD and 1.31% on VSS at the sustained window of r1's database, and 2.15% and
       2.57% on the flow's grid.
     - sign-off IR check of the closing run
   * - G3
     - Sign-off turns each source into a 2 um square, so the nine sources of a bump cover 12.8 um across
       the straps and 13.75 um from the strap end. The rows at y = 2.9, 8.9 and 14.9 um lie 0.75, 6.75
       and 12.75 um from the end at 2.151 um. The four corner sources are centred about 8 um from the
       bump's centre, outside a round bump of 12 um.
     - low
     - Each bump feeds its middle strap in all three rows and its two side straps in the middle row
       only, five sources. With the bumps of G2 and M7 every 5.4 um this reads 1.72% on VDD and 1.43% on
       VSS.
     - sign-off IR check of the closing run
   * - G4
     - Sign-off adds power.macro_mw to each memory's Liberty power rather than using it in its place. In
       r1's sustained window each delay-line macro draws 5.53 mW from Liberty and 2 mW from the
       assumption, and each other memory 1.23 mW and 0.5 mW, 38.8 mW for the nine. The Power grid section
       states 10.5 mW.
     - low
     - None to the check. The limits are locked, and the sum is pessimistic by 28.3 mW of the 79.4 mW.
       The Power grid section states the memory current that sign-off uses and that it rests on the
       memories' typical Liberty models, so the drop is an estimate.
     - sign-off power check (macro_power_mw)
   * - G5
     - The integration note still gives the chip one feed point per bump (VDD at x = 27.216 um and so on,
       y = 2.9 and 122.4 um) and says that sign-off averages over the whole run and does not see the drop
       at full load. Its power table labels power_mw and ir_drop_pct as whole-run figures, and the
       README and the pending list give the whole-run 1.33% as the IR figure.
     - medium
     - The integration note gives the chip the bump sites and size of G2, and every IR figure in the
       documents names its window and grid.
     - integration note and README, filled from the closing run
   * - H1
     - The paths from the chain tails to scan_out exist only in shift, where test_mode opens the output
       gates, and the repair runs in the flow's func-based constraints. After the new order a tail can be
       a register whose clock arrives before the mean, so the output's zero minimum delay could leave it
       short of hold in shift at FF. (The paths from scan_in to the heads are timed in the flow and
       repaired.)
     - medium
     - None in the flow. The Hold repair section states that no repair step sees these paths, and
       sign-off's shift mode checks them. A miss there is open until a repair in shift constraints is
       written; release 1.0's chains passed it with +9.1 ps.
     - sign-off shift hold at FF of the run with the new order
   * - H2
     - Removing the buffers that fed only scan inputs, and the jumps between leaves of the new order (up
       to about 135 um across the die), leave flop outputs driving long scan nets with no buffer, and the
       repair after the tree does no slew or capacitance repair.
     - low
     - The global-route stage's design repair buffers them on the global-route estimate before any
       timing repair: in attempt h1 it inserted 232 buffers in 111 nets, against 126 in 75 in run b0.
       A buffer is removed only once its output has no load, and the tail net's buffers go the same way.
     - attempt h1 global route; sign-off electrical check
   * - H3
     - The chain head and tail are registers on port paths, and the depth-first order picks them by
       name, so either can sit on a gated leaf up to 70 ps from the mean arrival, outside the 50 ps
       window.
     - low
     - None. The scan ports are timed in shift at 10 ns, where sign-off's window is 5% of the period,
       and the project's 35 ps and 50 ps figures bind the sample ports, whose registers are ungated.
     - sign-off clocks check (port skew) in shift
   * - H4
     - The 10 ps margin of the one-leaf hops has 1.03 ps over the largest drop of 2,737 such endpoints of
       one run, while the new order has 4,968, placed nearest first. With the same distribution the
       largest of 4,968 exceeds 8.97 ps with a probability of about 65%.
     - low
     - The margin stands; a drop above it is a routed slack under 5 ps that the route-stage repair
       mends, at the cost of a second detailed route. The drop is measured again per class on the
       routed database of the new order, and the margin is set from that population for the release.
     - attempt h1 routed, scripts/hold_fix_summary.py
   * - H5
     - The plan's first count of hold cells mixed two readings: a need of 30 to 50 ps takes 3 to 4 BUFx2,
       and with the 28 ps of margin and uncertainty 5 to 6 BUFx2 against 2 to 3 HB4xp67, not 1 to 2.
       Two HB4xp67 give 74 ps at FF and 142 to 190 ps at SS.
     - low
     - The Hold repair section gives the counts with the margin included and says that the repair
       takes HB4xp67 alone, with some delay beyond the need.
     - specification, Hold repair
   * - H6
     - HB4xp67 is 1.9 to 2.6 times slower at SS than at FF. A repair that weighed setup at FF only
       could put one on a path with less than 71 to 95 ps of setup slack at SS.
     - medium if so, not shown to fail
     - The repair runs with the SS and FF corners loaded and keeps the 15 ps setup margin at SS for each
       insertion (the flow's CORNERS). The Hold repair section says so.
     - attempt h1 global route setup estimate, sign-off setup at SS
   * - E1
     - A count at 4,095 is read at the edge at which a clipped valid word enters the output register. One
       text said the count becomes 1 "if it rises", which a stopped count does not, and the other said 1.
     - medium
     - The outcome is tied to the word, not to the rise: the count is 1 after the edge whatever it stood
       at. It is given once, in the interface specification.
     - bench run saturation (stop, then a read with words flowing); model test of the stop
   * - E2
     - A register reset drops a read after the core side has cleared the count, so those rises reach no
       read, against the text "every rise is seen by exactly one read".
     - low
     - The interface specification says at most one read, and exactly one unless a reset clears the
       count or drops the read that cleared it.
     - interface specification, Saturation counts
   * - E3
     - The decode of 0x006 and 0x007 needs address bit 9 (0x206 must read 0), the start of the worst
       setup path at +10.4 ps in revision B, and the new read inputs deepen the tree to the read data
       register.
     - medium
     - The ECO puts the decode's new loads on the address register outputs behind one buffer and
       merges the count bits late in the read multiplexer; the slack of both paths is reported after
       the ECO.
     - open: revisions C and D not yet built
   * - E4
     - Counters on the DAC output registers' leaves at the east edge would load those leaves, with the
       tree frozen, under revision D's tighter output budget, and run 24 count bits 150 um to the
       register port.
     - medium
     - The counters go on free core_clk leaves near the register port's core side, so only the two rise
       strobes cross the die; the clock tree report runs again on C and D.
     - open: revisions C and D not yet built
   * - E5
     - The saturation run as planned had no register reset alone keeping the counts, no read dropped by
       each reset, no MUTE with clipped words in flight, no read in the first cycle after each reset and
       no values at exactly 511, -512, 512 and -513.
     - medium
     - These cases are asked of the saturation run; the cases that it does not reach are listed as open.
     - bench run saturation; model tests of the bounds and of MUTE
   * - E6
     - The plan named no equivalence reference for C and D and did not say that the idle power, scan
       shift and four-state checks are repeated on them; the free-running register lists left out the
       counters.
     - low
     - The specification names the patched RTL's synthesis as the reference of both, the checks run on
       each, and the counts are among the free-running registers in C and D.
     - specification, Revisions C and D
   * - E7
     - The specification repeated the register rules of the interface specification, which is how E1
       arose.
     - low
     - The read-to-clear rules stand only in the interface specification.
     - interface specification, Saturation counts
   * - E8
     - A 12-bit count stops after 4.1 us at full clipping and after 41 ms at one clipped word in 10,000,
       and the plan gave no read interval.
     - low
     - The specification gives the 40 ms read interval and says that 4,095 reads as at least 4,095. The
       width keeps the stop within the testbench's run time.
     - specification, Revisions C and D
   * - E9
     - The read's clearing edge is internal and moves by about one core_clk cycle against the ports, so a
       testbench could not predict each read's value exactly.
     - low
     - The interface specification bounds the edge between the sampling of the request and the rise of
       the acknowledge, and says that the reads add up to the words counted.
     - bench run saturation (sum of reads against the bench's own count)
   * - E10
     - "Clipped" could be read as the rounded value out of range, as an output on the rail, or as the
       unrounded sum out of range.
     - low
     - The specification names the rounded value (sum + 2^16) >> 17 and says that an in-range 511 or -512
       is not clipped.
     - model test of the bounds
   * - E11
     - The 2% bound of revision D could be counted against B's database or against A's with B's edits.
     - low
     - Each ECO counts against its own start database: A's for C, B's for D.
     - sign-off goal changed_cells_pct of each revision
