# Layout picture of a level

# Read the routed DEF with the cell and macro abstracts
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [split [string trim [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}]]] {
  read_lef $lef
}
read_def $::env(DEF)

# Save a view of the whole die
save_image -width $::env(WIDTH) $::env(OUT)
exit
