# views for the top level
# Every timing view is written in a session of its own corner (write_views.tcl).
VIEWS_DIR ?= $(PROJECT_DIR)/build/views
VIEWS_DB ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS ?= $(FLOW_RESULTS)/6_final.gds
VIEWS_NOTE = written by make views from $(notdir $(VIEWS_DB)) and not to be edited

# The views follow the content of the final database and do not run the flow, so a missing or older
# database is the caller's to build (make eco-final).
$(eval $(call content_stamp,views,$(VIEWS_DB) $(VIEWS_GDS) $(PROJECT_DIR)/flow/write_views.tcl,true))
VIEWS_SOURCES = $(FLOW_STAMPS)/views.sha
views_run = $(ORFS_LAYOUT) run RUN_SCRIPT=$(PROJECT_DIR)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_$(1)_$(2) \
	VIEWS_STEP=$(1) VIEWS_CORNER=$(2) VIEWS_DIR=$(VIEWS_DIR) FINAL_ODB=$(VIEWS_DB) VIEWS_NOTE='$(VIEWS_NOTE)' $(3) \
	> /dev/null

VIEWS = $(addprefix $(VIEWS_DIR)/dragontail_cdr,.gds .lef .v .pg.v _ss.spef _ff.spef \
	_func_ss.sdc _func_ff.sdc _shift_ss.sdc _shift_ff.sdc \
	_func_ss_max.lib _func_ss_min.lib _func_ff_max.lib _func_ff_min.lib)

.PHONY: views views-check views-cases views-copy
views: $(VIEWS)

$(VIEWS_DIR)/dragontail_cdr.gds: $(VIEWS_SOURCES)
	mkdir -p $(@D)
	cp $(VIEWS_GDS) $@

# abstract and netlists
$(VIEWS_DIR)/dragontail_cdr.lef $(VIEWS_DIR)/dragontail_cdr.v $(VIEWS_DIR)/dragontail_cdr.pg.v &: $(VIEWS_SOURCES)
	mkdir -p $(VIEWS_DIR)/work
	rm -f $(VIEWS_DIR)/work/abstract.lef $(VIEWS_DIR)/dragontail_cdr.lef $(VIEWS_DIR)/dragontail_cdr.v \
		$(VIEWS_DIR)/dragontail_cdr.pg.v
	$(call views_run,layout,none)
	test -s $(VIEWS_DIR)/work/abstract.lef -a -s $(VIEWS_DIR)/dragontail_cdr.v -a -s $(VIEWS_DIR)/dragontail_cdr.pg.v
	{ echo "# abstract of dragontail_cdr, $(VIEWS_NOTE)"; cat $(VIEWS_DIR)/work/abstract.lef; } \
		> $(VIEWS_DIR)/dragontail_cdr.lef

# parasitics, mode constraints and timing model of one corner
# The model is written from the func constraints without a driving cell on the clock ports, because
# write_timing_model counts that cell into every arc.
define views_corner
$(VIEWS_DIR)/dragontail_cdr_$(2).spef $(VIEWS_DIR)/dragontail_cdr_func_$(2).sdc &: $(VIEWS_SOURCES) \
		$(PROJECT_DIR)/constraints/func.sdc
	mkdir -p $(VIEWS_DIR)/work
	rm -f $(VIEWS_DIR)/dragontail_cdr_$(2).spef $(VIEWS_DIR)/dragontail_cdr_func_$(2).sdc
	$$(call views_run,func,$(1))
	test -s $(VIEWS_DIR)/dragontail_cdr_$(2).spef -a -s $(VIEWS_DIR)/dragontail_cdr_func_$(2).sdc

$(VIEWS_DIR)/dragontail_cdr_shift_$(2).sdc: $(VIEWS_DIR)/dragontail_cdr_$(2).spef $(PROJECT_DIR)/constraints/shift.sdc
	rm -f $$@
	$$(call views_run,shift,$(1))
	test -s $$@

# The raw model is read back in a wrapper under the model's constraints, and its arcs are then shifted
# port by port to the block's slacks with derates: a late model for max analysis and an early one for
# min (flow/model_calibrate.py).
$(VIEWS_DIR)/dragontail_cdr_func_$(2)_max.lib $(VIEWS_DIR)/dragontail_cdr_func_$(2)_min.lib &: \
		$(VIEWS_DIR)/dragontail_cdr_func_$(2).sdc $(VIEWS_DIR)/dragontail_cdr.lef $(VIEWS_DIR)/dragontail_cdr.v \
		$(PROJECT_DIR)/flow/model_calibrate.py $(PROJECT_DIR)/scripts/views_check.tcl
	rm -f $(VIEWS_DIR)/dragontail_cdr_func_$(2)_max.lib $(VIEWS_DIR)/dragontail_cdr_func_$(2)_min.lib \
		$(VIEWS_DIR)/work/dragontail_cdr_func_$(2).lib
	rm -rf $(VIEWS_DIR)/work/raw_$(2)
	mkdir -p $(VIEWS_DIR)/work/raw_$(2)
	$$(call views_run,model,$(1),MODEL_SDC=$(VIEWS_DIR)/work/func_$(1).model.sdc MODEL_LIBRARY=dragontail_cdr_func_$(2))
	test -s $(VIEWS_DIR)/work/dragontail_cdr_func_$(2).lib
	python3 $(PROJECT_DIR)/scripts/views_check.py wrapper $(VIEWS_DIR)/dragontail_cdr.v $(VIEWS_DIR)/work/raw_$(2)/wrapper.v
	$(ORFS_LAYOUT) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/views_check.tcl RUN_LOG_NAME_STEM=views_raw_model_$(2) \
		CHECK_ITEM=liberty CHECK_CORNER=$(1) VIEWS_DIR=$(VIEWS_DIR) CHECK_DIR=$(VIEWS_DIR)/work/raw_$(2) \
		CHECK_MODEL=$(VIEWS_DIR)/work/dragontail_cdr_func_$(2).lib > /dev/null
	test -s $(VIEWS_DIR)/work/raw_$(2)/liberty_$(2).tsv
	python3 $(PROJECT_DIR)/flow/model_calibrate.py $(VIEWS_DIR)/work/dragontail_cdr_func_$(2).lib \
		$(VIEWS_DIR)/work/func_$(1).block.tsv $(VIEWS_DIR)/work/raw_$(2)/liberty_$(2).tsv \
		$(VIEWS_DIR)/work/func_$(2)_max.lib $(VIEWS_DIR)/work/func_$(2)_min.lib "func mode at $(3), $(VIEWS_NOTE)"
	for side in max min; do \
		sed -e 's/[[:space:]]*$$$$//' $(VIEWS_DIR)/work/func_$(2)_$$$$side.lib > $(VIEWS_DIR)/dragontail_cdr_func_$(2)_$$$$side.lib; \
		grep -q 'comment : "func mode' $(VIEWS_DIR)/dragontail_cdr_func_$(2)_$$$$side.lib || exit 1; \
	done
endef

$(eval $(call views_corner,slow,ss,SS))
$(eval $(call views_corner,fast,ff,FF))

# read-backs
# The netlist is linked against the kit's and the SRAMs' Liberty, the SPEF annotates it, each mode's SDC
# is read on it, the LEF is read beside the kit's, and the model's port slacks meet the block's.
VIEWS_CHECK_DIR ?= $(PROJECT_DIR)/build/views-check
views_check_run = ORFS_RUN="$(ORFS_LAYOUT) run" $(PROJECT_DIR)/scripts/views_check.sh

views-check: views
	$(views_check_run) $(VIEWS_DIR) $(VIEWS_CHECK_DIR) $(VIEWS_CHECK_ITEMS)

# each read-back on its bad input under tests/cases/flow
views-cases: views
	ORFS_RUN="$(ORFS_LAYOUT) run" $(PROJECT_DIR)/scripts/views_cases.sh $(VIEWS_DIR) $(PROJECT_DIR)/build/views-cases \
		$(FLOW_REPORTS)

# the committed LEF and Liberty, which sign-off compares with the built ones
views-copy: $(VIEWS_DIR)/dragontail_cdr.lef $(VIEWS_DIR)/dragontail_cdr_func_ss_max.lib \
		$(VIEWS_DIR)/dragontail_cdr_func_ss_min.lib $(VIEWS_DIR)/dragontail_cdr_func_ff_max.lib $(VIEWS_DIR)/dragontail_cdr_func_ff_min.lib
	mkdir -p $(PROJECT_DIR)/views
	cp $^ $(PROJECT_DIR)/views/

# the clock and port budget tables of the integration manual, as RST, from the written views and the
# clock reports of the same final database (RUN names the run in the text); it writes no view, and
# fails on views or reports that are missing
.PHONY: integration-tables
integration-tables:
	test -n "$(RUN)"
	python3 $(PROJECT_DIR)/scripts/integration_tables.py --run $(RUN) --views $(VIEWS_DIR) \
		--clock-slow $(FLOW_REPORTS)/clock_report_slow.txt --clock-fast $(FLOW_REPORTS)/clock_report_fast.txt
