# ============================================================================
# fidenza_acq_100mhz_lp.toml  Sign-off configuration of the 100 MHz grade, power recovered
# ============================================================================

include = ["signoff/fidenza_acq_100mhz_lp.limits.toml", "signoff/fidenza_acq_common.toml"]
name    = "fidenza_acq_100mhz_lp"
design  = "design.json"

[files]
synth = "build/synth/fidenza_acq.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
# The layout uses a run-time copy of the kit's LEF with antenna gate areas
# on the inputs, made by flow/sram_views.tcl.

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# ----------------------------------------------------------------------------
# Status word
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "qualified"
from   = ["u_apb_registers.status_hold"]
to     = ["u_apb_registers.status_copy"]
reason = "Status word held by the symbol side until the APB side has copied it on a change of the synchronized status toggle, while the two halves of the handshake are in phase. A reset of either domain alone clears its own half only, and can leave the halves one transfer apart, so that a reload of the word can meet an APB copy. Release 2.3 mends this for a reset of the symbol domain alone, and release 2.4 for a reset of the APB domain alone."
