diff -ruN a/rtl/molalla_pru.sv b/rtl/molalla_pru.sv
--- a/rtl/molalla_pru.sv
+++ b/rtl/molalla_pru.sv
@@ -259,6 +259,8 @@
 
   // register port
   logic [4:0] status;
+  logic [1:0][11:0] saturation_count;
+  logic [1:0] saturation_clear;
 
   assign status = {precoder_enable, stream_enable[1], stream_enable[0], report_available, engine_busy};
 
@@ -291,7 +293,9 @@
     .delay_value            (delay_value),
     .phase_value            (phase_value),
     .frequency_value        (frequency_value),
-    .timing_frequency_value (timing_frequency_value)
+    .timing_frequency_value (timing_frequency_value),
+    .saturation_count       (saturation_count),
+    .saturation_clear       (saturation_clear)
   );
 
   // sample path of stream 0
@@ -369,6 +373,7 @@
 
   // precoder
   logic [79:0] antenna_data;
+  logic [1:0] antenna_clipped;
   logic antenna_valid;
 
   precoder u_precoder (
@@ -386,8 +391,9 @@
     .entry10       (entry10),
     .entry11       (entry11),
     .matrix_load   (matrix_load),
-    .antenna_data  (antenna_data),
-    .antenna_valid (antenna_valid),
+    .antenna_data    (antenna_data),
+    .antenna_clipped (antenna_clipped),
+    .antenna_valid   (antenna_valid),
     .active        (precoder_active)
   );
 
@@ -401,6 +407,28 @@
     dac_data <= output_valid ? antenna_data : '0;
   end
 
+  // saturation counts, on the free clock so that a read clears them while the precoder gate is closed
+  logic [1:0] saturation_rise;
+
+  assign saturation_rise[0] = output_valid && antenna_clipped[0];
+  assign saturation_rise[1] = output_valid && antenna_clipped[1];
+
+  saturation_counter u_saturation_counter0 (
+    .clk   (core_clk),
+    .rst_n (core_reset_n),
+    .rise  (saturation_rise[0]),
+    .clear (saturation_clear[0]),
+    .count (saturation_count[0])
+  );
+
+  saturation_counter u_saturation_counter1 (
+    .clk   (core_clk),
+    .rst_n (core_reset_n),
+    .rise  (saturation_rise[1]),
+    .clear (saturation_clear[1]),
+    .count (saturation_count[1])
+  );
+
   // scan
   scan_port u_scan_port (
     .test_mode (test_mode),
diff -ruN a/rtl/precoder.sv b/rtl/precoder.sv
--- a/rtl/precoder.sv
+++ b/rtl/precoder.sv
@@ -14,6 +14,7 @@
   input  logic [31:0] entry11,
   input  logic matrix_load,
   output logic [79:0] antenna_data,
+  output logic [1:0] antenna_clipped,
   output logic antenna_valid,
   output logic active
 );
@@ -229,7 +230,12 @@
     end
   endfunction
 
+  function automatic logic clipped(input logic [SHIFTED-1:0] value);
+    return value[SHIFTED-1:9] != '0 && value[SHIFTED-1:9] != '1;
+  endfunction
+
   logic [79:0] antenna_next;
+  logic [7:0] component_clipped;
 
   for (genvar component = 0; component < 8; component++) begin : rounding
     /* verilator lint_off UNUSEDSIGNAL */
@@ -245,10 +251,12 @@
     );
 
     assign antenna_next[10*component +: 10] = saturate(total[WIDTH-1:17]);
+    assign component_clipped[component] = clipped(total[WIDTH-1:17]);
   end
 
   always_ff @(posedge clk) begin
     antenna_data <= antenna_next;
+    antenna_clipped <= {|component_clipped[7:4], |component_clipped[3:0]};
   end
 
   // valid
diff -ruN a/rtl/register_port.sv b/rtl/register_port.sv
--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -30,10 +30,12 @@
   input  logic [1:0][15:0] delay_value,
   input  logic [3:0][15:0] phase_value,
   input  logic [3:0][23:0] frequency_value,
-  input  logic [1:0][23:0] timing_frequency_value
+  input  logic [1:0][23:0] timing_frequency_value,
+  input  logic [1:0][11:0] saturation_count,
+  output logic [1:0]       saturation_clear
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h4d50_0000 | 32'(TAPS);
+  localparam logic [31:0] IDENTIFIER = 32'h4d50_0100 | 32'(TAPS);
 
   // reg side
   typedef enum logic [1:0] {
@@ -175,6 +177,8 @@
       12'h003: register_value = {16'd0, gains};
       12'h004: register_value = {27'd0, status};
       12'h005: register_value = report_count;
+      12'h006: register_value = {20'd0, saturation_count[0]};
+      12'h007: register_value = {20'd0, saturation_count[1]};
       12'h008: register_value = {16'd0, delay_value[0]};
       12'h009: register_value = {16'd0, delay_value[1]};
       12'h00c: register_value = {16'd0, phase_value[0]};
@@ -195,6 +199,10 @@
     endcase
   end
 
+  // read-to-clear, at the edge that takes the count into the read data
+  assign saturation_clear[0] = core_state == CORE_DECODE && !access_write && access_address == 12'h006;
+  assign saturation_clear[1] = core_state == CORE_DECODE && !access_write && access_address == 12'h007;
+
   assign command_valid = core_state == CORE_COMMAND;
   assign command_write = access_write;
   assign command_address = access_address;
diff -ruN a/rtl/saturation_counter.sv b/rtl/saturation_counter.sv
--- a/rtl/saturation_counter.sv
+++ b/rtl/saturation_counter.sv
@@ -0,0 +1,22 @@
+module saturation_counter #(
+  parameter int WIDTH = 12
+) (
+  input  logic             clk,
+  input  logic             rst_n,
+  input  logic             rise,
+  input  logic             clear,
+  output logic [WIDTH-1:0] count
+);
+
+  // a rise at the clearing edge is kept as a count of one
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      count <= '0;
+    end else if (clear) begin
+      count <= WIDTH'(rise);
+    end else if (rise && count != '1) begin
+      count <= count + 1'b1;
+    end
+  end
+
+endmodule
