source $::env(TOP_FLOW)/load.tcl

# Scan swap of the top's own flops on the top's clock: each flop without an
# asynchronous control becomes its scan twin (DFFHQNx -> SDFHx, DFFLQNx ->
# SDFLx), with QN kept, so the data keeps its polarity. Flops with an
# asynchronous reset (the synchronizers and the register bridge's reset
# domain) have no twin, and the register bridge's flops on the register clock
# stay out of the top's chains, which run on the top's clock alone
# (scan_clk0 in shift, with group 0).
set db [ord::get_db]

# Flops behind the top's clock mux, through buffers and clock gates
proc output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getNet]
        }
    }
    return NULL
}
set root NULL
foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq "u_test_control.u_core_clock_mux.u_mux"} {
        set root [output_net $inst]
    }
}
if {$root eq "NULL"} {
    error "the top's clock mux not found"
}
set waiting [list $root]
set seen {}
set group_flops {}
while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match DFF* $master]} {
            dict set group_flops [$inst getName] 1
        } elseif {[regexp {^(ICG|BUF|HB)} $master] && [[$term getMTerm] getName] in {A CLK}} {
            lappend waiting [output_net $inst]
        }
    }
}

set swapped 0
set kept 0
set other_clock 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> edge drive suffix]} {
        if {[string match ASYNC_DFF* [$master getName]] || [string match DFFASRHQN* [$master getName]]} {
            incr kept
        }
        continue
    }
    if {![dict exists $group_flops [$inst getName]]} {
        incr other_clock
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_$suffix]
    if {$twin eq "NULL"} {
        error "no scan twin for [$master getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    incr swapped
}
puts "scan swap: $swapped flops swapped, $kept with asynchronous controls and $other_clock on other clocks kept"

# Clock gates added by synthesis: the test enable comes from scan_en, so that
# the gated flops shift. Synthesis tied it low. The pins hang on a buffer of
# their own, fed from the scan_en port's buffer; placement builds the tree.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach term [$scan_enable getITerms] {
    set inst [$term getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [[$term getMTerm] getName] eq "A"} {
        set scan_enable [[$inst findITerm Y] getNet]
    }
}
set gate_enable [odb::dbNet_create $block scan_enable_gates]
set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] scan_enable_gate_buffer]
[$buffer findITerm A] connect $scan_enable
[$buffer findITerm Y] connect $gate_enable
set gates 0
foreach inst [$block getInsts] {
    # The RTL's own gates keep their test enable
    if {![string match ICG* [[$inst getMaster] getName]] || ![string match clockgate* [$inst getName]]} continue
    set pin [$inst findITerm SE]
    $pin disconnect
    $pin connect $gate_enable
    incr gates
}
puts "scan swap: $gates clock gates take their test enable from scan_en"

save_stage
