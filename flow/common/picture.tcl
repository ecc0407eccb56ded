# -----------------------------------------------------------------------------
# picture.tcl
# Layout picture of a placed DEF
# -----------------------------------------------------------------------------
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The supply straps would hide the cells, so only M1 to M4 are drawn.
save_image -width 2400 \
  -display_option {Layers/M5 false} \
  -display_option {Layers/M6 false} \
  -display_option {Layers/V5 false} \
  -display_option {Layers/V4 false} \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  $::env(IMAGE_FILE)
