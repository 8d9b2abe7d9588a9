module scan_shift_tb;

  localparam int CHAINS = 16;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic dac_valid;
  logic [79:0] dac_data;
  logic rpt_ready;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // Test mode routes the reset pins straight to the synchronous resets, so they are held inactive
  // while every clock runs at the shift rate.
  molalla_pru u_design (
    .core_clk   (clock),
    .core_rst_n (1'b1),
    .mod_valid  (1'b0),
    .mod_data   (80'd0),
    .dac_valid  (dac_valid),
    .dac_data   (dac_data),
    .rpt_clk    (clock),
    .rpt_rst_n  (1'b1),
    .rpt_valid  (1'b0),
    .rpt_data   (64'd0),
    .rpt_ready  (rpt_ready),
    .reg_clk    (clock),
    .reg_rst_n  (1'b1),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (12'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #5 clock = ~clock;

  int length [CHAINS];
  bit inverting [CHAINS];
  logic [31:0] state [CHAINS];
  logic [CHAINS-1:0] sent [$];
  int checked [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];

  // xorshift32, one sequence per chain
  function automatic logic [31:0] next_state(input logic [31:0] value);
    logic [31:0] result;
    result = value ^ (value << 13);
    result = result ^ (result >> 17);
    result = result ^ (result << 5);
    return result;
  endfunction

  initial begin
    string path;
    int file;
    int index;
    int stages;
    int inversions;
    int longest;
    int cycles;
    logic [CHAINS-1:0] bits;
    logic [CHAINS-1:0] word;
    logic expected;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no chain table given (+chains=)");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      checked[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
      state[chain] = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
    end
    while ($fscanf(file, "%d %d %d", index, stages, inversions) == 3) begin
      length[index] = stages;
      inverting[index] = inversions[0];
      longest = stages > longest ? stages : longest;
    end
    $fclose(file);

    // every chain is filled once and then unloaded through one more full load
    cycles = 2 * longest + 8;
    @(negedge clock);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] > 0 && cycle >= length[chain]) begin
          word = sent[cycle - length[chain]];
          expected = word[chain] ^ inverting[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = cycle;
            end
          end
        end
        state[chain] = next_state(state[chain]);
        bits[chain] = state[chain][0];
      end
      scan_in = bits;
      sent.push_back(bits);
      @(negedge clock);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d checked %0d wrong %0d first %0d", chain, checked[chain], wrong[chain],
               first_wrong[chain]);
    end
    $display("shifted %0d cycles", cycles);
    $finish;
  end

endmodule
