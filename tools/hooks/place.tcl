# placement estimates from the platform's extraction rules, not the flat
# per-micron values of setRC.tcl, which read about 55 ps too kind here.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
