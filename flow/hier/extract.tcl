set platform $::env(PLATFORM_DIR)

# parasitics of one level's final database by the platform's rules, for the timer
read_db $::env(SPEF_DB)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
