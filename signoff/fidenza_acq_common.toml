# ============================================================================
# fidenza_acq_common.toml  Sign-off settings shared by every release
# ============================================================================

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fidenza_acq_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fidenza_acq_shift.sdc"]

# ----------------------------------------------------------------------------
# Drivers, loads and the budgets the limits leave to the implementation
# ----------------------------------------------------------------------------

[[timing.port]]
name   = "sym_clk"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name   = "apb_pclk"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name     = "sample_*"
input_ns = [0.0, 5.3]
driver   = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name     = "result_ready"
input_ns = [0.0, 6.0]
driver   = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name      = "result_*"
output_ns = [0.0, 6.0]
load_ff   = 10

[[timing.port]]
name      = "detect_strobe"
output_ns = [0.0, 6.0]
load_ff   = 10

[[timing.port]]
name   = "apb_presetn"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name      = "apb_p*"
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name   = "sym_rst_n"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name   = "test_mode"
driver = "sky130_fd_sc_hd__buf_4"

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

# The layout's copy of the SRAM's LEF is named in each configuration, since
# each build makes its own.

[[timing.macro_pin]]
name   = ["*u_macro/addr0[*]", "*u_macro/addr1[*]", "*u_macro/wmask0[*]"]
reason = "The SRAM's typical view limits its address and mask pins to 0.04 ns, which no sky130hd cell meets at the slow corner. They are held to the SDC's design-wide limit, and the layout holds them to 0.25 ns."

# ----------------------------------------------------------------------------
# Logic added in the layout
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flops are swapped in after the floorplan and stitched by location after global placement. The RTL ties scan_out low."

[[allow]]
what   = "unread_input"
names  = ["sample_i[0]", "sample_q[0]"]
reason = "The 4-bit requantization never reads bit 0 of a sample, even at gain 3. The port keeps the resampler's 8-bit interface."

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
          "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
          "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "No register field lies above bit 19 (SUPERFRAME is the widest). The bus keeps the 32 bits of the APB3 interface."

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "fidenza_pkg"
reason = "The simulator records no hit inside a package function: a package function with a case, called every cycle with every input, showed no count in a separate trial. The twiddle, derotation and scaling tables are checked through the transform, despreader and accumulator outputs, which the testbench compares bit for bit with the model."

[[coverage.exclude]]
module = "apb_registers"
text   = ["default: ;"]
reason = "The bank's clock gate is enabled for the access cycle of an accepted write, and during the APB-domain reset (bank_write | ~apb_reset_n). An accepted write names one of the six writable addresses, which the other arms cover. In a reset cycle, and at the edge that releases the reset, the asynchronous reset still holds the bank, so the case statement is not reached. The default arm is therefore never reached."

[[coverage.exclude]]
module = "capture_control"
text   = ["default: begin"]
reason = "The phase register is loaded only with named states, so no input leads to an unused state code."

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_registers.request", "u_apb_registers.load_acknowledge",
          "u_apb_registers.configured",
          "u_apb_registers.status_toggle", "u_apb_registers.status_acknowledge"]
reason = "Request and acknowledge of the four-phase configuration handshake, the configured flag, and the toggle and acknowledge of the status handshake, each a level through a two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from   = ["u_apb_registers.threshold", "u_apb_registers.pretrigger",
          "u_apb_registers.superframe_length", "u_apb_registers.accumulation",
          "u_apb_registers.gain"]
to     = ["u_apb_registers.config_threshold", "u_apb_registers.config_pretrigger",
          "u_apb_registers.config_superframe_length", "u_apb_registers.config_accumulation_count",
          "u_apb_registers.config_gain"]
reason = "Configuration held static while the request is high. The symbol side copies it while the synchronized request is high and its own acknowledge is still low, and commits the copy three symbol cycles later, raising the acknowledge, only if it saw the APB domain out of reset in every cycle from the copy on. A copy cut by an APB-domain reset is never committed, and the engine never runs on it."

# The status word's crossing is declared in each configuration, because
# release 2.3 resets the status handshake otherwise than releases 2.0 to 2.2.

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["sym_rst_n"]
to     = ["u_sym_reset.u_stage0", "u_sym_reset.u_stage1"]
reason = "Asynchronous symbol-domain reset, asserted at once and released through the reset synchronizer."

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["apb_presetn"]
to     = ["u_apb_reset.u_stage0", "u_apb_reset.u_stage1"]
reason = "Asynchronous APB-domain reset, asserted at once and released through the reset synchronizer."

# The configuration copy stays qualified by the synchronized request, as
# above. The APB-domain reset that can cut it also enters the symbol
# domain, stretched by a reset synchronizer; its synchronizer after that
# lies within the symbol domain, so no crossing entry names it.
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
