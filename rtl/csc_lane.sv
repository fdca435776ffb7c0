// Front-end lane of one tap: luma, gradient, magnitude and segment sums.
module csc_lane #(
    parameter int TAP = 0
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         tap_valid,
    input  logic         tap_sof,
    input  logic         tap_eol,
    input  logic         tap_eof,
    input  logic [47:0]  tap_pixels,
    input  logic [9:0]   edge_threshold,

    output logic         frame_start,
    output logic         line_end,
    output logic         frame_end,
    output logic         setting_changed,
    output logic [9:0]   frame_number,
    output logic [2:0]   frame_slot,

    output logic         flush_pending,
    output logic [14:0]  flush_luma,
    output logic [7:0]   flush_edges,
    output logic [135:0] flush_bins,
    output logic [3:0]   flush_column,
    output logic [4:0]   flush_row,
    output logic         flush_row_start,
    output logic [9:0]   flush_frame_number,
    output logic [2:0]   flush_frame_slot,
    input  logic         flush_taken,

    output logic         event_valid,
    output logic         event_truncated,
    output logic         event_error,
    output logic [3:0]   event_columns,
    output logic [4:0]   event_rows,
    output logic [6:0]   event_last_lines,
    output logic [9:0]   event_frame_number,
    output logic [2:0]   event_frame_slot
);

    localparam int MAX_LINES = 1088;
    localparam int MAX_BEATS = 960;
    localparam logic [9:0] THRESHOLD_RESET = 10'd64;

    // Control fields that travel with a beat from stage 1 to stage 8.
    typedef struct packed {
        logic       live;          // beat inside the frame's columns and rows
        logic       segment_first;
        logic       segment_last;
        logic       sof;
        logic       finish;        // beat ends a frame
        logic       truncated;
        logic       error;
        logic [3:0] columns;
        logic [4:0] rows;
        logic [6:0] last_lines;
        logic [3:0] column;
        logic [4:0] row;
        logic       row_start;
        logic [9:0] number;
        logic [2:0] slot;
    } beat_tag_t;

    // Tan 22.5 degrees in 1/256
    localparam logic [9:0] TAN_LOW = 10'd106;

    function automatic logic [7:0] luma_of(input logic [23:0] pixel);
        return 8'((16'd54 * pixel[23:16] + 16'd183 * pixel[15:8] + 16'd19 * pixel[7:0] + 16'd128) >> 8);
    endfunction

    // Trial subtraction of a square root step, returned as {shifted, difference}.
    function automatic logic [24:0] root_trial(
        input logic [11:0] remainder,
        input logic [9:0]  root,
        input logic [1:0]  pair
    );
        logic [11:0] shifted;
        shifted = {remainder[9:0], pair};
        return {shifted, {1'b0, shifted} - {1'b0, root, 2'b01}};
    endfunction

    // One restoring step of the square root: two radicand bits in, one root bit out.
    function automatic logic [21:0] root_step(
        input logic [11:0] remainder,
        input logic [9:0]  root,
        input logic [1:0]  pair
    );
        logic [24:0] trial;
        trial = root_trial(remainder, root, pair);
        if (trial[12]) begin
            return {trial[24:13], root[8:0], 1'b0};
        end
        return {trial[11:0], root[8:0], 1'b1};
    endfunction

    // ---------------------------------------------------------------
    // STAGE 0: INPUT REGISTER
    // ---------------------------------------------------------------

    logic        clk_input;
    logic        input_valid;
    logic        input_sof;
    logic        input_eol;
    logic        input_eof;
    logic [47:0] input_pixels;

    csc_clock_gate u_gate_input (
        .clk         (clk),
        .enable      (tap_valid),
        .test_enable (scan_en),
        .gated_clk   (clk_input)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= tap_valid;
        end
    end

    always_ff @(posedge clk_input) begin
        input_sof <= tap_sof;
        input_eol <= tap_eol;
        input_eof <= tap_eof;
        input_pixels <= tap_pixels;
    end

    // ---------------------------------------------------------------
    // STAGE 0: FRAME GEOMETRY
    // ---------------------------------------------------------------

    logic        frame_open;
    logic [9:0]  line_beats;      // beats taken so far in the line
    logic [10:0] line_count;      // lines ended so far in the frame
    logic [10:0] first_length;
    logic [3:0]  frame_columns;
    logic        frame_error;

    logic        taken;
    logic        take_sof;
    logic        take_cut;
    logic        take_eol;
    logic        take_eof;
    logic [9:0]  beat_index;
    logic [10:0] line_index;
    logic [10:0] line_length;
    logic [3:0]  beat_column;
    logic        first_line;
    logic        in_rows;
    logic        in_columns;
    logic        beat_live;
    logic        length_error;
    logic        error_now;
    logic [4:0]  length_columns;
    logic [3:0]  columns_now;
    logic [10:0] lines_now;
    logic [10:0] event_lines;
    logic [10:0] event_lines_less;
    logic [9:0]  next_number;
    logic [2:0]  next_slot;
    logic        end_pending;     // a one-beat frame has ended, its end not yet sent
    logic        take_line;
    logic        first_end;
    logic        clk_beat;
    logic        clk_line;
    logic        clk_first_length;

    assign taken = input_valid & (input_sof | frame_open);
    assign take_sof = taken & input_sof;
    assign take_cut = take_sof & frame_open;
    assign take_eol = taken & (input_eol | input_eof);
    assign take_eof = taken & input_eof;

    assign beat_index = input_sof ? 10'd0 : line_beats;
    assign line_index = input_sof ? 11'd0 : line_count;
    assign line_length = {1'b0, beat_index} + 11'd1;
    assign beat_column = beat_index[9:6];
    assign first_line = (line_index == 11'd0);
    assign in_rows = (line_index < 11'(MAX_LINES));
    assign in_columns = first_line ? (beat_column != 4'd15) : (beat_column < frame_columns);
    assign beat_live = taken & in_rows & in_columns;

    // first line sets the geometry, later lines must repeat it
    assign length_error = first_line ? ((line_length[5:0] != 6'd0) | (line_length > 11'(MAX_BEATS))) : (line_length != first_length);
    assign error_now = (frame_error & ~input_sof) | ~in_rows | (take_eol & length_error);
    assign length_columns = line_length[10:6];
    assign columns_now = (take_eol & first_line) ? ((length_columns > 5'd15) ? 4'd15 : length_columns[3:0]) : (input_sof ? 4'd0 : frame_columns);

    assign lines_now = in_rows ? (line_index + 11'd1) : 11'(MAX_LINES);
    assign event_lines = take_cut ? line_count : (end_pending ? 11'd1 : lines_now);
    assign event_lines_less = event_lines - 11'd1;

    assign next_number = frame_number + 10'd1;
    assign next_slot = (frame_slot == 3'd5) ? 3'd0 : (frame_slot + 3'd1);

    assign take_line = take_sof | take_eol;
    assign first_end = take_eol & first_line;

    // Gates of registers with a reset also open while rst_n is low. The clear
    // needs no clock, but a two-state simulator applies it only at an edge,
    // and after power-up rst_n is low from the start.
    csc_clock_gate u_gate_beat (
        .clk         (clk),
        .enable      (taken | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (clk_beat)
    );

    csc_clock_gate u_gate_line (
        .clk         (clk),
        .enable      (take_line | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (clk_line)
    );

    csc_clock_gate u_gate_first_length (
        .clk         (clk),
        .enable      (first_end | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (clk_first_length)
    );

    // beat count and error, every beat taken
    always_ff @(posedge clk_beat or negedge rst_n) begin
        if (!rst_n) begin
            line_beats <= '0;
            frame_error <= 1'b0;
        end else begin
            if (take_eol) begin
                line_beats <= '0;
            end else if (beat_index != 10'd1023) begin
                line_beats <= beat_index + 10'd1;
            end else begin
                line_beats <= beat_index;
            end
            frame_error <= error_now;
        end
    end

    // line count and columns, at markers only
    always_ff @(posedge clk_line or negedge rst_n) begin
        if (!rst_n) begin
            frame_open <= 1'b0;
            line_count <= '0;
            frame_columns <= '0;
        end else begin
            frame_open <= ~take_eof;
            if (take_eof) begin
                line_count <= '0;
            end else if (take_eol & in_rows) begin
                line_count <= line_index + 11'd1;
            end else begin
                line_count <= line_index;
            end
            frame_columns <= columns_now;
        end
    end

    // length of the first line
    always_ff @(posedge clk_first_length or negedge rst_n) begin
        if (!rst_n) begin
            first_length <= '0;
        end else begin
            first_length <= line_length;
        end
    end

    // A sof that cuts an open frame and also carries eof ends two frames: the
    // beat takes the truncation down the pipeline, and the one-beat frame's end
    // (a geometry error) follows on the next cycle. If that cycle brings a sof,
    // the end rides on it as a cut's does.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            end_pending <= 1'b0;
        end else begin
            end_pending <= take_sof & input_eof & (frame_open | end_pending);
        end
    end

    // ---------------------------------------------------------------
    // STAGE 1: FRAME COUNTERS AND SETTINGS
    // ---------------------------------------------------------------

    logic [9:0] threshold_taken;
    logic       clk_frame;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_start <= 1'b0;
            line_end <= 1'b0;
            frame_end <= 1'b0;
            setting_changed <= 1'b0;
        end else begin
            frame_start <= take_sof;
            line_end <= take_eol;
            frame_end <= take_eof;
            setting_changed <= take_sof & (edge_threshold != threshold_taken);
        end
    end

    csc_clock_gate u_gate_frame (
        .clk         (clk),
        .enable      (take_sof | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (clk_frame)
    );

    always_ff @(posedge clk_frame or negedge rst_n) begin
        if (!rst_n) begin
            frame_number <= 10'd1023;
            frame_slot <= 3'd5;
            threshold_taken <= THRESHOLD_RESET;
        end else begin
            frame_number <= next_number;
            frame_slot <= next_slot;
            threshold_taken <= edge_threshold;
        end
    end

    // ---------------------------------------------------------------
    // STAGE 0: LINE BUFFER READ
    // ---------------------------------------------------------------

    // Each even beat fetches the word of the beat pair after it. The word lands
    // in the capture register at the macro pins and moves on to next_word, where
    // stage 2 of that pair's first beat selects it. Word 0 of the next line is
    // read back once the current line has written it.

    logic        read_next;
    logic        read_first;
    logic        read_next_done;
    logic        read_first_done;
    logic        next_ready;
    logic        first_ready;
    logic        first_pending;
    logic        buffer_read;
    logic [8:0]  buffer_read_address;
    logic [31:0] buffer_read_data;
    logic        buffer_write;
    logic [8:0]  buffer_write_address;
    logic [31:0] buffer_write_data;

    assign read_next = beat_live & ~beat_index[0];
    assign read_first = first_pending & ~read_next;
    assign buffer_read = read_next | read_first;
    assign buffer_read_address = read_next ? (beat_index[9:1] + 9'd1) : 9'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_next_done <= 1'b0;
            read_first_done <= 1'b0;
            next_ready <= 1'b0;
            first_ready <= 1'b0;
            first_pending <= 1'b0;
        end else begin
            read_next_done <= read_next;
            read_first_done <= read_first;
            next_ready <= read_next_done;
            first_ready <= read_first_done;
            if (buffer_write & (buffer_write_address == 9'd0)) begin
                first_pending <= 1'b1;
            end else if (read_first) begin
                first_pending <= 1'b0;
            end
        end
    end

    csc_sram_2p512x32 u_line_buffer (
        .clk           (clk),
        .read_enable   (buffer_read),
        .read_address  (buffer_read_address),
        .read_data     (buffer_read_data),
        .write_enable  (buffer_write),
        .write_address (buffer_write_address),
        .write_data    (buffer_write_data)
    );

    // macro pin register
    logic        clk_read_word;
    logic [31:0] read_word;

    csc_clock_gate u_gate_read_word (
        .clk         (clk),
        .enable      (read_next_done | read_first_done),
        .test_enable (scan_en),
        .gated_clk   (clk_read_word)
    );

    always_ff @(posedge clk_read_word) begin
        read_word <= buffer_read_data;
    end

    // words waiting for their beats
    logic        clk_next_word;
    logic        clk_first_word;
    logic [31:0] next_word;
    logic [31:0] first_word;

    csc_clock_gate u_gate_next_word (
        .clk         (clk),
        .enable      (next_ready),
        .test_enable (scan_en),
        .gated_clk   (clk_next_word)
    );

    csc_clock_gate u_gate_first_word (
        .clk         (clk),
        .enable      (first_ready),
        .test_enable (scan_en),
        .gated_clk   (clk_first_word)
    );

    always_ff @(posedge clk_next_word) begin
        next_word <= read_word;
    end

    always_ff @(posedge clk_first_word) begin
        first_word <= read_word;
    end

    // ---------------------------------------------------------------
    // STAGE 1: LUMA
    // ---------------------------------------------------------------

    beat_tag_t   tag_0;
    logic        valid_1;
    logic        clk_1;
    beat_tag_t   tag_1;
    logic [7:0]  luma_0_1;
    logic [7:0]  luma_1_1;
    logic [8:0]  word_1;
    logic        odd_1;
    logic        left_edge_1;
    logic        top_edge_1;

    always_comb begin
        tag_0.live = beat_live;
        tag_0.segment_first = (beat_index[5:0] == 6'd0);
        tag_0.segment_last = (beat_index[5:0] == 6'd63);
        tag_0.sof = take_sof;
        tag_0.finish = take_eof | take_cut | end_pending;
        tag_0.truncated = take_cut;
        tag_0.error = take_cut ? frame_error : (end_pending | error_now);
        tag_0.columns = take_cut ? frame_columns : (end_pending ? 4'd0 : columns_now);
        tag_0.rows = event_lines[10:6] + {4'd0, (event_lines[5:0] != 6'd0)};
        tag_0.last_lines = (event_lines == 11'd0) ? 7'd0 : ({1'b0, event_lines_less[5:0]} + 7'd1);
        tag_0.column = beat_column;
        tag_0.row = line_index[10:6];
        tag_0.row_start = (line_index[5:0] == 6'd0);
        tag_0.number = (take_sof & ~take_cut & ~end_pending) ? next_number : frame_number;
        tag_0.slot = (take_sof & ~take_cut & ~end_pending) ? next_slot : frame_slot;
    end

    csc_clock_gate u_gate_1 (
        .clk         (clk),
        .enable      (taken | end_pending),
        .test_enable (scan_en),
        .gated_clk   (clk_1)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
        end else begin
            valid_1 <= taken | end_pending;
        end
    end

    always_ff @(posedge clk_1) begin
        tag_1 <= tag_0;
        luma_0_1 <= luma_of(input_pixels[23:0]);
        luma_1_1 <= luma_of(input_pixels[47:24]);
        word_1 <= beat_index[9:1];
        odd_1 <= beat_index[0];
        left_edge_1 <= (beat_index == 10'd0);
        top_edge_1 <= first_line;
    end

    // ---------------------------------------------------------------
    // STAGE 2: GRADIENT
    // ---------------------------------------------------------------

    logic        valid_2;
    logic        clk_2;
    logic        clk_above;
    beat_tag_t   tag_2;
    logic [7:0]  luma_left;
    logic [7:0]  above_left;
    logic [31:0] above_word;
    logic [15:0] above_pair;
    logic [15:0] above_high_2;      // upper half of the word, for the odd beat
    logic [7:0]  above_0;
    logic [7:0]  above_1;
    logic [8:0]  luma_pair_2;
    logic [8:0]  gx_abs_0_2;
    logic [8:0]  gy_abs_0_2;
    logic        mirror_0_2;
    logic [8:0]  gx_abs_1_2;
    logic [8:0]  gy_abs_1_2;
    logic        mirror_1_2;

    logic signed [9:0] gx_0;
    logic signed [9:0] gy_0;
    logic signed [9:0] gx_1;
    logic signed [9:0] gy_1;
    logic              zero_0;
    logic              zero_1;

    // The above word is selected here rather than in stage 1, because with
    // back-to-back beats next_word loads only as the pair's first beat enters
    // stage 1.
    assign above_word = left_edge_1 ? first_word : next_word;
    assign above_pair = odd_1 ? above_high_2 : above_word[15:0];
    assign above_0 = above_pair[7:0];
    assign above_1 = above_pair[15:8];

    assign gx_0 = $signed({2'b0, luma_0_1}) - $signed({2'b0, luma_left}) + $signed({2'b0, above_0}) - $signed({2'b0, above_left});
    assign gy_0 = $signed({2'b0, luma_0_1}) + $signed({2'b0, luma_left}) - $signed({2'b0, above_0}) - $signed({2'b0, above_left});
    assign gx_1 = $signed({2'b0, luma_1_1}) - $signed({2'b0, luma_0_1}) + $signed({2'b0, above_1}) - $signed({2'b0, above_0});
    assign gy_1 = $signed({2'b0, luma_1_1}) + $signed({2'b0, luma_0_1}) - $signed({2'b0, above_1}) - $signed({2'b0, above_0});

    // first line and first column have no gradient
    assign zero_0 = top_edge_1 | left_edge_1;
    assign zero_1 = top_edge_1;

    csc_clock_gate u_gate_2 (
        .clk         (clk),
        .enable      (valid_1),
        .test_enable (scan_en),
        .gated_clk   (clk_2)
    );

    // upper half loads on even beats only
    csc_clock_gate u_gate_above (
        .clk         (clk),
        .enable      (valid_1 & ~odd_1),
        .test_enable (scan_en),
        .gated_clk   (clk_above)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_2 <= 1'b0;
        end else begin
            valid_2 <= valid_1;
        end
    end

    always_ff @(posedge clk_2) begin
        tag_2 <= tag_1;
        luma_pair_2 <= {1'b0, luma_0_1} + {1'b0, luma_1_1};
        luma_left <= luma_1_1;
        above_left <= above_1;
        gx_abs_0_2 <= zero_0 ? 9'd0 : (gx_0[9] ? 9'(-gx_0) : gx_0[8:0]);
        gy_abs_0_2 <= zero_0 ? 9'd0 : (gy_0[9] ? 9'(-gy_0) : gy_0[8:0]);
        mirror_0_2 <= ~zero_0 & (gx_0 != 10'sd0) & (gy_0 != 10'sd0) & (gx_0[9] ^ gy_0[9]);
        gx_abs_1_2 <= zero_1 ? 9'd0 : (gx_1[9] ? 9'(-gx_1) : gx_1[8:0]);
        gy_abs_1_2 <= zero_1 ? 9'd0 : (gy_1[9] ? 9'(-gy_1) : gy_1[8:0]);
        mirror_1_2 <= ~zero_1 & (gx_1 != 10'sd0) & (gy_1 != 10'sd0) & (gx_1[9] ^ gy_1[9]);
    end

    always_ff @(posedge clk_above) begin
        above_high_2 <= above_word[31:16];
    end

    // ---------------------------------------------------------------
    // STAGE 2: LINE BUFFER WRITE
    // ---------------------------------------------------------------

    logic        clk_pack;
    logic        clk_write;
    logic [15:0] pack_low;
    logic        write_even;
    logic        write_odd;

    assign write_even = valid_1 & tag_1.live & ~odd_1;
    assign write_odd = valid_1 & tag_1.live & odd_1;

    csc_clock_gate u_gate_pack (
        .clk         (clk),
        .enable      (write_even),
        .test_enable (scan_en),
        .gated_clk   (clk_pack)
    );

    csc_clock_gate u_gate_write (
        .clk         (clk),
        .enable      (write_odd),
        .test_enable (scan_en),
        .gated_clk   (clk_write)
    );

    always_ff @(posedge clk_pack) begin
        pack_low <= {luma_1_1, luma_0_1};
    end

    always_ff @(posedge clk_write) begin
        buffer_write_address <= word_1;
        buffer_write_data <= {luma_1_1, luma_0_1, pack_low};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_write <= 1'b0;
        end else begin
            buffer_write <= write_odd;
        end
    end

    // ---------------------------------------------------------------
    // STAGE 3: SQUARES AND ORIENTATION BOUNDS
    // ---------------------------------------------------------------

    // The bound is 106 ax in units of 256 with a sticky bit for the fraction,
    // so 256 ay < 106 ax becomes {ay, 0} < bound. The steep compare
    // 256 ay < 618 ax is 256 (ay - 2 ax) < 106 ax and uses the same bound.

    logic        valid_3;
    logic        clk_3;
    beat_tag_t   tag_3;
    logic [8:0]  luma_pair_3;
    logic [17:0] square_x_0_3;
    logic [17:0] square_y_0_3;
    logic [17:0] square_x_1_3;
    logic [17:0] square_y_1_3;
    logic [8:0]  ay_0_3;
    logic [8:0]  ay_1_3;
    logic [8:0]  low_bound_0_3;
    logic [8:0]  low_bound_1_3;
    logic [10:0] excess_0_3;        // ay - 2 ax, signed
    logic [10:0] excess_1_3;
    logic        below_diagonal_0_3;
    logic        below_diagonal_1_3;
    logic        mirror_0_3;
    logic        mirror_1_3;

    logic [15:0] low_product_0;
    logic [15:0] low_product_1;

    assign low_product_0 = 16'(TAN_LOW * gx_abs_0_2);
    assign low_product_1 = 16'(TAN_LOW * gx_abs_1_2);

    csc_clock_gate u_gate_3 (
        .clk         (clk),
        .enable      (valid_2),
        .test_enable (scan_en),
        .gated_clk   (clk_3)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_3 <= 1'b0;
        end else begin
            valid_3 <= valid_2;
        end
    end

    always_ff @(posedge clk_3) begin
        tag_3 <= tag_2;
        luma_pair_3 <= luma_pair_2;
        square_x_0_3 <= gx_abs_0_2 * gx_abs_0_2;
        square_y_0_3 <= gy_abs_0_2 * gy_abs_0_2;
        square_x_1_3 <= gx_abs_1_2 * gx_abs_1_2;
        square_y_1_3 <= gy_abs_1_2 * gy_abs_1_2;
        ay_0_3 <= gy_abs_0_2;
        ay_1_3 <= gy_abs_1_2;
        low_bound_0_3 <= {low_product_0[15:8], (low_product_0[7:0] != 8'd0)};
        low_bound_1_3 <= {low_product_1[15:8], (low_product_1[7:0] != 8'd0)};
        excess_0_3 <= {2'b0, gy_abs_0_2} - {1'b0, gx_abs_0_2, 1'b0};
        excess_1_3 <= {2'b0, gy_abs_1_2} - {1'b0, gx_abs_1_2, 1'b0};
        below_diagonal_0_3 <= (gy_abs_0_2 < gx_abs_0_2);
        below_diagonal_1_3 <= (gy_abs_1_2 < gx_abs_1_2);
        mirror_0_3 <= mirror_0_2;
        mirror_1_3 <= mirror_1_2;
    end

    // ---------------------------------------------------------------
    // STAGES 4 TO 7: SQUARE ROOT AND BIN
    // ---------------------------------------------------------------

    // Stage 4 adds the squares and takes three root bits, stage 5 three more
    // and stages 6 and 7 two each. The last trial of stages 5 and 6 is
    // registered with both remainders, and the next stage selects by its root
    // bit, to even out stages 5 to 7.

    logic        valid_4;
    logic        valid_5;
    logic        valid_6;
    logic        valid_7;
    logic        clk_4;
    logic        clk_5;
    logic        clk_6;
    logic        clk_7;
    beat_tag_t   tag_4;
    beat_tag_t   tag_5;
    beat_tag_t   tag_6;
    beat_tag_t   tag_7;
    logic [8:0]  luma_pair_4;
    logic [8:0]  luma_pair_5;
    logic [8:0]  luma_pair_6;
    logic [8:0]  luma_pair_7;
    logic [2:0]  bin_0_4;
    logic [2:0]  bin_0_5;
    logic [2:0]  bin_0_6;
    logic [7:0]  bin_0_7;           // one-hot
    logic [2:0]  bin_1_4;
    logic [2:0]  bin_1_5;
    logic [2:0]  bin_1_6;
    logic [7:0]  bin_1_7;           // one-hot

    logic [18:0] square_sum_0;
    logic [18:0] square_sum_1;
    logic [21:0] step_0_4a;
    logic [21:0] step_0_4b;
    logic [21:0] step_0_4c;
    logic [21:0] step_1_4a;
    logic [21:0] step_1_4b;
    logic [21:0] step_1_4c;
    logic [3:0]  remainder_0_4;
    logic [2:0]  root_0_4;
    logic [13:0] radicand_0_4;
    logic [3:0]  remainder_1_4;
    logic [2:0]  root_1_4;
    logic [13:0] radicand_1_4;

    function automatic logic [2:0] bin_of(
        input logic [8:0]  ay,
        input logic [8:0]  low_bound,
        input logic [10:0] excess,
        input logic        below_diagonal,
        input logic        mirror
    );
        logic [1:0] sector;
        if ({ay, 1'b0} < {1'b0, low_bound}) begin
            sector = 2'd0;
        end else if (below_diagonal) begin
            sector = 2'd1;
        end else if (excess[10] | ({excess[9:0], 1'b0} < {2'b0, low_bound})) begin
            sector = 2'd2;
        end else begin
            sector = 2'd3;
        end
        return mirror ? {1'b1, ~sector} : {1'b0, sector};
    endfunction

    assign square_sum_0 = {1'b0, square_x_0_3} + {1'b0, square_y_0_3};
    assign square_sum_1 = {1'b0, square_x_1_3} + {1'b0, square_y_1_3};

    assign step_0_4a = root_step(12'd0, 10'd0, {1'b0, square_sum_0[18]});
    assign step_0_4b = root_step(step_0_4a[21:10], step_0_4a[9:0], square_sum_0[17:16]);
    assign step_0_4c = root_step(step_0_4b[21:10], step_0_4b[9:0], square_sum_0[15:14]);
    assign step_1_4a = root_step(12'd0, 10'd0, {1'b0, square_sum_1[18]});
    assign step_1_4b = root_step(step_1_4a[21:10], step_1_4a[9:0], square_sum_1[17:16]);
    assign step_1_4c = root_step(step_1_4b[21:10], step_1_4b[9:0], square_sum_1[15:14]);

    csc_clock_gate u_gate_4 (
        .clk         (clk),
        .enable      (valid_3),
        .test_enable (scan_en),
        .gated_clk   (clk_4)
    );

    always_ff @(posedge clk_4) begin
        tag_4 <= tag_3;
        luma_pair_4 <= luma_pair_3;
        bin_0_4 <= bin_of(ay_0_3, low_bound_0_3, excess_0_3, below_diagonal_0_3, mirror_0_3);
        bin_1_4 <= bin_of(ay_1_3, low_bound_1_3, excess_1_3, below_diagonal_1_3, mirror_1_3);
        remainder_0_4 <= step_0_4c[13:10];
        root_0_4 <= step_0_4c[2:0];
        radicand_0_4 <= square_sum_0[13:0];
        remainder_1_4 <= step_1_4c[13:10];
        root_1_4 <= step_1_4c[2:0];
        radicand_1_4 <= square_sum_1[13:0];
    end

    logic [21:0] step_0_5a;
    logic [21:0] step_0_5b;
    logic [24:0] trial_0_5;
    logic [21:0] step_1_5a;
    logic [21:0] step_1_5b;
    logic [24:0] trial_1_5;
    logic [6:0]  kept_0_5;
    logic [6:0]  reduced_0_5;
    logic [5:0]  root_0_5;
    logic [7:0]  radicand_0_5;
    logic [6:0]  kept_1_5;
    logic [6:0]  reduced_1_5;
    logic [5:0]  root_1_5;
    logic [7:0]  radicand_1_5;

    assign step_0_5a = root_step({8'd0, remainder_0_4}, {7'd0, root_0_4}, radicand_0_4[13:12]);
    assign step_0_5b = root_step(step_0_5a[21:10], step_0_5a[9:0], radicand_0_4[11:10]);
    assign trial_0_5 = root_trial(step_0_5b[21:10], step_0_5b[9:0], radicand_0_4[9:8]);
    assign step_1_5a = root_step({8'd0, remainder_1_4}, {7'd0, root_1_4}, radicand_1_4[13:12]);
    assign step_1_5b = root_step(step_1_5a[21:10], step_1_5a[9:0], radicand_1_4[11:10]);
    assign trial_1_5 = root_trial(step_1_5b[21:10], step_1_5b[9:0], radicand_1_4[9:8]);

    csc_clock_gate u_gate_5 (
        .clk         (clk),
        .enable      (valid_4),
        .test_enable (scan_en),
        .gated_clk   (clk_5)
    );

    always_ff @(posedge clk_5) begin
        tag_5 <= tag_4;
        luma_pair_5 <= luma_pair_4;
        bin_0_5 <= bin_0_4;
        bin_1_5 <= bin_1_4;
        kept_0_5 <= trial_0_5[19:13];
        reduced_0_5 <= trial_0_5[6:0];
        root_0_5 <= {step_0_5b[4:0], ~trial_0_5[12]};
        radicand_0_5 <= radicand_0_4[7:0];
        kept_1_5 <= trial_1_5[19:13];
        reduced_1_5 <= trial_1_5[6:0];
        root_1_5 <= {step_1_5b[4:0], ~trial_1_5[12]};
        radicand_1_5 <= radicand_1_4[7:0];
    end

    logic [6:0]  remainder_0_5;
    logic [6:0]  remainder_1_5;
    logic [21:0] step_0_6a;
    logic [24:0] trial_0_6;
    logic [21:0] step_1_6a;
    logic [24:0] trial_1_6;
    logic [8:0]  kept_0_6;
    logic [8:0]  reduced_0_6;
    logic [7:0]  root_0_6;
    logic [3:0]  radicand_0_6;
    logic [8:0]  kept_1_6;
    logic [8:0]  reduced_1_6;
    logic [7:0]  root_1_6;
    logic [3:0]  radicand_1_6;

    assign remainder_0_5 = root_0_5[0] ? reduced_0_5 : kept_0_5;
    assign remainder_1_5 = root_1_5[0] ? reduced_1_5 : kept_1_5;
    assign step_0_6a = root_step({5'd0, remainder_0_5}, {4'd0, root_0_5}, radicand_0_5[7:6]);
    assign trial_0_6 = root_trial(step_0_6a[21:10], step_0_6a[9:0], radicand_0_5[5:4]);
    assign step_1_6a = root_step({5'd0, remainder_1_5}, {4'd0, root_1_5}, radicand_1_5[7:6]);
    assign trial_1_6 = root_trial(step_1_6a[21:10], step_1_6a[9:0], radicand_1_5[5:4]);

    csc_clock_gate u_gate_6 (
        .clk         (clk),
        .enable      (valid_5),
        .test_enable (scan_en),
        .gated_clk   (clk_6)
    );

    always_ff @(posedge clk_6) begin
        tag_6 <= tag_5;
        luma_pair_6 <= luma_pair_5;
        bin_0_6 <= bin_0_5;
        bin_1_6 <= bin_1_5;
        kept_0_6 <= trial_0_6[21:13];
        reduced_0_6 <= trial_0_6[8:0];
        root_0_6 <= {step_0_6a[6:0], ~trial_0_6[12]};
        radicand_0_6 <= radicand_0_5[3:0];
        kept_1_6 <= trial_1_6[21:13];
        reduced_1_6 <= trial_1_6[8:0];
        root_1_6 <= {step_1_6a[6:0], ~trial_1_6[12]};
        radicand_1_6 <= radicand_1_5[3:0];
    end

    logic [8:0]  remainder_0_6;
    logic [8:0]  remainder_1_6;
    logic [21:0] step_0_7a;
    logic [21:0] step_0_7b;
    logic [21:0] step_1_7a;
    logic [21:0] step_1_7b;
    logic [9:0]  magnitude_0_7;
    logic [9:0]  magnitude_1_7;

    assign remainder_0_6 = root_0_6[0] ? reduced_0_6 : kept_0_6;
    assign remainder_1_6 = root_1_6[0] ? reduced_1_6 : kept_1_6;
    assign step_0_7a = root_step({3'd0, remainder_0_6}, {2'd0, root_0_6}, radicand_0_6[3:2]);
    assign step_0_7b = root_step(step_0_7a[21:10], step_0_7a[9:0], radicand_0_6[1:0]);
    assign step_1_7a = root_step({3'd0, remainder_1_6}, {2'd0, root_1_6}, radicand_1_6[3:2]);
    assign step_1_7b = root_step(step_1_7a[21:10], step_1_7a[9:0], radicand_1_6[1:0]);

    csc_clock_gate u_gate_7 (
        .clk         (clk),
        .enable      (valid_6),
        .test_enable (scan_en),
        .gated_clk   (clk_7)
    );

    always_ff @(posedge clk_7) begin
        tag_7 <= tag_6;
        luma_pair_7 <= luma_pair_6;
        bin_0_7 <= 8'd1 << bin_0_6;
        bin_1_7 <= 8'd1 << bin_1_6;
        magnitude_0_7 <= step_0_7b[9:0];
        magnitude_1_7 <= step_1_7b[9:0];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_4 <= 1'b0;
            valid_5 <= 1'b0;
            valid_6 <= 1'b0;
            valid_7 <= 1'b0;
        end else begin
            valid_4 <= valid_3;
            valid_5 <= valid_4;
            valid_6 <= valid_5;
            valid_7 <= valid_6;
        end
    end

    // ---------------------------------------------------------------
    // STAGE 8: SEGMENT ACCUMULATOR
    // ---------------------------------------------------------------

    // The edge threshold follows the sof beat down the pipeline, so the
    // beats of the previous frame still in flight keep the old value.
    logic [9:0] threshold_active;
    logic       threshold_load;
    logic       clk_threshold;

    assign threshold_load = valid_6 & tag_6.sof;

    csc_clock_gate u_gate_threshold (
        .clk         (clk),
        .enable      (threshold_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (clk_threshold)
    );

    always_ff @(posedge clk_threshold or negedge rst_n) begin
        if (!rst_n) begin
            threshold_active <= THRESHOLD_RESET;
        end else begin
            threshold_active <= threshold_taken;
        end
    end

    logic         accumulate;
    logic         clk_sum;
    logic [14:0]  sum_luma;
    logic [7:0]   sum_edges;
    logic [135:0] sum_bins;
    logic [14:0]  next_luma;
    logic [7:0]   next_edges;
    logic [135:0] next_bins;
    logic [1:0]   edges_in;

    assign accumulate = valid_7 & tag_7.live;
    assign edges_in = {1'b0, (magnitude_0_7 >= threshold_active)} + {1'b0, (magnitude_1_7 >= threshold_active)};
    assign next_luma = (tag_7.segment_first ? 15'd0 : sum_luma) + {6'd0, luma_pair_7};
    assign next_edges = (tag_7.segment_first ? 8'd0 : sum_edges) + {6'd0, edges_in};

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            next_bins[17*k +: 17] = (tag_7.segment_first ? 17'd0 : sum_bins[17*k +: 17])
                                  + (bin_0_7[k] ? {7'd0, magnitude_0_7} : 17'd0)
                                  + (bin_1_7[k] ? {7'd0, magnitude_1_7} : 17'd0);
        end
    end

    csc_clock_gate u_gate_sum (
        .clk         (clk),
        .enable      (accumulate),
        .test_enable (scan_en),
        .gated_clk   (clk_sum)
    );

    always_ff @(posedge clk_sum) begin
        sum_luma <= next_luma;
        sum_edges <= next_edges;
        sum_bins <= next_bins;
    end

    // ---------------------------------------------------------------
    // STAGE 8: FLUSH BUFFER
    // ---------------------------------------------------------------

    logic flush_load;
    logic clk_flush;

    assign flush_load = accumulate & tag_7.segment_last;

    csc_clock_gate u_gate_flush (
        .clk         (clk),
        .enable      (flush_load),
        .test_enable (scan_en),
        .gated_clk   (clk_flush)
    );

    always_ff @(posedge clk_flush) begin
        flush_luma <= next_luma;
        flush_edges <= next_edges;
        flush_bins <= next_bins;
        flush_column <= tag_7.column;
        flush_row <= tag_7.row;
        flush_row_start <= tag_7.row_start;
        flush_frame_number <= tag_7.number;
        flush_frame_slot <= tag_7.slot;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flush_pending <= 1'b0;
        end else if (flush_load) begin
            flush_pending <= 1'b1;
        end else if (flush_taken) begin
            flush_pending <= 1'b0;
        end
    end

    // ---------------------------------------------------------------
    // STAGE 8: FRAME END
    // ---------------------------------------------------------------

    logic finish_load;
    logic clk_finish;

    assign finish_load = valid_7 & tag_7.finish;

    csc_clock_gate u_gate_finish (
        .clk         (clk),
        .enable      (finish_load),
        .test_enable (scan_en),
        .gated_clk   (clk_finish)
    );

    always_ff @(posedge clk_finish) begin
        event_truncated <= tag_7.truncated;
        event_error <= tag_7.error;
        event_columns <= tag_7.columns;
        event_rows <= tag_7.rows;
        event_last_lines <= tag_7.last_lines;
        event_frame_number <= tag_7.number;
        event_frame_slot <= tag_7.slot;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_valid <= 1'b0;
        end else begin
            event_valid <= finish_load;
        end
    end

endmodule
