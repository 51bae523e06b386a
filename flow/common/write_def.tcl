# DEF of a database

file mkdir [file dirname $::env(DEF_FILE)]
read_db $::env(DEF_ODB)
write_def $::env(DEF_FILE)
