# expect: unknown at the end
# ==============================================================================
# xcheck_reset_cut.tcl    core reset synchronizer output tied inactive
# ==============================================================================

# The core domain's synchronizer loses its output to a tie that holds the reset
# released, so the core flops never leave their start state.
set block  [ord::get_db_block]
set flop   [$block findInst {u_core_reset_core.second_stage$_DFF_P_}]
set output [$flop findITerm QN]
set net    [$output getNet]
$output disconnect

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] xcheck_reset_tie]
[$tie findITerm L] connect $net
puts "xcheck_reset_cut: [$net getName] tied low in place of [$flop getName]"
