// Display block scoring against the camera history, and verdicts.
module csc_matcher #(
    parameter int CHANNELS = 3,
    localparam int TAG_WIDTH = 69
) (
    input  logic                    clk,
    input  logic                    rst_n,

    input  logic                    sig_valid,
    input  logic [2:0]              sig_tap,
    input  logic [7:0]              sig_block,
    input  logic [2:0]              sig_frame_slot,
    input  logic [63:0]             sig_data,

    input  logic                    fin_end_valid,
    input  logic [2:0]              fin_end_tap,
    input  logic                    fin_end_truncated,
    input  logic                    fin_end_late,
    input  logic                    fin_end_error,
    input  logic [3:0]              fin_end_columns,
    input  logic [4:0]              fin_end_rows,
    input  logic [9:0]              fin_end_frame_number,

    input  logic [CHANNELS-1:0]     channel_enable,
    input  logic [7:0]              match_limit,
    input  logic [2:0]              max_delay,
    input  logic [19:0]             frozen_margin,
    input  logic [7:0]              warmup_limit,
    input  logic [CHANNELS*10-1:0]  block_threshold,
    input  logic [CHANNELS*255-1:0] mask,

    input  logic [CHANNELS-1:0]     pair_valid,
    input  logic [CHANNELS*10-1:0]  pair_number,
    input  logic [CHANNELS*3-1:0]   pair_slot,
    input  logic [CHANNELS*5-1:0]   candidate_valid,
    input  logic [CHANNELS-1:0]     camera_stalled,
    input  logic [CHANNELS-1:0]     camera_geometry_known,
    input  logic [CHANNELS*4-1:0]   camera_columns,
    input  logic [CHANNELS*5-1:0]   camera_rows,
    input  logic [CHANNELS-1:0]     camera_error_seen,
    input  logic [CHANNELS-1:0]     display_watchdog,
    input  logic [CHANNELS*10-1:0]  display_frame_number,
    output logic [CHANNELS-1:0]     verdict_judged,

    output logic                    history_write_valid,
    output logic [1:0]              history_write_channel,
    output logic [2:0]              history_write_slot,
    output logic [7:0]              history_write_block,
    output logic [63:0]             history_write_data,
    output logic                    history_read_valid,
    output logic [1:0]              history_read_channel,
    output logic [2:0]              history_read_slot,
    output logic [7:0]              history_read_block,
    output logic [TAG_WIDTH-1:0]    history_read_tag,
    input  logic                    history_read_accept,
    input  logic                    history_result_valid,
    input  logic [63:0]             history_result_data,
    input  logic [TAG_WIDTH-1:0]    history_result_tag,

    output logic                    verdict_valid,
    output logic [127:0]            verdict_words,
    input  logic                    verdict_taken,
    input  logic                    verdict_dropped,

    output logic [CHANNELS-1:0]     alarm_bits,
    output logic                    alarm
);

    // INPUT REGISTERS
    logic        in_valid;
    logic [2:0]  in_tap;
    logic [7:0]  in_block;
    logic [2:0]  in_slot;
    logic [63:0] in_data;
    logic        in_end_valid;
    logic [2:0]  in_end_tap;
    logic [21:0] in_end_info;   // truncated, late, error, columns, rows, frame number

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_tap <= '0;
            in_block <= '0;
            in_slot <= '0;
            in_end_valid <= 1'b0;
            in_end_tap <= '0;
            in_end_info <= '0;
        end else begin
            in_valid <= sig_valid;
            if (sig_valid) begin
                in_tap <= sig_tap;
                in_block <= sig_block;
                in_slot <= sig_frame_slot;
            end
            in_end_valid <= fin_end_valid;
            if (fin_end_valid) begin
                in_end_tap <= fin_end_tap;
                in_end_info <= {fin_end_truncated, fin_end_late, fin_end_error,
                                fin_end_columns, fin_end_rows, fin_end_frame_number};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (sig_valid) begin
            in_data <= sig_data;
        end
    end

    // CAMERA SIGNATURES
    logic [1:0] in_channel;

    assign in_channel = in_tap[2:1];
    assign history_write_valid = in_valid && !in_tap[0];
    assign history_write_channel = in_channel;
    assign history_write_slot = in_slot;
    assign history_write_block = in_block;
    assign history_write_data = in_data;

    // DISPLAY SIGNATURES
    logic         in_masked;
    logic         push;
    logic [2:0]   push_pair_slot;
    logic [31:0]  push_fold;

    always_comb begin
        in_masked = 1'b1;
        push_pair_slot = '0;
        for (int c = 0; c < CHANNELS; c++) begin
            if (in_channel == 2'(c)) begin
                in_masked = {1'b1, mask[c*255 +: 255]}[in_block];
                push_pair_slot = pair_slot[c*3 +: 3];
            end
        end
    end

    assign push = in_valid && in_tap[0] && !in_masked;
    assign push_fold = in_data[63:32] ^ in_data[31:0];

    // job queue, two deep
    logic         job_valid;
    logic [1:0]   job_channel;
    logic [7:0]   job_block;
    logic [2:0]   job_pair_slot;
    logic [63:0]  job_data;
    logic [2:0]   job_delay;
    logic         job_done;
    logic         next_valid;
    logic [1:0]   next_channel;
    logic [7:0]   next_block;
    logic [2:0]   next_pair_slot;
    logic [63:0]  next_data;
    logic         take_push;
    logic         take_next;

    assign job_done = job_valid && history_read_accept && job_delay == 3'd5;
    assign take_next = job_done && next_valid;
    assign take_push = push && (!job_valid || (job_done && !next_valid));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_valid <= 1'b0;
            job_channel <= '0;
            job_block <= '0;
            job_pair_slot <= '0;
            job_delay <= 3'd1;
            next_valid <= 1'b0;
            next_channel <= '0;
            next_block <= '0;
            next_pair_slot <= '0;
        end else begin
            if (take_push) begin
                job_valid <= 1'b1;
                job_channel <= in_channel;
                job_block <= in_block;
                job_pair_slot <= push_pair_slot;
                job_delay <= 3'd1;
            end else if (take_next) begin
                job_channel <= next_channel;
                job_block <= next_block;
                job_pair_slot <= next_pair_slot;
                job_delay <= 3'd1;
            end else if (job_done) begin
                job_valid <= 1'b0;
                job_delay <= 3'd1;
            end else if (job_valid && history_read_accept) begin
                job_delay <= job_delay + 3'd1;
            end

            if (push && !take_push) begin
                next_valid <= 1'b1;
                next_channel <= in_channel;
                next_block <= in_block;
                next_pair_slot <= push_pair_slot;
            end else if (take_next) begin
                next_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take_push) begin
            job_data <= in_data;
        end else if (take_next) begin
            job_data <= next_data;
        end
        if (push && !take_push) begin
            next_data <= in_data;
        end
    end

    // history reads, delays 1 to 5
    logic [3:0] read_slot_wide;

    assign read_slot_wide = {1'b0, job_pair_slot} + 4'd6 - {1'b0, job_delay};
    assign history_read_valid = job_valid;
    assign history_read_channel = job_channel;
    assign history_read_slot = read_slot_wide >= 4'd6 ? 3'(read_slot_wide - 4'd6) : read_slot_wide[2:0];
    assign history_read_block = job_block;
    assign history_read_tag = {job_data, job_channel, job_delay};

    // DISTANCE
    logic [63:0] display_data;
    logic [63:0] camera_data;
    logic [7:0]  field_difference [11];
    logic        difference_valid;
    logic [1:0]  difference_channel;
    logic [2:0]  difference_delay;
    logic [7:0]  difference [11];

    assign display_data = history_result_tag[68:5];
    assign camera_data = history_result_data;

    function automatic logic [7:0] distance8(input logic [7:0] a, input logic [7:0] b);
        return a > b ? a - b : b - a;
    endfunction

    always_comb begin
        field_difference[0] = distance8(display_data[63:56], camera_data[63:56]);
        for (int k = 0; k < 8; k++) begin
            field_difference[k+1] = distance8({3'b000, display_data[51 - 5*k +: 5]},
                                              {3'b000, camera_data[51 - 5*k +: 5]});
        end
        field_difference[9] = distance8(display_data[15:8], camera_data[15:8]);
        field_difference[10] = distance8(display_data[7:0], camera_data[7:0]);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            difference_valid <= 1'b0;
            difference_channel <= '0;
            difference_delay <= '0;
            for (int k = 0; k < 11; k++) begin
                difference[k] <= '0;
            end
        end else begin
            difference_valid <= history_result_valid;
            if (history_result_valid) begin
                difference_channel <= history_result_tag[4:3];
                difference_delay <= history_result_tag[2:0];
                for (int k = 0; k < 11; k++) begin
                    difference[k] <= field_difference[k];
                end
            end
        end
    end

    logic [9:0] distance_sum;
    logic       distance_valid;
    logic [1:0] distance_channel;
    logic [2:0] distance_delay;
    logic [9:0] distance;

    always_comb begin
        distance_sum = '0;
        for (int k = 0; k < 11; k++) begin
            distance_sum = distance_sum + 10'(difference[k]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            distance_valid <= 1'b0;
            distance_channel <= '0;
            distance_delay <= '0;
            distance <= '0;
        end else begin
            distance_valid <= difference_valid;
            if (difference_valid) begin
                distance_channel <= difference_channel;
                distance_delay <= difference_delay;
                distance <= distance_sum;
            end
        end
    end

    // ACCUMULATION
    logic [19:0] score [CHANNELS][5];
    logic [7:0]  mismatched [CHANNELS][5];
    logic [31:0] checksum [CHANNELS];
    logic [7:0]  blocks [CHANNELS];
    logic [2:0]  in_flight [CHANNELS];     // jobs not yet fully scored
    logic [19:0] score_selected;
    logic [7:0]  mismatched_selected;
    logic [9:0]  threshold_selected;
    logic        over_threshold;
    logic [CHANNELS-1:0] judge_clear;

    always_comb begin
        score_selected = '0;
        mismatched_selected = '0;
        threshold_selected = '0;
        for (int c = 0; c < CHANNELS; c++) begin
            if (distance_channel == 2'(c)) begin
                threshold_selected = block_threshold[c*10 +: 10];
                for (int d = 0; d < 5; d++) begin
                    if (distance_delay == 3'(d + 1)) begin
                        score_selected = score[c][d];
                        mismatched_selected = mismatched[c][d];
                    end
                end
            end
        end
    end

    assign over_threshold = distance > threshold_selected;

    for (genvar c = 0; c < CHANNELS; c++) begin : g_accumulate
        logic channel_push;
        logic channel_scored;
        logic channel_distance;

        assign channel_push = push && in_channel == 2'(c);
        assign channel_distance = distance_valid && distance_channel == 2'(c);
        assign channel_scored = channel_distance && distance_delay == 3'd5;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                checksum[c] <= '0;
                blocks[c] <= '0;
                in_flight[c] <= '0;
                for (int d = 0; d < 5; d++) begin
                    score[c][d] <= '0;
                    mismatched[c][d] <= '0;
                end
            end else begin
                // a push in the judging cycle belongs to the next frame
                if (judge_clear[c] && channel_push) begin
                    checksum[c] <= push_fold;
                    blocks[c] <= 8'd1;
                end else if (judge_clear[c]) begin
                    checksum[c] <= '0;
                    blocks[c] <= '0;
                end else if (channel_push) begin
                    checksum[c] <= checksum[c] + push_fold;
                    blocks[c] <= blocks[c] + 8'd1;
                end

                if (channel_push && !channel_scored) begin
                    in_flight[c] <= in_flight[c] + 3'd1;
                end else if (!channel_push && channel_scored) begin
                    in_flight[c] <= in_flight[c] - 3'd1;
                end

                for (int d = 0; d < 5; d++) begin
                    if (judge_clear[c]) begin
                        score[c][d] <= '0;
                        mismatched[c][d] <= '0;
                    end else if (channel_distance && distance_delay == 3'(d + 1)) begin
                        score[c][d] <= score_selected + 20'(distance);
                        mismatched[c][d] <= mismatched_selected + 8'(over_threshold);
                    end
                end
            end
        end
    end

    // FRAME ENDS
    logic [CHANNELS-1:0] end_pending;
    logic [CHANNELS-1:0] watchdog_pending;
    logic [21:0]         end_info [CHANNELS];
    logic [CHANNELS-1:0] frame_ready;
    logic [CHANNELS-1:0] judge_ready;
    logic [CHANNELS-1:0] judge_pick;
    logic                judge_start;

    always_comb begin
        judge_pick = '0;
        for (int c = CHANNELS - 1; c >= 0; c--) begin
            frame_ready[c] = end_pending[c] && in_flight[c] == 3'd0;
            judge_ready[c] = frame_ready[c] || watchdog_pending[c];
            if (judge_ready[c]) begin
                judge_pick = '0;
                judge_pick[c] = 1'b1;
            end
        end
    end

    for (genvar c = 0; c < CHANNELS; c++) begin : g_end
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                end_pending[c] <= 1'b0;
                watchdog_pending[c] <= 1'b0;
                end_info[c] <= '0;
            end else begin
                if (in_end_valid && in_end_tap == 3'(2 * c + 1)) begin
                    end_pending[c] <= 1'b1;
                    end_info[c] <= in_end_info;
                end else if (judge_clear[c]) begin
                    end_pending[c] <= 1'b0;
                end

                if (display_watchdog[c]) begin
                    watchdog_pending[c] <= 1'b1;
                end else if (judge_start && judge_pick[c] && !frame_ready[c]) begin
                    watchdog_pending[c] <= 1'b0;
                end
            end
        end
    end

    // JUDGE
    // One judge at a time, and only while the verdict register is free, so a finished verdict never waits.
    logic [3:0] judge_stage;        // one-hot

    assign judge_start = judge_ready != '0 && judge_stage == '0 && !verdict_valid;
    assign judge_clear = judge_start ? (judge_pick & frame_ready) : '0;
    assign verdict_judged = judge_clear;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            judge_stage <= '0;
        end else begin
            judge_stage <= {judge_stage[2:0], judge_start};
        end
    end

    // capture the channel
    logic        j_frame;           // frame verdict, else watchdog verdict
    logic [1:0]  j_channel;
    logic [19:0] j_score [5];
    logic [7:0]  j_mismatched [5];
    logic [4:0]  j_valid;
    logic [31:0] j_checksum;
    logic [7:0]  j_blocks;
    logic [21:0] j_end;
    logic        j_pair_valid;
    logic [9:0]  j_pair_number;
    logic        j_camera_stalled;
    logic        j_geometry_known;
    logic [3:0]  j_columns;
    logic [4:0]  j_rows;
    logic        j_camera_error;
    logic [9:0]  j_display_number;

    always_ff @(posedge clk) begin
        if (judge_start) begin
            for (int c = 0; c < CHANNELS; c++) begin
                if (judge_pick[c]) begin
                    j_frame <= frame_ready[c];
                    j_channel <= 2'(c);
                    for (int d = 0; d < 5; d++) begin
                        j_score[d] <= score[c][d];
                        j_mismatched[d] <= mismatched[c][d];
                    end
                    j_valid <= candidate_valid[c*5 +: 5];
                    j_checksum <= checksum[c];
                    j_blocks <= blocks[c];
                    j_end <= end_info[c];
                    j_pair_valid <= pair_valid[c];
                    j_pair_number <= pair_number[c*10 +: 10];
                    j_camera_stalled <= camera_stalled[c];
                    j_geometry_known <= camera_geometry_known[c];
                    j_columns <= camera_columns[c*4 +: 4];
                    j_rows <= camera_rows[c*5 +: 5];
                    j_camera_error <= camera_error_seen[c];
                    j_display_number <= display_frame_number[c*10 +: 10];
                end
            end
        end
    end

    // per-channel judging state
    logic [31:0] previous_checksum [CHANNELS];
    logic [CHANNELS-1:0] previous_checksum_known;
    logic [CHANNELS-1:0] previous_all_valid;
    logic [CHANNELS-1:0] previous_pair_valid;
    logic [9:0]  previous_pair_number [CHANNELS];
    logic [CHANNELS-1:0] frozen_state;
    logic [7:0]  incomplete_run [CHANNELS];
    logic [7:0]  dropped [CHANNELS];

    // first compares and frame flags
    logic        k_winner12_valid;
    logic [2:0]  k_winner12_delay;
    logic        k_winner34_valid;
    logic [2:0]  k_winner34_delay;
    logic        k_same_checksum;
    logic        k_stalled;
    logic        k_geometry;
    logic        k_incomplete;
    logic        k_previous_frozen;
    logic [7:0]  k_incomplete_run;
    logic        k_first12;
    logic        k_first34;

    assign k_first12 = j_valid[0] && (!j_valid[1] || j_score[0] <= j_score[1]);
    assign k_first34 = j_valid[2] && (!j_valid[3] || j_score[2] <= j_score[3]);

    always_ff @(posedge clk) begin
        if (judge_stage[0]) begin
            k_winner12_valid <= j_valid[0] || j_valid[1];
            k_winner12_delay <= k_first12 ? 3'd1 : 3'd2;
            k_winner34_valid <= j_valid[2] || j_valid[3];
            k_winner34_delay <= k_first34 ? 3'd3 : 3'd4;
            k_same_checksum <= previous_checksum_known[j_channel]
                               && previous_checksum[j_channel] == j_checksum;
            k_stalled <= j_camera_stalled
                         || (j_pair_valid && previous_pair_valid[j_channel]
                             && previous_pair_number[j_channel] == j_pair_number);
            k_geometry <= j_end[19]
                          || j_camera_error
                          || (j_geometry_known && (j_end[18:15] != j_columns || j_end[14:10] != j_rows));
            k_incomplete <= !(&j_valid && previous_all_valid[j_channel]);
            k_previous_frozen <= frozen_state[j_channel];
            k_incomplete_run <= incomplete_run[j_channel];
        end
    end

    // second compare
    logic        m_winner_valid;
    logic [2:0]  m_winner_delay;
    logic [19:0] m_score12;
    logic [19:0] m_score34;
    logic        m_first;

    assign m_score12 = j_score[k_winner12_delay - 3'd1];
    assign m_score34 = j_score[k_winner34_delay - 3'd1];
    assign m_first = k_winner12_valid && (!k_winner34_valid || m_score12 <= m_score34);

    always_ff @(posedge clk) begin
        if (judge_stage[1]) begin
            m_winner_valid <= k_winner12_valid || k_winner34_valid;
            m_winner_delay <= m_first ? k_winner12_delay : k_winner34_delay;
        end
    end

    // last compare gives the delay
    logic        n_first;
    logic [19:0] n_score_winner;
    logic [2:0]  n_delay;
    logic [19:0] n_score;
    logic [7:0]  n_mismatched;

    assign n_score_winner = j_score[m_winner_delay - 3'd1];
    assign n_first = m_winner_valid && (!j_valid[4] || n_score_winner <= j_score[4]);

    always_ff @(posedge clk) begin
        if (judge_stage[2]) begin
            if (n_first) begin
                n_delay <= m_winner_delay;
                n_score <= n_score_winner;
                n_mismatched <= j_mismatched[m_winner_delay - 3'd1];
            end else if (j_valid[4]) begin
                n_delay <= 3'd5;
                n_score <= j_score[4];
                n_mismatched <= j_mismatched[4];
            end else begin
                n_delay <= 3'd0;
                n_score <= '0;
                n_mismatched <= '0;
            end
        end
    end

    // flags, state and verdict
    logic        frozen_next;
    logic [7:0]  incomplete_run_next;
    logic [15:0] frame_flags;
    logic [15:0] flags;
    logic        flags_alarm;
    logic        verdict_enabled;

    always_comb begin
        if (!k_same_checksum) begin
            frozen_next = 1'b0;
        end else if (n_score > frozen_margin) begin
            frozen_next = 1'b1;
        end else begin
            frozen_next = k_previous_frozen;
        end

        if (!k_incomplete) begin
            incomplete_run_next = '0;
        end else if (k_incomplete_run != 8'hFF) begin
            incomplete_run_next = k_incomplete_run + 8'd1;
        end else begin
            incomplete_run_next = k_incomplete_run;
        end

        frame_flags = '0;
        frame_flags[0] = !k_incomplete && n_mismatched > match_limit;
        frame_flags[1] = !k_incomplete && frozen_next;
        frame_flags[2] = !k_incomplete && n_delay > max_delay;
        frame_flags[3] = k_stalled;
        frame_flags[4] = k_geometry;
        frame_flags[5] = j_end[20];
        frame_flags[6] = j_end[21];
        frame_flags[7] = k_incomplete;
        frame_flags[8] = incomplete_run_next > warmup_limit;

        flags = j_frame ? frame_flags : 16'h0208;
        flags_alarm = |flags[6:0] || flags[8];
        verdict_enabled = channel_enable[j_channel];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            verdict_valid <= 1'b0;
            verdict_words <= '0;
            alarm_bits <= '0;
            previous_checksum_known <= '0;
            previous_all_valid <= '0;
            previous_pair_valid <= '0;
            frozen_state <= '0;
            for (int c = 0; c < CHANNELS; c++) begin
                previous_checksum[c] <= '0;
                previous_pair_number[c] <= '0;
                incomplete_run[c] <= '0;
                dropped[c] <= '0;
            end
        end else begin
            if (verdict_taken || verdict_dropped) begin
                verdict_valid <= 1'b0;
            end

            for (int c = 0; c < CHANNELS; c++) begin
                if (verdict_valid && verdict_words[27:26] == 2'(c)) begin
                    if (verdict_taken) begin
                        dropped[c] <= '0;
                    end else if (verdict_dropped && dropped[c] != 8'hFF) begin
                        dropped[c] <= dropped[c] + 8'd1;
                    end
                end
            end

            if (judge_stage[3] && verdict_enabled) begin
                verdict_valid <= 1'b1;
                alarm_bits[j_channel] <= flags_alarm;
                if (j_frame) begin
                    verdict_words <= {j_checksum,
                                      12'd0, n_score,
                                      dropped[j_channel], j_valid, n_delay, j_blocks, n_mismatched,
                                      4'h8, j_channel, j_end[9:0], flags};
                end else begin
                    verdict_words <= {32'd0,
                                      32'd0,
                                      dropped[j_channel], 24'd0,
                                      4'h8, j_channel, j_display_number, flags};
                end
            end

            if (judge_stage[3] && verdict_enabled && j_frame) begin
                previous_checksum[j_channel] <= j_checksum;
                previous_checksum_known[j_channel] <= 1'b1;
                previous_all_valid[j_channel] <= &j_valid;
                previous_pair_valid[j_channel] <= j_pair_valid;
                previous_pair_number[j_channel] <= j_pair_number;
                frozen_state[j_channel] <= frozen_next;
                incomplete_run[j_channel] <= incomplete_run_next;
            end
        end
    end

    // ALARM
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alarm <= 1'b0;
        end else begin
            alarm <= |(alarm_bits & channel_enable);
        end
    end

endmodule
