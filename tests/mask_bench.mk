MASK_BENCH ?= build/mask_bench
MASK_PROGRAMS ?= detector0 detector1 both table_enable stopped running reset_tdc reset_core reset_apb registers count_limit
MASK_BENCH_FILES := $(BENCH)/tb/rics_tb.sv tb/rics_mask_tb.sv

.PHONY: mask-bench mask-bench-synth mask-bench-netlist photon-counter

mask_sources_rtl = $(RTL_FILES)
mask_sources_synth = $(FLOW)/1_synth.v
mask_sources_final = $(FLOW)/final.v
# the bench copy as a prerequisite of each build; a pattern rule without a recipe would add nothing
$(foreach variant,rtl synth final,$(MASK_BENCH)/$(variant)/sources.md5): $(BENCH)/tb/rics_tb.sv
$(eval $(call bench_rules,mask,rics_tb,$(MASK_BENCH),$(MASK_BENCH_FILES)))

# The mask programs with every weight-table read counted need the bind of tb/rics_mask_tb.sv, which the sign-off
# bench may not have, so they run here, each program a run of its own: on the RTL, the synthesized netlist and the
# routed netlist.
MASK_RUNS := $(addprefix mask_,$(MASK_PROGRAMS))
mask-bench: $(MASK_BENCH)/rtl/rics_tb
	$(call bench_runs,$(MASK_BENCH)/rtl,rics_tb,$(MASK_RUNS),+table_reads)
mask-bench-synth: $(MASK_BENCH)/synth/rics_tb
	$(call bench_runs,$(MASK_BENCH)/synth,rics_tb,$(MASK_RUNS),+table_reads)
mask-bench-netlist: $(MASK_BENCH)/final/rics_tb
	$(call bench_runs,$(MASK_BENCH)/final,rics_tb,$(MASK_RUNS),+table_reads)

# PHOTONS through bit 25 needs 2^25 photons, too long for sign-off's bench runs, so it runs here on the RTL
photon-counter: $(MASK_BENCH)/rtl/rics_tb
	$(call bench_runs,$(MASK_BENCH)/rtl,rics_tb,photon_counter,)
