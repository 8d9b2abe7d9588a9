include = "signoff/molalla_pru.limits.toml"
design = "design.json"
patience = 4

# the flow's work folder; another run's is judged with -D flow=NAME
[vars]
flow = "flow"

[files]
synth = "build/$flow/results/asap7/molalla_pru/base/1_2_yosys.v"
odb = "build/$flow/results/asap7/molalla_pru/closure/6_final.odb"
gds = "build/$flow/results/asap7/molalla_pru/closure/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SAMPLE_BUDGET_REVISION = "A" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The chip's bumps: one VDD and one VSS for every 50 um along the north and south ends of the M9 straps,
# centred on the strap of each net nearest to x = 25, 75, 125 and 175 um from the west core edge (core
# edge at x = 0.216 um, strap ends at y = 2.151 and 123.129 um). A bump of about 12 um feeds the three
# straps of its net under it, each at 0, 6 and 12 um from the strap's end. As a single point on one
# strap, every bump put its whole current into one node, and the drop next to that node outweighed the
# grid's (run r1's database with M7 straps every 5.4 um, at full load: 3.07% against 1.45%).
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
