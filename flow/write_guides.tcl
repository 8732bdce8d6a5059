read_db $::env(DATABASE)
write_guides $::env(GUIDES)
