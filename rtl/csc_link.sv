// Message link between the fabric and the core, with packet decoder and encoder.
module csc_link #(
    parameter int CHANNELS = 3
) (
    input  logic         core_clk,
    input  logic         core_rst_pin_n,      // raw pin, released here
    input  logic         fabric_clk,
    input  logic         fabric_rst_pin_n,    // raw pin, released here
    input  logic         test_mode,
    input  logic         scan_en,

    input  logic         msg_in_valid,
    input  logic [31:0]  msg_in_data,
    input  logic         msg_in_last,
    output logic         msg_in_ready,
    output logic         msg_out_valid,
    output logic [31:0]  msg_out_data,
    output logic         msg_out_last,
    input  logic         msg_out_ready,

    output logic         reg_write_valid,
    output logic [15:0]  reg_address,
    output logic [31:0]  reg_write_data,
    input  logic [31:0]  reg_read_data,
    output logic         mask_write_valid,
    output logic [1:0]   mask_write_channel,
    output logic [254:0] mask_write_bits,

    input  logic         verdict_valid,
    input  logic [127:0] verdict_words,       // word k in [32k+31:32k]
    output logic         verdict_taken,
    output logic         verdict_dropped
);

    localparam logic [31:0] ABORT_WORD = 32'hF000_0000;

    logic fabric_side_clk;
    logic fabric_rst_n;         // fabric framing, fabric pin only
    logic link_fabric_rst_n;    // link as a unit, fabric side
    logic link_core_rst_n;      // link as a unit, core side
    logic core_side_rst_n;      // core side, by the pins alone
    logic outbound_clear_n;     // outbound write pointer, after the fabric side
    logic inbound_clear_n;      // inbound write pointer, after the core side

    // CLOCKS AND RESETS
    csc_clock_mux u_fabric_clock (
        .clk_func    (fabric_clk),
        .clk_test    (core_clk),
        .select_test (test_mode),
        .clk_out     (fabric_side_clk)
    );

    csc_reset_sync u_fabric_reset (
        .clk       (fabric_side_clk),
        .rst_in_n  (fabric_rst_pin_n),
        .test_mode (test_mode),
        .rst_out_n (fabric_rst_n)
    );

    // Each pin clears its own side of the link at once and the other side
    // through a synchronizer, so no register is cleared between the edges of
    // a clock that keeps running.
    csc_shared_reset_sync u_link_fabric_reset (
        .clk          (fabric_side_clk),
        .local_rst_n  (fabric_rst_pin_n),
        .remote_rst_n (core_rst_pin_n),
        .test_mode    (test_mode),
        .rst_out_n    (link_fabric_rst_n)
    );

    csc_shared_reset_sync u_link_core_reset (
        .clk          (core_clk),
        .local_rst_n  (core_rst_pin_n),
        .remote_rst_n (fabric_rst_pin_n),
        .test_mode    (test_mode),
        .rst_out_n    (core_side_rst_n)
    );

    // A FIFO's write pointer is cleared only by its read side's reset, brought
    // over on the write clock, so that the cleared pointer reaches a read side
    // that is already in reset. A pin clearing it at once could reach the other
    // side's pointer synchronizer an edge before that side's own reset. The core
    // side also waits for its clear, so it never writes a held pointer.
    csc_shared_reset_sync u_outbound_clear (
        .clk          (core_clk),
        .local_rst_n  (1'b1),
        .remote_rst_n (link_fabric_rst_n),
        .test_mode    (test_mode),
        .rst_out_n    (outbound_clear_n)
    );

    assign link_core_rst_n = core_side_rst_n && outbound_clear_n;

    csc_shared_reset_sync u_inbound_clear (
        .clk          (fabric_side_clk),
        .local_rst_n  (1'b1),
        .remote_rst_n (link_core_rst_n),
        .test_mode    (test_mode),
        .rst_out_n    (inbound_clear_n)
    );

    // FIFOS
    logic        inbound_write;
    logic        inbound_full;
    logic        inbound_read;
    logic        inbound_valid;
    logic [32:0] inbound_word;
    logic        outbound_write;
    logic [32:0] outbound_write_word;
    logic [4:0]  outbound_free;
    logic        outbound_read;
    logic        outbound_valid;
    logic [32:0] outbound_word;

    csc_link_fifo #(
        .WIDTH (33)
    ) u_inbound (
        .write_clk    (fabric_side_clk),
        .write_rst_n  (inbound_clear_n),
        .write_enable (inbound_write),
        .write_data   ({msg_in_last, msg_in_data}),
        .write_free   (),
        .write_full   (inbound_full),
        .read_clk     (core_clk),
        .read_rst_n   (link_core_rst_n),
        .read_enable  (inbound_read),
        .read_valid   (inbound_valid),
        .read_data    (inbound_word),
        .scan_en      (scan_en)
    );

    csc_link_fifo #(
        .WIDTH (33)
    ) u_outbound (
        .write_clk    (core_clk),
        .write_rst_n  (outbound_clear_n),
        .write_enable (outbound_write),
        .write_data   (outbound_write_word),
        .write_free   (outbound_free),
        .write_full   (),
        .read_clk     (fabric_side_clk),
        .read_rst_n   (link_fabric_rst_n),
        .read_enable  (outbound_read),
        .read_valid   (outbound_valid),
        .read_data    (outbound_word),
        .scan_en      (scan_en)
    );

    // FABRIC SIDE, INBOUND
    logic link_fabric_idle;
    logic inbound_accept;
    logic inbound_open;
    logic inbound_drop;

    assign link_fabric_idle = !link_fabric_rst_n || !inbound_clear_n;
    assign msg_in_ready = !link_fabric_idle && !inbound_full;
    assign inbound_accept = msg_in_valid && msg_in_ready;
    assign inbound_write = inbound_accept && !inbound_drop;

    // The framing survives a core reset, so a packet cut by it is dropped up to its last.
    always_ff @(posedge fabric_side_clk or negedge fabric_rst_n) begin
        if (!fabric_rst_n) begin
            inbound_open <= 1'b0;
            inbound_drop <= 1'b0;
        end else begin
            if (inbound_accept) begin
                inbound_open <= !msg_in_last;
            end
            if (link_fabric_idle && inbound_open) begin
                inbound_drop <= 1'b1;
            end else if (inbound_accept && msg_in_last) begin
                inbound_drop <= 1'b0;
            end
        end
    end

    // FABRIC SIDE, OUTBOUND
    logic out_valid;
    logic [31:0] out_data;
    logic out_last;
    logic out_taken;
    logic out_open;
    logic out_open_after;
    logic out_cut;
    logic out_load;
    logic clk_out_word;

    assign out_taken = out_valid && msg_out_ready;
    assign out_open_after = out_valid ? !out_last : out_open;
    assign out_load = !out_valid || out_taken;
    assign outbound_read = out_load && !out_cut;

    csc_clock_gate u_gate_out_word (
        .clk         (fabric_side_clk),
        .enable      (out_load),
        .test_enable (scan_en),
        .gated_clk   (clk_out_word)
    );

    always_ff @(posedge clk_out_word or negedge fabric_rst_n) begin
        if (!fabric_rst_n) begin
            out_valid <= 1'b0;
            out_data <= '0;
            out_last <= 1'b0;
        end else if (out_cut) begin
            out_valid <= 1'b1;
            out_data <= ABORT_WORD;
            out_last <= 1'b1;
        end else begin
            out_valid <= outbound_valid;
            out_data <= outbound_valid ? outbound_word[31:0] : '0;
            out_last <= outbound_valid && outbound_word[32];
        end
    end

    always_ff @(posedge fabric_side_clk or negedge fabric_rst_n) begin
        if (!fabric_rst_n) begin
            out_open <= 1'b0;
            out_cut <= 1'b0;
        end else begin
            if (out_taken) begin
                out_open <= !out_last;
            end

            if (out_load && out_cut) begin
                out_cut <= 1'b0;
            end else if (!link_fabric_rst_n && out_open_after) begin
                out_cut <= 1'b1;
            end
        end
    end

    assign msg_out_valid = out_valid;
    assign msg_out_data = out_data;
    assign msg_out_last = out_last;

    // CORE SIDE, DECODER
    typedef enum logic [1:0] {
        RESPONSE_NONE,
        RESPONSE_FETCH,
        RESPONSE_READY
    } response_state_t;

    response_state_t response_state;
    logic        response_start;
    logic        verdict_start;
    logic        encoder_busy;
    logic [1:0]  encoder_left;      // words after the current one
    logic [131:0] encoder_words;    // four words with last, next word in [32:0]
    logic        response_long;
    logic [31:0] response_header;
    logic [31:0] response_data;

    logic        word_valid;
    logic [31:0] word_data;
    logic        word_last;
    logic [3:0]  word_count;        // words before this one, saturating
    logic [21:0] header;            // type and bits [17:0]
    logic [223:0] mask_buffer;      // words 1 to 7
    logic [255:0] mask_shifted;
    logic        clk_word;

    assign inbound_read = response_state == RESPONSE_NONE && !(word_valid && word_last);

    csc_clock_gate u_gate_word (
        .clk         (core_clk),
        .enable      (inbound_read && inbound_valid),
        .test_enable (scan_en),
        .gated_clk   (clk_word)
    );

    always_ff @(posedge core_clk or negedge link_core_rst_n) begin
        if (!link_core_rst_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= inbound_read && inbound_valid;
        end
    end

    always_ff @(posedge clk_word or negedge link_core_rst_n) begin
        if (!link_core_rst_n) begin
            word_data <= '0;
            word_last <= 1'b0;
        end else begin
            word_data <= inbound_word[31:0];
            word_last <= inbound_word[32];
        end
    end

    logic [21:0] packet_header;
    logic [3:0]  packet_type;
    logic [15:0] packet_address;
    logic [1:0]  packet_channel;
    logic [4:0]  packet_words;
    logic        address_known;
    logic        address_writable;
    logic        length_wrong;
    logic [7:0]  error_code;
    logic        last_word;
    logic        write_accepted;
    logic        fetch_accepted;
    logic        mask_accepted;

    assign packet_header = word_count == 4'd0 ? {word_data[31:28], word_data[17:0]} : header;
    assign packet_type = packet_header[21:18];
    assign packet_address = packet_header[15:0];
    assign packet_channel = packet_header[17:16];
    assign packet_words = {1'b0, word_count} + 5'd1;
    assign address_known = packet_address <= 16'h000A;
    assign address_writable = address_known && packet_address != 16'h0000 && packet_address != 16'h000A;
    assign mask_shifted = {word_data, mask_buffer};

    always_comb begin
        length_wrong = 1'b0;
        error_code = 8'd0;
        case (packet_type)
            4'h1: begin
                length_wrong = packet_words != 5'd2;
                if (length_wrong) begin
                    error_code = 8'd2;
                end else if (!address_writable) begin
                    error_code = 8'd3;
                end
            end
            4'h2: begin
                length_wrong = packet_words != 5'd1;
                if (length_wrong) begin
                    error_code = 8'd2;
                end else if (!address_known) begin
                    error_code = 8'd3;
                end
            end
            4'h3: begin
                length_wrong = packet_words != 5'd9;
                if (length_wrong) begin
                    error_code = 8'd2;
                end else if (32'(packet_channel) >= CHANNELS) begin
                    error_code = 8'd4;
                end
            end
            default: begin
                error_code = 8'd1;
            end
        endcase
    end

    // The length check fixes which register holds the header on the last word.
    // The accepted packets are decoded from there rather than through the
    // header select, which keeps the gate enables short.
    assign last_word = word_valid && word_last;
    assign write_accepted = word_count == 4'd1
                            && header[21:18] == 4'h1
                            && header[15:0] != 16'h0000
                            && header[15:0] < 16'h000A;
    assign fetch_accepted = word_count == 4'd0
                            && word_data[31:28] == 4'h2
                            && word_data[15:0] <= 16'h000A;
    assign mask_accepted = word_count == 4'd8
                           && header[21:18] == 4'h3
                           && 32'(header[17:16]) < CHANNELS;

    // packet state
    always_ff @(posedge core_clk or negedge link_core_rst_n) begin
        if (!link_core_rst_n) begin
            word_count <= '0;
            reg_write_valid <= 1'b0;
            mask_write_valid <= 1'b0;
            response_state <= RESPONSE_NONE;
        end else begin
            reg_write_valid <= last_word && write_accepted;
            mask_write_valid <= last_word && mask_accepted;

            if (word_valid) begin
                if (word_last) begin
                    word_count <= '0;
                end else if (word_count != 4'hF) begin
                    word_count <= word_count + 4'd1;
                end
            end

            if (last_word && fetch_accepted) begin
                response_state <= RESPONSE_FETCH;
            end else if (last_word && !write_accepted && !mask_accepted) begin
                response_state <= RESPONSE_READY;
            end

            // read data one cycle after the address is presented
            if (response_state == RESPONSE_FETCH) begin
                response_state <= RESPONSE_READY;
            end

            if (response_start) begin
                response_state <= RESPONSE_NONE;
            end
        end
    end

    // packet words
    logic clk_header;
    logic clk_mask_buffer;
    logic clk_reg_address;
    logic clk_reg_write_data;
    logic clk_mask_write;
    logic clk_response_header;
    logic clk_response_data;

    csc_clock_gate u_gate_header (
        .clk         (core_clk),
        .enable      (word_valid && word_count == 4'd0),
        .test_enable (scan_en),
        .gated_clk   (clk_header)
    );

    csc_clock_gate u_gate_mask_buffer (
        .clk         (core_clk),
        .enable      (word_valid && word_count != 4'd0),
        .test_enable (scan_en),
        .gated_clk   (clk_mask_buffer)
    );

    csc_clock_gate u_gate_reg_address (
        .clk         (core_clk),
        .enable      (last_word),
        .test_enable (scan_en),
        .gated_clk   (clk_reg_address)
    );

    csc_clock_gate u_gate_reg_write_data (
        .clk         (core_clk),
        .enable      (last_word && write_accepted),
        .test_enable (scan_en),
        .gated_clk   (clk_reg_write_data)
    );

    csc_clock_gate u_gate_mask_write (
        .clk         (core_clk),
        .enable      (last_word && mask_accepted),
        .test_enable (scan_en),
        .gated_clk   (clk_mask_write)
    );

    csc_clock_gate u_gate_response_header (
        .clk         (core_clk),
        .enable      (last_word && !write_accepted && !mask_accepted),
        .test_enable (scan_en),
        .gated_clk   (clk_response_header)
    );

    csc_clock_gate u_gate_response_data (
        .clk         (core_clk),
        .enable      (response_state == RESPONSE_FETCH),
        .test_enable (scan_en),
        .gated_clk   (clk_response_data)
    );

    always_ff @(posedge clk_header or negedge link_core_rst_n) begin
        if (!link_core_rst_n) begin
            header <= '0;
        end else begin
            header <= {word_data[31:28], word_data[17:0]};
        end
    end

    always_ff @(posedge clk_mask_buffer or negedge link_core_rst_n) begin
        if (!link_core_rst_n) begin
            mask_buffer <= '0;
        end else begin
            mask_buffer <= mask_shifted[255:32];
        end
    end

    always_ff @(posedge clk_reg_address or negedge link_core_rst_n) begin
        if (!link_core_rst_n) begin
            reg_address <= '0;
        end else begin
            reg_address <= packet_address;
        end
    end

    always_ff @(posedge clk_reg_write_data or negedge link_core_rst_n) begin
        if (!link_core_rst_n) begin
            reg_write_data <= '0;
        end else begin
            reg_write_data <= word_data;
        end
    end

    always_ff @(posedge clk_mask_write or negedge link_core_rst_n) begin
        if (!link_core_rst_n) begin
            mask_write_channel <= '0;
            mask_write_bits <= '0;
        end else begin
            mask_write_channel <= header[17:16];
            mask_write_bits <= mask_shifted[254:0];
        end
    end

    always_ff @(posedge clk_response_header or negedge link_core_rst_n) begin
        if (!link_core_rst_n) begin
            response_long <= 1'b0;
            response_header <= '0;
        end else if (fetch_accepted) begin
            response_long <= 1'b1;
            response_header <= {4'h9, 12'h000, word_data[15:0]};
        end else begin
            response_long <= 1'b0;
            response_header <= {4'hE, 4'h0, error_code, packet_header[15:0]};
        end
    end

    always_ff @(posedge clk_response_data or negedge link_core_rst_n) begin
        if (!link_core_rst_n) begin
            response_data <= '0;
        end else begin
            response_data <= reg_read_data;
        end
    end

    // CORE SIDE, ENCODER
    assign response_start = !encoder_busy
                            && response_state == RESPONSE_READY
                            && outbound_free >= (response_long ? 5'd2 : 5'd1);
    assign verdict_start = link_core_rst_n
                           && !encoder_busy
                           && response_state != RESPONSE_READY
                           && verdict_valid
                           && outbound_free >= 5'd4;

    // A verdict is never held for room, and never across a link reset.
    assign verdict_dropped = verdict_valid
                             && (!link_core_rst_n || (!encoder_busy && outbound_free < 5'd4));
    assign verdict_taken = verdict_start;

    assign outbound_write = encoder_busy;
    assign outbound_write_word = encoder_words[32:0];

    logic clk_encoder;

    csc_clock_gate u_gate_encoder (
        .clk         (core_clk),
        .enable      (encoder_busy || response_start || verdict_start),
        .test_enable (scan_en),
        .gated_clk   (clk_encoder)
    );

    // An idle encoder is clocked only on a start. A response starts only in
    // RESPONSE_READY and a verdict only outside it, which lets the state select
    // the packet.
    always_ff @(posedge clk_encoder or negedge link_core_rst_n) begin
        if (!link_core_rst_n) begin
            encoder_busy <= 1'b0;
            encoder_left <= '0;
            encoder_words <= '0;
        end else if (encoder_busy) begin
            encoder_busy <= encoder_left != 2'd0;
            encoder_left <= encoder_left - 2'd1;
            encoder_words <= {33'd0, encoder_words[131:33]};
        end else if (response_state == RESPONSE_READY) begin
            encoder_busy <= 1'b1;
            encoder_left <= response_long ? 2'd1 : 2'd0;
            encoder_words <= {66'd0,
                              1'b1, response_data,
                              !response_long, response_header};
        end else begin
            encoder_busy <= 1'b1;
            encoder_left <= 2'd3;
            encoder_words <= {1'b1, verdict_words[127:96],
                              1'b0, verdict_words[95:64],
                              1'b0, verdict_words[63:32],
                              1'b0, verdict_words[31:0]};
        end
    end

endmodule
