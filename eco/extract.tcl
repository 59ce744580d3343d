# parasitics of the routed patch, in a session of their own, because
# extraction rewrites the wires of the database that it runs on
read_db build/eco/16_route.odb
extract_parasitics -ext_model_file build/platform/rcx_patterns.rules
write_spef build/eco/route.spef
