set platform $::env(PLATFORM_DIR)
set_thread_count 4

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram7_64x256 fakeram_256x128 fakeregfile_32x46 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)
set tech [ord::get_db_tech]

# cells, macros and the M8 and M9 supply straps; the signal layers below would hide the cells
set shown {M8 M9}
set options [list -display_option {Instances/Physical/* false}]
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni $shown} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}
save_image -width 800 {*}$options $::env(LAYOUT_PNG)
