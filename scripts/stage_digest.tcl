# STAGE DIGEST
# Writes the DEF and the Verilog netlist of one stage's database, for
# scripts/stage_digests.py to hash. DIGEST_DATABASE names the database and
# DIGEST_OUT the file stem; the files are removed once hashed.
read_db $::env(DIGEST_DATABASE)
write_def $::env(DIGEST_OUT).def
write_verilog $::env(DIGEST_OUT).v
