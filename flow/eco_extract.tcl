# parasitics of the routed database, for the ECO stage
# Extraction rewrites the wires of the database that it runs on: it drops the
# router's patches. The ECO stage wrote its database after an extraction in
# the second closing pass, and its GDS then held 30,945 V1 and V2 vias stacked
# without their M2 patch, where the sign-off deck found 24,653 markers of M2
# enclosure of V1 in 87 windows. So the wires are extracted in a session of
# their own, which writes nothing but the parasitics.
read_db build/flow/12_detail_route.odb
set platform build/platform

file mkdir build/flow/eco
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/flow/eco/routed.spef
