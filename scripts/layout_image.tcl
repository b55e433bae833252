# Picture of a placed or routed level: the database goes out as DEF, and KLayout draws it

read_db $::env(IMAGE_ODB)
write_def $::env(IMAGE_DEF)

set die [[ord::get_db_block] getDieArea]
set width 800
set height [expr {int(round($width * double([$die dy]) / [$die dx]))}]
exec klayout -zz -r [file join [file dirname [info script]] layout_image.py] \
  -rd def_file=$::env(IMAGE_DEF) -rd lef_files=$::env(IMAGE_LEFS) \
  -rd image_file=$::env(IMAGE_PNG) -rd width=$width -rd height=$height

