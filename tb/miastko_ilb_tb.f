// ==============================================================================
// miastko_ilb_tb.f    testbench sources after the design files
// ==============================================================================

tb/models/fakeregfile_64x64.v
tb/models/fakeregfile_128x64.v
tb/ilb_ref_model.sv
tb/ilb_link_adapter.sv
tb/ilb_ring_master.sv
tb/miastko_ilb_tb.sv
