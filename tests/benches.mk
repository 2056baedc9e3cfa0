# Benches outside sign-off's bench and gate-level runs, built with Verilator on the RTL or on a netlist. Cell
# models come from the kit's Liberty, since Verilator leaves the delayed reset net of the recovery check in the
# kit's flip-flop models undriven, which holds every flip-flop of a netlist in reset. Fill, decap and antenna cells
# become empty modules, and the clock gate, which Liberty describes by a state table, takes the project's model.
CELL_MODELS_FOLDER ?= build/cell_models
BENCH_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
BENCH_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS := $(CELL_MODELS_FOLDER)/cells.v tests/cases/sg13g2_slgcp_1.v \
  $(foreach size,512x64 512x32 512x16,$(BENCH_SRAM)/RM_IHPSG13_1P_$(size)_c2_bm_bist.v) \
  $(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

$(CELL_MODELS_FOLDER)/cells.v: $(BENCH_LIBERTY)
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# bench_rules(NAME, TOP, FOLDER, BENCH_FILES): FOLDER/VARIANT/TOP from the sources in NAME_sources_VARIANT, built
# again when the content of one of its sources changes
define bench_rules
.PRECIOUS: $(3)/%/sources.md5
$(3)/%/sources.md5: $(CELL_MODELS_FOLDER)/cells.v FORCE
	@mkdir -p $$(@D)
	@md5sum $$($(1)_sources_$$*) $(4) $(BENCH_MODELS) tests/benches.mk > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
$(3)/%/$(2): $(3)/%/sources.md5
	verilator --binary --timing --assert -j 4 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
	  --top-module $(2) --Mdir $$(@D) -o $(2) $$($(1)_sources_$$*) $(4) $$(addprefix -v ,$(BENCH_MODELS)) \
	  > $$(@D)/build.log 2>&1 || { tail -n 20 $$(@D)/build.log; exit 1; }
endef

# bench_run(FOLDER, TOP, PLUSARGS): the run $$run, judged as sign-off judges a bench run (BENCH PASS last, no
# failure printed); sets passed and seconds
bench_run = start=$$(date +%s%N); \
	timeout 600 $(1)/$(2) +test=$$run $(3) +period_ns=8.333 +verilator+quiet > $(1)/$$run.log 2>&1; \
	tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	seconds=$$((tenths / 10)).$$((tenths % 10)); \
	passed=0; \
	if [ "$$(grep -v "^- " $(1)/$$run.log | tail -n 1)" = "BENCH PASS" ] && \
	  ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $(1)/$$run.log; then passed=1; fi

# bench_runs(FOLDER, TOP, RUNS, PLUSARGS): every run, each a run of its own; fails if any fails
bench_runs = @status=0; \
	for run in $(3); do \
	  $(call bench_run,$(1),$(2),$(4)); \
	  if [ $$passed = 1 ]; then \
	    echo "$(1) $$run: pass, $$seconds s"; \
	  else \
	    echo "$(1) $$run: FAIL after $$seconds s, see $(1)/$$run.log"; status=1; \
	  fi; \
	done; \
	exit $$status
