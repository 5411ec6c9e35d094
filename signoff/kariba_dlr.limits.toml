# kariba_dlr: the specification's limits for sign-off, speed grade of release
# 3.0: core_clk and the lane clocks at 100 MHz (10 ns) at ss_100C_1v60, hclk at
# 50 MHz, scan shift at 25 MHz

kind = "block"
kit  = "sky130hd"

# Planned size is about 38,000 cells. This is a ceiling at twice that estimate.
cells = 76000

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc   = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc   = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc   = "min"

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

# Power is measured in the functional mode at the typical corner, on the
# sustained workload's activity, with each macro at its allowance
[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 9.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0 }
mode     = "func"
corner   = "tt_025C_1v80"
workload = "test=workload"

[timing]
max_delay_ns = 10.0

# Clocks, functional mode: setup uncertainty is 3% of the period, hold 50 ps
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = ["lane_clk*"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = ["hclk"]
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

# Clocks, scan shift at 25 MHz
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# Lanes: center-aligned DDR, valid 2.2 ns either side of each lane_clk edge at
# the pins; with edges 5.0 ns apart the data may change from 2.2 ns to 2.8 ns
# after an edge
[[timing.port]]
name       = ["lane_data*", "lane_frame*"]
modes      = ["func"]
input_ns   = [2.2, 2.8]
both_edges = true
against    = "pin"

# AXI4-Stream output on core_clk
[[timing.port]]
name      = ["m_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# AHB-Lite slave on hclk
[[timing.port]]
name      = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*"]
modes     = ["func"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Every other port in the functional mode, and drivers and loads
[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver     = "sky130_fd_sc_hd__buf_2"
load_ff    = 20.0

# Every port in scan shift
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver     = "sky130_fd_sc_hd__buf_2"
load_ff    = 20.0

# Throughput in the sustained workload: the lower detector's resolved MCP rate,
# hit words lost between the pins and the ring, and every lane's word slots
# filled. At 100 MHz the 48-cycle gather of the plan gives 2.0 M MCP hits/s per
# detector while the lanes carry 100 M hit words/s.
[[goal]]
figure = "bench_mcp_rate_khz"
min    = 2000

[[goal]]
figure = "bench_words_lost"
max    = 0

[[goal]]
figure = "bench_lane_slots_pct"
min    = 100

# Throughput under the worst events at full lane load: every end at the
# candidate depth and every layer's matches at their maximum, offered above
# 2.0 M MCP hits/s per detector; the lower detector's resolved rate
[[goal]]
figure = "bench_mcp_rate_worst_khz"
min    = 2000

# Outline at RTL freeze: the L whose core gives the starting utilization of 45%,
# bounding box 2782.54 x 2464.32 um with the south-west notch for the TDC macro
[[goal]]
figure = "die_area_um2"
max    = 6857100

# Power: at most 126 mW on the sustained workload, the block's budget since
# release 2.0 (10% below release 1.2's 140.1 mW), kept at 100 MHz; with the
# macros' allowances of 54 mW fixed, the cells have 72 mW at most
[[goal]]
figure = "power_mw"
max    = 126.0
