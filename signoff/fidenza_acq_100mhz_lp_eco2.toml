# ============================================================================
# fidenza_acq_100mhz_lp_eco2.toml  Sign-off configuration of release 2.2 (ECO 2)
# ============================================================================

include = ["signoff/fidenza_acq_100mhz_lp.limits.toml", "signoff/fidenza_acq_common.toml"]
name    = "fidenza_acq_100mhz_lp_eco2"
design  = "build/eco2/design.json"

[files]
synth = "build/eco2/synth/fidenza_acq.v"
def   = "build/eco2/flow/final.def"
gds   = "build/eco2/flow/final.gds"

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
# The layout uses a run-time copy of the kit's LEF with antenna gate areas
# on the inputs, made by flow/sram_views.tcl.

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# ----------------------------------------------------------------------------
# Frozen release 2.1 layout
# ----------------------------------------------------------------------------
# A change in metal only: the same cells in the same places, fill included,
# the same ports, pins, outline and clock tree.
[frozen]
start = "build/flow/final.def"
keep  = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]

# ----------------------------------------------------------------------------
# ECO goals, from the plan written before the first ECO run
# ----------------------------------------------------------------------------
# The plan (specification, section 13; flow/eco2_edits.txt) moves nine pins
# of three functional cells and two spare gates, and routes exactly seven
# nets: the five whose pins change and the two new ones.

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 7
max = 7

# ----------------------------------------------------------------------------
# Status word
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "qualified"
from   = ["u_apb_registers.status_hold"]
to     = ["u_apb_registers.status_copy"]
reason = "Status word held by the symbol side until the APB side has copied it on a change of the synchronized status toggle, while the two halves of the handshake are in phase. A reset of either domain alone clears its own half only, and can leave the halves one transfer apart, so that a reload of the word can meet an APB copy. Release 2.3 mends this for a reset of the symbol domain alone, and release 2.4 for a reset of the APB domain alone."
