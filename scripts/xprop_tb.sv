`timescale 1ns / 1ps

module xprop_tb;

  localparam realtime CORE_PERIOD = 1.0;
  localparam realtime REPORT_PERIOD = 1.25;
  localparam realtime REGISTER_PERIOD = 10.0;

  // minimum reset lengths from the specification
  localparam realtime CORE_RESET = 50.0;
  localparam realtime REPORT_RESET = 6.25;
  localparam realtime REGISTER_RESET = 50.0;
  localparam realtime AFTER_RELEASE = 300.0;

  // the pins fall just after an edge of every clock, the case that the minimum length covers
  localparam realtime FIRST_EDGE = 0.1;
  localparam realtime RESET_FALL = FIRST_EDGE + 0.001;

  logic core_clk = 1'b0;
  logic rpt_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic rpt_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic dac_valid;
  logic [79:0] dac_data;
  logic rpt_ready;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;

  molalla_pru u_design (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .mod_valid  (1'b0),
    .mod_data   (80'd0),
    .dac_valid  (dac_valid),
    .dac_data   (dac_data),
    .rpt_clk    (rpt_clk),
    .rpt_rst_n  (rpt_rst_n),
    .rpt_valid  (1'b0),
    .rpt_data   (64'd0),
    .rpt_ready  (rpt_ready),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (12'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  initial begin
    #FIRST_EDGE;
    fork
      forever begin
        core_clk = 1'b1;
        #(CORE_PERIOD / 2) core_clk = 1'b0;
        #(CORE_PERIOD / 2);
      end
      forever begin
        rpt_clk = 1'b1;
        #(REPORT_PERIOD / 2) rpt_clk = 1'b0;
        #(REPORT_PERIOD / 2);
      end
      forever begin
        reg_clk = 1'b1;
        #(REGISTER_PERIOD / 2) reg_clk = 1'b0;
        #(REGISTER_PERIOD / 2);
      end
    join
  end

  logic resets_fell = 1'b0;
  realtime released = RESET_FALL + (CORE_RESET > REPORT_RESET ? CORE_RESET : REPORT_RESET);
  realtime stop_time = RESET_FALL + (CORE_RESET > REGISTER_RESET ? CORE_RESET : REGISTER_RESET) + AFTER_RELEASE;

  initial begin
    #RESET_FALL;
    core_rst_n = 1'b0;
    rpt_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    resets_fell = 1'b1;
  end

  initial begin
    #(RESET_FALL + REPORT_RESET) rpt_rst_n = 1'b1;
  end

  initial begin
    #(RESET_FALL + CORE_RESET) core_rst_n = 1'b1;
  end

  initial begin
    #(RESET_FALL + REGISTER_RESET) reg_rst_n = 1'b1;
  end

  // a registered output is cleared at the third edge of its clock after the pins fall
  int core_edges = 0;
  int rpt_edges = 0;
  int reg_edges = 0;

  always @(posedge core_clk) begin
    core_edges <= core_edges + resets_fell;
  end

  always @(posedge rpt_clk) begin
    rpt_edges <= rpt_edges + resets_fell;
  end

  always @(posedge reg_clk) begin
    reg_edges <= reg_edges + resets_fell;
  end

  localparam int SIGNALS = 6;
  string name [SIGNALS];
  int samples [SIGNALS];
  int unknown [SIGNALS];
  realtime first_checked [SIGNALS];
  realtime first_unknown [SIGNALS];
  realtime last_unknown [SIGNALS];
  string first_value [SIGNALS];

  initial begin
    name[0] = "dac_valid";
    name[1] = "rpt_ready";
    name[2] = "reg_ack";
    name[3] = "scan_out";
    name[4] = "dac_data";
    name[5] = "reg_rdata";
    for (int index = 0; index < SIGNALS; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
    end
  end

  task automatic sample(input int index, input logic [79:0] value, input int width);
    string bits;
    if (samples[index] == 0) begin
      first_checked[index] = $realtime;
    end
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = $realtime;
        bits = $sformatf("%b", value);
        first_value[index] = bits.substr(80 - width, 79);
      end
      unknown[index]++;
      last_unknown[index] = $realtime;
    end
  endtask

  always @(negedge core_clk) begin
    sample(3, scan_out, 16);
    if (core_edges >= 3) begin
      sample(0, dac_valid, 1);
      sample(4, dac_data, 80);
    end
  end

  always @(negedge rpt_clk) begin
    if (rpt_edges >= 3) begin
      sample(1, rpt_ready, 1);
    end
  end

  always @(negedge reg_clk) begin
    if (reg_edges >= 3) begin
      sample(2, reg_ack, 1);
      sample(5, reg_rdata, 32);
    end
  end

  // rpt_ready must rise after the release, so a design held in reset cannot pass
  realtime ready_seen = 0.0;

  always @(posedge rpt_ready) begin
    if (ready_seen == 0.0 && $realtime > released) begin
      ready_seen = $realtime;
    end
  end

  initial begin
    #stop_time;
    for (int index = 0; index < SIGNALS; index++) begin
      if (samples[index] == 0) begin
        $display("FAIL  %-10s never sampled", name[index]);
      end else if (unknown[index] > 0) begin
        $display("FAIL  %-10s X or Z in %0d of %0d samples from %.3f ns, first at %.3f ns (%s), last at %.3f ns",
                 name[index], unknown[index], samples[index], first_checked[index], first_unknown[index],
                 first_value[index], last_unknown[index]);
      end else begin
        $display("PASS  %-10s known in all %0d samples from %.3f ns to %.3f ns", name[index], samples[index],
                 first_checked[index], $realtime);
      end
    end
    if (ready_seen > 0.0 && ready_seen - released <= 8 * REPORT_PERIOD) begin
      $display("PASS  release    rpt_ready high at %.3f ns, %.3f ns after the later of core_rst_n and rpt_rst_n rose",
               ready_seen, ready_seen - released);
    end else begin
      $display("FAIL  release    rpt_ready not high within 8 rpt_clk cycles of the later of core_rst_n and rpt_rst_n");
    end
    $display("xprop finished at %.3f ns", $realtime);
    $finish;
  end

endmodule
