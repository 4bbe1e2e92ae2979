# expect: utilization: FAIL
# check: utilization
# ==============================================================================
# utilization_spare_cells.tcl    spare buffers for a fifth of the core
# ==============================================================================

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set core   [$block getCoreArea]
set area   [expr {double([$master getWidth]) * [$master getHeight]}]
set count  [expr {int(0.2 * [$core dx] * [$core dy] / $area)}]
for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $master spare_$index]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
}
