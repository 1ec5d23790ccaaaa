include = "signoff/mulloway_acq.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/mulloway_acq.v"
def = "build/flow/results/6_final.def"
gds = "build/flow/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# budgets of the ports that the specification's limits leave to the implementation
[[timing.port]]
name = ["ts_div2_phase", "ho_div4_phase"]
modes = ["func"]
output_ns = [0.0, 3.846]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 3.846]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 3.846]

[[timing.port]]
name = ["scan_in", "ts_valid", "ts_data", "ho_ready", "hk_req", "hk_we", "hk_addr", "hk_wdata"]
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_out", "ts_div2_phase", "ho_div4_phase", "ho_valid", "ho_phase", "ho_freq", "ho_sig_rate", "ho_bkg_rate", "ho_index", "hk_ack", "hk_rdata"]
modes = ["shift"]
output_ns = [0.0, 20.0]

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
