# timing ECO on the routed database
# Read from flow.mk. Each session loads one corner and one mode of the sign-off constraints with
# extracted parasitics and reads the previous session's database. The sessions at FF and the shift
# session at SS report hold and setup, and the last session mends func setup at SS by threshold-voltage
# swaps, which leave the routing as it is. The swaps are made on the routed database as written. Then
# FF and SS in func and shift get one session each (flow/eco_functional.tcl, step hold): the driver of
# a net still over the transition limit gets a stronger cell, and delay buffers go in front of every
# endpoint below ECO_HOLD_MARGIN. The changed nets are routed in one session (step route); where the
# detailed router stops with DRT-1231 (a pin without access point), the session runs again with the
# nets of the named pins made again too, at most three times. The four report sessions time the
# result again.
ECO_WORK = $(FLOW_BUILD)/eco
ECO_RECORD = $(FLOW_REPORTS)/5_4_eco.txt
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN ?= 5
ECO_HOLD_LIMIT ?= 100
ECO_SLEW_LIMIT ?= 320
ECO_ROUTE_LOGS = $(FLOW_BUILD)/logs/asap7/dragontail_cdr/base

eco_session = $(call flow_time,eco $(1) $(2) $(3)) $(ORFS_LAYOUT) run \
	RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_4_eco_$(1)_$(2) \
	ECO_IN=$(4) ECO_OUT=$(ECO_WORK)/$(1)_$(2).odb ECO_CORNER=$(1) ECO_MODE=$(2) ECO_REPAIR=$(3) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT) ECO_RECORD=$(ECO_RECORD) ECO_LIBERTY=$(ECO_WORK)/liberty

eco_hold = $(call flow_time,eco hold $(1) $(2)) $(ORFS_LAYOUT) run \
	RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_functional.tcl RUN_LOG_NAME_STEM=5_4_eco_hold_$(1)_$(2) ECO_STEP=hold \
	ECO_IN=$(3) ECO_OUT=$(ECO_WORK)/hold_$(1)_$(2).odb ECO_CORNER=$(1) ECO_MODE=$(2) \
	ECO_SPEF=$(ECO_WORK)/routed_$(1)_$(2).spef ECO_LIBERTY=$(ECO_WORK)/liberty \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_LIMIT=$(ECO_HOLD_LIMIT) ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT) \
	ECO_RECORD=$(ECO_RECORD)

$(eval $(call content_stamp,eco,$(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc \
	$(PROJECT_DIR)/constraints/func.sdc $(PROJECT_DIR)/constraints/shift.sdc \
	$(PROJECT_DIR)/flow/eco.mk $(PROJECT_DIR)/flow/eco_repair.tcl $(PROJECT_DIR)/flow/eco_apply.tcl \
	$(PROJECT_DIR)/flow/eco_functional.tcl,$(LAYOUT_SETTINGS),$(FLOW_RESULTS)/5_route.odb))

.PHONY: eco

eco: $(FLOW_RESULTS)/5_4_eco.odb

# The report sessions after the hold ECO write their extractions under the same names, so the hold
# sessions read copies of the routed database's.
$(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_4_eco.sdc &: $(FLOW_STAMPS)/eco.sha
	rm -rf $(ECO_WORK) $(ECO_RECORD) $(FLOW_RESULTS)/5_4_eco.odb
	mkdir -p $(ECO_WORK)
	$(call eco_session,fast,func,none,$(FLOW_RESULTS)/5_route.odb)
	$(call eco_session,fast,shift,none,$(ECO_WORK)/fast_func.odb)
	$(call eco_session,slow,shift,none,$(ECO_WORK)/fast_shift.odb)
	$(call eco_session,slow,func,setup,$(ECO_WORK)/slow_shift.odb)
	for session in fast_func fast_shift slow_shift slow_func; do \
		cp $(ECO_WORK)/$$session.spef $(ECO_WORK)/routed_$$session.spef || exit 1; done
	$(call flow_time,eco swaps) $(ORFS_LAYOUT) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_apply.tcl \
		RUN_LOG_NAME_STEM=5_4_eco_apply ECO_ROUTED=$(FLOW_RESULTS)/5_route.odb ECO_RECORD=$(ECO_RECORD) \
		ECO_OUT=$(ECO_WORK)/swapped.odb
	$(call eco_hold,fast,func,$(ECO_WORK)/swapped.odb)
	$(call eco_hold,fast,shift,$(ECO_WORK)/hold_fast_func.odb)
	$(call eco_hold,slow,func,$(ECO_WORK)/hold_fast_shift.odb)
	$(call eco_hold,slow,shift,$(ECO_WORK)/hold_slow_func.odb)
	for attempt in 1 2 3; do \
		$(call flow_time,eco hold route $$attempt) $(ORFS_LAYOUT) run \
		RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_functional.tcl RUN_LOG_NAME_STEM=5_4_eco_route_$$attempt \
		ECO_STEP=route ECO_IN=$(ECO_WORK)/hold_slow_shift.odb ECO_PINS=$(ECO_WORK)/access.pins \
		ECO_NETS="$(addprefix $(ECO_WORK)/,hold_fast_func.nets hold_fast_shift.nets hold_slow_func.nets \
		hold_slow_shift.nets)" ECO_OUT=$(ECO_WORK)/hold.odb ECO_RECORD=$(ECO_RECORD) && break; \
		pins=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point\.*$$/\1/p' \
			$(ECO_ROUTE_LOGS)/5_4_eco_route_$$attempt.log); \
		if [ -z "$$pins" ] || [ $$attempt = 3 ]; then exit 1; fi; \
		printf 'route attempt %s stopped with DRT-1231 on %s\n' $$attempt "$$pins" >> $(ECO_RECORD); \
		printf '%s\n' "$$pins" >> $(ECO_WORK)/access.pins; \
	done
	printf '\n%s\n' 'after the hold ECO' >> $(ECO_RECORD)
	$(call eco_session,fast,func,none,$(ECO_WORK)/hold.odb)
	$(call eco_session,fast,shift,none,$(ECO_WORK)/hold.odb)
	$(call eco_session,slow,shift,none,$(ECO_WORK)/hold.odb)
	$(call eco_session,slow,func,none,$(ECO_WORK)/hold.odb)
	cp $(ECO_WORK)/hold.odb $(FLOW_RESULTS)/5_4_eco.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/5_4_eco.sdc
	cat $(ECO_RECORD)
