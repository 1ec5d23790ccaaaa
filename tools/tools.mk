# synthesis
SYNTHESIS_EXE := /usr/local/bin/gatesyn
SYNTHESIS_SCRIPT := tools/synth.tcl
SYNTHESIS = $(SYNTHESIS_EXE) $(SYNTHESIS_SCRIPT)

# cells kept from synthesis
# scan flops come from the swap after the floorplan and delay cells from hold repair; only
# the flops with a Q output alone have a scan twin, and clock gates, latches and three-state
# cells are left to the RTL's own instances
SYNTHESIS_DONT_USE := sg13g2_dfrbp_* sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 \
  sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp

# place and route, through the flow scripts
LAYOUT_EXE := /usr/local/bin/laypnr
LAYOUT_SCRIPT = $(LAYOUT_EXE) -no_init -threads $(THREADS) -exit
