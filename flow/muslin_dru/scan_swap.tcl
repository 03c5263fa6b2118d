# Scan flops
#
# Every flop becomes its scan twin, with SCE on scan_en. The kit's own scan
# replacement crashes once the grid exists, and the twin has two more pins,
# so each flop is rebuilt by odb calls under its own name. SCD is stitched
# after the first global placement.

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP)]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_dfrbp* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    set twin [odb::dbInst_create $block $scan_master "${name}_scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$twin findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}
puts "Scan: $swapped flops swapped to $::env(SCAN_FLOP)"
