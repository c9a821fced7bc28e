source flow/open.tcl

read_db $build/pdn/$top.odb
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# plain flops to scan flops of the same size and threshold
# DFFHQN becomes SDFH and DFFLQN becomes SDFL. The scan input stays open
# until the chains are stitched after the first global placement.
set swapped 0
set plain {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(R|L|SL)$} $name -> edge size flavor]} {
        if {[[$inst getMaster] isSequential] && ![regexp {^ICG} $name] && ![[$inst getMaster] isBlock]} {
            lappend plain "[$inst getName] $name"
        }
        continue
    }
    set scan_master [[ord::get_db] findMaster SDF${edge}x${size}_ASAP7_75t_${flavor}]
    set inst_name [$inst getName]
    set scan [odb::dbInst_create $block $scan_master "${inst_name}_scan"]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan rename $inst_name
    incr swapped
}
global_connect
puts "scan flops: $swapped"
puts "sequential cells without a scan twin: [llength $plain]"
foreach line $plain {
    puts "  $line"
}

write_db $build/scan/$top.odb
write_def $build/scan/$top.def
