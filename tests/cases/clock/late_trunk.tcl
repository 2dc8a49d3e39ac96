# Ten buffers go between the clock mux merge gate and the core_clk trunk, placed on the
# merge gate, so that every core_clk sink lands well past the insertion budget at the
# slow corner. This is the stage count of the first plan, with a separate scan mux.
set case_figure insertion_core_clk
set block [ord::get_db_block]
set merge [$block findInst u_clock_mux.u_merge.u_merge]
set output_pin [$merge findITerm Y]
set trunk [$output_pin getNet]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
lassign [$merge getLocation] x y

# The layout keeps the merge gate dont_touch, which forbids the edit.
$merge setDoNotTouch 0
$output_pin disconnect
set net [odb::dbNet_create $block late_trunk_net_0]
$output_pin connect $net
for {set stage 0} {$stage < 10} {incr stage} {
    set buffer [odb::dbInst_create $block $buffer_master late_trunk_buffer_$stage]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    if {$stage < 9} {
        set net [odb::dbNet_create $block late_trunk_net_[expr {$stage + 1}]]
    } else {
        set net $trunk
    }
    [$buffer findITerm Y] connect $net
}
puts "CASE [$merge getName] drives the trunk through ten buffers"
