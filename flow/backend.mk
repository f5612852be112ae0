BACKEND_THREADS ?= 12
PLACED_DB ?= 6_place.odb
FLOW_OUT = build/flow
BACKEND_SCRATCH = build/backend
BACKEND_LOGS = $(FLOW_OUT)/logs
OPENROAD_RUN = openroad -no_init -threads $(BACKEND_THREADS) -exit
STAGE_LIMIT = timeout 4h
BACKEND_TCL = flow/settings.tcl flow/backend.tcl
VIEW_CORNERS = slow typ fast

# A stage's log stays in the logs folder. On failure its tail is printed.
define run_stage
	@mkdir -p $(BACKEND_LOGS)
	$(1) > $(BACKEND_LOGS)/$(2).log 2>&1 || (tail -40 $(BACKEND_LOGS)/$(2).log; exit 1)
endef

.PHONY: backend cts repair groute route eco final views
backend: final views

# STAGES
# Each stage reruns when the content of its inputs changes (the content
# stamps of the Makefile).
BACKEND_SDC = constraints/frgw_func.sdc constraints/frgw_shift.sdc
$(eval $(call content,7_cts,$(FLOW_OUT)/$(PLACED_DB) flow/cts.tcl flow/skew_schedule.tcl skew/frgw_skew_schedule.csv $(BACKEND_TCL) $(BACKEND_SDC)))
$(eval $(call content,8_repair,$(FLOW_OUT)/7_cts.odb flow/repair.tcl $(BACKEND_TCL) $(BACKEND_SDC)))
$(eval $(call content,8_shift,$(FLOW_OUT)/8_repair.odb flow/shift_hold.tcl $(BACKEND_TCL) $(BACKEND_SDC)))
$(eval $(call content,9_groute,$(FLOW_OUT)/8_shift.odb flow/route.tcl $(BACKEND_TCL) $(BACKEND_SDC)))
$(eval $(call content,10_route,$(FLOW_OUT)/9_groute.odb flow/route.tcl $(BACKEND_TCL) $(BACKEND_SDC)))
$(eval $(call content,11_eco,$(FLOW_OUT)/10_route.odb flow/eco.tcl flow/eco_rounds.sh flow/skew_schedule.tcl flow/regroup.tcl skew/frgw_skew_schedule.csv $(BACKEND_TCL) $(BACKEND_SDC)))
$(eval $(call content,12_final,$(FLOW_OUT)/11_eco.odb flow/finish.tcl scripts/layout_image.py $(BACKEND_TCL) $(BACKEND_SDC)))

cts: $(FLOW_OUT)/7_cts.odb
$(FLOW_OUT)/7_cts.odb: $(FLOW_OUT)/7_cts.sum
	$(call run_stage,PLACED_DB=$(PLACED_DB) $(STAGE_LIMIT) $(OPENROAD_RUN) flow/cts.tcl,7_cts)

repair: $(FLOW_OUT)/8_shift.odb
$(FLOW_OUT)/8_repair.odb: $(FLOW_OUT)/8_repair.sum
	$(call run_stage,$(STAGE_LIMIT) $(OPENROAD_RUN) flow/repair.tcl,8_repair)

$(FLOW_OUT)/8_shift.odb: $(FLOW_OUT)/8_shift.sum
	$(call run_stage,$(STAGE_LIMIT) $(OPENROAD_RUN) flow/shift_hold.tcl,8_shift)

groute: $(FLOW_OUT)/9_groute.odb
$(FLOW_OUT)/9_groute.odb: $(FLOW_OUT)/9_groute.sum
	$(call run_stage,ROUTE_STEP=global $(STAGE_LIMIT) $(OPENROAD_RUN) flow/route.tcl,9_groute)

route: $(FLOW_OUT)/10_route.odb
$(FLOW_OUT)/10_route.odb: $(FLOW_OUT)/10_route.sum
	$(call run_stage,ROUTE_STEP=detail $(STAGE_LIMIT) $(OPENROAD_RUN) flow/route.tcl,10_route)

# Rounds of repair and reroute, each on a fresh extraction, until both
# modes meet their floors (flow/eco_rounds.sh). The stage fails after
# ECO_ROUNDS rounds.
ECO_ROUNDS = 5
eco: $(FLOW_OUT)/11_eco.odb
$(FLOW_OUT)/11_eco.odb: $(FLOW_OUT)/11_eco.sum
	@mkdir -p $(BACKEND_LOGS)
	bash flow/eco_rounds.sh $(ECO_ROUNDS) $(BACKEND_LOGS) $(STAGE_LIMIT) $(OPENROAD_RUN)

# FINAL DATABASE, GDS AND VIEWS
final: $(FLOW_OUT)/12_final.odb
$(FLOW_OUT)/12_final.odb: $(FLOW_OUT)/12_final.sum
	$(call run_stage,FINISH_STEP=final $(STAGE_LIMIT) $(OPENROAD_RUN) flow/finish.tcl,12_final)

# Each corner's timing view comes from a session of its own.
views: $(foreach corner,$(VIEW_CORNERS),$(FLOW_OUT)/frgw_$(corner).lib)
$(FLOW_OUT)/frgw_%.lib: $(FLOW_OUT)/12_final.odb flow/finish.tcl constraints/frgw_func.sdc
	$(call run_stage,FINISH_STEP=liberty VIEW_CORNER=$* $(STAGE_LIMIT) $(OPENROAD_RUN) flow/finish.tcl,12_view_$*)

# OWN CHECKS
# CHECK_STAGE picks the database; the final one is judged on its extracted
# slow-corner parasitics, earlier ones on estimates.
CHECK_STAGE ?= 12_final
CHECK_SPEF = $(if $(filter 12_final,$(CHECK_STAGE)),CHECK_SPEF=$(FLOW_OUT)/12_final_slow.spef)

.PHONY: check-clock-tree check-hold-area check-clock-tree-bad check-hold-area-bad backend-checks
backend-checks: check-clock-tree check-hold-area check-clock-tree-bad check-hold-area-bad

check-clock-tree: $(FLOW_OUT)/$(CHECK_STAGE).odb
	CHECK_DB=$< $(CHECK_SPEF) timeout 30m openroad -no_init -exit scripts/check_clock_tree.tcl

check-hold-area: $(FLOW_OUT)/$(CHECK_STAGE).odb
	CHECK_DB=$< timeout 10m openroad -no_init -exit scripts/check_hold_area.tcl

# Each check must fail on a bad input. The schedule is given the wrong
# planned latency for the macros, and the database 20,000 extra hold cells.
check-clock-tree-bad: $(FLOW_OUT)/$(CHECK_STAGE).odb
	@mkdir -p $(BACKEND_SCRATCH)
	sed 's/^\(sram_early,[^,]*\),1\.4,/\1,0.9,/' skew/frgw_skew_schedule.csv > $(BACKEND_SCRATCH)/bad_schedule.csv
	! grep -q '^sram_early,[^,]*,1\.4,' $(BACKEND_SCRATCH)/bad_schedule.csv
	CHECK_DB=$< CHECK_SCHEDULE=$(BACKEND_SCRATCH)/bad_schedule.csv $(CHECK_SPEF) timeout 30m \
	  openroad -no_init -exit scripts/check_clock_tree.tcl > $(BACKEND_SCRATCH)/bad_schedule.log 2>&1; \
	  status=$$?; tail -5 $(BACKEND_SCRATCH)/bad_schedule.log; \
	  test $$status -eq 1 && grep -q '^FAIL: clock tree: [0-9]* misses' $(BACKEND_SCRATCH)/bad_schedule.log

check-hold-area-bad: $(FLOW_OUT)/$(CHECK_STAGE).odb
	@mkdir -p $(BACKEND_SCRATCH)
	printf '%s\n' 'read_db $<' \
	  'set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]' \
	  'for {set index 0} {$$index < 20000} {incr index} {odb::dbInst_create [ord::get_db_block] $$master hold9$$index}' \
	  'write_db $(BACKEND_SCRATCH)/bad_hold.odb' > $(BACKEND_SCRATCH)/bad_hold.tcl
	openroad -no_init -exit $(BACKEND_SCRATCH)/bad_hold.tcl > $(BACKEND_SCRATCH)/bad_hold_db.log 2>&1
	CHECK_DB=$(BACKEND_SCRATCH)/bad_hold.odb timeout 10m openroad -no_init -exit scripts/check_hold_area.tcl \
	  > $(BACKEND_SCRATCH)/bad_hold.log 2>&1; \
	  status=$$?; tail -4 $(BACKEND_SCRATCH)/bad_hold.log; \
	  test $$status -eq 1 && grep -q '^FAIL: hold area: hold buffers take' $(BACKEND_SCRATCH)/bad_hold.log
