`verilator_config

// Compile the tile once for its eight instances
no_inline -module "slic_tile"
