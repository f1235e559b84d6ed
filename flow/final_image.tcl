set_thread_count 4

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_def $::env(PNR_DIR)/final.def

save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PNR_DIR)/final.png

# Small picture for the README
save_image -width 720 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PNR_DIR)/final_small.png
