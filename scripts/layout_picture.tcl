# Picture of a placed level: LEVEL, BUILD_DIR and PICTURE come from the caller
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
read_def $build_dir/placed.def

# Cells and macros without the grid, tracks and rows
set options {}
foreach option {{Layers/M1 false} {Layers/M2 false} {Layers/M3 false} {Layers/M5 false}
                {Layers/M6 false} {Layers/M8 false} {Layers/M9 false} {Layers/V1 false}
                {Layers/V2 false} {Layers/V3 false} {Layers/V4 false} {Layers/V5 false}
                {Layers/V6 false} {Layers/V7 false} {Layers/V8 false}} {
  lappend options -display_option $option
}
# Only the top's partitions are large enough to carry their names
if {$level ne "rac_top"} {
  lappend options -display_option {Misc/Instances/Names false}
}
save_image {*}$options -width $::env(PICTURE_WIDTH) $::env(PICTURE)
