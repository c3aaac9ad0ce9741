read_db $::env(ABSTRACT_DB)
write_abstract_lef $::env(ABSTRACT_LEF)
