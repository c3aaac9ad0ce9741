# Writes a saved stage's database as DEF (DEF_DB to DEF_OUT).
read_db $::env(DEF_DB)
write_def $::env(DEF_OUT)
