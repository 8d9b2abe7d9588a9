Molalla-PRU
===========

Molalla-PRU is the transmit pre-rotation unit for one polarization of a 2x2 line-of-sight MIMO E-band
backhaul modem. In every core_clk cycle it takes two complex samples of each of two transmit streams from
the modulator, delays each stream by an integer and a fractional number of samples, applies a unitary 2x2
precoding matrix and hands two samples per antenna to the DAC serializers. The output rate equals the input
rate, 2 GS/s per stream at 1.0 GHz, and there is no back-pressure. Phase and timing reports from the
far-end demodulator steer the delays and the matrix through second-order loops.

The block is one level, ``molalla_pru``, built flat on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with
OpenROAD-flow-scripts and the project's own Tcl hooks. Its size was estimated at 48,000 cells and it has
nine SRAM macros.
Its ports and registers are specified in the interface specification, which this document does not repeat.

The sizing parameter is TAPS, the number of interpolator taps. It may be set from 3 to 6 without changing
the throughput, and is 3, the value whose synthesized size comes nearest the estimate (Size below).
Figures in this document are given for TAPS = 3 unless
stated otherwise.

Units
-----

Each unit is one module in one file. Memories, clock gates and synchronizers are instantiated through
wrappers, so that the units contain no kit cell or macro by name.

.. list-table::
   :header-rows: 1
   :widths: 16 16 14 54

   * - Unit
     - Module
     - Clock
     - Contents
   * - top
     - molalla_pru
     - all
     - Sample port registers, clock gate enables, reset synchronizers, unit instances
   * - report receiver
     - report_receiver
     - rpt_clk, core_clk
     - Report pacing, four-word FIFO with Gray pointers, written from the pins
   * - loop engine
     - loop_engine
     - core_clk
     - Error averaging, four phase loops, two timing loops, delay split, angles and matrix entries,
       phase and timing history, sin/cos table
   * - delay line (two)
     - delay_line
     - core_clk
     - Write and read addressing, read registers, sample window, two register files
   * - interpolator (two)
     - interpolator
     - core_clk
     - TAPS-tap polyphase filter on I and Q of both samples, coefficient table and tap registers
   * - precoder
     - precoder
     - core_clk
     - Matrix register, 2x2 complex products of both sample pairs, rounding and saturation
   * - register port
     - register_port
     - reg_clk, core_clk
     - Four-phase handshake, control and status registers, table access

The wrappers are ``delay_ram``, ``coef_ram``, ``history_ram`` and ``sincos_ram`` for the memories,
``clock_gate`` for the integrated clock gate, ``bit_sync`` for the two-flop synchronizer, ``reset_sync``
for the reset synchronizer and ``scan_port`` for the scan output gates.

Sample path
-----------

A sample is ``{Q[9:0], I[9:0]}`` with both parts in two's complement. Stream s is written x_s[n], where n
counts samples. Arithmetic in this section is exact on integers. The expression ``a >> k`` is an arithmetic
shift right, which rounds toward minus infinity, and sat_n(a) limits a to the range -2^(n-1) to
2^(n-1)-1.

Delay line
~~~~~~~~~~

The input register captures ``mod_valid`` and ``mod_data`` at every core_clk edge. The pair of samples of
stream s captured at edge t forms word w_t = {x[2t+1], x[2t]}, and the word's valid bit is v_t =
``mod_valid`` AND NOT MUTE. When v_t is 0 the word's samples are captured as zero, so an invalid word
carries zero samples everywhere behind the input register. Words are numbered from the first word
captured after the core reset.

At edge t+1 the word is written, valid or not, into one of the stream's two register files. Even words go
to the even file and odd words to the odd file, at address (t >> 1) mod 128. At edge t+2 both files are
read, which gives the two consecutive words w_(t-W-1) and w_(t-W), where W is the word delay. Because a
word is written every cycle, the delay of a sample through the delay line is a fixed number of cycles for
a given delay.

A word is valid on reading only if it was written after the last core reset. A count of the words written
since the reset, saturating at 256, marks every older word as invalid zero. The memories therefore need no
reset, and no sample stored before a reset can reach the output.

The integer delay D (0 to 507 samples) is split into the word delay W = D >> 1 and the odd bit o = D[0].
The odd bit travels down the pipeline with the read that used it.

Delay range
~~~~~~~~~~~

The two files hold 256 words. At the read edge t+2 of word t the write of word t+1 takes place, and the
only stored word that shares its file and address is w_(t-255). A register file must never be read and
written at the same address in one cycle, so the oldest word read, w_(t-W-1), must be no older than
w_(t-254). Hence W is at most 253 and D at most 2 x 253 + 1 = 507 samples. The timing loop clamps its
delay to this range, and a register write above it is clamped as well.

Sample window
~~~~~~~~~~~~~

Each stream keeps a window V of its last L words read, with L = ceil((TAPS+2)/2), which is 3 at TAPS = 3 or 4.
In every cycle V is updated from the pair just read and from the change of the word delay since the
previous cycle, dW = W_t - W_(t-1).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Word delay change dW
     - Words pushed into V, oldest first
   * - 0
     - w_(t-W)
   * - +1
     - none, the window is held
   * - -1, or 2 or more in magnitude
     - w_(t-W-1), then w_(t-W)

After the update the newest word of V is w_(t-W) in every case, and V holds consecutive words whenever dW
is -1, 0 or +1. After the core reset V holds invalid zero words and the previous word delay is 0.

The samples of V are numbered newest first. Position s[0] is the later sample of the newest word, s[1] its
earlier sample, s[2] the later sample of the next word, and so on. The window for output sample 2t+1 is
s[o] to s[o+TAPS-1], and the window for output sample 2t is s[o+1] to s[o+TAPS]. Tap k multiplies window
position k, with k = 0 the newest. With a constant delay, position k of the window for output sample n is
x[n-D-k]. A falling delay skips samples and a rising delay repeats them, and in either case the window
holds consecutive input samples.

The timing loop limits its delay change to less than two samples per report, so it never changes W by more
than one word. Only a register write can step W by two words or more. In the cycle in which such a step
reaches the window, positions 0 to 3 hold the two words of the new delay, while positions 4 and higher
still hold the words that were newest in V before the step. The window holds consecutive samples again
after L-2 cycles, which is one output word per stream at TAPS = 3 or 4 and two at TAPS = 5 or 6. The
reference model follows this rule exactly, so the transient is compared like every other cycle.

Validity
~~~~~~~~

A sample is valid when its word is valid. A centred interpolator puts its main weight on the centre tap
m = floor((TAPS-1)/2), which is 1 at TAPS = 3 or 4 and 2 at TAPS = 5 or 6, so validity is taken there.
Output sample 2t+1 has the valid of window position s[o+m], and output sample 2t that of s[o+m+1]. A
stream's output word is valid when either of its two samples is valid. The output register sets
``dac_valid`` to (stream 0 valid OR stream 1 valid) AND NOT MUTE, with MUTE as it stands at that edge.
``dac_data`` is zero whenever ``dac_valid`` is low. A stream whose own word is invalid while the other
stream's is valid contributes the filter output of its window, which is computed from zero samples and
from whatever valid samples remain on its other taps.

With a constant delay, output sample n is valid when input sample n-D-m is valid, so a burst leaves
complete, including its last m samples. When D+m is odd, the two centre positions straddle two input
words, so an output word is valid when either of them is valid, and each burst gains one valid output
word.

Interpolator
~~~~~~~~~~~~

Each coefficient has CW = min(16, floor(64/TAPS)) bits, which is 16 at TAPS = 3 or 4, 12 at TAPS = 5 and
10 at TAPS = 6. The coefficient table of a stream holds one 64-bit word per fractional phase f (0 to 127).
Coefficient k (k = 0 to TAPS-1) of the word is held in bits [CW*k+CW-1 : CW*k] in two's complement with
value c_k / 2^(CW-2). Unused upper bits are ignored.

For a delay d = D + f/128 samples, the I and Q parts of output sample n are computed separately as

.. code-block:: text

   acc  = sum over k of c_k(f) * window[k]
   u[n] = sat_12((acc + 2^(CW-5)) >> (CW-4))

At TAPS = 3 or 4 this is u[n] = sat_12((acc + 2048) >> 12). The 12-bit result carries two fraction bits below
the input LSB, and a filter whose output exceeds the input range saturates here. The content of the
tables is written by software. A table whose word for phase f interpolates at m + f/128 samples realizes
the fractional delay f/128 on top of the centre delay of m samples, which is part of the sample latency.

Precoder
~~~~~~~~

The precoder applies

.. code-block:: text

   M = (1/sqrt 2) [  e^(j a)    e^(j b)        ]
                  [ -e^(j c)    e^(j (b+c-a))  ]

which is unitary for any angles a, b and c. Antenna r output is z_r[n] = M_r0 u_0[n] + M_r1 u_1[n]. Entry
values come from the sin/cos table, whose entry k (0 to 255) is ``{sin[15:0], cos[15:0]}`` in two's
complement with value / 2^15. Software loads the table with round(2^15/sqrt(2) cos(2 pi k/256)) and
round(2^15/sqrt(2) sin(2 pi k/256)), so the 1/sqrt 2 scale is held in the table. T[k] denotes cos + j sin
of entry k.

The angles come from the four loop phases. The angle of path p is A_p = phase_p[15:8], the top eight bits
of its 16-bit phase accumulator, where path p = 2s + r joins transmit stream s and receive antenna r.

.. code-block:: text

   r = (A3 - A2 - A1 + A0) mod 256, taken as signed 8-bit
   d = r >> 2
   a = (A0 - d) mod 256
   b = (A2 + d) mod 256
   c = (A1 + d) mod 256

   M00 = T[a]
   M01 = T[b]
   M10 = T[(c + 128) mod 256]
   M11 = T[(b + c - a) mod 256]

This is the least-squares fit of a, b and c to the four path phases under the unitary constraint, in which
the misfit r is shared out as d on three paths and r - 3d on the fourth.

For each antenna and each of the two samples, the real and imaginary sums are

.. code-block:: text

   re = sum over s of (M_rs.cos * u_s.I - M_rs.sin * u_s.Q)
   im = sum over s of (M_rs.cos * u_s.Q + M_rs.sin * u_s.I)
   out = sat_10((sum + 2^16) >> 17)

since u carries two fraction bits and M fifteen. ``dac_data`` holds antenna 0 in bits 39:0 and antenna 1
in bits 79:40, each as ``{later sample, earlier sample}`` with samples ``{Q[9:0], I[9:0]}``.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

Edges are counted from the edge at which the input register captures a word.

=====  ==============================================================
Edge   Stage
=====  ==============================================================
0      input register (``mod_valid``, ``mod_data``, MUTE applied)
1      delay-line write
2      delay-line read
3      read register
4      sample window (V update and selection of TAPS+1 samples)
5      interpolator products
6      interpolator tap sum
7      interpolator rounding and saturation
8      precoder products
9      precoder products, second stage
10     precoder sums, rounding and saturation
11     output register (``dac_valid``, ``dac_data``, MUTE applied)
=====  ==============================================================

At zero delay, with f = 0 and a coefficient word holding only a unit coefficient at the centre tap m, the
samples of the word captured at edge e appear in ``dac_data`` after edge e+11, shifted later by m
samples. The sample latency is therefore 11 cycles plus the interpolator's centre delay of m samples,
which is 11.5 cycles at TAPS = 3 or 4 and 12 cycles at TAPS = 5 or 6, against the ceiling of 13. One
further pipeline stage can be added for timing closure at any TAPS. Both streams use the same pipeline,
so their latencies are equal. A programmed delay adds D + f/128 samples.

Loop path
---------

A report carries, for each path p, a signed 8-bit phase error e_p with an LSB of 1/256 turn and a signed
8-bit timing error t_p with an LSB of 1/128 sample. The field positions are given in the interface
specification. A positive error lowers the phase or the delay.

Averaging
~~~~~~~~~

The loop filters work on the sum of the last N reports, N = 2^L with L = AVG.LOG2N from 0 to 8. For each
path the engine keeps a phase sum SP_p and a timing sum ST_p, each 16 bits signed, and a fill count F from
0 to N that is common to all paths. The core reset and every write of AVG clear F and all eight sums.

Each report is handled in this order:

#. If F equals N, the entry written N reports earlier, read ahead from the history memories, is
   subtracted from every sum. Otherwise F is incremented.
#. The report's errors are added to the sums.
#. The report is written to the history memories at the write index, and the index advances.

The subtracted entry was thus always added to the same sums since their last clearing. The sums stay within
16 bits because they hold at most 256 entries of 8 bits.

The write index starts at 0 after the core reset and wraps at 256. The report count is the number of
reports accepted since the core reset, counting the current one, so the first report has count 1. The
phase history word is ``{report_count[31:0], e_3, e_2, e_1, e_0}`` and the timing history word is
``{report_count[31:0], t_3, t_2, t_1, t_0}``, with e_0 and t_0 in bits 7:0. Sums, fill count, history and
report count are updated for every report, whether the loops are enabled or not.

Phase loops
~~~~~~~~~~~

When CTRL.PHASE_LOOP is 1, each report updates the loop of every path p as follows, with
KP = GAINS.KP_PHASE and KI = GAINS.KI_PHASE.

.. code-block:: text

   pe      = (SP_p << 8) >> (L + KP)                  24-bit signed
   ie      = (SP_p << 8) >> (L + KI)                  24-bit signed
   freq_p  = (freq_p - ie) mod 2^24                   24-bit signed, wraps
   phase_p = (phase_p + freq_p - pe) mod 2^16         uses the new freq_p

The phase LSB is 2^-16 turn. Because SP_p << 8 >> L is the mean phase error in phase LSBs, the gains are
powers of two 2^-KP and 2^-KI. The whole update completes in one core_clk cycle. When the loop is
disabled, phase_p and freq_p hold their values.

Timing loops
~~~~~~~~~~~~

When CTRL.TIMING_LOOP is 1, each report updates the loop of every stream s from paths 2s and 2s+1, with
KP = GAINS.KP_TIMING and KI = GAINS.KI_TIMING.

.. code-block:: text

   es      = ST_(2s) + ST_(2s+1)                      17-bit signed
   pe      = (es << 7) >> (L + KP)                    24-bit signed
   ie      = (es << 7) >> (L + KI)                    24-bit signed
   tfreq_s = (tfreq_s - ie) mod 2^24                  24-bit signed, wraps
   inc     = clamp(tfreq_s - pe, -65535, 65535)       uses the new tfreq_s
   dacc_s  = clamp(dacc_s + inc, 0, 16646143)

The delay accumulator dacc_s has 24 bits with an LSB of 2^-15 sample, and 16646143 is
(507 x 128 + 127) x 256 + 255, the largest delay. The delay in use is dacc_s[23:8] in 1/128 sample, so
D = dacc_s[23:15] and f = dacc_s[14:8]. The increment limit keeps each step below two samples, so the
word delay changes by at most one word per report. When the loop is disabled, tfreq_s and dacc_s hold
their values.

Apply sequence
~~~~~~~~~~~~~~

A report takes eight core_clk cycles in the engine, from the edge at which it enters the engine's report
register. The table below counts core_clk edges from the last core_clk edge at or before the rpt_clk edge
that accepts the report, at the worst phase of rpt_clk, which is an acceptance just before a core_clk edge.

=====  ==========================================================================================
Edge   Event
=====  ==========================================================================================
0      the report is accepted into the FIFO at an rpt_clk edge after this edge
2      the Gray write pointer is captured by the first synchronizer flop, at the latest
3      the pointer leaves the second synchronizer flop
4      the report word is registered in the engine's report register
5      sums, fill count, history write, report count
6      phase, frequency and timing accumulators, history read-ahead for the next report
7      first delay-line read with the new D, coefficient read at the new f, sin/cos read of a
8      coefficient word staged, sin/cos read of b
9      tap registers loaded, sin/cos read of (c + 128)
10     products of the samples read at edge 7 use the new taps, sin/cos read of (b + c - a)
11     the matrix register loads all four entries at once
12     precoder products use the new matrix
=====  ==========================================================================================

The integer delay and the coefficients of one report act on the same output sample, and every output
sample uses one matrix. The matrix is in use from the samples read at edge 6, one output word before the
new delay.

The report port's Gray write pointer is registered at the accepting rpt_clk edge, and its path into the
first synchronizer flop is bounded at 0.5 ns. The acceptance falls after edge 0, so the pointer is stable
before edge 0 + 1.5 ns. Edge 2 comes at least 1 ns after the acceptance, which leaves at least 0.5 ns
before it, so the second core_clk edge after edge 0 always catches the pointer. Edge 1 may catch it or
go metastable, which only makes the report earlier. With the ordinary 1.0 ns bound of a crossing the
pointer could arrive just at edge 2 and the table would lose a cycle.

A register write of DELAY0, DELAY1 or PHASE0 to PHASE3 has an apply sequence of its own. It loads the
accumulator at an edge X, reads the coefficients and the first sin/cos entry at X+1 and the other three
entries at X+2 to X+4, loads the tap registers at X+3 and the matrix register at X+5. A write that loads
at edge 6 thus follows edges 7 to 12 of the table. DELAYs loads dacc_s = ``{wdata[15:0], 8'b0}``, clamped
to 16646143, and clears tfreq_s. PHASEp loads phase_p = ``wdata[15:0]`` and clears freq_p. Every apply
sequence, of a report or of a DELAY or PHASE write, reloads both streams' integer delays and tap registers
and the whole matrix register from the current loop state.

A register write that touches the engine (CTRL, AVG, GAINS, DELAY0, DELAY1, PHASE0 to PHASE3) takes
effect only at an edge at which the engine is idle and no report enters it. A write therefore waits for
at most one report sequence, and the register port acknowledges it only after it has taken effect. A
report may enter the engine's report register from the next edge after a CTRL, AVG or GAINS write takes
effect, and from the second edge after a DELAY or PHASE write takes effect, while that write's apply
sequence is still running. The two sequences then never use the same memory or register in one cycle,
because the write reads the sin/cos table at X+1 to X+4 and loads the matrix at X+5, while the report is
registered at X+2 at the earliest and reads the sin/cos table at X+5 to X+8. A write never takes effect at
the edge at which a waiting report could enter, so a report waits at most one cycle for a register write.

At the worst phase of rpt_clk, the coefficients of a report are in use within 11 and its matrix within
13 core_clk edges of the accepting rpt_clk edge, against the limit of 14. When no register write is in
progress the figures are 10 and 12, as in the table.

Memories and address map
------------------------

All memories are synchronous. Address, enables and write data are sampled at the rising edge, and the read
data is valid about 0.22 ns after it (typical, an estimate) and held until the next enabled read. The read
data of an edge without an enabled read is not used. The macros' Liberty views are typical only, so every timing, power and area figure that
rests on them is an estimate and carries a 10% derate.

.. list-table::
   :header-rows: 1
   :widths: 18 20 7 16 39

   * - Use
     - Macro
     - Count
     - Size (um)
     - Accesses
   * - delay line
     - fakeregfile_128x64
     - 4
     - 8.36 x 33.6
     - one write and one read every cycle, separate ports, two per stream
   * - coefficient table
     - fakeram7_128x64
     - 2
     - 16.72 x 21.6
     - one engine read per apply sequence, register writes and reads
   * - phase history
     - fakeram_256x64
     - 1
     - 16.72 x 42.0
     - one engine write and one read per report, register reads
   * - timing history
     - fakeram_256x64
     - 1
     - 16.72 x 42.0
     - one engine write and one read per report, register reads
   * - sin/cos table
     - fakeram7_256x32
     - 1
     - 8.36 x 42.0
     - four engine reads per apply sequence, register writes and reads

The macros cover 3,602 um2. The design never reads and writes one address of a register file in the same
cycle and never relies on reading a single-port memory while writing it. The loop engine has priority on
every shared memory.

The register port addresses 32-bit words with a 12-bit address.

=============  ========================================================
Address        Contents
=============  ========================================================
0x000-0x015    identification, control, status and loop registers
0x400-0x4FF    coefficient table of stream 0, two addresses per word
0x500-0x5FF    coefficient table of stream 1, two addresses per word
0x600-0x7FF    phase history, two addresses per entry
0x800-0x9FF    timing history, two addresses per entry
0xA00-0xAFF    sin/cos table, one address per entry
=============  ========================================================

In revisions C and D, addresses 0x006 and 0x007 hold the saturation counts (Revisions C and D). Other
addresses read 0 and ignore writes. The fields, reset values and access rules are in the interface
specification.

Clocks and resets
-----------------

============  ================  ============  ================================================================
Clock         Functional        Shift         Domain
============  ================  ============  ================================================================
core_clk      1.000 ns          10 ns         everything not listed below
rpt_clk       1.250 ns          10 ns         report port registers, pacing, FIFO words and write pointer
reg_clk       10.0 ns           10 ns         register handshake, reg side
============  ================  ============  ================================================================

The three clocks are asynchronous to each other. core_clk has a setup uncertainty of 30 ps and a hold
uncertainty of 8 ps, and hold is also met at the FF corner. The crossings are the FIFO's Gray pointers, the
FIFO words qualified by the synchronized write pointer, the register handshake's request and done levels
with the address and data held stable, and the resets. Every pointer, level and reset bit that crosses passes
a ``bit_sync`` two-flop synchronizer. Every crossing and asynchronous input is bounded by a maximum delay of 1.0 ns, and the Gray
write pointer's path into its first synchronizer flop by 0.5 ns.

Resets
~~~~~~

The resets ``core_rst_n``, ``rpt_rst_n`` and ``reg_rst_n`` are active low and asynchronous at the pins.
Each reset is synchronized by a ``reset_sync`` in every clock domain that uses it, so its assertion and its
release are both synchronous in that domain. This keeps an asynchronously asserted reset from reaching a
clock gate enable, where a runt pulse could clip a clock. The synchronized resets drive synchronous resets
of control registers and the clock gate enables. Datapath registers have no reset, and no flip-flop in the
design has an asynchronous reset. In test mode the reset pin drives the synchronized reset directly.

A domain, or one side of a crossing, is in reset while its synchronized reset is active. A crossing is
cleared when either of its domains is reset.

=================================  ===========  ===============================================
Part                               Clock        Reset term
=================================  ===========  ===============================================
core domain                        core_clk     core reset
FIFO read side                     core_clk     core reset or report reset
FIFO write side, pacing            rpt_clk      report reset or core reset
register handshake, reg side       reg_clk      register reset or core reset
register handshake, core side      core_clk     core reset or register reset
=================================  ===========  ===============================================

Each reset alone has this effect.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Reset
     - Clears
     - Keeps
   * - core_rst_n
     - Every control register of the core domain to its reset value, including the loop state, sums, fill
       count, report count, history write index, word counts and pipeline valid bits, and through the
       crossings the FIFO and both sides of the handshake. CTRL returns to MUTE set with both loops off.
     - Memory contents (coefficient, sin/cos and history tables). The tap registers and the matrix
       register are not reset and are undefined until the next apply sequence.
   * - rpt_rst_n
     - Report port, pacing and both sides of the FIFO. Reports in the FIFO that the engine has not taken
       are lost.
     - Loop state, sums, history and everything else in the core domain
   * - reg_rst_n
     - Both sides of the register handshake. A request in progress gets no acknowledge.
     - Control registers, loop state and tables

No port accepts a transfer while the logic behind it is in reset. ``rpt_ready`` and ``reg_ack`` stay low
while either side of their crossing is in reset. Because both are registered, they fall only when the
synchronous resets act, and the interface specification states the outcome of a transfer at the edges
before. The input register forces its valid low while the core reset is asserted, and after the core reset
MUTE is set, so the modulator's samples are ignored until software clears it. ``dac_valid`` is low during
the core reset.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset pin must stay low for five periods of the slowest clock that it must clear. The pin may fall just
after an edge, which costs up to one period. Two edges then pass the synchronizer, a third opens every
clock gate whose registers the reset must clear, and at a fourth the synchronous resets act. Every clock
must also run for at least three cycles while a reset pin that clears its domain is low. The fourth edge
may come after the pin rises, because the synchronized reset stays active for two edges after it. The
five-period minimum covers this.

==========  ===============================================  ==============  =============
Reset       Must clear                                       Slowest clock   Minimum low
==========  ===============================================  ==============  =============
core_rst_n  core domain, FIFO write side, handshake reg      reg_clk         50 ns
            side
rpt_rst_n   report port and FIFO write side (rpt_clk), FIFO  rpt_clk         6.25 ns
            read side (core_clk, 5 ns)
reg_rst_n   handshake reg side (reg_clk), core side          reg_clk         50 ns
==========  ===============================================  ==============  =============

The reset synchronizers release two edges after the pin rises. The first transfer after a reset is
accepted once both sides of its crossing are out of reset, and the interface specification states when
a port shows this.

Clock gating
------------

Coarse clock gates sit high in the core_clk tree, one ``clock_gate`` instance each. Their enables are
computed from registers on free-running or other clocks, never from a register that only the gate itself
could change, so no gate can lock itself closed. The test enable of every gate is ``scan_en``, and every
gate is open while a reset that must clear registers behind it is asserted in the core domain.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Gate
     - Covers
     - Open while
   * - g_stream0, g_stream1
     - delay line, including its register files, and the interpolator's sample pipeline of that stream
     - core reset, a valid word in the input register, a valid or non-zero sample anywhere in that
       stream's pipeline, or fewer than 256 consecutive invalid words written since the last valid one
   * - g_precoder
     - precoder sample pipeline
     - core reset, or a valid word in the precoder pipeline or entering it
   * - g_engine
     - loop engine, history and sin/cos tables, coefficient tables, tap registers, matrix register
     - core reset, FIFO not empty, a register access or write waiting for the engine, or the engine's
       sequencer busy
   * - g_regport
     - core side of the register port
     - core or register reset, the synchronized request differs from the handled state, or an access in
       progress

A stream gate also stays open while any sample in its pipeline is non-zero, valid or not. A gate that
closed on a non-zero invalid tail would hold it in the interpolator's output register, and the precoder
would add it to the other stream's valid samples. After the core reset the count of invalid words starts
at 256, because the count of words written since the reset already hides every older word.

All table-side state is on the engine's gate and none of it on the stream gates. Reports and register
accesses during MUTE therefore find the clocks of the coefficient tables, tap registers and matrix
register running, while the stream gates stay closed. The 256-word flush of the stream gates makes every
word written before the mute unreachable, so a stream restarts only from invalid zero words. The sample
port registers (162 flops), the report receiver and the reset and handshake synchronizers are not gated.

Clock trees
-----------

Each clock has its own tree, built after placement from BUFx12_ASAP7_75t_L buffers with the wires
estimated on M5. The five coarse gates hang two buffer levels below the core_clk pin, and the tree builder
balances the tree below each gate against the free registers. The memories' clock pins are taken off the
tree builder's macro tree and joined to the nearest leaf of their gate's register tree, so each memory is
clocked with its own registers. The flow reads the constraints again once the tree is built, because the
port budgets count from the mean arrival at the registers.

The project's own clock-tree report holds each tree to these limits at SS with extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Clock
     - Insertion delay at registers
     - Skew between registers
   * - core_clk
     - at most 400 ps
     - at most 120 ps
   * - rpt_clk, reg_clk
     - at most 250 ps
     - at most 80 ps

The 5% early and late derates act on the whole insertion delay, so 400 ps of insertion costs up to 40 ps
of a core_clk period on paths between distant branches. The skew limit is the port registers' window of
50 ps on each side of the mean arrival with 20 ps for the gated branches. The clock-pin slew is at most
60 ps at TT, and the registers on port paths lie within 50 ps of the mean arrival at every corner.

Modes and scan
--------------

The modes are ``func`` and ``shift``. In func, ``test_mode`` and ``scan_en`` are 0. In shift both are 1
and every clock runs at 10 ns (100 MHz).

The design has full scan in 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, fourteen on core_clk,
one on rpt_clk and one on reg_clk, so no chain mixes clocks. Every flip-flop except those of the reset
synchronizers is on a chain, and no chain ends on the first stage of a synchronizer. The flow
replaces the plain flip-flops with scan flip-flops after the floorplan and stitches the chains by
location after global placement, the core chains in fourteen upright slices from west to east.

Once the clock trees are built, each chain is ordered again within its own stages, ports and clock. Its
stages are taken leaf by leaf, the leaves in the depth-first order of their tree with the children of a
buffer in name order, so that consecutive leaves mostly share their parent buffer. Within a leaf the
nearest stage comes next. A synchronizer pair stays together with its first stage ahead. A hop between
two stages on one leaf net then has no clock offset beyond the leaf's own wire, and a hop between
leaves sees the skew below their common buffer. Buffers that fed only scan inputs are removed. In the RTL each ``scan_out`` bit is an AND2x2_ASAP7_75t_R of
``test_mode`` and a chain tail that is tied low until stitching, kept by name in ``scan_port``, so
``scan_out`` is low outside test mode. ``scan_in`` is read only by the stitched netlist.

Hold repair
~~~~~~~~~~~

Hold is repaired at FF after the clock tree, on the placement estimate, and again after global route, on
its estimate, against a margin above the 8 ps uncertainty that depends on the endpoint's class.

=====================================  ======  ===================================================
Endpoint                               Margin  Largest drop from estimate to extraction
=====================================  ======  ===================================================
scan input fed from the same leaf net  10 ps   8.42 ps over 2,746 endpoints, 8.97 ps over 2,737
every other endpoint                   20 ps   14.32 ps (scan hops between leaves), 10.51 ps (memory
                                               inputs), 10.28 ps (other registers)
=====================================  ======  ===================================================

The drops are those of endpoints whose global-route estimate is under 40 ps, on release 1.0's routed
database and on run b0's final one (run record b0).

The repair runs twice at each stage, in the flow's constraints, with the SS and FF corners loaded so
that a hold cell is only inserted where setup at SS keeps its margin. The first pass disables the hold
and setup checks of the one-leaf scan inputs and repairs every other endpoint to 20 ps. The second pass
enables them and repairs every endpoint to 10 ps, which the others already meet. Both passes may use
the kit's hold cells HB1xp67 to HB4xp67 in RVT, which are otherwise barred with the other xp cells. The
repair takes the one with the most delay for its area, HB4xp67 (37 ps at FF, 71 to 95 ps at SS, 0.102
um2), so a memory input (50 ps hold time) or a modulator input (minimum delay 0) that needs 50 to 78 ps
with the margin takes two or three HB4xp67 in place of four to six BUFx2 of 14 ps, at the cost of some
delay beyond the need. The route stage's repair on the routed extraction, at 5 ps for every endpoint,
takes what is left.

The flow's constraints time scan_in in func, so the paths from scan_in to the chain heads are repaired
there. The paths from the chain tails to scan_out exist only in shift, where test_mode opens the
output gates, and no repair step sees them; sign-off's shift mode checks them.

Idle power
----------

The idle state is MUTE set with the modulator still sending valid samples at the full rate, with no
reports and no register accesses, and with all clocks running. Its standard-cell power, which is all power
but the SRAM macros', must be at most 15% of the standard-cell power in the sustained workload.

MUTE forces the input valid low whatever ``mod_valid`` does, and zero samples are captured in its place.
The sample pipelines drain, the stream gates close after the 256-word flush, and the precoder, engine and
register port gates close. What remains clocked is the port registers, the report receiver and the
synchronizers. The stream gates stay open during the 256-word flush, so the idle figure is measured from
300 core_clk cycles after MUTE is set, over an idle window of at least 2,000 cycles in the workload run.
It is measured with the project's own script on the final netlist.

Floorplan
---------

Samples flow west to east. Stream 0 occupies the north half and stream 1 the south half, each with its
input registers on the west, then its delay line and interpolator. The precoder spans both halves east of
the interpolators, with the output registers at the east edge. The loop engine sits in the centre band
between the two streams, next to the tap registers that fan out to both interpolators.

.. code-block:: text

   north                      (revision B: report bus at the west end)
   +---------------------------------------------------------------------+
   | report | DL0 | DL0 | COEF0 | HISTP |                                |
   | rcvr   +-----+-----+-------+-------+   interpolator 0               |
   |                                                        precoder     |
   | input   delay line 0    loop engine     taps 0        matrix in the | dac
   | regs    delay line 1    (centre band)   taps 1        middle        | out
   |        +-----+-----+-------+-------+--------+                       |
   |        | DL1 | DL1 | COEF1 | HISTT | SINCOS |  interpolator 1       |
   +---------------------------------------------------------------------+
   south    register port (west half), core_clk and core_rst_n, scan (east half)

The stream 0 delay-line files, its coefficient table and the phase history stand flush with the north core
edge, and those of stream 1, the timing history and the sin/cos table with the south edge, because rows
shorter than 14 um beside a macro would get no tap cells. The macros have all their pins on one side edge
on M4, so each is placed in R0 or MY with its pin edge facing the logic it serves and a channel wide
enough to reach it.

The report receiver and its FIFO stay in the north-west corner, within 15 um of both the revision A pin
span (west edge, north end) and the revision B pin span (north edge, west end), together with the rpt_clk
root buffer. That corner is kept free of macros and at lower density for the ECO.

Size
~~~~

The first synthesis at TAPS = 4 kept every module as its own hierarchy and gave 121,667 cells, 2.5 times
the estimate. Constants could not cross into the multipliers' partial-product and carry-save modules.
Flattening modules below 20,000 gate equivalents, three real multiplications per complex product in the
precoder, a parallel-prefix final adder and the platform's full-adder cells in the carry-save trees
brought the count to 78,894 at TAPS = 4, 71,223 at 3, 78,793 at 5 and 80,102 at 6. TAPS is therefore 3.
The full-adder cells made the loop engine's accumulators too slow for 1 GHz, so the flow leaves them out,
and the block synthesizes to 72,765 cells and 9,027 um2 of standard cells at TAPS = 3. This is 52% above
the estimate, below the ceiling of 96,000. The cell counts by unit and the runs that gave them are in the
run records.

Outline
~~~~~~~

The core is a rectangle with an aspect ratio of 1.6:1, long side east-west, at 54% utilization at the
floorplan, counting synthesized cells and macros over the core area.

.. code-block:: text

   core area   A = (cell area + 3,602 um2) / 0.54
   width       = sqrt(1.6 A)
   height      = width / 1.6

The height is rounded to whole steps of row height and M4 track pitch (2.16 um), and the width is 1.6
times the height on the site grid, so the ratio holds exactly and the utilization moves by the rounding.
The plan's estimate of 48,000 cells at about 0.15 um2 each gave a core of about 180 x 112 um. The
synthesized netlist at TAPS = 3 (9,027 um2 of cells, run p5) gives A = 23,387 um2, a core of
193.536 x 120.960 um at 53.9% and a die of 193.968 x 125.280 um with the pin margins. The outline is
fixed at RTL freeze from the synthesized cell area and is then one of the locked limits.

Power grid
----------

Standard cells take their supply from M1 and M2 rails along the rows. The main straps are on M8
(east-west) and M9 (north-south), 2 um wide, the widest that the deck allows, with a VDD and a VSS strap
in every 5.4 um. Lower layers carry only the via stacks, 0.544 um M7 straps under every M9 strap (a VDD and a
VSS strap in every 5.4 um) and the short M5 straps that the macros' M4 supply pins need.

The chip feeds the block through bumps over the ends of its M9 straps. There is one VDD and one VSS bump
in every 50 um along the north edge and along the south edge, and the two nets alternate every 25 um,
with VDD bumps on the VDD straps at x = 11.0, 65.0, 113.6 and 162.2 um and VSS bumps on the VSS straps at
x = 35.3, 89.3, 137.9 and 186.5 um. A bump is about 12 um across. It feeds the strap under its centre at
1, 6 and 11 um from the strap's end and the straps of its net on either side at 6 um, and these points
are signoff's supply sources. Feeding every M9 strap along its whole length would hide the drop along the
straps, and a single point on one strap would put a bump's whole current into one node.

Static IR drop is at most 2% of the supply on each rail, with 2 mW for each delay-line macro and 0.5 mW
for each other SRAM, 10.5 mW for the nine. The block is one level, so the whole 2% is its own. The drop is
judged at full load, with the activity of the sustained window of the workload run (two valid samples
per stream in every core_clk cycle). The whole workload run is mostly register configuration, and its
average standard-cell power is about a fifth of the sustained figure. Signoff adds the stated memory
power to each memory's own Liberty power, so the memories count about 39 mW at full load against the
10.5 mW stated, and the drop is an estimate on the safe side.

Timing targets and port budgets
-------------------------------

Setup is timed at SS (0.63 V, 100 C), hold at FF, and power at TT, with 5% OCV. SLVT cells are at most 25%
of the cells. Signals use M1 to M7. Every port is driven by a BUFx4_ASAP7_75t_R and loaded with 10 fF,
and every minimum port delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 15 15

   * - Ports
     - Edge, revision A [B]
     - Clock
     - Revision A
     - Revision B
   * - mod_valid, mod_data
     - west, middle
     - core_clk
     - input 400 ps
     - input 500 ps
   * - dac_valid, dac_data
     - east, middle
     - core_clk
     - output 400 ps
     - output 480 ps
   * - rpt_clk, rpt_rst_n, rpt_valid, rpt_data
     - west, north end [north, west end]
     - rpt_clk
     - input 560 ps
     - input 560 ps
   * - rpt_ready
     - with the report bus
     - rpt_clk
     - output 560 ps
     - output 560 ps
   * - reg_clk, reg_rst_n, reg_req, reg_write, reg_addr, reg_wdata
     - south, west half
     - reg_clk
     - input 5 ns
     - input 5 ns
   * - reg_ack, reg_rdata
     - south, west half
     - reg_clk
     - output 5 ns
     - output 5 ns
   * - core_clk, core_rst_n
     - south, middle
     -
     -
     -
   * - test_mode, scan_en, scan_in, scan_out
     - south, east half
     - chain clock in shift
     - 5 ns
     - 5 ns

Sample bits run north to south in stream order on both edges. The report bus has an input budget only in
the targets, and ``rpt_ready`` is given the same 560 ps as an output. The report clock and reset move with
the report bus in revision B, since they come from the same demodulator.

Revision B
~~~~~~~~~~

Revision B is an ECO script applied to revision A's routed database. It moves the report bus to the west end
of the north edge, reroutes those nets and repairs the port paths by sizing or buffering data cells. The
clock tree is frozen, so no clock cell is added, removed, resized or moved. No other pin moves, and at
most 2% of the instances are added, resized or moved. Revision B is proved equivalent to revision A's
netlist and signed off against the same limits with its own budgets. The flow holds the sample ports to
revision B's budgets from the first placement, so the ECO does not depend on the frozen tree.

Revisions C and D
~~~~~~~~~~~~~~~~~

Revisions C and D add two saturation counters to revisions A and B, so that the link monitor can see how
often the precoder clips each antenna's output and set the transmit back-off. Revision C is revision A
with the change and revision D is revision B with the change, each made as an ECO script on its start
revision's routed database. Pins, port budgets, outline and clock tree are those of the start revision.
Apart from the two counters and the revision field of ID, the function is that of revisions A and B:
latency, throughput, ports and every other register are unchanged.

A component is clipped when the rounded value that enters sat_10, (sum + 2^16) >> 17 (Precoder), lies
outside -512 to 511. An output of 511 or -512 whose value was in range is not clipped. At edge
10 the precoder registers, beside each antenna's 40 output bits, one clip flag per antenna, the OR of
the clip conditions of that antenna's four components (two samples, I and Q). At edge 11, when the word
enters the output register with ``dac_valid`` set, the saturation count of each antenna whose clip flag
is set rises by one. A word that leaves with ``dac_valid`` low, because it was invalid, muted or cut by a core reset,
is not counted.

Each count is 12 bits wide and stops at 4,095. It never wraps, so 4,095 reads as at least 4,095. At full
clipping the stop is reached in 4,095 cycles (4.1 us), and at one clipped word in 10,000 after 41 ms, so
the link monitor reads the counts at least every 40 ms. The width keeps the stop within reach of the
testbench's run time (Verification). The counts are on the
free-running core_clk, since a read must clear them while the precoder's gate is closed, and the clip
flags are on the precoder's gate with the output data.

A register read of SATCOUNT0 or SATCOUNT1 is read-to-clear, as the interface specification gives
(Saturation counts). The read is decoded by the register port's core side and does not wait for the
loop engine. At the edge that ends the decode cycle the count is taken into the read data and cleared,
and a clipped valid word entering the output register at that edge leaves the count at 1.

ID gains a revision field in bits 11:8, which read 0 in revisions A and B. It is 1 in revisions C and D,
so software reads SATCOUNT0 and SATCOUNT1 only where ID[11:8] is at least 1. At TAPS = 3, ID reads
0x4D50_0003 in revisions A and B and 0x4D50_0103 in revisions C and D.

The change is small against the block: 26 flip-flops (24 count bits and 2 clip flags) and their logic,
a read multiplexer input for bits 11:0 at two addresses and one ID bit. The RTL and testbench of
revisions A and B stay as they are, so that the flow rebuilds them; the change to RTL, reference model
and testbench is a patch that the build applies to a copy. The patched RTL is synthesized as revision
A's was, and both C and D are proved equivalent to that netlist. Each is signed off against the same
limits as its start revision, with the 2% bound on changed instances counted against its own start
database (A's for C, B's for D), and the scan shift, four-state and idle power checks run on each. In
revisions C and D the saturation counts are among the registers on the free core_clk (Clock gating,
Idle power). The ECO and its limits are described in the integration note.

Verification
------------

The reference model in ``model/`` follows this specification bit by bit. It runs the sample path cycle by
cycle, the loop path report by report, and the engine's sequencing of reports and register writes cycle
by cycle. Its generator ``model/make_cases.py`` writes the vectors in
``tests/cases/`` for TAPS = 3, and must be run again when TAPS changes.

The self-checking testbench has these runs.

=================  ==================================================================================
Run                Checks
=================  ==================================================================================
workload           sustained full-rate traffic with an idle window, prints samples per cycle (2.0)
delay_steps        delay steps across every word and odd-sample boundary, in both directions
report_latency     report-to-taps latency over a sweep of rpt_clk phase against core_clk, alone and with
                   a register write during a report
tables             writes and reads back every table through the register port while the loop runs
resets_alone       each reset alone in mid-traffic at its minimum length, an access just after it
resets_together    all resets together from a random state, in each cycle of a crossing transfer
mute               MUTE with the modulator sending, reports and register accesses while muted
bursts             bursts and gaps with different and odd delays on the two streams, every burst
                   complete at the output
averaging          changes of N in mid-run and after each reset, sums compared report by report
model              the model's vectors for the sample path and the loop path
saturation         revisions C and D only: clipping on each antenna alone and on both, counts against
                   the testbench's own count of clipped words, the stop at 4,095, read-to-clear with a
                   rise in the read's cycle, writes ignored, ID's revision field, and the core reset
                   clearing the counts
=================  ==================================================================================

Vector files
~~~~~~~~~~~~

The vector files hold one hexadecimal word per line for ``$readmemh``, after one comment line that names
the generator.

``model_setup.hex`` holds register writes as ``{addr[11:0], data[31:0]}`` (11 digits), applied in order
after the core reset. ``model_input.hex`` holds one input cycle per line as ``{valid, mod_data[79:0]}``
(21 digits, ``mod_valid`` in the top digit). ``model_expect.hex`` holds ``{dac_valid, dac_data[79:0]}`` in
the same layout, one line per cycle from the first cycle in which ``dac_valid`` is 1 to the last. The
testbench drives ``mod_valid`` low before the first input line and after the last, and compares every
cycle from the first ``dac_valid`` on.

``loop_reports.hex`` holds 17-digit lines ``{kind[3:0], payload[63:0]}``. Kind 0 is a report with
``rpt_data`` as payload, and kind 1 a register write with the address in payload bits 43:32 and the data
in bits 31:0. ``loop_expect.hex`` holds one 24-digit line per report, ``{DELAY0, DELAY1, PHASE0, PHASE1,
PHASE2, PHASE3}`` with 16 bits each and DELAY0 in the top digits, as read after the engine has finished
that report. The testbench sends each report, waits until REPORTS has counted it, and then reads the six
registers.

The sample-path scenario loads Lagrange interpolator coefficients that interpolate at (TAPS-1)/2 rounded
down plus f/128 samples, which is 1 + f/128 at TAPS = 3 or 4, and the sin/cos table above. Stream 0 is delayed
by 37 + 45/128 samples and stream 1 by 4 samples, the phases are constant, and the input arrives in random
bursts with random data in the gaps. The loop scenario enables both loops with N = 4 and MUTE set, and
writes AVG again in mid-run. Its first writes set every register that its expected values depend on, so it
needs no reset before it.
