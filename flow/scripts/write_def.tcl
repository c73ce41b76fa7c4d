read_db $::env(BUILD)/4_place.odb
write_def $::env(BUILD)/4_place.def
