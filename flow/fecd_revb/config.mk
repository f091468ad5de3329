# ==============================================================================
# config.mk: fecd_revb top level flow settings, Rev B
# ==============================================================================

export DESIGN_NAME             = fecd_revb
export DESIGN_NICKNAME         = fecd_revb

# Rev B gives up the northern strip to the equalizer
export NORTH_CUT               = 12

include $(dir $(lastword $(MAKEFILE_LIST)))../fecd/config.mk
