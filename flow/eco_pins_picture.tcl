read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF_IN)

# the inner corner of the notch, with the clock pins and the first scheduler pins on its floor
# and the last AXI pins on its wall
save_image -area {121.4 74.8 131.4 80.8} -resolution 0.005 -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(ECO_PICTURE)
