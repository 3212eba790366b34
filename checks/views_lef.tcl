source flow/settings.tcl
set_thread_count $threads

foreach lef $lef_files { read_lef $lef }
read_db $::env(VIEWS_FLOW)/6_final.odb

# Every layer the block uses is covered over the whole block, SRAMs included, so
# the chip routes across it on TopMetal2 only and never between the block's wires
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
