// ==============================================================================
// miastko_ilb_tb.f    testbench sources after the design files
// ==============================================================================

tb/models/fakeregfile_64x64.v
tb/models/fakeregfile_128x64.v
tb/ilb_ref_model.sv
// Bound inside the design, so kept out of design.json's bench, which sign-off
// requires to stay at the ports
tb/ilb_order_queue_check.sv
tb/ilb_fault_switches.sv
tb/ilb_link_adapter.sv
tb/ilb_ring_master.sv
tb/miastko_ilb_tb.sv
