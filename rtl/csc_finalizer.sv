// Block signature from the nine stored words of a block.
module csc_finalizer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        hand_valid,
    input  logic [3:0]  hand_index,
    input  logic [31:0] hand_word,
    input  logic [2:0]  hand_tap,
    input  logic [7:0]  hand_block,
    input  logic [6:0]  hand_lines,
    input  logic [9:0]  hand_frame_number,
    input  logic [2:0]  hand_frame_slot,

    input  logic        end_valid,
    input  logic [2:0]  end_tap,
    input  logic        end_truncated,
    input  logic        end_late,
    input  logic        end_error,
    input  logic [3:0]  end_columns,
    input  logic [4:0]  end_rows,
    input  logic [9:0]  end_frame_number,
    input  logic [2:0]  end_frame_slot,

    output logic        sig_valid,
    output logic [2:0]  sig_tap,
    output logic [7:0]  sig_block,
    output logic [9:0]  sig_frame_number,
    output logic [2:0]  sig_frame_slot,
    output logic [63:0] sig_data,

    output logic        fin_end_valid,
    output logic [2:0]  fin_end_tap,
    output logic        fin_end_truncated,
    output logic        fin_end_late,
    output logic        fin_end_error,
    output logic [3:0]  fin_end_columns,
    output logic [4:0]  fin_end_rows,
    output logic [9:0]  fin_end_frame_number,
    output logic [2:0]  fin_end_frame_slot
);

    // An end waits this long, so every block handed before it has its signature out.
    localparam logic [3:0] END_DELAY = 4'd12;

    // ---------------------------------------------------------------
    // WORD CAPTURE
    // ---------------------------------------------------------------

    logic        clk_capture;
    logic        clk_header;
    logic        collected;
    logic [20:0] luma_sum;
    logic [10:0] edge_sum;
    logic [6:0]  lines;
    logic [2:0]  tap;
    logic [7:0]  block;
    logic [9:0]  frame_number;
    logic [2:0]  frame_slot;
    logic [22:0] bin_sum [8];
    logic [25:0] total;

    csc_clock_gate u_gate_capture (
        .clk         (clk),
        .enable      (hand_valid),
        .test_enable (scan_en),
        .gated_clk   (clk_capture)
    );

    csc_clock_gate u_gate_header (
        .clk         (clk),
        .enable      (hand_valid & (hand_index == 4'd0)),
        .test_enable (scan_en),
        .gated_clk   (clk_header)
    );

    always_ff @(posedge clk_header) begin
        luma_sum <= hand_word[20:0];
        edge_sum <= hand_word[31:21];
        lines <= hand_lines;
        tap <= hand_tap;
        block <= hand_block;
        frame_number <= hand_frame_number;
        frame_slot <= hand_frame_slot;
    end

    for (genvar k = 0; k < 8; k++) begin : g_bin
        logic        clk_bin_sum;
        logic [22:0] sum;

        csc_clock_gate u_gate_bin_sum (
            .clk         (clk),
            .enable      (hand_valid & (hand_index == 4'(k + 1))),
            .test_enable (scan_en),
            .gated_clk   (clk_bin_sum)
        );

        always_ff @(posedge clk_bin_sum) begin
            sum <= hand_word[22:0];
        end

        assign bin_sum[k] = sum;
    end

    always_ff @(posedge clk_capture) begin
        if (hand_index == 4'd1) begin
            total <= {3'd0, hand_word[22:0]};
        end else begin
            total <= total + {3'd0, hand_word[22:0]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            collected <= 1'b0;
        end else begin
            collected <= hand_valid & (hand_index == 4'd8);
        end
    end

    // ---------------------------------------------------------------
    // DIVIDER SETUP
    // ---------------------------------------------------------------

    // Mean and energy divide by L after the exact shift by 128, since
    // floor(floor(x / 128) / L) equals floor(x / 128 L). A bin quotient is at
    // most 31, so its divisor 2T starts shifted left by four.

    logic [25:0] energy_numerator;
    logic [20:0] mean_numerator;

    assign mean_numerator = luma_sum + {8'd0, lines, 6'd0};
    assign energy_numerator = total + {13'd0, lines, 6'd0};

    logic        clk_setup;
    logic        clk_divide;
    logic        clk_bin_divide;
    logic        busy;
    logic [2:0]  step;
    logic [13:0] line_divisor;
    logic [14:0] mean_remainder;
    logic [7:0]  mean_quotient;
    logic [14:0] energy_remainder;
    logic [7:0]  energy_quotient;
    logic        energy_full;
    logic [31:0] bin_divisor;
    logic [31:0] bin_remainder [8];
    logic [4:0]  bin_quotient [8];
    logic        no_total;
    logic [7:0]  edge_byte;
    logic [2:0]  work_tap;
    logic [7:0]  work_block;
    logic [9:0]  work_number;
    logic [2:0]  work_slot;

    csc_clock_gate u_gate_setup (
        .clk         (clk),
        .enable      (collected),
        .test_enable (scan_en),
        .gated_clk   (clk_setup)
    );

    csc_clock_gate u_gate_divide (
        .clk         (clk),
        .enable      (collected | busy),
        .test_enable (scan_en),
        .gated_clk   (clk_divide)
    );

    csc_clock_gate u_gate_bin_divide (
        .clk         (clk),
        .enable      (collected | (busy & (step < 3'd5))),
        .test_enable (scan_en),
        .gated_clk   (clk_bin_divide)
    );

    always_ff @(posedge clk_divide or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            step <= '0;
        end else if (collected) begin
            busy <= 1'b1;
            step <= '0;
        end else begin
            busy <= (step != 3'd7);
            step <= step + 3'd1;
        end
    end

    always_ff @(posedge clk_setup) begin
        line_divisor <= {lines, 7'd0};
        energy_full <= (energy_numerator[25:7] >= {4'd0, lines, 8'd0});
        bin_divisor <= {1'b0, total, 5'd0};
        no_total <= (total == 26'd0);
        edge_byte <= (edge_sum > 11'd255) ? 8'd255 : edge_sum[7:0];
        work_tap <= tap;
        work_block <= block;
        work_number <= frame_number;
        work_slot <= frame_slot;
    end

    // ---------------------------------------------------------------
    // DIVIDER STEPS
    // ---------------------------------------------------------------

    // One restoring step a cycle: eight for mean and energy, five for the bins.

    logic [14:0] mean_difference;
    logic [14:0] energy_difference;
    logic        mean_fits;
    logic        energy_fits;
    logic [32:0] bin_difference [8];

    assign mean_fits = (mean_remainder >= {1'b0, line_divisor});
    assign energy_fits = (energy_remainder >= {1'b0, line_divisor});
    assign mean_difference = mean_fits ? (mean_remainder - {1'b0, line_divisor}) : mean_remainder;
    assign energy_difference = energy_fits ? (energy_remainder - {1'b0, line_divisor}) : energy_remainder;

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            bin_difference[k] = {1'b0, bin_remainder[k]} - {1'b0, bin_divisor};
        end
    end

    always_ff @(posedge clk_divide) begin
        if (collected) begin
            mean_remainder <= {1'b0, mean_numerator[20:7]};
            mean_quotient <= '0;
            energy_remainder <= energy_numerator[21:7];
            energy_quotient <= '0;
        end else begin
            mean_remainder <= {mean_difference[13:0], 1'b0};
            mean_quotient <= {mean_quotient[6:0], mean_fits};
            energy_remainder <= {energy_difference[13:0], 1'b0};
            energy_quotient <= {energy_quotient[6:0], energy_fits};
        end
    end

    always_ff @(posedge clk_bin_divide) begin
        for (int k = 0; k < 8; k++) begin
            if (collected) begin
                bin_remainder[k] <= {3'd0, bin_sum[k], 6'd0} - {8'd0, bin_sum[k], 1'b0} + {6'd0, total};
                bin_quotient[k] <= '0;
            end else if (bin_difference[k][32]) begin
                bin_remainder[k] <= {bin_remainder[k][30:0], 1'b0};
                bin_quotient[k] <= {bin_quotient[k][3:0], 1'b0};
            end else begin
                bin_remainder[k] <= {bin_difference[k][30:0], 1'b0};
                bin_quotient[k] <= {bin_quotient[k][3:0], 1'b1};
            end
        end
    end

    // ---------------------------------------------------------------
    // SIGNATURE
    // ---------------------------------------------------------------

    logic        done;
    logic        clk_signature;
    logic [39:0] bin_field;

    assign done = busy & (step == 3'd7);

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            bin_field[39 - 5*k -: 5] = no_total ? 5'd0 : bin_quotient[k];
        end
    end

    csc_clock_gate u_gate_signature (
        .clk         (clk),
        .enable      (done),
        .test_enable (scan_en),
        .gated_clk   (clk_signature)
    );

    // the last mean and energy bits are taken straight from the final step
    always_ff @(posedge clk_signature) begin
        sig_tap <= work_tap;
        sig_block <= work_block;
        sig_frame_number <= work_number;
        sig_frame_slot <= work_slot;
        sig_data[63:56] <= {mean_quotient[6:0], mean_fits};
        sig_data[55:16] <= bin_field;
        sig_data[15:8] <= edge_byte;
        sig_data[7:0] <= energy_full ? 8'd255 : {energy_quotient[6:0], energy_fits};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sig_valid <= 1'b0;
        end else begin
            sig_valid <= done;
        end
    end

    // ---------------------------------------------------------------
    // FRAME ENDS
    // ---------------------------------------------------------------

    typedef struct packed {
        logic [2:0] tap;
        logic       truncated;
        logic       late;
        logic       error;
        logic [3:0] columns;
        logic [4:0] rows;
        logic [9:0] number;
        logic [2:0] slot;
    } frame_end_t;

    frame_end_t arriving;
    frame_end_t waiting_head;
    frame_end_t waiting_tail;
    logic [3:0] wait_time [2];
    logic [1:0] wait_count;
    logic       release_end;
    logic       head_load;
    logic       head_from_tail;
    logic       tail_load;
    logic       clk_head;
    logic       clk_tail;
    logic       clk_release;

    assign arriving.tap = end_tap;
    assign arriving.truncated = end_truncated;
    assign arriving.late = end_late;
    assign arriving.error = end_error;
    assign arriving.columns = end_columns;
    assign arriving.rows = end_rows;
    assign arriving.number = end_frame_number;
    assign arriving.slot = end_frame_slot;

    assign release_end = (wait_count != 2'd0) & (wait_time[0] == 4'd0);

    // waiting row loads
    assign head_load = release_end | (end_valid & (wait_count == 2'd0));
    // an end that arrives as the only waiting one leaves goes straight to the head
    assign head_from_tail = release_end & ~(end_valid & ~wait_count[1]);
    assign tail_load = end_valid & (release_end ? wait_count[1] : wait_count[0]);

    csc_clock_gate u_gate_waiting_head (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gated_clk   (clk_head)
    );

    csc_clock_gate u_gate_waiting_tail (
        .clk         (clk),
        .enable      (tail_load),
        .test_enable (scan_en),
        .gated_clk   (clk_tail)
    );

    csc_clock_gate u_gate_release (
        .clk         (clk),
        .enable      (release_end),
        .test_enable (scan_en),
        .gated_clk   (clk_release)
    );

    always_ff @(posedge clk_head or negedge rst_n) begin
        if (!rst_n) begin
            waiting_head <= '0;
        end else begin
            waiting_head <= head_from_tail ? waiting_tail : arriving;
        end
    end

    always_ff @(posedge clk_tail or negedge rst_n) begin
        if (!rst_n) begin
            waiting_tail <= '0;
        end else begin
            waiting_tail <= arriving;
        end
    end

    // wait timers and count
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wait_count <= '0;
            wait_time[0] <= '0;
            wait_time[1] <= '0;
            fin_end_valid <= 1'b0;
        end else begin
            fin_end_valid <= release_end;
            if (release_end) begin
                wait_time[0] <= (wait_time[1] == 4'd0) ? 4'd0 : (wait_time[1] - 4'd1);
                if (end_valid) begin
                    wait_time[wait_count[1]] <= END_DELAY;
                end else begin
                    wait_count <= wait_count - 2'd1;
                end
            end else begin
                for (int k = 0; k < 2; k++) begin
                    if (wait_time[k] != 4'd0) begin
                        wait_time[k] <= wait_time[k] - 4'd1;
                    end
                end
                if (end_valid & (wait_count != 2'd2)) begin
                    wait_time[wait_count[0]] <= END_DELAY;
                    wait_count <= wait_count + 2'd1;
                end
            end
        end
    end

    always_ff @(posedge clk_release or negedge rst_n) begin
        if (!rst_n) begin
            fin_end_tap <= '0;
            fin_end_truncated <= 1'b0;
            fin_end_late <= 1'b0;
            fin_end_error <= 1'b0;
            fin_end_columns <= '0;
            fin_end_rows <= '0;
            fin_end_frame_number <= '0;
            fin_end_frame_slot <= '0;
        end else begin
            fin_end_tap <= waiting_head.tap;
            fin_end_truncated <= waiting_head.truncated;
            fin_end_late <= waiting_head.late;
            fin_end_error <= waiting_head.error;
            fin_end_columns <= waiting_head.columns;
            fin_end_rows <= waiting_head.rows;
            fin_end_frame_number <= waiting_head.number;
            fin_end_frame_slot <= waiting_head.slot;
        end
    end

endmodule
