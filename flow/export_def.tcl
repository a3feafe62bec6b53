source flow/setup.tcl

read_db $build/$::env(STAGE).odb
write_def $::env(DEF)
