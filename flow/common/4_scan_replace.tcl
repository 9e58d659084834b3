# Scan flop replacement

source flow/common/init.tcl

read_lefs
read_db $build_dir/3_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# Swap every flop for its scan twin, pin by pin
set swapped 0
foreach inst [all_flops] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} continue
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] ${name}.scan_twin]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $twin rename $name
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops replaced by scan flops"

# Stop at a flop that has no twin
foreach inst [all_flops] {
    if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
        error "scan: [$inst getName] was not replaced"
    }
}

hook after_scan_replace
save_stage 4_scan_replace
