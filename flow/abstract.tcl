# Abstract of a placed partition for the top
source flow/common.tcl
read_db $build_dir/2_place.odb

write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
