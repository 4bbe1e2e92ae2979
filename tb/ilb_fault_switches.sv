// =============================================================================
// ilb_fault_switches.sv    design faults planted by +fault= for bench tests
// =============================================================================
`timescale 1ns/1ps

// Each switch breaks one rule that a protocol-model variant breaks, so that
// the bench test replaying that variant's counterexample is seen to fail.
// A switch acts only once the running test has armed it.

// -----------------------------------------------------------------------------
// Tracker
// -----------------------------------------------------------------------------

module ilb_tracker_faults;
  import ilb_ref_model_pkg::*;

  initial begin
    string fault;
    if ($value$plusargs("fault=%s", fault)) begin
      wait (fault_armed);
      case (fault)
        "never_wait":          force ilb_tracker.s2_waiting = 1'b0;
        "last_update_forward": force ilb_tracker.last_match = 1'b0;
        "completion_forward":  force ilb_tracker.complete_match = 1'b0;
        default: ;
      endcase
    end
  end
endmodule

// -----------------------------------------------------------------------------
// Order queue
// -----------------------------------------------------------------------------

module ilb_order_queue_faults #(
  parameter int DEPTH       = 96,
  parameter int INDEX_WIDTH = 7
) (
  input logic                     clk,
  input logic                     retire,
  input logic [INDEX_WIDTH-1:0]   retire_index,
  input logic [3:0]               advance,
  input logic [4*INDEX_WIDTH-1:0] head_index
);
  import ilb_ref_model_pkg::*;

  bit         lose_credits = 0;
  logic [3:0] completed;
  logic [INDEX_WIDTH-1:0] completed_index [4];
  logic [7:0] free_count;

  initial begin
    string fault;
    if ($value$plusargs("fault=%s", fault)) begin
      wait (fault_armed);
      case (fault)
        "no_wake": begin
          force ilb_order_queue.wake_valid = 1'b0;
          force ilb_order_queue.write_waiting_head = ilb_order_queue.write_waiting;
          force ilb_order_queue.g_link[0].head_woken = 1'b0;
          force ilb_order_queue.g_link[1].head_woken = 1'b0;
          force ilb_order_queue.g_link[2].head_woken = 1'b0;
          force ilb_order_queue.g_link[3].head_woken = 1'b0;
        end
        "s3_wake":       force ilb_order_queue.write_wake = 1'b0;
        "retire_credit": lose_credits = 1;
        default: ;
      endcase
    end
  end

  // An entry that retires in the cycle after its completion returns no
  // credit: the free count loses the one that the retirement added.
  always @(posedge clk) begin
    bit lose;
    lose = 0;
    if (lose_credits && retire === 1'b1)
      for (int link = 0; link < 4; link++)
        if (completed[link] && completed_index[link] == retire_index)
          lose = 1;
    completed = advance;
    for (int link = 0; link < 4; link++)
      completed_index[link] = head_index[link * INDEX_WIDTH +: INDEX_WIDTH];
    if (lose) begin
      #0.01;
      free_count = ilb_order_queue.free_count - 8'd1;
      force ilb_order_queue.free_count = free_count;
      #0.01;
      release ilb_order_queue.free_count;
    end
  end
endmodule

// -----------------------------------------------------------------------------
// Links and ring node
// -----------------------------------------------------------------------------

module ilb_link_tx_faults;
  import ilb_ref_model_pkg::*;

  initial begin
    string fault;
    if ($value$plusargs("fault=%s", fault)) begin
      wait (fault_armed);
      case (fault)
        "late_write_load":  force ilb_link_tx.awaiting_idle = 1'b0;
        "recovering_issue": force ilb_link_tx.link_hold = 1'b0;
        default: ;
      endcase
    end
  end
endmodule

module ilb_link_rx_faults;
  import ilb_ref_model_pkg::*;

  initial begin
    string fault;
    if ($value$plusargs("fault=%s", fault) && fault == "down_answer") begin
      wait (fault_armed);
      force ilb_link_rx.accept = ilb_link_rx.rx_valid_q;
    end
  end
endmodule

module ilb_ring_node_faults;
  import ilb_ref_model_pkg::*;

  initial begin
    string fault;
    if ($value$plusargs("fault=%s", fault) && fault == "undrained_load") begin
      wait (fault_armed);
      force ilb_ring_node.update_allowed = 1'b1;
    end
  end
endmodule

bind ilb_tracker ilb_tracker_faults u_faults ();

bind ilb_order_queue ilb_order_queue_faults #(
  .DEPTH       (DEPTH),
  .INDEX_WIDTH (INDEX_WIDTH)
) u_faults (
  .clk          (clk),
  .retire       (retire),
  .retire_index (retire_index),
  .advance      (advance),
  .head_index   (head_index)
);

bind ilb_link_tx ilb_link_tx_faults u_faults ();
bind ilb_link_rx ilb_link_rx_faults u_faults ();
bind ilb_ring_node ilb_ring_node_faults u_faults ();
