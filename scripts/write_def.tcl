# Writes a database as DEF for the layout picture
read_db $::env(DATABASE)
write_def $::env(DEF)
