# Fill joined to ground

# Join every fill shape to VSS
# Sign-off's extraction leaves fill out, and the router's extraction counts it as floating. Extracted from this
# copy, fill counts as grounded metal, the worst case for the wires beside it.
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
set count 0
foreach fill [$block getFills] {
    set box [$fill getRect]
    odb::dbSBox_create $wire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    odb::dbFill_destroy $fill
    incr count
}
if {$count == 0} {
    error "fill_ground: the design has no fill"
}
puts "fill_ground: $count fill shapes joined to VSS"

write_def $::env(FLOW_OUTPUT).def
