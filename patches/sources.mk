# RELEASE 1.4 SOURCES
# The current release is the frozen RTL, bench and reference model with the
# patches of release 1.2 (eco/) and then those of release 1.4 (patches/),
# applied in order to a copy under build/release/src. The design file of
# the copy names the patched files, so that the flow and the sign-off run of
# frgw build and judge release 1.4 while rtl/ and tb/ stay frozen.
RELEASE_DIR := build/release
RELEASE_SRC := $(RELEASE_DIR)/src
RELEASE_PATCHES := $(ECO_PATCHES) patches/rtl.patch patches/tb.patch patches/model.patch
RELEASE_RTL_FILES = python3 -c 'import json; print(" ".join(json.load(open("$(RELEASE_DIR)/design.json"))["files"]))'

.PHONY: sources
sources: $(RELEASE_DIR)/design.json

$(RELEASE_DIR)/design.json: $(ECO_FROZEN) $(RELEASE_PATCHES) eco/design.py
	rm -rf $(RELEASE_SRC)
	mkdir -p $(RELEASE_SRC)/model
	cp -r rtl tb $(RELEASE_SRC)/
	cp model/frgw_ref.py $(RELEASE_SRC)/model/
	cp design.json $(RELEASE_SRC)/
	for patch in $(RELEASE_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(RELEASE_SRC) < $$patch || exit 1; \
	done
	python3 eco/design.py $(RELEASE_SRC) > $@
