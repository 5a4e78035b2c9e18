diff --git a/rtl/vf_event_xfer.sv b/rtl/vf_event_xfer.sv
index da21933..eb5300a 100644
--- a/rtl/vf_event_xfer.sv
+++ b/rtl/vf_event_xfer.sv
@@ -6,6 +6,7 @@ module vf_event_xfer (
   input  logic ring_clk,
   input  logic ring_rst_n,
   input  logic ring_event,
+  output logic ring_taken,
   input  logic clk,
   output logic clk_event,
   output logic clk_ring_reset
@@ -51,6 +52,9 @@ module vf_event_xfer (
     end
   end
 
+  // The pending event goes into the request at this edge
+  assign ring_taken = pending && !req && !ack_sync;
+
   // ==========================================================================
   // Clock side
   // ==========================================================================
diff --git a/rtl/vf_issue.sv b/rtl/vf_issue.sv
index 7ace87c..65185e5 100644
--- a/rtl/vf_issue.sv
+++ b/rtl/vf_issue.sv
@@ -13,6 +13,7 @@ module vf_issue #(
   input  logic [55:0]                       head_data,
   output logic                              head_taken,
   output logic                              reserved_seen,
+  output logic                              dirty_seen,
 
   input  logic                              port_busy,
   output logic                              read_launch,
@@ -26,6 +27,16 @@ module vf_issue #(
   output logic [3:0]                        rd_sector_line,
   output logic [$clog2(INFLIGHT_DEPTH)-1:0] rd_entry,
   output logic [2:0]                        rd_plru,
+  output logic                              rd_reserved,
+  output logic                              rd_kept,
+  output logic [INFLIGHT_DEPTH-1:0]         rd_line_match,
+
+  input  logic                              dc_reserved,
+  input  logic                              dc_kept,
+  input  logic [$clog2(INFLIGHT_DEPTH)-1:0] dc_entry,
+  input  logic [INFLIGHT_DEPTH-1:0]         dc_line_match,
+  input  logic                              hold_release,
+  output logic                              pending_hit,
 
   input  logic                              release_decision,
   input  logic [$clog2(INFLIGHT_DEPTH)-1:0] release_decision_entry,
@@ -46,12 +57,14 @@ module vf_issue #(
   logic [39:0] head_line;
   logic        head_reserved;
   logic        head_update;
+  logic        head_dirty;
   logic [44:0] head_record;
 
   assign head_opcode   = head_data[55:53];
   assign head_line     = head_data[39:0];
   assign head_reserved = head_opcode == 3'd7;
   assign head_update   = head_opcode[2] | head_opcode[1];
+  assign head_dirty    = head_opcode == 3'd6;
 
   // Record kept for the decision: victim flag, llc, txn and line[30:0]
   assign head_record = {head_opcode[0], head_data[52:40], head_line[30:0]};
@@ -65,9 +78,13 @@ module vf_issue #(
   logic [INFLIGHT_DEPTH-1:0] busy;
   logic [INFLIGHT_DEPTH-1:0] entry_update;
   logic [44:0]               records [INFLIGHT_DEPTH];
+  logic [39:31]              line_high [INFLIGHT_DEPTH];
   logic [INFLIGHT_DEPTH-1:0] allocate;
   logic [INFLIGHT_DEPTH-1:0] set_match;
   logic [INFLIGHT_DEPTH-1:0] released;
+  logic [INFLIGHT_DEPTH-1:0] update_end;
+  logic [INFLIGHT_DEPTH-1:0] pending;
+  logic [INFLIGHT_DEPTH-1:0] pending_clear;
   logic [EntryBits-1:0]      allocate_entry;
   logic                      table_full;
   logic                      set_hazard;
@@ -100,10 +117,14 @@ module vf_issue #(
 
   assign set_hazard = |set_match;
 
+  // An update leaves its entry at the end of WR, or later once its pending
+  // bit is cleared, whether or not it wrote
   always_comb begin
     for (int e = 0; e < INFLIGHT_DEPTH; e++) begin
-      released[e] = (release_decision & (release_decision_entry == EntryBits'(e)))
-                  | (release_update & (release_update_entry == EntryBits'(e)));
+      update_end[e] = release_update & (release_update_entry == EntryBits'(e));
+      released[e]   = (release_decision & (release_decision_entry == EntryBits'(e)))
+                    | (update_end[e] & (~pending[e] | pending_clear[e]))
+                    | (~entry_update[e] & pending[e] & pending_clear[e]);
     end
   end
 
@@ -118,6 +139,7 @@ module vf_issue #(
   assign issue         = head_ready & ~head_reserved & ~set_hazard & ~table_full & ~port_busy;
   assign head_taken    = head_ready & (head_reserved | issue);
   assign reserved_seen = head_ready & head_reserved;
+  assign dirty_seen    = head_ready & head_dirty;
 
   // The read starts before the set match is known, to keep the match off the
   // macro inputs. An operation held by a set hazard reads again.
@@ -139,14 +161,77 @@ module vf_issue #(
   always_ff @(posedge clk) begin
     for (int e = 0; e < INFLIGHT_DEPTH; e++) begin
       if (allocate[e] & head_valid) begin
-        entry_update[e] <= head_update;
-        records[e]      <= head_record;
+        records[e]   <= head_record;
+        line_high[e] <= head_line[39:31];
+      end
+    end
+  end
+
+  // The update flag is also written at the end of WR, where the entry is
+  // busy and so takes 0. A kept entry then no longer stalls its set. The
+  // flag keeps its enable form, and so its register type, for the ECO.
+  always_ff @(posedge clk) begin
+    for (int e = 0; e < INFLIGHT_DEPTH; e++) begin
+      if ((allocate[e] & head_valid) | update_end[e]) begin
+        entry_update[e] <= allocate[e] & head_update;
       end
     end
   end
 
   assign record = records[record_entry];
 
+  // --------------------------------------------------------------------------
+  // Pending releases
+  // --------------------------------------------------------------------------
+
+  // Six entries stay free of pending releases for the issue rate
+  localparam int PendingCap = INFLIGHT_DEPTH - 6;
+  localparam int CapBits    = $clog2(PendingCap + 1);
+
+  logic [CapBits-1:0]        pending_count;
+  logic                      below_cap;
+  logic                      keep;
+  logic [INFLIGHT_DEPTH-1:0] pending_match;
+  logic [INFLIGHT_DEPTH-1:0] clear_match;
+  logic [INFLIGHT_DEPTH-1:0] pending_set;
+
+  assign below_cap = pending_count < CapBits'(PendingCap);
+  assign keep      = issue & head_dirty & below_cap;
+
+  assign pending_match = dc_line_match & pending;
+  assign pending_hit   = |pending_match;
+
+  // Opcode 7 clears the lowest-numbered matching entry
+  always_comb begin
+    logic lower_match;
+    lower_match = 1'b0;
+    for (int e = 0; e < INFLIGHT_DEPTH; e++) begin
+      clear_match[e] = pending_match[e] & ~lower_match;
+      lower_match    = lower_match | pending_match[e];
+    end
+  end
+
+  always_comb begin
+    for (int e = 0; e < INFLIGHT_DEPTH; e++) begin
+      pending_set[e]   = dc_kept & (dc_entry == EntryBits'(e));
+      pending_clear[e] = hold_release | (dc_reserved & clear_match[e]);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      pending       <= '0;
+      pending_count <= '0;
+    end else begin
+      pending <= (pending | pending_set) & ~pending_clear;
+      if (hold_release) begin
+        pending_count <= '0;
+      end else begin
+        pending_count <= pending_count + CapBits'(keep) - CapBits'(dc_reserved & pending_hit);
+      end
+    end
+  end
+
   // --------------------------------------------------------------------------
   // RD stage register
   // --------------------------------------------------------------------------
@@ -159,6 +244,17 @@ module vf_issue #(
     end
   end
 
+  // Opcode 7 passes RD and DC without an entry
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      rd_reserved <= 1'b0;
+      rd_kept     <= 1'b0;
+    end else begin
+      rd_reserved <= reserved_seen;
+      rd_kept     <= keep;
+    end
+  end
+
   always_ff @(posedge clk) begin
     rd_opcode      <= head_opcode;
     rd_tag         <= head_line[39:14];
@@ -168,4 +264,18 @@ module vf_issue #(
     rd_plru        <= plru_state;
   end
 
+  // --------------------------------------------------------------------------
+  // Line compare in RD
+  // --------------------------------------------------------------------------
+
+  // Bits [5:4] select the slice and are the same in every request to it
+  always_comb begin
+    for (int e = 0; e < INFLIGHT_DEPTH; e++) begin
+      rd_line_match[e] = (line_high[e] == rd_tag[25:17])
+                       & (records[e][30:14] == rd_tag[16:0])
+                       & (records[e][13:6] == rd_set)
+                       & (records[e][3:0] == rd_sector_line);
+    end
+  end
+
 endmodule
diff --git a/rtl/vf_lookup.sv b/rtl/vf_lookup.sv
index 13d4897..b60bae0 100644
--- a/rtl/vf_lookup.sv
+++ b/rtl/vf_lookup.sv
@@ -16,6 +16,9 @@ module vf_lookup #(
   input  logic [$clog2(INFLIGHT_DEPTH)-1:0] rd_entry,
   input  logic [2:0]                        rd_plru,
   input  logic [3:0][63:0]                  way_data,
+  input  logic                              rd_reserved,
+  input  logic                              rd_kept,
+  input  logic [INFLIGHT_DEPTH-1:0]         rd_line_match,
 
   output logic                              dc_valid,
   output logic [2:0]                        dc_opcode,
@@ -28,7 +31,10 @@ module vf_lookup #(
   output logic [3:0]                        dc_victim,
   output logic                              dc_parity,
   output logic [3:0][15:0]                  dc_present,
-  output logic [3:0][15:0]                  dc_copy
+  output logic [3:0][15:0]                  dc_copy,
+  output logic                              dc_reserved,
+  output logic                              dc_kept,
+  output logic [INFLIGHT_DEPTH-1:0]         dc_line_match
 );
 
   // --------------------------------------------------------------------------
@@ -100,4 +106,19 @@ module vf_lookup #(
     dc_parity      <= |way_failed;
   end
 
+  // Pending state is set, cleared and tested in DC
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      dc_reserved <= 1'b0;
+      dc_kept     <= 1'b0;
+    end else begin
+      dc_reserved <= rd_reserved;
+      dc_kept     <= rd_kept;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    dc_line_match <= rd_line_match;
+  end
+
 endmodule
diff --git a/rtl/vf_slice.sv b/rtl/vf_slice.sv
index de84265..e487f5a 100644
--- a/rtl/vf_slice.sv
+++ b/rtl/vf_slice.sv
@@ -100,6 +100,7 @@ module vf_slice #(
   // --------------------------------------------------------------------------
 
   logic                 reserved_seen;
+  logic                 dirty_seen;
   logic                 read_launch;
   logic [7:0]           read_set;
   logic [2:0]           plru_state;
@@ -120,6 +121,18 @@ module vf_slice #(
   logic [63:0]          wr_word;
   logic [EntryBits-1:0] wr_entry;
 
+  logic [EntryBits-1:0]      dc_entry;
+  logic                      rd_reserved;
+  logic                      rd_kept;
+  logic [INFLIGHT_DEPTH-1:0] rd_line_match;
+  logic                      dc_reserved;
+  logic                      dc_kept;
+  logic [INFLIGHT_DEPTH-1:0] dc_line_match;
+  logic                      pending_hit;
+  logic                      hold_release;
+  logic                      hold;
+  logic                      overflow_seen;
+
   vf_issue #(
     .INFLIGHT_DEPTH (INFLIGHT_DEPTH)
   ) u_issue (
@@ -130,6 +143,7 @@ module vf_slice #(
     .head_data              (head_data),
     .head_taken             (head_taken),
     .reserved_seen          (reserved_seen),
+    .dirty_seen             (dirty_seen),
     .port_busy              (wr_write),
     .read_launch            (read_launch),
     .read_set               (read_set),
@@ -141,6 +155,15 @@ module vf_slice #(
     .rd_sector_line         (rd_sector_line),
     .rd_entry               (rd_entry),
     .rd_plru                (rd_plru),
+    .rd_reserved            (rd_reserved),
+    .rd_kept                (rd_kept),
+    .rd_line_match          (rd_line_match),
+    .dc_reserved            (dc_reserved),
+    .dc_kept                (dc_kept),
+    .dc_entry               (dc_entry),
+    .dc_line_match          (dc_line_match),
+    .hold_release           (hold_release),
+    .pending_hit            (pending_hit),
     .release_decision       (release_decision),
     .release_decision_entry (record_entry),
     .release_update         (wr_valid),
@@ -208,7 +231,6 @@ module vf_slice #(
   logic [25:0]          dc_tag;
   logic [7:0]           dc_set;
   logic [3:0]           dc_sector_line;
-  logic [EntryBits-1:0] dc_entry;
   logic [2:1]           dc_plru;
   logic [3:0]           dc_hit;
   logic [3:0]           dc_victim;
@@ -229,6 +251,9 @@ module vf_slice #(
     .rd_entry       (rd_entry),
     .rd_plru        (rd_plru),
     .way_data       (way_data),
+    .rd_reserved    (rd_reserved),
+    .rd_kept        (rd_kept),
+    .rd_line_match  (rd_line_match),
     .dc_valid       (dc_valid),
     .dc_opcode      (dc_opcode),
     .dc_tag         (dc_tag),
@@ -240,7 +265,10 @@ module vf_slice #(
     .dc_victim      (dc_victim),
     .dc_parity      (dc_parity),
     .dc_present     (dc_present),
-    .dc_copy        (dc_copy)
+    .dc_copy        (dc_copy),
+    .dc_reserved    (dc_reserved),
+    .dc_kept        (dc_kept),
+    .dc_line_match  (dc_line_match)
   );
 
   // --------------------------------------------------------------------------
@@ -276,6 +304,10 @@ module vf_slice #(
     .dc_parity      (dc_parity),
     .dc_present     (dc_present),
     .dc_copy        (dc_copy),
+    .dc_reserved    (dc_reserved),
+    .dc_kept        (dc_kept),
+    .pending_hit    (pending_hit),
+    .hold_release   (hold_release),
     .lookup_valid   (lookup_valid),
     .lookup_entry   (lookup_entry),
     .lookup_result  (lookup_result),
@@ -291,7 +323,9 @@ module vf_slice #(
     .lookup_done    (lookup_done),
     .update_done    (update_done),
     .parity_seen    (parity_seen),
-    .inject_used    (inject_used)
+    .inject_used    (inject_used),
+    .hold           (hold),
+    .overflow_seen  (overflow_seen)
   );
 
   vf_decision_port #(
@@ -330,8 +364,12 @@ module vf_slice #(
     .parity_seen    (parity_seen),
     .reserved_seen  (reserved_seen),
     .inject_used    (inject_used),
+    .dirty_seen     (dirty_seen),
+    .hold           (hold),
+    .overflow_seen  (overflow_seen),
     .enable         (enable),
-    .inject_armed   (inject_armed)
+    .inject_armed   (inject_armed),
+    .hold_release   (hold_release)
   );
 
 endmodule
diff --git a/rtl/vf_slice_regs.sv b/rtl/vf_slice_regs.sv
index 2db4f4d..5a28812 100644
--- a/rtl/vf_slice_regs.sv
+++ b/rtl/vf_slice_regs.sv
@@ -18,8 +18,12 @@ module vf_slice_regs (
   input  logic       parity_seen,
   input  logic       reserved_seen,
   input  logic       inject_used,
+  input  logic       dirty_seen,
+  input  logic       hold,
+  input  logic       overflow_seen,
   output logic       enable,
-  output logic       inject_armed
+  output logic       inject_armed,
+  output logic       hold_release
 );
 
   localparam logic [7:0] ID_ADDRESS      = 8'h00;
@@ -40,6 +44,8 @@ module vf_slice_regs (
   logic       init_done_ring;
   logic       clk_command;
   logic       clk_ring_reset;
+  logic       hold_ring;
+  logic       overflow_ring;
 
   // ==========================================================================
   // Ring node
@@ -91,6 +97,9 @@ module vf_slice_regs (
     .ring_clk       (ring_clk),
     .ring_rst_n     (ring_rst_n),
     .ring_event     (command),
+    // verilator lint_off PINCONNECTEMPTY
+    .ring_taken     (),
+    // verilator lint_on PINCONNECTEMPTY
     .clk            (clk),
     .clk_event      (clk_command),
     .clk_ring_reset (clk_ring_reset)
@@ -107,6 +116,85 @@ module vf_slice_regs (
     end
   end
 
+  // ==========================================================================
+  // Release arm and release
+  // ==========================================================================
+
+  // One crossing carries both commands, each with its own pending flag, so
+  // that a write of both bits is seen in one clk cycle and the release is
+  // decided on the earlier arm. The flags of a crossing are held until the
+  // next one starts, which is after clk has taken them.
+
+  logic arm_written;
+  logic release_written;
+  logic arm_pending;
+  logic release_pending;
+  logic arm_held;
+  logic release_held;
+  logic release_taken;
+  logic clk_release_command;
+  logic clk_release_ring_reset;
+  logic arm_command;
+  logic release_command;
+  logic release_armed;
+
+  assign arm_written     = write && address == COMMAND_ADDRESS && ring_in_data[1];
+  assign release_written = write && address == COMMAND_ADDRESS && ring_in_data[2];
+
+  always_ff @(posedge ring_clk) begin
+    if (!ring_rst_n) begin
+      arm_pending     <= 1'b0;
+      release_pending <= 1'b0;
+    end else begin
+      arm_pending     <= arm_written || (arm_pending && !release_taken);
+      release_pending <= release_written || (release_pending && !release_taken);
+    end
+  end
+
+  // No reset on the held flags, so that a ring reset never changes them
+  // while clk may be taking them
+  always_ff @(posedge ring_clk) begin
+    if (release_taken) begin
+      arm_held     <= arm_pending;
+      release_held <= release_pending;
+    end
+  end
+
+  vf_event_xfer u_release_xfer (
+    .ring_clk       (ring_clk),
+    .ring_rst_n     (ring_rst_n),
+    .ring_event     (arm_written || release_written),
+    .ring_taken     (release_taken),
+    .clk            (clk),
+    .clk_event      (clk_release_command),
+    .clk_ring_reset (clk_release_ring_reset)
+  );
+
+  // The held flags are registered once in clk, to keep the ring_clk flops
+  // off the wide fan-out of the release
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      arm_command     <= 1'b0;
+      release_command <= 1'b0;
+    end else begin
+      arm_command     <= clk_release_command && arm_held;
+      release_command <= clk_release_command && release_held;
+    end
+  end
+
+  // Any RELEASE_DIRTY in IS disarms, also in the cycle of an arm
+  always_ff @(posedge clk) begin
+    if (!rst_n || clk_release_ring_reset) begin
+      release_armed <= 1'b0;
+    end else if (arm_command) begin
+      release_armed <= !dirty_seen;
+    end else if (release_command || dirty_seen) begin
+      release_armed <= 1'b0;
+    end
+  end
+
+  assign hold_release = release_command && release_armed && !dirty_seen;
+
   // ==========================================================================
   // STATUS and counters
   // ==========================================================================
@@ -118,6 +206,20 @@ module vf_slice_regs (
     .data_out (init_done_ring)
   );
 
+  vf_sync u_hold_sync (
+    .clk      (ring_clk),
+    .rst_n    (ring_rst_n),
+    .data_in  (hold),
+    .data_out (hold_ring)
+  );
+
+  vf_sync u_overflow_sync (
+    .clk      (ring_clk),
+    .rst_n    (ring_rst_n),
+    .data_in  (overflow_seen),
+    .data_out (overflow_ring)
+  );
+
   vf_counter_bank u_counters (
     .clk        (clk),
     .rst_n      (rst_n),
@@ -137,7 +239,7 @@ module vf_slice_regs (
     case (address)
       ID_ADDRESS:      register_data = {5'd0, node_id};
       CONTROL_ADDRESS: register_data = {7'd0, ring_enable};
-      STATUS_ADDRESS:  register_data = {7'd0, init_done_ring};
+      STATUS_ADDRESS:  register_data = {5'd0, overflow_ring, hold_ring, init_done_ring};
       default:         register_data = 8'd0;
     endcase
   end
diff --git a/rtl/vf_update.sv b/rtl/vf_update.sv
index 503d6e5..f171b37 100644
--- a/rtl/vf_update.sv
+++ b/rtl/vf_update.sv
@@ -22,6 +22,10 @@ module vf_update #(
   input  logic                              dc_parity,
   input  logic [3:0][15:0]                  dc_present,
   input  logic [3:0][15:0]                  dc_copy,
+  input  logic                              dc_reserved,
+  input  logic                              dc_kept,
+  input  logic                              pending_hit,
+  input  logic                              hold_release,
 
   output logic                              lookup_valid,
   output logic [$clog2(INFLIGHT_DEPTH)-1:0] lookup_entry,
@@ -41,7 +45,9 @@ module vf_update #(
   output logic                              lookup_done,
   output logic                              update_done,
   output logic                              parity_seen,
-  output logic                              inject_used
+  output logic                              inject_used,
+  output logic                              hold,
+  output logic                              overflow_seen
 );
 
   // --------------------------------------------------------------------------
@@ -92,9 +98,15 @@ module vf_update #(
 
   assign line_bit = dc_opcode[0] ? line_copy : line_present;
 
+  // A victim lookup is forced to DROP after the enable gate, and only its
+  // action changes
+  logic drop_force;
+
+  assign drop_force = dc_opcode[0] & (pending_hit | overflow_seen | hold);
+
   assign lookup_valid  = dc_valid & ~is_update;
   assign lookup_entry  = dc_entry;
-  assign lookup_result = {enable & tracked & line_bit, enable & tracked, enable & dc_parity};
+  assign lookup_result = {(enable & tracked & line_bit) | drop_force, enable & tracked, enable & dc_parity};
 
   // --------------------------------------------------------------------------
   // New word
@@ -167,6 +179,46 @@ module vf_update #(
     wr_entry <= dc_entry;
   end
 
+  // --------------------------------------------------------------------------
+  // Overflow count and hold
+  // --------------------------------------------------------------------------
+
+  // The count stops at 255 and opcode 7 then leaves it there, since later
+  // overflow releases are no longer counted
+
+  logic [7:0] overflow_count;
+  logic [7:0] overflow_next;
+  logic       overflow_release;
+  logic       overflow_return;
+
+  assign overflow_release = dc_valid & (dc_opcode == 3'd6) & ~dc_kept;
+  assign overflow_return  = dc_reserved & ~pending_hit;
+
+  always_comb begin
+    overflow_next = overflow_count;
+    if (hold_release) begin
+      overflow_next = 8'd0;
+    end else if (overflow_release && overflow_count != 8'd255) begin
+      overflow_next = overflow_count + 8'd1;
+    end else if (overflow_return && overflow_count != 8'd0 && overflow_count != 8'd255) begin
+      overflow_next = overflow_count - 8'd1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      overflow_count <= 8'd0;
+      overflow_seen  <= 1'b0;
+      hold           <= 1'b1;
+    end else begin
+      overflow_count <= overflow_next;
+      overflow_seen  <= overflow_next != 8'd0;
+      if (hold_release) begin
+        hold <= 1'b0;
+      end
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Event pulses
   // --------------------------------------------------------------------------
