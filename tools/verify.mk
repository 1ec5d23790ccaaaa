# the rules below read the Makefile's own variables, so the include stands after them
ifndef RESULTS
$(error tools/verify.mk must be included after RESULTS and the other flow variables are set)
endif

EQUIVALENCE_EXE := /usr/local/bin/eqcheck
SIMULATOR_EXE := /usr/local/bin/poppy
TOOL_EXES += $(EQUIVALENCE_EXE) $(SIMULATOR_EXE)
SIMULATE = $(SIMULATOR_EXE) sim --threads $(THREADS) --build-threads $(THREADS) --seed 1 -nospecify

# inputs
# the last database of the flow, placed now and routed later, and the chain record beside it
VERIFY_DATABASE ?= $(RESULTS)/3_place.odb
SCAN_RECORD ?= $(dir $(VERIFY_DATABASE))scan_chains.txt
SCAN_CHAINS := 16
CHECKS := $(dir $(BUILD))checks
CHECK_NETLIST := $(CHECKS)/netlist/$(DESIGN).v
EQUIVALENCE_BUDGET_S := 1800

STDCELL_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
VERIFY_LIBERTY = $(STDCELL_LIBERTY) $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
KIT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS = $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: equiv xcheck scan-sim reset-seeds gate-activity verify-faults equiv-fault xcheck-fault xcheck-release-fault scan-sim-fault \
  gate-activity-fault release-compare release-compare-fault start-events scan-midrun start-events-fault scan-midrun-fault \
  reset-clear reset-clear-fault

# the flow writes the chain record beside the database
$(SCAN_RECORD): $(VERIFY_DATABASE) ;

# netlist of the database
# the equivalence copy lacks the scan outputs, which the RTL's functional view does not drive
# a content stamp, so that a database named anew is written out even when it is older
$(CHECKS)/stamps/netlist: FORCE $(VERIFY_DATABASE) $(SCAN_RECORD) scripts/write_netlist.tcl
	$(call stamp,$(abspath $(VERIFY_DATABASE)))

$(CHECK_NETLIST) $(CHECKS)/equiv/in/netlist.v &: $(CHECKS)/stamps/netlist
	@mkdir -p $(CHECKS)/netlist $(CHECKS)/equiv/in
	DATABASE=$(abspath $(VERIFY_DATABASE)) NETLIST=$(abspath $(CHECK_NETLIST)) REMOVE_PORTS='scan_out*' \
	TRIMMED_NETLIST=$(abspath $(CHECKS)/equiv/in/netlist.v) \
	$(LAYOUT_SCRIPT) scripts/write_netlist.tcl > $(CHECKS)/netlist/write.log 2>&1 \
	  || { tail -20 $(CHECKS)/netlist/write.log; exit 1; }

# equivalence
$(CHECKS)/equiv/in/reference.v: $(RTL_FILES) tools/verify.mk
	@mkdir -p $(@D)
	$(SYNTHESIS_EXE) ref --top $(DESIGN) -G LANES=$(LANES) $(foreach lib,$(VERIFY_LIBERTY),--lib $(lib)) \
	  --remove-port scan_out --findings $(CHECKS)/equiv/reference.findings -o $@ $(RTL_FILES) \
	  > $(CHECKS)/equiv/reference.log 2>&1 || { tail -20 $(CHECKS)/equiv/reference.log; exit 1; }

# the checker refuses a path through a link and inputs in its own folder, so it runs in the
# real folder with its inputs in in/
empty :=
space := $(empty) $(empty)
comma := ,
EQUIVALENCE_LIBERTY = $(subst $(space),$(comma)$(space),$(foreach lib,$(VERIFY_LIBERTY),'$(lib)'))

define equivalence
sed -e "s|@TOP@|$(DESIGN)|" -e "s|@BUDGET@|$(EQUIVALENCE_BUDGET_S)|" -e "s|@THREADS@|$(THREADS)|" \
  -e "s|@LIBERTY@|$(EQUIVALENCE_LIBERTY)|" tools/equiv.yaml > $(1)/job.yaml \
&& cd $$(realpath $(1)) && rm -f report.json eqcheck.log && start=$$(date +%s) \
&& { $(EQUIVALENCE_EXE) --config job.yaml > run.log 2>&1; status=$$?; } \
&& { grep -h "Verdict" run.log | sed 's/.*\[eqcheck\] //'; \
  echo "equivalence with the RTL: exit $$status after $$(( $$(date +%s) - start )) s"; \
  exit $$status; }
endef

equiv: $(CHECKS)/equiv/in/reference.v $(CHECKS)/equiv/in/netlist.v tools/equiv.yaml
	$(call equivalence,$(CHECKS)/equiv)

# four-state reset check
# every run starts from unknown registers, on the RTL and on the netlist with the kit's cell
# models, once for each order in which the two resets fall
XCHECK_ORDERS := 0 1 2 3 4
XCHECK_BENCH := tb/tb_reset_states.sv

define reset_states
mkdir -p $(CHECKS)/xcheck && printf '%s\n' $(1) $(SRAM_MODELS) $(KIT_MODELS)/sg13g2_udp.v \
  "-v $(KIT_MODELS)/sg13g2_stdcell.v" $(XCHECK_BENCH) > $(CHECKS)/xcheck/$(2).f \
&& failed=0 && for order in $(XCHECK_ORDERS); do \
  log=$(CHECKS)/xcheck/$(2)_$$order.log; start=$$(date +%s); \
  $(SIMULATE) -f $(CHECKS)/xcheck/$(2).f --top tb_reset_states +order=$$order > $$log 2>&1; status=$$?; \
  echo "$(2), reset order $$order: exit $$status after $$(( $$(date +%s) - start )) s, $$(grep -h '^unknown samples' $$log)"; \
  grep -h -m 5 "ERROR" $$log; \
  grep -q "^samples of the" $$log || status=1; \
  [ $$status -eq 0 ] || failed=1; \
done; exit $$failed
endef

xcheck: $(CHECK_NETLIST) $(XCHECK_BENCH) $(RTL_FILES)
	$(call reset_states,$(RTL_FILES),rtl)
	$(call reset_states,$(CHECK_NETLIST),netlist)

# scan shift
# flops and latches come from the Liberty with a short clock-to-output delay, so that a
# register behind a deeper clock branch still samples its neighbour's old bit
SCAN_BENCH := tb/tb_scan_shift.sv

$(CHECKS)/scan/cells.v: $(CHECK_NETLIST) scripts/liberty_models.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/liberty_models.py $(STDCELL_LIBERTY) --netlist $(CHECK_NETLIST) -o $@

$(CHECKS)/scan/lengths.txt: $(SCAN_RECORD) $(CHECK_NETLIST) scripts/scan_lengths.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_lengths.py $(SCAN_RECORD) --netlist $(CHECK_NETLIST) --chains $(SCAN_CHAINS) \
	  --plusargs $@.new > $(CHECKS)/scan/lengths.log; status=$$?; cat $(CHECKS)/scan/lengths.log; \
	  [ $$status -eq 0 ] && mv $@.new $@

define scan_shift
printf '%s\n' $(CHECKS)/scan/cells.v $(SRAM_MODELS) $(1) $(SCAN_BENCH) > $(CHECKS)/scan/shift.f \
&& start=$$(date +%s) \
&& { $(SIMULATE) -f $(CHECKS)/scan/shift.f --top tb_scan_shift $$(cat $(2)) > $(3) 2>&1; status=$$?; } \
&& { grep -h "^chain\|chains failed\|ERROR" $(3); \
  echo "scan shift: exit $$status after $$(( $$(date +%s) - start )) s"; \
  grep -q "chains, .* shifts, 0 chains failed" $(3) || status=1; \
  exit $$status; }
endef

scan-sim: $(CHECKS)/scan/cells.v $(CHECKS)/scan/lengths.txt $(CHECK_NETLIST) $(SCAN_BENCH)
	$(call scan_shift,$(CHECK_NETLIST),$(CHECKS)/scan/lengths.txt,$(CHECKS)/scan/shift.log)

# random-start reset
# the testbench's reset run from a random state of every register, once for each simulator
# seed; a run passes with exit 0 and the testbench's own pass line, and one that hangs is
# stopped after RESET_RUN_LIMIT_S
TESTBENCH_FILES ?= tb/tb_port_checks.sv tb/tb_mulloway_acq.sv
RESET_SEEDS := $(shell seq 1 32)
RESET_JOBS := 4
RESET_RUN := +test=reset +seed=2 +verilator+rand+reset+2
RESET_RUN_LIMIT_S := 120
RESET_DIR := $(CHECKS)/reset_seeds

define reset_seed
log=$(RESET_DIR)/seed_$$1.log; begin=$$(date +%s); \
timeout $(RESET_RUN_LIMIT_S) $(RESET_DIR)/obj/bench +verilator+seed+$$1 $(RESET_RUN) > $$log 2>&1; status=$$?; \
if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log; then result=pass; else result="FAIL (exit $$status)"; fi; \
echo "seed $$1: $$result after $$(( $$(date +%s) - begin )) s$$(grep -h -m 1 "Error\|ERROR" $$log | sed "s/^/, /")" \
  > $(RESET_DIR)/seed_$$1.result
endef

# the build is redone on every call, since it takes about a second and the files may be
# swapped for others on the command line
reset-seeds: $(RTL_FILES) $(TESTBENCH_FILES) scripts/liberty_models.py
	rm -rf $(RESET_DIR) && mkdir -p $(RESET_DIR)
	$(PYTHON) scripts/liberty_models.py $(STDCELL_LIBERTY) --netlist $(RTL_FILES) -o $(RESET_DIR)/cells.v
	$(SIMULATOR_EXE) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j $(RESET_JOBS) \
	  --Mdir $(RESET_DIR)/obj --top-module tb_mulloway_acq -o bench \
	  $(RESET_DIR)/cells.v $(SRAM_MODELS) $(RTL_FILES) $(TESTBENCH_FILES) > $(RESET_DIR)/build.log 2>&1 \
	  || { tail -20 $(RESET_DIR)/build.log; exit 1; }
	@start=$$(date +%s); \
	printf '%s\n' $(RESET_SEEDS) | xargs -P $(RESET_JOBS) -I{} sh -c '$(reset_seed)' seed {}; \
	cat $(RESET_DIR)/seed_*.result | sort -t ' ' -k 2n; \
	passed=$$(cat $(RESET_DIR)/seed_*.result | grep -c ": pass "); \
	echo "random-start reset: $$passed of $(words $(RESET_SEEDS)) seeds passed, $$(( $$(date +%s) - start )) s"; \
	[ $$passed -eq $(words $(RESET_SEEDS)) ]

# register trace of the workload
# the testbench's workload run on the RTL with a dump of the register variables that the
# netlist names and of the domain clocks, which gives the power report its load rates;
# +vcd_arrays lets the dump hold the elements of unpacked arrays
POWER_TRACE_BENCH := tb/tb_power_trace.sv

$(POWER_TRACE) $(POWER_TRACE_LOG) &: $(POWER_BUILD)/power_trace_registers.svh $(POWER_TRACE_BENCH) $(RTL_FILES) \
  $(TESTBENCH_FILES) tests/cases/workload.stim.hex tests/cases/workload.expect.hex
	printf '%s\n' $(RTL_FILES) $(SRAM_MODELS) $(KIT_MODELS)/sg13g2_udp.v "-v $(KIT_MODELS)/sg13g2_stdcell.v" \
	  $(TESTBENCH_FILES) $(POWER_TRACE_BENCH) > $(POWER_BUILD)/trace.f
	start=$$(date +%s); \
	$(SIMULATE) +incdir+$(POWER_BUILD) -f $(POWER_BUILD)/trace.f --top tb_power_trace +vcd_arrays \
	  +test=workload +measure +trace=$(POWER_TRACE) > $(POWER_TRACE_LOG) 2>&1; status=$$?; \
	grep -h "^workload window\|^trace window\|^BENCH\|ERROR" $(POWER_TRACE_LOG); \
	echo "register trace: exit $$status after $$(( $$(date +%s) - start )) s, $$(du -m $(POWER_TRACE) | cut -f1) MB"; \
	[ $$status -eq 0 ] && grep -q "^BENCH PASS" $(POWER_TRACE_LOG) || { rm -f $(POWER_TRACE); exit 1; }

# clock gate activity
# the testbench's runs once more, with a checker bound into every lane and the sequencer that
# holds each clock gate's openings to the data flow; a run passes with exit 0 and both the
# testbench's and the checker's pass lines
GATE_BENCH := tb/tb_gate_tally.sv tb/tb_gate_lane.sv tb/tb_gate_sequencer.sv tb/tb_gate_scorer.sv tb/tb_gate_ingest.sv \
  tb/tb_gate_handover.sv tb/tb_gate_regs.sv tb/tb_gate_activity.sv
GATE_DIR := $(CHECKS)/gate_activity
GATE_RUNS := traffic rates overflow workload long_gap neighbours handover_hold registers reset_1 reset_2
GATE_RUN_traffic := +test=traffic +ready=random +seed=1
GATE_RUN_rates := +test=rates
GATE_RUN_overflow := +test=overflow +overflow
GATE_RUN_workload := +test=workload +measure
GATE_RUN_long_gap := +test=long_gap
GATE_RUN_neighbours := +test=neighbours
GATE_RUN_handover_hold := +test=handover_hold
GATE_RUN_registers := +test=registers
GATE_RUN_reset_1 := +test=reset +seed=1
GATE_RUN_reset_2 := +test=reset +seed=2

define gate_bench
mkdir -p $(1) && $(PYTHON) scripts/liberty_models.py $(STDCELL_LIBERTY) --netlist $(2) -o $(1)/cells.v > /dev/null \
&& printf '%s\n' $(1)/cells.v $(SRAM_MODELS) $(2) $(TESTBENCH_FILES) $(GATE_BENCH) > $(1)/bench.f
endef

define gate_run
log=$(1)/$(2).log; begin=$$(date +%s); \
$(SIMULATE) -f $(1)/bench.f --top tb_gate_activity $(GATE_RUN_$(2)) > $$log 2>&1; status=$$?; \
if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log && grep -q "^GATE ACTIVITY PASS" $$log; then result=pass; \
else result="FAIL (exit $$status)"; failed=$$((failed + 1)); fi; \
echo "$(2): $$result after $$(( $$(date +%s) - begin )) s, $$(grep -h "^BENCH\|^GATE" $$log | paste -s -d ' ')"; \
grep -h -m 5 "ERROR" $$log;
endef

gate-activity: $(RTL_FILES) $(TESTBENCH_FILES) $(GATE_BENCH) scripts/liberty_models.py
	rm -rf $(GATE_DIR)
	$(call gate_bench,$(GATE_DIR),$(RTL_FILES))
	@start=$$(date +%s); failed=0; \
	$(foreach run,$(GATE_RUNS),$(call gate_run,$(GATE_DIR),$(run))) \
	echo "gate activity: $$(( $(words $(GATE_RUNS)) - failed )) of $(words $(GATE_RUNS)) runs passed, $$(( $$(date +%s) - start )) s"; \
	[ $$failed -eq 0 ]

# comparison with release 2.1
# release 2.1's RTL, taken from its commit with every module renamed, runs beside this RTL on
# the pins of the testbench's own DUT; a run passes with exit 0 and both the testbench's and the
# comparison's pass lines. The three cases of scripts/release_cases.py add a window written
# between batches and in a stream and a restart in traffic.
COMPARE_BASE := 23ca9b5
COMPARE_PREFIX := base_
COMPARE_BENCH := tb/tb_release_compare.sv
COMPARE_DIR := $(CHECKS)/release_compare
COMPARE_CASES := window_change window_stream restart
COMPARE_RUNS := $(GATE_RUNS) $(COMPARE_CASES)
$(foreach run,$(GATE_RUNS),$(eval COMPARE_RUN_$(run) := $(GATE_RUN_$(run))))
$(foreach case,$(COMPARE_CASES),$(eval COMPARE_RUN_$(case) = +test=$(case) +cases=$(COMPARE_DIR)/cases))

# $(1) folder, $(2) RTL of this release
define compare_bench
rm -rf $(1) && mkdir -p $(1)/base $(COMPARE_DIR)/cases \
&& { git cat-file -e $(COMPARE_BASE)^{commit} 2>/dev/null \
  || { echo "release 2.1 (commit $(COMPARE_BASE)) is not in this repository, so the comparison cannot run"; exit 1; }; } \
&& git archive $(COMPARE_BASE) rtl | tar -x -C $(1)/base \
&& modules=$$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $(1)/base/rtl/*.sv) \
&& [ -n "$$modules" ] && sed -i $$(for module in $$modules; do printf -- '-e s/\\b%s\\b/$(COMPARE_PREFIX)%s/g ' $$module $$module; done) \
  $(1)/base/rtl/*.sv \
&& $(PYTHON) scripts/release_cases.py $(COMPARE_DIR)/cases > /dev/null \
&& $(PYTHON) scripts/liberty_models.py $(STDCELL_LIBERTY) --netlist $(2) $(1)/base/rtl/*.sv -o $(1)/cells.v > /dev/null \
&& printf '%s\n' $(1)/cells.v $(SRAM_MODELS) $(2) $(1)/base/rtl/*.sv $(TESTBENCH_FILES) $(COMPARE_BENCH) > $(1)/bench.f
endef

define compare_run
log=$(1)/$(2).log; begin=$$(date +%s); \
$(SIMULATE) -f $(1)/bench.f --top tb_release_compare $(COMPARE_RUN_$(2)) > $$log 2>&1; status=$$?; \
if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log && grep -q "^RELEASE COMPARE PASS" $$log; then result=pass; \
else result="FAIL (exit $$status)"; failed=$$((failed + 1)); fi; \
echo "$(2): $$result after $$(( $$(date +%s) - begin )) s, $$(grep -h "^release compare:" $$log)"; \
grep -h -m 5 "ERROR" $$log;
endef

release-compare: $(RTL_FILES) $(TESTBENCH_FILES) $(COMPARE_BENCH) scripts/release_cases.py scripts/liberty_models.py
	@$(call compare_bench,$(COMPARE_DIR)/runs,$(RTL_FILES))
	@start=$$(date +%s); failed=0; \
	$(foreach run,$(COMPARE_RUNS),$(call compare_run,$(COMPARE_DIR)/runs,$(run))) \
	echo "release compare: $$(( $(words $(COMPARE_RUNS)) - failed )) of $(words $(COMPARE_RUNS)) runs passed, $$(( $$(date +%s) - start )) s"; \
	[ $$failed -eq 0 ]

# each fault must make the comparison fail: the memory port fault leaves read_valid_3 out of
# the lane's memory port gate, the square fault keeps square_background set when the window
# copy changes, and the record control fault is the mutant that survives the testbench with
# the slot 3 compare of capture_last stuck at 1, here in every lane
COMPARE_FAULTS := memory_port square record_control
COMPARE_FAULT_FILE_memory_port := acq_lane.sv
COMPARE_FAULT_EDIT_memory_port := s/| memory_enable | read_valid_2 | read_valid_3),/| memory_enable | read_valid_2),/
COMPARE_FAULT_RUN_memory_port := workload
COMPARE_FAULT_FILE_square := acq_lane_update.sv
COMPARE_FAULT_EDIT_square := s/if (window_loaded) begin/if (1'b0) begin/
COMPARE_FAULT_RUN_square := window_stream
COMPARE_FAULT_FILE_record_control := acq_lane_records.sv
COMPARE_FAULT_EDIT_record_control := s/assign capture_last = capture \&\& (capture_slot == 2'd3);/assign capture_last = capture \&\& 1'b1;/
COMPARE_FAULT_RUN_record_control := workload

define compare_fault
rm -rf $(COMPARE_DIR)/fault_$(1)_rtl && mkdir -p $(COMPARE_DIR)/fault_$(1)_rtl \
&& cp $(RTL_FILES) $(COMPARE_DIR)/fault_$(1)_rtl/ \
&& sed -i "$(COMPARE_FAULT_EDIT_$(1))" $(COMPARE_DIR)/fault_$(1)_rtl/$(COMPARE_FAULT_FILE_$(1)) \
&& if cmp -s $(filter %/$(COMPARE_FAULT_FILE_$(1)),$(RTL_FILES)) $(COMPARE_DIR)/fault_$(1)_rtl/$(COMPARE_FAULT_FILE_$(1)); then \
  echo "the $(1) fault could not be applied"; exit 1; fi \
&& $(call compare_bench,$(COMPARE_DIR)/fault_$(1),$(addprefix $(COMPARE_DIR)/fault_$(1)_rtl/,$(notdir $(RTL_FILES)))) \
&& failed=0 && { $(call compare_run,$(COMPARE_DIR)/fault_$(1),$(COMPARE_FAULT_RUN_$(1))) }; \
if [ $$failed -eq 0 ]; then echo "the $(1) fault was not found"; exit 1; else echo "the $(1) fault was found"; fi
endef

release-compare-fault: $(RTL_FILES) $(TESTBENCH_FILES) $(COMPARE_BENCH) scripts/release_cases.py scripts/liberty_models.py
	@$(foreach fault,$(COMPARE_FAULTS),( $(call compare_fault,$(fault)) ) || exit 1;)

# directed cases
# two testbenches beside the top-level one, built afresh on every call from the RTL given.
# start-events writes RUN 0 and then 1 in a stream of events after 7, 8, 16 and 24 freed
# batches. scan-midrun enters scan shift in mid-acquisition with the RTL's assertions on, once
# with test_mode low, once with it raised around the shift and once with it held through the
# capture cycles too, each stopping the traffic at a point of its own. A run passes with exit 0
# and the testbench's pass line, so a failed RTL assertion fails it even where the testbench's
# own checks pass, and one that hangs is stopped after DIRECTED_LIMIT_S.
DIRECTED_LIMIT_S := 300
START_BENCH := tb/tb_start_events.sv
START_DIR := $(CHECKS)/start_events
START_RUNS := 7 8 16 24
SCAN_MIDRUN_BENCH := tb/tb_scan_midrun.sv
SCAN_MIDRUN_DIR := $(CHECKS)/scan_midrun
SCAN_MIDRUN_RUNS := test_mode_off test_mode_shift test_mode_capture
SCAN_MIDRUN_RUN_test_mode_off := +test_mode=off +seed=1
SCAN_MIDRUN_RUN_test_mode_shift := +test_mode=shift +seed=4
SCAN_MIDRUN_RUN_test_mode_capture := +test_mode=capture +seed=3
RESET_CLEAR_BENCH := tb/tb_reset_clear.sv
RESET_CLEAR_DIR := $(CHECKS)/reset_clear
RESET_CLEAR_RUNS := test_mode_off test_mode_on
RESET_CLEAR_RUN_test_mode_off := +test_mode=off +seed=2
RESET_CLEAR_RUN_test_mode_on := +test_mode=on +seed=5

# $(1) folder, $(2) testbench, $(3) RTL
define directed_bench
rm -rf $(1) && mkdir -p $(1) \
&& $(PYTHON) scripts/liberty_models.py $(STDCELL_LIBERTY) --netlist $(3) -o $(1)/cells.v > /dev/null \
&& printf '%s\n' $(1)/cells.v $(SRAM_MODELS) $(3) tb/tb_port_checks.sv $(2) > $(1)/bench.f
endef

# $(1) folder, $(2) run name, $(3) top, $(4) plusargs, $(5) summary lines of the log
define directed_run
log=$(1)/$(2).log; begin=$$(date +%s); \
timeout $(DIRECTED_LIMIT_S) $(SIMULATE) -f $(1)/bench.f --top $(3) $(4) > $$log 2>&1; status=$$?; \
if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log; then result=pass; else result="FAIL (exit $$status)"; failed=$$((failed + 1)); fi; \
failures=$$(grep -c "assertion failed" $$log); \
echo "$(2): $$result after $$(( $$(date +%s) - begin )) s, $$(grep -h "^BENCH" $$log || echo "no BENCH line"), $$failures failed assertions"; \
grep -h "$(5)" $$log; \
grep -h "ERROR\|Scope:" $$log | head -10;
endef

start-events: $(RTL_FILES) $(START_BENCH) tb/tb_port_checks.sv scripts/liberty_models.py
	@$(call directed_bench,$(START_DIR),$(START_BENCH),$(RTL_FILES))
	@start=$$(date +%s); failed=0; \
	$(foreach run,$(START_RUNS),$(call directed_run,$(START_DIR),batches_$(run),tb_start_events,+batches=$(run),^restart after\|^scores:)) \
	echo "start in a stream of events: $$(( $(words $(START_RUNS)) - failed )) of $(words $(START_RUNS)) runs passed, $$(( $$(date +%s) - start )) s"; \
	[ $$failed -eq 0 ]

scan-midrun: $(RTL_FILES) $(SCAN_MIDRUN_BENCH) tb/tb_port_checks.sv scripts/liberty_models.py
	@$(call directed_bench,$(SCAN_MIDRUN_DIR),$(SCAN_MIDRUN_BENCH),$(RTL_FILES))
	@start=$$(date +%s); failed=0; \
	$(foreach run,$(SCAN_MIDRUN_RUNS),$(call directed_run,$(SCAN_MIDRUN_DIR),$(run),tb_scan_midrun,$(SCAN_MIDRUN_RUN_$(run)),^shift after\|^scan_en high\|^small batch:)) \
	echo "scan shift in mid-acquisition: $$(( $(words $(SCAN_MIDRUN_RUNS)) - failed )) of $(words $(SCAN_MIDRUN_RUNS)) runs passed, $$(( $$(date +%s) - start )) s"; \
	[ $$failed -eq 0 ]

# reset-clear stops every clock low in mid-acquisition, with test_mode low and with it raised,
# lets both resets fall and reads every register of each lane's update pipeline before any
# clock edge; it then releases the resets and compares a small batch with one from reset
reset-clear: $(RTL_FILES) $(RESET_CLEAR_BENCH) tb/tb_port_checks.sv scripts/liberty_models.py
	@$(call directed_bench,$(RESET_CLEAR_DIR),$(RESET_CLEAR_BENCH),$(RTL_FILES))
	@start=$$(date +%s); failed=0; \
	$(foreach run,$(RESET_CLEAR_RUNS),$(call directed_run,$(RESET_CLEAR_DIR),$(run),tb_reset_clear,$(RESET_CLEAR_RUN_$(run)),^reset after\|^before the reset\|^in reset with\|^small batch:)) \
	echo "reset with the clocks stopped: $$(( $(words $(RESET_CLEAR_RUNS)) - failed )) of $(words $(RESET_CLEAR_RUNS)) runs passed, $$(( $$(date +%s) - start )) s"; \
	[ $$failed -eq 0 ]

# faults of the directed cases
# each testbench must fail on a copy of the RTL with its fault planted back, and name it. The
# start fault loads ingest's copies of the started and freed counts from the sequencer's counts
# on the start's edge too, so the ring reads full after 8 and 24 freed batches and an event is
# dropped. The scan fault disables every check of the RTL by its reset alone, so beat_order
# fires in the shift. The reset fault is the mutant of the update pipeline's phase_u4 without
# its reset, here in every lane: the register keeps its value when the reset falls. An edit
# whose pattern is missing from a file stops the target.
START_FAULT_DIR := $(CHECKS)/start_events_fault
START_FAULT_RUNS := 8 24
START_FAULT_FILE := acq_sequencer.sv
START_FAULT_PATTERN := if \(start\) begin(\s+started_count <= 4'd0;\s+freed_count <= 4'd0;)
START_FAULT_REPLACEMENT := if (1'b0) begin\1
START_FAULT_SEEN := ERROR: DROPS reads [1-9]
SCAN_FAULT_DIR := $(CHECKS)/scan_midrun_fault
SCAN_FAULT_PATTERN := disable iff \(!rst_n \|\| scan_en \|\| checks_off\)
SCAN_FAULT_REPLACEMENT := disable iff (!rst_n)
SCAN_FAULT_SEEN := u_scorer.beat_order
RESET_CLEAR_FAULT_DIR := $(CHECKS)/reset_clear_fault
RESET_CLEAR_FAULT_FILE := acq_lane_update.sv
RESET_CLEAR_FAULT_PATTERN := phase_u4 <= 32'd0;
RESET_CLEAR_FAULT_REPLACEMENT := phase_u4 <= phase_u4;
RESET_CLEAR_FAULT_SEEN := update registers keep a value in reset.* phase_u4

# $(1) folder, $(2) run name, $(3) top, $(4) plusargs, $(5) summary lines of the log, $(6) text that names the fault
define directed_fault_run
$(call directed_run,$(1),$(2),$(3),$(4),$(5)) \
if [ "$$result" = pass ]; then echo "$(2): the fault was not found"; missed=$$((missed + 1)); \
elif ! grep -q "$(6)" $$log; then echo "$(2): the run failed without naming the fault ($(6))"; missed=$$((missed + 1)); \
else echo "$(2): the fault was found"; fi;
endef

start-events-fault: $(RTL_FILES) $(START_BENCH) tb/tb_port_checks.sv scripts/liberty_models.py scripts/plant_fault.py
	@rm -rf $(START_FAULT_DIR) && mkdir -p $(START_FAULT_DIR)/rtl && cp $(RTL_FILES) $(START_FAULT_DIR)/rtl/
	@$(PYTHON) scripts/plant_fault.py --count 1 --pattern "$(START_FAULT_PATTERN)" --replacement "$(START_FAULT_REPLACEMENT)" \
	  $(START_FAULT_DIR)/rtl/$(START_FAULT_FILE)
	@$(call directed_bench,$(START_FAULT_DIR)/runs,$(START_BENCH),$(addprefix $(START_FAULT_DIR)/rtl/,$(notdir $(RTL_FILES))))
	@start=$$(date +%s); failed=0; missed=0; \
	$(foreach run,$(START_FAULT_RUNS),$(call directed_fault_run,$(START_FAULT_DIR)/runs,batches_$(run),tb_start_events,+batches=$(run),^restart after\|^scores:,$(START_FAULT_SEEN))) \
	echo "start fault: found in $$(( $(words $(START_FAULT_RUNS)) - missed )) of $(words $(START_FAULT_RUNS)) runs, $$(( $$(date +%s) - start )) s"; \
	[ $$missed -eq 0 ]

reset-clear-fault: $(RTL_FILES) $(RESET_CLEAR_BENCH) tb/tb_port_checks.sv scripts/liberty_models.py scripts/plant_fault.py
	@rm -rf $(RESET_CLEAR_FAULT_DIR) && mkdir -p $(RESET_CLEAR_FAULT_DIR)/rtl && cp $(RTL_FILES) $(RESET_CLEAR_FAULT_DIR)/rtl/
	@$(PYTHON) scripts/plant_fault.py --count 1 --pattern "$(RESET_CLEAR_FAULT_PATTERN)" \
	  --replacement "$(RESET_CLEAR_FAULT_REPLACEMENT)" $(RESET_CLEAR_FAULT_DIR)/rtl/$(RESET_CLEAR_FAULT_FILE)
	@$(call directed_bench,$(RESET_CLEAR_FAULT_DIR)/runs,$(RESET_CLEAR_BENCH),$(addprefix $(RESET_CLEAR_FAULT_DIR)/rtl/,$(notdir $(RTL_FILES))))
	@start=$$(date +%s); failed=0; missed=0; \
	$(foreach run,$(RESET_CLEAR_RUNS),$(call directed_fault_run,$(RESET_CLEAR_FAULT_DIR)/runs,$(run),tb_reset_clear,$(RESET_CLEAR_RUN_$(run)),^before the reset\|^in reset with,$(RESET_CLEAR_FAULT_SEEN))) \
	echo "reset fault: found in $$(( $(words $(RESET_CLEAR_RUNS)) - missed )) of $(words $(RESET_CLEAR_RUNS)) runs, $$(( $$(date +%s) - start )) s"; \
	[ $$missed -eq 0 ]

# every copy that holds a check is edited, and none may keep another disable condition
scan-midrun-fault: $(RTL_FILES) $(SCAN_MIDRUN_BENCH) tb/tb_port_checks.sv scripts/liberty_models.py scripts/plant_fault.py
	@rm -rf $(SCAN_FAULT_DIR) && mkdir -p $(SCAN_FAULT_DIR)/rtl && cp $(RTL_FILES) $(SCAN_FAULT_DIR)/rtl/
	@$(PYTHON) scripts/plant_fault.py --pattern "$(SCAN_FAULT_PATTERN)" --replacement "$(SCAN_FAULT_REPLACEMENT)" \
	  $$(grep -l "disable iff" $(SCAN_FAULT_DIR)/rtl/*.sv)
	@if grep -h "disable iff" $(SCAN_FAULT_DIR)/rtl/*.sv | grep -v "disable iff (!rst_n)$$"; then \
	  echo "the scan fault left the checks above with another disable condition"; exit 1; fi
	@$(call directed_bench,$(SCAN_FAULT_DIR)/runs,$(SCAN_MIDRUN_BENCH),$(addprefix $(SCAN_FAULT_DIR)/rtl/,$(notdir $(RTL_FILES))))
	@start=$$(date +%s); failed=0; missed=0; \
	$(foreach run,$(SCAN_MIDRUN_RUNS),$(call directed_fault_run,$(SCAN_FAULT_DIR)/runs,$(run),tb_scan_midrun,$(SCAN_MIDRUN_RUN_$(run)),^shift after\|^scan_en high,$(SCAN_FAULT_SEEN))) \
	echo "scan fault: found in $$(( $(words $(SCAN_MIDRUN_RUNS)) - missed )) of $(words $(SCAN_MIDRUN_RUNS)) runs, $$(( $$(date +%s) - start )) s"; \
	[ $$missed -eq 0 ]

# bad inputs
# each check must fail here: a netlist with the reset of ho_valid tied off for equivalence and
# the reset check, one chain given a length one too long for the scan shift, and two copies of
# the RTL with a clock gate enable that opens too often for the gate activity
FAULT_REGISTER := u_handover.ho_valid$$

verify-faults: equiv-fault xcheck-fault xcheck-release-fault scan-sim-fault gate-activity-fault release-compare-fault

equiv-fault: $(CHECKS)/equiv/in/reference.v $(CHECKS)/equiv/in/netlist.v tools/equiv.yaml
	@mkdir -p $(CHECKS)/equiv_fault/in
	cp $(CHECKS)/equiv/in/reference.v $(CHECKS)/equiv/in/reference.v.boxes $(CHECKS)/equiv_fault/in/
	$(PYTHON) scripts/drop_reset.py $(CHECKS)/equiv/in/netlist.v --instance '$(FAULT_REGISTER)' \
	  -o $(CHECKS)/equiv_fault/in/netlist.v
	if ( $(call equivalence,$(CHECKS)/equiv_fault) ); then echo "the fault was not found"; exit 1; \
	else echo "the fault was found"; fi

xcheck-fault: $(CHECK_NETLIST) $(XCHECK_BENCH)
	@mkdir -p $(CHECKS)/xcheck
	$(PYTHON) scripts/drop_reset.py $(CHECK_NETLIST) --instance '$(FAULT_REGISTER)' -o $(CHECKS)/xcheck/fault.v
	if ( $(call reset_states,$(CHECKS)/xcheck/fault.v,fault) ); then echo "the fault was not found"; exit 1; \
	else echo "the fault was found"; fi

# the release fault is a mutant that survives the testbench: lane 6 takes its registers out of
# reset at once, so they keep unknown values, which the four-state check must find
XCHECK_RELEASE_EDIT := s/assign rst_n = test_mode ? common_rst_n : release_q;/assign rst_n = test_mode ? common_rst_n : ((LANE_INDEX == 6) ? 1'b1 : release_q);/

xcheck-release-fault: $(RTL_FILES) $(XCHECK_BENCH)
	rm -rf $(CHECKS)/xcheck_release && mkdir -p $(CHECKS)/xcheck_release/rtl
	cp $(RTL_FILES) $(CHECKS)/xcheck_release/rtl/
	sed -i "$(XCHECK_RELEASE_EDIT)" $(CHECKS)/xcheck_release/rtl/acq_lane.sv
	if cmp -s rtl/acq_lane.sv $(CHECKS)/xcheck_release/rtl/acq_lane.sv; then echo "the release fault could not be applied"; exit 1; fi
	if ( $(call reset_states,$(addprefix $(CHECKS)/xcheck_release/rtl/,$(notdir $(RTL_FILES))),release) ); then \
	  echo "the fault was not found"; exit 1; else echo "the fault was found"; fi

scan-sim-fault: $(CHECKS)/scan/cells.v $(CHECKS)/scan/lengths.txt $(CHECK_NETLIST) $(SCAN_BENCH)
	awk '{ for (i = 1; i <= NF; i++) if (split($$i, word, "=") == 2 && word[1] == "+length3") $$i = word[1] "=" word[2] + 1; print }' \
	  $(CHECKS)/scan/lengths.txt > $(CHECKS)/scan/lengths_fault.txt
	if ( $(call scan_shift,$(CHECK_NETLIST),$(CHECKS)/scan/lengths_fault.txt,$(CHECKS)/scan/shift_fault.log) ); \
	then echo "the fault was not found"; exit 1; else echo "the fault was found"; fi

# the prefetch fault is a mutant that survives the testbench: lane 0 loads the phase word of
# slot 0 in all four cycles of a seed write; the slot fault keeps record slot 2's gate open;
# the read word fault keeps lane 3's read word gate open and the write word fault the
# scorer's, where the registers hold values that nothing reads, so no port changes
GATE_FAULTS := prefetch slot read_word write_word
GATE_FAULT_FILE_prefetch := acq_lane.sv
GATE_FAULT_EDIT_prefetch := s/seed_write ? (access_step\[1:0\] == 2'(slot))/seed_write ? (((LANE_INDEX == 0) \&\& (WORD == 0)) || (access_step[1:0] == 2'(slot)))/
GATE_FAULT_FILE_slot := acq_lane_records.sv
GATE_FAULT_EDIT_slot := s/assign slot_capture\[slot\] = capture/assign slot_capture[slot] = (slot == 2) || capture/
GATE_FAULT_FILE_read_word := acq_lane.sv
GATE_FAULT_EDIT_read_word := s/\.enable      (!rst_n | read_valid_2),/.enable      (!rst_n | read_valid_2 | (LANE_INDEX == 3)),/
GATE_FAULT_FILE_write_word := acq_scorer.sv
GATE_FAULT_EDIT_write_word := s/\.enable      (!rst_n | (!read_edge & update_valid)),/.enable      (1'b1),/
GATE_FAULT_RUN := workload

define gate_fault
rm -rf $(CHECKS)/gate_fault_$(1) && mkdir -p $(CHECKS)/gate_fault_$(1)/rtl \
&& cp $(RTL_FILES) $(CHECKS)/gate_fault_$(1)/rtl/ \
&& sed -i "$(GATE_FAULT_EDIT_$(1))" $(CHECKS)/gate_fault_$(1)/rtl/$(GATE_FAULT_FILE_$(1)) \
&& if cmp -s $(filter %/$(GATE_FAULT_FILE_$(1)),$(RTL_FILES)) $(CHECKS)/gate_fault_$(1)/rtl/$(GATE_FAULT_FILE_$(1)); then \
  echo "the $(1) fault could not be applied"; exit 1; fi \
&& $(call gate_bench,$(CHECKS)/gate_fault_$(1),$(addprefix $(CHECKS)/gate_fault_$(1)/rtl/,$(notdir $(RTL_FILES)))) \
&& failed=0 && { $(call gate_run,$(CHECKS)/gate_fault_$(1),$(GATE_FAULT_RUN)) }; \
if [ $$failed -eq 0 ]; then echo "the $(1) fault was not found"; exit 1; else echo "the $(1) fault was found"; fi
endef

gate-activity-fault: $(RTL_FILES) $(TESTBENCH_FILES) $(GATE_BENCH) scripts/liberty_models.py
	@$(foreach fault,$(GATE_FAULTS),( $(call gate_fault,$(fault)) ) || exit 1;)

# cycle trace
# the routed netlist in the trace's bench with the traced cell models, the memory monitors and
# the C++ harness that adds up each cycle's charge; each run passes with exit 0, the testbench's
# pass line and the harness's mark that it saw the end
CYCLE_TRACE_BENCH := tb/tb_cycle_trace.sv
CYCLE_TRACE_HARNESS := tb/cycle_trace.cpp
CYCLE_TRACE_JOBS := 4

$(TRACE_DIR)/obj/trace: $(TRACE_DIR)/cells.v $(TRACE_DIR)/cycle_trace_memories.svh $(POWER_NETLIST) $(TESTBENCH_FILES) \
  $(CYCLE_TRACE_BENCH) $(CYCLE_TRACE_HARNESS)
	rm -rf $(TRACE_DIR)/obj
	$(SIMULATOR_EXE) verilate --cc --exe --build --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j $(CYCLE_TRACE_JOBS) --Mdir $(TRACE_DIR)/obj \
	  --prefix Vtrace --top-module tb_cycle_trace -o trace +incdir+$(TRACE_DIR) $(TRACE_DIR)/cells.v $(SRAM_MODELS) \
	  $(POWER_NETLIST) $(TESTBENCH_FILES) $(CYCLE_TRACE_BENCH) $(abspath $(CYCLE_TRACE_HARNESS)) \
	  > $(TRACE_DIR)/build.log 2>&1 || { tail -20 $(TRACE_DIR)/build.log; exit 1; }

$(TRACE_DIR)/%/summary.txt: $(TRACE_DIR)/obj/trace $(TRACE_DIR)/table.tsv $(wildcard tests/cases/*.hex)
	rm -rf $(@D) && mkdir -p $(@D)
	start=$$(date +%s); \
	$(STEP_TIME) -o $(@D).time $< +verilator+seed+1 $(TRACE_RUN_$*) +period_ns=$(DROP_PERIOD_NS) \
	  +cycle_table=$(TRACE_DIR)/table.tsv +cycle_output=$(@D) +cycle_keep=$(TRACE_KEEP) > $(@D).log 2>&1; status=$$?; \
	grep -h "^workload window\|^trace window\|^BENCH\|ERROR" $(@D).log; \
	echo "cycle trace $*: exit $$status after $$(( $$(date +%s) - start )) s, $$(grep -h '^cycles' $@ 2>/dev/null)"; \
	[ $$status -eq 0 ] && grep -q "^BENCH PASS" $(@D).log && grep -q "^complete" $@ || { rm -f $@; exit 1; }
