`verilator_config

// Each slice is verilated once as a library of its own instead of eight times over.
hier_block -module "pcc_slice"
