# Layout picture

set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_lef $kit/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/lef/sky130_fd_sc_hd.lef
foreach view [lsort [glob $::env(CELLS_DIR)/sram/*.lef]] {
  read_lef $view
}
read_def $::env(PICTURE_DEF)

# Show the cells, the macros and the met5 straps, with the lower layers hidden
set hidden {}
foreach layer {li1 mcon met1 via met2 via2 met3 via3 met4 via4} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 1600 {*}$hidden $::env(PICTURE)
