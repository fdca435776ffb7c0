// Block sum memory: per-slot read, add and write of the lanes' segment sums.
module csc_sum_memory #(
    parameter int CHANNELS = 3,
    localparam int TAPS = 2 * CHANNELS
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,

    input  logic [TAPS-1:0]      frame_start,
    input  logic [TAPS-1:0]      flush_pending,
    input  logic [15*TAPS-1:0]   flush_luma,
    input  logic [8*TAPS-1:0]    flush_edges,
    input  logic [136*TAPS-1:0]  flush_bins,
    input  logic [4*TAPS-1:0]    flush_column,
    input  logic [5*TAPS-1:0]    flush_row,
    input  logic [TAPS-1:0]      flush_row_start,
    input  logic [10*TAPS-1:0]   flush_frame_number,
    input  logic [3*TAPS-1:0]    flush_frame_slot,
    output logic [TAPS-1:0]      flush_taken,

    input  logic [TAPS-1:0]      event_valid,
    input  logic [TAPS-1:0]      event_truncated,
    input  logic [TAPS-1:0]      event_error,
    input  logic [4*TAPS-1:0]    event_columns,
    input  logic [5*TAPS-1:0]    event_rows,
    input  logic [7*TAPS-1:0]    event_last_lines,
    input  logic [10*TAPS-1:0]   event_frame_number,
    input  logic [3*TAPS-1:0]    event_frame_slot,

    output logic                 hand_valid,
    output logic [3:0]           hand_index,
    output logic [31:0]          hand_word,
    output logic [2:0]           hand_tap,
    output logic [7:0]           hand_block,
    output logic [6:0]           hand_lines,
    output logic [9:0]           hand_frame_number,
    output logic [2:0]           hand_frame_slot,

    output logic                 end_valid,
    output logic [2:0]           end_tap,
    output logic                 end_truncated,
    output logic                 end_late,
    output logic                 end_error,
    output logic [3:0]           end_columns,
    output logic [4:0]           end_rows,
    output logic [9:0]           end_frame_number,
    output logic [2:0]           end_frame_slot
);

    // lane start pulses are in stage 1, events in stage 8
    localparam int START_DELAY = 7;
    localparam int QUEUE_DEPTH = 3;

    typedef struct packed {
        logic       truncated;
        logic       late;
        logic       error;
        logic [3:0] columns;
        logic [4:0] rows;
        logic [9:0] number;
        logic [2:0] slot;
    } frame_end_t;

    typedef struct packed {
        logic [3:0] columns;
        logic [4:0] rows;
        logic [6:0] lines;
        logic       error;
        logic [9:0] number;
        logic [2:0] slot;
    } row_frame_t;

    // A frame whose last block row waits in memory to be handed over.
    typedef struct packed {
        logic       active;
        logic       late;
        logic [3:0] drained;       // columns handed over so far
        row_frame_t frame;
    } last_row_t;

    function automatic frame_end_t end_of(input row_frame_t frame, input logic late);
        frame_end_t result;
        result.truncated = 1'b0;
        result.late = late;
        result.error = frame.error;
        result.columns = frame.columns;
        result.rows = frame.rows;
        result.number = frame.number;
        result.slot = frame.slot;
        return result;
    endfunction

    // ---------------------------------------------------------------
    // SLOT COUNTER
    // ---------------------------------------------------------------

    logic [2:0] slot_tap;
    logic [3:0] slot_word;
    logic [2:0] next_tap;
    logic       decide;

    assign decide = (slot_word == 4'd8);
    assign next_tap = (slot_tap == 3'(TAPS - 1)) ? 3'd0 : (slot_tap + 3'd1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_tap <= 3'(TAPS - 1);
            slot_word <= 4'd8;
        end else if (decide) begin
            slot_tap <= next_tap;
            slot_word <= 4'd0;
        end else begin
            slot_word <= slot_word + 4'd1;
        end
    end

    // ---------------------------------------------------------------
    // PER-TAP ROUND DECISION AND FRAME ENDS
    // ---------------------------------------------------------------

    logic       tap_read      [TAPS];
    logic       tap_write     [TAPS];
    logic       tap_add       [TAPS];
    logic       tap_hand      [TAPS];
    logic       tap_flush     [TAPS];
    logic [3:0] tap_column    [TAPS];
    logic [7:0] tap_block     [TAPS];
    logic [6:0] tap_lines     [TAPS];
    logic [9:0] tap_number    [TAPS];
    logic [2:0] tap_slot      [TAPS];
    logic       tap_emit      [TAPS];
    frame_end_t tap_end       [TAPS];

    for (genvar t = 0; t < TAPS; t++) begin : g_tap

        logic       pending;
        logic [3:0] column;
        logic [4:0] row;
        logic       row_start;
        logic [9:0] number;
        logic [2:0] slot;

        assign pending = flush_pending[t];
        assign column = flush_column[4*t +: 4];
        assign row = flush_row[5*t +: 5];
        assign row_start = flush_row_start[t];
        assign number = flush_frame_number[10*t +: 10];
        assign slot = flush_frame_slot[3*t +: 3];

        // start pulse aligned to the events
        logic [START_DELAY-1:0] start_line;
        logic                   started;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                start_line <= '0;
            end else begin
                start_line <= {start_line[START_DELAY-2:0], frame_start[t]};
            end
        end

        assign started = start_line[START_DELAY-1];

        last_row_t  last_row;       // progress and frame fields together
        logic       row_active;
        logic       row_late;
        logic [3:0] row_drained;
        row_frame_t row_frame;
        frame_end_t queue_head;
        frame_end_t queue_tail;
        frame_end_t queue_third;
        frame_end_t queue [QUEUE_DEPTH];
        logic [1:0] queue_count;

        logic       my_turn;
        logic       new_frame_flush;
        logic       first_line;
        logic       late_hand;
        logic       late_skip;
        logic       late_close;
        logic       drain;
        logic       emit;
        logic       drained_all;
        logic [4:0] block_row;

        assign my_turn = decide & (next_tap == 3'(t));
        // a flush of a later frame stops the drain even when the start pulse is missed
        assign new_frame_flush = pending & last_row.active & (number != last_row.frame.number);
        assign first_line = row_start & (row == 5'd0);
        assign late_hand = new_frame_flush & first_line & (column < last_row.frame.columns) & (column >= last_row.drained);
        assign late_skip = new_frame_flush & first_line & (column < last_row.drained);
        assign late_close = new_frame_flush & ~late_hand & ~late_skip;
        assign drain = ~pending & last_row.active & ~last_row.late;
        assign emit = ~pending & (queue_count != 2'd0);
        assign drained_all = ((late_hand ? column : last_row.drained) + 4'd1) == last_row.frame.columns;
        assign block_row = (late_hand | drain) ? (last_row.frame.rows - 5'd1) : (row - 5'd1);

        assign tap_read[t] = pending | drain;
        assign tap_write[t] = pending;
        assign tap_add[t] = pending & ~row_start;
        assign tap_hand[t] = drain | late_hand | (pending & row_start & (row != 5'd0));
        assign tap_flush[t] = pending;
        assign tap_column[t] = pending ? column : last_row.drained;
        assign tap_block[t] = 8'(block_row * 5'd15) + {4'd0, tap_column[t]};
        assign tap_lines[t] = (late_hand | drain) ? last_row.frame.lines : 7'd64;
        assign tap_number[t] = (late_hand | drain) ? last_row.frame.number : number;
        assign tap_slot[t] = (late_hand | drain) ? last_row.frame.slot : slot;
        assign tap_emit[t] = emit;
        assign tap_end[t] = queue_head;
        assign last_row = {row_active, row_late, row_drained, row_frame};
        assign queue[0] = queue_head;
        assign queue[1] = queue_tail;
        assign queue[2] = queue_third;

        // Ends are queued in order: the round's own, then an event's.
        frame_end_t push     [2];
        logic [1:0] pushes;
        last_row_t  row_next;
        frame_end_t event_end;
        row_frame_t event_frame;
        logic       event_short;

        assign event_short = event_truncated[t] | (event_rows[5*t +: 5] == 5'd0) | (event_columns[4*t +: 4] == 4'd0);

        always_comb begin
            event_end.truncated = event_truncated[t];
            event_end.late = 1'b0;
            event_end.error = event_error[t];
            event_end.columns = event_columns[4*t +: 4];
            event_end.rows = event_rows[5*t +: 5];
            event_end.number = event_frame_number[10*t +: 10];
            event_end.slot = event_frame_slot[3*t +: 3];

            event_frame.columns = event_end.columns;
            event_frame.rows = event_end.rows;
            event_frame.lines = event_last_lines[7*t +: 7];
            event_frame.error = event_end.error;
            event_frame.number = event_end.number;
            event_frame.slot = event_end.slot;

            row_next = last_row;
            pushes = 2'd0;
            push[0] = event_end;
            push[1] = event_end;

            if (my_turn & new_frame_flush) begin
                row_next.late = 1'b1;
            end
            if (my_turn & (late_hand | drain)) begin
                row_next.drained = tap_column[t] + 4'd1;
                if (drained_all) begin
                    push[0] = end_of(last_row.frame, late_hand);
                    pushes = 2'd1;
                    row_next.active = 1'b0;
                end
            end
            if (my_turn & late_close) begin
                push[0] = end_of(last_row.frame, 1'b1);
                pushes = 2'd1;
                row_next.active = 1'b0;
            end

            if (event_valid[t]) begin
                // a frame that ends while the one before drains makes that one late
                if (row_next.active) begin
                    push[0] = end_of(last_row.frame, 1'b1);
                    pushes = 2'd1;
                    row_next.active = 1'b0;
                end
                if (event_short) begin
                    push[pushes[0]] = event_end;
                    pushes = pushes + 2'd1;
                end else begin
                    row_next.active = 1'b1;
                    row_next.late = 1'b0;
                    row_next.drained = 4'd0;
                end
            end else if (started & row_next.active) begin
                row_next.late = 1'b1;
            end
        end

        // queue of frame ends, three deep
        frame_end_t queue_next [QUEUE_DEPTH];
        logic [1:0] count_next;

        always_comb begin
            queue_next = queue;
            count_next = queue_count;
            if (my_turn & emit) begin
                queue_next[0] = queue[1];
                queue_next[1] = queue[2];
                count_next = queue_count - 2'd1;
            end
            for (int k = 0; k < 2; k++) begin
                if ((2'(k) < pushes) & (count_next < 2'(QUEUE_DEPTH))) begin
                    queue_next[count_next] = push[k];
                    count_next = count_next + 2'd1;
                end
            end
        end

        // row and queue gates
        logic frame_load;
        logic head_load;
        logic tail_load;
        logic clk_frame;
        logic clk_head;
        logic clk_tail;

        assign frame_load = event_valid[t] & ~event_short;

        // The queue gates open in every cycle in which an entry can change, not
        // only on a push. The push is settled too deep in the decision cycle to
        // drive a gate, so D stays the next state and holds when nothing moves.
        // Entries 1 and 2 shift on a pop, so the tail gate opens with the head gate.
        assign head_load = event_valid[t] | (my_turn & (row_active | (queue_count != 2'd0)));
        assign tail_load = event_valid[t] | (my_turn & (row_active | (queue_count != 2'd0)));

        csc_clock_gate u_gate_row_frame (
            .clk         (clk),
            .enable      (frame_load),
            .test_enable (scan_en),
            .gated_clk   (clk_frame)
        );

        csc_clock_gate u_gate_queue_head (
            .clk         (clk),
            .enable      (head_load),
            .test_enable (scan_en),
            .gated_clk   (clk_head)
        );

        csc_clock_gate u_gate_queue_tail (
            .clk         (clk),
            .enable      (tail_load),
            .test_enable (scan_en),
            .gated_clk   (clk_tail)
        );

        // Progress and count stay on the plain clock. They must clear from any start
        // state, and in simulation a reset that starts low gives no edge, so only a
        // running clock clears them.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                row_active <= 1'b0;
                row_late <= 1'b0;
                row_drained <= '0;
                queue_count <= '0;
            end else begin
                row_active <= row_next.active;
                row_late <= row_next.late;
                row_drained <= row_next.drained;
                queue_count <= count_next;
            end
        end

        always_ff @(posedge clk_frame or negedge rst_n) begin
            if (!rst_n) begin
                row_frame <= '0;
            end else begin
                row_frame <= event_frame;
            end
        end

        always_ff @(posedge clk_head or negedge rst_n) begin
            if (!rst_n) begin
                queue_head <= '0;
            end else begin
                queue_head <= queue_next[0];
            end
        end

        always_ff @(posedge clk_tail or negedge rst_n) begin
            if (!rst_n) begin
                queue_tail <= '0;
                queue_third <= '0;
            end else begin
                queue_tail <= queue_next[1];
                queue_third <= queue_next[2];
            end
        end

    end

    // ---------------------------------------------------------------
    // ROUND REGISTERS
    // ---------------------------------------------------------------

    logic       clk_round;
    logic       round_read;
    logic       round_write;
    logic       round_add;
    logic       round_hand;
    logic       round_flush;
    logic [9:0] round_address;
    logic [7:0] round_block;
    logic [6:0] round_lines;
    logic [9:0] round_number;
    logic [2:0] round_slot;

    csc_clock_gate u_gate_round (
        .clk         (clk),
        .enable      (decide),
        .test_enable (scan_en),
        .gated_clk   (clk_round)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            round_address <= '0;
            end_valid <= 1'b0;
        end else begin
            if (decide) begin
                round_address <= 10'(8'd135 * next_tap) + 10'(4'd9 * tap_column[next_tap]);
            end else begin
                round_address <= round_address + 10'd1;
            end
            end_valid <= decide & tap_emit[next_tap];
        end
    end

    always_ff @(posedge clk_round or negedge rst_n) begin
        if (!rst_n) begin
            round_read <= 1'b0;
            round_write <= 1'b0;
            round_hand <= 1'b0;
            round_flush <= 1'b0;
        end else begin
            round_read <= tap_read[next_tap];
            round_write <= tap_write[next_tap];
            round_hand <= tap_hand[next_tap];
            round_flush <= tap_flush[next_tap];
        end
    end

    always_ff @(posedge clk_round) begin
        round_add <= tap_add[next_tap];
        round_block <= tap_block[next_tap];
        round_lines <= tap_lines[next_tap];
        round_number <= tap_number[next_tap];
        round_slot <= tap_slot[next_tap];
        end_tap <= next_tap;
        end_truncated <= tap_end[next_tap].truncated;
        end_late <= tap_end[next_tap].late;
        end_error <= tap_end[next_tap].error;
        end_columns <= tap_end[next_tap].columns;
        end_rows <= tap_end[next_tap].rows;
        end_frame_number <= tap_end[next_tap].number;
        end_frame_slot <= tap_end[next_tap].slot;
    end

    // ---------------------------------------------------------------
    // READ STAGE
    // ---------------------------------------------------------------

    logic        busy;
    logic [31:0] addend;
    logic [14:0] luma_in;
    logic [7:0]  edges_in;
    logic [16:0] bin_in;
    logic [2:0]  bin_select;

    assign busy = round_read | round_write;
    assign luma_in = flush_luma[15*slot_tap +: 15];
    assign edges_in = flush_edges[8*slot_tap +: 8];
    assign bin_select = 3'(slot_word - 4'd1);
    assign bin_in = flush_bins[136*slot_tap + 17*bin_select +: 17];
    assign addend = (slot_word == 4'd0) ? {3'd0, edges_in, 6'd0, luma_in} : {15'd0, bin_in};

    logic        sum_read;
    logic [31:0] sum_read_data;
    logic        sum_write;
    logic [9:0]  sum_write_address;
    logic [31:0] sum_write_data;

    assign sum_read = round_read;

    csc_sram_2p1024x32 u_sums (
        .clk           (clk),
        .read_enable   (sum_read),
        .read_address  (round_address),
        .read_data     (sum_read_data),
        .write_enable  (sum_write),
        .write_address (sum_write_address),
        .write_data    (sum_write_data)
    );

    // ---------------------------------------------------------------
    // DATA STAGE
    // ---------------------------------------------------------------

    logic        clk_data;
    logic        data_read;
    logic        data_write;
    logic        data_hand;
    logic        data_add;
    logic [3:0]  data_word;
    logic [2:0]  data_tap;
    logic [9:0]  data_address;
    logic [31:0] data_addend;
    logic [7:0]  data_block;
    logic [6:0]  data_lines;
    logic [9:0]  data_number;
    logic [2:0]  data_slot;

    csc_clock_gate u_gate_data (
        .clk         (clk),
        .enable      (busy),
        .test_enable (scan_en),
        .gated_clk   (clk_data)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_read <= 1'b0;
            data_write <= 1'b0;
            data_hand <= 1'b0;
            flush_taken <= '0;
        end else begin
            data_read <= round_read;
            data_write <= round_write;
            data_hand <= round_hand;
            for (int t = 0; t < TAPS; t++) begin
                flush_taken[t] <= round_flush & (slot_word == 4'd8) & (slot_tap == 3'(t));
            end
        end
    end

    always_ff @(posedge clk_data) begin
        data_add <= round_add;
        data_word <= slot_word;
        data_tap <= slot_tap;
        data_address <= round_address;
        data_addend <= addend;
        data_block <= round_block;
        data_lines <= round_lines;
        data_number <= round_number;
        data_slot <= round_slot;
    end

    // macro pin register
    logic        clk_sum_read;
    logic [31:0] stored;

    csc_clock_gate u_gate_sum_read (
        .clk         (clk),
        .enable      (data_read),
        .test_enable (scan_en),
        .gated_clk   (clk_sum_read)
    );

    always_ff @(posedge clk_sum_read) begin
        stored <= sum_read_data;
    end

    // ---------------------------------------------------------------
    // WRITE STAGE
    // ---------------------------------------------------------------

    logic        clk_write;
    logic        write_add;
    logic        write_first;
    logic [31:0] write_addend;
    logic [20:0] luma_sum;
    logic [11:0] edge_sum;
    logic [22:0] bin_sum;

    csc_clock_gate u_gate_write (
        .clk         (clk),
        .enable      (data_read | data_write),
        .test_enable (scan_en),
        .gated_clk   (clk_write)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_write <= 1'b0;
            hand_valid <= 1'b0;
        end else begin
            sum_write <= data_write;
            hand_valid <= data_hand;
        end
    end

    always_ff @(posedge clk_write) begin
        write_add <= data_add;
        write_first <= (data_word == 4'd0);
        write_addend <= data_addend;
        sum_write_address <= data_address;
        hand_index <= data_word;
        hand_tap <= data_tap;
        hand_block <= data_block;
        hand_lines <= data_lines;
        hand_frame_number <= data_number;
        hand_frame_slot <= data_slot;
    end

    assign hand_word = stored;

    // edge count saturates at 2047
    assign luma_sum = (write_add ? stored[20:0] : 21'd0) + write_addend[20:0];
    assign edge_sum = (write_add ? {1'b0, stored[31:21]} : 12'd0) + {1'b0, write_addend[31:21]};
    assign bin_sum = (write_add ? stored[22:0] : 23'd0) + write_addend[22:0];
    assign sum_write_data = write_first ? {(edge_sum[11] ? 11'd2047 : edge_sum[10:0]), luma_sum} : {9'd0, bin_sum};

endmodule
