# timing ECO on the routed database
# Read after flow.mk. Each repair session loads one corner and one mode of the sign-off constraints and
# reads the previous session's database. The route session then routes the changed nets and fills.
ECO_WORK = $(FLOW_BUILD)/eco
ECO_RECORD = $(FLOW_REPORTS)/5_4_eco.txt
ECO_CELLS = $(ECO_WORK)/cells.txt
ECO_HOLD_MARGIN ?= 10
ECO_SETUP_MARGIN ?= 5

eco_session = $(call flow_time,eco $(1) $(2) $(3) repair) $(ORFS_LAYOUT) run \
	RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_4_eco_$(1)_$(2) \
	ECO_IN=$(4) ECO_OUT=$(ECO_WORK)/$(1)_$(2).odb ECO_CORNER=$(1) ECO_MODE=$(2) ECO_REPAIR=$(3) \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_RECORD=$(ECO_RECORD) \
	ECO_CELLS=$(ECO_CELLS) ECO_LIBERTY=$(ECO_WORK)/liberty

$(eval $(call content_stamp,eco,$(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc \
	$(PROJECT_DIR)/constraints/func.sdc $(PROJECT_DIR)/constraints/shift.sdc \
	$(PROJECT_DIR)/flow/eco.mk $(PROJECT_DIR)/flow/eco_repair.tcl $(PROJECT_DIR)/flow/eco_route.tcl,\
	$(LAYOUT_SETTINGS),$(FLOW_RESULTS)/5_route.odb))

.PHONY: eco

eco: $(FLOW_RESULTS)/5_4_eco.odb

# Hold goes first, at FF in each mode, then SS: shift hold, and last func setup by sizing, which sees
# every buffer added before it.
$(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_4_eco.sdc &: $(FLOW_STAMPS)/eco.sha
	rm -rf $(ECO_WORK) $(ECO_RECORD) $(FLOW_RESULTS)/5_4_eco.odb
	mkdir -p $(ECO_WORK)
	touch $(ECO_CELLS)
	$(call eco_session,fast,func,hold,$(FLOW_RESULTS)/5_route.odb)
	$(call eco_session,fast,shift,hold,$(ECO_WORK)/fast_func.odb)
	$(call eco_session,slow,shift,hold,$(ECO_WORK)/fast_shift.odb)
	$(call eco_session,slow,func,setup,$(ECO_WORK)/slow_shift.odb)
	if [ -s $(ECO_CELLS) ]; then \
		$(call flow_time,eco route) $(ORFS_LAYOUT) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_route.tcl \
			RUN_LOG_NAME_STEM=5_4_eco_route ECO_IN=$(ECO_WORK)/slow_func.odb \
			ECO_OUT=$(FLOW_RESULTS)/5_4_eco.odb ECO_CELLS=$(ECO_CELLS) ECO_RECORD=$(ECO_RECORD); \
	else \
		echo "no cell changed, the routed database stands" >> $(ECO_RECORD); \
		cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_4_eco.odb; \
	fi
	test -s $(FLOW_RESULTS)/5_4_eco.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/5_4_eco.sdc
	cat $(ECO_RECORD)
