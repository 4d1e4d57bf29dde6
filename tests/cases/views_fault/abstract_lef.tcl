# The abstract as OpenROAD writes it by itself: supply pins on M9 alone, every layer obstructed
read_db $::env(VIEW_DB)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
