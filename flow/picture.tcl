read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF_IN)
save_image -resolution 0.15 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(FLOW_PICTURE)
