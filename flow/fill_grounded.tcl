source flow/setup.tcl

# Sign-off's extraction leaves fill shapes out. To measure what the fill adds, each fill box of the final database
# becomes a shape of the ground net in a copy, which the extractor counts as ground. Floating fill couples less
# than grounded fill, so this bounds the fill's effect from above.
read_db $build/final.odb
set block [ord::get_db_block]
set fills [$block getFills]
if {[llength $fills] == 0} {
  error "$build/final.odb holds no fill"
}
set ground [odb::dbSWire_create [$block findNet VSS] ROUTED]
foreach fill $fills {
  set box [$fill getRect]
  odb::dbSBox_create $ground [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
  odb::dbFill_destroy $fill
}
puts "[llength $fills] fill boxes grounded"

extract_corners fill_grounded
