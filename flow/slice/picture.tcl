foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# layers left out of the picture
set hidden {}
foreach layer $::env(HIDDEN_LAYERS) {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution $::env(RESOLUTION) {*}$hidden $::env(OUT)
