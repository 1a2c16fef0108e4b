# Picture of a placed or routed level: LEVEL, BUILD_DIR, PICTURE and PICTURE_DEF
# come from the caller
set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
switch $level {
  rac_channel {read_lef $platform/lef/fakeram_256x64.lef}
  rac_sched {read_lef $platform/lef/fakeram7_256x32.lef}
  rac_top {
    read_lef $build_dir/../rac_channel/rac_channel.lef
    read_lef $build_dir/../rac_sched/rac_sched.lef
  }
}
read_def $build_dir/$::env(PICTURE_DEF)

# Cells and macros without the grid, tracks and rows, or the routed
# signal wires without the power layers above them
if {[info exists ::env(PICTURE_ROUTED)] && $::env(PICTURE_ROUTED)} {
  set hidden {M8 M9 V7 V8}
} else {
  set hidden {M1 M2 M3 M5 M6 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
}
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
# Only the top's partitions are large enough to carry their names
if {$level ne "rac_top"} {
  lappend options -display_option {Misc/Instances/Names false}
}
save_image {*}$options -width $::env(PICTURE_WIDTH) $::env(PICTURE)
