# A chain of eight buffers goes in front of the clock pin of one half-band register,
# placed on top of the register, so that core_clk reaches it nearly 200 ps late at
# the slow corner.
set case_figure skew_core_clk
set block [ord::get_db_block]
set register {}
foreach inst [$block getInsts] {
    if {[string match *u_halfband* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        set register $inst
        break
    }
}
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
lassign [$register getLocation] x y
$clock_pin disconnect
for {set stage 0} {$stage < 8} {incr stage} {
    set buffer [odb::dbInst_create $block $buffer_master late_branch_buffer_$stage]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block late_branch_net_$stage]
    [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
puts "CASE [$register getName] behind eight buffers"
