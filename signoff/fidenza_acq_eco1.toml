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

# ----------------------------------------------------------------------------
# ECO goals, from the plan estimated before the first ECO run
# ----------------------------------------------------------------------------
# The plan (make eco1-plan) carries 80 cells of new logic for 53 changed and
# 6 new registers, reuses 107 nets of the release, removes 92 cells of the
# old cones, adds 240 spare cells and changes the pins of 258 nets with 106
# new ones. Each new cell takes the place of one or two fill cells, which
# come back around it under new names, and repair may add a few buffers and
# antenna diodes. The router changed the wiring of 2.7 nets for every net
# ripped up in release 1.0's own repair stage (313 for 114).

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_removed"
max = 780

[[goal]]
figure = "nets_rerouted"
max = 1000
