// Registers, overlay masks, frame pairing, history bookkeeping and watchdogs.
module csc_control #(
    parameter int CHANNELS = 3,
    localparam int TAPS = 2 * CHANNELS
) (
    input  logic                    clk,
    input  logic                    rst_n,

    input  logic                    reg_write_valid,
    input  logic [15:0]             reg_address,
    input  logic [23:0]             reg_write_data,     // widest register
    output logic [31:0]             reg_read_data,
    input  logic                    mask_write_valid,
    input  logic [1:0]              mask_write_channel,
    input  logic [254:0]            mask_write_bits,

    input  logic [TAPS-1:0]         frame_start,
    input  logic [TAPS-1:0]         line_end,
    input  logic [TAPS-1:0]         setting_changed,
    input  logic [CHANNELS*10-1:0]  camera_frame_number,
    input  logic [CHANNELS*3-1:0]   camera_frame_slot,
    input  logic [TAPS-1:0]         event_valid,
    input  logic [TAPS-1:0]         event_truncated,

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
    output logic [CHANNELS*10-1:0]  block_threshold,    // taken at display sof
    output logic [CHANNELS*255-1:0] mask,               // taken at display sof

    output logic [CHANNELS-1:0]     pair_valid,
    output logic [CHANNELS*10-1:0]  pair_number,
    output logic [CHANNELS*3-1:0]   pair_slot,
    output logic [CHANNELS*5-1:0]   candidate_valid,    // delay d in bit d-1
    output logic [CHANNELS-1:0]     camera_stalled,
    output logic [CHANNELS-1:0]     camera_geometry_known,
    output logic [CHANNELS*4-1:0]   camera_columns,     // last valid camera frame
    output logic [CHANNELS*5-1:0]   camera_rows,
    output logic [CHANNELS-1:0]     camera_error_seen,
    output logic [CHANNELS-1:0]     display_watchdog
);

    localparam logic [31:0] BLOCK_ID = 32'h4353_4310 + CHANNELS;

    // REGISTERS
    logic [9:0]  block_threshold_setting;
    logic [3:0]  guard_lines;
    logic [23:0] watchdog_cycles;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            channel_enable <= '1;
            edge_threshold <= 10'd64;
            block_threshold_setting <= 10'd64;
            match_limit <= 8'd16;
            max_delay <= 3'd3;
            frozen_margin <= 20'd256;
            guard_lines <= 4'd1;
            watchdog_cycles <= 24'd2_250_000;
            warmup_limit <= 8'd12;
        end else if (reg_write_valid) begin
            case (reg_address)
                16'h0001: channel_enable <= reg_write_data[CHANNELS-1:0];
                16'h0002: edge_threshold <= reg_write_data[9:0];
                16'h0003: block_threshold_setting <= reg_write_data[9:0];
                16'h0004: match_limit <= reg_write_data[7:0];
                16'h0005: max_delay <= reg_write_data[2:0];
                16'h0006: frozen_margin <= reg_write_data[19:0];
                16'h0007: guard_lines <= reg_write_data[3:0];
                16'h0008: watchdog_cycles <= reg_write_data[23:0];
                16'h0009: warmup_limit <= reg_write_data[7:0];
                default: ;
            endcase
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
        logic       geometry_changed;
        logic       end_is_armed;
        logic       end_is_stale;
        logic [5:0] slot_ok;
        logic       armed;
        logic [9:0] armed_number;
        logic       previous_known;
        logic [3:0] previous_columns;
        logic [4:0] previous_rows;

        assign camera_number = camera_frame_number[c*10 +: 10];
        assign camera_slot = camera_frame_slot[c*3 +: 3];
        assign camera_end = fin_end_valid && fin_end_tap == 3'(CAMERA);
        assign camera_clean = !fin_end_truncated && !fin_end_error;
        assign geometry_changed = previous_known
                                  && (fin_end_columns != previous_columns || fin_end_rows != previous_rows);
        assign end_is_armed = armed && fin_end_frame_number == armed_number;
        assign end_is_stale = armed && fin_end_frame_number != armed_number;

        // history restart bookkeeping
        // After a threshold change, ends of older frames can still arrive, so they are ignored until the armed frame ends.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                camera_started <= 1'b0;
                slot_ok <= '0;
                armed <= 1'b0;
                armed_number <= '0;
                previous_known <= 1'b0;
                previous_columns <= '0;
                previous_rows <= '0;
                camera_geometry_known[c] <= 1'b0;
                camera_columns[c*4 +: 4] <= '0;
                camera_rows[c*5 +: 5] <= '0;
                camera_error_seen[c] <= 1'b0;
            end else begin
                if (frame_start[CAMERA]) begin
                    camera_started <= 1'b1;
                end

                if (frame_start[CAMERA] && setting_changed[CAMERA]) begin
                    slot_ok <= '0;
                    armed <= 1'b1;
                    armed_number <= camera_number;
                end else if (camera_end) begin
                    previous_known <= 1'b1;
                    previous_columns <= fin_end_columns;
                    previous_rows <= fin_end_rows;
                    if (end_is_armed) begin
                        armed <= 1'b0;
                    end
                    if (!camera_clean) begin
                        slot_ok <= '0;
                    end else if (!end_is_stale && geometry_changed) begin
                        slot_ok <= 6'(1) << fin_end_frame_slot;
                    end else if (!end_is_stale) begin
                        slot_ok[fin_end_frame_slot] <= 1'b1;
                    end
                    if (camera_clean && !end_is_stale) begin
                        camera_geometry_known[c] <= 1'b1;
                        camera_columns[c*4 +: 4] <= fin_end_columns;
                        camera_rows[c*5 +: 5] <= fin_end_rows;
                    end
                end

                if (camera_end && fin_end_error) begin
                    camera_error_seen[c] <= 1'b1;
                end else if (verdict_judged[c]) begin
                    camera_error_seen[c] <= 1'b0;
                end
            end
        end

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
        logic       guard_reached;
        logic       decide;

        assign guard_reached = line_end[DISPLAY] && lines_seen + 4'd1 == lines_needed;
        // A sof that cuts an undecided frame decides it before the new frame starts.
        assign decide = undecided
                        && (frame_start[DISPLAY]
                            || guard_reached
                            || (event_valid[DISPLAY] && !event_truncated[DISPLAY]));

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                undecided <= 1'b0;
                lines_seen <= '0;
                lines_needed <= 4'd1;
                pair_valid[c] <= 1'b0;
                pair_number[c*10 +: 10] <= '0;
                pair_slot[c*3 +: 3] <= '0;
            end else begin
                if (decide) begin
                    pair_valid[c] <= camera_started || frame_start[CAMERA];
                    pair_number[c*10 +: 10] <= camera_number;
                    pair_slot[c*3 +: 3] <= camera_slot;
                end

                if (frame_start[DISPLAY]) begin
                    undecided <= 1'b1;
                    lines_seen <= '0;
                    lines_needed <= guard_lines == 4'd0 ? 4'd1 : guard_lines;
                end else if (decide) begin
                    undecided <= 1'b0;
                end else if (line_end[DISPLAY]) begin
                    lines_seen <= lines_seen + 4'd1;
                end
            end
        end

        // candidate validity
        logic [4:0] candidate;

        always_comb begin
            for (int d = 1; d <= 5; d++) begin
                logic [3:0] slot;
                slot = {1'b0, pair_slot[c*3 +: 3]} + 4'd6 - 4'(d);
                if (slot >= 4'd6) begin
                    slot = slot - 4'd6;
                end
                candidate[d-1] = pair_valid[c] && slot_ok[slot[2:0]];
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                candidate_valid[c*5 +: 5] <= '0;
            end else begin
                candidate_valid[c*5 +: 5] <= candidate;
            end
        end

        // settings taken at display sof
        logic [254:0] mask_written;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                mask_written <= '0;
                mask[c*255 +: 255] <= '0;
                block_threshold[c*10 +: 10] <= 10'd64;
            end else begin
                if (mask_write_valid && mask_write_channel == 2'(c)) begin
                    mask_written <= mask_write_bits;
                end
                if (frame_start[DISPLAY]) begin
                    mask[c*255 +: 255] <= mask_written;
                    block_threshold[c*10 +: 10] <= block_threshold_setting;
                end
            end
        end
    end

endmodule
