set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# unbounded, the tree builder trades skew for slack, and it aims at the
# library's slew limit.
set ::tree_options [list -max_skew $::leaf_max_skew -max_slew $::leaf_max_slew]
