# End of every stage: the checkpoint

write_db  $build_dir/$stage.odb
write_def $build_dir/$stage.def
write_verilog $build_dir/$stage.v
