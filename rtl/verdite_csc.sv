// Camera-to-display signature checker, top level.
module verdite_csc #(
    parameter int CHANNELS = 3
) (
    input  logic                    core_clk,
    input  logic                    core_rst_n,

    input  logic [CHANNELS-1:0]     cam_valid,
    input  logic [CHANNELS-1:0]     cam_sof,
    input  logic [CHANNELS-1:0]     cam_eol,
    input  logic [CHANNELS-1:0]     cam_eof,
    input  logic [CHANNELS*48-1:0]  cam_pixels,
    input  logic [CHANNELS-1:0]     disp_valid,
    input  logic [CHANNELS-1:0]     disp_sof,
    input  logic [CHANNELS-1:0]     disp_eol,
    input  logic [CHANNELS-1:0]     disp_eof,
    input  logic [CHANNELS*48-1:0]  disp_pixels,

    input  logic                    fabric_clk,
    input  logic                    fabric_rst_n,
    input  logic                    msg_in_valid,
    input  logic [31:0]             msg_in_data,
    input  logic                    msg_in_last,
    output logic                    msg_in_ready,
    output logic                    msg_out_valid,
    output logic [31:0]             msg_out_data,
    output logic                    msg_out_last,
    input  logic                    msg_out_ready,

    output logic                    alarm,

    input  logic                    test_mode,
    input  logic                    scan_en,
    input  logic [15:0]             scan_in,
    output logic [15:0]             scan_out
);

    localparam int TAPS = 2 * CHANNELS;
    localparam int RECORDS = 2 * CHANNELS;     // two display frames a channel
    localparam int PAIRS = 4 * CHANNELS;       // four display frame pairings a channel

    // scan chains are stitched after placement
    assign scan_out = '0;

    // CORE RESET
    logic rst_n;

    csc_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (rst_n)
    );

    // SETTINGS
    logic [CHANNELS-1:0]     channel_enable;
    logic [9:0]              edge_threshold;
    logic [7:0]              match_limit;
    logic [2:0]              max_delay;
    logic [19:0]             frozen_margin;
    logic [7:0]              warmup_limit;
    logic [RECORDS*10-1:0]   block_threshold;
    logic [RECORDS*255-1:0]  mask;

    // LANES
    logic [TAPS-1:0]     frame_start;
    logic [TAPS-1:0]     line_end;
    logic [TAPS-1:0]     frame_end;
    logic [TAPS-1:0]     setting_changed;
    logic [TAPS*10-1:0]  frame_number;
    logic [TAPS*3-1:0]   frame_slot;
    logic [TAPS-1:0]     flush_pending;
    logic [TAPS*15-1:0]  flush_luma;
    logic [TAPS*8-1:0]   flush_edges;
    logic [TAPS*136-1:0] flush_bins;
    logic [TAPS*4-1:0]   flush_column;
    logic [TAPS*5-1:0]   flush_row;
    logic [TAPS-1:0]     flush_row_start;
    logic [TAPS*10-1:0]  flush_frame_number;
    logic [TAPS*3-1:0]   flush_frame_slot;
    logic [TAPS-1:0]     flush_taken;
    logic [TAPS-1:0]     event_valid;
    logic [TAPS-1:0]     event_truncated;
    logic [TAPS-1:0]     event_error;
    logic [TAPS*4-1:0]   event_columns;
    logic [TAPS*5-1:0]   event_rows;
    logic [TAPS*7-1:0]   event_last_lines;
    logic [TAPS*10-1:0]  event_frame_number;
    logic [TAPS*3-1:0]   event_frame_slot;

    logic [CHANNELS*10-1:0] camera_frame_number;
    logic [CHANNELS*3-1:0]  camera_frame_slot;
    logic [CHANNELS*10-1:0] display_frame_number;

    for (genvar t = 0; t < TAPS; t++) begin : g_lane
        localparam int CHANNEL = t / 2;
        localparam bit DISPLAY = t % 2 == 1;

        csc_lane #(
            .TAP (t)
        ) u_lane (
            .clk                (core_clk),
            .rst_n              (rst_n),
            .scan_en            (scan_en),
            .tap_valid          (DISPLAY ? disp_valid[CHANNEL] : cam_valid[CHANNEL]),
            .tap_sof            (DISPLAY ? disp_sof[CHANNEL] : cam_sof[CHANNEL]),
            .tap_eol            (DISPLAY ? disp_eol[CHANNEL] : cam_eol[CHANNEL]),
            .tap_eof            (DISPLAY ? disp_eof[CHANNEL] : cam_eof[CHANNEL]),
            .tap_pixels         (DISPLAY ? disp_pixels[CHANNEL*48 +: 48] : cam_pixels[CHANNEL*48 +: 48]),
            .edge_threshold     (edge_threshold),
            .frame_start        (frame_start[t]),
            .line_end           (line_end[t]),
            .frame_end          (frame_end[t]),
            .setting_changed    (setting_changed[t]),
            .frame_number       (frame_number[t*10 +: 10]),
            .frame_slot         (frame_slot[t*3 +: 3]),
            .flush_pending      (flush_pending[t]),
            .flush_luma         (flush_luma[t*15 +: 15]),
            .flush_edges        (flush_edges[t*8 +: 8]),
            .flush_bins         (flush_bins[t*136 +: 136]),
            .flush_column       (flush_column[t*4 +: 4]),
            .flush_row          (flush_row[t*5 +: 5]),
            .flush_row_start    (flush_row_start[t]),
            .flush_frame_number (flush_frame_number[t*10 +: 10]),
            .flush_frame_slot   (flush_frame_slot[t*3 +: 3]),
            .flush_taken        (flush_taken[t]),
            .event_valid        (event_valid[t]),
            .event_truncated    (event_truncated[t]),
            .event_error        (event_error[t]),
            .event_columns      (event_columns[t*4 +: 4]),
            .event_rows         (event_rows[t*5 +: 5]),
            .event_last_lines   (event_last_lines[t*7 +: 7]),
            .event_frame_number (event_frame_number[t*10 +: 10]),
            .event_frame_slot   (event_frame_slot[t*3 +: 3])
        );
    end

    for (genvar c = 0; c < CHANNELS; c++) begin : g_channel_numbers
        assign camera_frame_number[c*10 +: 10] = frame_number[(2*c)*10 +: 10];
        assign camera_frame_slot[c*3 +: 3] = frame_slot[(2*c)*3 +: 3];
        assign display_frame_number[c*10 +: 10] = frame_number[(2*c+1)*10 +: 10];
    end

    // SUM MEMORY AND FINALIZER
    logic        hand_valid;
    logic [3:0]  hand_index;
    logic [31:0] hand_word;
    logic [2:0]  hand_tap;
    logic [7:0]  hand_block;
    logic [6:0]  hand_lines;
    logic [9:0]  hand_frame_number;
    logic [2:0]  hand_frame_slot;
    logic        end_valid;
    logic [2:0]  end_tap;
    logic        end_truncated;
    logic        end_late;
    logic        end_error;
    logic [3:0]  end_columns;
    logic [4:0]  end_rows;
    logic [9:0]  end_frame_number;
    logic [2:0]  end_frame_slot;

    csc_sum_memory #(
        .CHANNELS (CHANNELS)
    ) u_sum_memory (
        .clk                (core_clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .frame_start        (frame_start),
        .flush_pending      (flush_pending),
        .flush_luma         (flush_luma),
        .flush_edges        (flush_edges),
        .flush_bins         (flush_bins),
        .flush_column       (flush_column),
        .flush_row          (flush_row),
        .flush_row_start    (flush_row_start),
        .flush_frame_number (flush_frame_number),
        .flush_frame_slot   (flush_frame_slot),
        .flush_taken        (flush_taken),
        .event_valid        (event_valid),
        .event_truncated    (event_truncated),
        .event_error        (event_error),
        .event_columns      (event_columns),
        .event_rows         (event_rows),
        .event_last_lines   (event_last_lines),
        .event_frame_number (event_frame_number),
        .event_frame_slot   (event_frame_slot),
        .hand_valid         (hand_valid),
        .hand_index         (hand_index),
        .hand_word          (hand_word),
        .hand_tap           (hand_tap),
        .hand_block         (hand_block),
        .hand_lines         (hand_lines),
        .hand_frame_number  (hand_frame_number),
        .hand_frame_slot    (hand_frame_slot),
        .end_valid          (end_valid),
        .end_tap            (end_tap),
        .end_truncated      (end_truncated),
        .end_late           (end_late),
        .end_error          (end_error),
        .end_columns        (end_columns),
        .end_rows           (end_rows),
        .end_frame_number   (end_frame_number),
        .end_frame_slot     (end_frame_slot)
    );

    logic        fin_end_valid;
    logic [2:0]  fin_end_tap;
    logic        fin_end_truncated;
    logic        fin_end_late;
    logic        fin_end_error;
    logic [3:0]  fin_end_columns;
    logic [4:0]  fin_end_rows;
    logic [9:0]  fin_end_frame_number;
    logic [2:0]  fin_end_frame_slot;
    logic        sig_valid;
    logic [2:0]  sig_tap;
    logic [7:0]  sig_block;
    logic [9:0]  sig_frame_number;
    logic [2:0]  sig_frame_slot;
    logic [63:0] sig_data;

    csc_finalizer u_finalizer (
        .clk                  (core_clk),
        .rst_n                (rst_n),
        .scan_en              (scan_en),
        .hand_valid           (hand_valid),
        .hand_index           (hand_index),
        .hand_word            (hand_word),
        .hand_tap             (hand_tap),
        .hand_block           (hand_block),
        .hand_lines           (hand_lines),
        .hand_frame_number    (hand_frame_number),
        .hand_frame_slot      (hand_frame_slot),
        .end_valid            (end_valid),
        .end_tap              (end_tap),
        .end_truncated        (end_truncated),
        .end_late             (end_late),
        .end_error            (end_error),
        .end_columns          (end_columns),
        .end_rows             (end_rows),
        .end_frame_number     (end_frame_number),
        .end_frame_slot       (end_frame_slot),
        .fin_end_valid        (fin_end_valid),
        .fin_end_tap          (fin_end_tap),
        .fin_end_truncated    (fin_end_truncated),
        .fin_end_late         (fin_end_late),
        .fin_end_error        (fin_end_error),
        .fin_end_columns      (fin_end_columns),
        .fin_end_rows         (fin_end_rows),
        .fin_end_frame_number (fin_end_frame_number),
        .fin_end_frame_slot   (fin_end_frame_slot),
        .sig_valid            (sig_valid),
        .sig_tap              (sig_tap),
        .sig_block            (sig_block),
        .sig_frame_number     (sig_frame_number),
        .sig_frame_slot       (sig_frame_slot),
        .sig_data             (sig_data)
    );

    // CONTROL
    logic                   reg_write_valid;
    logic [15:0]            reg_address;
    logic [31:0]            reg_write_data;
    logic [31:0]            reg_read_data;
    logic                   mask_write_valid;
    logic [1:0]             mask_write_channel;
    logic [254:0]           mask_write_bits;
    logic [PAIRS-1:0]       pair_valid;
    logic [PAIRS*10-1:0]    pair_number;
    logic [PAIRS*3-1:0]     pair_slot;
    logic [PAIRS*5-1:0]     candidate_valid;
    logic [CHANNELS-1:0]    camera_stalled;
    logic [CHANNELS-1:0]    camera_geometry_known;
    logic [CHANNELS*4-1:0]  camera_columns;
    logic [CHANNELS*5-1:0]  camera_rows;
    logic [CHANNELS-1:0]    camera_error_seen;
    logic [CHANNELS-1:0]    display_watchdog;
    logic [CHANNELS-1:0]    verdict_judged;
    logic [CHANNELS-1:0]    alarm_bits;

    csc_control #(
        .CHANNELS (CHANNELS)
    ) u_control (
        .clk                   (core_clk),
        .rst_n                 (rst_n),
        .scan_en               (scan_en),
        .reg_write_valid       (reg_write_valid),
        .reg_address           (reg_address),
        .reg_write_data        (reg_write_data[23:0]),
        .reg_read_data         (reg_read_data),
        .mask_write_valid      (mask_write_valid),
        .mask_write_channel    (mask_write_channel),
        .mask_write_bits       (mask_write_bits),
        .frame_start           (frame_start),
        .line_end              (line_end),
        .frame_end             (frame_end),
        .setting_changed       (setting_changed),
        .camera_frame_number   (camera_frame_number),
        .camera_frame_slot     (camera_frame_slot),
        .display_frame_number  (display_frame_number),
        .fin_end_valid         (fin_end_valid),
        .fin_end_tap           (fin_end_tap),
        .fin_end_truncated     (fin_end_truncated),
        .fin_end_error         (fin_end_error),
        .fin_end_columns       (fin_end_columns),
        .fin_end_rows          (fin_end_rows),
        .fin_end_frame_number  (fin_end_frame_number),
        .fin_end_frame_slot    (fin_end_frame_slot),
        .verdict_judged        (verdict_judged),
        .alarm_bits            (alarm_bits),
        .channel_enable        (channel_enable),
        .edge_threshold        (edge_threshold),
        .match_limit           (match_limit),
        .max_delay             (max_delay),
        .frozen_margin         (frozen_margin),
        .warmup_limit          (warmup_limit),
        .block_threshold       (block_threshold),
        .mask                  (mask),
        .pair_valid            (pair_valid),
        .pair_number           (pair_number),
        .pair_slot             (pair_slot),
        .candidate_valid       (candidate_valid),
        .camera_stalled        (camera_stalled),
        .camera_geometry_known (camera_geometry_known),
        .camera_columns        (camera_columns),
        .camera_rows           (camera_rows),
        .camera_error_seen     (camera_error_seen),
        .display_watchdog      (display_watchdog)
    );

    // HISTORY AND MATCHER
    localparam int TAG_WIDTH = 70;

    logic                 history_write_valid;
    logic [1:0]           history_write_channel;
    logic [2:0]           history_write_slot;
    logic [7:0]           history_write_block;
    logic [63:0]          history_write_data;
    logic                 history_read_valid;
    logic [1:0]           history_read_channel;
    logic [2:0]           history_read_slot;
    logic [7:0]           history_read_block;
    logic [TAG_WIDTH-1:0] history_read_tag;
    logic                 history_read_accept;
    logic                 history_result_valid;
    logic [63:0]          history_result_data;
    logic [TAG_WIDTH-1:0] history_result_tag;
    logic                 verdict_valid;
    logic [127:0]         verdict_words;
    logic                 verdict_taken;
    logic                 verdict_dropped;

    csc_history #(
        .CHANNELS  (CHANNELS),
        .TAG_WIDTH (TAG_WIDTH)
    ) u_history (
        .clk           (core_clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .write_valid   (history_write_valid),
        .write_channel (history_write_channel),
        .write_slot    (history_write_slot),
        .write_block   (history_write_block),
        .write_data    (history_write_data),
        .read_valid    (history_read_valid),
        .read_channel  (history_read_channel),
        .read_slot     (history_read_slot),
        .read_block    (history_read_block),
        .read_tag      (history_read_tag),
        .read_accept   (history_read_accept),
        .result_valid  (history_result_valid),
        .result_data   (history_result_data),
        .result_tag    (history_result_tag)
    );

    csc_matcher #(
        .CHANNELS (CHANNELS)
    ) u_matcher (
        .clk                   (core_clk),
        .rst_n                 (rst_n),
        .scan_en               (scan_en),
        .sig_valid             (sig_valid),
        .sig_tap               (sig_tap),
        .sig_block             (sig_block),
        .sig_frame_number      (sig_frame_number),
        .sig_frame_slot        (sig_frame_slot),
        .sig_data              (sig_data),
        .fin_end_valid         (fin_end_valid),
        .fin_end_tap           (fin_end_tap),
        .fin_end_truncated     (fin_end_truncated),
        .fin_end_late          (fin_end_late),
        .fin_end_error         (fin_end_error),
        .fin_end_columns       (fin_end_columns),
        .fin_end_rows          (fin_end_rows),
        .fin_end_frame_number  (fin_end_frame_number),
        .channel_enable        (channel_enable),
        .match_limit           (match_limit),
        .max_delay             (max_delay),
        .frozen_margin         (frozen_margin),
        .warmup_limit          (warmup_limit),
        .block_threshold       (block_threshold),
        .mask                  (mask),
        .pair_valid            (pair_valid),
        .pair_number           (pair_number),
        .pair_slot             (pair_slot),
        .candidate_valid       (candidate_valid),
        .camera_stalled        (camera_stalled),
        .camera_geometry_known (camera_geometry_known),
        .camera_columns        (camera_columns),
        .camera_rows           (camera_rows),
        .camera_error_seen     (camera_error_seen),
        .display_watchdog      (display_watchdog),
        .display_frame_number  (display_frame_number),
        .verdict_judged        (verdict_judged),
        .history_write_valid   (history_write_valid),
        .history_write_channel (history_write_channel),
        .history_write_slot    (history_write_slot),
        .history_write_block   (history_write_block),
        .history_write_data    (history_write_data),
        .history_read_valid    (history_read_valid),
        .history_read_channel  (history_read_channel),
        .history_read_slot     (history_read_slot),
        .history_read_block    (history_read_block),
        .history_read_tag      (history_read_tag),
        .history_read_accept   (history_read_accept),
        .history_result_valid  (history_result_valid),
        .history_result_data   (history_result_data),
        .history_result_tag    (history_result_tag),
        .verdict_valid         (verdict_valid),
        .verdict_words         (verdict_words),
        .verdict_taken         (verdict_taken),
        .verdict_dropped       (verdict_dropped),
        .alarm_bits            (alarm_bits),
        .alarm                 (alarm)
    );

    // LINK
    csc_link #(
        .CHANNELS (CHANNELS)
    ) u_link (
        .core_clk           (core_clk),
        .core_rst_pin_n     (core_rst_n),
        .fabric_clk         (fabric_clk),
        .fabric_rst_pin_n   (fabric_rst_n),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .msg_in_valid       (msg_in_valid),
        .msg_in_data        (msg_in_data),
        .msg_in_last        (msg_in_last),
        .msg_in_ready       (msg_in_ready),
        .msg_out_valid      (msg_out_valid),
        .msg_out_data       (msg_out_data),
        .msg_out_last       (msg_out_last),
        .msg_out_ready      (msg_out_ready),
        .reg_write_valid    (reg_write_valid),
        .reg_address        (reg_address),
        .reg_write_data     (reg_write_data),
        .reg_read_data      (reg_read_data),
        .mask_write_valid   (mask_write_valid),
        .mask_write_channel (mask_write_channel),
        .mask_write_bits    (mask_write_bits),
        .verdict_valid      (verdict_valid),
        .verdict_words      (verdict_words),
        .verdict_taken      (verdict_taken),
        .verdict_dropped    (verdict_dropped)
    );

endmodule
