# ==============================================================================
# fecd.toml: sign-off configuration of the base top level
# ==============================================================================

include = "signoff/fecd.limits.toml"
design = "designs/fecd.json"

# Four slices read flat make the layout checks several times longer
patience = 3

[files]
synth = "build/flow/fecd/results/asap7/fecd/base/1_2_yosys.v"
odb   = "build/flow/fecd/results/asap7/fecd/eco3/6_final.odb"
gds   = "build/flow/fecd/results/asap7/fecd/eco3/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fecd_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fecd_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets beyond the specification's
# ------------------------------------------------------------------------------

# Shift keeps the functional budgets on the functional ports
[[timing.port]]
name      = ["in_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.4]

[[timing.port]]
name      = ["out_*", "st_*"]
modes     = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = ["wb_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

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

# The slice is signed off on its own and taken here by its views
[[macro]]
name  = "fecd_slice"
lef   = "build/flow/fecd_slice/results/asap7/fecd_slice/eco7/fecd_slice.lef"
gds   = "build/flow/fecd_slice/results/asap7/fecd_slice/eco7/6_final.gds"
lib   = { slow = "build/flow/fecd_slice/results/asap7/fecd_slice/eco7/fecd_slice_slow.lib", typical = "build/flow/fecd_slice/results/asap7/fecd_slice/eco7/fecd_slice_typ.lib", fast = "build/flow/fecd_slice/results/asap7/fecd_slice/eco7/fecd_slice_fast.lib" }

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own scan flops are swapped in and stitched by location after synthesis, and the RTL ties their scan outputs low. The function is defined in mode func, with scan_en and test_mode at 0; test_mode opens the clock gates for shifting, which the scan shift simulation checks"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset, taken by the core reset synchronizer on clk and by the register side's view of the core reset on wb_clk_i, which it clears at once"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "scan shift holds rst_n inactive. The core reset synchronizer's stages are scan flops and shift with their chain, and the register side's view is no scan flop"

# Register names as the register file and core control RTL gives them at
# the time of writing. They must be confirmed with the RTL before the first
# whole run, since a name that matches nothing fails.
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.request"]
reason = "register-side request toggle of the transfer handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.acknowledge", "u_control.waiting"]
reason = "core-side acknowledge and waiting flag, which also reload the register side after wb_rst_i"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_sync.q", "st_sync"]
reason = "core reset state and stream sync status, read by the register side"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.transfer_level", "u_regs.transfer_enable", "u_regs.transfer_clear", "u_regs.transfer_snapshot"]
reason = "transfer words, held by the register side from the request until the acknowledge returns and sampled under the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_control.snapshot"]
reason = "counter snapshot, held by the core side and copied once the synchronized acknowledge has settled"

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

# ------------------------------------------------------------------------------
# Register port bits that no register field holds
# ------------------------------------------------------------------------------

# CONTROL keeps bits 2 to 0 and 8 and COMMAND bits 2 to 0, so the other write
# data bits and the byte selects of the upper half are ignored by design
[[allow]]
what   = "unread_input"
names  = [
  "wb_dat_i[3]", "wb_dat_i[4]", "wb_dat_i[5]", "wb_dat_i[6]", "wb_dat_i[7]", "wb_dat_i[9]",
  "wb_dat_i[10]", "wb_dat_i[11]", "wb_dat_i[12]", "wb_dat_i[13]", "wb_dat_i[14]", "wb_dat_i[15]",
  "wb_dat_i[16]", "wb_dat_i[17]", "wb_dat_i[18]", "wb_dat_i[19]", "wb_dat_i[20]", "wb_dat_i[21]",
  "wb_dat_i[22]", "wb_dat_i[23]", "wb_dat_i[24]", "wb_dat_i[25]", "wb_dat_i[26]", "wb_dat_i[27]",
  "wb_dat_i[28]", "wb_dat_i[29]", "wb_dat_i[30]", "wb_dat_i[31]", "wb_sel_i[2]", "wb_sel_i[3]",
]
reason = "reserved bits of the register map, ignored on writes"
