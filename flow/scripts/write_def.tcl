read_db $::env(IMAGE_DB)
write_def [file rootname $::env(IMAGE_DB)].def
