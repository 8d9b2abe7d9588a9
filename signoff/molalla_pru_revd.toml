include = "signoff/molalla_pru.limits.toml"
design = "eco/design.json"
patience = 4

# Revision D: revision B's final database with the saturation counts. The function is that of the
# patched copy of the RTL under build/eco/source (make eco_source).
[vars]
flow = "flow"
final = "base"

[files]
synth = "build/eco/flow/results/asap7/molalla_pru/base/1_2_yosys.v"
odb = "build/$flow/results/asap7/molalla_pru/revd/6_final.odb"
gds = "build/$flow/results/asap7/molalla_pru/revd/6_final.gds"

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

# The ECO starts from revision B's routed database and changes only the saturation counts' logic, so the
# netlist and logic keeps cannot hold.
[frozen]
start = "build/$flow/results/asap7/molalla_pru/revb/6_final.odb"
keep = ["ports", "clock_tree", "outline", "pins", "pin_order", "placement"]
except = ["u_saturation_counter*", "u_precoder/antenna_clipped*"]
reason = "the 26 flip-flops of the saturation counts and clip flags join existing leaf nets of the core_clk tree and the precoder gate's tree"

# at most 2% of revision B's placed cells added, resized or moved
[[goal]]
figure = "changed_cells_pct"
value = "100.0 * (cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 2.0

# The chip's bumps, one VDD and one VSS in every 50 um along the north and south ends of the M9
# straps, the two nets alternating every 25 um: VDD on its straps at x = 11.0, 65.0, 113.6 and
# 162.2 um, VSS at 35.3, 89.3, 137.9 and 186.5 um (strap ends at y = 2.151 and 123.129 um). A bump of
# about 12 um feeds the middle strap at 1, 6 and 11 um from its end and the strap of its net on
# either side at 6 um. As a single point on one strap, every bump put its whole current into one
# node, and the drop next to that node outweighed the grid's (run r1's database with M7 straps every
# 5.4 um, at full load: 3.07% against 1.72% for bumps of this layout).
[power]
# The drop is judged at full load, over the workload run's sustained window. Over the whole run,
# three quarters of which is register configuration, the standard cells draw a fifth of it.
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
sources.VDD = [
  ["M9", 11.016, 3.151], ["M9", 11.016, 8.151], ["M9", 11.016, 13.151], ["M9", 5.616, 8.151], ["M9", 16.416, 8.151],
  ["M9", 65.016, 3.151], ["M9", 65.016, 8.151], ["M9", 65.016, 13.151], ["M9", 59.616, 8.151], ["M9", 70.416, 8.151],
  ["M9", 113.616, 3.151], ["M9", 113.616, 8.151], ["M9", 113.616, 13.151], ["M9", 108.216, 8.151], ["M9", 119.016, 8.151],
  ["M9", 162.216, 3.151], ["M9", 162.216, 8.151], ["M9", 162.216, 13.151], ["M9", 156.816, 8.151], ["M9", 167.616, 8.151],
  ["M9", 11.016, 122.129], ["M9", 11.016, 117.129], ["M9", 11.016, 112.129], ["M9", 5.616, 117.129], ["M9", 16.416, 117.129],
  ["M9", 65.016, 122.129], ["M9", 65.016, 117.129], ["M9", 65.016, 112.129], ["M9", 59.616, 117.129], ["M9", 70.416, 117.129],
  ["M9", 113.616, 122.129], ["M9", 113.616, 117.129], ["M9", 113.616, 112.129], ["M9", 108.216, 117.129], ["M9", 119.016, 117.129],
  ["M9", 162.216, 122.129], ["M9", 162.216, 117.129], ["M9", 162.216, 112.129], ["M9", 156.816, 117.129], ["M9", 167.616, 117.129],
]
sources.VSS = [
  ["M9", 35.316, 3.151], ["M9", 35.316, 8.151], ["M9", 35.316, 13.151], ["M9", 29.916, 8.151], ["M9", 40.716, 8.151],
  ["M9", 89.316, 3.151], ["M9", 89.316, 8.151], ["M9", 89.316, 13.151], ["M9", 83.916, 8.151], ["M9", 94.716, 8.151],
  ["M9", 137.916, 3.151], ["M9", 137.916, 8.151], ["M9", 137.916, 13.151], ["M9", 132.516, 8.151], ["M9", 143.316, 8.151],
  ["M9", 186.516, 3.151], ["M9", 186.516, 8.151], ["M9", 186.516, 13.151], ["M9", 181.116, 8.151], ["M9", 191.916, 8.151],
  ["M9", 35.316, 122.129], ["M9", 35.316, 117.129], ["M9", 35.316, 112.129], ["M9", 29.916, 117.129], ["M9", 40.716, 117.129],
  ["M9", 89.316, 122.129], ["M9", 89.316, 117.129], ["M9", 89.316, 112.129], ["M9", 83.916, 117.129], ["M9", 94.716, 117.129],
  ["M9", 137.916, 122.129], ["M9", 137.916, 117.129], ["M9", 137.916, 112.129], ["M9", 132.516, 117.129], ["M9", 143.316, 117.129],
  ["M9", 186.516, 122.129], ["M9", 186.516, 117.129], ["M9", 186.516, 112.129], ["M9", 181.116, 117.129], ["M9", 191.916, 117.129],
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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after global placement"

# clock-domain crossings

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
