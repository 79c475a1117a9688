# ============================================================================
# fidenza_acq_eco1.toml  Sign-off configuration of release 1.1 (ECO 1)
# ============================================================================

include = ["signoff/fidenza_acq.limits.toml", "signoff/fidenza_acq_common.toml"]
name    = "fidenza_acq_eco1"
design  = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/fidenza_acq.v"
def   = "build/eco1/flow/final.def"
gds   = "build/eco1/flow/final.gds"

# ----------------------------------------------------------------------------
# Clock-domain crossings added by the ECO
# ----------------------------------------------------------------------------

# The configuration copy stays qualified by the synchronized request, as in
# the shared list; the APB-domain reset that can cut it now also enters the
# symbol domain, where it cancels a copy before it is committed.
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["apb_presetn"]
to     = ["u_apb_reset_sym.u_stage0", "u_apb_reset_sym.u_stage1"]
reason = "Asynchronous APB-domain reset into the symbol domain, asserted at once and released through its own reset synchronizer; it clears the symbol side's copy flag so that a configuration copy cut by the reset is never committed."

# ----------------------------------------------------------------------------
# Frozen release 1.0 layout
# ----------------------------------------------------------------------------

[frozen]
start  = "build/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
