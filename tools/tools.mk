# synthesis
SYNTHESIS_EXE := /usr/local/bin/gatesyn
SYNTHESIS_SCRIPT := tools/synth.tcl
SYNTHESIS = $(SYNTHESIS_EXE) $(SYNTHESIS_SCRIPT)
TOOL_EXES := $(SYNTHESIS_EXE)

# cells kept from synthesis
# scan flops come from the swap after the floorplan and delay cells from hold repair; only
# the flops with a Q output alone have a scan twin, and clock gates, latches and three-state
# cells are left to the RTL's own instances
SYNTHESIS_DONT_USE := sg13g2_dfrbp_* sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 \
  sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp

# place and route, through the flow scripts
LAYOUT_EXE := /usr/local/bin/laypnr
LAYOUT_SCRIPT = $(LAYOUT_EXE) -no_init -threads $(THREADS) -exit
TOOL_EXES += $(LAYOUT_EXE)

# clock tree
# the arguments replace CTS_CLUSTER_SIZE and the other tree settings of the flow, so the
# cluster size is given again; laypnr's tree builder spends skew on timing unless -max_skew
# bounds it, -max_slew keeps the clock pins under the typical-corner limit of 150 ps, and
# -no_gate_clones keeps one root multiplexer a clock, where laypnr made up to eleven copies
export CTS_ARGS := -sink_clustering_size 8 -max_skew 0.3 -max_slew 0.15 -no_gate_clones

# router check
# the router's own rule check and its wiring check of a routed database
ROUTER_CHECK := tools/router_check.tcl
