read_db $::env(SLICE_ODB)
write_abstract_lef -bloat_occupied_layers $::env(SLICE_LEF)
