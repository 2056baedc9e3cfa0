ECO2 ?= build/eco2
ECO2_PATCH := eco/eco2/eco2.patch
ECO2_SOURCES := rtl tb model tests
ECO2_BENCH := $(ECO2)/bench
ECO2_NEW_BENCH := tb/rics_photons_tb.sv
ECO2_NEW_RUNS := mask_none mask_detector0 mask_detector1 mask_both mask_change reset_tdc reset_apb count_limit
ECO2_NETLIST ?= $(ECO2)/flow/final.v

.PHONY: eco2-copy eco2-test-model eco2-new-tests eco2-new-tests-netlist eco2-new-tests-release

# the patched copy, made again when the patch or a patched source changes
$(ECO2)/stamps/copy.md5: FORCE
	@mkdir -p $(ECO2)/stamps
	@find $(ECO2_SOURCES) design.json $(ECO2_PATCH) eco/eco2/copy.py -type f ! -name '*.pyc' | sort | xargs md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO2)/design.json: $(ECO2)/stamps/copy.md5
	rm -rf $(addprefix $(ECO2)/,$(ECO2_SOURCES))
	cp -r $(ECO2_SOURCES) $(ECO2)/
	find $(addprefix $(ECO2)/,$(ECO2_SOURCES)) -name __pycache__ -prune -exec rm -rf {} +
	patch --no-backup-if-mismatch -s -p1 -d $(ECO2) < $(ECO2_PATCH)
	python3 eco/eco2/copy.py design.json $(ECO2) > $@
eco2-copy: $(ECO2)/design.json

eco2-test-model: $(ECO2)/design.json
	cd $(ECO2) && python3 -m pytest -q -p no:cacheprovider tests

# the new bench on the copy's RTL, on a netlist and on release 2.0's RTL, with the mask bench's cell models
eco2_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2)/design.json"))["files"]))')
eco2_sources_rtl = $(eco2_files)
eco2_sources_netlist = $(ECO2_NETLIST)
eco2_sources_release = $(RTL_FILES)
.PRECIOUS: $(ECO2_BENCH)/%/sources.md5
$(ECO2_BENCH)/%/sources.md5: $(ECO2)/design.json $(MASK_BENCH)/cells.v FORCE
	@mkdir -p $(@D)
	@md5sum $(eco2_sources_$*) $(ECO2_NEW_BENCH) $(MASK_MODELS) eco/eco2/bench.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO2_BENCH)/%/rics_photons_tb: $(ECO2_BENCH)/%/sources.md5
	verilator --binary --timing --assert -j 4 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
	  --top-module rics_photons_tb --Mdir $(@D) -o rics_photons_tb $(eco2_sources_$*) $(ECO2_NEW_BENCH) \
	  $(addprefix -v ,$(MASK_MODELS)) > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

# one run, judged as sign-off judges a bench run: BENCH PASS last, no failure printed
eco2_run = start=$$(date +%s%N); \
	timeout 600 $(1)/rics_photons_tb +test=$$run +period_ns=8.333 +verilator+quiet > $(1)/$$run.log 2>&1; \
	tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	seconds=$$((tenths / 10)).$$((tenths % 10)); \
	passed=0; \
	if [ "$$(grep -v "^- " $(1)/$$run.log | tail -n 1)" = "BENCH PASS" ] && \
	  ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $(1)/$$run.log; then passed=1; fi

eco2_runs = @status=0; \
	for run in $(ECO2_NEW_RUNS); do \
	  $(call eco2_run,$(1)); \
	  if [ $$passed = 1 ]; then \
	    echo "$(1) $$run: pass, $$seconds s"; \
	  else \
	    echo "$(1) $$run: FAIL, see $(1)/$$run.log"; status=1; \
	  fi; \
	done; \
	exit $$status

eco2-new-tests: $(ECO2_BENCH)/rtl/rics_photons_tb
	$(call eco2_runs,$(ECO2_BENCH)/rtl)
eco2-new-tests-netlist: $(ECO2_BENCH)/netlist/rics_photons_tb
	$(call eco2_runs,$(ECO2_BENCH)/netlist)

# every new run must fail on release 2.0's RTL, which counts the photons of a masked detector and reads
# REVISION 1
eco2-new-tests-release: $(ECO2_BENCH)/release/rics_photons_tb
	@status=0; \
	for run in $(ECO2_NEW_RUNS); do \
	  $(call eco2_run,$(ECO2_BENCH)/release); \
	  if [ $$passed = 1 ]; then \
	    echo "$(ECO2_BENCH)/release $$run: passes on release 2.0's RTL, so it does not test ECO 2"; status=1; \
	  else \
	    echo "$(ECO2_BENCH)/release $$run: fails as it must, $$seconds s, errors: $$(grep -c "error at" $(ECO2_BENCH)/release/$$run.log), first:"; \
	    grep -m 2 "error at\|BENCH FAIL" $(ECO2_BENCH)/release/$$run.log | sed 's/^/  /'; \
	  fi; \
	done; \
	exit $$status
