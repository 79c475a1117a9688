# ============================================================================
# fidenza_acq_100mhz_lp_2_4.toml  Sign-off configuration of release 2.4
# ============================================================================

include = ["signoff/fidenza_acq_100mhz_lp.limits.toml", "signoff/fidenza_acq_common.toml"]
name    = "fidenza_acq_100mhz_lp_2_4"
design  = "build/r24/design.json"

[files]
synth = "build/r24/synth/fidenza_acq.v"
def   = "build/r24/flow/final.def"
gds   = "build/r24/flow/final.gds"

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
# The layout uses a run-time copy of the kit's LEF with antenna gate areas
# on the inputs, made by flow/sram_views.tcl.

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/r24/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# ----------------------------------------------------------------------------
# Status word
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "qualified"
from   = ["u_apb_registers.status_hold"]
to     = ["u_apb_registers.status_copy"]
reason = "Status word held by the symbol side until the APB side has copied it on a change of the synchronized status toggle, and loaded again only once the acknowledge has returned. Each half of the handshake is reset by either domain's reset through a reset synchronizer of its own on its own clock, and leaves reset with its toggle and acknowledge low, so a reset of either domain alone clears both halves together and they restart in phase whichever leaves reset first. A reload therefore never comes within the two APB cycles before a copy, which the testbench status_reset_tb asserts at every copy across pulses of sym_rst_n alone and of apb_presetn alone."

# ----------------------------------------------------------------------------
# Resets of the status handshake
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["sym_rst_n", "apb_presetn"]
to     = ["u_status_reset.u_stage0", "u_status_reset.u_stage1"]
reason = "Either domain's asynchronous reset, combined by an AND gate, into the APB domain, asserted at once and released through a reset synchronizer of its own. Its output resets the APB half of the status handshake (the toggle synchronizer and the acknowledge), so that a reset of the symbol domain alone clears that half too."

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["sym_rst_n", "apb_presetn"]
to     = ["u_status_sym_reset.u_stage0", "u_status_sym_reset.u_stage1"]
reason = "Either domain's asynchronous reset, combined by an AND gate, into the symbol domain, asserted at once and released through a reset synchronizer of its own. Its output resets the symbol half of the status handshake (the toggle and the acknowledge synchronizer), so that a reset of the APB domain alone clears that half too."
