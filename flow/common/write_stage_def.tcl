# Stage database as DEF

read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
puts "stage DEF: $::env(STAGE_ODB) written to $::env(STAGE_DEF)"
