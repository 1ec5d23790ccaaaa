# Mulloway-ACQ, whole block: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 200000                 # ceiling: twice the planned 100,000 placed instances

[limits]
ir_drop_pct = 3                # static drop on VDD and VSS

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # TopMetal2 belongs to the chip

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# clocks: setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = ["clk_div2"]
modes = ["func"]
period_ns = 15.385
uncertainty_ns = [0.05, 0.4615]

[[timing.clock]]
name = ["clk_div4"]
modes = ["func"]
period_ns = 30.769
uncertainty_ns = [0.05, 0.923]

[[timing.clock]]
name = ["clk_hk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# port budgets, from the mean clock arrival at the block's registers
[[timing.port]]
name = ["ts_valid", "ts_data"]
modes = ["func"]
input_ns = [0.0, 6.9]

[[timing.port]]
name = ["ho_ready"]
modes = ["func"]
input_ns = [0.0, 15.4]

[[timing.port]]
name = ["ho_valid", "ho_phase", "ho_freq", "ho_sig_rate", "ho_bkg_rate", "ho_index"]
modes = ["func"]
output_ns = [0.0, 15.4]

[[timing.port]]
name = ["hk_req", "hk_we", "hk_addr", "hk_wdata"]
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["hk_ack", "hk_rdata"]
modes = ["func"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["clk_core", "clk_hk", "scan_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# sustained event rate of the workload run
[[goal]]
figure = "bench_events_per_us"
min = 4.0

# outline fixed at RTL freeze: the frozen design's placed area at 62% utilization, 1.5:1
# (core 2712.96 x 1810.62 um, die 2733.12 x 1833.30 um)
[[goal]]
figure = "die_area_um2"
max = 5011000
