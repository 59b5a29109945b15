# Sign-off extraction of a routed DEF

# The technology LEF gives the cuts no resistance, so they get the platform's, in ohms.
foreach lef $::env(RCX_LEFS) {
    read_lef $lef
}
read_def $::env(RCX_DEF)
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RCX_SPEF)
