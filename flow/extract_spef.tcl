# Parasitics of a DEF as sign-off extracts them, by OpenROAD with the platform's via resistances, in a session of
# its own. The layout tool's extraction of the same rules reads 6 to 17% more capacitance net by net, which put
# its hold up to 7 ps above sign-off's at single ends.
set extract_script [file join [file dirname [info script]] handoff_extract.tcl]

proc extract_spef {def spef} {
  set lefs [list $::platform/lef/asap7_tech_1x_201209.lef $::platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $::platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
  foreach macro $::macro_masters {
    lappend lefs $::platform/lef/$macro.lef
  }
  set ::env(HANDOFF_LEFS) $lefs
  set ::env(HANDOFF_DEF) $def
  set ::env(HANDOFF_SPEFS) $spef
  exec openroad -no_init -no_splash -threads 4 -exit $::extract_script > [file rootname $spef]_extract.log 2>@1
}
