# ==============================================================================
# synthesis.tcl    gatesyn script for miastko_ilb at the slow corner
# ==============================================================================

lassign $argv out_dir queue_depth threads activity
set sources [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries: RVT first, then LVT and SLVT, macros last
# ------------------------------------------------------------------------------

foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib $platform/lib/NLDM/fakeregfile_128x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# Every flop must be swappable for SDFH once the floorplan is in, so the flops
# without that twin (DFFHQx4, the falling-edge ones, the set/reset one) are
# barred with the latches, and scan flops wait for the swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICGx*DC* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Design and rules
# ------------------------------------------------------------------------------

set parameters {}
if {$queue_depth ne "rtl"} {
    lappend parameters -parameter ORDER_QUEUE_DEPTH=$queue_depth
}
read_rtl -top miastko_ilb {*}$parameters {*}$sources

# Registers keep their names and are neither merged nor dropped when constant,
# so the placed netlist can be proved register by register against the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_R

# Buffer trees to wide register fan-outs are built here rather than left to
# placement, so the cell count and the path reports include them.
set_layout_estimate -figures {pin_trees 16}

read_sdc -read_dir /opt/signoff constraints/func.sdc

# ------------------------------------------------------------------------------
# Synthesis, and the RTL as the equivalence check reads it
# ------------------------------------------------------------------------------

# Power has a weight, so the clock gates follow the workload's activity of
# each register bank: banks that share an enable share one gate, and a small
# bank whose enable is nearly always on keeps its multiplexer instead.
read_activity -scope miastko_ilb_tb/dut -clock core_clk $activity
synthesize -effort medium -power 1 -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist $out_dir/miastko_ilb.v
write_reference -findings $out_dir/reference.findings $out_dir/reference.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_check_types > $out_dir/check_types.txt
report_checks -path_count 20 > $out_dir/paths.txt
foreach clock [all_clocks] {
    report_checks -to $clock -path_count 1 >> $out_dir/paths_by_clock.txt
}

# Cell count by kind and threshold voltage
set counts [dict create cells 0 flops 0 clock_gates 0 macros 0 buffers 0 ties 0 RVT 0 LVT 0 SLVT 0]
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [expr {$area + [get_property $cell area]}]
    dict incr counts cells
    switch -glob -- $master {
        DFF* - SDF* { dict incr counts flops }
        ICG*        { dict incr counts clock_gates }
        fakeregfile* { dict incr counts macros }
        BUF* - INV* { dict incr counts buffers }
        TIE*        { dict incr counts ties }
    }
    switch -glob -- $master {
        *_ASAP7_75t_R  { dict incr counts RVT }
        *_ASAP7_75t_L  { dict incr counts LVT }
        *_ASAP7_75t_SL { dict incr counts SLVT }
    }
}
set standard [expr {[dict get $counts cells] - [dict get $counts macros]}]
set report [open $out_dir/counts.txt w]
puts $report [format "%-16s %s" order_queue_depth $queue_depth]
dict for {name value} $counts {
    puts $report [format "%-16s %d" $name $value]
}
foreach vt {RVT LVT SLVT} {
    puts $report [format "%-16s %.1f" ${vt}_percent [expr {100.0 * [dict get $counts $vt] / $standard}]]
}
puts $report [format "%-16s %.1f" area_um2 $area]
puts $report [format "%-16s %.1f" worst_slack_ps [worst_slack -max]]
close $report
