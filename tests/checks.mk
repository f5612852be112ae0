PDK_ROOT ?= /opt/pdk
CHECK_DIR ?= build/checks
CHECK_ODB ?= build/flow/6_place.odb
CHECK_STITCH ?= build/flow/reports/scan_chains.txt
CHECK_SYNTH ?= build/flow/1_synth.v
CHECK_LIBERTY ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_MODELS := $(KIT_CELLS)/sg13g2_stdcell.v $(KIT_CELLS)/sg13g2_udp.v \
  $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(KIT_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(KIT_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v

.PHONY: reset-x reset-x-bad scan-shift scan-shift-bad tmr tmr-bad
.DELETE_ON_ERROR:

# RESET X
CHECK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RESET_X_SOURCES = $(CHECK_RTL) tests/reset_x/frgw_reset_x_tb.sv

$(CHECK_DIR)/reset_x.vvp: $(RESET_X_SOURCES)
	test -n "$(CHECK_RTL)"
	mkdir -p $(@D)
	iverilog -g2012 -DFUNCTIONAL \
	  -s frgw_reset_x_tb -o $@ $^ $(KIT_MODELS) > $(CHECK_DIR)/reset_x_compile.log 2>&1 || \
	  { grep -v "ifnone with an edge" $(CHECK_DIR)/reset_x_compile.log; exit 1; }

reset-x: $(CHECK_DIR)/reset_x.vvp
	timeout 300 vvp -n $< > $(CHECK_DIR)/reset_x.log; status=$$?; cat $(CHECK_DIR)/reset_x.log; test $$status -eq 0
	grep -q "^RESET_X PASS" $(CHECK_DIR)/reset_x.log

# The resets are never asserted, so every flop starts and stays unknown.
reset-x-bad: $(CHECK_DIR)/reset_x.vvp
	if timeout 300 vvp -n $< +skip_reset > $(CHECK_DIR)/reset_x_bad.log; then \
	  cat $(CHECK_DIR)/reset_x_bad.log; echo "reset-x passed without a reset"; exit 1; fi
	cat $(CHECK_DIR)/reset_x_bad.log
	grep -q "RESET_X FAIL" $(CHECK_DIR)/reset_x_bad.log
	grep -q "unknown in [0-9]* samples" $(CHECK_DIR)/reset_x_bad.log

# SCAN SHIFT
# Each database gets its own folder, so that a change of CHECK_ODB never
# reuses a netlist written from another one.
SCAN_DIR = $(CHECK_DIR)/$(basename $(notdir $(CHECK_ODB)))
SCAN_MODELS = tests/scan_shift/frgw_scan_tb.sv $(CHECK_DIR)/sg13g2_cells.v \
  tests/scan_shift/sg13g2_slgcp_1.v tests/scan_shift/sram_stubs.v
VERILATOR_SCAN = timeout 3600 verilator --binary --timing -j 2 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style --top-module frgw_scan_tb -o frgw_scan_sim
SCAN_BROKEN_LINK ?= 5000

$(SCAN_DIR)/frgw_scan.v $(SCAN_DIR)/scan_lengths.txt &: $(CHECK_ODB) $(CHECK_STITCH) tests/scan_shift/write_netlist.tcl
	mkdir -p $(SCAN_DIR)
	CHECK_ODB=$(CHECK_ODB) CHECK_REPORT=$(CHECK_STITCH) CHECK_DIR=$(SCAN_DIR) \
	  timeout 1800 openroad -no_init -threads 2 -exit -log $(SCAN_DIR)/write_netlist.log \
	  tests/scan_shift/write_netlist.tcl

# Yosys leaves out the clock gate, which has no function in the Liberty.
# Its model comes from tests/scan_shift, so a second one must not appear.
$(CHECK_DIR)/sg13g2_cells.v: $(CHECK_LIBERTY)
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@.raw"
	if grep -q "^module sg13g2_slgcp_1" $@.raw; then echo "Liberty models now contain sg13g2_slgcp_1"; exit 1; fi
	mv $@.raw $@

$(SCAN_DIR)/good/frgw_scan_sim: $(SCAN_DIR)/frgw_scan.v $(SCAN_MODELS)
	mkdir -p $(@D)
	$(VERILATOR_SCAN) -Mdir $(@D) $^ > $(@D)/verilate.log 2>&1 || { tail -40 $(@D)/verilate.log; exit 1; }

scan-shift: $(SCAN_DIR)/good/frgw_scan_sim $(SCAN_DIR)/scan_lengths.txt
	timeout 600 $< +chains=$(SCAN_DIR)/scan_lengths.txt > $(SCAN_DIR)/scan_shift.log; \
	  status=$$?; cat $(SCAN_DIR)/scan_shift.log; test $$status -eq 0
	grep -q "^SCAN PASS" $(SCAN_DIR)/scan_shift.log

# One flop's scan input is tied low, which must fail that chain alone.
$(SCAN_DIR)/frgw_scan_bad.v: $(SCAN_DIR)/frgw_scan.v
	awk -v target=$(SCAN_BROKEN_LINK) '/\.SCD\(/ && ++count == target { sub(/\.SCD\((\\[^ ]+ |[^()]*)\)/, ".SCD(1\047b0)") } { print }' $< > $@
	test "$$(diff $< $@ | grep -c '^>')" = 1

$(SCAN_DIR)/bad/frgw_scan_sim: $(SCAN_DIR)/frgw_scan_bad.v $(SCAN_MODELS)
	mkdir -p $(@D)
	$(VERILATOR_SCAN) -Mdir $(@D) $^ > $(@D)/verilate.log 2>&1 || { tail -40 $(@D)/verilate.log; exit 1; }

scan-shift-bad: $(SCAN_DIR)/bad/frgw_scan_sim $(SCAN_DIR)/scan_lengths.txt
	if timeout 600 $< +chains=$(SCAN_DIR)/scan_lengths.txt > $(SCAN_DIR)/scan_shift_bad.log; then \
	  cat $(SCAN_DIR)/scan_shift_bad.log; echo "scan-shift passed a broken chain"; exit 1; fi
	cat $(SCAN_DIR)/scan_shift_bad.log
	grep -q "SCAN FAIL 1 of 8 chains" $(SCAN_DIR)/scan_shift_bad.log

# TMR
tmr: $(CHECK_SYNTH)
	python3 scripts/count_tmr.py $<

# The third copy of the POC state is merged into the other two.
tmr-bad:
	mkdir -p $(CHECK_DIR)
	if python3 scripts/count_tmr.py tests/cases/tmr_merged.v > $(CHECK_DIR)/tmr_bad.log; then \
	  cat $(CHECK_DIR)/tmr_bad.log; echo "count_tmr passed a merged copy"; exit 1; fi
	cat $(CHECK_DIR)/tmr_bad.log
	grep -q "^MISS u_tmr_state_2" $(CHECK_DIR)/tmr_bad.log
	grep -q "^TMR FAIL" $(CHECK_DIR)/tmr_bad.log

# TMR UPSET
# One upset in a copy is masked, repaired and flagged; two upsets in one
# register are not, which the -bad run must report.
.PHONY: tmr-upset tmr-upset-bad
TMR_UPSET_SOURCES = rtl/frgw_pkg.sv rtl/frgw_tmr_reg.sv rtl/frgw_poc.sv tests/tmr_upset/frgw_tmr_upset_tb.sv

$(CHECK_DIR)/tmr_upset.vvp: $(TMR_UPSET_SOURCES)
	mkdir -p $(@D)
	iverilog -g2012 -s frgw_tmr_upset_tb -o $@ $^

tmr-upset: $(CHECK_DIR)/tmr_upset.vvp
	timeout 60 vvp -n $< > $(CHECK_DIR)/tmr_upset.log; cat $(CHECK_DIR)/tmr_upset.log
	grep -q "^TMR_UPSET PASS" $(CHECK_DIR)/tmr_upset.log

tmr-upset-bad: $(CHECK_DIR)/tmr_upset.vvp
	timeout 60 vvp -n $< +upsets=2 > $(CHECK_DIR)/tmr_upset_bad.log; cat $(CHECK_DIR)/tmr_upset_bad.log
	grep -q "^TMR_UPSET FAIL" $(CHECK_DIR)/tmr_upset_bad.log
