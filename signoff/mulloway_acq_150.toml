include = "signoff/mulloway_acq.limits.toml"
name = "mulloway_acq_150"
# the same design at the 150 MHz grade: clk_core's period and the bench's are 6.667 ns
design = "design_150.json"
patience = 3

[vars]
netlist = "build/flow/synth/mulloway_acq.v"
layout = "build/flow/results/ihp-sg13g2/mulloway_acq/base/6_final.def"
stream = "build/flow/results/ihp-sg13g2/mulloway_acq/base/6_final.gds"

[files]
synth = "$netlist"
def = "$layout"
gds = "$stream"

# the 150 MHz speed grade
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "6.667" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# budgets of the ports that the specification's limits leave to the implementation
[[timing.port]]
name = ["ts_div2_phase", "ho_div4_phase"]
modes = ["func"]
output_ns = [0.0, 3.333]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 3.333]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 3.333]

[[timing.port]]
name = ["scan_in", "ts_valid", "ts_data", "ho_ready", "hk_req", "hk_we", "hk_addr", "hk_wdata"]
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_out", "ts_div2_phase", "ho_div4_phase", "ho_valid", "ho_phase", "ho_freq", "ho_sig_rate", "ho_bkg_rate", "ho_index", "hk_ack", "hk_rdata"]
modes = ["shift"]
output_ns = [0.0, 20.0]

# the speed grade's goals: the period, the event rate in proportion to the clock, and the
# workload power at the same energy per event as the 130 MHz grade's 120 mW
[[goal]]
figure = "period_ns"
max = 6.667

[[goal]]
figure = "bench_events_per_us"
min = 4.6

[[goal]]
figure = "power_mw"
max = 138

# release 2.2's gated banks: the workload power at most 104 mW
[[goal]]
figure = "power_mw"
max = 104

# the extra rules run on one core for over half an hour at this size; a release over
# 10,000 cells leaves them out as well
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added in the layout; the RTL declares the ports, ties scan_out low and leaves scan_in unread"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch between the clk_hk registers and the rest of their scan chain"

# register port crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_port.port_request", "u_regs.u_file.file_acknowledge"]
reason = "four-phase request and acknowledge levels between clk_hk and clk_div4, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_port.port_address", "u_regs.u_port.port_write", "u_regs.u_port.port_write_data"]
to = ["u_regs.u_file.access_address", "u_regs.u_file.access_write", "u_regs.u_file.access_write_data"]
reason = "address and data are held stable while the request is high and are taken only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_file.file_read_data"]
to = ["u_regs.u_port.hk_rdata"]
reason = "read data are held stable while the acknowledge is high and are taken only after the synchronized acknowledge"

# resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_clocks.u_phase_reset.first_stage", "u_clocks.u_phase_reset.second_stage", "u_clocks.u_core_state_hk.first_stage"]
reason = "core reset: asserted at once, released through the clk_core synchronizer; its level reaches the clk_hk side through a two-flop synchronizer as a synchronous clear"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["hk_rst_n"]
to = ["u_clocks.u_hk_reset.first_stage", "u_clocks.u_hk_reset.second_stage", "u_clocks.u_hk_state_div4.first_stage"]
reason = "register port reset: asserted at once, released through the clk_hk synchronizer; its level reaches the clk_div4 side through a two-flop synchronizer as a synchronous clear"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_regs.u_port.*"]
to = ["scan_out"]
reason = "the last register of the chain that ends in the clk_hk registers drives its scan_out port, which carries no data in functional operation; which port register comes last follows the stitching by location"


# hand-off views, committed and written again by make views from the final layout
[[rebuilt]]
committed = "views/mulloway_acq.lef"
built = "build/views/mulloway_acq.lef"

[[rebuilt]]
committed = "views/mulloway_acq_slow.lib"
built = "build/views/mulloway_acq_slow.lib"

[[rebuilt]]
committed = "views/mulloway_acq_fast.lib"
built = "build/views/mulloway_acq_fast.lib"

[[rebuilt]]
committed = "views/mulloway_acq_spares.txt"
built = "build/views/mulloway_acq_spares.txt"
