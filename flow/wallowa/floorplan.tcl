# -----------------------------------------------------------------------------
# floorplan.tcl
# Top level die from the bands and the engine size
# -----------------------------------------------------------------------------
source $::env(DESIGN_DIR)/geometry.tcl

set die_w  $layout::die_w
set die_h  $layout::die_h
set margin $layout::margin

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_w $die_h]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                        [expr {$die_w - $margin}] [expr {$die_h - $margin}]]

puts [format "Top die %.3f x %.3f um, engine %.3f x %.3f um, channel %.3f um" \
        $die_w $die_h $layout::engine_w $layout::engine_h $layout::channel]
puts [format "Bands: lower SRAMs at %.3f, upper at %.3f, engines at %.3f um" \
        $layout::lower_y $layout::upper_y $layout::engine_y]
