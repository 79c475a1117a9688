# ============================================================================
# fidenza_acq_100mhz_lp_2_3.toml  Sign-off configuration of release 2.3
# ============================================================================

include = ["signoff/fidenza_acq_100mhz_lp.limits.toml", "signoff/fidenza_acq_common.toml"]
name    = "fidenza_acq_100mhz_lp_2_3"
design  = "build/r23/design.json"

[files]
synth = "build/r23/synth/fidenza_acq.v"
def   = "build/r23/flow/final.def"
gds   = "build/r23/flow/final.gds"

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
# The layout uses a run-time copy of the kit's LEF with antenna gate areas
# on the inputs, made by flow/sram_views.tcl.

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/r23/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# ----------------------------------------------------------------------------
# Status word
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "qualified"
from   = ["u_apb_registers.status_hold"]
to     = ["u_apb_registers.status_copy"]
reason = "Status word held by the symbol side until the APB side has copied it on a change of the synchronized status toggle, and loaded again only once the acknowledge has returned. Either domain's reset clears the APB half of the handshake, so a reset of the symbol domain alone clears both halves together and they restart in phase, and a reload never comes within the two APB cycles before a copy across pulses of sym_rst_n alone. A reset of the APB domain alone clears the APB half only, and can leave the halves one transfer apart when the APB half leaves reset before the symbol half has seen its acknowledge fall, so that a reload of the word can meet an APB copy. Release 2.4 mends this."

# ----------------------------------------------------------------------------
# Reset of the status handshake's APB half
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["sym_rst_n", "apb_presetn"]
to     = ["u_status_reset.u_stage0", "u_status_reset.u_stage1"]
reason = "Either domain's asynchronous reset, combined by an AND gate, into the APB domain, asserted at once and released through a reset synchronizer of its own. Its output resets the APB half of the status handshake (the toggle synchronizer and the acknowledge), so that a reset of the symbol domain alone clears both halves of the handshake together."
