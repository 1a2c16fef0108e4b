# Libraries and settings shared by every layout stage
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
source flow/config/common.tcl
source flow/config/$level.tcl

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $cell_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}

# Slow corner
foreach flavor $cell_flavors {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_*.lib*] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}VT_SS_nldm_220123.lib
}
foreach lib $macro_libs {
  read_liberty $lib
}
