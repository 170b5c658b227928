# Placed database to DEF, which flow/picture.py renders with KLayout

source flow/common.tcl
read_db $build/4_place.odb
write_def $build/4_place.def
