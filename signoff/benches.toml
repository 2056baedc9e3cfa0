# benches of the same top beside the release bench, counted by coverage and mutants; make runs them on the netlists

# PHOTONS against the photons taken into pixels for each mask and with both bits set, mask changes while RUN is 1,
# rst_tdc_n and presetn alone with a mask set, and the count limit with detector 1 masked
[[extra_bench]]
top = "rics_photons_tb"
files = ["tb/rics_photons_tb.sv"]
plusargs = ["+test=mask_none", "+test=mask_detector0", "+test=mask_detector1", "+test=mask_both", "+test=mask_change", "+test=reset_tdc", "+test=reset_apb", "+test=count_limit"]

# the register file's handshakes: presetn swept across the clk_tdc and clk_core edges that take a CONTROL transfer
# while RUN and PIXEL_OUT stay 1, a TABLE write that times out after clk_tdc stopped 0, 1 or 2 of its cycles after
# a completed access, rst_tdc_n or rst_core_n swept across the completion of a domain access, and rst_core_n while
# res_ready low has backed the pixel FIFO up to the photon port
[[extra_bench]]
top = "rics_handshake_tb"
files = ["tb/rics_handshake_tb.sv"]
plusargs = ["+test=presetn_run", "+test=presetn_pixel_out", "+test=clock_stop", "+test=reset_results",
            "+test=core_reset_stalled"]
