# Wire estimates from the extraction rules

# The place-and-route tool's own command: estimates then foretell extraction, clock trunks included.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
