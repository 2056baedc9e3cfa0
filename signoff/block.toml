patience = 4

# the kit's own views: the flow platform's copy of the 512x64 Liberty gives A_DOUT a max_capacitance of 6.4e-14 pF
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x16_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_fast_1p32V_m55C.lib" }

# drivers and loads of every port, as the specification's integration notes state them
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# shift mode keeps the functional port budgets, and gives the scan ports a quarter of the 40 ns tester period
[[timing.port]]
name = "ph_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# in functional mode the scan outputs still show their chains' last flip-flops, so they keep a budget there too
[[timing.port]]
name = "scan_*"
modes = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports with outputs tied low"

# inputs that the specification leaves unread
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-aligned, so the byte offset bits of the APB address are ignored"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "a transfer starts on apb_psel in the setup phase and apb_pready rises no earlier than the access phase, so the enable adds nothing"

[[allow]]
what = "unread_input"
names = ["ph_data[29]", "ph_data[28]", "ph_data[27]", "ph_data[26]", "ph_data[25]", "ph_data[24]", "ph_data[23]", "ph_data[22]", "ph_data[21]", "ph_data[20]", "ph_data[19]", "ph_data[18]", "ph_data[17]", "ph_data[16]", "ph_data[15]", "ph_data[14]", "ph_data[13]", "ph_data[12]", "ph_data[11]", "ph_data[10]", "ph_data[9]"]
reason = "a photon record carries only its kind in bits 31:30, the detector in bit 8 and the micro-time bin in bits 7:0"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core_port.u_access_receiver.acknowledge", "u_core_port.u_config_receiver.acknowledge", "u_core_port.u_line_long_sender.request", "u_core_port.u_window_lost_sender.request", "u_registers.u_core_access_sender.request", "u_registers.u_core_config_sender.request", "u_registers.u_line_long_receiver.acknowledge", "u_registers.u_photon_overflow_receiver.acknowledge", "u_registers.u_tdc_access_sender.request", "u_registers.u_tdc_config_sender.request", "u_registers.u_window_lost_receiver.acknowledge", "u_tdc_port.u_access_receiver.acknowledge", "u_tdc_port.u_config_receiver.acknowledge", "u_tdc_port.u_photon_overflow_sender.request"]
reason = "request and acknowledge levels of the configuration, table access and event handshakes, each through a two-stage bit synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_gray", "u_fifo.write_gray", "u_fifo.flush_request", "u_fifo.flush_acknowledge"]
reason = "pixel FIFO Gray pointers and its flush handshake, each through a two-stage bit synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
reason = "asserted asynchronously, released through the clk_core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_tdc_n"]
to = ["u_tdc_reset.first_stage", "u_tdc_reset.second_stage"]
reason = "asserted asynchronously, released through the clk_tdc reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.first_stage", "u_apb_reset.second_stage"]
reason = "asserted asynchronously, released through the pclk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.second_stage", "u_tdc_reset.second_stage"]
to = ["u_fifo.u_core_running_sync.first_stage", "u_registers.u_core_running_sync.first_stage", "u_fifo.u_tdc_running_sync.first_stage", "u_registers.u_tdc_running_sync.first_stage"]
reason = "the other domains learn of a clk_core or clk_tdc reset through bit synchronizers that the synchronized reset clears"

[[crossing]]
scheme = "other"
from = ["u_core_reset.second_stage"]
to = ["u_fifo.write_gray", "u_fifo.write_pointer"]
reason = "the write pointers are cleared asynchronously only while both domain resets are asserted, and nothing is pushed until the flush handshake ends, so they hold their cleared value when the clear ends"

[[crossing]]
scheme = "other"
from = ["u_tdc_reset.second_stage"]
to = ["u_fifo.read_gray", "u_fifo.read_pointer"]
reason = "the read pointers are cleared asynchronously only while both domain resets are asserted, and nothing is popped until the flush handshake ends, so they hold their cleared value when the clear ends"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.storage"]
to = ["u_fifo.entry_data", "u_fifo.entry_kind"]
reason = "FIFO words, read only at entries that the synchronized write pointer shows as full"

[[crossing]]
scheme = "qualified"
from = ["u_registers.tdc_config_run", "u_registers.core_config_pixel_out", "u_registers.core_config_frames_minus_one"]
reason = "configuration held in pclk registers without reset that change only when a request starts, and loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.tdc_config_detector_mask"]
reason = "the detector mask is held data of the clk_tdc configuration handshake, changed only when a request starts and loaded in clk_tdc on the synchronized request, with RUN"

[[crossing]]
scheme = "qualified"
from = ["u_registers.core_access_address", "u_registers.tdc_access_write_data", "u_registers.tdc_access_write", "u_registers.tdc_access_address", "u_registers.tdc_access_table"]
reason = "table and counter access held in pclk registers without reset, loaded when an access begins with its request low, held until the acknowledge, and used on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_tdc_port.access_refused", "u_core_port.access_read_data", "u_tdc_port.access_read_data"]
reason = "access results held in their own domain until the acknowledge, and taken by pclk on the synchronized acknowledge"
