# Extraction of a routed database at the sign-off corners, in a session of
# its own (eco_common.tcl)

# adjust_rc scales from the nominal extraction, and each session starts at
# a factor of 1: in one session that had already scaled to 0.89, a second
# extraction scaled to 1.11 read 1.11 / 0.89 of nominal (run record
# Closure, second round).
read_db $::env(ECO_DATABASE)
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach {corner factor} {slow 1.11 fast 0.89} {
  adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
  write_spef $::env(ECO_SPEF)_$corner.spef
}
