include = ["signoff/rxe.limits.toml", "signoff/rxe.bumps.toml", "signoff/rxe.$variant.toml"]
name = "rxe-$variant"
design = "$sources/design.json"
patience = 5

# a0 is the frozen base, e1 adds the continuation stall, b0 adds the completion priority as well
[vars]
variant = "a0"
layout = "build/rxe"
sources = "."
base = "build/rxe"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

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

# packets of three output beats with no write stall run at the full packet rate (specification, Rates and sizing)
[[goal]]
figure = "bench_cycles_per_packet_three_beats"
max = 2.0

[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

[[allow]]
what = "constant_output"
names = [
  "m_axi_rd_araddr[0]", "m_axi_rd_araddr[1]", "m_axi_rd_araddr[2]", "m_axi_rd_araddr[3]",
  "m_axi_rd_araddr[4]", "m_axi_rd_araddr[5]", "m_axi_rd_arburst[0]", "m_axi_rd_arburst[1]",
  "m_axi_rd_arid[0]", "m_axi_rd_arid[1]", "m_axi_rd_arid[2]", "m_axi_rd_arlen[0]",
  "m_axi_rd_arlen[1]", "m_axi_rd_arlen[2]", "m_axi_rd_arlen[3]", "m_axi_rd_arlen[4]",
  "m_axi_rd_arlen[5]", "m_axi_rd_arlen[6]", "m_axi_rd_arlen[7]", "m_axi_rd_arsize[0]",
  "m_axi_rd_arsize[1]", "m_axi_rd_arsize[2]", "m_axi_wr0_awburst[0]", "m_axi_wr0_awburst[1]",
  "m_axi_wr0_awlen[3]", "m_axi_wr0_awlen[4]", "m_axi_wr0_awlen[5]", "m_axi_wr0_awlen[6]",
  "m_axi_wr0_awlen[7]", "m_axi_wr0_awsize[0]", "m_axi_wr0_awsize[1]", "m_axi_wr0_awsize[2]",
  "m_axi_wr1_awburst[0]", "m_axi_wr1_awburst[1]", "m_axi_wr1_awlen[3]", "m_axi_wr1_awlen[4]",
  "m_axi_wr1_awlen[5]", "m_axi_wr1_awlen[6]", "m_axi_wr1_awlen[7]", "m_axi_wr1_awsize[0]",
  "m_axi_wr1_awsize[1]", "m_axi_wr1_awsize[2]"
]
reason = "AXI fields that the block never varies: one-beat aligned reads with ARID 0, and 64-byte INCR bursts of at most eight beats"

[[allow]]
what = "unread_input"
names = [
  "m_axi_rd_rlast", "apb_paddr[0]", "apb_paddr[1]", "m_axi_rd_rdata[0]", "m_axi_rd_rdata[1]",
  "m_axi_rd_rdata[2]", "m_axi_rd_rdata[3]", "m_axi_rd_rdata[4]", "m_axi_rd_rdata[5]",
  "m_axi_rd_rdata[6]", "m_axi_rd_rdata[7]", "m_axi_rd_rdata[8]", "m_axi_rd_rdata[64]",
  "m_axi_rd_rdata[65]", "m_axi_rd_rdata[66]", "m_axi_rd_rdata[67]", "m_axi_rd_rdata[68]",
  "m_axi_rd_rdata[69]", "m_axi_rd_rdata[70]", "m_axi_rd_rdata[71]", "m_axi_rd_rdata[72]",
  "m_axi_rd_rdata[128]", "m_axi_rd_rdata[129]", "m_axi_rd_rdata[130]", "m_axi_rd_rdata[131]",
  "m_axi_rd_rdata[132]", "m_axi_rd_rdata[133]", "m_axi_rd_rdata[134]", "m_axi_rd_rdata[135]",
  "m_axi_rd_rdata[136]", "m_axi_rd_rdata[192]", "m_axi_rd_rdata[193]", "m_axi_rd_rdata[194]",
  "m_axi_rd_rdata[195]", "m_axi_rd_rdata[196]", "m_axi_rd_rdata[197]", "m_axi_rd_rdata[198]",
  "m_axi_rd_rdata[199]", "m_axi_rd_rdata[200]", "m_axi_rd_rdata[256]", "m_axi_rd_rdata[257]",
  "m_axi_rd_rdata[258]", "m_axi_rd_rdata[259]", "m_axi_rd_rdata[260]", "m_axi_rd_rdata[261]",
  "m_axi_rd_rdata[262]", "m_axi_rd_rdata[263]", "m_axi_rd_rdata[264]", "m_axi_rd_rdata[320]",
  "m_axi_rd_rdata[321]", "m_axi_rd_rdata[322]", "m_axi_rd_rdata[323]", "m_axi_rd_rdata[324]",
  "m_axi_rd_rdata[325]", "m_axi_rd_rdata[326]", "m_axi_rd_rdata[327]", "m_axi_rd_rdata[328]",
  "m_axi_rd_rdata[384]", "m_axi_rd_rdata[385]", "m_axi_rd_rdata[386]", "m_axi_rd_rdata[387]",
  "m_axi_rd_rdata[388]", "m_axi_rd_rdata[389]", "m_axi_rd_rdata[390]", "m_axi_rd_rdata[391]",
  "m_axi_rd_rdata[392]", "m_axi_rd_rdata[448]", "m_axi_rd_rdata[449]", "m_axi_rd_rdata[450]",
  "m_axi_rd_rdata[451]", "m_axi_rd_rdata[452]", "m_axi_rd_rdata[453]", "m_axi_rd_rdata[454]",
  "m_axi_rd_rdata[455]", "m_axi_rd_rdata[456]", "m_axi_rd_rid[0]", "m_axi_rd_rid[1]",
  "m_axi_rd_rid[2]", "m_axi_rd_rresp[0]", "m_axi_wr0_bresp[0]", "m_axi_wr1_bresp[0]"
]
reason = "bits with no use in the specification: the low nine bits of each fill entry (frames are aligned to at least 512 bytes), RID and RLAST of one-beat reads with one ID, the low response bit (OKAY and EXOKAY are both success) and the APB byte offset"
