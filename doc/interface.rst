Molalla-PRU interface
=====================

Molalla-PRU takes samples from the modulator on the west edge and hands them to the DAC serializers on
the east edge, one 80-bit word per core_clk cycle in each direction, without back-pressure. Reports from
the return-path demodulator arrive on a valid/ready port on their own clock, and software reaches the
registers and tables through a four-phase request/acknowledge port on a third clock. The arithmetic
behind the ports is given in the specification. This document gives what is seen at the ports and
registers, and the outcome wherever requests meet on one address or resource.

Ports
-----

The top module is ``molalla_pru`` with parameter TAPS (3, allowed 3 to 6). All ports are active high
unless named ``_n``.

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 12 58

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - core_clk
     - in
     - 1
     -
     - Sample and engine clock, 1.0 ns
   * - core_rst_n
     - in
     - 1
     - async
     - Core reset, active low
   * - mod_valid
     - in
     - 1
     - core_clk
     - The word on mod_data is valid, for both streams
   * - mod_data
     - in
     - 80
     - core_clk
     - Stream 0 earlier sample in [19:0], later in [39:20], stream 1 earlier in [59:40], later in
       [79:60]. A sample is ``{Q[9:0], I[9:0]}`` in two's complement
   * - dac_valid
     - out
     - 1
     - core_clk
     - The word on dac_data is valid, registered
   * - dac_data
     - out
     - 80
     - core_clk
     - Antenna 0 earlier sample in [19:0], later in [39:20], antenna 1 earlier in [59:40], later in
       [79:60], registered. Zero whenever dac_valid is low
   * - rpt_clk
     - in
     - 1
     -
     - Report clock, 1.25 ns
   * - rpt_rst_n
     - in
     - 1
     - async
     - Report port reset, active low
   * - rpt_valid
     - in
     - 1
     - rpt_clk
     - A report is offered on rpt_data
   * - rpt_data
     - in
     - 64
     - rpt_clk
     - Path p = 2s + r (stream s, receive antenna r): phase error in [16p+7:16p], timing error in
       [16p+15:16p+8], both signed 8-bit
   * - rpt_ready
     - out
     - 1
     - rpt_clk
     - The port accepts a report at the next edge, registered
   * - reg_clk
     - in
     - 1
     -
     - Register port clock, 10 ns
   * - reg_rst_n
     - in
     - 1
     - async
     - Register port reset, active low
   * - reg_req
     - in
     - 1
     - reg_clk
     - Request level of the four-phase handshake
   * - reg_write
     - in
     - 1
     - reg_clk
     - 1 for a write, 0 for a read
   * - reg_addr
     - in
     - 12
     - reg_clk
     - Address of a 32-bit word
   * - reg_wdata
     - in
     - 32
     - reg_clk
     - Write data
   * - reg_ack
     - out
     - 1
     - reg_clk
     - Acknowledge level, registered
   * - reg_rdata
     - out
     - 32
     - reg_clk
     - Read data while reg_ack is high after a read, zero otherwise, registered
   * - test_mode
     - in
     - 1
     -
     - Test mode, 0 in func
   * - scan_en
     - in
     - 1
     -
     - Scan shift enable and clock gate test enable, 0 in func
   * - scan_in
     - in
     - 16
     - chain clock
     - Scan chain inputs, fourteen chains on core_clk, one on rpt_clk and one on reg_clk
   * - scan_out
     - out
     - 16
     - chain clock
     - Scan chain outputs, each the AND of test_mode and its chain's last flip-flop, so low in func

A domain is in reset while its synchronized reset is active (specification, Resets). The synchronized
reset becomes active at the second edge of the domain's clock after a reset pin that clears the domain
falls, so a registered output on a free-running clock is first cleared at the third edge, and it becomes
inactive at the second edge after the pin rises.
In test mode the reset pins drive the synchronized resets directly, so a domain is in reset from the
pin's fall, and a registered output is cleared at the first edge after it. A register request cut by a
core reset in test mode is never acknowledged.

Sample ports
------------

The input register captures ``mod_valid`` and ``mod_data`` at every core_clk edge. A word captured while
MUTE is set, or while the core domain is in reset, is invalid whatever ``mod_valid`` shows, and the samples
of an invalid word are replaced by zero. The modulator may drive any data while ``mod_valid`` is low.

The output register updates ``dac_valid`` and ``dac_data`` at every core_clk edge. Let v_j be the valid of
the word captured at edge j, that is ``mod_valid`` AND NOT MUTE at that edge, and 0 for every word
captured before the last core reset. A sample is valid when its word is valid. With constant delays,
output sample n of stream s is valid when input sample n - D_s - m is valid, where D_s is the stream's
integer delay and m = floor((TAPS-1)/2) the interpolator's centre tap. Stream s is therefore valid after
edge t+11 when v_j is 1 for j = t - floor((D_s+m)/2) or j = t - ceil((D_s+m)/2), so every burst leaves
complete. ``dac_valid`` after edge t+11 is high when either stream is valid and MUTE is clear at that
edge. ``dac_data`` is zero whenever ``dac_valid`` is low, including while MUTE is set. While a delay
changes, validity follows the window rule of the specification (Sample path, Validity).

At zero delay, with f = 0 and a coefficient word holding only a unit coefficient at tap m, the samples of
the word captured at edge e appear in ``dac_data`` after edge e+11, shifted later by m samples
(specification, Pipeline and latency). Output sample 2t+1 of a stream's word is computed from the input
samples x[2t+1-D-k] and output sample 2t from x[2t-D-k], k = 0 to TAPS-1.

Report port
-----------

A report is accepted at an rpt_clk edge at which ``rpt_valid`` and ``rpt_ready`` are both 1, and
``rpt_data`` is written into the FIFO at that edge. The sender may change ``rpt_valid`` and ``rpt_data``
at any edge at which no report is accepted.

``rpt_ready`` is low for the 15 rpt_clk cycles after each acceptance unless a reset clears the pacing,
so at most one report is accepted in 16 cycles. It is also low while the four-word FIFO is full and while
either side of the FIFO is in reset, and it rises within 8 rpt_clk cycles after the later of ``rpt_rst_n``
and ``core_rst_n`` has risen. A report can be accepted again at the 16th rpt_clk edge after an acceptance
unless the FIFO is full or either side of the FIFO is in reset.

Because ``rpt_ready`` is registered, it can stay high for up to three rpt_clk edges after either reset pin
falls, and it is low from the third rpt_clk edge after the fall. A report accepted at one of these three
edges is discarded by the reset.

The engine takes a report from the FIFO once no other report is in progress and, after a register write,
from the edge that Where requests meet gives, and handles it in eight core_clk cycles. At the full report
rate the FIFO therefore holds at most one report. At the worst phase of rpt_clk, the coefficients of a
report are in use within 11 and its matrix within 13 core_clk edges of the accepting rpt_clk edge, or
within 10 and 12 when no register write is in progress, against the limit of 14 (specification, Apply
sequence).

Register port
-------------

The register port uses a four-phase handshake on reg_clk:

#. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and keeps all
   four stable until ``reg_ack`` is high.
#. The port performs the access and raises ``reg_ack``. For a read, ``reg_rdata`` holds the data while
   ``reg_ack`` is high.
#. The master lowers ``reg_req``.
#. The port lowers ``reg_ack``. The master may raise ``reg_req`` for the next access once ``reg_ack`` is
   low.

When no reset intervenes, ``reg_ack`` rises within 8 reg_clk cycles of the edge that first samples
``reg_req`` high, and falls within 8 reg_clk cycles of the edge that first samples it low. These bounds
include the wait for the loop engine or for a free memory cycle.

A write is acknowledged only after it has taken effect, so when ``reg_ack`` rises after a write, the write
has taken effect. A write of DELAY0, DELAY1 or PHASE0 to PHASE3 reloads both streams' delays and taps and
the whole matrix, and these are in use by then, because the new matrix is in use six core_clk cycles after
the load, well within one reg_clk cycle.

Because ``reg_ack`` is registered, an acknowledge that is high when either reset pin falls may stay high
until the reg side's synchronized reset acts, which is at most three reg_clk edges. The access that it
acknowledges is complete. ``reg_ack`` is low from the third reg_clk edge after the fall.

Inside the port, the request is sampled by a reg_clk flip-flop, address, data and direction are held in
reg_clk registers, and the request level crosses to core_clk through a two-flop synchronizer. The core
side performs the access, holds the read data, and raises a done level that crosses back the same way.
The levels return to zero the same way.

Registers
---------

``reg_addr`` addresses 32-bit words. Reserved bits read 0, writes to read-only registers and fields are
ignored, and every address not listed reads 0 and ignores writes. RW is read and write, RO read-only,
and RC read-only and cleared by the read, as given under Saturation counts.

.. list-table::
   :header-rows: 1
   :widths: 12 14 7 51 16

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ID
     - RO
     - 0x4D50_0000 with TAPS in [3:0] and the register-set revision REV in [11:8]: 0 in revisions A and B,
       1 in revisions C and D
     - 0x4D50_0003 (A, B), 0x4D50_0103 (C, D)
   * - 0x001
     - CTRL
     - RW
     - [0] MUTE, [1] PHASE_LOOP, [2] TIMING_LOOP
     - 0x1
   * - 0x002
     - AVG
     - RW
     - [3:0] LOG2N, 0 to 8. A value from 9 to 15 is stored as 8. Every write clears the running sums and
       the fill count
     - 0x0
   * - 0x003
     - GAINS
     - RW
     - [3:0] KP_PHASE, [7:4] KI_PHASE, [11:8] KP_TIMING, [15:12] KI_TIMING. With a far end whose
       errors lag the applied phase and delay by one or two reports, the reset value holds the loops
       stable for LOG2N 0 to 3. A longer average needs larger KP and KI shifts: at LOG2N 4, KP 4 and KI 8
       in both loops (0x8484)
     - 0x6262
   * - 0x004
     - STATUS
     - RO
     - [0] a report, or the apply sequence of a DELAY or PHASE write, in progress in the engine,
       [1] a report accepted and not yet taken by the engine, seen two or three core_clk edges after the
       accepting rpt_clk edge, [2] stream 0 gate open, [3] stream 1 gate open, [4] precoder gate open
     - none
   * - 0x005
     - REPORTS
     - RO
     - [31:0] reports accepted by the engine since the core reset
     - 0x0
   * - 0x006
     - SATCOUNT0
     - RC
     - Revisions C and D: [11:0] output words with ``dac_valid`` set in which at least one component of
       antenna 0 was clipped, stopping at 4,095. Reserved in revisions A and B
     - 0x0
   * - 0x007
     - SATCOUNT1
     - RC
     - The same for antenna 1
     - 0x0
   * - 0x008
     - DELAY0
     - RW
     - [15:0] delay of stream 0 in 1/128 sample, read as dacc_0[23:8]. A write loads dacc_0 =
       ``{wdata[15:0], 8'b0}`` clamped to 507 + 127/128 samples, clears TFREQ0 and applies
     - 0x0
   * - 0x009
     - DELAY1
     - RW
     - The same for stream 1
     - 0x0
   * - 0x00C-0x00F
     - PHASE0-3
     - RW
     - [15:0] phase_p of path p = address - 0x00C. A write loads phase_p, clears FREQp and applies
     - 0x0
   * - 0x010-0x013
     - FREQ0-3
     - RO
     - [23:0] freq_p, sign-extended to 32 bits
     - 0x0
   * - 0x014-0x015
     - TFREQ0-1
     - RO
     - [23:0] tfreq_s, sign-extended to 32 bits
     - 0x0
   * - 0x400-0x4FF
     - COEF0
     - RW
     - Coefficient word i = addr[7:1] of stream 0, bits [31:0] at addr[0] = 0 and [63:32] at addr[0] = 1
     - none
   * - 0x500-0x5FF
     - COEF1
     - RW
     - The same for stream 1
     - none
   * - 0x600-0x7FF
     - PHASE_HISTORY
     - RO
     - Entry i = addr[8:1], ``{e_3, e_2, e_1, e_0}`` at addr[0] = 0 and the report count at addr[0] = 1
     - none
   * - 0x800-0x9FF
     - TIMING_HISTORY
     - RO
     - Entry i = addr[8:1], ``{t_3, t_2, t_1, t_0}`` at addr[0] = 0 and the report count at addr[0] = 1
     - none
   * - 0xA00-0xAFF
     - SINCOS
     - RW
     - Entry addr[7:0], ``{sin[15:0], cos[15:0]}``
     - none

"Applies" starts the apply sequence of the specification, which reloads both streams' delays and taps
and the whole matrix from the current loop state. Report number c since the core reset is stored
in history entry (c-1) mod 256. The memory contents have no reset and survive every reset. The tap
registers and the matrix register have no reset either.

Saturation counts
~~~~~~~~~~~~~~~~~

SATCOUNT0 and SATCOUNT1 exist in revisions C and D, where ID[11:8] reads 1. A component is clipped when
its value before the saturation to 10 bits lies outside -512 to 511 (specification, Precoder). The count
of antenna r rises by one at each core_clk edge at which a word enters the output register with
``dac_valid`` set and at least one of antenna r's four components in it clipped (two samples, I and Q).
Words with ``dac_valid`` low are never counted. A count stops at 4,095 and never wraps.

A read returns the count and clears it at the same core_clk edge. A clipped valid word entering the
output register at that edge is not in the read's value and leaves the count at 1, also when the count
stood at 4,095. Every rise is therefore seen by at most one read, and by exactly one unless a core reset
clears the count first or a reset drops the read that cleared it. A write to either address is ignored.
The core reset clears both counts, and the register reset alone does not.

The clearing edge is internal. It lies after the reg_clk edge that first samples ``reg_req`` high and
before ``reg_ack`` rises, and a SATCOUNT read does not wait for the loop engine. A read's value therefore
lies between the count at the first of these times and the count at the second, and the values of all
reads add up to the words counted.

64-bit tables
~~~~~~~~~~~~~

The coefficient tables and the history memories hold 64-bit words and have no write mask, so the port
reaches each word through two addresses. Software writes the low half first and then the high half, and
reads the low half first and then the high half.

A write of a low half stores ``reg_wdata`` in the write staging register and does not touch the memory. A
write of a high half writes ``{reg_wdata, staging}`` to the addressed word. A read of a low half reads the
whole word from the memory, returns bits 31:0 and keeps bits 63:32 in the read holding register. A read
of a high half returns the read holding register and does not touch the memory. The two halves of one
read therefore come from one memory read, even if a report writes the entry in between.

Software configuration
~~~~~~~~~~~~~~~~~~~~~~

After the core reset, MUTE is set, the loops are off and the tap and matrix registers are undefined.
Software brings the block up in this order:

#. Load COEF0 and COEF1, each word low half first, and load SINCOS.
#. Write AVG and GAINS if their reset values do not fit.
#. Write DELAY0, DELAY1 and PHASE0 to PHASE3, even where the value is 0. Each write applies, so the taps
   and the matrix are defined after these writes.
#. Write CTRL to clear MUTE and to enable the loops.

The modulator's samples are valid at the output from then on. After a core reset alone the same sequence
is repeated from step 2, since the tables survive it.

Where requests meet
-------------------

The loop engine has priority on every shared memory and register, and a register access waits for it.
Order between a report and a register access is otherwise free.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Resource
     - Requests
     - Outcome
   * - coefficient table
     - engine read in an apply sequence, register read or write
     - The register access is performed in the next cycle in which the engine does not use that table.
       A write to the word that the engine reads in the same cycle follows the read, so the engine reads
       the old word. A written word reaches the taps only at the next apply sequence.
   * - sin/cos table
     - four engine reads in an apply sequence, register read or write
     - As for the coefficient table. A written entry reaches the matrix only at the next apply sequence.
   * - phase and timing history
     - engine write and read-ahead per report, register read
     - The register read is performed in a cycle in which the engine does not use that memory. It returns
       the entry before or after the report's write, and both halves of one read come from the same
       memory read.
   * - write staging register
     - low-half writes to COEF0 and COEF1
     - There is one staging register for both tables. A high-half write writes the last low half written
       to either table, whatever its word. After the low halves of words A and then B, a high-half write
       of A stores A's high half with B's low half. Before the first low-half write after power-up the
       staging register is undefined. It is not cleared by a reset or by a high-half write.
   * - read holding register
     - low-half reads of COEF0, COEF1 and both histories
     - There is one holding register for all four. A high-half read returns the high half of the last
       low-half read, whatever its address. After the low halves of A and then B, a high-half read of A
       returns B's high half. Before the first low-half read after power-up it is undefined. It is not
       cleared by a reset.
   * - CTRL, AVG, GAINS, DELAY0-1, PHASE0-3 writes
     - register write and a report in progress
     - The write takes effect only at an edge at which the engine is idle and no report enters it, so a
       report is either entirely before or entirely after it, and the write waits for at most one report
       sequence. A report may enter the engine from the next edge after a CTRL, AVG or GAINS write has
       taken effect, and from the second edge after a DELAY or PHASE write, while that write's apply
       sequence is still running, so it waits at most one cycle for the write. The two sequences never use
       the same memory or register in one cycle.
   * - DELAYs or PHASEp while its loop is enabled
     - register write and later reports
     - The written value replaces the accumulator and the frequency accumulator is cleared. The loop
       continues from there at the next report.
   * - AVG
     - register write and the running sums
     - Every write, including one of the same value, clears all running sums and the fill count. The next
       N reports only add, and the report after them subtracts the first report added after the write.
   * - loop state reads (DELAY, PHASE, FREQ, TFREQ, REPORTS, STATUS)
     - register read and a report
     - The read returns the register's value before or after the report's update, never a mix.
   * - SATCOUNT0, SATCOUNT1
     - register read and a clipped word entering the output register
     - The read takes the count before the word's rise, and the count is 1 after the edge. A word counted
       one edge before the read is in the read's value, and one counted one edge after it is in the next
       read's value. A count at 4,095 stays at 4,095 until it is read, and a rise at the read's edge
       then leaves 1.
   * - MUTE
     - CTRL write and samples in flight
     - MUTE acts at the input register and the output register at the same edge. Words captured before
       MUTE was set stay valid in the delay line and the pipeline. Those that reach the output register
       while MUTE is set leave as invalid zero, and those that reach it after MUTE is cleared leave as
       valid words.
   * - report FIFO
     - a report offered while the FIFO is full
     - ``rpt_ready`` is low and the report is not accepted. No accepted report is lost except by a reset.

Resets in mid-transfer
~~~~~~~~~~~~~~~~~~~~~~

A register request that has not been acknowledged when ``reg_rst_n`` or ``core_rst_n`` falls is dropped
and gets no acknowledge, unless the core side has already completed it. Such a request can still be
acknowledged at the first or second reg_clk edge after the fall, and its access is complete. A write of a
dropped request may or may not have taken effect, and a dropped read of SATCOUNT0 or SATCOUNT1 may or may
not have cleared its count. The master lowers ``reg_req`` at least one reg_clk cycle before the reset pin
rises (the later pin where both are low) and raises it again after the pin has risen. A request raised
while a reset is asserted, or at any time after it, is served once both sides of the handshake are out of
reset, and the first such request is acknowledged within 8 reg_clk cycles of the later of reset release
and the edge that samples ``reg_req`` high. Control registers keep their values through a register reset
alone.

When ``rpt_rst_n`` or ``core_rst_n`` is asserted, ``rpt_ready`` goes low as stated under Report port.
The engine can take a report from the FIFO up to the second core_clk edge after the pin falls and none
later, since the FIFO's read side is in reset from then on. After a report reset alone, a report so taken
is completed. The other reports in the FIFO are lost. A report that the port has not accepted stays with
the sender, and is accepted after the reset if the sender still offers it.

When ``core_rst_n`` is asserted, samples in the pipeline are lost and ``dac_valid`` goes low.

Each reset must stay low for its minimum length: ``core_rst_n`` 50 ns, ``rpt_rst_n`` 6.25 ns and
``reg_rst_n`` 50 ns (specification, Minimum reset length).
