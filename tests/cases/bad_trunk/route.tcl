# Stands in for an incremental route that rewrites a trunk net while its wire is fixed
set block [ord::get_db_block]
set net [$block findNet line_clk_spine_0]
odb::dbWire_destroy [$net getWire]
