DESIGN := mulloway_acq
LANES := 8
THREADS := 8
BUILD := build/flow

include tools/tools.mk

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
PYTHON := python3 -B

STAMPS := $(BUILD)/stamps
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
HIER_NETLIST := $(SYNTH_DIR)/$(DESIGN).hier.v
PLAN_DIR := $(BUILD)/floorplan
RESULTS := $(BUILD)/results/ihp-sg13g2/$(DESIGN)/base
LOGS := $(BUILD)/logs/ihp-sg13g2/$(DESIGN)/base

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(BUILD)) OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS)

.PHONY: flow synth floorplan place placed-def unit-area check-floorplan clean-flow FORCE

flow: place

synth: $(NETLIST) $(SYNTH_DIR)/unit_area.txt

floorplan: $(RESULTS)/2_floorplan.odb

place: $(SYNTH_DIR)/unit_area.txt $(RESULTS)/3_place.odb $(BUILD)/place_timing.txt

placed-def: $(BUILD)/placed.def

# content stamps
# a stage runs again when the content of its inputs or settings changes, never for a date
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) inputs changed"; fi
endef

FORCE:

# synthesis
$(STAMPS)/synth: FORCE $(RTL_FILES) $(SYNTHESIS_SCRIPT) tools/tools.mk constraints/func.sdc
	$(call stamp,$(LANES) $(MACROS) $(SYNTHESIS_DONT_USE) $(RTL_FILES))

$(NETLIST) $(HIER_NETLIST) &: $(STAMPS)/synth
	@mkdir -p $(SYNTH_DIR)
	SYNTH_THREADS=$(THREADS) LANES=$(LANES) RTL_FILES="$(RTL_FILES)" MACROS="$(MACROS)" \
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SYNTH_DONT_USE="$(SYNTHESIS_DONT_USE)" \
	SYNTH_SDC=constraints/func.sdc SYNTH_REPORTS=$(SYNTH_DIR) SYNTH_OUTPUT=$(NETLIST) \
	SYNTH_HIER_OUTPUT=$(HIER_NETLIST) $(SYNTHESIS) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

$(STAMPS)/reports: FORCE flow/unit_area.py flow/place_report.tcl flow/write_def.tcl constraints/func.sdc
	$(call stamp,)

$(SYNTH_DIR)/unit_area.txt: $(HIER_NETLIST) $(STAMPS)/reports
	$(PYTHON) flow/unit_area.py $(HIER_NETLIST) --lef $(LEFS) -o $@ \
	  --source "the synthesis of make synth (RTL at commit $(shell git rev-parse --short HEAD 2>/dev/null))"
	@cat $@

unit-area: $(SYNTH_DIR)/unit_area.txt
	cp $< flow/unit_area.txt

# floorplan, memories, rows, grid and scan swap
FLOORPLAN_INPUTS := $(NETLIST) $(HIER_NETLIST) constraints/func.sdc flow/config.mk flow/floorplan.py \
  flow/unit_area.py flow/tracks.tcl flow/route_layers.tcl flow/post_floorplan.tcl flow/scan_swap.tcl \
  flow/regions.tcl flow/adopt_cells.tcl flow/macros.tcl flow/rows.tcl flow/grid.tcl tools/tools.mk

$(STAMPS)/floorplan: FORCE $(FLOORPLAN_INPUTS)
	$(call stamp,$(THREADS))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	$(PYTHON) flow/floorplan.py $(HIER_NETLIST) --lef $(LEFS) --output $(PLAN_DIR)
	$(ORFS) do-yosys do-1_synth do-floorplan

# placement
$(STAMPS)/place: FORCE $(RESULTS)/2_floorplan.odb flow/config.mk flow/pins.tcl flow/adopt_cells.tcl flow/scan_stitch.tcl constraints/func.sdc
	$(call stamp,$(THREADS))

$(RESULTS)/3_place.odb: $(STAMPS)/place
	$(ORFS) do-place

$(BUILD)/place_timing.txt: $(RESULTS)/3_place.odb $(STAMPS)/reports
	rm -f $@
	for stage in 3_3_place_gp 3_5_place_dp; do \
	  STAGE=$$stage RESULTS_DIR=$(abspath $(RESULTS)) SDC_FILE=$(abspath constraints/func.sdc) \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_SCRIPT) flow/place_report.tcl > $@.$$stage.log 2>&1 \
	    || { tail -20 $@.$$stage.log; exit 1; }; \
	  sed -n '/^report/,$$p' $@.$$stage.log >> $@.new; \
	done
	mv $@.new $@
	@grep -E "^(report|die|Design|setup)" $@

$(BUILD)/placed.def: $(RESULTS)/3_place.odb $(STAMPS)/reports
	DATABASE=$(abspath $<) DEF=$(abspath $@) $(LAYOUT_SCRIPT) flow/write_def.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

# floorplan targets held against the placed design
check-floorplan: $(BUILD)/placed.def
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/placed.def --config flow/config.mk \
	  --plan $(PLAN_DIR)/plan.tcl --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(LEFS)

clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/objects $(BUILD)/reports $(STAMPS) $(PLAN_DIR) $(SYNTH_DIR)

# verification
SIGNOFF_CONFIG := signoff/mulloway_acq.toml
SIGNOFF_RUN = signoff run $(SIGNOFF_CONFIG)
FUNCTION_CHECKS ?= lock,design,bench

.PHONY: test ci cases model-test function early check-slack picture

cases:
	$(PYTHON) model/cases.py

model-test:
	$(PYTHON) model/weight_table.py --check
	$(PYTHON) -m pytest -q -p no:cacheprovider tests

function:
	$(SIGNOFF_RUN) --only $(FUNCTION_CHECKS) --out build/signoff/function

early: $(BUILD)/placed.def
	$(SIGNOFF_RUN) --early $(BUILD)/placed.def --out build/signoff/early

check-slack: $(BUILD)/place_timing.txt
	$(PYTHON) scripts/check_slack.py $(BUILD)/place_timing.txt --key placed_setup_slack

picture: $(BUILD)/placed.def
	$(PYTHON) scripts/layout_picture.py --def $(BUILD)/placed.def --lef $(LEFS) -o $(BUILD)/placed.png

test: model-test function

ci: test place check-floorplan check-slack early
