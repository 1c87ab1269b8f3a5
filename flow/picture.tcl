foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# cells, macros and pins, without the grid that would hide them
save_image -resolution 3 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
