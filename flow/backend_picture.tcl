read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(BACKEND_DEF_IN)

# routed layout, supplies hidden
save_image -resolution 0.15 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(BACKEND_PICTURES)/routed.png

# clock nets alone over the cells
save_image -resolution 0.15 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock true} \
  $::env(BACKEND_PICTURES)/clock_tree.png
