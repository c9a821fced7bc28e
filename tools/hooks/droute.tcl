set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
