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
# the shared list. The APB-domain reset that can cut it now also enters the
# symbol domain, stretched by a reset synchronizer and then synchronized as
# a level, and a copy is committed only if that level stayed high.
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["apb_presetn"]
to     = ["u_apb_reset_sym.u_stage0", "u_apb_reset_sym.u_stage1"]
reason = "Asynchronous APB-domain reset into the symbol domain, asserted at once and released through its own reset synchronizer, so that a pulse of any width lasts two symbol cycles there."

[[crossing]]
scheme = "synchroniser"
from   = ["apb_presetn"]
to     = ["u_apb_registers.u_apb_running_sync.g_reset.u_stage0"]
reason = "The stretched APB-domain reset passes a two-flop synchronizer as a level; the configuration copy is committed only if this level stayed high for the three cycles from the copy, so a copy cut by the reset is never committed."

# ----------------------------------------------------------------------------
# Frozen release 1.0 layout
# ----------------------------------------------------------------------------

[frozen]
start  = "build/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
