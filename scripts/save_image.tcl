# Layout pictures

read_db $::env(PKTZ_ODB)
gui::show "source [file join [file dirname [info script]] save_image_view.tcl]" false
