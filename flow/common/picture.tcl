# ------------------------------------------------------------------
# picture.tcl
# Layout picture of one DEF
# ------------------------------------------------------------------

# Run in openroad with QT_QPA_PLATFORM=offscreen, because the router
# draws no pictures. PICTURE_LEFS lists the technology, cell and macro
# LEFs, PICTURE_DEF the layout.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
