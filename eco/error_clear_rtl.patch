diff -ruN a/rtl/ilb_link_rx.v b/rtl/ilb_link_rx.v
--- a/rtl/ilb_link_rx.v	2026-12-21 09:46:23.895776592 +0000
+++ b/rtl/ilb_link_rx.v	2026-12-21 09:46:29.531198904 +0000
@@ -8,6 +8,7 @@
     input  wire        reset_n,
     input  wire        core_reset_n,
     input  wire        link_up,
+    input  wire        error_clear,
 
     // Receive port
     input  wire        rx_valid,
@@ -67,6 +68,27 @@
     wire       last_data = data_flit & (data_index == 3'd7);
     wire [7:0] received_next = received_count + {7'd0, response_done};
 
+    // --------------------------------------------------------------------------
+    // Protocol-error clear
+    // --------------------------------------------------------------------------
+
+    // The level from the ring is synchronized on the ungated branch, and
+    // clear_taken follows it on the gated one, so each level clears once.
+    wire clear_synced;
+    reg  clear_taken;
+
+    ilb_sync u_clear_sync (
+        .clk (free_clk),
+        .d   (error_clear),
+        .q   (clear_synced)
+    );
+
+    always @(posedge clk) begin
+        clear_taken <= clear_synced;
+    end
+
+    wire clear = clear_synced & ~clear_taken;
+
     always @(posedge clk) begin
         if (!reset_n) begin
             expecting_data <= 1'b0;
@@ -91,6 +113,8 @@
             end
             if (bad_header) begin
                 protocol_error <= 1'b1;
+            end else if (clear) begin
+                protocol_error <= 1'b0;
             end
         end
     end
@@ -118,6 +142,7 @@
         end
     end
 
-    assign attention = rx_valid | rx_valid_q | expecting_data | even_write_enable | odd_write_enable | response_done;
+    assign attention = rx_valid | rx_valid_q | expecting_data | even_write_enable | odd_write_enable | response_done |
+                       (clear_synced ^ clear_taken);
 
 endmodule
diff -ruN a/rtl/ilb_ring_node.v b/rtl/ilb_ring_node.v
--- a/rtl/ilb_ring_node.v	2026-12-21 09:46:23.896148398 +0000
+++ b/rtl/ilb_ring_node.v	2026-12-21 09:46:29.530759704 +0000
@@ -22,7 +22,8 @@
     input  [7:0]   status_occupancy,
     input  [3:0]   status_link_up,
     input  [3:0]   status_protocol_error,
-    input  [127:0] status_link_requests
+    input  [127:0] status_link_requests,
+    output [3:0]   error_clear
 );
 
     localparam [1:0]  OPERATION_WRITE        = 2'd0;
@@ -34,6 +35,7 @@
     localparam [7:0]  ADDRESS_MASK1_HIGH     = 8'h03;
     localparam [7:0]  ADDRESS_UPDATE         = 8'h04;
     localparam [7:0]  ADDRESS_STATUS         = 8'h08;
+    localparam [7:0]  ADDRESS_ERROR_CLEAR    = 8'h09;
     localparam [7:0]  ADDRESS_LINK_REQUESTS0 = 8'h10;
     localparam [7:0]  ADDRESS_LINK_REQUESTS1 = 8'h11;
     localparam [7:0]  ADDRESS_LINK_REQUESTS2 = 8'h12;
@@ -62,6 +64,7 @@
     wire write_mask1_low  = local_write & (word_address == ADDRESS_MASK1_LOW);
     wire write_mask1_high = local_write & (word_address == ADDRESS_MASK1_HIGH);
     wire write_update     = local_write & (word_address == ADDRESS_UPDATE) & word_data[0];
+    wire write_clear      = local_write & (word_address == ADDRESS_ERROR_CLEAR);
 
     // --------------------------------------------------------------------------
     // Mask registers
@@ -89,6 +92,26 @@
     end
 
     // --------------------------------------------------------------------------
+    // Protocol-error clear
+    // --------------------------------------------------------------------------
+
+    // High for exactly the ring cycle after the write, which each receive unit
+    // synchronizes and takes once.
+    reg  [3:0]  error_clear_q;
+
+    always @(posedge ring_clk) begin
+        if (!ring_reset_n) begin
+            error_clear_q <= 4'd0;
+        end else if (write_clear) begin
+            error_clear_q <= word_data[3:0];
+        end else begin
+            error_clear_q <= 4'd0;
+        end
+    end
+
+    assign error_clear = error_clear_q;
+
+    // --------------------------------------------------------------------------
     // Update handshake, ring side
     // --------------------------------------------------------------------------
 
diff -ruN a/rtl/miastko_ilb.v b/rtl/miastko_ilb.v
--- a/rtl/miastko_ilb.v	2026-12-21 09:46:23.896637474 +0000
+++ b/rtl/miastko_ilb.v	2026-12-21 09:46:31.919131036 +0000
@@ -262,6 +262,7 @@
     wire [7:0]   queue_occupancy;
     wire [3:0]   link_up;
     wire [3:0]   link_protocol_error;
+    wire [3:0]   ring_error_clear;
     wire [127:0] link_requests;
 
     ilb_ring_node u_ring_node (
@@ -282,7 +283,8 @@
         .status_occupancy      (queue_occupancy),
         .status_link_up        (link_up),
         .status_protocol_error (link_protocol_error),
-        .status_link_requests  (link_requests)
+        .status_link_requests  (link_requests),
+        .error_clear           (ring_error_clear)
     );
 
     // --------------------------------------------------------------------------
@@ -532,6 +534,7 @@
                 .reset_n           (link_phy_reset_n[link] & link_phy_core_reset_n[link]),
                 .core_reset_n      (link_phy_core_reset_n[link]),
                 .link_up           (link_phy_up[link]),
+                .error_clear       (ring_error_clear[link]),
                 .rx_valid          (link_rx_valid[link]),
                 .rx_flit           (link_rx_flit[link*64 +: 64]),
                 .even_write_enable (even_write_enable),
