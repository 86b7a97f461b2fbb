# Extraction of a database in a session of its own
#
# extract_parasitics rewrites the wires in memory. It drops the router's
# patches and can turn the ends of M2 wires into stubs of zero extension,
# which the GDS then loses (three wires missing in sign-off's lvs on
# ula_top_final_7). A session that extracts and then writes its database
# would keep those wires, so it asks this one for the SPEF instead.
read_db $::env(EXTRACT_DB)
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
