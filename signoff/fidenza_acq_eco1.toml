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
# symbol domain, stretched by a reset synchronizer; its synchronizer after
# that lies within the symbol domain, so no crossing entry names it.
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_registers.apb_settled"]
reason = "Level that the symbol side raises once it has left the handshake that an APB-domain reset cut; the APB side raises no request before it reads the level high through a two-flop synchronizer."

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_apb_reset.u_stage1"]
to     = ["u_apb_reset_sym.u_stage0", "u_apb_reset_sym.u_stage1"]
reason = "The APB domain's synchronized reset, the one that clears its registers, into the symbol domain, asserted at once and released through a reset synchronizer of its own, so that it lasts two symbol cycles there however short the port's pulse. Its output passes u_apb_registers.u_apb_running_sync as a level, and the configuration copy is committed only if that level stayed high for the three cycles from the copy, so a copy cut by the reset is never committed. The reset-domain crossing itself is tested in the bench (run reset_apb)."

# ----------------------------------------------------------------------------
# Frozen release 1.0 layout
# ----------------------------------------------------------------------------

[frozen]
start  = "build/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["spare_*", "u_apb_reset_sym.*", "u_apb_registers.load_age*", "u_apb_registers.u_apb_running_sync.*",
            "u_apb_registers.apb_settled*", "u_apb_registers.u_settled_sync.*",
            "load_slew6576", "load_slew6903", "rebuffer136", "rebuffer1616",
            "rebuffer1617", "rebuffer1621", "rebuffer1622", "rebuffer1623",
            "rebuffer1625", "rebuffer1626", "rebuffer2124", "rebuffer2125",
            "rebuffer2126", "rebuffer2129", "rebuffer2130", "rebuffer2131",
            "rebuffer2741", "rebuffer4795", "rebuffer4796", "rebuffer4811",
            "rebuffer4812", "rebuffer5081", "rebuffer5082", "rebuffer5238",
            "rebuffer5240", "rebuffer5242", "rebuffer5243", "rebuffer7126",
            "rebuffer7127", "rebuffer7191", "u_apb_registers._0611_", "u_apb_registers._0612_",
            "u_apb_registers._0613_", "u_apb_registers._0614_", "u_apb_registers._0615_", "u_apb_registers._0616_",
            "u_apb_registers._0617_", "u_apb_registers._0618_", "u_apb_registers._0619_", "u_apb_registers._0620_",
            "u_apb_registers._0621_", "u_apb_registers._0622_", "u_apb_registers._0623_", "u_apb_registers._0624_",
            "u_apb_registers._0625_", "u_apb_registers._0626_", "u_apb_registers._0627_", "u_apb_registers._0628_",
            "u_apb_registers._0629_", "u_apb_registers._0632_", "u_apb_registers._0633_", "u_apb_registers._0637_",
            "u_apb_registers._0638_", "u_apb_registers._0639_", "u_apb_registers._0640_", "u_apb_registers._0641_",
            "u_apb_registers._0642_", "u_apb_registers._0643_", "u_apb_registers._0644_", "u_apb_registers._0645_",
            "u_apb_registers._0646_", "u_apb_registers._0647_", "u_apb_registers._0648_", "u_apb_registers._0649_",
            "u_apb_registers._0650_", "u_apb_registers._0651_", "u_apb_registers._0653_", "u_apb_registers._0654_",
            "u_apb_registers._0655_", "u_apb_registers._0656_", "u_apb_registers._0680_", "u_apb_registers._0681_",
            "u_apb_registers._0682_", "u_apb_registers._0683_", "u_apb_registers._0684_", "u_apb_registers._0685_",
            "u_apb_registers._0686_", "u_apb_registers._0687_", "u_apb_registers._0688_", "u_apb_registers._0689_",
            "u_apb_registers._0690_", "u_apb_registers._0691_", "u_apb_registers._0692_", "u_apb_registers._0693_",
            "u_apb_registers._0694_", "u_apb_registers._0695_", "u_apb_registers._0696_", "u_apb_registers._0697_",
            "u_apb_registers._0698_", "u_apb_registers._0699_", "u_apb_registers._0700_", "u_apb_registers._0701_",
            "u_apb_registers._0702_", "u_apb_registers._0703_", "u_apb_registers._0704_", "u_apb_registers._0705_"]
reason = "The nine registers that the fix adds (the APB-domain reset synchronizer into the symbol domain, the synchronizer of its level, the two-bit load age, the settled level and its synchronizer) and the 32 spare flops join the clock tree's sinks, the spare flops with their clock pins tied. The 96 removed cells are the old cones of the 54 configuration, acknowledge, configured and request registers whose next state the fix changes, with the repair buffers on those cones, as the ECO stage lists them in its report."

# ----------------------------------------------------------------------------
# ECO goals, from the plan estimated before the first ECO run
# ----------------------------------------------------------------------------
# The plan (make eco1-plan) of the first version of the fix, made before the
# first ECO run, carried 80 cells of new logic for 53 changed and 6 new
# registers, reused 107 nets of the release, removed 92 cells of the old
# cones, added 240 spare cells and changed the pins of 258 nets with 106 new
# ones. The bounds below come from that plan; the plan of the final fix and
# the measured figures stand in the run record. Each new cell takes the place of one or two fill cells, which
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
