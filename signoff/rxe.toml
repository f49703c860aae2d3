include = "signoff/rxe.limits.toml"
name = "rxe-$variant"
design = "design.json"
patience = 3

[vars]
variant = "a0"

[files]
synth = "build/rxe/synth.v"
def = "build/rxe/final.def"
gds = "build/rxe/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxe.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxe_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after the floorplan"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-stage synchronizer"

[[timing.port]]
name = "core_clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "pclk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "core_rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "presetn"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_mode"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
load_ff = 4.0

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.296]
output_ns = [0.0, 0.296]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "m_axi_wr*"
modes = ["shift"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "m_axi_rd_*"
modes = ["shift"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "db_*"
modes = ["shift"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.acknowledge", "u_apb.core_ready"]
reason = "the four-phase register request and acknowledge and the core-ready flag, each through a two-stage rxe_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_addr", "u_apb.request_wdata", "u_apb.request_strb", "u_apb.request_write"]
reason = "loaded only while request and synchronized acknowledge are low and held until the acknowledge falls; the core takes them after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_rdata", "u_apb.held_error"]
reason = "held by the core from before its acknowledge rises until the request falls; the APB side takes them after its synchronized acknowledge rises"

[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "the lockup latch that hands chain 0 from the pclk flops to the core_clk flops"

[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
# the parent's bumps, 50 um apart on each rail in both directions, each on the nearest M9 strap of its net
sources.VDD = [
  ["M9", 28.88, 25.0],
  ["M9", 28.88, 75.0],
  ["M9", 28.88, 125.0],
  ["M9", 28.88, 175.0],
  ["M9", 28.88, 225.0],
  ["M9", 28.88, 275.0],
  ["M9", 28.88, 325.0],
  ["M9", 72.08, 25.0],
  ["M9", 72.08, 75.0],
  ["M9", 72.08, 125.0],
  ["M9", 72.08, 175.0],
  ["M9", 72.08, 225.0],
  ["M9", 72.08, 275.0],
  ["M9", 72.08, 325.0],
  ["M9", 115.28, 25.0],
  ["M9", 115.28, 75.0],
  ["M9", 115.28, 125.0],
  ["M9", 115.28, 175.0],
  ["M9", 115.28, 225.0],
  ["M9", 115.28, 275.0],
  ["M9", 115.28, 325.0],
  ["M9", 180.08, 25.0],
  ["M9", 180.08, 75.0],
  ["M9", 180.08, 125.0],
  ["M9", 180.08, 175.0],
  ["M9", 180.08, 225.0],
  ["M9", 180.08, 275.0],
  ["M9", 180.08, 325.0]
]
sources.VSS = [
  ["M9", 25.68, 50.0],
  ["M9", 25.68, 100.0],
  ["M9", 25.68, 150.0],
  ["M9", 25.68, 200.0],
  ["M9", 25.68, 250.0],
  ["M9", 25.68, 300.0],
  ["M9", 68.88, 50.0],
  ["M9", 68.88, 100.0],
  ["M9", 68.88, 150.0],
  ["M9", 68.88, 200.0],
  ["M9", 68.88, 250.0],
  ["M9", 68.88, 300.0],
  ["M9", 133.68, 50.0],
  ["M9", 133.68, 100.0],
  ["M9", 133.68, 150.0],
  ["M9", 133.68, 200.0],
  ["M9", 133.68, 250.0],
  ["M9", 133.68, 300.0],
  ["M9", 176.88, 50.0],
  ["M9", 176.88, 100.0],
  ["M9", 176.88, 150.0],
  ["M9", 176.88, 200.0],
  ["M9", 176.88, 250.0],
  ["M9", 176.88, 300.0]
]
