// =============================================================================
// ilb_order_queue_check.sv    index bounds of the order-queue arrays
// =============================================================================
`timescale 1ns/1ps

// The entry arrays hold ORDER_QUEUE_DEPTH words behind 7-bit indexes, so an
// index of DEPTH or more would read or write nothing without any other sign.
// Every index is checked at each edge of the queue's clock at which its array
// access takes effect. The retire read has no enable and its index is reset,
// so it is checked at every edge. The reads at a list's second entry also
// have no enable, but second_index has no reset and its reads are used only
// while second_valid is set, so it is checked while second_valid is set.
module ilb_order_queue_check #(
  parameter int DEPTH       = 96,
  parameter int INDEX_WIDTH = 7
) (
  input logic                     clk,
  input logic                     reset_n,
  input logic                     allocate,
  input logic                     write_valid,
  input logic [INDEX_WIDTH-1:0]   write_index,
  input logic [1:0]               write_link,
  input logic [3:0]               head_valid,
  input logic [4*INDEX_WIDTH-1:0] tail_index,
  input logic [INDEX_WIDTH-1:0]   retire_index,
  input logic [3:0]               second_valid,
  input logic [4*INDEX_WIDTH-1:0] second_index
);
  import ilb_ref_model_pkg::*;

  function automatic bit outside(logic [INDEX_WIDTH-1:0] index);
    return $isunknown(index) || index >= DEPTH;
  endfunction

  function automatic void report(string access, logic [INDEX_WIDTH-1:0] index);
    fail($sformatf("order-queue %s index %0d outside the %0d entries", access, index, DEPTH));
  endfunction

  always @(posedge clk) begin
    if (reset_n === 1'b1) begin
      queue_index_checks++;
      if (outside(retire_index))
        report("retire read", retire_index);

      if (write_valid === 1'b1) begin
        if (outside(write_index))
          report("entry write", write_index);
        if (head_valid[write_link] === 1'b1 &&
            outside(tail_index[write_link * INDEX_WIDTH +: INDEX_WIDTH]))
          report($sformatf("link %0d tail write", write_link),
                 tail_index[write_link * INDEX_WIDTH +: INDEX_WIDTH]);
      end

      for (int link = 0; link < 4; link++)
        if (second_valid[link] === 1'b1 &&
            outside(second_index[link * INDEX_WIDTH +: INDEX_WIDTH]))
          report($sformatf("link %0d second-entry read", link),
                 second_index[link * INDEX_WIDTH +: INDEX_WIDTH]);
    end
  end

  initial
    queue_index_check = 1;

  // Planted fault: one allocation past the last entry
  initial begin
    string fault;
    if ($value$plusargs("fault=%s", fault) && fault == "queue_index") begin
      wait (reset_n === 1'b1);
      do
        @(negedge clk);
      while (allocate !== 1'b1);
      note($sformatf("fault: order-queue allocation forced to index %0d", DEPTH + 4));
      force ilb_order_queue.allocate_index = INDEX_WIDTH'(DEPTH + 4);
      @(negedge clk);
      release ilb_order_queue.allocate_index;
    end
  end

endmodule

bind ilb_order_queue ilb_order_queue_check #(
  .DEPTH       (DEPTH),
  .INDEX_WIDTH (INDEX_WIDTH)
) u_index_check (
  .clk          (clk),
  .reset_n      (reset_n),
  .allocate     (allocate),
  .write_valid  (write_valid),
  .write_index  (write_index),
  .write_link   (write_link),
  .head_valid   (head_valid),
  .tail_index   ({g_link[3].list_tail_index, g_link[2].list_tail_index,
                  g_link[1].list_tail_index, g_link[0].list_tail_index}),
  .retire_index (retire_index),
  .second_valid ({g_link[3].second_valid, g_link[2].second_valid,
                  g_link[1].second_valid, g_link[0].second_valid}),
  .second_index ({g_link[3].second_index, g_link[2].second_index,
                  g_link[1].second_index, g_link[0].second_index})
);
