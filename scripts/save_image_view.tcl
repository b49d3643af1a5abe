# Layout picture of one view

set view $::env(PKTZ_VIEW)
set image $::env(PKTZ_IMAGE)
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Pick the view
switch $view {
  routing {
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
  }
  congestion {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
    gui::set_heatmap RUDY ShowLegend 1
  }
  default {
    error "unknown view $view"
  }
}

# Write the picture
puts "image: $view view of $::env(PKTZ_ODB) to $image"
save_image -resolution 0.4 $image
