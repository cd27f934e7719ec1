# Writes a stage's database as DEF for a picture: HUB_DEF_STAGE names the
# stage (place unless set).
set stage place
if {[info exists ::env(HUB_DEF_STAGE)]} {
  set stage $::env(HUB_DEF_STAGE)
}
read_db $::env(HUB_BUILD)/$stage.odb
write_def $::env(HUB_BUILD)/$stage.def
