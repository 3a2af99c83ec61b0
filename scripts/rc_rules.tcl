# Extracts one routed database once for each rule file and writes a SPEF
# for each. ODB names the database, OUT the folder, RULES a list of
# name and rule-file pairs.
foreach var {ODB OUT RULES} {
    if {![info exists ::env($var)]} {
        puts stderr "rc_rules: $var is not set"
        exit 1
    }
}
read_db $::env(ODB)
define_process_corner -ext_model_index 0 X
foreach {name rules} $::env(RULES) {
    if {![file readable $rules]} {
        puts stderr "rc_rules: cannot read $rules"
        exit 1
    }
    extract_parasitics -ext_model_file $rules
    write_spef $::env(OUT)/$name.spef
}
