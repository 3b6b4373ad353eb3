# Picture of a layout, with the display controls named in HIDDEN turned off, the macros labelled and the spares
# highlighted
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
source [file join [file dirname [info script]] picture_labels.tcl]

# Labels need the GUI, which runs the rest offscreen and closes again.
gui::show {
  gui::set_display_controls "Misc/Instances/Names" visible false
  foreach control $::env(HIDDEN) {
    gui::set_display_controls $control visible false
  }
  label_macros
  highlight_spares
  save_image -width 1600 $::env(IMAGE)
} false
