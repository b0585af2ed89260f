# release 1.2: the APB access-error ECO on release 1.1's final database
# Read from the Makefile. The frozen RTL and bench are copied under build/ and patched there; the patched
# copy gets a design file of its own for sign-off.
ECO_NAME = apb_error
ECO_COPY = build/$(ECO_NAME)
ECO_PATCHES = $(PROJECT_DIR)/eco/rtl.patch $(PROJECT_DIR)/eco/tb.patch
ECO_TESTS = access_errors

.PHONY: eco-source

eco-source: $(PROJECT_DIR)/$(ECO_COPY)/design.json

$(PROJECT_DIR)/$(ECO_COPY)/design.json: $(ECO_PATCHES) $(wildcard $(PROJECT_DIR)/rtl/*.sv $(PROJECT_DIR)/tb/*.sv $(PROJECT_DIR)/tb/models/*.sv) \
		$(PROJECT_DIR)/design.json $(PROJECT_DIR)/scripts/eco_design.py
	rm -rf $(PROJECT_DIR)/$(ECO_COPY)/rtl $(PROJECT_DIR)/$(ECO_COPY)/tb
	mkdir -p $(PROJECT_DIR)/$(ECO_COPY)
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(PROJECT_DIR)/$(ECO_COPY)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(PROJECT_DIR)/$(ECO_COPY) < $$patch || exit 1; done
	python3 $(PROJECT_DIR)/scripts/eco_design.py --design $(PROJECT_DIR)/design.json --copy $(ECO_COPY) \
		$(addprefix --test ,$(ECO_TESTS)) --out $@

# synthesis of the patched copy, with the flow's own settings so that register names match
ECO_RESULTS = $(FLOW_BUILD)/results/asap7/dragontail_cdr/$(ECO_NAME)
ECO_REPORTS = $(FLOW_BUILD)/$(ECO_NAME)
ECO_RTL_FILES = $(addprefix $(PROJECT_DIR)/$(ECO_COPY)/rtl/,$(notdir $(RTL_FILES)))
ORFS_ECO = env TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_CONFIG) PROJECT_DIR=$(PROJECT_DIR) WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=$(ECO_NAME) \
	NUM_CORES=$(NUM_CORES) VERILOG_FILES='$(ECO_RTL_FILES)' DONT_USE_CELLS='$(FLOW_DONT_USE)'

$(eval $(call content_stamp,eco_synth,$(ECO_RTL_FILES) \
	$(PROJECT_DIR)/constraints/flow.sdc $(PROJECT_DIR)/constraints/func.sdc $(PROJECT_DIR)/flow/synth_registers.tcl,\
	$(SYNTH_SETTINGS),$(PROJECT_DIR)/$(ECO_COPY)/design.json))

.PHONY: eco-synth

eco-synth: $(ECO_RESULTS)/1_2_yosys.v

$(ECO_RESULTS)/1_2_yosys.v: $(FLOW_STAMPS)/eco_synth.sha
	$(call flow_time,eco synthesis) $(ORFS_ECO) do-yosys-canonicalize do-yosys

# patch, placement, hold and route on release 1.1's final database
# Report sessions (flow/eco_repair.tcl) time the start database one corner and mode at a time and write
# its extraction. The patch is computed against the new netlist and checked by simulation, its cells
# are placed with every other cell locked, hold buffers are added at FF and SS in both modes, and only
# the nets whose pins changed are routed again. The report sessions then time the result, and the slow
# func session swaps the drivers of pins near the transition limit (flow/eco_apply.tcl).
ECO_START = $(FLOW_RESULTS)/6_final.odb
ECO_WORK12 = $(FLOW_BUILD)/$(ECO_NAME)_work
ECO_LIBERTY_FILES = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_*.lib*
ORFS_ECO_LAYOUT = $(ORFS_LAYOUT) FLOW_VARIANT=$(ECO_NAME)

eco12_report = $(call flow_time,eco $(5) $(1) $(2)) $(ORFS_ECO_LAYOUT) run \
	RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=eco_$(5)_$(1)_$(2) \
	ECO_IN=$(4) ECO_OUT=$(ECO_WORK12)/$(5)_$(1)_$(2).odb ECO_CORNER=$(1) ECO_MODE=$(2) ECO_REPAIR=$(3) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT) \
	ECO_RECORD=$(ECO_WORK12)/$(5)_$(1)_$(2).txt ECO_LIBERTY=$(ECO_WORK12)/liberty > /dev/null
eco12_hold = $(call flow_time,eco hold $(1) $(2)) $(ORFS_ECO_LAYOUT) run \
	RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_functional.tcl RUN_LOG_NAME_STEM=eco_hold_$(1)_$(2) ECO_STEP=hold \
	ECO_IN=$(3) ECO_OUT=$(ECO_WORK12)/hold_$(1)_$(2).odb ECO_CORNER=$(1) ECO_MODE=$(2) \
	ECO_SPEF=$(ECO_WORK12)/before_$(1)_$(2).spef ECO_LIBERTY=$(ECO_WORK12)/liberty \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_LIMIT=$(ECO_HOLD_LIMIT) ECO_RECORD=$(ECO_WORK12)/record.txt

$(eval $(call content_stamp,eco_functional,$(ECO_START) $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/1_2_yosys.v \
	$(PROJECT_DIR)/constraints/func.sdc $(PROJECT_DIR)/constraints/shift.sdc $(PROJECT_DIR)/flow/eco_apb_error.mk \
	$(PROJECT_DIR)/flow/eco_patch.py $(PROJECT_DIR)/flow/eco_functional.tcl $(PROJECT_DIR)/flow/eco_repair.tcl \
	$(PROJECT_DIR)/flow/eco_apply.tcl,$(LAYOUT_SETTINGS),$(ECO_START) $(ECO_RESULTS)/1_2_yosys.v))

.PHONY: eco-functional

eco-functional: $(ECO_RESULTS)/6_1_fill.odb

$(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc &: $(FLOW_STAMPS)/eco_functional.sha
	rm -rf $(ECO_WORK12) $(ECO_RESULTS)/6_1_fill.odb
	mkdir -p $(ECO_WORK12) $(ECO_REPORTS)
	$(call eco12_report,fast,func,none,$(ECO_START),before) & \
		$(call eco12_report,slow,func,none,$(ECO_START),before) & wait
	$(call eco12_report,fast,shift,none,$(ECO_START),before) & \
		$(call eco12_report,slow,shift,none,$(ECO_START),before) & wait
	for session in fast_func fast_shift slow_func slow_shift; do \
		test -s $(ECO_WORK12)/before_$$session.spef || exit 1; cat $(ECO_WORK12)/before_$$session.txt; done \
		> $(ECO_WORK12)/record.txt
	$(call flow_time,eco patch) $(ORFS_PYTHON) $(PROJECT_DIR)/flow/eco_patch.py --odb $(ECO_START) \
		--netlist $(ECO_RESULTS)/1_2_yosys.v --liberty "$(ECO_LIBERTY_FILES)" --prefix $(ECO_NAME) \
		--inserted 'scan_out*' --out $(ECO_WORK12)/patched.odb --nets $(ECO_WORK12)/patched.nets \
		--record $(ECO_WORK12)/patch.json
	$(ORFS_PYTHON) $(PROJECT_DIR)/flow/eco_patch.py --odb $(ECO_WORK12)/patched.odb \
		--netlist $(ECO_RESULTS)/1_2_yosys.v --liberty "$(ECO_LIBERTY_FILES)" --prefix $(ECO_NAME) \
		--inserted 'scan_out*' --verify --record $(ECO_WORK12)/verify.json
	$(call flow_time,eco placement) $(ORFS_ECO_LAYOUT) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_functional.tcl \
		RUN_LOG_NAME_STEM=eco_place ECO_STEP=place ECO_IN=$(ECO_WORK12)/patched.odb \
		ECO_OUT=$(ECO_WORK12)/placed.odb ECO_RECORD=$(ECO_WORK12)/record.txt
	$(call eco12_hold,fast,func,$(ECO_WORK12)/placed.odb)
	$(call eco12_hold,fast,shift,$(ECO_WORK12)/hold_fast_func.odb)
	$(call eco12_hold,slow,func,$(ECO_WORK12)/hold_fast_shift.odb)
	$(call eco12_hold,slow,shift,$(ECO_WORK12)/hold_slow_func.odb)
	$(call flow_time,eco route) $(ORFS_ECO_LAYOUT) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_functional.tcl \
		RUN_LOG_NAME_STEM=eco_route ECO_STEP=route ECO_IN=$(ECO_WORK12)/hold_slow_shift.odb \
		ECO_NETS="$(addprefix $(ECO_WORK12)/,patched.nets hold_fast_func.nets hold_fast_shift.nets \
		hold_slow_func.nets hold_slow_shift.nets)" ECO_OUT=$(ECO_WORK12)/routed.odb ECO_RECORD=$(ECO_WORK12)/record.txt
	$(call eco12_report,fast,func,none,$(ECO_WORK12)/routed.odb,after) & \
		$(call eco12_report,slow,func,setup,$(ECO_WORK12)/routed.odb,after) & wait
	$(call eco12_report,fast,shift,none,$(ECO_WORK12)/routed.odb,after) & \
		$(call eco12_report,slow,shift,none,$(ECO_WORK12)/routed.odb,after) & wait
	for session in fast_func fast_shift slow_func slow_shift; do \
		test -s $(ECO_WORK12)/after_$$session.spef || exit 1; cat $(ECO_WORK12)/after_$$session.txt; done \
		>> $(ECO_WORK12)/record.txt
	$(call flow_time,eco swaps) $(ORFS_ECO_LAYOUT) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_apply.tcl \
		RUN_LOG_NAME_STEM=eco_apply ECO_ROUTED=$(ECO_WORK12)/routed.odb \
		ECO_RECORD=$(ECO_WORK12)/after_slow_func.txt ECO_OUT=$(ECO_RESULTS)/6_1_fill.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_WORK12)/record.txt $(ECO_WORK12)/patch.json $(ECO_WORK12)/verify.json $(ECO_REPORTS)/
	cat $(ECO_WORK12)/record.txt

# final database, netlist and GDS of the ECO, as the flow's final stage makes them
.PHONY: eco-final

eco-final: $(ECO_RESULTS)/6_final.gds

# The variant has no 5_route.sdc, from which the flow's final stage would copy 6_final.sdc.
$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.gds &: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(call flow_time,eco final report and GDS) $(ORFS_ECO_LAYOUT) do-6_report do-gds
	$(ORFS_ECO_LAYOUT) run RUN_SCRIPT=$(PROJECT_DIR)/flow/final_names.tcl RUN_LOG_NAME_STEM=6_names \
		FINAL_ODB=$(ECO_RESULTS)/6_final.odb FINAL_VERILOG=$(ECO_RESULTS)/6_final.v
	grep -q "FLW-0940" $(FLOW_BUILD)/logs/asap7/dragontail_cdr/$(ECO_NAME)/6_names.log

# the hand-off views are those of the ECO'd layout
VIEWS_DB ?= $(ECO_RESULTS)/6_final.odb
VIEWS_GDS ?= $(ECO_RESULTS)/6_final.gds

# the ECO checks on their bad inputs
.PHONY: eco-cases

eco-cases: $(ECO_RESULTS)/1_2_yosys.v
	bash $(PROJECT_DIR)/scripts/eco_cases.sh $(ECO_START) $(ECO_RESULTS)/1_2_yosys.v "$(ECO_LIBERTY_FILES)" \
		$(FLOW_BUILD)/eco_cases
