foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF_FILE)
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE)
