# SEVEN-LAYER STACK
# The technology LEF is written at build time from the kit's, without the layers above M7 and their vias.
[platform]
lef = ["build/kit/asap7_tech_7m.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef"]

# MODES
# Each grade's configuration names its modes: the 1.45 GHz releases include
# signoff/dpd_engine_product.toml, the 1.6 GHz grade names its own.

# PORT ELECTRICAL AND SHIFT-MODE BUDGETS
# Drivers and loads stand for the neighbouring ISP blocks, which abut the block.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# In functional mode the scan ports carry the pixel inputs' budget.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.28]
output_ns = [0.0, 0.28]

# Scan shift runs at 100 MHz; the tester's budget on every port is 3 ns outside.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# MEMORIES
# The slow and fast views are scaled from the typical one at build time (make libs).
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]
lib = { slow = "build/kit/lib_slow/fakeram_256x128.lib", typical = "build/kit/lib/fakeram_256x128.lib", fast = "build/kit/lib_fast/fakeram_256x128.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]
lib = { slow = "build/kit/lib_slow/fakeram_256x64.lib", typical = "build/kit/lib/fakeram_256x64.lib", fast = "build/kit/lib_fast/fakeram_256x64.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]
lib = { slow = "build/kit/lib_slow/fakeram7_256x32.lib", typical = "build/kit/lib/fakeram7_256x32.lib", fast = "build/kit/lib_fast/fakeram7_256x32.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout flow"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset port, asserted asynchronously and released through the reset synchronisers"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "APB reset port, asserted asynchronously and released through the APB reset synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req"]
to = ["u_regs.u_req_sync.stage1"]
gated_by = ["u_core_reset.core_rst"]
reason = "request level of the four-phase APB handshake; the synchroniser clears with the core reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack", "u_regs.core_active"]
gated_by = ["u_apb_reset_sync.stage2"]
reason = "acknowledge level of the handshake and the core reset state, into pclk; the synchronisers clear with the APB reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.req_write", "u_apb_bridge.req_addr", "u_apb_bridge.req_wdata"]
reason = "held in pclk registers from before the request rises until the acknowledge is seen; taken in clk only after the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata", "u_regs.ack_err"]
reason = "held in clk registers from before the acknowledge rises until the request falls; taken in pclk only after the synchronised acknowledge"

# NETLIST STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register field reaches above bit 12, and unlisted bits are ignored on write"

# PROJECT FAULTS
# Each grade's configuration names its faults, since the 1.6 GHz grade reads
# its sources from a build folder that the faults' sources must reach.

# POWER FEED
# Each configuration includes the feed points of its own layout's M7 straps
# from signoff/feed/ (make feed-points).
