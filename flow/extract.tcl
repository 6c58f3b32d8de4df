# The timer takes the extracted wires only from a SPEF file.
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(STAGE_OUTPUT).spef
read_spef $::env(STAGE_OUTPUT).spef
