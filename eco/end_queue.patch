diff --git a/rtl/csc_control.sv b/rtl/csc_control.sv
index 6456211..8202ace 100644
--- a/rtl/csc_control.sv
+++ b/rtl/csc_control.sv
@@ -2,7 +2,8 @@
 module csc_control #(
     parameter int CHANNELS = 3,
     localparam int TAPS = 2 * CHANNELS,
-    localparam int RECORDS = 2 * CHANNELS
+    localparam int RECORDS = 2 * CHANNELS,
+    localparam int PAIRS = 4 * CHANNELS
 ) (
     input  logic                    clk,
     input  logic                    rst_n,
@@ -46,10 +47,10 @@ module csc_control #(
     output logic [RECORDS*10-1:0]   block_threshold,    // record 2c + frame parity
     output logic [RECORDS*255-1:0]  mask,
 
-    output logic [RECORDS-1:0]      pair_valid,
-    output logic [RECORDS*10-1:0]   pair_number,
-    output logic [RECORDS*3-1:0]    pair_slot,
-    output logic [RECORDS*5-1:0]    candidate_valid,    // delay d in bit d-1
+    output logic [PAIRS-1:0]        pair_valid,         // pairing 4c + frame number[1:0]
+    output logic [PAIRS*10-1:0]     pair_number,
+    output logic [PAIRS*3-1:0]      pair_slot,
+    output logic [PAIRS*5-1:0]      candidate_valid,    // delay d in bit d-1
     output logic [CHANNELS-1:0]     camera_stalled,
     output logic [CHANNELS-1:0]     camera_geometry_known,
     output logic [CHANNELS*4-1:0]   camera_columns,     // last valid camera frame
@@ -60,6 +61,20 @@ module csc_control #(
 
     localparam logic [31:0] BLOCK_ID = 32'h4353_4310 + CHANNELS;
 
+    // delay d is valid when the slot d frames before the paired one is
+    function automatic logic [4:0] candidates_of(input logic valid, input logic [2:0] paired_slot, input logic [5:0] slot_ok);
+        logic [4:0] result;
+        for (int d = 1; d <= 5; d++) begin
+            logic [3:0] slot;
+            slot = {1'b0, paired_slot} + 4'd6 - 4'(d);
+            if (slot >= 4'd6) begin
+                slot = slot - 4'd6;
+            end
+            result[d-1] = valid && slot_ok[slot[2:0]];
+        end
+        return result;
+    endfunction
+
     // REGISTERS
     logic [9:0]  block_threshold_setting;
     logic [3:0]  guard_lines;
@@ -247,9 +262,16 @@ module csc_control #(
         logic       geometry_changed;
         logic       end_is_armed;
         logic       end_is_stale;
+        logic [9:0] end_gap;
+        logic       end_lost;
+        logic [9:0] armed_gap;
+        logic       armed_lost;
+        logic       armed_live;
         logic [5:0] slot_ok;
         logic       armed;
         logic [9:0] armed_number;
+        logic       last_end_known;
+        logic [9:0] last_end_number;
         logic       previous_known;
         logic [3:0] previous_columns;
         logic [4:0] previous_rows;
@@ -259,6 +281,7 @@ module csc_control #(
         logic       clk_armed;
         logic       clk_previous;
         logic       clk_geometry;
+        logic       clk_last_end;
 
         assign camera_number = camera_frame_number[c*10 +: 10];
         assign camera_slot = camera_frame_slot[c*3 +: 3];
@@ -268,8 +291,17 @@ module csc_control #(
         assign camera_take = camera_end && !restart;
         assign geometry_changed = previous_known
                                   && (fin_end_columns != previous_columns || fin_end_rows != previous_rows);
-        assign end_is_armed = armed && fin_end_frame_number == armed_number;
-        assign end_is_stale = armed && fin_end_frame_number != armed_number;
+        assign end_is_armed = armed_live && fin_end_frame_number == armed_number;
+        assign end_is_stale = armed_live && fin_end_frame_number != armed_number;
+
+        // ends lost ahead of this one
+        // Ends that a full queue lost show as a gap in the frame numbers. They count as one error end
+        // just before the arriving one, which may clear the armed frame if that frame was among them.
+        assign end_gap = fin_end_frame_number - last_end_number - 10'd1;
+        assign end_lost = last_end_known && end_gap != 10'd0;
+        assign armed_gap = armed_number - last_end_number - 10'd1;
+        assign armed_lost = armed && last_end_known && armed_gap < end_gap;
+        assign armed_live = armed && !armed_lost;
 
         // history restart bookkeeping
         // After a threshold change, ends of older frames can still arrive, so they are ignored until the armed frame ends.
@@ -288,19 +320,21 @@ module csc_control #(
                     slot_ok <= '0;
                     armed <= 1'b1;
                 end else if (camera_end) begin
-                    if (end_is_armed) begin
+                    if (end_is_armed || armed_lost) begin
                         armed <= 1'b0;
                     end
                     if (!camera_clean) begin
                         slot_ok <= '0;
-                    end else if (!end_is_stale && geometry_changed) begin
+                    end else if (!end_is_stale && (geometry_changed || end_lost)) begin
                         slot_ok <= 6'(1) << fin_end_frame_slot;
+                    end else if (end_lost) begin
+                        slot_ok <= '0;
                     end else if (!end_is_stale) begin
                         slot_ok[fin_end_frame_slot] <= 1'b1;
                     end
                 end
 
-                if (camera_end && fin_end_error) begin
+                if (camera_end && (fin_end_error || end_lost)) begin
                     camera_error_seen[c] <= 1'b1;
                 end else if (verdict_judged[c]) begin
                     camera_error_seen[c] <= 1'b0;
@@ -329,6 +363,13 @@ module csc_control #(
             .gated_clk   (clk_geometry)
         );
 
+        csc_clock_gate u_gate_last_end (
+            .clk         (clk),
+            .enable      (camera_end || !rst_n),
+            .test_enable (scan_en),
+            .gated_clk   (clk_last_end)
+        );
+
         always_ff @(posedge clk_armed or negedge rst_n) begin
             if (!rst_n) begin
                 armed_number <= '0;
@@ -361,6 +402,16 @@ module csc_control #(
             end
         end
 
+        always_ff @(posedge clk_last_end or negedge rst_n) begin
+            if (!rst_n) begin
+                last_end_known <= 1'b0;
+                last_end_number <= '0;
+            end else begin
+                last_end_known <= 1'b1;
+                last_end_number <= fin_end_frame_number;
+            end
+        end
+
         assign camera_geometry_known[c] = geometry_known;
         assign camera_columns[c*4 +: 4] = geometry_columns;
         assign camera_rows[c*5 +: 5] = geometry_rows;
@@ -386,7 +437,8 @@ module csc_control #(
         logic       guard_reached;
         logic       decide;
         logic       display_parity;
-        logic       decide_parity;
+        logic [1:0] display_index;
+        logic [1:0] decide_index;
 
         assign guard_reached = line_end[DISPLAY] && guard_due;
         // A sof that cuts an undecided frame decides it before the new frame starts.
@@ -395,8 +447,9 @@ module csc_control #(
                             || guard_reached
                             || (event_valid[DISPLAY] && !event_truncated[DISPLAY]));
         assign display_parity = display_frame_number[c*10];
-        // The lane shows the new number with its start pulse, so a frame cut by that sof is the other record.
-        assign decide_parity = frame_start[DISPLAY] ? !display_parity : display_parity;
+        assign display_index = display_frame_number[c*10 +: 2];
+        // The lane shows the new number with its start pulse, so a frame cut by that sof is the record before.
+        assign decide_index = frame_start[DISPLAY] ? display_index - 2'd1 : display_index;
 
         // The guard compare is taken a line ahead to keep it out of the record gates' enable.
         always_ff @(posedge clk or negedge rst_n) begin
@@ -442,6 +495,7 @@ module csc_control #(
 
         for (genvar p = 0; p < 2; p++) begin : g_record
             localparam int R = 2 * c + p;
+            localparam int Q = 4 * c + p;
 
             logic         record_valid;
             logic [9:0]   record_number;
@@ -453,7 +507,7 @@ module csc_control #(
 
             csc_clock_gate u_gate_pair (
                 .clk         (clk),
-                .enable      ((decide && decide_parity == 1'(p)) || !rst_n),
+                .enable      ((decide && decide_index == 2'(p)) || !rst_n),
                 .test_enable (scan_en),
                 .gated_clk   (clk_pair)
             );
@@ -470,29 +524,16 @@ module csc_control #(
                 end
             end
 
-            assign pair_valid[R] = record_valid;
-            assign pair_number[R*10 +: 10] = record_number;
-            assign pair_slot[R*3 +: 3] = record_slot;
+            assign pair_valid[Q] = record_valid;
+            assign pair_number[Q*10 +: 10] = record_number;
+            assign pair_slot[Q*3 +: 3] = record_slot;
 
             // candidate validity
-            logic [4:0] candidate;
-
-            always_comb begin
-                for (int d = 1; d <= 5; d++) begin
-                    logic [3:0] slot;
-                    slot = {1'b0, record_slot} + 4'd6 - 4'(d);
-                    if (slot >= 4'd6) begin
-                        slot = slot - 4'd6;
-                    end
-                    candidate[d-1] = record_valid && slot_ok[slot[2:0]];
-                end
-            end
-
             always_ff @(posedge clk or negedge rst_n) begin
                 if (!rst_n) begin
-                    candidate_valid[R*5 +: 5] <= '0;
+                    candidate_valid[Q*5 +: 5] <= '0;
                 end else begin
-                    candidate_valid[R*5 +: 5] <= candidate;
+                    candidate_valid[Q*5 +: 5] <= candidates_of(record_valid, record_slot, slot_ok);
                 end
             end
 
@@ -517,6 +558,47 @@ module csc_control #(
             assign mask[R*255 +: 255] = record_mask;
             assign block_threshold[R*10 +: 10] = record_threshold;
         end
+
+        // Pairings 2 and 3 have no mask record of their own. Frames two apart share the parity's.
+        for (genvar p = 2; p < 4; p++) begin : g_pair
+            localparam int Q = 4 * c + p;
+
+            logic       record_valid;
+            logic [9:0] record_number;
+            logic [2:0] record_slot;
+            logic       clk_pair;
+
+            csc_clock_gate u_gate_pair (
+                .clk         (clk),
+                .enable      ((decide && decide_index == 2'(p)) || !rst_n),
+                .test_enable (scan_en),
+                .gated_clk   (clk_pair)
+            );
+
+            always_ff @(posedge clk_pair or negedge rst_n) begin
+                if (!rst_n) begin
+                    record_valid <= 1'b0;
+                    record_number <= '0;
+                    record_slot <= '0;
+                end else begin
+                    record_valid <= camera_started || frame_start[CAMERA];
+                    record_number <= camera_number;
+                    record_slot <= camera_slot;
+                end
+            end
+
+            assign pair_valid[Q] = record_valid;
+            assign pair_number[Q*10 +: 10] = record_number;
+            assign pair_slot[Q*3 +: 3] = record_slot;
+
+            always_ff @(posedge clk or negedge rst_n) begin
+                if (!rst_n) begin
+                    candidate_valid[Q*5 +: 5] <= '0;
+                end else begin
+                    candidate_valid[Q*5 +: 5] <= candidates_of(record_valid, record_slot, slot_ok);
+                end
+            end
+        end
     end
 
 endmodule
diff --git a/rtl/csc_matcher.sv b/rtl/csc_matcher.sv
index f537e1e..f72447a 100644
--- a/rtl/csc_matcher.sv
+++ b/rtl/csc_matcher.sv
@@ -2,6 +2,7 @@
 module csc_matcher #(
     parameter int CHANNELS = 3,
     localparam int RECORDS = 2 * CHANNELS,
+    localparam int PAIRS = 4 * CHANNELS,
     localparam int TAG_WIDTH = 70
 ) (
     input  logic                    clk,
@@ -32,10 +33,10 @@ module csc_matcher #(
     input  logic [RECORDS*10-1:0]   block_threshold,    // record 2c + frame parity
     input  logic [RECORDS*255-1:0]  mask,
 
-    input  logic [RECORDS-1:0]      pair_valid,
-    input  logic [RECORDS*10-1:0]   pair_number,
-    input  logic [RECORDS*3-1:0]    pair_slot,
-    input  logic [RECORDS*5-1:0]    candidate_valid,
+    input  logic [PAIRS-1:0]        pair_valid,         // pairing 4c + frame number[1:0]
+    input  logic [PAIRS*10-1:0]     pair_number,
+    input  logic [PAIRS*3-1:0]      pair_slot,
+    input  logic [PAIRS*5-1:0]      candidate_valid,
     input  logic [CHANNELS-1:0]     camera_stalled,
     input  logic [CHANNELS-1:0]     camera_geometry_known,
     input  logic [CHANNELS*4-1:0]   camera_columns,
@@ -74,6 +75,7 @@ module csc_matcher #(
     logic [2:0]  in_tap;
     logic [7:0]  in_block;
     logic        in_parity;
+    logic        in_number_high;        // frame number bit 1
     logic [2:0]  in_slot;
     logic [63:0] in_data;
     logic        in_end_valid;
@@ -111,11 +113,13 @@ module csc_matcher #(
             in_tap <= '0;
             in_block <= '0;
             in_parity <= 1'b0;
+            in_number_high <= 1'b0;
             in_slot <= '0;
         end else begin
             in_tap <= sig_tap;
             in_block <= sig_block;
             in_parity <= sig_frame_number[0];
+            in_number_high <= sig_frame_number[1];
             in_slot <= sig_frame_slot;
         end
     end
@@ -147,6 +151,7 @@ module csc_matcher #(
 
     // DISPLAY SIGNATURES
     logic [2:0]   in_record;
+    logic [3:0]   in_pair;
     logic [254:0] in_mask;
     logic         in_masked;
     logic         push;
@@ -154,6 +159,7 @@ module csc_matcher #(
     logic [31:0]  push_fold;
 
     assign in_record = {in_channel, in_parity};
+    assign in_pair = {in_channel, in_number_high, in_parity};
 
     always_comb begin
         in_mask = '1;
@@ -161,7 +167,11 @@ module csc_matcher #(
         for (int r = 0; r < RECORDS; r++) begin
             if (in_record == 3'(r)) begin
                 in_mask = mask[r*255 +: 255];
-                push_pair_slot = pair_slot[r*3 +: 3];
+            end
+        end
+        for (int q = 0; q < PAIRS; q++) begin
+            if (in_pair == 4'(q)) begin
+                push_pair_slot = pair_slot[q*3 +: 3];
             end
         end
     end
@@ -491,6 +501,7 @@ module csc_matcher #(
     logic [CHANNELS-1:0] judge_pick;
     logic [1:0]          judge_channel;
     logic [2:0]          judge_record;
+    logic [3:0]          judge_pair;
     logic                judge_start;
 
     always_comb begin
@@ -509,6 +520,9 @@ module csc_matcher #(
         end
     end
 
+    // pairing by the end's own frame number
+    assign judge_pair = {judge_channel, end_info[judge_record][1:0]};
+
     for (genvar c = 0; c < CHANNELS; c++) begin : g_end
         logic arrival;
         logic arrival_parity;
@@ -558,8 +572,9 @@ module csc_matcher #(
                 oldest[c] <= 1'b0;
                 watchdog_pending[c] <= 1'b0;
             end else begin
-                if (arrival && !other_waits) begin
-                    oldest[c] <= arrival_parity;
+                // An end that overwrites an unjudged end of its parity leaves the other record the older.
+                if (arrival) begin
+                    oldest[c] <= other_waits ? !arrival_parity : arrival_parity;
                 end else if (judge_clear[2*c +: 2] != 2'b00) begin
                     oldest[c] <= !oldest[c];
                 end
@@ -622,7 +637,7 @@ module csc_matcher #(
         .gated_clk   (clk_judge)
     );
 
-    // judge_record and judge_channel always name an existing record and channel
+    // judge_record, judge_pair and judge_channel always name an existing record, pairing and channel
     always_ff @(posedge clk_judge) begin
         j_frame <= (judge_pick & frame_ready) != '0;
         j_channel <= judge_channel;
@@ -630,12 +645,12 @@ module csc_matcher #(
             j_score[d] <= score[judge_record][d];
             j_mismatched[d] <= mismatched[judge_record][d];
         end
-        j_valid <= candidate_valid[judge_record*5 +: 5];
+        j_valid <= candidate_valid[judge_pair*5 +: 5];
         j_checksum <= checksum[judge_record];
         j_blocks <= blocks[judge_record];
         j_end <= end_info[judge_record];
-        j_pair_valid <= pair_valid[judge_record];
-        j_pair_number <= pair_number[judge_record*10 +: 10];
+        j_pair_valid <= pair_valid[judge_pair];
+        j_pair_number <= pair_number[judge_pair*10 +: 10];
         j_camera_stalled <= camera_stalled[judge_channel];
         j_geometry_known <= camera_geometry_known[judge_channel];
         j_columns <= camera_columns[judge_channel*4 +: 4];
@@ -653,6 +668,8 @@ module csc_matcher #(
     logic [CHANNELS-1:0] frozen_state;
     logic [7:0]  incomplete_run [CHANNELS];
     logic [7:0]  dropped [CHANNELS];
+    logic [CHANNELS-1:0] end_number_known;
+    logic [9:0]  end_number [CHANNELS];
 
     // first compares and frame flags
     logic        k_winner12_valid;
@@ -667,8 +684,13 @@ module csc_matcher #(
     logic [7:0]  k_incomplete_run;
     logic        k_first12;
     logic        k_first34;
+    logic [7:0]  k_lost;
+    logic [9:0]  lost_gap;
     logic        clk_compare;
 
+    // frames of the channel between its last judged end and this one
+    assign lost_gap = j_end[9:0] - end_number[j_channel] - 10'd1;
+
     assign k_first12 = j_valid[0] && (!j_valid[1] || j_score[0] <= j_score[1]);
     assign k_first34 = j_valid[2] && (!j_valid[3] || j_score[2] <= j_score[3]);
 
@@ -695,6 +717,13 @@ module csc_matcher #(
         k_incomplete <= !(&j_valid && previous_all_valid[j_channel]);
         k_previous_frozen <= frozen_state[j_channel];
         k_incomplete_run <= incomplete_run[j_channel];
+        if (!j_frame || !end_number_known[j_channel]) begin
+            k_lost <= 8'd0;
+        end else if (lost_gap > 10'd255) begin
+            k_lost <= 8'hFF;
+        end else begin
+            k_lost <= lost_gap[7:0];
+        end
     end
 
     // second compare
@@ -757,6 +786,8 @@ module csc_matcher #(
     logic        flags_alarm;
     logic        verdict_enabled;
     logic        verdict_load;
+    logic [8:0]  dropped_sum;
+    logic [7:0]  dropped_total;
     logic        clk_verdict;
 
     always_comb begin
@@ -793,6 +824,8 @@ module csc_matcher #(
     end
 
     assign verdict_load = judge_stage[3] && verdict_enabled;
+    assign dropped_sum = {1'b0, dropped[j_channel]} + {1'b0, k_lost};
+    assign dropped_total = dropped_sum[8] ? 8'hFF : dropped_sum[7:0];
 
     csc_clock_gate u_gate_verdict (
         .clk         (clk),
@@ -822,7 +855,7 @@ module csc_matcher #(
         end else if (j_frame) begin
             verdict_words <= {j_checksum,
                               12'd0, n_score,
-                              dropped[j_channel], j_valid, n_delay, j_blocks, n_mismatched,
+                              dropped_total, j_valid, n_delay, j_blocks, n_mismatched,
                               4'h8, j_channel, j_end[9:0], flags};
         end else begin
             verdict_words <= {32'd0,
@@ -835,8 +868,10 @@ module csc_matcher #(
     for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
         logic        previous_load;
         logic        dropped_load;
+        logic        end_number_load;
         logic        clk_previous;
         logic        clk_dropped;
+        logic        clk_end_number;
         logic [31:0] channel_checksum;
         logic        channel_checksum_known;
         logic        channel_all_valid;
@@ -845,6 +880,9 @@ module csc_matcher #(
         logic        channel_frozen;
         logic [7:0]  channel_incomplete_run;
         logic [7:0]  channel_dropped;
+        logic [7:0]  dropped_field;
+        logic [9:0]  channel_end_number;
+        logic        channel_end_known;
 
         // previous frame verdict
         assign previous_load = verdict_load && j_frame && j_channel == 2'(c);
@@ -892,9 +930,37 @@ module csc_matcher #(
         assign frozen_state[c] = channel_frozen;
         assign incomplete_run[c] = channel_incomplete_run;
 
+        // last judged frame end, whether the channel is enabled or not
+        assign end_number_load = judge_stage[3] && j_frame && j_channel == 2'(c);
+
+        csc_clock_gate u_gate_end_number (
+            .clk         (clk),
+            .enable      (end_number_load | reset_held),
+            .test_enable (scan_en),
+            .gated_clk   (clk_end_number)
+        );
+
+        always_ff @(posedge clk_end_number or negedge rst_n) begin
+            if (!rst_n) begin
+                channel_end_number <= '0;
+                channel_end_known <= 1'b0;
+            end else if (end_number_load) begin
+                channel_end_number <= j_end[9:0];
+                channel_end_known <= 1'b1;
+            end else begin
+                channel_end_number <= '0;
+                channel_end_known <= 1'b0;
+            end
+        end
+
+        assign end_number[c] = channel_end_number;
+        assign end_number_known[c] = channel_end_known;
+
         // dropped verdicts, saturating
+        // A dropped verdict passes its own count on, lost ends included.
+        assign dropped_field = verdict_words[63:56];
         assign dropped_load = verdict_valid && verdict_words[27:26] == 2'(c)
-                              && (verdict_taken || (verdict_dropped && channel_dropped != 8'hFF));
+                              && (verdict_taken || (verdict_dropped && dropped_field != 8'hFF));
 
         csc_clock_gate u_gate_dropped (
             .clk         (clk),
@@ -907,7 +973,7 @@ module csc_matcher #(
             if (!rst_n) begin
                 channel_dropped <= '0;
             end else if (dropped_load && !verdict_taken) begin
-                channel_dropped <= channel_dropped + 8'd1;
+                channel_dropped <= dropped_field + 8'd1;
             end else begin
                 channel_dropped <= '0;
             end
diff --git a/rtl/csc_sum_memory.sv b/rtl/csc_sum_memory.sv
index a839425..873fb92 100644
--- a/rtl/csc_sum_memory.sv
+++ b/rtl/csc_sum_memory.sv
@@ -50,7 +50,7 @@ module csc_sum_memory #(
 
     // lane start pulses are in stage 1, events in stage 8
     localparam int START_DELAY = 7;
-    localparam int QUEUE_DEPTH = 2;
+    localparam int QUEUE_DEPTH = 3;
 
     typedef struct packed {
         logic       truncated;
@@ -169,6 +169,7 @@ module csc_sum_memory #(
         row_frame_t row_frame;
         frame_end_t queue_head;
         frame_end_t queue_tail;
+        frame_end_t queue_third;
         frame_end_t queue [QUEUE_DEPTH];
         logic [1:0] queue_count;
 
@@ -210,6 +211,7 @@ module csc_sum_memory #(
         assign last_row = {row_active, row_late, row_drained, row_frame};
         assign queue[0] = queue_head;
         assign queue[1] = queue_tail;
+        assign queue[2] = queue_third;
 
         // Ends are queued in order: the round's own, then an event's.
         frame_end_t push     [2];
@@ -279,7 +281,7 @@ module csc_sum_memory #(
             end
         end
 
-        // queue of frame ends, two deep
+        // queue of frame ends, three deep
         frame_end_t queue_next [QUEUE_DEPTH];
         logic [1:0] count_next;
 
@@ -288,11 +290,12 @@ module csc_sum_memory #(
             count_next = queue_count;
             if (my_turn & emit) begin
                 queue_next[0] = queue[1];
+                queue_next[1] = queue[2];
                 count_next = queue_count - 2'd1;
             end
             for (int k = 0; k < 2; k++) begin
                 if ((2'(k) < pushes) & (count_next < 2'(QUEUE_DEPTH))) begin
-                    queue_next[count_next[0]] = push[k];
+                    queue_next[count_next] = push[k];
                     count_next = count_next + 2'd1;
                 end
             end
@@ -311,8 +314,9 @@ module csc_sum_memory #(
         // The queue gates open in every cycle in which an entry can change, not
         // only on a push. The push is settled too deep in the decision cycle to
         // drive a gate, so D stays the next state and holds when nothing moves.
+        // Entries 1 and 2 shift on a pop, so the tail gate opens with the head gate.
         assign head_load = event_valid[t] | (my_turn & (row_active | (queue_count != 2'd0)));
-        assign tail_load = event_valid[t] | (my_turn & row_active);
+        assign tail_load = event_valid[t] | (my_turn & (row_active | (queue_count != 2'd0)));
 
         csc_clock_gate u_gate_row_frame (
             .clk         (clk),
@@ -371,8 +375,10 @@ module csc_sum_memory #(
         always_ff @(posedge clk_tail or negedge rst_n) begin
             if (!rst_n) begin
                 queue_tail <= '0;
+                queue_third <= '0;
             end else begin
                 queue_tail <= queue_next[1];
+                queue_third <= queue_next[2];
             end
         end
 
diff --git a/rtl/verdite_csc.sv b/rtl/verdite_csc.sv
index f0be5b5..87e5bfe 100644
--- a/rtl/verdite_csc.sv
+++ b/rtl/verdite_csc.sv
@@ -37,6 +37,7 @@ module verdite_csc #(
 
     localparam int TAPS = 2 * CHANNELS;
     localparam int RECORDS = 2 * CHANNELS;     // two display frames a channel
+    localparam int PAIRS = 4 * CHANNELS;       // four display frame pairings a channel
 
     // scan chains are stitched after placement
     assign scan_out = '0;
@@ -263,10 +264,10 @@ module verdite_csc #(
     logic                   mask_write_valid;
     logic [1:0]             mask_write_channel;
     logic [254:0]           mask_write_bits;
-    logic [RECORDS-1:0]     pair_valid;
-    logic [RECORDS*10-1:0]  pair_number;
-    logic [RECORDS*3-1:0]   pair_slot;
-    logic [RECORDS*5-1:0]   candidate_valid;
+    logic [PAIRS-1:0]       pair_valid;
+    logic [PAIRS*10-1:0]    pair_number;
+    logic [PAIRS*3-1:0]     pair_slot;
+    logic [PAIRS*5-1:0]     candidate_valid;
     logic [CHANNELS-1:0]    camera_stalled;
     logic [CHANNELS-1:0]    camera_geometry_known;
     logic [CHANNELS*4-1:0]  camera_columns;
