# Extracted parasitics by corner

# Read each corner's extraction from flow/extract.tcl
proc read_corner_parasitics {stem} {
    foreach corner [sta::corners] {
        set name [$corner name]
        if {![file readable ${stem}_$name.spef]} {
            error "parasitics.tcl: no extraction ${stem}_$name.spef"
        }
        puts "parasitics: reading ${stem}_$name.spef for the $name corner"
        read_spef -corner $name ${stem}_$name.spef
    }
}
