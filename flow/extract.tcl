# Extraction at the sign-off RC corners

# Run by openroad with EXTRACT_LEFS, EXTRACT_DEF, EXTRACT_RULES and
# EXTRACT_OUT set. It writes EXTRACT_OUT_nominal.spef, and the slow and fast
# corners' copies, whose capacitance unit carries the spread of the kit's
# RC corners: 12% more capacitance at the slow corner (maximum RC) and 12%
# less at the fast one (minimum RC). Sign-off extracts with the same engine,
# rules and spread, so the flow repairs on the wires that sign-off times.
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Extract the nominal wires
set out $::env(EXTRACT_OUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef ${out}_nominal.spef

# Write each corner's copy with its capacitance unit scaled
foreach {corner scale} {slow 1.12 fast 0.88} {
    set source [open ${out}_nominal.spef]
    set target [open ${out}_$corner.spef w]
    set scaled 0
    while {[gets $source line] >= 0} {
        if {[string match {[*]C_UNIT *} $line]} {
            if {$line ne "*C_UNIT 1 PF"} {
                error "extract.tcl: unexpected capacitance unit '$line'"
            }
            puts $target "*C_UNIT $scale PF"
            set scaled 1
            break
        }
        puts $target $line
    }
    if {!$scaled} {
        error "extract.tcl: no capacitance unit in ${out}_nominal.spef"
    }
    fcopy $source $target
    close $source
    close $target
    puts "extract: wrote ${out}_$corner.spef with *C_UNIT $scale PF"
}
