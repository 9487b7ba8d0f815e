`verilator_config
// Settings of the gate-level bench

// Compile the tile once for its eight instances
no_inline -module "slic_tile"
