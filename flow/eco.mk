# timing ECO on the routed database
# Read from flow.mk. Each session loads one corner and one mode of the sign-off constraints with
# extracted parasitics and reads the previous session's database. The sessions at FF and the shift
# session at SS report hold and setup, and the last session mends func setup at SS by threshold-voltage
# swaps, which leave the routing as it is. The swaps are made on the routed database as written, then
# every endpoint whose hold slack at FF in func lies below ECO_HOLD_MARGIN gets delay buffers, routed on
# their own nets (flow/eco_hold.tcl), and the four sessions report the result again.
ECO_WORK = $(FLOW_BUILD)/eco
ECO_RECORD = $(FLOW_REPORTS)/5_4_eco.txt
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN ?= 5
ECO_HOLD_LIMIT ?= 50
ECO_SLEW_LIMIT ?= 320

eco_session = $(call flow_time,eco $(1) $(2) $(3)) $(ORFS_LAYOUT) run \
	RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_4_eco_$(1)_$(2) \
	ECO_IN=$(4) ECO_OUT=$(ECO_WORK)/$(1)_$(2).odb ECO_CORNER=$(1) ECO_MODE=$(2) ECO_REPAIR=$(3) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT) ECO_RECORD=$(ECO_RECORD) ECO_LIBERTY=$(ECO_WORK)/liberty

$(eval $(call content_stamp,eco,$(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc \
	$(PROJECT_DIR)/constraints/func.sdc $(PROJECT_DIR)/constraints/shift.sdc \
	$(PROJECT_DIR)/flow/eco.mk $(PROJECT_DIR)/flow/eco_repair.tcl $(PROJECT_DIR)/flow/eco_apply.tcl \
	$(PROJECT_DIR)/flow/eco_hold.tcl,$(LAYOUT_SETTINGS),$(FLOW_RESULTS)/5_route.odb))

.PHONY: eco

eco: $(FLOW_RESULTS)/5_4_eco.odb

$(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_4_eco.sdc &: $(FLOW_STAMPS)/eco.sha
	rm -rf $(ECO_WORK) $(ECO_RECORD) $(FLOW_RESULTS)/5_4_eco.odb
	mkdir -p $(ECO_WORK)
	$(call eco_session,fast,func,none,$(FLOW_RESULTS)/5_route.odb)
	$(call eco_session,fast,shift,none,$(ECO_WORK)/fast_func.odb)
	$(call eco_session,slow,shift,none,$(ECO_WORK)/fast_shift.odb)
	$(call eco_session,slow,func,setup,$(ECO_WORK)/slow_shift.odb)
	$(call flow_time,eco swaps) $(ORFS_LAYOUT) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_apply.tcl \
		RUN_LOG_NAME_STEM=5_4_eco_apply ECO_ROUTED=$(FLOW_RESULTS)/5_route.odb ECO_RECORD=$(ECO_RECORD) \
		ECO_OUT=$(ECO_WORK)/swapped.odb
	$(call flow_time,eco hold) $(ORFS_LAYOUT) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_hold.tcl \
		RUN_LOG_NAME_STEM=5_4_eco_hold ECO_IN=$(ECO_WORK)/swapped.odb ECO_SPEF=$(ECO_WORK)/fast_func.spef \
		ECO_LIBERTY=$(ECO_WORK)/liberty ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_LIMIT=$(ECO_HOLD_LIMIT) \
		ECO_RECORD=$(ECO_RECORD) ECO_OUT=$(ECO_WORK)/hold.odb
	printf '\n%s\n' 'after the hold ECO' >> $(ECO_RECORD)
	$(call eco_session,fast,func,none,$(ECO_WORK)/hold.odb)
	$(call eco_session,fast,shift,none,$(ECO_WORK)/hold.odb)
	$(call eco_session,slow,shift,none,$(ECO_WORK)/hold.odb)
	$(call eco_session,slow,func,none,$(ECO_WORK)/hold.odb)
	cp $(ECO_WORK)/hold.odb $(FLOW_RESULTS)/5_4_eco.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/5_4_eco.sdc
	cat $(ECO_RECORD)
