# ==============================================================================
# fecd_slice.toml: sign-off configuration of the slice partition
# ==============================================================================

include = "signoff/fecd_slice.limits.toml"
design = "designs/fecd_slice.json"

[files]
synth = "build/flow/fecd_slice/results/asap7/fecd_slice/base/1_2_yosys.v"
odb   = "build/flow/fecd_slice/results/asap7/fecd_slice/eco7/6_final.odb"
gds   = "build/flow/fecd_slice/results/asap7/fecd_slice/eco7/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fecd_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fecd_slice_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Every input comes straight from a top-level register and every output is
# registered here, so each side of a slice port gets a quarter period
[[timing.port]]
name      = ["*"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["row_*", "cfg_*", "rst_n"]
input_ns  = [0.0, 0.25]

[[timing.port]]
name      = ["dec_*", "ev_*"]
output_ns = [0.0, 0.25]

[[timing.port]]
name      = ["scan_en", "test_mode", "scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.25]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.25]

# Scan shift runs at 100 MHz and leaves 40% of its period outside
[[timing.port]]
name      = ["scan_in*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 4.0]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis, and the RTL ties the scan outputs low. The function is defined in mode func, with scan_en and test_mode at 0; test_mode opens the clock gates for shifting, which the scan shift simulation checks"

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

# Elaboration-time code of the window package and DECODERS = 4 arms
[[coverage.exclude]]
module = "fecd_window_pkg"
text   = ["build_columns()", "value < 256", "weight >= 3", "p = 120", "build_positions()", "p = 0; p < 128"]
reason = "code tables, built once at elaboration into the COLUMNS and POSITIONS constants"

[[coverage.exclude]]
module = "fecd_window_pkg"
text   = ["node_depth(", "rest > 1"]
reason = "tree depth, used only for localparams of the load unit"

[[coverage.exclude]]
module = "fecd_window_pkg"
text   = ["decoders == 3", "decoders == 4 && k < 2", "1: return", "2: return", "default: return word"]
reason = "decode schedule, called only with the constant DECODERS and decoder number and folded at elaboration; the DECODERS = 4 arms are switched off"

[[coverage.exclude]]
module = "fecd_window_pkg"
text   = ["source_bank(input", "slot_source(input", "bank_slots(input", "source < 3", "source_bank(decoders, source) == bank", "count == slot"]
reason = "write sources and bank slots, evaluated into localparams of the window"

[[coverage.exclude]]
module = "fecd_window"
text   = ["decoder_form(DECODERS, k) == 0 || decoder_form(DECODERS, k) == parity + 1"]
reason = "with DECODERS = 3 every decoder reads codeword w, so the condition always holds; the false arm serves DECODERS = 4"
