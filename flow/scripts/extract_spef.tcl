# Extraction of a routed database in a session of its own

# extract_parasitics drops the detailed router's patch wires from the database in memory, and a
# database written after it breaks the minimum-area rule wherever the router had patched a wire
# (the engine's ECO of 20bc73c: 31,871 Min_Area markers on M2 at sign-off). A session that edits
# and writes a routed database therefore reads the SPEF that this session writes.
# EXTRACT_ODB names the database and EXTRACT_SPEF the SPEF to write.
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
