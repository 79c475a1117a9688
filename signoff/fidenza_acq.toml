# ============================================================================
# fidenza_acq.toml  Sign-off configuration of release 1.0
# ============================================================================

include = ["signoff/fidenza_acq.limits.toml", "signoff/fidenza_acq_common.toml"]
name    = "fidenza_acq"
design  = "design.json"

[files]
synth = "build/synth/fidenza_acq.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"
