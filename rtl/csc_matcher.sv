// Display block scoring against the camera history, and verdicts.
module csc_matcher #(
    parameter int CHANNELS = 3,
    localparam int RECORDS = 2 * CHANNELS,
    localparam int PAIRS = 4 * CHANNELS,
    localparam int TAG_WIDTH = 70
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,

    input  logic                    sig_valid,
    input  logic [2:0]              sig_tap,
    input  logic [7:0]              sig_block,
    input  logic [9:0]              sig_frame_number,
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
    input  logic [RECORDS*10-1:0]   block_threshold,    // record 2c + frame parity
    input  logic [RECORDS*255-1:0]  mask,

    input  logic [PAIRS-1:0]        pair_valid,         // pairing 2c + parity, then 2C + 2c + parity for frame number bit 1
    input  logic [PAIRS*10-1:0]     pair_number,
    input  logic [PAIRS*3-1:0]      pair_slot,
    input  logic [PAIRS*5-1:0]      candidate_valid,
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
    logic        in_parity;
    logic        in_number_high;        // frame number bit 1
    logic [2:0]  in_slot;
    logic [63:0] in_data;
    logic        in_end_valid;
    logic [2:0]  in_end_tap;
    logic [21:0] in_end_info;   // truncated, late, error, columns, rows, frame number
    logic        clk_signature;
    logic        clk_end;

    csc_clock_gate u_gate_signature (
        .clk         (clk),
        .enable      (sig_valid),
        .test_enable (scan_en),
        .gated_clk   (clk_signature)
    );

    csc_clock_gate u_gate_end (
        .clk         (clk),
        .enable      (fin_end_valid),
        .test_enable (scan_en),
        .gated_clk   (clk_end)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_end_valid <= 1'b0;
        end else begin
            in_valid <= sig_valid;
            in_end_valid <= fin_end_valid;
        end
    end

    always_ff @(posedge clk_signature or negedge rst_n) begin
        if (!rst_n) begin
            in_tap <= '0;
            in_block <= '0;
            in_parity <= 1'b0;
            in_number_high <= 1'b0;
            in_slot <= '0;
        end else begin
            in_tap <= sig_tap;
            in_block <= sig_block;
            in_parity <= sig_frame_number[0];
            in_number_high <= sig_frame_number[1];
            in_slot <= sig_frame_slot;
        end
    end

    always_ff @(posedge clk_signature) begin
        in_data <= sig_data;
    end

    always_ff @(posedge clk_end or negedge rst_n) begin
        if (!rst_n) begin
            in_end_tap <= '0;
            in_end_info <= '0;
        end else begin
            in_end_tap <= fin_end_tap;
            in_end_info <= {fin_end_truncated, fin_end_late, fin_end_error,
                            fin_end_columns, fin_end_rows, fin_end_frame_number};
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
    logic [2:0]   in_record;
    logic [254:0] in_mask;
    logic         in_masked;
    logic         push;
    logic [2:0]   push_pair_slot;
    logic [31:0]  push_fold;

    assign in_record = {in_channel, in_parity};

    always_comb begin
        in_mask = '1;
        push_pair_slot = '0;
        for (int r = 0; r < RECORDS; r++) begin
            if (in_record == 3'(r)) begin
                in_mask = mask[r*255 +: 255];
                push_pair_slot = in_number_high ? pair_slot[(RECORDS + r)*3 +: 3] : pair_slot[r*3 +: 3];
            end
        end
    end

    assign in_masked = {1'b1, in_mask}[in_block];

    assign push = in_valid && in_tap[0] && !in_masked;
    assign push_fold = in_data[63:32] ^ in_data[31:0];

    // job queue, two deep
    logic         job_valid;
    logic [2:0]   job_record;
    logic [7:0]   job_block;
    logic [2:0]   job_pair_slot;
    logic [63:0]  job_data;
    logic [2:0]   job_delay;
    logic         job_done;
    logic         next_valid;
    logic [2:0]   next_record;
    logic [7:0]   next_block;
    logic [2:0]   next_pair_slot;
    logic [63:0]  next_data;
    logic         take_push;
    logic         take_next;
    logic         clk_job;
    logic         clk_next;

    assign job_done = job_valid && history_read_accept && job_delay == 3'd5;
    assign take_next = job_done && next_valid;
    assign take_push = push && (!job_valid || (job_done && !next_valid));

    csc_clock_gate u_gate_job (
        .clk         (clk),
        .enable      (take_push | take_next),
        .test_enable (scan_en),
        .gated_clk   (clk_job)
    );

    csc_clock_gate u_gate_next (
        .clk         (clk),
        .enable      (push & !take_push),
        .test_enable (scan_en),
        .gated_clk   (clk_next)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_valid <= 1'b0;
            job_delay <= 3'd1;
            next_valid <= 1'b0;
        end else begin
            if (take_push) begin
                job_valid <= 1'b1;
                job_delay <= 3'd1;
            end else if (take_next) begin
                job_delay <= 3'd1;
            end else if (job_done) begin
                job_valid <= 1'b0;
                job_delay <= 3'd1;
            end else if (job_valid && history_read_accept) begin
                job_delay <= job_delay + 3'd1;
            end

            if (push && !take_push) begin
                next_valid <= 1'b1;
            end else if (take_next) begin
                next_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk_job or negedge rst_n) begin
        if (!rst_n) begin
            job_record <= '0;
            job_block <= '0;
            job_pair_slot <= '0;
        end else if (take_push) begin
            job_record <= in_record;
            job_block <= in_block;
            job_pair_slot <= push_pair_slot;
        end else begin
            job_record <= next_record;
            job_block <= next_block;
            job_pair_slot <= next_pair_slot;
        end
    end

    always_ff @(posedge clk_job) begin
        job_data <= take_push ? in_data : next_data;
    end

    always_ff @(posedge clk_next or negedge rst_n) begin
        if (!rst_n) begin
            next_record <= '0;
            next_block <= '0;
            next_pair_slot <= '0;
        end else begin
            next_record <= in_record;
            next_block <= in_block;
            next_pair_slot <= push_pair_slot;
        end
    end

    always_ff @(posedge clk_next) begin
        next_data <= in_data;
    end

    // history reads, delays 1 to 5
    logic [3:0] read_slot_wide;

    assign read_slot_wide = {1'b0, job_pair_slot} + 4'd6 - {1'b0, job_delay};
    assign history_read_valid = job_valid;
    assign history_read_channel = job_record[2:1];
    assign history_read_slot = read_slot_wide >= 4'd6 ? 3'(read_slot_wide - 4'd6) : read_slot_wide[2:0];
    assign history_read_block = job_block;
    assign history_read_tag = {job_data, job_record, job_delay};

    // DISTANCE
    logic [63:0] display_data;
    logic [63:0] camera_data;
    logic [7:0]  field_difference [11];
    logic        difference_valid;
    logic [2:0]  difference_record;
    logic [2:0]  difference_delay;
    logic [7:0]  difference [11];
    logic        clk_difference;

    assign display_data = history_result_tag[69:6];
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

    csc_clock_gate u_gate_difference (
        .clk         (clk),
        .enable      (history_result_valid),
        .test_enable (scan_en),
        .gated_clk   (clk_difference)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            difference_valid <= 1'b0;
        end else begin
            difference_valid <= history_result_valid;
        end
    end

    always_ff @(posedge clk_difference or negedge rst_n) begin
        if (!rst_n) begin
            difference_record <= '0;
            difference_delay <= '0;
            for (int k = 0; k < 11; k++) begin
                difference[k] <= '0;
            end
        end else begin
            difference_record <= history_result_tag[5:3];
            difference_delay <= history_result_tag[2:0];
            for (int k = 0; k < 11; k++) begin
                difference[k] <= field_difference[k];
            end
        end
    end

    logic [9:0] distance_sum;
    logic       distance_valid;
    logic [2:0] distance_record;
    logic [2:0] distance_delay;
    logic [9:0] distance;
    logic       clk_distance;

    always_comb begin
        distance_sum = '0;
        for (int k = 0; k < 11; k++) begin
            distance_sum = distance_sum + 10'(difference[k]);
        end
    end

    csc_clock_gate u_gate_distance (
        .clk         (clk),
        .enable      (difference_valid),
        .test_enable (scan_en),
        .gated_clk   (clk_distance)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            distance_valid <= 1'b0;
        end else begin
            distance_valid <= difference_valid;
        end
    end

    always_ff @(posedge clk_distance or negedge rst_n) begin
        if (!rst_n) begin
            distance_record <= '0;
            distance_delay <= '0;
            distance <= '0;
        end else begin
            distance_record <= difference_record;
            distance_delay <= difference_delay;
            distance <= distance_sum;
        end
    end

    // ACCUMULATION
    // The gates of the accumulators and of the channel state also open while rst_n is low. Their
    // reset values are read, and a simulation that starts with rst_n already low sees no edge on it.
    // Their D stays at the reset value while rst_n is low, so that an edge that meets the release of
    // the reset leaves them as the reset did.
    logic        reset_held;
    logic [19:0] score [RECORDS][5];
    logic [7:0]  mismatched [RECORDS][5];
    logic [31:0] checksum [RECORDS];
    logic [7:0]  blocks [RECORDS];
    logic [2:0]  in_flight [RECORDS];      // jobs not yet fully scored
    logic [9:0]  threshold_selected;
    logic        over_threshold;
    logic [RECORDS-1:0] judge_clear;

    always_comb begin
        threshold_selected = '0;
        for (int r = 0; r < RECORDS; r++) begin
            if (distance_record == 3'(r)) begin
                threshold_selected = block_threshold[r*10 +: 10];
            end
        end
    end

    assign over_threshold = distance > threshold_selected;
    assign reset_held = !rst_n;

    for (genvar r = 0; r < RECORDS; r++) begin : g_accumulate
        logic        record_push;
        logic        record_scored;
        logic        record_distance;
        logic        clk_checksum;
        logic [31:0] record_checksum;
        logic [7:0]  record_blocks;

        assign record_push = push && in_record == 3'(r);
        assign record_distance = distance_valid && distance_record == 3'(r);
        assign record_scored = record_distance && distance_delay == 3'd5;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                in_flight[r] <= '0;
            end else if (record_push && !record_scored) begin
                in_flight[r] <= in_flight[r] + 3'd1;
            end else if (!record_push && record_scored) begin
                in_flight[r] <= in_flight[r] - 3'd1;
            end
        end

        // checksum and block count
        csc_clock_gate u_gate_checksum (
            .clk         (clk),
            .enable      (record_push | judge_clear[r] | reset_held),
            .test_enable (scan_en),
            .gated_clk   (clk_checksum)
        );

        // a push in the judging cycle belongs to the next frame of this record
        always_ff @(posedge clk_checksum or negedge rst_n) begin
            if (!rst_n) begin
                record_checksum <= '0;
                record_blocks <= '0;
            end else begin
                record_checksum <= (judge_clear[r] ? 32'd0 : record_checksum) + (record_push ? push_fold : 32'd0);
                record_blocks <= (judge_clear[r] ? 8'd0 : record_blocks) + 8'(record_push);
            end
        end

        assign checksum[r] = record_checksum;
        assign blocks[r] = record_blocks;

        // score and mismatched count by delay
        for (genvar d = 0; d < 5; d++) begin : g_delay
            logic        clk_score;
            logic [19:0] delay_score;
            logic [7:0]  delay_mismatched;

            csc_clock_gate u_gate_score (
                .clk         (clk),
                .enable      (judge_clear[r] | (record_distance & (distance_delay == 3'(d + 1))) | reset_held),
                .test_enable (scan_en),
                .gated_clk   (clk_score)
            );

            always_ff @(posedge clk_score or negedge rst_n) begin
                if (!rst_n) begin
                    delay_score <= '0;
                    delay_mismatched <= '0;
                end else if (judge_clear[r]) begin
                    delay_score <= '0;
                    delay_mismatched <= '0;
                end else begin
                    delay_score <= delay_score + 20'(distance);
                    delay_mismatched <= delay_mismatched + 8'(over_threshold);
                end
            end

            assign score[r][d] = delay_score;
            assign mismatched[r][d] = delay_mismatched;
        end
    end

    // FRAME ENDS
    // Ends are kept by record, and the oldest of a channel is judged first so that verdicts keep frame order.
    logic [RECORDS-1:0]  end_pending;
    logic [21:0]         end_info [RECORDS];
    logic [CHANNELS-1:0] oldest;            // parity of the channel's older pending end
    logic [CHANNELS-1:0] watchdog_pending;
    logic [9:0]          watchdog_number [CHANNELS];    // display frame number at the expiry
    logic [CHANNELS-1:0] frame_ready;
    logic [CHANNELS-1:0] judge_ready;
    logic [CHANNELS-1:0] judge_pick;
    logic [1:0]          judge_channel;
    logic [2:0]          judge_record;
    logic                judge_upper;       // frame number bit 1 picks the pairing record
    logic                judge_start;

    always_comb begin
        judge_pick = '0;
        judge_channel = '0;
        judge_record = '0;
        for (int c = CHANNELS - 1; c >= 0; c--) begin
            frame_ready[c] = end_pending[2*c + oldest[c]] && in_flight[2*c + oldest[c]] == 3'd0;
            judge_ready[c] = frame_ready[c] || watchdog_pending[c];
            if (judge_ready[c]) begin
                judge_pick = '0;
                judge_pick[c] = 1'b1;
                judge_channel = 2'(c);
                judge_record = {2'(c), oldest[c]};
            end
        end
    end

    // pairing by the end's own frame number
    assign judge_upper = end_info[judge_record][1];

    for (genvar c = 0; c < CHANNELS; c++) begin : g_end
        logic arrival;
        logic arrival_parity;
        logic other_waits;
        logic watchdog_judged;

        assign arrival = in_end_valid && in_end_tap == 3'(2 * c + 1);
        assign arrival_parity = in_end_info[0];
        assign other_waits = end_pending[2*c + !arrival_parity] && !judge_clear[2*c + !arrival_parity];
        assign watchdog_judged = judge_start && judge_pick[c] && !frame_ready[c];

        for (genvar p = 0; p < 2; p++) begin : g_parity
            logic        record_arrival;
            logic        clk_end_info;
            logic [21:0] record_end_info;

            assign record_arrival = arrival && arrival_parity == 1'(p);

            csc_clock_gate u_gate_end_info (
                .clk         (clk),
                .enable      (record_arrival),
                .test_enable (scan_en),
                .gated_clk   (clk_end_info)
            );

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    end_pending[2*c + p] <= 1'b0;
                end else if (record_arrival) begin
                    end_pending[2*c + p] <= 1'b1;
                end else if (judge_clear[2*c + p]) begin
                    end_pending[2*c + p] <= 1'b0;
                end
            end

            always_ff @(posedge clk_end_info or negedge rst_n) begin
                if (!rst_n) begin
                    record_end_info <= '0;
                end else begin
                    record_end_info <= in_end_info;
                end
            end

            assign end_info[2*c + p] = record_end_info;
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                oldest[c] <= 1'b0;
                watchdog_pending[c] <= 1'b0;
            end else begin
                // An end that overwrites an unjudged end of its parity leaves the other record the older.
                if (arrival) begin
                    oldest[c] <= other_waits ? !arrival_parity : arrival_parity;
                end else if (judge_clear[2*c +: 2] != 2'b00) begin
                    oldest[c] <= !oldest[c];
                end

                if (display_watchdog[c]) begin
                    watchdog_pending[c] <= 1'b1;
                end else if (watchdog_judged) begin
                    watchdog_pending[c] <= 1'b0;
                end
            end
        end

        assign verdict_judged[c] = judge_clear[2*c +: 2] != 2'b00;

        // display frame at the expiry
        // The number follows the display until a watchdog verdict waits, and so holds the number of
        // the expiry cycle until that verdict is judged. Taking it at the expiry itself would load
        // the end of the watchdog compare, and the judge can start long after the display moved on.
        logic [9:0] expiry_number;
        logic       clk_expiry;

        csc_clock_gate u_gate_expiry (
            .clk         (clk),
            .enable      (!watchdog_pending[c] | watchdog_judged),
            .test_enable (scan_en),
            .gated_clk   (clk_expiry)
        );

        always_ff @(posedge clk_expiry or negedge rst_n) begin
            if (!rst_n) begin
                expiry_number <= '0;
            end else begin
                expiry_number <= display_frame_number[c*10 +: 10];
            end
        end

        assign watchdog_number[c] = expiry_number;
    end

    // JUDGE
    // One judge at a time, and only while the verdict register is free, so a finished verdict never waits.
    logic [3:0] judge_stage;        // one-hot

    assign judge_start = judge_ready != '0 && judge_stage == '0 && !verdict_valid;

    always_comb begin
        judge_clear = '0;
        if (judge_start && (judge_pick & frame_ready) != '0) begin
            judge_clear[judge_record] = 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            judge_stage <= '0;
        end else begin
            judge_stage <= {judge_stage[2:0], judge_start};
        end
    end

    // capture the channel and its record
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
    logic        clk_judge;

    csc_clock_gate u_gate_judge (
        .clk         (clk),
        .enable      (judge_start),
        .test_enable (scan_en),
        .gated_clk   (clk_judge)
    );

    // judge_record and judge_channel always name an existing record and channel
    always_ff @(posedge clk_judge) begin
        j_frame <= (judge_pick & frame_ready) != '0;
        j_channel <= judge_channel;
        for (int d = 0; d < 5; d++) begin
            j_score[d] <= score[judge_record][d];
            j_mismatched[d] <= mismatched[judge_record][d];
        end
        j_valid <= judge_upper ? candidate_valid[(RECORDS + judge_record)*5 +: 5] : candidate_valid[judge_record*5 +: 5];
        j_checksum <= checksum[judge_record];
        j_blocks <= blocks[judge_record];
        j_end <= end_info[judge_record];
        j_pair_valid <= judge_upper ? pair_valid[RECORDS + judge_record] : pair_valid[judge_record];
        j_pair_number <= judge_upper ? pair_number[(RECORDS + judge_record)*10 +: 10] : pair_number[judge_record*10 +: 10];
        j_camera_stalled <= camera_stalled[judge_channel];
        j_geometry_known <= camera_geometry_known[judge_channel];
        j_columns <= camera_columns[judge_channel*4 +: 4];
        j_rows <= camera_rows[judge_channel*5 +: 5];
        j_camera_error <= camera_error_seen[judge_channel];
        j_display_number <= watchdog_number[judge_channel];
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
    logic [CHANNELS-1:0] end_number_known;
    logic [9:0]  end_number [CHANNELS];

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
    logic [7:0]  k_lost;
    logic [9:0]  lost_gap;
    logic        clk_compare;

    // frames of the channel between its last judged end and this one
    assign lost_gap = j_end[9:0] - end_number[j_channel] - 10'd1;

    assign k_first12 = j_valid[0] && (!j_valid[1] || j_score[0] <= j_score[1]);
    assign k_first34 = j_valid[2] && (!j_valid[3] || j_score[2] <= j_score[3]);

    csc_clock_gate u_gate_compare (
        .clk         (clk),
        .enable      (judge_stage[0]),
        .test_enable (scan_en),
        .gated_clk   (clk_compare)
    );

    always_ff @(posedge clk_compare) begin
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
        if (!j_frame || !end_number_known[j_channel]) begin
            k_lost <= 8'd0;
        end else if (lost_gap > 10'd255) begin
            k_lost <= 8'hFF;
        end else begin
            k_lost <= lost_gap[7:0];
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
    logic        clk_winner;

    assign n_score_winner = j_score[m_winner_delay - 3'd1];
    assign n_first = m_winner_valid && (!j_valid[4] || n_score_winner <= j_score[4]);

    csc_clock_gate u_gate_winner (
        .clk         (clk),
        .enable      (judge_stage[2]),
        .test_enable (scan_en),
        .gated_clk   (clk_winner)
    );

    always_ff @(posedge clk_winner) begin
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

    // flags, state and verdict
    logic        frozen_next;
    logic [7:0]  incomplete_run_next;
    logic [15:0] frame_flags;
    logic [15:0] flags;
    logic        flags_alarm;
    logic        verdict_enabled;
    logic        verdict_load;
    logic [8:0]  dropped_sum;
    logic [7:0]  dropped_total;
    logic        clk_verdict;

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
        // The run before this verdict is compared, so that the saturated count still
        // exceeds a WARMUP_LIMIT of 255.
        frame_flags[8] = k_incomplete && k_incomplete_run >= warmup_limit;

        flags = j_frame ? frame_flags : 16'h0208;
        flags_alarm = |flags[6:0] || flags[8];
        verdict_enabled = channel_enable[j_channel];
    end

    assign verdict_load = judge_stage[3] && verdict_enabled;
    assign dropped_sum = {1'b0, dropped[j_channel]} + {1'b0, k_lost};
    assign dropped_total = dropped_sum[8] ? 8'hFF : dropped_sum[7:0];

    csc_clock_gate u_gate_verdict (
        .clk         (clk),
        .enable      (verdict_load),
        .test_enable (scan_en),
        .gated_clk   (clk_verdict)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            verdict_valid <= 1'b0;
            alarm_bits <= '0;
        end else begin
            if (verdict_taken || verdict_dropped) begin
                verdict_valid <= 1'b0;
            end
            if (verdict_load) begin
                verdict_valid <= 1'b1;
                alarm_bits[j_channel] <= flags_alarm;
            end
        end
    end

    always_ff @(posedge clk_verdict or negedge rst_n) begin
        if (!rst_n) begin
            verdict_words <= '0;
        end else if (j_frame) begin
            verdict_words <= {j_checksum,
                              12'd0, n_score,
                              dropped_total, j_valid, n_delay, j_blocks, n_mismatched,
                              4'h8, j_channel, j_end[9:0], flags};
        end else begin
            verdict_words <= {32'd0,
                              32'd0,
                              dropped[j_channel], 24'd0,
                              4'h8, j_channel, j_display_number, flags};
        end
    end

    for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
        logic        previous_load;
        logic        dropped_load;
        logic        end_number_load;
        logic        clk_previous;
        logic        clk_dropped;
        logic        clk_end_number;
        logic [31:0] channel_checksum;
        logic        channel_checksum_known;
        logic        channel_all_valid;
        logic        channel_pair_valid;
        logic [9:0]  channel_pair_number;
        logic        channel_frozen;
        logic [7:0]  channel_incomplete_run;
        logic [7:0]  channel_dropped;
        logic [7:0]  dropped_field;
        logic [9:0]  channel_end_number;
        logic        channel_end_known;

        // previous frame verdict
        assign previous_load = verdict_load && j_frame && j_channel == 2'(c);

        csc_clock_gate u_gate_previous (
            .clk         (clk),
            .enable      (previous_load | reset_held),
            .test_enable (scan_en),
            .gated_clk   (clk_previous)
        );

        always_ff @(posedge clk_previous or negedge rst_n) begin
            if (!rst_n) begin
                channel_checksum <= '0;
                channel_checksum_known <= 1'b0;
                channel_all_valid <= 1'b0;
                channel_pair_valid <= 1'b0;
                channel_pair_number <= '0;
                channel_frozen <= 1'b0;
                channel_incomplete_run <= '0;
            end else if (previous_load) begin
                channel_checksum <= j_checksum;
                channel_checksum_known <= 1'b1;
                channel_all_valid <= &j_valid;
                channel_pair_valid <= j_pair_valid;
                channel_pair_number <= j_pair_number;
                channel_frozen <= frozen_next;
                channel_incomplete_run <= incomplete_run_next;
            end else begin
                channel_checksum <= '0;
                channel_checksum_known <= 1'b0;
                channel_all_valid <= 1'b0;
                channel_pair_valid <= 1'b0;
                channel_pair_number <= '0;
                channel_frozen <= 1'b0;
                channel_incomplete_run <= '0;
            end
        end

        assign previous_checksum[c] = channel_checksum;
        assign previous_checksum_known[c] = channel_checksum_known;
        assign previous_all_valid[c] = channel_all_valid;
        assign previous_pair_valid[c] = channel_pair_valid;
        assign previous_pair_number[c] = channel_pair_number;
        assign frozen_state[c] = channel_frozen;
        assign incomplete_run[c] = channel_incomplete_run;

        // last judged frame end, whether the channel is enabled or not
        assign end_number_load = judge_stage[3] && j_frame && j_channel == 2'(c);

        csc_clock_gate u_gate_end_number (
            .clk         (clk),
            .enable      (end_number_load | reset_held),
            .test_enable (scan_en),
            .gated_clk   (clk_end_number)
        );

        always_ff @(posedge clk_end_number or negedge rst_n) begin
            if (!rst_n) begin
                channel_end_number <= '0;
                channel_end_known <= 1'b0;
            end else if (end_number_load) begin
                channel_end_number <= j_end[9:0];
                channel_end_known <= 1'b1;
            end else begin
                channel_end_number <= '0;
                channel_end_known <= 1'b0;
            end
        end

        assign end_number[c] = channel_end_number;
        assign end_number_known[c] = channel_end_known;

        // dropped verdicts, saturating
        // A dropped verdict passes its own count on, lost ends included.
        assign dropped_field = verdict_words[63:56];
        assign dropped_load = verdict_valid && verdict_words[27:26] == 2'(c)
                              && (verdict_taken || verdict_dropped);

        csc_clock_gate u_gate_dropped (
            .clk         (clk),
            .enable      (dropped_load | reset_held),
            .test_enable (scan_en),
            .gated_clk   (clk_dropped)
        );

        always_ff @(posedge clk_dropped or negedge rst_n) begin
            if (!rst_n) begin
                channel_dropped <= '0;
            end else if (dropped_load && !verdict_taken) begin
                channel_dropped <= dropped_field == 8'hFF ? 8'hFF : dropped_field + 8'd1;
            end else begin
                channel_dropped <= '0;
            end
        end

        assign dropped[c] = channel_dropped;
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
