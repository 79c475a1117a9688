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
