read_db $::env(DB_IN)
write_def $::env(DEF_OUT)
