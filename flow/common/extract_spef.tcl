# Extraction of a database in a session of its own
#
# extract_parasitics rewrites the wires in memory: it drops the router's
# patches, and in ula_top_final_7 it turned the ends of some M2 wires into
# stubs of zero extension that the GDS then lost (three wires missing in
# sign-off's lvs). A session that extracts and then writes its database
# would keep those wires, so it asks this one for the SPEF instead.
read_db $::env(EXTRACT_DB)
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
