# Extraction of the routed database

source flow/common.tcl
source flow/corners.tcl

load_stage route
write_corner_spefs route
puts "extract: wrote $build_dir/route_slow.spef, route_typ.spef and route_fast.spef"
