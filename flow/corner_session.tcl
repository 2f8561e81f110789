# Libraries of one corner and the database after the tree, for a session that times that corner alone

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
foreach lib $::env(FLOW_CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
