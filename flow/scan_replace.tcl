set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# FLOPS TO SCAN FLOPS
# The scan flop has two more pins, so each flop is rebuilt under its own name
# rather than swapped. The scan input stays open until the chains are
# stitched after the first placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_flop_map $master]} { continue }
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_flop_map $master]] $name.scan]
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [[$pin getMTerm] getSigType] in {POWER GROUND}} { continue }
        [$scan_flop findITerm [[$pin getMTerm] getName]] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}

# CLOCK GATE TEST ENABLES
# Gates that synthesis inferred come with the test enable tied low. Each is
# moved to scan_en, and a tie cell left without loads is removed.
set regated 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} { continue }
    set pin [$inst findITerm SCE]
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getName] eq [$scan_enable getName]} { continue }
    $pin disconnect
    $pin connect $scan_enable
    incr regated
    if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { continue }
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
}

if {$swapped == 0} { error "no flop was swapped for a scan flop" }
puts "scan: $swapped flops swapped, $regated clock gates moved to scan_en"
