source flow/lib/scan.tcl

# The kit's scan flops have more pins than their twins, so each flop is made again
# under its own name rather than given a new master.
set block [ord::get_db_block]
set enable [port_net $scan_enable]
set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq "NULL" || [scan_excluded [$inst getName]]} {
        continue
    }
    set name [$inst getName]
    set pins {}
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && ![$term isSpecial]} {
            lappend pins [[$term getMTerm] getName] [$term getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $enable
    incr swapped
}
puts "scan: $swapped flops swapped for scan flops"
