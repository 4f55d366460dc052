foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# cells and blocks only, so the spread of the spine shows
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$hidden $::env(OUT)
