# ==============================================================================
# layout_picture.tcl: placed layout of one level as PNG
# ==============================================================================

read_db $::env(PICTURE_ODB)

# The viewer leaves out cells that are only a pixel or so high, so the
# standard cells are drawn as highlights to show on a whole top.
gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false

  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    # Fill and decap would cover the routed core
    if {$type ni {BLOCK CORE_WELLTAP CORE_SPACER} && ![string match DECAP* [$master getName]]
        && ![string match FILL* [$master getName]]} {
      gui::highlight_inst [$inst getName] 2
    }
  }

  gui::fit
  save_image -width 800 $::env(PICTURE_PNG)
} false
