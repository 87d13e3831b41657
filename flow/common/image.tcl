# =============================================================================
# image.tcl : picture of a layout from its DEF
# =============================================================================

source [file dirname [file normalize [info script]]]/kit.tcl

kit_read_lefs {R L SL} [setting MACROS fakeram7_64x256]
foreach lef [setting EXTRA_LEFS {}] {
  read_lef $lef
}
read_def $::env(DEF)

save_image -width [setting IMAGE_WIDTH 1600] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)
