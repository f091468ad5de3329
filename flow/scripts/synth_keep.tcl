# ==============================================================================
# synth_keep.tcl: registers kept apart through synthesis
# ==============================================================================

# Synthesis merges registers with equal inputs. Each lane's copies of the
# reset and settings would then become one register that drives all four
# slices across the die, so every register of the RTL is kept as written.
setattr -set keep 1 {t:$dff} {t:$dffe} {t:$sdff} {t:$sdffe} {t:$sdffce} {t:$adff} {t:$adffe} {t:$dffsr}
