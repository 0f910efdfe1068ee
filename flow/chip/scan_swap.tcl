# Scan flop swap at the chip level

# Swap before the power grid, which the swap cannot follow on this kit. The
# shift enable comes from the scan_en pad, whose net the placement repair
# then buffers like any other high-fanout net.
set chip_block [ord::get_db_block]
set db [ord::get_db]

# Find the core side of an input pad
set enable_pad [$chip_block findInst u_pad_scan_en.u_cell]
if {$enable_pad eq "NULL"} {
    error "scan_swap: no pad cell u_pad_scan_en.u_cell"
}
set scan_enable [[$enable_pad findITerm p2c] getNet]
puts "scan_swap: shift enable on net [$scan_enable getName]"

# Replace each flop by the scan flop of the same drive
set scan_master_of {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set swapped 0
foreach inst [$chip_block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_master_of $master_name]} continue
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $chip_block [$db findMaster [dict get $scan_master_of $master_name]] ${name}_scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}

# Stop on a flop that has no scan twin
foreach inst [$chip_block getInsts] {
    if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
        error "scan_swap: [$inst getName] ([[$inst getMaster] getName]) has no scan flop"
    }
}
puts "scan_swap: $swapped flops swapped"

# Read the constraints again, since their register pins were replaced
read_sdc $::env(CHIP_SDC)
