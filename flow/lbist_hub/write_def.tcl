read_db $::env(HUB_BUILD)/place.odb
write_def $::env(HUB_BUILD)/place.def
