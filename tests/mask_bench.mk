MASK_BENCH ?= build/mask_bench
MASK_PROGRAMS ?= detector0 detector1 both table_enable stopped running reset_tdc reset_core reset_apb registers count_limit
MASK_BENCH_FILES := tb/rics_tb.sv tb/rics_mask_tb.sv
MASK_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MASK_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MASK_MODELS := $(MASK_BENCH)/cells.v tests/cases/sg13g2_slgcp_1.v \
  $(foreach size,512x64 512x32 512x16,$(MASK_SRAM)/RM_IHPSG13_1P_$(size)_c2_bm_bist.v) \
  $(MASK_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: mask-bench mask-bench-synth mask-bench-netlist photon-counter

# Cell models come from the kit's Liberty, since Verilator leaves the delayed reset net of the recovery check in
# the kit's flip-flop models undriven, which holds every flip-flop of a netlist in reset. Fill, decap and antenna
# cells become empty modules, and the clock gate, which Liberty describes by a state table, takes the project's
# model.
$(MASK_BENCH)/cells.v: $(MASK_LIBERTY)
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# a build is made again when the content of one of its sources changes
mask_sources_rtl = $(RTL_FILES)
mask_sources_synth = $(FLOW)/1_synth.v
mask_sources_final = $(FLOW)/final.v
.PRECIOUS: $(MASK_BENCH)/%/sources.md5
$(MASK_BENCH)/%/sources.md5: $(MASK_BENCH)/cells.v FORCE
	@mkdir -p $(@D)
	@md5sum $(mask_sources_$*) $(MASK_BENCH_FILES) $(MASK_MODELS) tests/mask_bench.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(MASK_BENCH)/%/rics_tb: $(MASK_BENCH)/%/sources.md5
	verilator --binary --timing --assert -j 4 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
	  --top-module rics_tb --Mdir $(@D) -o rics_tb $(mask_sources_$*) $(MASK_BENCH_FILES) $(addprefix -v ,$(MASK_MODELS)) \
	  > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

# every program a run of its own, passed as sign-off passes a bench run: BENCH PASS last, no failure printed
mask_runs = @status=0; \
	for program in $(MASK_PROGRAMS); do \
	  start=$$(date +%s%N); \
	  $(1)/rics_tb +test=mask_$$program +table_reads +period_ns=8.333 +verilator+quiet > $(1)/$$program.log 2>&1; \
	  tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	  if [ "$$(grep -v "^- " $(1)/$$program.log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $(1)/$$program.log; then \
	    echo "$(1) $$program: pass, $$((tenths / 10)).$$((tenths % 10)) s"; \
	  else \
	    echo "$(1) $$program: FAIL, see $(1)/$$program.log"; status=1; \
	  fi; \
	done; \
	exit $$status

# The mask programs with every weight-table read counted need the bind of tb/rics_mask_tb.sv, which the sign-off
# bench may not have, so they run here: on the RTL, the synthesized netlist and the routed netlist.
mask-bench: $(MASK_BENCH)/rtl/rics_tb
	$(call mask_runs,$(MASK_BENCH)/rtl)
mask-bench-synth: $(MASK_BENCH)/synth/rics_tb
	$(call mask_runs,$(MASK_BENCH)/synth)
mask-bench-netlist: $(MASK_BENCH)/final/rics_tb
	$(call mask_runs,$(MASK_BENCH)/final)

# PHOTONS through bit 25 needs 2^25 photons, too long for sign-off's bench runs, so it runs here on the RTL
photon-counter: $(MASK_BENCH)/rtl/rics_tb
	@start=$$(date +%s%N); \
	$(MASK_BENCH)/rtl/rics_tb +test=photon_counter +period_ns=8.333 +verilator+quiet > $(MASK_BENCH)/rtl/photon_counter.log 2>&1; \
	tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	if [ "$$(grep -v "^- " $(MASK_BENCH)/rtl/photon_counter.log | tail -n 1)" = "BENCH PASS" ] && \
	  ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $(MASK_BENCH)/rtl/photon_counter.log; then \
	  echo "$(MASK_BENCH)/rtl photon_counter: pass, $$((tenths / 10)).$$((tenths % 10)) s"; \
	else \
	  echo "$(MASK_BENCH)/rtl photon_counter: FAIL after $$((tenths / 10)).$$((tenths % 10)) s, see $(MASK_BENCH)/rtl/photon_counter.log"; \
	  exit 1; \
	fi
