# Pad ring

# Find the pad cell of each signal port
set block [ord::get_db_block]
set pad_of {}
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isPad]} {
            dict set pad_of [$term getName] [$inst getName]
        }
    }
}

# Collect the supply pads by kind, in name order
foreach kind {Vdd Vss IOVdd IOVss} {
    set supply($kind) {}
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$} $master -> kind]} {
        lappend supply($kind) [$inst getName]
    }
}
foreach kind {Vdd Vss IOVdd IOVss} {
    set supply($kind) [lsort -dictionary $supply($kind)]
}

proc take_supply {kind} {
    upvar supply supply
    set name [lindex $supply($kind) 0]
    if {$name eq ""} {
        error "pad_ring.tcl: too few $kind pads"
    }
    set supply($kind) [lrange $supply($kind) 1 end]
    return $name
}

proc side_pads {entries} {
    upvar pad_of pad_of supply supply
    set names {}
    foreach entry $entries {
        if {[regexp {^(Vdd|Vss|IOVdd|IOVss)$} $entry]} {
            lappend names [take_supply $entry]
        } elseif {[dict exists $pad_of $entry]} {
            lappend names [dict get $pad_of $entry]
        } else {
            error "pad_ring.tcl: no pad cell drives port $entry"
        }
    }
    return $names
}

# Order each side
# West and east run from south to north, north and south from west to
# east. The pads beside the keep-out corner carry supplies only, so that no
# signal wire has to cross it.
set west {gpio[0] gpio[1] gpio[2] Vdd gpio[3] gpio[4] gpio[5] Vss gpio[6] gpio[7] gpio[8] IOVdd gpio[9] gpio[10] gpio[11] IOVss}
set east {gpio[12] gpio[13] gpio[14] gpio[15] gpio[16] gpio[17] gpio[18] gpio[19] gpio[20] gpio[21] gpio[22] gpio[23] Vdd Vss IOVdd IOVss}
set north {gpio[24] gpio[25] gpio[26] gpio[27] gpio[28] gpio[29] gpio[30] gpio[31] test_mode scan_en Vdd Vss IOVdd IOVss Vdd Vss}
set south {Vdd Vss spi_cs_n spi_mosi spi_sck spi_miso jtag_trst_n jtag_tck jtag_tms jtag_tdi jtag_tdo irq rst_n clk Vdd Vss}
set west_pads [side_pads $west]
set east_pads [side_pads $east]
set north_pads [side_pads $north]
set south_pads [side_pads $south]
foreach kind {Vdd Vss IOVdd IOVss} {
    if {[llength $supply($kind)]} {
        error "pad_ring.tcl: $kind pads left over: $supply($kind)"
    }
}

# Connect the pads' own supply pins
add_global_connection -net {VDD} -pin_pattern {^vdd$} -power
add_global_connection -net {VSS} -pin_pattern {^vss$} -ground
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground

# Make the pad rows
# The seal ring and the bond pads lie between the die edge and the rows.
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# Place pads, corners and fillers
place_pads -row IO_WEST {*}$west_pads
place_pads -row IO_EAST {*}$east_pads
place_pads -row IO_NORTH {*}$north_pads
place_pads -row IO_SOUTH {*}$south_pads
place_corners sg13g2_Corner
set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# Place bond pads outside the pad cells
place_bondpad -bond $::env(IO_BONDPAD_NAME) [concat $west_pads $east_pads $north_pads $south_pads] -offset "5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]"
remove_io_rows
source $::env(CHIP_FLOW)/bond_pins.tcl
