# -----------------------------------------------------------------------------
# picture.tcl
# Layout picture of a placed DEF
# -----------------------------------------------------------------------------
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 2400}]

# The supply straps would hide the cells, so only M3 and M4 are drawn.
save_image -width $width \
  -display_option {Layers/M5 false} \
  -display_option {Layers/M6 false} \
  -display_option {Layers/M7 false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  -display_option {Layers/V6 false} \
  -display_option {Layers/V7 false} \
  -display_option {Layers/V8 false} \
  -display_option {Layers/V5 false} \
  -display_option {Layers/V4 false} \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  $::env(IMAGE_FILE)
