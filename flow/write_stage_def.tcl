# Write a stage's database as DEF, for the open tool's pictures

source flow/settings.tcl
set stage $::env(LAYOUT_PICTURE_STAGE)
read_db $result_dir/$stage.odb
write_def $result_dir/$stage.def
