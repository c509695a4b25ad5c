# Extraction of a routed layout, in a session of its own: the layout comes as DEF, with
# the LEFs that it names, and each corner's parasitics go to a SPEF of their own.
# Environment: EXTRACT_LEFS (technology LEF first), EXTRACT_DEF, EXTRACT_RULES (a list
# of corner, rules file and SPEF, three by three) and PDK_ROOT.
#
# The technology LEF gives the cuts no resistance, and the extraction rules add none, so
# each cut layer takes the per-cut resistance of the kit's typical resistor model, read
# from the kit; a missing value stops the run.
if {[catch {

set model $::env(PDK_ROOT)/sky130A/libs.tech/ngspice/r+c/res_typical__cap_typical.spice
set file [open $model]
set text [read $file]
close $file

foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)
foreach {layer parameter} {mcon rcl1 via rcvia via2 rcvia2 via3 rcvia3 via4 rcvia4} {
    if {![regexp "\\m$parameter=(\[0-9.\]+)" $text -> ohms]} {
        error "extract: no per-cut resistance $parameter in $model"
    }
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
foreach {corner rules spef} $::env(EXTRACT_RULES) {
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    puts "extract: $corner from [file tail $rules] to $spef"
}

} message]} {
    puts "extract: $message"
    exit 1
}
exit 0
