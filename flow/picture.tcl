source [file dirname [info script]]/common.tcl

read_db $build_dir/final.odb
write_picture_shapes $build_dir/final.shapes
exec klayout -zz -r [file dirname [info script]]/picture.py \
  -rd shapes=$build_dir/final.shapes -rd image=$build_dir/final.png -rd size=1600
