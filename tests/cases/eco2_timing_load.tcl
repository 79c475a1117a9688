# ============================================================================
# eco2_timing_load.tcl  Timing damage: load on one unchanged net
# ============================================================================
# Sourced by eco2_timing.tcl after the constraints. 10 fF on a carry of the
# accumulator's squares, on release 2.1's worst setup path at ss, costs
# about 0.12 ns there and keeps every slack above 0, so that the comparison
# must fail on the 0.02 ns rule alone.

set_load 0.01 [get_nets u_energy_accumulator._1714_]
