# Wire estimates in laypnr

# Estimates by the kit's extraction rules foretell the extracted wires, so that repairs after the tree and after
# global routing see the hold that the routed layout will have.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
