# Functional ECO of release 1.3: sources and checks of the patched design

ECO_SOURCES := build/eco
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_TEST := errors_clear

.PHONY: eco-sources test-eco-bench-base

# A copy of rtl/ and tb/ with the patches applied. A hunk that does not apply
# exactly stops the target, so the patches never land on a moved base.
# The copy is made aside and moved in only when it differs, since runs of
# the sign-off command may be reading the one in place.
eco-sources:
	rm -rf $(ECO_SOURCES).new && mkdir -p $(ECO_SOURCES).new
	cp -r rtl tb $(ECO_SOURCES).new/
	for file in $(ECO_PATCHES); do \
	    patch -d $(ECO_SOURCES).new -p1 --fuzz=0 --no-backup-if-mismatch --forward < $$file || exit 1; \
	done
	if diff -r -q $(ECO_SOURCES).new/rtl $(ECO_SOURCES)/rtl > /dev/null 2>&1 && \
	        diff -r -q $(ECO_SOURCES).new/tb $(ECO_SOURCES)/tb > /dev/null 2>&1; then \
	    rm -rf $(ECO_SOURCES).new; \
	else \
	    rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb && mkdir -p $(ECO_SOURCES) && \
	    mv $(ECO_SOURCES).new/rtl $(ECO_SOURCES).new/tb $(ECO_SOURCES)/ && rm -rf $(ECO_SOURCES).new; \
	fi
	$(PYTHON) flow/design_files.py designs/alpheratz_cfo_eco.json > /dev/null

# The new run on the base RTL must fail at the clear, and must have been
# built and run to say so.
ECO_BASE_BUILD := $(ECO_SOURCES)/base
ECO_BASE_LOG := $(ECO_BASE_BUILD)/$(ECO_TEST).log

test-eco-bench-base: eco-sources
	mkdir -p $(ECO_BASE_BUILD)
	printf '%s\n' $(BENCH_SOURCES) > $(ECO_BASE_BUILD)/files.f
	-$(SIMULATE) alpheratz_cfo_tb -f $(ECO_BASE_BUILD)/files.f $(ECO_SOURCES)/tb/alpheratz_cfo_tb.sv \
	    $(call run_args,$(ECO_TEST)) > $(ECO_BASE_LOG) 2>&1
	grep -q '^run $(ECO_TEST): ' $(ECO_BASE_LOG)
	tail -n 1 $(ECO_BASE_LOG) | grep '^BENCH FAIL'
	grep -m 1 'after the clear, expected 0' $(ECO_BASE_LOG)
