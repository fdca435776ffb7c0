// Registers, overlay masks, frame pairing, history bookkeeping and watchdogs.
module csc_control #(
    parameter int CHANNELS = 3,
    localparam int TAPS = 2 * CHANNELS,
    localparam int RECORDS = 2 * CHANNELS,
    localparam int PAIRS = 4 * CHANNELS
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,

    input  logic                    reg_write_valid,
    input  logic [15:0]             reg_address,
    input  logic [23:0]             reg_write_data,     // widest register
    output logic [31:0]             reg_read_data,
    input  logic                    mask_write_valid,
    input  logic [1:0]              mask_write_channel,
    input  logic [254:0]            mask_write_bits,

    input  logic [TAPS-1:0]         frame_start,
    input  logic [TAPS-1:0]         line_end,
    input  logic [TAPS-1:0]         frame_end,
    input  logic [TAPS-1:0]         setting_changed,
    input  logic [CHANNELS*10-1:0]  camera_frame_number,
    input  logic [CHANNELS*3-1:0]   camera_frame_slot,
    input  logic [CHANNELS*10-1:0]  display_frame_number,

    input  logic                    fin_end_valid,
    input  logic [2:0]              fin_end_tap,
    input  logic                    fin_end_truncated,
    input  logic                    fin_end_error,
    input  logic [3:0]              fin_end_columns,
    input  logic [4:0]              fin_end_rows,
    input  logic [9:0]              fin_end_frame_number,
    input  logic [2:0]              fin_end_frame_slot,

    input  logic [CHANNELS-1:0]     verdict_judged,
    input  logic [CHANNELS-1:0]     alarm_bits,

    output logic [CHANNELS-1:0]     channel_enable,
    output logic [9:0]              edge_threshold,
    output logic [7:0]              match_limit,
    output logic [2:0]              max_delay,
    output logic [19:0]             frozen_margin,
    output logic [7:0]              warmup_limit,
    output logic [RECORDS*10-1:0]   block_threshold,    // record 2c + frame parity
    output logic [RECORDS*255-1:0]  mask,

    output logic [PAIRS-1:0]        pair_valid,         // pairing 2c + parity, then 2C + 2c + parity for frame number bit 1
    output logic [PAIRS*10-1:0]     pair_number,
    output logic [PAIRS*3-1:0]      pair_slot,
    output logic [PAIRS*5-1:0]      candidate_valid,    // delay d in bit d-1
    output logic [CHANNELS-1:0]     camera_stalled,
    output logic [CHANNELS-1:0]     camera_geometry_known,
    output logic [CHANNELS*4-1:0]   camera_columns,     // last valid camera frame
    output logic [CHANNELS*5-1:0]   camera_rows,
    output logic [CHANNELS-1:0]     camera_error_seen,
    output logic [CHANNELS-1:0]     display_watchdog
);

    localparam logic [31:0] BLOCK_ID = 32'h4353_4310 + CHANNELS;

    // Delay d is valid when camera frame p - d lies in the channel's run of valid frames, newest - span
    // to newest. The slot of p - d may hold a newer frame by then, which must not count for p - d.
    // The window is taken on p - newest as a signed number, so that one subtraction serves all delays.
    function automatic logic [4:0] candidates_of(input logic paired,
                                                 input logic [9:0] paired_number,
                                                 input logic known,
                                                 input logic [9:0] newest,
                                                 input logic [8:0] span);
        logic [4:0] result;
        logic signed [10:0] ahead;
        logic signed [10:0] reach;
        ahead = 11'(signed'(paired_number - newest));
        reach = ahead + $signed({2'b00, span});
        for (int d = 1; d <= 5; d++) begin
            result[d-1] = paired && known && ahead <= 11'(d) && reach >= 11'(d);
        end
        return result;
    endfunction

    // REGISTERS
    logic [9:0]  block_threshold_setting;
    logic [3:0]  guard_lines;
    logic [23:0] watchdog_cycles;

    // narrow registers keep their muxes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            channel_enable <= '1;
            max_delay <= 3'd3;
            guard_lines <= 4'd1;
        end else if (reg_write_valid) begin
            case (reg_address)
                16'h0001: channel_enable <= reg_write_data[CHANNELS-1:0];
                16'h0005: max_delay <= reg_write_data[2:0];
                16'h0007: guard_lines <= reg_write_data[3:0];
                default: ;
            endcase
        end
    end

    logic write_edge_threshold;
    logic write_block_threshold;
    logic write_match_limit;
    logic write_frozen_margin;
    logic write_watchdog_cycles;
    logic write_warmup_limit;
    logic clk_edge_threshold;
    logic clk_block_threshold;
    logic clk_match_limit;
    logic clk_frozen_margin;
    logic clk_watchdog_cycles;
    logic clk_warmup_limit;

    assign write_edge_threshold = reg_write_valid && reg_address == 16'h0002;
    assign write_block_threshold = reg_write_valid && reg_address == 16'h0003;
    assign write_match_limit = reg_write_valid && reg_address == 16'h0004;
    assign write_frozen_margin = reg_write_valid && reg_address == 16'h0006;
    assign write_watchdog_cycles = reg_write_valid && reg_address == 16'h0008;
    assign write_warmup_limit = reg_write_valid && reg_address == 16'h0009;

    // Every gate also opens while rst_n is low, so that a simulation that starts
    // with rst_n already low, and sees no falling edge, still clears its registers.
    csc_clock_gate u_gate_edge_threshold (
        .clk         (clk),
        .enable      (write_edge_threshold || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (clk_edge_threshold)
    );

    csc_clock_gate u_gate_block_threshold (
        .clk         (clk),
        .enable      (write_block_threshold || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (clk_block_threshold)
    );

    csc_clock_gate u_gate_match_limit (
        .clk         (clk),
        .enable      (write_match_limit || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (clk_match_limit)
    );

    csc_clock_gate u_gate_frozen_margin (
        .clk         (clk),
        .enable      (write_frozen_margin || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (clk_frozen_margin)
    );

    csc_clock_gate u_gate_watchdog_cycles (
        .clk         (clk),
        .enable      (write_watchdog_cycles || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (clk_watchdog_cycles)
    );

    csc_clock_gate u_gate_warmup_limit (
        .clk         (clk),
        .enable      (write_warmup_limit || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (clk_warmup_limit)
    );

    always_ff @(posedge clk_edge_threshold or negedge rst_n) begin
        if (!rst_n) begin
            edge_threshold <= 10'd64;
        end else begin
            edge_threshold <= reg_write_data[9:0];
        end
    end

    always_ff @(posedge clk_block_threshold or negedge rst_n) begin
        if (!rst_n) begin
            block_threshold_setting <= 10'd64;
        end else begin
            block_threshold_setting <= reg_write_data[9:0];
        end
    end

    always_ff @(posedge clk_match_limit or negedge rst_n) begin
        if (!rst_n) begin
            match_limit <= 8'd16;
        end else begin
            match_limit <= reg_write_data[7:0];
        end
    end

    always_ff @(posedge clk_frozen_margin or negedge rst_n) begin
        if (!rst_n) begin
            frozen_margin <= 20'd256;
        end else begin
            frozen_margin <= reg_write_data[19:0];
        end
    end

    always_ff @(posedge clk_watchdog_cycles or negedge rst_n) begin
        if (!rst_n) begin
            watchdog_cycles <= 24'd2_250_000;
        end else begin
            watchdog_cycles <= reg_write_data[23:0];
        end
    end

    always_ff @(posedge clk_warmup_limit or negedge rst_n) begin
        if (!rst_n) begin
            warmup_limit <= 8'd12;
        end else begin
            warmup_limit <= reg_write_data[7:0];
        end
    end

    always_comb begin
        reg_read_data = '0;
        case (reg_address)
            16'h0000: reg_read_data = BLOCK_ID;
            16'h0001: reg_read_data[CHANNELS-1:0] = channel_enable;
            16'h0002: reg_read_data[9:0] = edge_threshold;
            16'h0003: reg_read_data[9:0] = block_threshold_setting;
            16'h0004: reg_read_data[7:0] = match_limit;
            16'h0005: reg_read_data[2:0] = max_delay;
            16'h0006: reg_read_data[19:0] = frozen_margin;
            16'h0007: reg_read_data[3:0] = guard_lines;
            16'h0008: reg_read_data[23:0] = watchdog_cycles;
            16'h0009: reg_read_data[7:0] = warmup_limit;
            16'h000A: reg_read_data[CHANNELS-1:0] = alarm_bits;
            default: ;
        endcase
    end

    // WATCHDOGS
    logic [TAPS-1:0] watchdog_expired;

    for (genvar t = 0; t < TAPS; t++) begin : g_watchdog
        logic [23:0] count;
        logic [23:0] count_next;

        assign count_next = count + 24'd1;
        assign watchdog_expired[t] = channel_enable[t/2] && !frame_start[t] && count_next >= watchdog_cycles;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                count <= '0;
            end else if (!channel_enable[t/2] || frame_start[t] || watchdog_expired[t]) begin
                count <= '0;
            end else begin
                count <= count_next;
            end
        end
    end

    // CHANNELS
    for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
        localparam int CAMERA = 2 * c;
        localparam int DISPLAY = 2 * c + 1;

        logic [9:0] camera_number;
        logic [2:0] camera_slot;
        logic       camera_started;
        logic       camera_end;
        logic       camera_clean;
        logic       restart;
        logic       camera_take;
        logic       geometry_changed;
        logic       end_is_armed;
        logic       end_is_stale;
        logic       end_lost;
        logic [9:0] armed_after;
        logic       armed_lost;
        logic       armed_live;
        logic       history_valid;          // some frame is valid since the last restart
        logic [9:0] history_newest;         // newest valid frame
        logic [8:0] history_span;           // valid frames before it, saturating
        logic       history_first;          // this end starts the run of valid frames
        logic       armed;
        logic [9:0] armed_number;
        logic       last_end_known;
        logic [9:0] next_end_number;        // number of the camera end that follows the last one
        logic       previous_known;
        logic [3:0] previous_columns;
        logic [4:0] previous_rows;
        logic       geometry_known;
        logic [3:0] geometry_columns;
        logic [4:0] geometry_rows;
        logic       clk_armed;
        logic       clk_previous;
        logic       clk_geometry;
        logic       clk_last_end;

        assign camera_number = camera_frame_number[c*10 +: 10];
        assign camera_slot = camera_frame_slot[c*3 +: 3];
        assign camera_end = fin_end_valid && fin_end_tap == 3'(CAMERA);
        assign camera_clean = !fin_end_truncated && !fin_end_error;
        assign restart = frame_start[CAMERA] && setting_changed[CAMERA];
        assign camera_take = camera_end && !restart;
        assign geometry_changed = previous_known
                                  && (fin_end_columns != previous_columns || fin_end_rows != previous_rows);
        assign end_is_armed = armed_live && fin_end_frame_number == armed_number;
        assign end_is_stale = armed_live && fin_end_frame_number != armed_number;

        // ends lost ahead of this one
        // Ends that a full queue lost show as a gap in the frame numbers. They count as one error end
        // just before the arriving one, which may clear the armed frame if that frame was among them.
        // The armed frame is lost when it lies before the arriving end, which a lost run of far
        // fewer than 512 frames lets the difference's top bit tell.
        assign end_lost = last_end_known && fin_end_frame_number != next_end_number;
        assign armed_after = fin_end_frame_number - armed_number - 10'd1;
        assign armed_lost = armed && end_lost && !armed_after[9];
        assign armed_live = armed && !armed_lost;

        // history restart bookkeeping
        // After a threshold change, ends of older frames can still arrive, so they are ignored until the armed frame ends.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                camera_started <= 1'b0;
                history_valid <= 1'b0;
                armed <= 1'b0;
                camera_error_seen[c] <= 1'b0;
            end else begin
                if (frame_start[CAMERA]) begin
                    camera_started <= 1'b1;
                end

                if (restart) begin
                    history_valid <= 1'b0;
                    armed <= 1'b1;
                end else if (camera_end) begin
                    if (end_is_armed || armed_lost) begin
                        armed <= 1'b0;
                    end
                    if (!camera_clean) begin
                        history_valid <= 1'b0;
                    end else if (!end_is_stale) begin
                        history_valid <= 1'b1;
                    end else if (end_lost) begin
                        history_valid <= 1'b0;
                    end
                end

                if (camera_end && (fin_end_error || end_lost)) begin
                    camera_error_seen[c] <= 1'b1;
                end else if (verdict_judged[c]) begin
                    camera_error_seen[c] <= 1'b0;
                end
            end
        end

        csc_clock_gate u_gate_armed (
            .clk         (clk),
            .enable      (restart || !rst_n),
            .test_enable (scan_en),
            .gated_clk   (clk_armed)
        );

        csc_clock_gate u_gate_previous (
            .clk         (clk),
            .enable      (camera_take || !rst_n),
            .test_enable (scan_en),
            .gated_clk   (clk_previous)
        );

        csc_clock_gate u_gate_geometry (
            .clk         (clk),
            .enable      ((camera_take && camera_clean && !end_is_stale) || !rst_n),
            .test_enable (scan_en),
            .gated_clk   (clk_geometry)
        );

        csc_clock_gate u_gate_last_end (
            .clk         (clk),
            .enable      (camera_end || !rst_n),
            .test_enable (scan_en),
            .gated_clk   (clk_last_end)
        );

        always_ff @(posedge clk_armed or negedge rst_n) begin
            if (!rst_n) begin
                armed_number <= '0;
            end else begin
                armed_number <= camera_number;
            end
        end

        always_ff @(posedge clk_previous or negedge rst_n) begin
            if (!rst_n) begin
                previous_known <= 1'b0;
                previous_columns <= '0;
                previous_rows <= '0;
            end else begin
                previous_known <= 1'b1;
                previous_columns <= fin_end_columns;
                previous_rows <= fin_end_rows;
            end
        end

        // A geometry change or lost ends start the run at this frame, as does any clean end after a restart.
        assign history_first = geometry_changed || end_lost || !history_valid;

        always_ff @(posedge clk_geometry or negedge rst_n) begin
            if (!rst_n) begin
                geometry_known <= 1'b0;
                geometry_columns <= '0;
                geometry_rows <= '0;
                history_newest <= '0;
                history_span <= '0;
            end else begin
                geometry_known <= 1'b1;
                geometry_columns <= fin_end_columns;
                geometry_rows <= fin_end_rows;
                history_newest <= fin_end_frame_number;
                if (history_first) begin
                    history_span <= '0;
                end else if (history_span != 9'd511) begin
                    history_span <= history_span + 9'd1;
                end
            end
        end

        always_ff @(posedge clk_last_end or negedge rst_n) begin
            if (!rst_n) begin
                last_end_known <= 1'b0;
                next_end_number <= '0;
            end else begin
                last_end_known <= 1'b1;
                next_end_number <= fin_end_frame_number + 10'd1;
            end
        end

        assign camera_geometry_known[c] = geometry_known;
        assign camera_columns[c*4 +: 4] = geometry_columns;
        assign camera_rows[c*5 +: 5] = geometry_rows;

        // stalled camera
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                camera_stalled[c] <= 1'b0;
            end else if (frame_start[CAMERA]) begin
                camera_stalled[c] <= 1'b0;
            end else if (watchdog_expired[CAMERA]) begin
                camera_stalled[c] <= 1'b1;
            end
        end

        assign display_watchdog[c] = watchdog_expired[DISPLAY];

        // frame pairing
        logic       undecided;
        logic [3:0] lines_seen;
        logic [3:0] lines_needed;
        logic       guard_due;          // the next line end is the guard line
        logic       guard_reached;
        logic       decide;
        logic       decide_own;
        logic       display_parity;
        logic [1:0] display_index;
        logic [1:0] decide_index;

        assign guard_reached = line_end[DISPLAY] && guard_due;
        // A sof that cuts an undecided frame decides it before the new frame starts.
        assign decide = undecided
                        && (frame_start[DISPLAY]
                            || guard_reached
                            || frame_end[DISPLAY]);
        // A frame whose sof beat is also its eof is decided on that beat, beside the frame it cuts.
        assign decide_own = frame_start[DISPLAY] && frame_end[DISPLAY];
        assign display_parity = display_frame_number[c*10];
        assign display_index = display_frame_number[c*10 +: 2];
        // The lane shows the new number with its start pulse, so a frame cut by that sof is the record before.
        assign decide_index = frame_start[DISPLAY] ? display_index - 2'd1 : display_index;

        // The guard compare is taken a line ahead to keep it out of the record gates' enable.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                undecided <= 1'b0;
                lines_seen <= '0;
                lines_needed <= 4'd1;
                guard_due <= 1'b1;
            end else begin
                if (frame_start[DISPLAY]) begin
                    undecided <= !frame_end[DISPLAY];
                    lines_seen <= '0;
                    lines_needed <= guard_lines == 4'd0 ? 4'd1 : guard_lines;
                    guard_due <= guard_lines[3:1] == 3'd0;
                end else if (decide) begin
                    undecided <= 1'b0;
                end else if (line_end[DISPLAY]) begin
                    lines_seen <= lines_seen + 4'd1;
                    guard_due <= lines_seen + 4'd2 == lines_needed;
                end
            end
        end

        // Each display frame keeps its own record until it is judged, because a late or cut frame
        // is judged after the next frame has started.
        logic [254:0] mask_written;
        logic         clk_mask_written;

        csc_clock_gate u_gate_mask_written (
            .clk         (clk),
            .enable      ((mask_write_valid && mask_write_channel == 2'(c)) || !rst_n),
            .test_enable (scan_en),
            .gated_clk   (clk_mask_written)
        );

        always_ff @(posedge clk_mask_written or negedge rst_n) begin
            if (!rst_n) begin
                mask_written <= '0;
            end else begin
                mask_written <= mask_write_bits;
            end
        end

        for (genvar p = 0; p < 2; p++) begin : g_record
            localparam int R = 2 * c + p;
            localparam int Q = R;

            logic         record_valid;
            logic [9:0]   record_number;
            logic [2:0]   record_slot;
            logic [254:0] record_mask;
            logic [9:0]   record_threshold;
            logic         clk_pair;
            logic         clk_mask;

            csc_clock_gate u_gate_pair (
                .clk         (clk),
                .enable      ((decide && decide_index == 2'(p)) || (decide_own && display_index == 2'(p)) || !rst_n),
                .test_enable (scan_en),
                .gated_clk   (clk_pair)
            );

            always_ff @(posedge clk_pair or negedge rst_n) begin
                if (!rst_n) begin
                    record_valid <= 1'b0;
                    record_number <= '0;
                    record_slot <= '0;
                end else begin
                    record_valid <= camera_started || frame_start[CAMERA];
                    record_number <= camera_number;
                    record_slot <= camera_slot;
                end
            end

            assign pair_valid[Q] = record_valid;
            assign pair_number[Q*10 +: 10] = record_number;
            assign pair_slot[Q*3 +: 3] = record_slot;

            // candidate validity
            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    candidate_valid[Q*5 +: 5] <= '0;
                end else begin
                    candidate_valid[Q*5 +: 5] <= candidates_of(record_valid, record_number, history_valid, history_newest, history_span);
                end
            end

            // settings taken at display sof
            csc_clock_gate u_gate_mask (
                .clk         (clk),
                .enable      ((frame_start[DISPLAY] && display_parity == 1'(p)) || !rst_n),
                .test_enable (scan_en),
                .gated_clk   (clk_mask)
            );

            always_ff @(posedge clk_mask or negedge rst_n) begin
                if (!rst_n) begin
                    record_mask <= '0;
                    record_threshold <= 10'd64;
                end else begin
                    record_mask <= mask_written;
                    record_threshold <= block_threshold_setting;
                end
            end

            assign mask[R*255 +: 255] = record_mask;
            assign block_threshold[R*10 +: 10] = record_threshold;
        end

        // Pairings 2 and 3 have no mask record of their own. Frames two apart share the parity's.
        for (genvar p = 2; p < 4; p++) begin : g_pair
            localparam int Q = RECORDS + 2 * c + p - 2;

            logic       record_valid;
            logic [9:0] record_number;
            logic [2:0] record_slot;
            logic       clk_pair;

            csc_clock_gate u_gate_pair (
                .clk         (clk),
                .enable      ((decide && decide_index == 2'(p)) || (decide_own && display_index == 2'(p)) || !rst_n),
                .test_enable (scan_en),
                .gated_clk   (clk_pair)
            );

            always_ff @(posedge clk_pair or negedge rst_n) begin
                if (!rst_n) begin
                    record_valid <= 1'b0;
                    record_number <= '0;
                    record_slot <= '0;
                end else begin
                    record_valid <= camera_started || frame_start[CAMERA];
                    record_number <= camera_number;
                    record_slot <= camera_slot;
                end
            end

            assign pair_valid[Q] = record_valid;
            assign pair_number[Q*10 +: 10] = record_number;
            assign pair_slot[Q*3 +: 3] = record_slot;

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    candidate_valid[Q*5 +: 5] <= '0;
                end else begin
                    candidate_valid[Q*5 +: 5] <= candidates_of(record_valid, record_number, history_valid, history_newest, history_span);
                end
            end
        end
    end

endmodule
