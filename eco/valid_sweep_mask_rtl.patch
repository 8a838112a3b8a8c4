diff -ruN a/rtl/bank_ctrl.sv b/rtl/bank_ctrl.sv
--- a/rtl/bank_ctrl.sv	2026-12-24 06:21:33.226702053 +0000
+++ b/rtl/bank_ctrl.sv	2026-12-24 06:21:33.234785623 +0000
@@ -16,6 +16,7 @@
     output logic                 ev_short,
     output logic                 ev_blank,
     output logic                 ev_long,
+    output logic                 ev_masked,
     output logic                 win_valid,
     output logic                 win_sample,
     output logic                 win_sweep,
@@ -67,7 +68,6 @@
     logic              started;
     logic [SWEEPS-1:0] write_bank;
     logic [SWEEPS-1:0] next_bank;
-    logic [SWEEPS-1:0] bank_valid;
     logic              count_below;
     logic              count_stored;
 
@@ -95,20 +95,35 @@
             started    <= 1'b0;
             write_bank <= SWEEPS'(1);
             next_bank  <= SWEEPS'(2);
-            bank_valid <= '0;
         end else if (entry_sweep) begin
             cell_count <= {10'd0, rd_data[32]};
             started    <= 1'b1;
             write_bank <= next_bank;
             next_bank  <= {next_bank[SWEEPS-2:0], next_bank[SWEEPS-1]};
-            if (started && !count_zero && !below_length) begin
-                bank_valid <= bank_valid | write_bank;
-            end
         end else if (entry_sample && !cell_count[10]) begin
             cell_count <= cell_count + 11'd1;
         end
     end
 
+    // Record the cells that the ending sweep stored in its bank
+    // The length still holds the ending sweep's value in the cycle of the sweep start.
+    logic [10:0] stored_count;
+    logic [10:0] valid_length [SWEEPS];
+
+    assign stored_count = below_length ? cell_count : cfg_length;
+
+    always_ff @(posedge clk or negedge dp_rst_n) begin
+        if (!dp_rst_n) begin
+            valid_length <= '{default: '0};
+        end else if (entry_sweep && started) begin
+            for (int bank = 0; bank < SWEEPS; bank++) begin
+                if (write_bank[bank]) begin
+                    valid_length[bank] <= stored_count;
+                end
+            end
+        end
+    end
+
     // Flag short, blank and long sweeps
     always_ff @(posedge clk or negedge dp_rst_n) begin
         if (!dp_rst_n) begin
@@ -131,13 +146,38 @@
     assign cell_word = rd_data[33] ? 9'd0 : cell_count[9:1];
     assign cell_bank = rd_data[33] ? next_bank : write_bank;
 
+    // Compare the count with each bank's valid length one cycle ahead
+    // As with the length, an entry sees a result one cycle old, which is current
+    // because entries come at most every second cycle.
+    logic [SWEEPS-1:0] bank_holds;
+
+    always_ff @(posedge clk or negedge dp_rst_n) begin
+        if (!dp_rst_n) begin
+            bank_holds <= '0;
+        end else begin
+            for (int bank = 0; bank < SWEEPS; bank++) begin
+                bank_holds[bank] <= cell_count < valid_length[bank];
+            end
+        end
+    end
+
     // Decide pass-through
     logic banks_ready;
+    logic cell_open;
     logic cell_pass;
 
-    assign banks_ready = &(bank_valid | write_bank);
-    assign cell_pass   = rd_data[33] || !enable_read || !started || cell_count < 11'd8 ||
-                         !below_length || !banks_ready;
+    assign banks_ready = &(bank_holds | write_bank);
+    assign cell_open   = !rd_data[33] && enable_read && started && cell_count >= 11'd8 && below_length;
+    assign cell_pass   = !cell_open || !banks_ready;
+
+    // Count the cells that only the mask passes
+    always_ff @(posedge clk or negedge dp_rst_n) begin
+        if (!dp_rst_n) begin
+            ev_masked <= 1'b0;
+        end else begin
+            ev_masked <= entry_sample && cell_open && !banks_ready;
+        end
+    end
 
     // Delay the entry to cycle 2
     logic              valid_c2;
diff -ruN a/rtl/puccoon_dic_core.sv b/rtl/puccoon_dic_core.sv
--- a/rtl/puccoon_dic_core.sv	2026-12-24 06:21:33.228244856 +0000
+++ b/rtl/puccoon_dic_core.sv	2026-12-24 06:21:33.234901120 +0000
@@ -87,6 +87,7 @@
     logic        ev_blank;
     logic        ev_long;
     logic        ev_flagged;
+    logic        ev_masked;
     logic        out_overflow;
     logic [3:0]  drop_gray;
     logic        drop_flush;
@@ -111,6 +112,7 @@
         .ev_blank       (ev_blank),
         .ev_long        (ev_long),
         .ev_flagged     (ev_flagged),
+        .ev_masked      (ev_masked),
         .ev_out_overflow(out_overflow),
         .drop_gray      (drop_gray),
         .drop_flush     (drop_flush),
@@ -169,6 +171,7 @@
         .ev_short   (ev_short),
         .ev_blank   (ev_blank),
         .ev_long    (ev_long),
+        .ev_masked  (ev_masked),
         .win_valid  (win_valid),
         .win_sample (win_sample),
         .win_sweep  (win_sweep),
diff -ruN a/rtl/regfile.sv b/rtl/regfile.sv
--- a/rtl/regfile.sv	2026-12-24 06:21:33.228295271 +0000
+++ b/rtl/regfile.sv	2026-12-24 06:21:33.234956904 +0000
@@ -17,6 +17,7 @@
     input  logic          ev_blank,
     input  logic          ev_long,
     input  logic          ev_flagged,
+    input  logic          ev_masked,
     input  logic          ev_out_overflow,
     input  logic [3:0]    drop_gray,
     input  logic          drop_flush,
@@ -305,6 +306,7 @@
     logic [15:0] count_blank;
     logic [15:0] count_long;
     logic [15:0] count_flagged;
+    logic [15:0] count_masked;
 
     always_ff @(posedge clk or negedge core_rst_n) begin
         if (!core_rst_n) begin
@@ -314,6 +316,7 @@
             count_blank   <= '0;
             count_long    <= '0;
             count_flagged <= '0;
+            count_masked  <= '0;
         end else if (count_clear) begin
             count_sweep   <= '0;
             count_drop    <= '0;
@@ -321,6 +324,7 @@
             count_blank   <= '0;
             count_long    <= '0;
             count_flagged <= '0;
+            count_masked  <= '0;
         end else begin
             count_sweep   <= saturate_add(count_sweep, {3'd0, sweep_start});
             count_drop    <= saturate_add(count_drop, drop_step);
@@ -328,6 +332,7 @@
             count_blank   <= saturate_add(count_blank, {3'd0, ev_blank});
             count_long    <= saturate_add(count_long, {3'd0, ev_long});
             count_flagged <= saturate_add(count_flagged, {3'd0, ev_flagged});
+            count_masked  <= saturate_add(count_masked, {3'd0, ev_masked});
         end
     end
 
@@ -342,6 +347,7 @@
     logic [15:0] snap_blank;
     logic [15:0] snap_long;
     logic [15:0] snap_flagged;
+    logic [15:0] snap_masked;
 
     always_ff @(posedge clk or negedge core_rst_n) begin
         if (!core_rst_n) begin
@@ -363,6 +369,7 @@
             snap_blank          <= '0;
             snap_long           <= '0;
             snap_flagged        <= '0;
+            snap_masked         <= '0;
         end else if (snapshot) begin
             snap_flags          <= flags;
             snap_commit_pending <= commit_pending;
@@ -372,6 +379,7 @@
             snap_blank          <= count_blank;
             snap_long           <= count_long;
             snap_flagged        <= count_flagged;
+            snap_masked         <= count_masked;
         end
     end
 
@@ -401,6 +409,7 @@
             7'h23: spi_rd_data = snap_blank;
             7'h24: spi_rd_data = snap_long;
             7'h25: spi_rd_data = snap_flagged;
+            7'h26: spi_rd_data = snap_masked;
             default: spi_rd_data = '0;
         endcase
     end
