# Scan flop swap

# Each flop becomes the scan flop with the same drive and outputs, in a new
# instance of the old name, with its shift enable on scan_en. The shift
# inputs stay open until the chains are stitched after global placement.
# The flow's layout tool has no scan commands, so the swap edits the
# database itself.

set scan_masters {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap: no net scan_en"
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_masters $master_name]} {
        continue
    }
    set scan_master [$db findMaster [dict get $scan_masters $master_name]]
    set name [$inst getName]

    # Copy every connection to a new instance of the scan master
    set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan_inst findITerm SCE] connect $scan_enable

    # Take over the old name, which the registers are checked by
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}

# Stop if a flop of another kind is left
foreach inst [$block getInsts] {
    if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
        error "scan_swap: [$inst getName] ([[$inst getMaster] getName]) has no scan flop"
    }
}
puts "scan_swap: $swapped flops swapped"
