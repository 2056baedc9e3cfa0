# photon counter enable: the take signal for the pixel, a photon accepted in RUN whose detector is not masked;
# mux0 picks the mask bit of the photon's detector, and nor0 clears the accepted photon under it
#: spare_w3_mux0 applied mask bit of the photon's detector (``ph_data[8]`` selects)
#: spare_w3_nor0 take signal: an accepted photon whose detector is not masked
#: spare_w3_inv0 inverted take signal, into the inverter that drives ``photon_accepted``
spare_w3_mux0 S {port ph_data[8]}
spare_w3_mux0 A0 {net detector_mask[0]}
spare_w3_mux0 A1 {net detector_mask[1]}
spare_w3_nor0 A {function {!(ph_valid & u_binner.ph_ready & u_binner.run_active & !ph_data[31] & !ph_data[30])}}
spare_w3_nor0 B {pin spare_w3_mux0 X}
spare_w3_inv0 A {pin spare_w3_nor0 Y}

# the counter's enable tree hangs on the inverter that drives photon_accepted, whose input moves from the
# inverted accepted photon to the inverted take signal; the binner's own take gate reads photon_accepted and
# keeps its function, since the take signal already holds both mask terms
{driver {net photon_accepted}} A {pin spare_w3_inv0 Y}

# INFO read select: a local read from the idle state at index 2 (apb_state is one-hot after synthesis, and
# the access states take priority); nand1 is low for the start of a read at an even word address, and nor1
# adds index 2 above it
#: spare_w1_nor0 transfer start at an even word address
#: spare_w1_nand0 low for word index 2 or 3 of the local register page
#: spare_w1_nand1 low for the start of a read at an even word address from the idle state
#: spare_w1_nor1 INFO read select
spare_w1_nor0 A {function {!(u_registers.apb_state[0] & apb_psel & !apb_pready)}}
spare_w1_nor0 B {port apb_paddr[2]}
spare_w1_nand0 A {function {!apb_paddr[4] & !apb_paddr[5] & !apb_paddr[6] & !apb_paddr[7] & !apb_paddr[8] & !apb_paddr[9] & !apb_paddr[10] & !apb_paddr[11]}}
spare_w1_nand0 B {port apb_paddr[3]}
spare_w1_nand1 A {pin spare_w1_nor0 Y}
spare_w1_nand1 B {function {!apb_pwrite & !u_registers.apb_state[1] & !u_registers.apb_state[2]}}
spare_w1_nor1 A {pin spare_w1_nand0 Y}
spare_w1_nor1 B {pin spare_w1_nand1 Y}

# REVISION 2: read data bit 5 set and bit 4 cleared under the INFO read select
#: spare_w0_mux0 read data bit 5, set under the INFO read select (``REVISION`` 2)
#: spare_w0_mux1 read data bit 4, cleared under the INFO read select
spare_w0_mux0 S {pin spare_w1_nor1 Y}
spare_w0_mux0 A0 {pin {u_registers.apb_prdata[5]$_DFFE_PN0P_} D}
spare_w0_mux0 A1 {pin spare_w1_nor1 Y}
{u_registers.apb_prdata[5]$_DFFE_PN0P_} D {pin spare_w0_mux0 X}
spare_w0_mux1 S {pin spare_w1_nor1 Y}
spare_w0_mux1 A0 {pin {u_registers.apb_prdata[4]$_DFFE_PN0P_} D}
{u_registers.apb_prdata[4]$_DFFE_PN0P_} D {pin spare_w0_mux1 X}
