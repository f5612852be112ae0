FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
BUILD := build/flow
ORFS_WORK := $(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/frgw/base

OPENROAD := timeout 7200 openroad -no_init -threads $(THREADS) -exit
KLAYOUT := timeout 1200 klayout -b

# The flow synthesizes release 1.4, the frozen RTL with the patches of
# releases 1.2 and 1.4 (patches/sources.mk), so the synthesis stamp takes
# the frozen files and the patches. The 125 MHz grade passes its own list.
FROZEN_RTL := $(sort $(wildcard rtl/*.sv))
RTL := $(FROZEN_RTL) eco/rtl.patch patches/rtl.patch
SYNTH_SOURCES := build/release/design.json
SETTINGS := flow/settings.tcl
FUNC_SDC := constraints/frgw_func.sdc
SHIFT_SDC := constraints/frgw_shift.sdc
SYNTH_CONFIG := flow/config.mk
SYNTH_INPUTS := flow/config.mk

.DELETE_ON_ERROR:
.PHONY: all synth floorplan scan pdn gplace place picture flow-check check-floorplan \
        check-floorplan-bad check-modes-bad model clean-flow FORCE

all: place

# CONTENT STAMPS
# Each stage lists its inputs in a .sum file, which is rewritten only when a
# file's content changes. A stage then reruns on content, never on dates.
# The list goes to a file named by the shell's process number first, since
# make signoff's parallel branches read the same stamps: in run 170 two of
# them wrote one .new file, and the second mv found it gone.
define content
$(BUILD)/$(1).sum: FORCE | $(filter $(BUILD)/%,$(2))
	@mkdir -p $(BUILD)/logs
	@tmp=$$@.new.$$$$$$$$; sha256sum $(2) > $$$$tmp; if cmp -s $$$$tmp $$@; then rm $$$$tmp; else mv $$$$tmp $$@; fi
endef

$(eval $(call content,1_synth,$(RTL) $(SYNTH_INPUTS) $(FUNC_SDC)))
$(eval $(call content,2_floorplan,$(BUILD)/1_synth.v flow/floorplan.tcl $(SETTINGS) $(FUNC_SDC)))
$(eval $(call content,3_scan,$(BUILD)/2_floorplan.odb flow/scan_replace.tcl $(SETTINGS) $(FUNC_SDC)))
$(eval $(call content,4_pdn,$(BUILD)/3_scan.odb flow/pdn.tcl $(SETTINGS) $(FUNC_SDC)))
$(eval $(call content,5_gplace,$(BUILD)/4_pdn.odb flow/global_place.tcl flow/scan_stitch.tcl $(SETTINGS) $(FUNC_SDC)))
$(eval $(call content,5_modes,$(BUILD)/5_gplace.odb flow/check_mode.tcl $(SETTINGS) $(FUNC_SDC) $(SHIFT_SDC)))
$(eval $(call content,6_place,$(BUILD)/5_gplace.odb flow/place.tcl $(SETTINGS) $(FUNC_SDC)))

# SYNTHESIS
$(BUILD)/1_synth.v: $(BUILD)/1_synth.sum | $(SYNTH_SOURCES)
	rm -rf $(ORFS_WORK)
	timeout 7200 $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(SYNTH_CONFIG) \
	  WORK_HOME=$(CURDIR)/$(ORFS_WORK) NUM_CORES=$(THREADS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# OWN STAGES
$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.sum
	$(OPENROAD) -log $(BUILD)/logs/2_floorplan.log flow/floorplan.tcl

$(BUILD)/3_scan.odb: $(BUILD)/3_scan.sum
	$(OPENROAD) -log $(BUILD)/logs/3_scan.log flow/scan_replace.tcl

$(BUILD)/4_pdn.odb: $(BUILD)/4_pdn.sum
	$(OPENROAD) -log $(BUILD)/logs/4_pdn.log flow/pdn.tcl

$(BUILD)/5_gplace.odb: $(BUILD)/5_gplace.sum
	$(OPENROAD) -log $(BUILD)/logs/5_gplace.log flow/global_place.tcl

# Both modes are checked on the stitched design: every endpoint constrained
# and every name in the constraints matched.
$(BUILD)/5_modes.ok: $(BUILD)/5_modes.sum
	FLOW_MODE=func $(OPENROAD) -log $(BUILD)/logs/5_check_func.log flow/check_mode.tcl
	FLOW_MODE=shift $(OPENROAD) -log $(BUILD)/logs/5_check_shift.log flow/check_mode.tcl
	touch $@

$(BUILD)/6_place.odb: $(BUILD)/6_place.sum
	$(OPENROAD) -log $(BUILD)/logs/6_place.log flow/place.tcl

$(BUILD)/6_place.png: $(BUILD)/6_place.odb flow/layout_picture.py
	$(KLAYOUT) -rd def_file=$(BUILD)/6_place.def -rd png_file=$(CURDIR)/$@ -r flow/layout_picture.py

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
pdn: $(BUILD)/4_pdn.odb
gplace: $(BUILD)/5_gplace.odb $(BUILD)/5_modes.ok
place: $(BUILD)/6_place.odb
picture: $(BUILD)/6_place.png

# CHECKS
# CI runs the flow through detailed placement and then holds the placed
# design to the floorplan and scan targets.
flow-check: gplace check-floorplan

check-floorplan: $(BUILD)/6_place.odb
	CHECK_DB=$(BUILD)/6_place.odb $(OPENROAD) -log $(BUILD)/logs/check_floorplan.log scripts/check_floorplan.tcl

# The check must fail on a layout with a rotated macro and a moved pin.
check-floorplan-bad: $(BUILD)/6_place.odb
	$(OPENROAD) -log $(BUILD)/logs/bad_layout.log tests/cases/bad_layout.tcl
	if CHECK_DB=$(BUILD)/bad_layout.odb $(OPENROAD) -log $(BUILD)/logs/check_bad_layout.log scripts/check_floorplan.tcl; then \
	  echo "check_floorplan passed a bad layout"; exit 1; fi
	grep -q "u_rxbuf_a.*orientation" $(BUILD)/logs/check_bad_layout.log
	grep -q "pin fab_in_valid" $(BUILD)/logs/check_bad_layout.log

# The mode check must fail on a pin that the constraints do not name and
# on an output without a delay.
check-modes-bad: $(BUILD)/5_gplace.odb
	$(OPENROAD) -log $(BUILD)/logs/bad_constraints.log tests/cases/bad_constraints.tcl
	if CHECK_DB=$(BUILD)/bad_constraints.odb FLOW_MODE=func $(OPENROAD) \
	  -log $(BUILD)/logs/check_bad_constraints.log flow/check_mode.tcl; then \
	  echo "check_mode passed bad constraints"; exit 1; fi
	grep -q "match nothing" $(BUILD)/logs/check_bad_constraints.log
	grep -q "missing set_output_delay. spare_ready" $(BUILD)/logs/check_bad_constraints.log

# CLOCK TREE TO GDS
include flow/backend.mk

# OWN CHECKS
include tests/checks.mk

# SOURCES OF RELEASES 1.2 AND 1.4
# The ECO stages of release 1.2 (eco/eco.mk, eco/checks.mk) ran on release
# 1.1's database and are left out of the build since release 1.4 has a
# layout of its own. Its patches stay in use.
include eco/sources.mk
include patches/sources.mk

# THE 125 MHz GRADE
include flow/frgw125/grade.mk

# SIGN-OFF
SIGNOFF := signoff run signoff/frgw.toml
SIGNOFF_OUT := build/signoff

.PHONY: ci test bench bench-eco1 early signoff own-checks

# The bench, coverage and mutants on the RTL, the flow through placement
# with its checks, the early sign-off run on the placed database and the
# short own checks. CI runs this with make -j. The bench run needs nothing
# that the flow builds and is the longest part, so it is listed first and
# the flow runs beside it. Shared stages are built once, every check has its
# own log or database, and each sign-off run has its own --out.
ci: bench flow-check check-floorplan-bad check-modes-bad early frgw125-grade-ci rtl-checks

test: ci

# Cores for each sign-off run, so that the bench run and the early run fit
# beside the flow on a 15-core machine.
BENCH_CORES ?= 10
EARLY_CORES ?= 2

bench: sources
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(BENCH_CORES) --out $(SIGNOFF_OUT)/bench

# The short own checks on the RTL of release 1.4 and its synthesized netlist.
RELEASE_TMR_SOURCES = $(addprefix $(RELEASE_SRC)/,rtl/frgw_pkg.sv rtl/frgw_tmr_reg.sv rtl/frgw_poc.sv) \
  tests/tmr_upset/frgw_tmr_upset_tb.sv
.PHONY: rtl-checks
rtl-checks: sources $(BUILD)/1_synth.v
	$(MAKE) -k tmr tmr-bad tmr-upset tmr-upset-bad reset-x reset-x-bad \
	  CHECK_RTL="$$($(RELEASE_RTL_FILES))" TMR_UPSET_SOURCES="$(RELEASE_TMR_SOURCES)"

early: $(BUILD)/6_place.odb
	$(SIGNOFF) --early $(BUILD)/6_place.odb -j $(EARLY_CORES) --out $(SIGNOFF_OUT)/early

own-checks: tmr tmr-bad tmr-upset tmr-upset-bad reset-x reset-x-bad scan-shift scan-shift-bad backend-checks

# Every level from a clean checkout to GDS, the own checks and the whole
# sign-off, whose figures are recorded in runs/signoff.csv.
# The release run adds SIGNOFF_FLAGS=--release, whose bars leave nothing open.
# A release compares its figures with runs/signoff.csv and the sign-off
# command refuses to rewrite that file in the same run, so a release run
# does not record.
SIGNOFF_CORES ?= 7
SIGNOFF_FLAGS ?=
SIGNOFF_RECORD = $(if $(filter --release,$(SIGNOFF_FLAGS)),,--record)
# Release 1.4 and the 125 MHz grade are judged side by side, each with its
# own checks and sign-off configuration. A failed own check still lets the
# sign-off run, and fails the target after it.
# Both syntheses run first and one at a time: ORFS's synthesis writes its
# memory report from two steps into one file, and under the jobs of -j 2
# the two steps overlapped and the report was read half written (a release
# run from an empty build folder stopped so, run 152).
signoff:
	$(MAKE) synth
	$(MAKE) frgw125-synth
	$(MAKE) -k -j 2 signoff-frgw signoff-frgw125

.PHONY: signoff-frgw
signoff-frgw: backend sources
	status=0; \
	$(MAKE) -k own-checks CHECK_ODB=$(BUILD)/12_final.odb CHECK_STAGE=12_final CHECK_SYNTH=$(BUILD)/12_final.v \
	  CHECK_RTL="$$($(RELEASE_RTL_FILES))" TMR_UPSET_SOURCES="$(RELEASE_TMR_SOURCES)" || status=1; \
	$(SIGNOFF) $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/frgw || status=1; \
	$(MAKE) power-breakdown || status=1; \
	exit $$status

# Power by part (clock network, flops, gates, the rest) from the sign-off
# run's per-instance power report.
.PHONY: power-breakdown
power-breakdown:
	python3 scripts/power_breakdown.py $(SIGNOFF_OUT)/frgw/power/instances.tsv > $(SIGNOFF_OUT)/frgw/power/breakdown.txt
	cat $(SIGNOFF_OUT)/frgw/power/breakdown.txt

# MODEL
model:
	$(MAKE) -C model run

clean-flow:
	rm -rf $(BUILD)
