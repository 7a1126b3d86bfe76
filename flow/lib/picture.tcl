source $::env(FLOW_LEVEL_DIR)/settings.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

save_image -width 2400 $::env(FLOW_IMAGE)
