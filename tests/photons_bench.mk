# The photon bench: PHOTONS against the photons taken into pixels for each mask setting, mask changes while RUN is
# 1, rst_tdc_n and presetn alone with a mask set, and the count limit with a masked detector. Sign-off runs it on
# the RTL as an extra bench; here it also runs on the synthesized and the routed netlist.
PHOTONS_BENCH := build/photons_bench
PHOTONS_RUNS := mask_none mask_detector0 mask_detector1 mask_both mask_change reset_tdc reset_apb count_limit

.PHONY: photons-bench photons-bench-synth photons-bench-netlist

photons_sources_rtl = $(RTL_FILES)
photons_sources_synth = $(FLOW)/1_synth.v
photons_sources_final = $(FLOW)/final.v
$(eval $(call bench_rules,photons,rics_photons_tb,$(PHOTONS_BENCH),tb/rics_photons_tb.sv))

photons-bench: $(PHOTONS_BENCH)/rtl/rics_photons_tb
	$(call bench_runs,$(PHOTONS_BENCH)/rtl,rics_photons_tb,$(PHOTONS_RUNS),)
photons-bench-synth: $(PHOTONS_BENCH)/synth/rics_photons_tb
	$(call bench_runs,$(PHOTONS_BENCH)/synth,rics_photons_tb,$(PHOTONS_RUNS),)
photons-bench-netlist: $(PHOTONS_BENCH)/final/rics_photons_tb
	$(call bench_runs,$(PHOTONS_BENCH)/final,rics_photons_tb,$(PHOTONS_RUNS),)
