HANDSHAKE_BENCH ?= build/handshake
HANDSHAKE_BENCH_FILE := tb/rics_handshake_tb.sv
HANDSHAKE_CHECK := tb/rics_held_data_check.sv
HANDSHAKE_RELEASE_RUNS := presetn_run presetn_pixel_out clock_stop reset_results
HANDSHAKE_RUNS := $(HANDSHAKE_RELEASE_RUNS) core_reset_stalled
HANDSHAKE_NETLIST ?= $(FLOW)/final.v
HANDSHAKE_PATCH := tests/cases/handshake/rtl_release_2.1.patch
HANDSHAKE_RELEASE := $(HANDSHAKE_BENCH)/release
HANDSHAKE_FAULT_PATCH := tests/cases/handshake/fifo_entry_not_reset.patch
HANDSHAKE_FAULT := $(HANDSHAKE_BENCH)/fault

.PHONY: handshake-bench handshake-bench-netlist handshake-bench-release handshake-bench-fault

# patched_rtl(FOLDER, PATCH): FOLDER/rtl, a copy of rtl/ with PATCH applied, made again when the content of either
# changes
define patched_rtl
$(1)/stamp.md5: FORCE
	@mkdir -p $$(@D)
	@md5sum $$(RTL_FILES) $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
$(1)/rtl: $(1)/stamp.md5
	rm -rf $$@ $(1)/patched
	mkdir -p $(1)/patched
	cp -r rtl $(1)/patched/
	patch --no-backup-if-mismatch -s -p1 -d $(1)/patched < $(2)
	mv $(1)/patched/rtl $$@
	rmdir $(1)/patched
endef

# copies with the handshakes of release 2.1, and with the pixel FIFO's entry register left out of rst_core_n
$(eval $(call patched_rtl,$(HANDSHAKE_RELEASE),$(HANDSHAKE_PATCH)))
$(eval $(call patched_rtl,$(HANDSHAKE_FAULT),$(HANDSHAKE_FAULT_PATCH)))

# the checker binds into the RTL only, since a netlist has no handshake registers by these names
handshake_sources_rtl = $(RTL_FILES) $(HANDSHAKE_CHECK)
handshake_sources_netlist = $(HANDSHAKE_NETLIST)
handshake_sources_release = $(addprefix $(HANDSHAKE_RELEASE)/,$(RTL_FILES)) $(HANDSHAKE_CHECK)
handshake_sources_fault = $(addprefix $(HANDSHAKE_FAULT)/,$(RTL_FILES)) $(HANDSHAKE_CHECK)
$(HANDSHAKE_BENCH)/release/sources.md5: $(HANDSHAKE_RELEASE)/rtl
$(HANDSHAKE_BENCH)/fault/sources.md5: $(HANDSHAKE_FAULT)/rtl
$(eval $(call bench_rules,handshake,rics_handshake_tb,$(HANDSHAKE_BENCH),$(HANDSHAKE_BENCH_FILE)))

# The error limit lets a run go on past the checker's first $error, so that its log shows every violation.
HANDSHAKE_PLUSARGS := +verilator+error+limit+1000

handshake-bench: $(HANDSHAKE_BENCH)/rtl/rics_handshake_tb
	$(call bench_runs,$(HANDSHAKE_BENCH)/rtl,rics_handshake_tb,$(HANDSHAKE_RUNS),$(HANDSHAKE_PLUSARGS))
handshake-bench-netlist: $(HANDSHAKE_BENCH)/netlist/rics_handshake_tb
	$(call bench_runs,$(HANDSHAKE_BENCH)/netlist,rics_handshake_tb,$(HANDSHAKE_RUNS),$(HANDSHAKE_PLUSARGS))

# Each of the four handshake runs must fail on the handshakes of release 2.1. Its register file clears the held
# data with presetn and loses an access that times out before its handshake is idle, and its clk_tdc and clk_core
# ports clear the access results with their own resets while pclk can still take them.
handshake-bench-release: $(HANDSHAKE_BENCH)/release/rics_handshake_tb
	@status=0; \
	for run in $(HANDSHAKE_RELEASE_RUNS); do \
	  $(call bench_run,$(HANDSHAKE_BENCH)/release,rics_handshake_tb,$(HANDSHAKE_PLUSARGS)); \
	  if [ $$passed = 1 ]; then \
	    echo "$(HANDSHAKE_BENCH)/release $$run: passes on release 2.1's handshakes, so it does not test the fix"; \
	    status=1; \
	  else \
	    log=$(HANDSHAKE_BENCH)/release/$$run.log; \
	    echo "$(HANDSHAKE_BENCH)/release $$run: fails as it must, $$seconds s, $$(grep -c "%Error" $$log) checker errors, first of each:"; \
	    { grep -m 1 "error at" $$log; grep -m 1 "%Error" $$log; grep "points failed\|^rics_handshake_tb: [0-9]* errors" $$log; } | sed 's/^/  /'; \
	  fi; \
	done; \
	exit $$status

# core_reset_stalled must fail when rst_core_n leaves the pixel FIFO's entry register as it was, since the ring
# writer then takes the word that waited there when the reset fell.
handshake-bench-fault: $(HANDSHAKE_BENCH)/fault/rics_handshake_tb
	@run=core_reset_stalled; \
	$(call bench_run,$(HANDSHAKE_BENCH)/fault,rics_handshake_tb,$(HANDSHAKE_PLUSARGS)); \
	log=$(HANDSHAKE_BENCH)/fault/$$run.log; \
	if [ $$passed = 1 ]; then \
	  echo "$(HANDSHAKE_BENCH)/fault $$run: passes with the entry register left out of rst_core_n"; \
	  exit 1; \
	fi; \
	echo "$(HANDSHAKE_BENCH)/fault $$run: fails as it must, $$seconds s, first messages:"; \
	{ grep -m 3 "error at" $$log; grep "points failed\|^rics_handshake_tb: [0-9]* errors" $$log; } | sed 's/^/  /'
