FLOW_SAVED_GOAL := $(.DEFAULT_GOAL)
PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
NUM_CORES ?= 8
RTL_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))

FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/dragontail_cdr/base
FLOW_REPORTS = $(FLOW_BUILD)/dragontail_cdr
FLOW_STAMPS = $(FLOW_BUILD)/stamps
FLOW_CONFIG = $(PROJECT_DIR)/flow/config.mk
OPENROAD ?= openroad

# The platform overwrites DONT_USE_CELLS in its own config, so the list goes on make's command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Yosys's abc hangs with TERM unset and a long TMPDIR.
ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_CONFIG) PROJECT_DIR=$(PROJECT_DIR) WORK_HOME=$(FLOW_BUILD) \
	NUM_CORES=$(NUM_CORES) VERILOG_FILES='$(RTL_FILES)' DONT_USE_CELLS='$(FLOW_DONT_USE)'
ORFS_PYTHON = env TMPDIR=/tmp $(OPENROAD) -python -no_splash -exit -threads $(NUM_CORES)
flow_time = env time -f '$(1): elapsed %e s, peak memory %M kB' -a -o $(FLOW_REPORTS)/stage_times.txt

# content stamps
# A stamp changes only when the content of its inputs does, so a stage reruns on a real change and not
# on a touched file. The third argument is a command whose output counts as an input too.
define content_stamp
$(FLOW_STAMPS)/$(1).sha: FORCE $(4)
	@mkdir -p $$(@D) $(FLOW_REPORTS)
	@{ sha256sum $(2) 2>&1; $(3); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Synthesis reads only the part of the config above its timing corners.
SYNTH_SETTINGS = sed '/^\# timing corners/,$$$$d' $(FLOW_CONFIG); echo '$(FLOW_DONT_USE)'
STAGE_SETTINGS = cat $(FLOW_CONFIG); echo '$(FLOW_DONT_USE)'

$(eval $(call content_stamp,synth,$(RTL_FILES) $(PROJECT_DIR)/constraints/flow.sdc $(PROJECT_DIR)/constraints/func.sdc \
	$(PROJECT_DIR)/flow/synth_registers.tcl,\
	$(SYNTH_SETTINGS)))
$(eval $(call content_stamp,floorplan,$(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc \
	$(PROJECT_DIR)/flow/floorplan.py $(PROJECT_DIR)/flow/scan_replace.tcl $(PROJECT_DIR)/flow/pdn.tcl,\
	$(STAGE_SETTINGS),$(FLOW_RESULTS)/1_synth.odb))
$(eval $(call content_stamp,place,$(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc \
	$(PROJECT_DIR)/flow/spare_cells.py $(PROJECT_DIR)/flow/scan_stitch.tcl,$(STAGE_SETTINGS),$(FLOW_RESULTS)/2_floorplan.odb))
$(eval $(call content_stamp,detail,$(FLOW_RESULTS)/3_3_place_gp.odb $(PROJECT_DIR)/flow/place_repair.tcl \
	$(PROJECT_DIR)/flow/connect_supplies.tcl,$(STAGE_SETTINGS),$(FLOW_RESULTS)/3_3_place_gp.odb))

.PHONY: FORCE synth floorplan place place-report ci-place check-floorplan check-cases flow-settings
FORCE:

# synthesis
synth: $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc &: $(FLOW_STAMPS)/synth.sha
	$(call flow_time,synthesis) $(ORFS) do-yosys-canonicalize do-yosys do-1_synth

# floorplan
floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc &: $(FLOW_STAMPS)/floorplan.sha
	$(call flow_time,outline) $(ORFS_PYTHON) $(PROJECT_DIR)/flow/floorplan.py outline \
		$(FLOW_RESULTS)/1_synth.odb $(FLOW_REPORTS)
	$(call flow_time,floorplan and scan flops) $(ORFS) do-2_1_floorplan
	$(call flow_time,macros and pins) $(ORFS_PYTHON) $(PROJECT_DIR)/flow/floorplan.py place \
		$(FLOW_RESULTS)/2_1_floorplan.odb $(FLOW_RESULTS)/2_2_floorplan_macro.odb
	$(call flow_time,taps and power grid) $(ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# placement
# The floorplan places every pin, so the flow's own pin placement is skipped. Its input is the floorplan
# with the spare-cell clusters fixed in place, so that global placement flows around them.
place: $(FLOW_RESULTS)/3_place.odb

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_STAMPS)/place.sha
	rm -f $(FLOW_RESULTS)/3_2_place_iop.odb
	$(call flow_time,spare cells) $(ORFS_PYTHON) $(PROJECT_DIR)/flow/spare_cells.py \
		$(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/3_2_place_iop.odb $(FLOW_REPORTS)
	$(call flow_time,global placement and scan chains) $(ORFS) do-3_3_place_gp

$(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc &: $(FLOW_STAMPS)/detail.sha
	$(call flow_time,repair and detailed placement) $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# clock tree and routing
# These stages read their own config on top of the common one, so their settings leave the stamps of
# synthesis, floorplan and placement alone.
LAYOUT_CONFIG = $(PROJECT_DIR)/flow/config_layout.mk
ORFS_LAYOUT = $(ORFS) DESIGN_CONFIG=$(LAYOUT_CONFIG)
LAYOUT_SETTINGS = cat $(FLOW_CONFIG) $(LAYOUT_CONFIG); echo '$(FLOW_DONT_USE)'

$(eval $(call content_stamp,cts,$(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc \
	$(PROJECT_DIR)/constraints/flow.sdc $(PROJECT_DIR)/constraints/func.sdc $(PROJECT_DIR)/constraints/shift.sdc \
	$(PROJECT_DIR)/flow/cts_pre.tcl \
	$(PROJECT_DIR)/flow/cts_post.tcl $(PROJECT_DIR)/flow/clock_tree.tcl $(PROJECT_DIR)/flow/hold_repair.tcl,\
	$(LAYOUT_SETTINGS),$(FLOW_RESULTS)/3_place.odb))
$(eval $(call content_stamp,grt,$(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc $(PROJECT_DIR)/flow/grt_pre.tcl,\
	$(LAYOUT_SETTINGS),$(FLOW_RESULTS)/4_cts.odb))
$(eval $(call content_stamp,route,$(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc,\
	$(LAYOUT_SETTINGS),$(FLOW_RESULTS)/5_1_grt.odb))
$(eval $(call content_stamp,final,$(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_4_eco.sdc \
	$(PROJECT_DIR)/flow/final_pre.tcl $(PROJECT_DIR)/flow/final_names.tcl,$(LAYOUT_SETTINGS),$(FLOW_RESULTS)/5_4_eco.odb))

.PHONY: cts grt route final layout-picture cts-report grt-report route-report

# Hold is repaired one corner and one mode a session, after the tree's setup repair with both corners:
# the APB tree is first padded against clk_in in shift at SS, then hold is repaired in func at FF and in
# shift at FF and SS. The last step reports func at both corners again.
hold_run = $(call flow_time,$(1)) $(ORFS_LAYOUT) run RUN_SCRIPT=$(PROJECT_DIR)/flow/hold_repair.tcl \
	RUN_LOG_NAME_STEM=$(1) HOLD_IN=$(FLOW_RESULTS)/$(2).odb HOLD_OUT=$(FLOW_RESULTS)/$(3).odb \
	HOLD_CORNER=$(4) HOLD_SDC=$(PROJECT_DIR)/constraints/$(5).sdc HOLD_FREE_TEST_MODE=$(if $(filter shift,$(5)),1,0) \
	HOLD_BALANCE_PCLK=$(6)

cts: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc &: $(FLOW_STAMPS)/cts.sha
	$(call flow_time,clock tree and setup repair) $(ORFS_LAYOUT) do-4_1_cts
	rm -f $(FLOW_RESULTS)/4_cts.odb
	$(call hold_run,4_2_pclk,4_1_cts,4_2_pclk,slow,shift,1)
	$(call hold_run,4_3_hold_func,4_2_pclk,4_3_hold_func,fast,flow,0)
	$(call hold_run,4_4_hold_shift_ff,4_3_hold_func,4_4_hold_shift_ff,fast,shift,0)
	$(call hold_run,4_5_hold_shift_ss,4_4_hold_shift_ff,4_cts,slow,shift,0)
	test -s $(FLOW_RESULTS)/4_cts.odb
	$(call layout_report_run,cts,4_cts,slow,placement)
	$(call layout_report_run,cts,4_cts,fast,placement)
	cat $(FLOW_REPORTS)/cts_slow.txt $(FLOW_REPORTS)/cts_fast.txt

grt: $(FLOW_RESULTS)/5_1_grt.odb

$(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc &: $(FLOW_STAMPS)/grt.sha
	$(call flow_time,global route and repair) $(ORFS_LAYOUT) do-5_1_grt

route: $(FLOW_RESULTS)/5_route.odb

$(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc &: $(FLOW_STAMPS)/route.sha
	$(call flow_time,detailed route and fill) $(ORFS_LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

include $(PROJECT_DIR)/flow/eco.mk

# final database, netlist and GDS
final: $(FLOW_RESULTS)/6_final.gds

# The platform has no density fill, so the flow's own fill step would only copy 5_route.odb. The ECO
# stage's database takes its place.
$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.gds &: $(FLOW_STAMPS)/final.sha
	cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/6_1_fill.odb
	cp $(FLOW_RESULTS)/5_4_eco.sdc $(FLOW_RESULTS)/6_1_fill.sdc
	$(call flow_time,final report and GDS) $(ORFS_LAYOUT) do-6_final.sdc do-6_report do-gds
	$(ORFS_LAYOUT) run RUN_SCRIPT=$(PROJECT_DIR)/flow/final_names.tcl RUN_LOG_NAME_STEM=6_names \
		FINAL_ODB=$(FLOW_RESULTS)/6_final.odb FINAL_VERILOG=$(FLOW_RESULTS)/6_final.v
	grep -q "FLW-0940" $(FLOW_BUILD)/logs/asap7/dragontail_cdr/base/6_names.log

# picture of the final GDS
layout-picture: $(FLOW_RESULTS)/6_final.gds
	klayout -zz -r $(PROJECT_DIR)/flow/gds_picture.py -rd gds_path=$< \
		-rd lyp_path=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd png_path=$(FLOW_REPORTS)/6_final.png

# stage reports
# Timing is that of sign-off's func mode, in one session for each corner.
layout_report_run = $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/report_layout.tcl RUN_LOG_NAME_STEM=$(1)_report_$(3) \
	LAYOUT_ODB=$(FLOW_RESULTS)/$(2).odb PARASITICS=$(4) REPORT_CORNER=$(3) \
	MODE_SDC=$(PROJECT_DIR)/constraints/func.sdc REPORT_FILE=$(FLOW_REPORTS)/$(1)_$(3).txt \
	PATHS_FILE=$(FLOW_REPORTS)/$(1)_$(3)_paths.txt > /dev/null

define layout_report
$(1)-report: $(FLOW_RESULTS)/$(2).odb
	rm -f $(FLOW_REPORTS)/$(1)_slow.txt $(FLOW_REPORTS)/$(1)_fast.txt
	$(call layout_report_run,$(1),$(2),slow,$(3))
	$(call layout_report_run,$(1),$(2),fast,$(3))
	cat $(FLOW_REPORTS)/$(1)_slow.txt $(FLOW_REPORTS)/$(1)_fast.txt
endef

$(eval $(call layout_report,cts,4_cts,placement))
$(eval $(call layout_report,grt,5_1_grt,global_route))
$(eval $(call layout_report,route,5_route,extraction))

# clock tree targets
# The report reads no exit status, so a corner whose report is missing or short of its five verdict
# lines fails as well.
CLOCK_DB ?= $(FLOW_RESULTS)/6_final.odb
clock_report_run = $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$(1) \
	CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=$(1) CLOCK_REPORT=$(FLOW_REPORTS)/clock_report_$(1).txt \
	CLOCK_PAIRS=$(FLOW_REPORTS)/clock_report_$(1)_pairs.tsv > /dev/null

.PHONY: clock-report
clock-report:
	rm -f $(FLOW_REPORTS)/clock_report_slow.txt $(FLOW_REPORTS)/clock_report_fast.txt
	-$(call clock_report_run,slow)
	-$(call clock_report_run,fast)
	@status=0; for corner in slow fast; do \
		report=$(FLOW_REPORTS)/clock_report_$$corner.txt; \
		if [ "$$(grep -cE '^(PASS|FAIL) ' $$report 2>/dev/null)" != 5 ]; then \
			echo "$$corner: FAIL report: $$report is missing or incomplete"; status=1; continue; fi; \
		grep -E '^(PASS|FAIL) ' $$report | sed "s/^/$$corner: /"; \
		if grep -q '^FAIL ' $$report; then status=1; fi; \
	done; exit $$status


# crossing skew
# every crossing pair's clock arrival difference at SS and FF, from the clock reports of the same database
CROSSING_SKEW_ARGS = --slow-report $(FLOW_REPORTS)/clock_report_slow.txt \
	--slow-pairs $(FLOW_REPORTS)/clock_report_slow_pairs.tsv --fast-report $(FLOW_REPORTS)/clock_report_fast.txt \
	--fast-pairs $(FLOW_REPORTS)/clock_report_fast_pairs.tsv --table $(FLOW_REPORTS)/crossing_skew.tsv \
	--summary $(FLOW_REPORTS)/crossing_skew_summary.txt

.PHONY: crossing-skew crossing-summary
crossing-skew:
	rm -f $(FLOW_REPORTS)/clock_report_slow.txt $(FLOW_REPORTS)/clock_report_fast.txt \
		$(FLOW_REPORTS)/clock_report_slow_pairs.tsv $(FLOW_REPORTS)/clock_report_fast_pairs.tsv
	-$(call clock_report_run,slow)
	-$(call clock_report_run,fast)
	$(MAKE) -f $(PROJECT_DIR)/flow/flow.mk crossing-summary PROJECT_DIR=$(PROJECT_DIR) FLOW_BUILD=$(FLOW_BUILD)

crossing-summary:
	rm -f $(FLOW_REPORTS)/crossing_skew.tsv $(FLOW_REPORTS)/crossing_skew_summary.txt
	python3 $(PROJECT_DIR)/scripts/crossing_skew.py $(CROSSING_SKEW_ARGS)

# placed timing and picture
# Timing is that of sign-off's func mode, at SS for setup and at FF for hold, with ideal clocks.
place-report: $(FLOW_RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=place_report \
		PLACED_ODB=$(FLOW_RESULTS)/3_place.odb REPORT_DIR=$(FLOW_REPORTS) \
		MODE_SDC=$(PROJECT_DIR)/constraints/func.sdc
	klayout -zz -r $(PROJECT_DIR)/flow/layout_picture.py \
		-rd shapes_path=$(FLOW_REPORTS)/3_place_shapes.tsv -rd png_path=$(FLOW_REPORTS)/3_place.png
	cat $(FLOW_REPORTS)/place_report.txt

# hold at FF of the APB registers' worst endpoints in HOLD_MODE on the ECO stage's database, with its
# extraction, without the parasitics of the nets on their worst hold paths, and with the placement
# estimate there
HOLD_WORK = $(FLOW_BUILD)/hold_parasitics
HOLD_MODE ?= shift
hold_parasitics_run = $(ORFS_LAYOUT) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/hold_parasitics.tcl \
	RUN_LOG_NAME_STEM=hold_parasitics_$(1) ECO_IN=$(FLOW_RESULTS)/5_4_eco.odb ECO_LIBERTY=$(ECO_WORK)/liberty \
	HOLD_STEP=$(1) HOLD_SPEF=$(2) HOLD_MODE=$(HOLD_MODE) HOLD_COUNT=12 HOLD_NETS=$(HOLD_WORK)/nets.txt \
	HOLD_PINS=$(HOLD_WORK)/pins.txt HOLD_REPORT=$(HOLD_WORK)/$(1).txt > /dev/null

.PHONY: hold-parasitics
hold-parasitics:
	rm -rf $(HOLD_WORK)
	mkdir -p $(HOLD_WORK)
	$(call hold_parasitics_run,pick,$(ECO_WORK)/fast_$(HOLD_MODE).spef)
	python3 $(PROJECT_DIR)/scripts/spef_drop_nets.py $(ECO_WORK)/fast_$(HOLD_MODE).spef $(HOLD_WORK)/nets.txt \
		$(HOLD_WORK)/dropped.spef
	$(call hold_parasitics_run,dropped,$(HOLD_WORK)/dropped.spef)
	$(call hold_parasitics_run,estimated,$(HOLD_WORK)/dropped.spef)
	paste $(HOLD_WORK)/pick.txt $(HOLD_WORK)/dropped.txt $(HOLD_WORK)/estimated.txt | \
		awk '{printf "%-60s routed %8s ps, without %8s ps, estimated %8s ps\n", $$1, $$2, $$5, $$8}'

# leakage of the spare cells at SS
.PHONY: spare-power
spare-power:
	$(ORFS_LAYOUT) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/spare_power.tcl RUN_LOG_NAME_STEM=spare_power \
		POWER_ODB=$(SPARE_DB) POWER_REPORT=$(FLOW_REPORTS)/spare_power.txt > /dev/null
	cat $(FLOW_REPORTS)/spare_power.txt

# checks
flow-settings:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/write_settings.tcl RUN_LOG_NAME_STEM=settings \
		SETTINGS_FILE=$(FLOW_REPORTS)/settings.txt

# the newer of the placed and the globally placed database
CHECK_DB ?= $(firstword $(shell ls -t $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_3_place_gp.odb 2>/dev/null) \
	$(FLOW_RESULTS)/3_3_place_gp.odb)

check-floorplan: flow-settings
	$(ORFS_PYTHON) $(PROJECT_DIR)/scripts/check_floorplan.py --odb $(CHECK_DB) \
		--settings $(FLOW_REPORTS)/settings.txt --outline $(FLOW_REPORTS)/floorplan.json \
		--rtlil $(FLOW_RESULTS)/1_1_yosys_canonicalize.rtlil

# spare cells of the placed or final database, and since their placement
# The logic cells' distance to a cluster is judged only once they are legalized (SPARE_FLAGS=--legalized).
SPARE_DB ?= $(CHECK_DB)
SPARE_FLAGS ?=

.PHONY: check-spares
check-spares:
	$(ORFS_PYTHON) $(PROJECT_DIR)/scripts/check_spares.py --odb $(SPARE_DB) \
		--reference $(FLOW_RESULTS)/3_2_place_iop.odb $(SPARE_FLAGS)

# SLVT share, outline, utilization and instance count of the final layout, or of FINAL_DB
FINAL_DB ?= $(FLOW_RESULTS)/6_final.odb

.PHONY: check-final
check-final:
	$(ORFS_PYTHON) $(PROJECT_DIR)/scripts/check_final.py --odb $(FINAL_DB) \
		--outline $(FLOW_REPORTS)/floorplan.json --limits $(PROJECT_DIR)/signoff/dragontail_cdr.limits.toml

# Every check above must fail on its bad input under tests/cases/flow.
check-cases: flow-settings
	ORFS_RUN="$(ORFS) run" $(PROJECT_DIR)/scripts/check_cases.sh $(FLOW_BUILD)/cases $(CHECK_DB) \
		$(FLOW_REPORTS)/settings.txt $(FLOW_REPORTS)/floorplan.json \
		$(FLOW_RESULTS)/1_1_yosys_canonicalize.rtlil

# CI: the flow through global placement, its constraints, macros and supplies, sign-off's early
# checks, the floorplan and scan targets and the spare cells
ci-place: NUM_CORES = 8
ci-place: CHECK_DB = $(FLOW_RESULTS)/3_3_place_gp.odb
ci-place: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_place.tcl RUN_LOG_NAME_STEM=check_place \
		CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(PROJECT_DIR)/constraints/flow.sdc
	$(MAKE) -f $(PROJECT_DIR)/flow/flow.mk check-floorplan CHECK_DB=$(CHECK_DB) NUM_CORES=8 \
		PROJECT_DIR=$(PROJECT_DIR) FLOW_BUILD=$(FLOW_BUILD) RTL_FILES='$(RTL_FILES)'
	$(MAKE) -f $(PROJECT_DIR)/flow/flow.mk check-spares SPARE_DB=$(CHECK_DB) NUM_CORES=8 \
		PROJECT_DIR=$(PROJECT_DIR) FLOW_BUILD=$(FLOW_BUILD) RTL_FILES='$(RTL_FILES)'
	cd $(PROJECT_DIR) && signoff run signoff/dragontail_cdr.toml --early $(FLOW_RESULTS)/3_3_place_gp.odb \
		--out build/signoff-early

.DEFAULT_GOAL := $(FLOW_SAVED_GOAL)
