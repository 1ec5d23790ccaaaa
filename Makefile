DESIGN := mulloway_acq
LANES := 8
THREADS := 8
BUILD := build/flow

# where the build machine keeps the flow scripts and the kit; values in the environment win
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

include tools/tools.mk

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
PYTHON := python3 -B

# speed grade of the layout
# clk_core's period in ns, which the func constraints read from the environment; the layout
# is built at 150 MHz and signed off at both grades, each sign-off configuration giving the
# period of its own grade
CORE_PERIOD_NS ?= 6.667
export CORE_PERIOD_NS
GRADE_PERIOD_130 := 7.692
GRADE_PERIOD_150 := 6.667

STAMPS := $(BUILD)/stamps
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
HIER_NETLIST := $(SYNTH_DIR)/$(DESIGN).hier.v
PLAN_DIR := $(BUILD)/floorplan
RESULTS := $(BUILD)/results/ihp-sg13g2/$(DESIGN)/base
LOGS := $(BUILD)/logs/ihp-sg13g2/$(DESIGN)/base
SPARE_BUILD := $(BUILD)/spares
SPARE_LIST := $(SPARE_BUILD)/spares.txt

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(BUILD)) OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS)

.PHONY: flow synth floorplan place cts global-route route final gds placed-def unit-area frozen-area \
  release-places supply-places check-floorplan clock-report stage-report clean-flow FORCE

flow: gds

synth: $(NETLIST) $(SYNTH_DIR)/unit_area.txt

floorplan: $(RESULTS)/2_floorplan.odb

place: $(SYNTH_DIR)/unit_area.txt $(RESULTS)/3_place.odb $(BUILD)/place_timing.txt

cts: $(RESULTS)/4_cts.odb

global-route: $(RESULTS)/5_1_grt.odb

route: $(RESULTS)/5_route.odb

final: $(RESULTS)/6_final.odb

gds: $(RESULTS)/6_final.gds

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
	$(call stamp,$(LANES) $(MACROS) $(SYNTHESIS_DONT_USE) $(RTL_FILES) $(CORE_PERIOD_NS))

$(NETLIST) $(HIER_NETLIST) &: $(STAMPS)/synth
	@mkdir -p $(SYNTH_DIR)
	SYNTH_THREADS=$(THREADS) LANES=$(LANES) RTL_FILES="$(RTL_FILES)" MACROS="$(MACROS)" \
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SYNTH_DONT_USE="$(SYNTHESIS_DONT_USE)" \
	SYNTH_SDC=constraints/func.sdc SYNTH_REPORTS=$(SYNTH_DIR) SYNTH_OUTPUT=$(NETLIST) \
	SYNTH_HIER_OUTPUT=$(HIER_NETLIST) $(SYNTHESIS) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

$(STAMPS)/reports: FORCE flow/unit_area.py flow/place_report.tcl flow/write_def.tcl constraints/func.sdc
	$(call stamp,$(CORE_PERIOD_NS))

$(SYNTH_DIR)/unit_area.txt: $(HIER_NETLIST) $(STAMPS)/reports
	$(PYTHON) flow/unit_area.py $(HIER_NETLIST) --lef $(LEFS) -o $@ \
	  --source "the synthesis of make synth (RTL at commit $(shell git rev-parse --short HEAD 2>/dev/null))"
	@cat $@

unit-area: $(SYNTH_DIR)/unit_area.txt
	cp $< flow/unit_area.txt

# the frozen design's placed area, from which the floorplan derives the outline; written
# once at the RTL freeze, from a placement of the frozen RTL
FROZEN_SOURCE ?= make place at commit $(shell git rev-parse --short HEAD 2>/dev/null)

frozen-area: $(BUILD)/place_timing.txt
	$(PYTHON) flow/frozen_area.py $< --source "$(FROZEN_SOURCE)" -o flow/frozen_area.txt

# places of release 1.0
# the chip's floorplan is built around the release's outline, memory places and pins, so the
# flow takes them from this table, written once from the abstract at RELEASE and the routed
# DEF of that release (RELEASE_DEF), which the repository does not keep; RELEASE_PLAN adds the
# floorplan plan of that build as a cross-check
RELEASE := b584499
RELEASE_PLACES := flow/release_1_0_places.txt
MEMORY_LEFS := $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)

release-places:
	test -f "$(RELEASE_DEF)" || { echo "release-places: RELEASE_DEF names no routed DEF of $(RELEASE)"; exit 1; }
	$(PYTHON) flow/release_places.py --release $(RELEASE) --abstract views/$(DESIGN).lef --def $(RELEASE_DEF) \
	  $(if $(RELEASE_PLAN),--plan $(RELEASE_PLAN)) --lef $(MEMORY_LEFS) --name "release 1.0" -o $(RELEASE_PLACES)

# supply pins of release 2.3
# release 2.3's grid has twice the TopMetal1 straps of release 1.0 and a strap beside each rail
# end far from its net, so its supply pins are held to this table instead of the release
# table's supply rows. It is written from the abstract at SUPPLY_RELEASE and the routed DEF of
# that commit's build (SUPPLY_DEF).
SUPPLY_RELEASE ?= HEAD
SUPPLY_DEF ?= $(RESULTS)/6_final.def
SUPPLY_PLACES := flow/supply_pins.txt

supply-places:
	test -f "$(SUPPLY_DEF)" || { echo "supply-places: SUPPLY_DEF names no routed DEF of $(SUPPLY_RELEASE)"; exit 1; }
	$(PYTHON) flow/release_places.py --release $$(git rev-parse --short $(SUPPLY_RELEASE)) --abstract views/$(DESIGN).lef \
	  --def $(SUPPLY_DEF) --lef $(MEMORY_LEFS) --name "release 2.3" --supplies-only -o $(SUPPLY_PLACES)

# floorplan, memories, rows, grid and scan swap
FLOORPLAN_INPUTS := $(NETLIST) $(HIER_NETLIST) constraints/func.sdc flow/config.mk flow/floorplan.py flow/frozen_area.txt \
  flow/release_places.py $(RELEASE_PLACES) flow/unit_area.py flow/tracks.tcl flow/route_layers.tcl \
  flow/post_floorplan.tcl flow/scan_swap.tcl flow/regions.tcl flow/adopt_cells.tcl flow/macros.tcl flow/rows.tcl \
  flow/grid.tcl tools/tools.mk

$(STAMPS)/floorplan: FORCE $(FLOORPLAN_INPUTS)
	$(call stamp,$(THREADS) $(CORE_PERIOD_NS))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	$(PYTHON) flow/floorplan.py $(HIER_NETLIST) --lef $(LEFS) --placed-area flow/frozen_area.txt --places $(RELEASE_PLACES) \
	  --output $(PLAN_DIR)
	$(ORFS) do-yosys do-1_synth do-floorplan

# placement
$(STAMPS)/place: FORCE $(RESULTS)/2_floorplan.odb flow/config.mk flow/pins.tcl flow/adopt_cells.tcl flow/scan_stitch.tcl \
  flow/post_global_place.tcl flow/release_tree.tcl constraints/func.sdc
	$(call stamp,$(THREADS) $(CORE_PERIOD_NS))

$(RESULTS)/3_place.odb: $(STAMPS)/place
	$(ORFS) do-place

# clock tree
$(STAMPS)/cts: FORCE $(RESULTS)/3_place.odb flow/config.mk flow/pre_cts.tcl flow/post_cts.tcl flow/spares.tcl flow/spares.txt \
  constraints/func.sdc tools/tools.mk
	$(call stamp,$(THREADS) $(CORE_PERIOD_NS) $(CTS_ARGS))

$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	$(ORFS) do-cts

$(RESULTS)/4_1_cts.odb: $(RESULTS)/4_cts.odb ;

# global route
$(STAMPS)/global-route: FORCE $(RESULTS)/4_cts.odb flow/config.mk flow/route_layers.tcl flow/post_global_route.tcl
	$(call stamp,$(THREADS) $(CORE_PERIOD_NS))

$(RESULTS)/5_1_grt.odb: $(STAMPS)/global-route
	$(ORFS) do-5_1_grt

# detailed route, antenna repair and fill cells
$(STAMPS)/route: FORCE $(RESULTS)/5_1_grt.odb flow/config.mk flow/decap.tcl
	$(call stamp,$(THREADS) $(CORE_PERIOD_NS))

$(RESULTS)/5_3_fillcell.odb: $(STAMPS)/route
	$(ORFS) do-5_2_route do-5_3_fillcell

# hold repair on the routed design, in scan shift and then in func
# the step's time and memory go into its log in the form of the flow's own steps
STEP_TIME := /usr/bin/time -f 'Elapsed time: %E[h:]min:sec. CPU time: user %U sys %S (%P). Peak memory: %MKB.'
ECO_HOLD_MARGIN := 0.05
FILL_CELLS := $(shell sed -n 's/^export FILL_CELLS = //p' flow/config.mk)
ROUTING_BOTTOM := $(shell sed -n 's/^export MIN_ROUTING_LAYER = //p' flow/config.mk)
ROUTING_TOP := $(shell sed -n 's/^export MAX_ROUTING_LAYER = //p' flow/config.mk)

$(STAMPS)/eco: FORCE $(RESULTS)/5_3_fillcell.odb flow/eco_hold.tcl flow/route_layers.tcl constraints/shift.sdc \
  constraints/func.sdc scripts/cut_resistance.tcl
	$(call stamp,$(THREADS) $(CORE_PERIOD_NS) $(ECO_HOLD_MARGIN) $(FILL_CELLS))

# $(1) mode, $(2) input database, $(3) step name, $(4) corners, $(5) 1 for the technology LEF's cut resistances
define eco_hold
PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(abspath $(RESULTS)) ECO_MODE=$(1) ECO_SDC=$(abspath constraints/$(1).sdc) \
ECO_CORNERS="$(4)" ECO_LEF_CUTS=$(5) TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
INPUT=$(abspath $(RESULTS))/$(2).odb ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) FILL_CELLS="$(FILL_CELLS)" \
FASTROUTE_TCL=$(abspath flow/route_layers.tcl) MIN_ROUTING_LAYER=$(ROUTING_BOTTOM) MAX_ROUTING_LAYER=$(ROUTING_TOP) \
OUTPUT_SPEF=$(abspath $(RESULTS))/$(3).spef OUTPUT=$(abspath $(RESULTS))/$(3).odb \
$(STEP_TIME) -o $(LOGS)/$(3).time $(LAYOUT_SCRIPT) flow/eco_hold.tcl > $(LOGS)/$(3).log 2>&1 \
  || { tail -20 $(LOGS)/$(3).log; exit 1; }
cat $(LOGS)/$(3).time >> $(LOGS)/$(3).log
grep -h "FLW-0771\|FLW-0773\|^before\|^after" $(LOGS)/$(3).log
rm -f $(RESULTS)/$(3).spef
endef

$(RESULTS)/5_route.odb: $(STAMPS)/eco
	@$(call eco_hold,shift,5_3_fillcell,5_4_eco,slow fast,0)
	@$(call eco_hold,func,5_4_eco,5_5_eco_func,fast,1)
	cp $(RESULTS)/5_5_eco_func.odb $@
	$(ORFS) do-5_route.sdc

# final database, DEF, netlist and GDS
$(STAMPS)/final: FORCE $(RESULTS)/5_route.odb flow/config.mk
	$(call stamp,$(THREADS) $(CORE_PERIOD_NS))

$(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(RESULTS)/6_final.v &: $(STAMPS)/final
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(ORFS) do-gds

# clock report
# insertion delay and skew of each domain at both corners, on the routed design unless
# another stage is named, and of scan_clk in shift mode, one session a mode and corner
CLOCK_REPORT_STAGE ?= 6_final
CLOCK_REPORT_RESULTS ?= $(RESULTS)
CLOCK_REPORTS ?= $(BUILD)/reports
CLOCK_REPORT := $(CLOCK_REPORTS)/clock_report.txt

clock-report: $(CLOCK_REPORT_RESULTS)/$(CLOCK_REPORT_STAGE).odb scripts/clock_latency.tcl scripts/cut_resistance.tcl \
  scripts/clock_report.py constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(CLOCK_REPORTS)
	rm -f $(foreach mode,func shift,$(foreach corner,slow fast,$(CLOCK_REPORTS)/clock_latency_$(mode)_$(corner).txt))
	for mode in func shift; do for corner in slow fast; do \
	  MODE=$$mode CORNER=$$corner DATABASE=$(abspath $<) SDC=$(abspath constraints/$$mode.sdc) PLATFORM_DIR=$(PLATFORM_DIR) \
	  TECH_LEF=$(TECH_LEF) ROUTED=$(if $(filter 5_% 6_%,$(CLOCK_REPORT_STAGE)),1,0) \
	  OUTPUT=$(abspath $(CLOCK_REPORTS)/clock_latency_$${mode}_$$corner.txt) OUTPUT_SPEF=$(abspath $(CLOCK_REPORTS)/clock_latency.spef) \
	  $(LAYOUT_SCRIPT) scripts/clock_latency.tcl > $(CLOCK_REPORTS)/clock_latency_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(CLOCK_REPORTS)/clock_latency_$${mode}_$$corner.log; exit 1; }; \
	done; done
	rm -f $(CLOCK_REPORTS)/clock_latency.spef
	$(PYTHON) scripts/clock_report.py $(CLOCK_REPORTS)/clock_latency_func_slow.txt $(CLOCK_REPORTS)/clock_latency_func_fast.txt \
	  --shift $(CLOCK_REPORTS)/clock_latency_shift_slow.txt $(CLOCK_REPORTS)/clock_latency_shift_fast.txt -o $(CLOCK_REPORT)

# the feed from each clock pin to the first cell that is not a buffer (the root multiplexers),
# stage by stage with places, wire lengths and arrivals, in both modes at both corners, on the
# routed database
.PHONY: clock-feed

clock-feed: $(CLOCK_REPORT_RESULTS)/6_final.odb scripts/clock_feed.tcl scripts/cut_resistance.tcl \
  constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(CLOCK_REPORTS)
	for mode in func shift; do for corner in slow fast; do \
	  MODE=$$mode CORNER=$$corner DATABASE=$(abspath $<) SDC=$(abspath constraints/$$mode.sdc) PLATFORM_DIR=$(PLATFORM_DIR) \
	  TECH_LEF=$(TECH_LEF) OUTPUT=$(abspath $(CLOCK_REPORTS)/clock_feed_$${mode}_$$corner.txt) \
	  OUTPUT_SPEF=$(abspath $(CLOCK_REPORTS)/clock_feed.spef) \
	  $(LAYOUT_SCRIPT) scripts/clock_feed.tcl > $(CLOCK_REPORTS)/clock_feed_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(CLOCK_REPORTS)/clock_feed_$${mode}_$$corner.log; exit 1; }; \
	done; done
	rm -f $(CLOCK_REPORTS)/clock_feed.spef
	@for mode in func shift; do for corner in slow fast; do cat $(CLOCK_REPORTS)/clock_feed_$${mode}_$$corner.txt; done; done

# stage reports
# setup at the slow corner and hold at both, with the worst paths, after each stage from the
# tree on, and the shift mode on the final database; run figures come from the flow's logs
REPORTED_STAGES := 4_1_cts 5_1_grt 6_final

stage-report: $(foreach stage,$(REPORTED_STAGES),$(RESULTS)/$(stage).odb) flow/stage_report.tcl scripts/cut_resistance.tcl \
  constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(BUILD)/reports
	for stage in $(REPORTED_STAGES); do for corner in slow fast; do \
	  STAGE=$$stage CORNER=$$corner RESULTS_DIR=$(abspath $(RESULTS)) SDC_FILE=$(abspath constraints/func.sdc) \
	  PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) ROUTED=$$(case $$stage in 6_*) echo 1;; *) echo 0;; esac) \
	  OUTPUT_SPEF=$(abspath $(BUILD)/reports/stage_report.spef) \
	  $(LAYOUT_SCRIPT) flow/stage_report.tcl > $(BUILD)/reports/$${stage}_$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/reports/$${stage}_$$corner.log; exit 1; }; \
	done; done
	for corner in slow fast; do \
	  STAGE=6_final CORNER=$$corner RESULTS_DIR=$(abspath $(RESULTS)) SDC_FILE=$(abspath constraints/shift.sdc) \
	  PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) ROUTED=1 OUTPUT_SPEF=$(abspath $(BUILD)/reports/stage_report.spef) \
	  $(LAYOUT_SCRIPT) flow/stage_report.tcl > $(BUILD)/reports/6_final_shift_$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/reports/6_final_shift_$$corner.log; exit 1; }; \
	done
	rm -f $(BUILD)/reports/stage_report.spef
	$(PYTHON) scripts/stage_summary.py --reports $(BUILD)/reports --logs $(LOGS) --stages $(REPORTED_STAGES) \
	  --shift 6_final -o $(BUILD)/reports/stages.txt

# failing endpoints by path class, and the reset release by domain
# every endpoint under PATH_BOUND at both corners of one grade (CORE_PERIOD_NS), grouped by
# class, and the recovery and removal of the reset pins at both grades, on a stage database
PATH_STAGE ?= 6_final
PATH_RESULTS ?= $(RESULTS)
PATH_BOUND ?= 0.0
PATH_REPORTS := $(BUILD)/reports/paths
GRADE_PERIODS := 7.692 6.667

# one session at the period $$period, corner $$corner and bound $$bound of the shell
define endpoint_session
CORE_PERIOD_NS=$$period CORNER=$$corner DATABASE=$(abspath $(PATH_RESULTS)/$(PATH_STAGE).odb) \
SDC_FILE=$(abspath constraints/func.sdc) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) SLACK_BOUND=$$bound \
OUTPUT=$(abspath $(PATH_REPORTS))/endpoints_$${period}_$$corner.txt \
RECOVERY_OUTPUT=$(abspath $(PATH_REPORTS))/release_$${period}_$$corner.txt \
OUTPUT_SPEF=$(abspath $(PATH_REPORTS))/$${period}_$$corner.spef \
$(LAYOUT_SCRIPT) scripts/endpoint_slack.tcl > $(PATH_REPORTS)/endpoints_$${period}_$$corner.log 2>&1 \
  || { tail -20 $(PATH_REPORTS)/endpoints_$${period}_$$corner.log; exit 1; }; \
rm -f $(PATH_REPORTS)/$${period}_$$corner.spef
endef

.PHONY: path-classes reset-release reset-release-fault

path-classes: $(PATH_RESULTS)/$(PATH_STAGE).odb scripts/endpoint_slack.tcl scripts/endpoint_classes.py constraints/func.sdc
	@mkdir -p $(PATH_REPORTS)
	period=$(CORE_PERIOD_NS); bound=$(PATH_BOUND); for corner in slow fast; do $(endpoint_session); done
	$(PYTHON) scripts/endpoint_classes.py $(PATH_REPORTS)/endpoints_$(CORE_PERIOD_NS)_slow.txt \
	  $(PATH_REPORTS)/endpoints_$(CORE_PERIOD_NS)_fast.txt --bound $(PATH_BOUND) -o $(PATH_REPORTS)/classes_$(CORE_PERIOD_NS).txt

# the release of each domain must keep its recovery and removal at both grades
reset-release: $(PATH_RESULTS)/$(PATH_STAGE).odb scripts/endpoint_slack.tcl constraints/func.sdc
	@mkdir -p $(PATH_REPORTS)
	bound=-1000; for period in $(GRADE_PERIODS); do for corner in slow fast; do $(endpoint_session); done; done
	for period in $(GRADE_PERIODS); do for corner in slow fast; do \
	  sed "1s/^/period $$period ns, /" $(PATH_REPORTS)/release_$${period}_$$corner.txt; \
	done; done > $(BUILD)/reports/reset_release.txt
	@cat $(BUILD)/reports/reset_release.txt
	@! grep -q "no path\|slack -" $(BUILD)/reports/reset_release.txt

# the check must fail at a period that the release cannot meet (2 ns)
reset-release-fault: $(PATH_RESULTS)/$(PATH_STAGE).odb scripts/endpoint_slack.tcl constraints/func.sdc
	@mkdir -p $(PATH_REPORTS)
	bound=-1000; period=2.0; corner=slow; $(endpoint_session)
	if ! grep -q "slack -" $(PATH_REPORTS)/release_2.0_slow.txt; then echo "the fault was not found"; exit 1; fi
	@echo "the fault was found"; grep -m 1 "slack -" $(PATH_REPORTS)/release_2.0_slow.txt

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
	  --plan $(PLAN_DIR)/plan.tcl --places $(RELEASE_PLACES) --supplies $(SUPPLY_PLACES) \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(LEFS)

# router check
# the router's own rule check and wiring check of the final database; any violation or
# fault fails, and so does a line of the router's output that the check cannot read. The
# rule report is named by its real path, since the router writes none through a link.
ROUTER_REPORTS := build/reports
ROUTER_FAULT := $(ROUTER_REPORTS)/router_fault

.PHONY: router-check router-check-fault

router-check: $(RESULTS)/6_final.odb $(ROUTER_CHECK)
	@mkdir -p $(ROUTER_REPORTS)
	rm -f $(ROUTER_REPORTS)/router_check.txt
	DATABASE=$(abspath $<) ROUTE_DRC_REPORT=$$(realpath -m $(ROUTER_REPORTS)/router_drc.rpt) \
	OUTPUT=$(abspath $(ROUTER_REPORTS)/router_check.txt) $(LAYOUT_SCRIPT) $(ROUTER_CHECK) \
	  > $(ROUTER_REPORTS)/router_check.log 2>&1 || { tail -30 $(ROUTER_REPORTS)/router_check.log; exit 1; }
	@cat $(ROUTER_REPORTS)/router_check.txt

# the check must fail on a copy of the final DEF with one wire segment of the first signal
# net taken out, and list an open on that net
router-check-fault: $(RESULTS)/6_final.def $(ROUTER_CHECK)
	@mkdir -p $(ROUTER_FAULT)
	rm -f $(ROUTER_FAULT)/net.txt $(ROUTER_FAULT)/router_check.txt
	awk -v net_file=$(ROUTER_FAULT)/net.txt ' \
	  /^NETS / {nets = 1} /^END NETS/ {nets = 0} \
	  nets && /^    - / {name = $$2; signal = /USE SIGNAL/} \
	  nets && signal && !cut && /^      NEW Metal[0-9] \( [0-9]+ [0-9]+ \) \( [0-9*]+ [0-9*]+ \)$$/ \
	    {print name > net_file; cut = 1; next} \
	  {print}' $< > $(ROUTER_FAULT)/cut.def
	test -s $(ROUTER_FAULT)/net.txt || { echo "the fault could not be applied"; exit 1; }
	if TECH_LEF=$(TECH_LEF) CELL_LEFS="$(LEFS)" DEF=$(abspath $(ROUTER_FAULT)/cut.def) \
	  ROUTE_DRC_REPORT=$$(realpath -m $(ROUTER_FAULT)/router_drc.rpt) OUTPUT=$(abspath $(ROUTER_FAULT)/router_check.txt) \
	  $(LAYOUT_SCRIPT) $(ROUTER_CHECK) > $(ROUTER_FAULT)/router_check.log 2>&1; \
	then echo "the fault was not found"; exit 1; fi
	net=$$(cat $(ROUTER_FAULT)/net.txt); \
	if grep -q -F "Open $$net " $(ROUTER_FAULT)/router_check.txt; then echo "the fault was found: an open on $$net"; \
	else echo "the check failed without an open on $$net"; tail -20 $(ROUTER_FAULT)/router_check.log; exit 1; fi
	@grep -v '^\(Open\|DeadEnd\|Loop\|Tie\) ' $(ROUTER_FAULT)/router_check.txt

clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/objects $(BUILD)/reports $(STAMPS) $(PLAN_DIR) $(SYNTH_DIR)

# hand-off views
# every view comes from the final database, each in a session of its own, and is written
# again when the content of the database, its script or its constraints changes
include tools/views.mk

VIEWS := build/views
VIEW_STAMPS := $(VIEWS)/stamps
VIEW_LOGS := $(VIEWS)/logs
VIEW_RESULTS := $(RESULTS)
VIEW_DATABASE := $(VIEW_RESULTS)/6_final.odb
KIT_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
SDC_PROCEDURES := /opt/signoff/sdc.tcl
VIEW_MODES := func_130 func_150 shift

.PHONY: views views-base views-layout abstract spare-list current-view store-current-view

# every view; the current view needs the power tables of both grades' sign-off runs, so CI
# builds the others alone
views: views-base current-view

views-base: views-layout $(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN)_fast.lib $(VIEWS)/$(DESIGN)_spares.txt

views-layout: $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).pg.v \
  $(VIEWS)/$(DESIGN)_slow.spef $(VIEWS)/$(DESIGN)_fast.spef $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(mode).sdc) \
  $(VIEWS)/clock_report.txt $(VIEWS)/check.txt

# the committed copy of the abstract, which sign-off compares with a fresh one
abstract: $(VIEWS)/$(DESIGN).lef
	cp $< views/$(DESIGN).lef

# spare cells for metal-only fixes, and their committed copy
$(VIEWS)/$(DESIGN)_spares.txt: $(SPARE_LIST)
	@mkdir -p $(@D)
	cp $< $@

spare-list: $(VIEWS)/$(DESIGN)_spares.txt
	cp $< views/$(DESIGN)_spares.txt

$(VIEW_STAMPS)/database: FORCE $(VIEW_DATABASE)
	$(call stamp,)

# stream
$(VIEWS)/$(DESIGN).gds: $(VIEW_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# abstract with antenna areas
$(VIEW_STAMPS)/lef: FORCE $(VIEW_STAMPS)/database scripts/abstract_lef.tcl
	$(call stamp,)

$(VIEWS)/$(DESIGN).lef: $(VIEW_STAMPS)/lef
	@mkdir -p $(VIEW_LOGS)
	DATABASE=$(abspath $(VIEW_DATABASE)) LEF=$(abspath $@) $(VIEW_SCRIPT) scripts/abstract_lef.tcl \
	  > $(VIEW_LOGS)/lef.log 2>&1 || { tail -20 $(VIEW_LOGS)/lef.log; exit 1; }

# netlists, for timing and with supplies for the chip's LVS
$(VIEW_STAMPS)/netlist: FORCE $(VIEW_STAMPS)/database scripts/write_view_netlist.tcl
	$(call stamp,$(FILL_CELLS))

$(VIEWS)/$(DESIGN).v: $(VIEW_STAMPS)/netlist
	@mkdir -p $(VIEW_LOGS)
	DATABASE=$(abspath $(VIEW_DATABASE)) FILL_CELLS="$(FILL_CELLS)" SUPPLIES=0 NETLIST=$(abspath $@) $(VIEW_SCRIPT) scripts/write_view_netlist.tcl \
	  > $(VIEW_LOGS)/netlist.log 2>&1 || { tail -20 $(VIEW_LOGS)/netlist.log; exit 1; }

$(VIEWS)/$(DESIGN).pg.v: $(VIEW_STAMPS)/netlist
	@mkdir -p $(VIEW_LOGS)
	DATABASE=$(abspath $(VIEW_DATABASE)) FILL_CELLS="$(FILL_CELLS)" SUPPLIES=1 NETLIST=$(abspath $@) $(VIEW_SCRIPT) scripts/write_view_netlist.tcl \
	  > $(VIEW_LOGS)/netlist_supplies.log 2>&1 || { tail -20 $(VIEW_LOGS)/netlist_supplies.log; exit 1; }

# parasitics, maximum RC at the slow corner and minimum RC at the fast one
# the platform's rules hold one nominal corner, so each corner's rules are the platform's
# scaled entry by entry by the kit's own spread between its min, nominal and max rules
KIT_CORNER_slow := max
KIT_CORNER_fast := min

.SECONDARY: $(VIEWS)/rules/slow.rules $(VIEWS)/rules/fast.rules $(VIEW_STAMPS)/spef_slow $(VIEW_STAMPS)/spef_fast \
  $(foreach mode,$(VIEW_MODES),$(VIEW_STAMPS)/sdc_$(mode))

$(VIEWS)/rules/%.rules: scripts/corner_rules.py $(PLATFORM_DIR)/rcx_patterns.rules
	@mkdir -p $(@D)
	$(PYTHON) scripts/corner_rules.py $(PLATFORM_DIR)/rcx_patterns.rules \
	  --nominal $(KIT_RULES)/ihp-sg13g2.nom.magic.rules --corner $(KIT_RULES)/ihp-sg13g2.$(KIT_CORNER_$*).magic.rules -o $@

$(VIEW_STAMPS)/spef_%: FORCE $(VIEW_STAMPS)/database scripts/extract_view.tcl scripts/cut_resistance.tcl \
  $(VIEWS)/rules/%.rules $(TECH_LEF)
	$(call stamp,)

$(VIEWS)/$(DESIGN)_%.spef: $(VIEW_STAMPS)/spef_%
	@mkdir -p $(VIEW_LOGS)
	DATABASE=$(abspath $(VIEW_DATABASE)) TECH_LEF=$(TECH_LEF) RULES=$(abspath $(VIEWS)/rules/$*.rules) \
	SPEF=$(abspath $@) $(VIEW_SCRIPT) scripts/extract_view.tcl > $(VIEW_LOGS)/spef_$*.log 2>&1 \
	  || { tail -20 $(VIEW_LOGS)/spef_$*.log; exit 1; }

# constraints, with the port budgets' reference registers resolved on the routed design
# the func constraints are written once for each speed grade, with clk_core's period of the
# grade in place of the environment variable that the block's constraints read
SDC_SOURCE_func_130 := constraints/func.sdc
SDC_SOURCE_func_150 := constraints/func.sdc
SDC_SOURCE_shift := constraints/shift.sdc
SDC_PERIOD_func_130 := $(GRADE_PERIOD_130)
SDC_PERIOD_func_150 := $(GRADE_PERIOD_150)
SDC_PERIOD_shift := $(CORE_PERIOD_NS)

$(foreach mode,$(VIEW_MODES),$(VIEW_STAMPS)/sdc_$(mode)): $(VIEW_STAMPS)/sdc_%: FORCE $(VIEW_STAMPS)/database \
  scripts/handoff_sdc.tcl constraints/func.sdc constraints/shift.sdc $(SDC_PROCEDURES) $(VIEW_STAMPS)/spef_slow \
  $(VIEW_STAMPS)/spef_fast
	$(call stamp,$(SDC_SOURCE_$*) $(SDC_PERIOD_$*))

$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(mode).sdc): $(VIEWS)/%.sdc: $(VIEW_STAMPS)/sdc_% $(VIEWS)/$(DESIGN)_slow.spef \
  $(VIEWS)/$(DESIGN)_fast.spef
	@mkdir -p $(VIEW_LOGS)
	CORE_PERIOD_NS=$(SDC_PERIOD_$*) DATABASE=$(abspath $(VIEW_DATABASE)) SDC=$(abspath $(SDC_SOURCE_$*)) \
	PLATFORM_DIR=$(PLATFORM_DIR) SLOW_SPEF=$(abspath $(VIEWS)/$(DESIGN)_slow.spef) \
	FAST_SPEF=$(abspath $(VIEWS)/$(DESIGN)_fast.spef) OUTPUT=$(abspath $@) $(VIEW_SCRIPT) scripts/handoff_sdc.tcl \
	  > $(VIEW_LOGS)/sdc_$*.log 2>&1 || { tail -20 $(VIEW_LOGS)/sdc_$*.log; exit 1; }
	@grep -h "reference pin" $(VIEW_LOGS)/sdc_$*.log

# clock report of the routed design, at the layout's grade
# insertion delay and skew do not depend on the period, and the report's limits are fixed
$(VIEW_STAMPS)/clock_report: FORCE $(VIEW_STAMPS)/database scripts/clock_latency.tcl scripts/cut_resistance.tcl \
  scripts/clock_report.py constraints/func.sdc constraints/shift.sdc
	$(call stamp,$(CORE_PERIOD_NS))

$(VIEWS)/clock_report.txt: $(VIEW_STAMPS)/clock_report
	$(MAKE) --no-print-directory clock-report CLOCK_REPORT_STAGE=6_final CLOCK_REPORT_RESULTS=$(VIEW_RESULTS) \
	  CLOCK_REPORTS=$(VIEWS)/clock
	cp $(VIEWS)/clock/clock_report.txt $@

# the views read back alone
# the abstract and both netlists against each other and the kit's LEF, then every mode and
# corner timed from the netlist, parasitics and constraints alone, the func mode at both
# grades; the sessions run without CORE_PERIOD_NS, so a constraint file that still reads it
# fails, and every session runs before a failure is reported
$(VIEWS)/check.txt: $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).pg.v \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(mode).sdc) $(VIEWS)/$(DESIGN)_slow.spef $(VIEWS)/$(DESIGN)_fast.spef \
  scripts/check_views.py scripts/read_views.tcl
	$(PYTHON) scripts/check_views.py $(VIEWS)/$(DESIGN).lef --netlist $(VIEWS)/$(DESIGN).v \
	  --supply-netlist $(VIEWS)/$(DESIGN).pg.v --lef $(LEFS) > $@.new || { cat $@.new; exit 1; }
	failed=0; \
	for mode in $(VIEW_MODES); do for corner in slow fast; do \
	  log=$(VIEW_LOGS)/read_$${mode}_$$corner.log; \
	  env -u CORE_PERIOD_NS MODE=$$mode CORNER=$$corner NETLIST=$(abspath $(VIEWS)/$(DESIGN).v) \
	  SDC=$(abspath $(VIEWS)/$$mode.sdc) SPEF=$(abspath $(VIEWS)/$(DESIGN)_$$corner.spef) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(VIEW_SCRIPT) scripts/read_views.tcl > $$log 2>&1 || { tail -20 $$log; failed=1; }; \
	  grep -h "^views" $$log >> $@.new || echo "views $$mode $$corner: no result" >> $@.new; \
	done; done; \
	if [ $$failed -ne 0 ]; then cat $@.new; exit 1; fi
	mv $@.new $@
	@cat $@

# timing models
# a Liberty model of the block for the chip top at each corner, from the routed database and
# the SPEF view of the corner in a session of its own, and the check of each against the
# block's own port timing on the same parasitics. There is one set, at the layout's grade
# (CORE_PERIOD_NS): the setup, hold and clock-to-output arcs do not depend on the grade, but
# each clock's minimum_period, its period less its worst slack, does.
MODEL_BUILD := build/timing_model
RC_slow := maximum RC
RC_fast := minimum RC
CELLS_slow := slow_1p08V_125C cells and memories
CELLS_fast := fast_1p32V_m40C cells, fast_1p32V_m55C memories
MODEL_SLOW ?= $(VIEWS)/$(DESIGN)_slow.lib
MODEL_FAST ?= $(VIEWS)/$(DESIGN)_fast.lib

.PHONY: timing-models store-timing-models model-check
.PRECIOUS: $(MODEL_BUILD)/%.lib $(MODEL_BUILD)/driven/block_%.txt \
  $(MODEL_BUILD)/driven/block_%.tcl $(MODEL_BUILD)/undriven/block_%.txt $(MODEL_BUILD)/undriven/block_%.tcl

timing-models: $(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN)_fast.lib

# committed copies of the models
store-timing-models: timing-models
	cp $(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN)_fast.lib views/

# a driver on the clock port would be counted into every arc of the model
$(MODEL_BUILD)/func_model.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	test $$(grep -c '^set_driving_cell' $<) -gt 0 && ! grep -q 'set_driving_cell' $@

$(MODEL_BUILD)/%.lib: $(VIEW_DATABASE) $(MODEL_BUILD)/func_model.sdc $(VIEWS)/$(DESIGN)_%.spef \
  scripts/timing_model.tcl
	@mkdir -p $(@D)
	CORNER=$* DATABASE=$(abspath $<) SDC=$(abspath $(MODEL_BUILD)/func_model.sdc) PLATFORM_DIR=$(PLATFORM_DIR) \
	SPEF=$(abspath $(VIEWS)/$(DESIGN)_$*.spef) LIBRARY=$(DESIGN)_$* OUTPUT=$(abspath $(MODEL_BUILD)/$*.lib) \
	$(VIEW_SCRIPT) scripts/timing_model.tcl > $(MODEL_BUILD)/$*.log 2>&1 || { tail -20 $(MODEL_BUILD)/$*.log; exit 1; }
	@grep -h "^setup" $(MODEL_BUILD)/$*.log

$(VIEWS)/$(DESIGN)_%.lib: $(MODEL_BUILD)/%.lib scripts/liberty_note.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/liberty_note.py $< -o $@ \
	  --note "$(DESIGN) timing model, func mode, $(CELLS_$*), $(RC_$*)" \
	  --note "" \
	  --note "Generated by make timing-models (scripts/timing_model.tcl, scripts/liberty_note.py) from the" \
	  --note "routed database of the flow and its $(RC_$*) SPEF view (scripts/extract_view.tcl, scripts/corner_rules.py)," \
	  --note "with the func constraints less set_driving_cell. Do not edit."

# port timing of the block on the model's parasitics, with the func constraints as they
# stand and with those of the model, without drivers
$(MODEL_BUILD)/driven/block_%.txt $(MODEL_BUILD)/driven/block_%.tcl: $(VIEW_DATABASE) $(VIEWS)/$(DESIGN)_%.spef \
  constraints/func.sdc scripts/port_timing.tcl
	@mkdir -p $(@D)
	CORNER=$* DATABASE=$(abspath $<) SDC=$(abspath constraints/func.sdc) PLATFORM_DIR=$(PLATFORM_DIR) \
	SPEF=$(abspath $(VIEWS)/$(DESIGN)_$*.spef) OUTPUT=$(abspath $(@D)/block_$*.txt) OUTPUT_TCL=$(abspath $(@D)/block_$*.tcl) \
	$(VIEW_SCRIPT) scripts/port_timing.tcl > $(@D)/block_$*.log 2>&1 || { tail -20 $(@D)/block_$*.log; exit 1; }

$(MODEL_BUILD)/undriven/block_%.txt $(MODEL_BUILD)/undriven/block_%.tcl: $(VIEW_DATABASE) $(VIEWS)/$(DESIGN)_%.spef \
  $(MODEL_BUILD)/func_model.sdc scripts/port_timing.tcl
	@mkdir -p $(@D)
	CORNER=$* DATABASE=$(abspath $<) SDC=$(abspath $(MODEL_BUILD)/func_model.sdc) PLATFORM_DIR=$(PLATFORM_DIR) \
	SPEF=$(abspath $(VIEWS)/$(DESIGN)_$*.spef) OUTPUT=$(abspath $(@D)/block_$*.txt) OUTPUT_TCL=$(abspath $(@D)/block_$*.tcl) \
	$(VIEW_SCRIPT) scripts/port_timing.tcl > $(@D)/block_$*.log 2>&1 || { tail -20 $(@D)/block_$*.log; exit 1; }

$(MODEL_BUILD)/undriven/model_top.sdc: scripts/model_top.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	test $$(grep -c '^set_driving_cell' $<) -gt 0 && ! grep -q 'set_driving_cell' $@

# a top of the model alone, timed at each corner with the same budgets and drivers and
# without drivers; the models are named on the command line to check another copy
# (MODEL_SLOW=..., MODEL_FAST=...)
MODEL_FILE_slow = $(MODEL_SLOW)
MODEL_FILE_fast = $(MODEL_FAST)
MODEL_TABLES := $(foreach corner,slow fast,$(foreach drive,driven undriven,$(MODEL_BUILD)/$(drive)/block_$(corner).txt))

define top_session
CORNER=$(1) MODEL=$(abspath $(MODEL_FILE_$(1))) NETLIST=$(abspath $(MODEL_BUILD)/model_top.v) PLATFORM_DIR=$(PLATFORM_DIR) \
BLOCK_DATA=$(abspath $(MODEL_BUILD)/$(2)/block_$(1).tcl) SDC=$(abspath $(3)) \
OUTPUT=$(abspath $(MODEL_BUILD)/$(2)/top_$(1).txt) $(VIEW_SCRIPT) scripts/model_top.tcl \
  > $(MODEL_BUILD)/$(2)/top_$(1).log 2>&1 || { tail -20 $(MODEL_BUILD)/$(2)/top_$(1).log; exit 1; }
endef

model-check: $(MODEL_TABLES) $(MODEL_SLOW) $(MODEL_FAST) scripts/model_top.sdc $(MODEL_BUILD)/undriven/model_top.sdc \
  scripts/model_top.tcl scripts/model_check.py
	@mkdir -p build/reports
	$(PYTHON) scripts/model_check.py netlist $(MODEL_SLOW) -o $(MODEL_BUILD)/model_top.v
	$(call top_session,slow,driven,scripts/model_top.sdc)
	$(call top_session,slow,undriven,$(MODEL_BUILD)/undriven/model_top.sdc)
	$(call top_session,fast,driven,scripts/model_top.sdc)
	$(call top_session,fast,undriven,$(MODEL_BUILD)/undriven/model_top.sdc)
	$(PYTHON) scripts/model_check.py compare -o build/reports/model_check.txt \
	  --corner $(MODEL_SLOW) $(foreach drive,driven undriven,$(MODEL_BUILD)/$(drive)/block_slow.txt $(MODEL_BUILD)/$(drive)/top_slow.txt) \
	  --corner $(MODEL_FAST) $(foreach drive,driven undriven,$(MODEL_BUILD)/$(drive)/block_fast.txt $(MODEL_BUILD)/$(drive)/top_fast.txt)

# power report
# the sign-off's power table, activity and workload log of one run, with the netlist of the
# same run, and the load rate of every register bank from a trace of the workload on the RTL
# of this checkout
POWER_DIR ?= build/signoff/$(DESIGN)
POWER_NETLIST ?= $(POWER_DIR)/layout/final.v
POWER_BUILD := build/power
POWER_TRACE := $(POWER_BUILD)/trace.vcd
POWER_TRACE_LOG := $(POWER_BUILD)/trace.log
POWER_SCOPE := tb_power_trace.bench.dut
POWER_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
POWER_REPORT ?= $(POWER_BUILD)/power_report.txt

.PHONY: power-report power-report-fault

# a content stamp, so that the dump follows the netlist of another folder even when it is older
$(POWER_BUILD)/stamps/registers: FORCE $(POWER_NETLIST) scripts/power_report.py
	$(call stamp,$(abspath $(POWER_NETLIST)))

$(POWER_BUILD)/power_trace_registers.svh: $(POWER_BUILD)/stamps/registers
	$(PYTHON) scripts/power_report.py registers --netlist $(POWER_NETLIST) --scope $(POWER_SCOPE) -o $@

define power_report
$(PYTHON) scripts/power_report.py report --power $(1) --activity $(POWER_DIR)/activity/activity.tcl \
  --run-log $(POWER_DIR)/activity/run.log --netlist $(POWER_NETLIST) --liberty $(POWER_LIBERTY) \
  --trace $(POWER_TRACE) --trace-log $(POWER_TRACE_LOG) --scope $(POWER_SCOPE) \
  --command "make power-report POWER_DIR=$(POWER_DIR)" -o $(2)
endef

power-report: $(POWER_TRACE) $(POWER_TRACE_LOG) scripts/power_report.py
	$(call power_report,$(POWER_DIR)/power/instances.tsv,$(POWER_REPORT))

# the report must stop on a power table cut off in the middle of a line
power-report-fault: $(POWER_TRACE) $(POWER_TRACE_LOG) scripts/power_report.py
	head -c 12000000 $(POWER_DIR)/power/instances.tsv > $(POWER_BUILD)/instances_cut.tsv
	if $(call power_report,$(POWER_BUILD)/instances_cut.tsv,$(POWER_BUILD)/power_report_cut.txt) > /dev/null; \
	then echo "the fault was not found"; exit 1; else echo "the fault was found"; fi

# spare cells and decap
# the spares of the routed database held to their plan, with the decap cells by region, and
# the droop at a clk_core edge from the power table of a sign-off run (POWER_DIR), whose
# grade CORE_PERIOD_NS must name
CELL_CAPACITANCE := flow/cell_capacitance.txt
TYP_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
KIT_SPICE := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice
KIT_MODELS_SPICE := $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice
DROOP_BUDGET_MV := 24
DROOP_REPORT ?= build/reports/droop.txt
SPARE_CHECK = $(PYTHON) scripts/check_spares.py --list $(1) --def $(2) --spares flow/spares.txt \
  --plan $(PLAN_DIR)/plan.tcl --liberty $(TYP_LIBERTY) --capacitance $(CELL_CAPACITANCE) -o $(3)

.PHONY: spare-check spare-check-fault spare-reach spef-connectivity spef-connectivity-fault cell-capacitance cell-capacitance-check droop

# the layout that the list and the check read, the final one unless given
SPARE_DATABASE := $(RESULTS)/6_final.odb
SPARE_LAYOUT := $(RESULTS)/6_final.def
SPARE_STAMP := $(STAMPS)/spares

$(SPARE_STAMP): FORCE $(SPARE_DATABASE) scripts/spare_list.tcl
	$(call stamp,)

$(SPARE_LIST): $(SPARE_STAMP)
	@mkdir -p $(@D)
	DATABASE=$(abspath $(SPARE_DATABASE)) OUTPUT=$(abspath $@) $(LAYOUT_SCRIPT) scripts/spare_list.tcl \
	  > $(SPARE_BUILD)/list.log 2>&1 || { tail -20 $(SPARE_BUILD)/list.log; exit 1; }

spare-check: $(SPARE_LIST) $(SPARE_LAYOUT) flow/spares.txt scripts/check_spares.py $(CELL_CAPACITANCE)
	$(call SPARE_CHECK,$(SPARE_LIST),$(SPARE_LAYOUT),$(SPARE_BUILD)/check.txt) > $(SPARE_BUILD)/check.log \
	  || { cat $(SPARE_BUILD)/check.log; exit 1; }
	@sed -n '/^used spares/,$$p' $(SPARE_BUILD)/check.txt

# the check must fail on a cluster moved out of its lane, on a spare output that drives a net
# and on a spare listed with the wrong use
spare-check-fault: $(SPARE_LIST) $(SPARE_LAYOUT) scripts/spare_faults.py
	$(PYTHON) scripts/spare_faults.py --def $(SPARE_LAYOUT) --list $(SPARE_LIST) --output $(SPARE_BUILD)/faults
	for fault in moved loaded listed; do \
	  if $(call SPARE_CHECK,$(SPARE_BUILD)/faults/$$fault.txt,$(SPARE_BUILD)/faults/$$fault.def,$(SPARE_BUILD)/faults/$$fault.check) \
	    > $(SPARE_BUILD)/faults/$$fault.log; then echo "$$fault: the fault was not found"; exit 1; fi; \
	  echo "$$fault: the fault was found"; grep -m 2 '^FAIL' $(SPARE_BUILD)/faults/$$fault.check; \
	done

# the delay that a spare at the reach of the plan adds to a path at the slow corner, with the
# platform's signal wire
SIGNAL_WIRE := $(shell sed -n 's/^set_wire_rc -signal -resistance \(\S*\) -capacitance \(\S*\)/\1 \2/p' $(PLATFORM_DIR)/setRC.tcl)
SPARE_REACH := $(shell sed -n 's/^reach //p' flow/spares.txt)

spare-reach: scripts/spare_reach.py flow/spares.txt
	@mkdir -p build/reports
	$(PYTHON) scripts/spare_reach.py --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --distance $(SPARE_REACH) --wire-kohm-per-um $(word 1,$(SIGNAL_WIRE)) --wire-pf-per-um $(word 2,$(SIGNAL_WIRE)) \
	  -o build/reports/spare_reach.txt

# every net of the view parasitics joined by its resistors, the project's stand-in for
# sign-off's parasitics check on the one net where sign-off's extraction splits it
spef-connectivity: $(VIEWS)/$(DESIGN)_slow.spef $(VIEWS)/$(DESIGN)_fast.spef scripts/spef_connectivity.py
	@mkdir -p build/reports
	$(PYTHON) scripts/spef_connectivity.py $(VIEWS)/$(DESIGN)_slow.spef $(VIEWS)/$(DESIGN)_fast.spef \
	  -o build/reports/spef_connectivity.txt

# the check must fail on a copy with one resistor of a net taken out
spef-connectivity-fault: $(VIEWS)/$(DESIGN)_slow.spef scripts/spef_connectivity.py
	@mkdir -p build/reports
	awk '/^\*RES/ && !done {print; getline; done = 1; next} {print}' $< > build/reports/spef_cut.spef
	if $(PYTHON) scripts/spef_connectivity.py build/reports/spef_cut.spef -o build/reports/spef_cut.txt > /dev/null; \
	then echo "the fault was not found"; exit 1; else echo "the fault was found"; grep -m 1 '^FAIL' build/reports/spef_cut.txt; fi

# capacitance of every kit cell between the supplies, from its transistor netlist
CELL_CAPACITANCE_RUN = $(PYTHON) scripts/cell_capacitance.py --pdk-root $(PDK_ROOT) --netlist $(KIT_SPICE) \
  --liberty $(TYP_LIBERTY) --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --models $(KIT_MODELS_SPICE)/models \
  --spiceinit $(KIT_MODELS_SPICE)/.spiceinit -o $(1)

cell-capacitance:
	$(call CELL_CAPACITANCE_RUN,$(CELL_CAPACITANCE))

cell-capacitance-check:
	@mkdir -p $(SPARE_BUILD)
	$(call CELL_CAPACITANCE_RUN,$(SPARE_BUILD)/cell_capacitance.txt)
	cmp $(CELL_CAPACITANCE) $(SPARE_BUILD)/cell_capacitance.txt

droop: $(POWER_DIR)/power/instances.tsv $(POWER_DIR)/layout/final.v $(POWER_DIR)/layout/final.def \
  scripts/droop_estimate.py $(CELL_CAPACITANCE)
	@mkdir -p $(dir $(DROOP_REPORT))
	$(PYTHON) scripts/droop_estimate.py --power $(POWER_DIR)/power/instances.tsv --netlist $(POWER_DIR)/layout/final.v \
	  --def $(POWER_DIR)/layout/final.def --liberty $(POWER_LIBERTY) --capacitance $(CELL_CAPACITANCE) \
	  --plan $(PLAN_DIR)/plan.tcl --period-ns $(CORE_PERIOD_NS) \
	  --budget-mv $(DROOP_BUDGET_MV) --name "make droop POWER_DIR=$(POWER_DIR)" -o $(DROOP_REPORT)

# dynamic drop analysis
# the voltage between each cell's supply pins over the worst cycle, on the routed layout, from
# the power table and typical parasitics of a sign-off run (POWER_DIR) of the grade that
# DROP_PERIOD_NS names: func at the edge where every clock rises (ideal pins, every memory
# accessed, and the chip's grid between the pins and the supply), and scan shift
# the grade's period reaches the timer sessions alone; CORE_PERIOD_NS stays the layout's,
# since the flow's stages would otherwise run again at the grade's period
DROP_PERIOD_NS ?= $(CORE_PERIOD_NS)
DROP_DIR ?= build/reports/drop_$(DROP_PERIOD_NS)
DROP_DEF := $(RESULTS)/6_final.def
DROP_SPEF = $(POWER_DIR)/parasitics/typ_1p20V_25C.spef
# the chip case: each TopMetal1 strap (a pin group) joined to the supply by the chip grid's
# share, as the specification derives it (section Dynamic drop analysis, Supply boundary)
DROP_GROUP_R := 12.87
DROP_GROUP_L := 85.8e-9
DROP_ANALYSIS = $(PYTHON) scripts/dynamic_drop.py --def $(DROP_DEF) --lef $(LEFS) --liberty $(POWER_LIBERTY) \
  --capacitance $(CELL_CAPACITANCE) --resistance flow/grid_resistance.txt --plan $(PLAN_DIR)/plan.tcl \
  --budget-mv $(DROOP_BUDGET_MV)
DROP_FUNC = $(DROP_ANALYSIS) --mode func --power $(POWER_DIR)/power/instances.tsv --timing $(DROP_DIR)/timing_func.tsv \
  --static-report $(POWER_DIR)/ir/VDD.log $(POWER_DIR)/ir/VSS.log
DROP_ACTIVITY = $(POWER_DIR)/activity/activity.tcl
DROP_CASES := func func_memory func_gates func_chip shift shift_all
.PHONY: drop drop-checks drop-fault drop-decap-split

$(DROP_DIR)/timing_%.tsv: $(RESULTS)/6_final.odb scripts/drop_timing.tcl constraints/%.sdc $(POWER_DIR)/power/instances.tsv
	@mkdir -p $(@D)
	CORE_PERIOD_NS=$(DROP_PERIOD_NS) MODE=$* PLATFORM_DIR=$(PLATFORM_DIR) DATABASE=$(abspath $<) \
	  SDC=$(abspath constraints/$*.sdc) \
	  SPEF=$(abspath $(DROP_SPEF)) OUTPUT=$(abspath $@) POWER_OUTPUT=$(abspath $(DROP_DIR)/power_$*.tsv) \
	  $(LAYOUT_SCRIPT) scripts/drop_timing.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(DROP_DIR)/func.txt: $(DROP_DIR)/timing_func.tsv scripts/dynamic_drop.py flow/grid_resistance.txt $(DROP_DEF)
	$(DROP_FUNC) --name "func at $(DROP_PERIOD_NS) ns, pins held at the supply (make drop)" \
	  --map $(DROP_DIR)/func.png --current $(DROP_DIR)/func_current.csv --regions-out $(DROP_DIR)/func_regions.tsv \
	  --cells-out $(DROP_DIR)/func_cells.tsv --capacitance-out $(DROP_DIR)/func_capacitance.tsv -o $@ > $@.log

$(DROP_DIR)/func_memory.txt: $(DROP_DIR)/timing_func.tsv scripts/dynamic_drop.py flow/grid_resistance.txt $(DROP_DEF)
	$(DROP_FUNC) --memory-access --name "func at $(DROP_PERIOD_NS) ns, every memory accessed (make drop)" \
	  --regions-out $(DROP_DIR)/func_memory_regions.tsv -o $@ > $@.log

# every clock gate open in the cycle, as a bound on the banks that load together
$(DROP_DIR)/func_gates.txt: $(DROP_DIR)/timing_func.tsv scripts/dynamic_drop.py flow/grid_resistance.txt $(DROP_DEF)
	$(DROP_FUNC) --gates-open $(DROP_ACTIVITY) --name "func at $(DROP_PERIOD_NS) ns, every clock gate open (make drop)" \
	  --regions-out $(DROP_DIR)/func_gates_regions.tsv --cells-out $(DROP_DIR)/func_gates_cells.tsv -o $@ > $@.log

$(DROP_DIR)/func_chip.txt: $(DROP_DIR)/timing_func.tsv scripts/dynamic_drop.py flow/grid_resistance.txt $(DROP_DEF)
	$(DROP_FUNC) --boundary chip --group-r $(DROP_GROUP_R) --group-l $(DROP_GROUP_L) --cycles 4 \
	  --name "func at $(DROP_PERIOD_NS) ns, chip grid between the pins and the supply (make drop)" \
	  --current $(DROP_DIR)/func_chip_current.csv --regions-out $(DROP_DIR)/func_chip_regions.tsv -o $@ > $@.log

$(DROP_DIR)/shift.txt: $(DROP_DIR)/timing_shift.tsv scripts/dynamic_drop.py flow/grid_resistance.txt $(DROP_DEF)
	$(DROP_ANALYSIS) --mode shift --power $(DROP_DIR)/power_shift.tsv --timing $(DROP_DIR)/timing_shift.tsv \
	  --name "scan shift, half of the flip-flops toggling (make drop)" --map $(DROP_DIR)/shift.png \
	  --current $(DROP_DIR)/shift_current.csv --regions-out $(DROP_DIR)/shift_regions.tsv \
	  --cells-out $(DROP_DIR)/shift_cells.tsv -o $@ > $@.log

# scan shift with every flip-flop toggling at every edge, as a bound on the test patterns
$(DROP_DIR)/timing_shift_all.tsv: $(RESULTS)/6_final.odb scripts/drop_timing.tcl constraints/shift.sdc $(POWER_DIR)/power/instances.tsv
	@mkdir -p $(@D)
	CORE_PERIOD_NS=$(DROP_PERIOD_NS) MODE=shift SHIFT_TOGGLES=1.0 PLATFORM_DIR=$(PLATFORM_DIR) DATABASE=$(abspath $<) SDC=$(abspath constraints/shift.sdc) \
	  SPEF=$(abspath $(DROP_SPEF)) OUTPUT=$(abspath $@) POWER_OUTPUT=$(abspath $(DROP_DIR)/power_shift_all.tsv) \
	  $(LAYOUT_SCRIPT) scripts/drop_timing.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(DROP_DIR)/shift_all.txt: $(DROP_DIR)/timing_shift_all.tsv scripts/dynamic_drop.py flow/grid_resistance.txt $(DROP_DEF)
	$(DROP_ANALYSIS) --mode shift --shift-toggles 1.0 --power $(DROP_DIR)/power_shift_all.tsv \
	  --timing $(DROP_DIR)/timing_shift_all.tsv --name "scan shift, every flip-flop toggling (make drop)" \
	  --regions-out $(DROP_DIR)/shift_all_regions.tsv --cells-out $(DROP_DIR)/shift_all_cells.tsv -o $@ > $@.log

# every case of the grade; make -j4 drop runs them side by side
drop: $(foreach case,$(DROP_CASES),$(DROP_DIR)/$(case).txt)
	@for case in $(DROP_CASES); do echo "== $$case"; sed -n '/^region/,/^regions over/p' $(DROP_DIR)/$$case.txt; done

# the mesh and the model: rail nodes at half the step, 5 ps time steps, the decap cells
# removed, the TopMetal1 straps nearest x = 137 um cut, and the cuts raised by the metals'
# rise to 125 C (the process document gives the cuts none); the figures must grow without
# decap and without the straps, and halving either step must change no region's worst
# droop by more than 10%
drop-checks: $(DROP_DIR)/func.txt
	$(DROP_FUNC) --step-um 3.78 --name "func, rail nodes at 3.78 um" --regions-out $(DROP_DIR)/half_regions.tsv \
	  -o $(DROP_DIR)/check_half.txt > /dev/null
	$(DROP_FUNC) --no-decap --name "func, no decap" --regions-out $(DROP_DIR)/nodecap_regions.tsv \
	  -o $(DROP_DIR)/check_nodecap.txt > /dev/null
	$(DROP_FUNC) --cut-strap-um 137 --name "func, TopMetal1 straps at x 137 um cut" \
	  --regions-out $(DROP_DIR)/cut_regions.tsv -o $(DROP_DIR)/check_cut.txt > /dev/null
	$(DROP_FUNC) --time-step-ps 5 --name "func, 5 ps steps" --regions-out $(DROP_DIR)/fine_regions.tsv \
	  -o $(DROP_DIR)/check_fine.txt > /dev/null
	$(DROP_FUNC) --cut-scale 1.37 --name "func, cuts at 1.37 times" --regions-out $(DROP_DIR)/hot_regions.tsv \
	  -o $(DROP_DIR)/check_hot.txt > /dev/null
	$(PYTHON) scripts/drop_checks.py --base $(DROP_DIR)/func_regions.tsv --half $(DROP_DIR)/half_regions.tsv \
	  --no-decap $(DROP_DIR)/nodecap_regions.tsv --cut $(DROP_DIR)/cut_regions.tsv --fine-time $(DROP_DIR)/fine_regions.tsv \
	  --hot-cuts $(DROP_DIR)/hot_regions.tsv -o $(DROP_DIR)/checks.txt

# a probe of the no-decap check, one region: the base case, no decap, no decap in the region
# alone and outside it alone, and no decap against the base case at 2.5 ps steps and over
# three windows in a row, each with the droop of the region's worst cell at every step; the
# summary makes no verdict (make -j runs the cases side by side)
DROP_SPLIT_REGION ?= lane 7
DROP_SPLIT := $(DROP_DIR)/decap_split
DROP_SPLIT_CASES := base nodecap nodecap_in nodecap_outside base_fine nodecap_fine base_windows nodecap_windows
DROP_SPLIT_ARGS_base :=
DROP_SPLIT_ARGS_nodecap := --no-decap
DROP_SPLIT_ARGS_nodecap_in = --no-decap-in "$(DROP_SPLIT_REGION)"
DROP_SPLIT_ARGS_nodecap_outside = --no-decap-outside "$(DROP_SPLIT_REGION)"
DROP_SPLIT_ARGS_base_fine := --time-step-ps 2.5
DROP_SPLIT_ARGS_nodecap_fine := --no-decap --time-step-ps 2.5
DROP_SPLIT_ARGS_base_windows := --cycles 3
DROP_SPLIT_ARGS_nodecap_windows := --no-decap --cycles 3

$(DROP_SPLIT)/%.tsv: $(DROP_DIR)/func.txt scripts/dynamic_drop.py
	@mkdir -p $(@D)
	cell=$$(awk -F'\t' '$$1 == "$(DROP_SPLIT_REGION)" {print $$4}' $(DROP_DIR)/func_regions.tsv); \
	  test -n "$$cell" || { echo "no region $(DROP_SPLIT_REGION) in $(DROP_DIR)/func_regions.tsv"; exit 1; }; \
	  $(DROP_FUNC) $(DROP_SPLIT_ARGS_$*) --name "func, $*" --trace-cell "$$cell" --trace-out $(DROP_SPLIT)/$*_trace.tsv \
	  --regions-out $@.new -o $(DROP_SPLIT)/$*.txt > $(DROP_SPLIT)/$*.log && mv $@.new $@

drop-decap-split: $(foreach case,$(DROP_SPLIT_CASES),$(DROP_SPLIT)/$(case).tsv) scripts/decap_split.py
	$(PYTHON) scripts/decap_split.py --region "$(DROP_SPLIT_REGION)" \
	  $(foreach case,$(DROP_SPLIT_CASES),--case "$(case)=$(DROP_SPLIT)/$(case).tsv:$(DROP_SPLIT)/$(case)_trace.tsv") \
	  -o $(DROP_SPLIT)/summary.txt

# the analysis must stop on a grid resistance file that lacks a layer, and on a power table
# cut off in the middle of a line
drop-fault:
	@mkdir -p build/reports/drop_fault
	grep -v "^layer *Metal3" flow/grid_resistance.txt > build/reports/drop_fault/resistance.txt
	if $(PYTHON) scripts/dynamic_drop.py --def /dev/null --lef /dev/null --power /dev/null --timing /dev/null \
	  --liberty /dev/null --capacitance $(CELL_CAPACITANCE) --resistance build/reports/drop_fault/resistance.txt \
	  --plan /dev/null --mode func --budget-mv 24 --name fault -o build/reports/drop_fault/out.txt \
	  2> build/reports/drop_fault/err.txt; then echo "the fault was not found"; exit 1; fi
	grep -q "no sheet resistance for Metal3" build/reports/drop_fault/err.txt
	printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\nu_a\tsg13g2_inv_1\t1e-6\t2e-' \
	  > build/reports/drop_fault/power.tsv
	$(PYTHON) -c "import sys; sys.path.insert(0, 'scripts'); import dynamic_drop as d; \
	  exec('try:\n d.read_power(\"build/reports/drop_fault/power.tsv\")\nexcept d.InputError as e:\n print(e); sys.exit(0)\nsys.exit(1)')"
	@echo "the faults were found"

# timing with the drop
# setup and hold at both corners with each cell's delay raised by its analysed drop, func
# and shift, at the grade that DROP_PERIOD_NS names; each corner's factors come from the
# kit's Liberty of that corner at two supplies
DROP_LIBERTY_slow := sg13g2_stdcell_slow_1p08V_125C.lib sg13g2_stdcell_slow_1p35V_125C.lib
DROP_LIBERTY_fast := sg13g2_stdcell_fast_1p32V_m40C.lib sg13g2_stdcell_fast_1p65V_m40C.lib
DROP_VOLTS_slow := 1.08 1.35
DROP_VOLTS_fast := 1.32 1.65
DROP_SPEF_slow = $(POWER_DIR)/parasitics/slow_1p08V_125C.spef
DROP_SPEF_fast = $(POWER_DIR)/parasitics/fast_1p32V_m40C.spef
DROP_TIMING_CASES := func_slow func_fast func_gates_slow func_gates_fast shift_slow shift_fast shift_all_slow shift_all_fast
.PHONY: drop-timing derate-spice

define DROP_TIMING_RULES
$$(DROP_DIR)/derate_%_$(1).tsv: $$(DROP_DIR)/%.txt $$(DROP_DIR)/timing_func.tsv scripts/drop_derate.py
	$$(PYTHON) scripts/drop_derate.py --cells $$(DROP_DIR)/$$*_cells.tsv --timing $$(DROP_DIR)/timing_func.tsv \
	  --low $$(PLATFORM_DIR)/lib/$$(word 1,$$(DROP_LIBERTY_$(1))) --high $$(PLATFORM_DIR)/lib/$$(word 2,$$(DROP_LIBERTY_$(1))) \
	  --low-volts $$(word 1,$$(DROP_VOLTS_$(1))) --high-volts $$(word 2,$$(DROP_VOLTS_$(1))) -o $$@

$$(DROP_DIR)/slack_%_$(1).txt: $$(DROP_DIR)/derate_%_$(1).tsv $$(RESULTS)/6_final.odb scripts/drop_slack.tcl \
  constraints/func.sdc constraints/shift.sdc
	CORE_PERIOD_NS=$$(DROP_PERIOD_NS) MODE=$$* CORNER=$(1) PLATFORM_DIR=$$(PLATFORM_DIR) DATABASE=$$(abspath $$(RESULTS)/6_final.odb) \
	  SDC=$$(abspath constraints/$$(firstword $$(subst _, ,$$*)).sdc) SPEF=$$(abspath $$(DROP_SPEF_$(1))) DERATE=$$(abspath $$<) OUTPUT=$$(abspath $$@) \
	  $$(LAYOUT_SCRIPT) scripts/drop_slack.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
endef
$(foreach corner,slow fast,$(eval $(call DROP_TIMING_RULES,$(corner))))

drop-timing: $(foreach case,$(DROP_TIMING_CASES),$(DROP_DIR)/slack_$(case).txt)
	@for case in $(DROP_TIMING_CASES); do sed -n '1p;/^case/,/^verdict/p' $(DROP_DIR)/slack_$$case.txt; done

# the delay factors against the kit's SPICE models for seven cells, at both corners
derate-spice: scripts/derate_spice.py
	@mkdir -p build/reports/derate_spice
	$(PYTHON) scripts/derate_spice.py --pdk-root $(PDK_ROOT) --liberty-dir $(PLATFORM_DIR)/lib \
	  --work-dir build/reports/derate_spice -o build/reports/derate_spice.txt

# scan shift by the fraction of flip-flops toggling at an edge (0 is the clock alone) and the
# toggle limit, the largest fraction with every cell within the budget; the fraction where
# the line between the two fractions around the budget meets it is solved last, and the clock
# alone gets timing with its drop at both corners; shift and its typical parasitics are the
# same at both grades, so either grade's sign-off run serves as POWER_DIR
SHIFT_FRACTIONS := 0.00 0.10 0.25 0.50
SHIFT_FRACTION_DIR ?= build/reports/shift_fractions
SHIFT_FRACTION_TIMING = CORE_PERIOD_NS=$(DROP_PERIOD_NS) MODE=shift SHIFT_TOGGLES=$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
  DATABASE=$(abspath $(RESULTS)/6_final.odb) SDC=$(abspath constraints/shift.sdc) SPEF=$(abspath $(DROP_SPEF)) \
  OUTPUT=$(abspath $(SHIFT_FRACTION_DIR))/timing_$(1).tsv POWER_OUTPUT=$(abspath $(SHIFT_FRACTION_DIR))/power_$(1).tsv \
  $(LAYOUT_SCRIPT) scripts/drop_timing.tcl > $(SHIFT_FRACTION_DIR)/timing_$(1).tsv.log 2>&1 \
  || { tail -20 $(SHIFT_FRACTION_DIR)/timing_$(1).tsv.log; exit 1; }
SHIFT_FRACTION_DROP = $(DROP_ANALYSIS) --mode shift --shift-toggles $(1) --power $(SHIFT_FRACTION_DIR)/power_$(1).tsv \
  --timing $(SHIFT_FRACTION_DIR)/timing_$(1).tsv --name "scan shift, $(1) of the flip-flops toggling (make drop-shift-fractions)" \
  --regions-out $(SHIFT_FRACTION_DIR)/shift_$(1)_regions.tsv --cells-out $(SHIFT_FRACTION_DIR)/shift_$(1)_cells.tsv \
  -o $(SHIFT_FRACTION_DIR)/shift_$(1).txt > $(SHIFT_FRACTION_DIR)/shift_$(1).txt.log
SHIFT_FRACTION_CASES := $(foreach fraction,$(SHIFT_FRACTIONS),$(fraction)=$(SHIFT_FRACTION_DIR)/shift_$(fraction).txt)
.PHONY: drop-shift-fractions
.PRECIOUS: $(SHIFT_FRACTION_DIR)/timing_%.tsv

$(SHIFT_FRACTION_DIR)/timing_%.tsv: $(RESULTS)/6_final.odb scripts/drop_timing.tcl constraints/shift.sdc $(POWER_DIR)/power/instances.tsv
	@mkdir -p $(@D)
	$(call SHIFT_FRACTION_TIMING,$*)

$(SHIFT_FRACTION_DIR)/shift_%.txt: $(SHIFT_FRACTION_DIR)/timing_%.tsv scripts/dynamic_drop.py flow/grid_resistance.txt $(DROP_DEF)
	$(call SHIFT_FRACTION_DROP,$*)

define SHIFT_FRACTION_SLACK
.PRECIOUS: $$(SHIFT_FRACTION_DIR)/derate_%_$(1).tsv

$$(SHIFT_FRACTION_DIR)/derate_%_$(1).tsv: $$(SHIFT_FRACTION_DIR)/shift_%.txt scripts/drop_derate.py
	$$(PYTHON) scripts/drop_derate.py --cells $$(@D)/shift_$$*_cells.tsv --timing $$(@D)/timing_$$*.tsv \
	  --low $$(PLATFORM_DIR)/lib/$$(word 1,$$(DROP_LIBERTY_$(1))) --high $$(PLATFORM_DIR)/lib/$$(word 2,$$(DROP_LIBERTY_$(1))) \
	  --low-volts $$(word 1,$$(DROP_VOLTS_$(1))) --high-volts $$(word 2,$$(DROP_VOLTS_$(1))) -o $$@

$$(SHIFT_FRACTION_DIR)/slack_%_$(1).txt: $$(SHIFT_FRACTION_DIR)/derate_%_$(1).tsv $$(RESULTS)/6_final.odb scripts/drop_slack.tcl \
  constraints/shift.sdc
	CORE_PERIOD_NS=$$(DROP_PERIOD_NS) MODE="shift at $$*" CORNER=$(1) PLATFORM_DIR=$$(PLATFORM_DIR) \
	  DATABASE=$$(abspath $$(RESULTS)/6_final.odb) SDC=$$(abspath constraints/shift.sdc) SPEF=$$(abspath $$(DROP_SPEF_$(1))) \
	  DERATE=$$(abspath $$<) OUTPUT=$$(abspath $$@) $$(LAYOUT_SCRIPT) scripts/drop_slack.tcl > $$@.log 2>&1 \
	  || { tail -20 $$@.log; exit 1; }
endef
$(foreach corner,slow fast,$(eval $(call SHIFT_FRACTION_SLACK,$(corner))))

drop-shift-fractions: $(foreach fraction,$(SHIFT_FRACTIONS),$(SHIFT_FRACTION_DIR)/shift_$(fraction).txt) \
  $(foreach corner,slow fast,$(SHIFT_FRACTION_DIR)/slack_0.00_$(corner).txt) scripts/shift_fractions.py
	next=$$($(PYTHON) scripts/shift_fractions.py --next --budget-mv $(DROOP_BUDGET_MV) $(SHIFT_FRACTION_CASES)) || exit 1; \
	cases="$(SHIFT_FRACTION_CASES)"; \
	if [ "$$next" != none ]; then \
	  fresh=1; for fraction in $(SHIFT_FRACTIONS); do \
	    [ $(SHIFT_FRACTION_DIR)/shift_$$next.txt -nt $(SHIFT_FRACTION_DIR)/shift_$$fraction.txt ] || fresh=0; \
	  done; \
	  if [ $$fresh = 0 ]; then $(call SHIFT_FRACTION_TIMING,$${next}); $(call SHIFT_FRACTION_DROP,$${next}) || exit 1; fi; \
	  cases="$$cases $$next=$(SHIFT_FRACTION_DIR)/shift_$$next.txt"; \
	fi; \
	$(PYTHON) scripts/shift_fractions.py --budget-mv $(DROOP_BUDGET_MV) $$cases \
	  --command "make drop-shift-fractions POWER_DIR=$(POWER_DIR) DROP_PERIOD_NS=$(DROP_PERIOD_NS)" \
	  -o $(SHIFT_FRACTION_DIR)/summary.txt
	@for corner in slow fast; do sed -n '1p;/^case/,/^verdict/p' $(SHIFT_FRACTION_DIR)/slack_0.00_$$corner.txt; done

# per-cycle trace of the workload
# a zero-delay run of the routed netlist of a sign-off run (POWER_DIR) in the testbench's
# workload at the grade's period (DROP_PERIOD_NS) gives each cell's transitions in every
# clk_core cycle; each transition draws the charge that the power table, the activity and the
# Liberty give it, so each region's charge is known cycle by cycle. The worst cycles of each
# region and of the block are solved by the drop analysis beside the average case (func). The
# regions are those of the func case, which runs first.
TRACE_DIR ?= build/reports/trace_$(DROP_PERIOD_NS)
TRACE_WORST := 5
TRACE_KEEP := 8
TRACE_BATCH := 4
TRACE_RUNS := traffic rates overflow long_gap neighbours handover_hold registers reset_1 reset_2
TRACE_RUN_workload := +test=workload +measure
TRACE_RUN_traffic := +test=traffic +ready=random +seed=1
TRACE_RUN_rates := +test=rates
TRACE_RUN_overflow := +test=overflow +overflow
TRACE_RUN_long_gap := +test=long_gap
TRACE_RUN_neighbours := +test=neighbours
TRACE_RUN_handover_hold := +test=handover_hold
TRACE_RUN_registers := +test=registers
TRACE_RUN_reset_1 := +test=reset +seed=1
TRACE_RUN_reset_2 := +test=reset +seed=2
.PHONY: trace-cycles trace-rank drop-cycles drop-cycles-arrival trace-runs drop-runs trace-fault

$(TRACE_DIR)/cells.v: $(POWER_NETLIST) scripts/cycle_trace.py scripts/liberty_models.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/cycle_trace.py models $(TYP_LIBERTY) --netlist $(POWER_NETLIST) -o $@

# the regions come from the func case, which a change of the drop analysis alone runs again,
# so the table waits for it and does not follow it
$(TRACE_DIR)/table.tsv $(TRACE_DIR)/cycle_trace_memories.svh $(TRACE_DIR)/rates.tsv &: $(TRACE_DIR)/cells.v \
  $(POWER_DIR)/power/instances.tsv $(DROP_ACTIVITY) scripts/cycle_trace.py scripts/power_report.py | $(DROP_DIR)/func.txt
	$(PYTHON) scripts/cycle_trace.py table --netlist $(POWER_NETLIST) --power $(POWER_DIR)/power/instances.tsv \
	  --activity $(DROP_ACTIVITY) --liberty $(POWER_LIBERTY) --regions $(DROP_DIR)/func_cells.tsv --models $< \
	  --memories-out $(TRACE_DIR)/cycle_trace_memories.svh --rates-out $(TRACE_DIR)/rates.tsv -o $(TRACE_DIR)/table.tsv \
	  > $(TRACE_DIR)/table.txt || { cat $(TRACE_DIR)/table.txt; exit 1; }
	@cat $(TRACE_DIR)/table.txt

trace-cycles: $(TRACE_DIR)/workload/summary.txt

# the chosen cycles' file is written only when it changes, so that it does not follow the report
$(TRACE_DIR)/worst_cycles.tsv: $(TRACE_DIR)/cycles.txt
	@test -f $@ || { echo "$@ is missing, where $< exists"; exit 1; }

$(TRACE_DIR)/cycles.txt: $(TRACE_DIR)/workload/summary.txt $(TRACE_DIR)/rates.tsv \
  $(POWER_DIR)/power/instances.tsv scripts/cycle_rank.py scripts/cycle_trace.py scripts/power_report.py
	$(PYTHON) scripts/cycle_rank.py rank --trace $(TRACE_DIR)/workload --log $(TRACE_DIR)/workload.log \
	  --power $(POWER_DIR)/power/instances.tsv --rates $(TRACE_DIR)/rates.tsv --period-ns $(DROP_PERIOD_NS) \
	  --count $(TRACE_WORST) --name "workload at $(DROP_PERIOD_NS) ns (make trace-rank POWER_DIR=$(POWER_DIR))" \
	  --cycles-out $(TRACE_DIR)/worst_cycles.tsv -o $(TRACE_DIR)/cycles.txt > $(TRACE_DIR)/cycles.txt.log \
	  || { cat $(TRACE_DIR)/cycles.txt.log; exit 1; }

trace-rank: $(TRACE_DIR)/cycles.txt
	@sed -n '/^Average/,/^memories (mW)/p;/^transitions of/p;/^regions whose cells differ/p' $<

$(TRACE_DIR)/drop.txt: $(TRACE_DIR)/worst_cycles.tsv $(DROP_DIR)/func.txt $(DROP_DIR)/timing_func.tsv \
  scripts/dynamic_drop.py flow/grid_resistance.txt $(DROP_DEF)
	$(DROP_FUNC) --cycle-charge $(TRACE_DIR)/worst_cycles.tsv --cycle-batch $(TRACE_BATCH) \
	  --average $(DROP_DIR)/func_regions.tsv \
	  --name "func at $(DROP_PERIOD_NS) ns, the workload's worst traced cycles (make drop-cycles)" \
	  --regions-out $(TRACE_DIR)/drop_regions.tsv --cells-out $(TRACE_DIR)/drop_cells.tsv \
	  --cycles-out $(TRACE_DIR)/drop_cycles.tsv -o $@ > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

drop-cycles: $(TRACE_DIR)/drop.txt
	@sed -n '/^Worst of the traced cycles/,/^regions over/p' $<

# the same cycles with each register's data-pin charge over its data's arrival window, the
# driving cell's output window, in place of its clock's edge
$(TRACE_DIR)/drop_arrival.txt: $(TRACE_DIR)/worst_cycles.tsv $(DROP_DIR)/func.txt $(DROP_DIR)/timing_func.tsv \
  scripts/dynamic_drop.py flow/grid_resistance.txt $(DROP_DEF)
	$(DROP_FUNC) --cycle-charge $(TRACE_DIR)/worst_cycles.tsv --cycle-batch $(TRACE_BATCH) --data-pins arrival \
	  --average $(DROP_DIR)/func_regions.tsv \
	  --name "func at $(DROP_PERIOD_NS) ns, the workload's worst traced cycles, data pins at their data's arrival (make drop-cycles-arrival)" \
	  --regions-out $(TRACE_DIR)/drop_arrival_regions.tsv --cells-out $(TRACE_DIR)/drop_arrival_cells.tsv \
	  --cycles-out $(TRACE_DIR)/drop_arrival_cycles.tsv -o $@ > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

drop-cycles-arrival: $(TRACE_DIR)/drop_arrival.txt
	@sed -n '/^Worst of the traced cycles/,/^regions over/p' $<

# the other testbench runs, each cycle's charge by region against the workload's worst
$(TRACE_DIR)/runs.txt: $(foreach run,$(TRACE_RUNS),$(TRACE_DIR)/$(run)/summary.txt) $(TRACE_DIR)/workload/summary.txt \
  scripts/cycle_rank.py scripts/cycle_trace.py
	$(PYTHON) scripts/cycle_rank.py compare --workload $(TRACE_DIR)/workload \
	  --runs $(foreach run,$(TRACE_RUNS),$(run)=$(TRACE_DIR)/$(run)) --name "at $(DROP_PERIOD_NS) ns" -o $@

trace-runs: $(TRACE_DIR)/runs.txt

# a run whose worst cycle draws more than the workload's in a region has its own worst cycles
# solved; TRACE_SOLVED_RUNS must name every such run of the comparison (on release 2.1 at
# 130 MHz, every run)
TRACE_SOLVED_RUNS := $(TRACE_RUNS)

.PRECIOUS: $(TRACE_DIR)/%/ranked.txt $(TRACE_DIR)/%/worst_cycles.tsv

$(TRACE_DIR)/%/worst_cycles.tsv: $(TRACE_DIR)/%/ranked.txt
	@test -f $@ || { echo "$@ is missing, where $< exists"; exit 1; }

$(TRACE_DIR)/%/ranked.txt: $(TRACE_DIR)/%/summary.txt scripts/cycle_rank.py scripts/cycle_trace.py
	$(PYTHON) scripts/cycle_rank.py rank --trace $(TRACE_DIR)/$* --log $(TRACE_DIR)/$*.log --period-ns $(DROP_PERIOD_NS) \
	  --count $(TRACE_WORST) --name "$* at $(DROP_PERIOD_NS) ns (make drop-runs)" \
	  --cycles-out $(TRACE_DIR)/$*/worst_cycles.tsv -o $(TRACE_DIR)/$*/ranked.txt > $(TRACE_DIR)/$*/ranked.txt.log \
	  || { cat $(TRACE_DIR)/$*/ranked.txt.log; exit 1; }

$(TRACE_DIR)/%/drop.txt: $(TRACE_DIR)/%/worst_cycles.tsv $(DROP_DIR)/func.txt $(DROP_DIR)/timing_func.tsv \
  scripts/dynamic_drop.py flow/grid_resistance.txt $(DROP_DEF)
	$(DROP_FUNC) --cycle-charge $< --cycle-batch $(TRACE_BATCH) --average $(DROP_DIR)/func_regions.tsv \
	  --name "func at $(DROP_PERIOD_NS) ns, the worst traced cycles of the run $* (make drop-runs)" \
	  --regions-out $(@D)/drop_regions.tsv --cells-out $(@D)/drop_cells.tsv --cycles-out $(@D)/drop_cycles.tsv \
	  -o $@ > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

drop-runs: $(TRACE_DIR)/runs.txt $(foreach run,$(TRACE_SOLVED_RUNS),$(TRACE_DIR)/$(run)/drop.txt)
	@above=$$(sed -n "s/^runs whose worst cycle draws more than the workload's in a region: //p" $<); \
	[ -n "$$above" ] || { echo "$<: no verdict line"; exit 1; }; \
	for run in $$(echo $$above | tr ',' ' '); do \
	  [ "$$run" = none ] || case " $(TRACE_SOLVED_RUNS) " in *" $$run "*) ;; \
	    *) echo "$$run draws more than the workload in a region and is not in TRACE_SOLVED_RUNS"; exit 1;; esac; \
	done
	@for run in $(TRACE_SOLVED_RUNS); do echo "== $$run"; \
	  sed -n '/^Worst of the traced cycles/,/^regions over/p' $(TRACE_DIR)/$$run/drop.txt; done

# the comparison must pass on a small trace of one cell a region that matches its power table,
# and fail on a power table whose lane 3 draws a fifth more and on a cycle table cut off in a
# line; the files are written here, so the check runs without a sign-off run
TRACE_FAULT := build/reports/trace_fault
TRACE_FAULT_RANK = $(PYTHON) scripts/cycle_rank.py rank --trace $(TRACE_FAULT)/$(1) --log $(TRACE_FAULT)/bench.log \
  --power $(TRACE_FAULT)/$(2) --rates $(TRACE_FAULT)/rates.tsv --period-ns 10 --count 1 --name $(1) \
  --cycles-out $(TRACE_FAULT)/$(1)_worst.tsv -o $(TRACE_FAULT)/$(1).txt > $(TRACE_FAULT)/$(1).log 2>&1

trace-fault: scripts/cycle_rank.py
	rm -rf $(TRACE_FAULT) && mkdir -p $(TRACE_FAULT)/good $(TRACE_FAULT)/cut
	echo "BENCH PASS" > $(TRACE_FAULT)/bench.log
	printf 'first edge 5.000 ns\nend 35.000 ns\ncycles 3\nslots 8\ntransitions 30\ncomplete\n' > $(TRACE_FAULT)/good/summary.txt
	regions="lane_0 lane_1 lane_2 lane_3 lane_4 lane_5 lane_6 lane_7 spine scorer"; \
	{ printf 'cycle\tstart_ns'; for region in $$regions; do printf '\t%s' "$$region" | tr _ ' '; done; \
	  printf '\tblock\tfalling\n'; \
	  for cycle in 0 1 2 3; do printf '%s\t%s' $$cycle $$((5 + 10 * cycle)); \
	    for region in $$regions; do printf '\t%s' $$((8 + cycle % 2)); done; printf '\t%s\t0\n' $$((80 + 10 * (cycle % 2))); done; \
	} > $(TRACE_FAULT)/good/cycles.tsv; \
	printf 'instance\tgroup\tmain_pc\tfalling_pc\n' > $(TRACE_FAULT)/good/cells.tsv; \
	printf 'instance\toutput\ttransitions\n' > $(TRACE_FAULT)/good/pins.tsv; \
	printf 'instance\toutput\tpin\trate\n' > $(TRACE_FAULT)/rates.tsv; \
	printf 'cycle\tinstance\tmain_fc\tfalling_fc\n# cycle 1\n' > $(TRACE_FAULT)/good/worst.tsv; \
	printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n' > $(TRACE_FAULT)/power.tsv; \
	for region in $$regions; do \
	  printf 'u_%s\t%s\t25\t0\n' $$region "$$(echo $$region | tr _ ' ')" >> $(TRACE_FAULT)/good/cells.tsv; \
	  printf 'u_%s\t0\t3\n' $$region >> $(TRACE_FAULT)/good/pins.tsv; \
	  printf 'u_%s\t0\tY\t1e+08\n' $$region >> $(TRACE_FAULT)/rates.tsv; \
	  printf '1\tu_%s\t9000\t0\n' $$region >> $(TRACE_FAULT)/good/worst.tsv; \
	  printf 'u_%s\tsg13g2_inv_1\t0.001\t0\t0\t0.001\n' $$region >> $(TRACE_FAULT)/power.tsv; \
	done
	$(call TRACE_FAULT_RANK,good,power.tsv) || { cat $(TRACE_FAULT)/good.log; echo "the check fails on a good trace"; exit 1; }
	awk -F '\t' -v OFS='\t' '$$1 == "u_lane_3" {$$3 = $$3 * 1.2} {print}' $(TRACE_FAULT)/power.tsv > $(TRACE_FAULT)/changed.tsv
	cp -r $(TRACE_FAULT)/good $(TRACE_FAULT)/power
	if $(call TRACE_FAULT_RANK,power,changed.tsv); then echo "the changed power table was not found"; exit 1; fi
	grep "^lane 3 .*DIFFERS" $(TRACE_FAULT)/power.txt
	cp $(TRACE_FAULT)/good/* $(TRACE_FAULT)/cut/
	head -c $$(( $$(stat -c %s $(TRACE_FAULT)/good/cycles.tsv) - 20 )) $(TRACE_FAULT)/good/cycles.tsv > $(TRACE_FAULT)/cut/cycles.tsv
	if $(call TRACE_FAULT_RANK,cut,power.tsv); then echo "the cut trace was not found"; exit 1; fi
	grep "ends inside a line" $(TRACE_FAULT)/cut.log
	@echo "the faults were found"

# current at the supply pins and decap by region, for the chip's own dynamic drop analysis
DROP_DIR_130 := build/reports/drop_$(GRADE_PERIOD_130)
DROP_DIR_150 := build/reports/drop_$(GRADE_PERIOD_150)
CURRENT_VIEWS := $(foreach case,func_130 func_150 shift,$(DESIGN)_current_$(case).csv) $(DESIGN)_decap.tsv

current-view:
	$(MAKE) --no-print-directory $(DROP_DIR_130)/func.txt DROP_PERIOD_NS=$(GRADE_PERIOD_130)
	$(MAKE) --no-print-directory $(DROP_DIR_150)/func.txt $(DROP_DIR_150)/shift.txt DROP_PERIOD_NS=$(GRADE_PERIOD_150) \
	  POWER_DIR=build/signoff/mulloway_acq_150
	@mkdir -p $(VIEWS)
	$(PYTHON) scripts/current_view.py --prefix $(VIEWS)/$(DESIGN) --capacitance $(DROP_DIR_150)/func_capacitance.tsv \
	  --layout "routed DEF sha256 $$(sha256sum $(DROP_DEF) | cut -c1-16)" \
	  --case "func_130=$(DROP_DIR_130)/func_current.csv:func at 130 MHz, the clk_core edge at which clk_div2 and clk_div4 rise" \
	  --case "func_150=$(DROP_DIR_150)/func_current.csv:func at 150 MHz, the clk_core edge at which clk_div2 and clk_div4 rise" \
	  --case "shift=$(DROP_DIR_150)/shift_current.csv:scan shift at 25 MHz, half of the flip-flops toggling at a scan_clk edge"

# the committed copy
store-current-view: current-view
	cp $(foreach view,$(CURRENT_VIEWS),$(VIEWS)/$(view)) views/

# verification
# one sign-off for each grade; each configuration sets clk_core's period of its own, so the
# layout's is kept out of the command's environment
SIGNOFF_CONFIG := signoff/mulloway_acq.toml
SIGNOFF_150_CONFIG := signoff/mulloway_acq_150.toml
SIGNOFF_RUN = env -u CORE_PERIOD_NS signoff run $(SIGNOFF_CONFIG)
SIGNOFF_150_RUN = env -u CORE_PERIOD_NS signoff run $(SIGNOFF_150_CONFIG)
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: test ci signoff signoff-preflight signoff-preflight-fault signoff-steps cases model-test function function-150 early placed-checks check-stages picture picture-routed rebuilt-views

cases:
	$(PYTHON) model/cases.py

model-test:
	$(PYTHON) model/weight_table.py --check
	$(PYTHON) -m pytest -q -p no:cacheprovider tests

function:
	$(SIGNOFF_RUN) --only $(FUNCTION_CHECKS) --out build/signoff/function

# the bench at the 150 MHz grade's period
function-150:
	$(SIGNOFF_150_RUN) --only lock,design,bench --out build/signoff/function_150

early: $(BUILD)/placed.def
	$(SIGNOFF_RUN) --early $(BUILD)/placed.def --out build/signoff/early

# macro legality, supply connections and legal placement of the placed design
placed-checks: $(BUILD)/placed.def
	$(SIGNOFF_RUN) --only placement,macros,grid -D layout=$(BUILD)/placed.def --out build/signoff/placed

# slack, overflow, router violations and antennas of the routed design against the pending list
check-stages: stage-report
	$(PYTHON) scripts/check_stages.py $(BUILD)/reports/stages.txt

# the committed views against fresh ones
rebuilt-views: views-base
	$(SIGNOFF_RUN) --only rebuilt --out build/signoff/rebuilt

picture: $(BUILD)/placed.def
	$(PYTHON) scripts/layout_picture.py --def $(BUILD)/placed.def --lef $(LEFS) -o $(BUILD)/placed.png

# the routed layout, with the decap cells pale and the spares black
picture-routed: $(RESULTS)/6_final.def
	$(PYTHON) scripts/layout_picture.py --def $< --lef $(LEFS) -o $(BUILD)/routed.png

test: model-test function function-150 start-events scan-midrun reset-clear

# the whole sign-off at both grades after the project's own checks; both run, and the droop
# estimate, the drop analysis, its timing and the current view follow, even when one fails
# SIGNOFF_FLAGS=--record writes the figures to runs/signoff.csv, and --release applies the release bars
SIGNOFF_FLAGS ?=

# what the recipe's steps call, checked before any of them starts; one sign-off configuration
# takes about 31 GB at its peak, and the drop analysis runs four solves of about 3 GB beside
# each other after it
SIGNOFF_EXES = $(TOOL_EXES) signoff yosys klayout timeout sha256sum
SIGNOFF_MODULES := numpy scipy
SIGNOFF_PATHS = $(FLOW_HOME)/Makefile $(PLATFORM_DIR)/lib $(SRAM_DIR)/lib $(PDK_ROOT)/ihp-sg13g2/libs.tech
SIGNOFF_MEMORY_GB := 34

signoff-preflight:
	@missing=""; \
	for exe in $(SIGNOFF_EXES); do command -v $$exe > /dev/null || missing="$$missing $$exe"; done; \
	for module in $(SIGNOFF_MODULES); do $(PYTHON) -c "import $$module" 2> /dev/null || missing="$$missing python3:$$module"; done; \
	for path in $(SIGNOFF_PATHS); do [ -e $$path ] || missing="$$missing $$path"; done; \
	if [ -n "$$missing" ]; then echo "signoff: missing:$$missing"; exit 1; fi; \
	available=$$(awk '/^MemAvailable/ { print int($$2 / 1048576) }' /proc/meminfo); \
	if [ "$$available" -lt $(SIGNOFF_MEMORY_GB) ]; then \
	  echo "signoff: $$available GB of memory available, $(SIGNOFF_MEMORY_GB) GB needed"; exit 1; fi; \
	echo "signoff: every tool and module found, $$available GB of memory available"

# the check must name a module and a tool that are missing
signoff-preflight-fault:
	@if $(MAKE) --no-print-directory signoff-preflight SIGNOFF_MODULES="numpy missing_module" \
	  SIGNOFF_EXES="signoff missing-tool" SIGNOFF_MEMORY_GB=0 > build/preflight_fault.log 2>&1; then \
	  echo "the fault was not found"; exit 1; fi
	grep -q "missing: missing-tool python3:missing_module" build/preflight_fault.log
	@echo "the fault was found"

signoff: signoff-preflight
	$(MAKE) --no-print-directory signoff-steps

signoff-steps: gds views-base router-check check-floorplan check-stages reset-release clock-report model-check equiv xcheck \
  scan-sim reset-seeds gate-activity release-compare release-compare-fault spare-check spef-connectivity
	status=0; \
	$(SIGNOFF_RUN) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF_150_RUN) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory droop CORE_PERIOD_NS=$(GRADE_PERIOD_130) || status=1; \
	$(MAKE) --no-print-directory droop CORE_PERIOD_NS=$(GRADE_PERIOD_150) POWER_DIR=build/signoff/mulloway_acq_150 \
	  DROOP_REPORT=build/reports/droop_150.txt || status=1; \
	$(MAKE) --no-print-directory -k -j4 drop DROP_PERIOD_NS=$(GRADE_PERIOD_130) || status=1; \
	$(MAKE) --no-print-directory -k -j4 drop DROP_PERIOD_NS=$(GRADE_PERIOD_150) POWER_DIR=build/signoff/mulloway_acq_150 \
	  || status=1; \
	$(MAKE) --no-print-directory -k -j4 drop-timing DROP_PERIOD_NS=$(GRADE_PERIOD_130) || status=1; \
	$(MAKE) --no-print-directory -k -j4 drop-timing DROP_PERIOD_NS=$(GRADE_PERIOD_150) POWER_DIR=build/signoff/mulloway_acq_150 \
	  || status=1; \
	$(MAKE) --no-print-directory current-view || status=1; \
	exit $$status

ci: test signoff-preflight-fault drop-fault gds router-check check-floorplan placed-checks early check-stages reset-release reset-release-fault clock-report equiv xcheck scan-sim \
  reset-seeds gate-activity release-compare release-compare-fault start-events-fault scan-midrun-fault reset-clear-fault spare-check cell-capacitance-check views-base spef-connectivity model-check rebuilt-views

# simulation and equivalence checks of the routed netlist
VERIFY_DATABASE := $(RESULTS)/6_final.odb
include tools/verify.mk
