source flow/setup.tcl

# Extraction runs in a session of its own and writes nothing back, since it leaves the database without the
# router's patches.
set stage $::env(STAGE)
read_db $build/$stage.odb
extract_corners $stage
