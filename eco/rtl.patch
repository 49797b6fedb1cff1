diff -ruN a/rtl/belluno_cfr.sv b/rtl/belluno_cfr.sv
--- a/rtl/belluno_cfr.sv
+++ b/rtl/belluno_cfr.sv
@@ -97,6 +97,8 @@
     logic        last_strobe;
     logic        last_valid;
     logic [31:0] last_data;
+    logic        clip1;
+    logic        clip2;
 
     cfr_iteration #(
         .TAPS (TAPS)
@@ -113,6 +115,7 @@
         .out_strobe (mid_strobe),
         .out_valid  (mid_valid),
         .out_data   (mid_data),
+        .clip       (clip1),
         .hclk       (hclk),
         .ram_wen    (ram_wen[1:0]),
         .ram_waddr  (ram_waddr),
@@ -135,6 +138,7 @@
         .out_strobe (last_strobe),
         .out_valid  (last_valid),
         .out_data   (last_data),
+        .clip       (clip2),
         .hclk       (hclk),
         .ram_wen    (ram_wen[3:2]),
         .ram_waddr  (ram_waddr),
@@ -170,6 +174,9 @@
     logic [7:0]  active_profile;
     logic        ready_sync;
     logic        grid_error_sync;
+    logic        count_swap;
+    logic        count_capture;
+    logic [31:0] clip_count;
 
     cfr_ahb_regs #(
         .TAPS (TAPS)
@@ -198,6 +205,7 @@
         .active_thresh1     (active_thresh1),
         .active_thresh2     (active_thresh2),
         .active_profile     (active_profile),
+        .clip_count         (clip_count),
         .ram_wen            (ram_wen),
         .ram_waddr          (ram_waddr),
         .ram_wdata          (ram_wdata),
@@ -216,6 +224,7 @@
         .active_thresh1     (active_thresh1),
         .active_thresh2     (active_thresh2),
         .active_profile     (active_profile),
+        .count_capture      (count_capture),
         .clk                (clk),
         .rst                (rst),
         .scan_en            (scan_en),
@@ -224,7 +233,21 @@
         .profile0           (profile0),
         .profile1           (profile1),
         .ready              (ready),
-        .clear_error        (clear_error)
+        .clear_error        (clear_error),
+        .count_swap         (count_swap)
+    );
+
+    // Clip counters
+    cfr_clip_count u_clip_count (
+        .clk        (clk),
+        .rst        (rst),
+        .clip1      (clip1),
+        .clip2      (clip2),
+        .swap       (count_swap),
+        .hclk       (hclk),
+        .hresetn    (hresetn),
+        .capture    (count_capture),
+        .clip_count (clip_count)
     );
 
     // Status into hclk
diff -ruN a/rtl/cfr_ahb_regs.sv b/rtl/cfr_ahb_regs.sv
--- a/rtl/cfr_ahb_regs.sv
+++ b/rtl/cfr_ahb_regs.sv
@@ -31,6 +31,7 @@
     input  logic [15:0] active_thresh1,
     input  logic [15:0] active_thresh2,
     input  logic [7:0]  active_profile,
+    input  logic [31:0] clip_count,
 
     output logic [3:0]  ram_wen,
     output logic [6:0]  ram_waddr,
@@ -51,6 +52,7 @@
     localparam logic [3:0] REG_ACTIVE_THRESH2 = 4'd7;
     localparam logic [3:0] REG_ACTIVE_PROFILE = 4'd8;
     localparam logic [3:0] REG_CONFIG         = 4'd9;
+    localparam logic [3:0] REG_CLIP_COUNT     = 4'd10;
 
     // Address phase decode
     logic       take;
@@ -63,7 +65,7 @@
     assign take        = hsel & hready & htrans[1];
     assign coefficient = haddr[12];
     assign index       = haddr[5:2];
-    assign in_map      = (haddr[11:6] == 6'd0) & (index <= REG_CONFIG);
+    assign in_map      = (haddr[11:6] == 6'd0) & (index <= REG_CLIP_COUNT);
     assign writable    = (index == REG_THRESH1) | (index == REG_THRESH2) |
                          (index == REG_PROFILE) | (index == REG_COMMIT);
 
@@ -155,6 +157,7 @@
             REG_ACTIVE_THRESH2: read_value = {16'd0, active_thresh2};
             REG_ACTIVE_PROFILE: read_value = {24'd0, active_profile};
             REG_CONFIG:         read_value = {26'd0, 6'(TAPS)};
+            REG_CLIP_COUNT:     read_value = clip_count;
             default:            read_value = 32'd0;
         endcase
     end
diff -ruN a/rtl/cfr_clip_count.sv b/rtl/cfr_clip_count.sv
--- a/rtl/cfr_clip_count.sv
+++ b/rtl/cfr_clip_count.sv
@@ -0,0 +1,65 @@
+// Clip counters of both iterations. Each iteration keeps a running count of
+// clipped samples, which moves into a held count in the cycle after a take of
+// the settings and restarts from zero. The fabric side copies the held counts
+// into the readable register when it sees the transfer's acknowledge, by which
+// time they have been still for 15 clk cycles.
+module cfr_clip_count (
+    // compute side
+    input  logic        clk,
+    input  logic        rst,
+    input  logic        clip1,
+    input  logic        clip2,
+    input  logic        swap,
+
+    // fabric side
+    input  logic        hclk,
+    input  logic        hresetn,
+    input  logic        capture,
+    output logic [31:0] clip_count
+);
+
+    localparam logic [15:0] COUNT_MAX = 16'hFFFF;
+
+    logic [15:0] running1_q;
+    logic [15:0] running2_q;
+    logic [15:0] held1_q;
+    logic [15:0] held2_q;
+    logic [31:0] clip_count_q;
+
+    // Saturating increments
+    logic [15:0] next1;
+    logic [15:0] next2;
+
+    assign next1 = (clip1 && running1_q != COUNT_MAX) ? running1_q + 16'd1 : running1_q;
+    assign next2 = (clip2 && running2_q != COUNT_MAX) ? running2_q + 16'd1 : running2_q;
+
+    // Running and held counts
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            running1_q <= '0;
+            running2_q <= '0;
+            held1_q    <= '0;
+            held2_q    <= '0;
+        end else if (swap) begin
+            running1_q <= '0;
+            running2_q <= '0;
+            held1_q    <= next1;
+            held2_q    <= next2;
+        end else begin
+            running1_q <= next1;
+            running2_q <= next2;
+        end
+    end
+
+    // Readable copy
+    always_ff @(posedge hclk) begin
+        if (!hresetn) begin
+            clip_count_q <= '0;
+        end else if (capture) begin
+            clip_count_q <= {held2_q, held1_q};
+        end
+    end
+
+    assign clip_count = clip_count_q;
+
+endmodule
diff -ruN a/rtl/cfr_clipper.sv b/rtl/cfr_clipper.sv
--- a/rtl/cfr_clipper.sv
+++ b/rtl/cfr_clipper.sv
@@ -16,6 +16,7 @@
 
     output logic        pre_strobe,
     output logic        out_strobe,
+    output logic        clip,
     output logic [11:0] noise_i,
     output logic [11:0] noise_q
 );
@@ -730,6 +731,9 @@
         end
     end
 
+    // A clip is counted once, in the cycle after the compare
+    assign clip = s10_strobe_q & s10_valid_q & (s10_excess_q != '0);
+
     assign pre_strobe = s19_strobe_q;
     assign out_strobe = s20_strobe_q;
     assign noise_i = s20_noise_i_q;
diff -ruN a/rtl/cfr_iteration.sv b/rtl/cfr_iteration.sv
--- a/rtl/cfr_iteration.sv
+++ b/rtl/cfr_iteration.sv
@@ -16,6 +16,7 @@
     output logic        out_strobe,
     output logic        out_valid,
     output logic [31:0] out_data,
+    output logic        clip,
 
     input  logic        hclk,
     input  logic [1:0]  ram_wen,
@@ -45,6 +46,7 @@
         .kt         (kt),
         .pre_strobe (pre_strobe),
         .out_strobe (noise_strobe),
+        .clip       (clip),
         .noise_i    (noise_i),
         .noise_q    (noise_q)
     );
diff -ruN a/rtl/cfr_settings_cdc.sv b/rtl/cfr_settings_cdc.sv
--- a/rtl/cfr_settings_cdc.sv
+++ b/rtl/cfr_settings_cdc.sv
@@ -17,6 +17,7 @@
     output logic [15:0] active_thresh1,
     output logic [15:0] active_thresh2,
     output logic [7:0]  active_profile,
+    output logic        count_capture,
 
     // compute side
     input  logic        clk,
@@ -27,7 +28,8 @@
     output logic [3:0]  profile0,
     output logic [3:0]  profile1,
     output logic        ready,
-    output logic        clear_error
+    output logic        clear_error,
+    output logic        count_swap
 );
 
     localparam logic [17:0] K_Q17      = 18'd215844;
@@ -182,6 +184,9 @@
 
     assign busy = (fabric_state_q != FABRIC_IDLE) | pending_q | (settle_count_q != 3'd4);
 
+    // The clip counts are copied in the one cycle in which ack is first seen
+    assign count_capture = (fabric_state_q == FABRIC_REQUEST) & ack_seen;
+
     assign active_thresh1 = active_thresh1_q;
     assign active_thresh2 = active_thresh2_q;
     assign active_profile = active_profile_q;
@@ -240,6 +245,9 @@
 
     assign take = (compute_state_q == COMPUTE_TAKE);
 
+    // The cycle after a take, when the take cycle's compare is registered
+    assign count_swap = (compute_state_q == COMPUTE_COUNT) & (hold_count_q == 4'd1);
+
     // Request for the committed set after reset
     always_ff @(posedge clk) begin
         if (rst) begin
