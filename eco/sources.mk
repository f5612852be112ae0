# RELEASE 1.2 SOURCES
# The frozen RTL, bench and reference model are copied under build/eco1/src
# and the patches of eco/ are applied there in order. Each patch must
# exist, so that a lost one stops the build. The design file of
# the copy names the patched files, so that the sign-off run of frgw-eco1
# judges release 1.2 while rtl/ and tb/ stay those of release 1.1.
ECO_DIR := build/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/model.patch
ECO_FROZEN := $(FROZEN_RTL) $(wildcard tb/*.sv) model/frgw_ref.py design.json

.PHONY: eco-sources
eco-sources: $(ECO_DIR)/design.json

$(ECO_DIR)/design.json: $(ECO_FROZEN) $(ECO_PATCHES) eco/design.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/model
	cp -r rtl tb $(ECO_SRC)/
	cp model/frgw_ref.py $(ECO_SRC)/model/
	cp design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	python3 eco/design.py $(ECO_SRC) > $@

# SYNTHESIS
# The patched RTL is synthesised with the settings of flow/config.mk. Its
# netlist gives the fan-in cones that the ECO copies into the database, and
# the equivalence check of frgw-eco1 compares the ECO's netlist with it.
ECO_ORFS := $(ECO_DIR)/orfs

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/design.json eco/config.mk flow/config.mk $(FUNC_SDC)
	rm -rf $(ECO_ORFS)
	timeout 7200 $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/eco/config.mk \
	  WORK_HOME=$(CURDIR)/$(ECO_ORFS) NUM_CORES=$(THREADS) synth
	cp $(ECO_ORFS)/results/ihp-sg13g2/frgw/base/1_2_yosys.v $@

.PHONY: eco-synth
eco-synth: $(ECO_DIR)/1_synth.v
