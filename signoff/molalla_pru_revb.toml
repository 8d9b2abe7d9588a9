include = "signoff/molalla_pru.limits.toml"
design = "design.json"
patience = 4

# the flow's work folder and the ECO's variant in it; a bad copy is judged with -D variant=NAME
[vars]
flow = "flow"
variant = "revb"

# Revision A's final netlist is the reference for equivalence, since the ECO changes no function.
[files]
synth = "build/$flow/results/asap7/molalla_pru/closure/6_final.v"
odb = "build/$flow/results/asap7/molalla_pru/$variant/6_final.odb"
gds = "build/$flow/results/asap7/molalla_pru/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SAMPLE_BUDGET_REVISION = "B" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# revision B's sample budgets
[[timing.port]]
name = ["mod_*"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["dac_*"]
modes = ["func"]
output_ns = [0.0, 0.480]

# The ECO starts from revision A's routed database. Only the report bus moves, to the west end of
# the north edge.
[frozen]
start = "build/$flow/results/asap7/molalla_pru/closure/6_final.odb"
keep = ["ports", "clock_tree", "logic", "outline", "pins", "pin_order"]
except = ["rpt_*"]
reason = "the report bus (rpt_clk, rpt_rst_n, rpt_valid, rpt_data, rpt_ready) moves from the west edge to the west end of the north edge in revision B, because the return-path demodulator moves"

# at most 2% of revision A's placed cells added, resized or moved
[[goal]]
figure = "changed_cells_pct"
value = "100.0 * (cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 2.0

# the chip's bumps, as in revision A
[power]
# The drop is judged at full load, over the workload run's sustained window. Over the whole run,
# three quarters of which is register configuration, the standard cells draw a fifth of it.
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
sources.VDD = [
  ["M9", 21.816, 2.9], ["M9", 21.816, 8.9], ["M9", 21.816, 14.9], ["M9", 27.216, 2.9],
  ["M9", 27.216, 8.9], ["M9", 27.216, 14.9], ["M9", 32.616, 2.9], ["M9", 32.616, 8.9],
  ["M9", 32.616, 14.9], ["M9", 70.416, 2.9], ["M9", 70.416, 8.9], ["M9", 70.416, 14.9],
  ["M9", 75.816, 2.9], ["M9", 75.816, 8.9], ["M9", 75.816, 14.9], ["M9", 81.216, 2.9],
  ["M9", 81.216, 8.9], ["M9", 81.216, 14.9], ["M9", 119.016, 2.9], ["M9", 119.016, 8.9],
  ["M9", 119.016, 14.9], ["M9", 124.416, 2.9], ["M9", 124.416, 8.9], ["M9", 124.416, 14.9],
  ["M9", 129.816, 2.9], ["M9", 129.816, 8.9], ["M9", 129.816, 14.9], ["M9", 167.616, 2.9],
  ["M9", 167.616, 8.9], ["M9", 167.616, 14.9], ["M9", 173.016, 2.9], ["M9", 173.016, 8.9],
  ["M9", 173.016, 14.9], ["M9", 178.416, 2.9], ["M9", 178.416, 8.9], ["M9", 178.416, 14.9],
  ["M9", 21.816, 122.4], ["M9", 21.816, 116.4], ["M9", 21.816, 110.4], ["M9", 27.216, 122.4],
  ["M9", 27.216, 116.4], ["M9", 27.216, 110.4], ["M9", 32.616, 122.4], ["M9", 32.616, 116.4],
  ["M9", 32.616, 110.4], ["M9", 70.416, 122.4], ["M9", 70.416, 116.4], ["M9", 70.416, 110.4],
  ["M9", 75.816, 122.4], ["M9", 75.816, 116.4], ["M9", 75.816, 110.4], ["M9", 81.216, 122.4],
  ["M9", 81.216, 116.4], ["M9", 81.216, 110.4], ["M9", 119.016, 122.4], ["M9", 119.016, 116.4],
  ["M9", 119.016, 110.4], ["M9", 124.416, 122.4], ["M9", 124.416, 116.4], ["M9", 124.416, 110.4],
  ["M9", 129.816, 122.4], ["M9", 129.816, 116.4], ["M9", 129.816, 110.4], ["M9", 167.616, 122.4],
  ["M9", 167.616, 116.4], ["M9", 167.616, 110.4], ["M9", 173.016, 122.4], ["M9", 173.016, 116.4],
  ["M9", 173.016, 110.4], ["M9", 178.416, 122.4], ["M9", 178.416, 116.4], ["M9", 178.416, 110.4],
]
sources.VSS = [
  ["M9", 19.116, 2.9], ["M9", 19.116, 8.9], ["M9", 19.116, 14.9], ["M9", 24.516, 2.9],
  ["M9", 24.516, 8.9], ["M9", 24.516, 14.9], ["M9", 29.916, 2.9], ["M9", 29.916, 8.9],
  ["M9", 29.916, 14.9], ["M9", 67.716, 2.9], ["M9", 67.716, 8.9], ["M9", 67.716, 14.9],
  ["M9", 73.116, 2.9], ["M9", 73.116, 8.9], ["M9", 73.116, 14.9], ["M9", 78.516, 2.9],
  ["M9", 78.516, 8.9], ["M9", 78.516, 14.9], ["M9", 121.716, 2.9], ["M9", 121.716, 8.9],
  ["M9", 121.716, 14.9], ["M9", 127.116, 2.9], ["M9", 127.116, 8.9], ["M9", 127.116, 14.9],
  ["M9", 132.516, 2.9], ["M9", 132.516, 8.9], ["M9", 132.516, 14.9], ["M9", 170.316, 2.9],
  ["M9", 170.316, 8.9], ["M9", 170.316, 14.9], ["M9", 175.716, 2.9], ["M9", 175.716, 8.9],
  ["M9", 175.716, 14.9], ["M9", 181.116, 2.9], ["M9", 181.116, 8.9], ["M9", 181.116, 14.9],
  ["M9", 19.116, 122.4], ["M9", 19.116, 116.4], ["M9", 19.116, 110.4], ["M9", 24.516, 122.4],
  ["M9", 24.516, 116.4], ["M9", 24.516, 110.4], ["M9", 29.916, 122.4], ["M9", 29.916, 116.4],
  ["M9", 29.916, 110.4], ["M9", 67.716, 122.4], ["M9", 67.716, 116.4], ["M9", 67.716, 110.4],
  ["M9", 73.116, 122.4], ["M9", 73.116, 116.4], ["M9", 73.116, 110.4], ["M9", 78.516, 122.4],
  ["M9", 78.516, 116.4], ["M9", 78.516, 110.4], ["M9", 121.716, 122.4], ["M9", 121.716, 116.4],
  ["M9", 121.716, 110.4], ["M9", 127.116, 122.4], ["M9", 127.116, 116.4], ["M9", 127.116, 110.4],
  ["M9", 132.516, 122.4], ["M9", 132.516, 116.4], ["M9", 132.516, 110.4], ["M9", 170.316, 122.4],
  ["M9", 170.316, 116.4], ["M9", 170.316, 110.4], ["M9", 175.716, 122.4], ["M9", 175.716, 116.4],
  ["M9", 175.716, 110.4], ["M9", 181.116, 122.4], ["M9", 181.116, 116.4], ["M9", 181.116, 110.4],
]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

# The reference netlist already holds the scan chains, so equivalence compares them too.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after global placement; revision A's final netlist holds them"

# clock-domain crossings, as in revision A

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_level", "u_register_port.done_level"]
reason = "four-phase request and done levels of the register port, each through two flip-flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_report_receiver.write_gray", "u_report_receiver.read_gray", "u_report_receiver.write_pointer[2]"]
reason = "Gray pointers of the report FIFO; synthesis merges the top Gray bit with the equal top bit of the binary write pointer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rpt_rst_n", "reg_rst_n"]
reason = "reset pins, synchronized for assertion and release in every domain that uses them"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.hold_address", "u_register_port.hold_data", "u_register_port.hold_write"]
reason = "held from the request level's rise until done returns, and taken in core_clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.core_read_data"]
reason = "held from the done level's rise until the request falls, and taken in reg_clk only after the synchronized done"

[[crossing]]
scheme = "qualified"
from = ["u_report_receiver.fifo_word"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"
