// Asynchronous FIFO of 16 words with Gray pointers.
module csc_link_fifo #(
    parameter int WIDTH = 33
) (
    input  logic             write_clk,
    input  logic             write_rst_n,
    input  logic             write_enable,
    input  logic [WIDTH-1:0] write_data,
    output logic [4:0]       write_free,    // words free, 0 to 16
    output logic             write_full,

    input  logic             read_clk,
    input  logic             read_rst_n,
    input  logic             read_enable,
    output logic             read_valid,
    output logic [WIDTH-1:0] read_data,

    input  logic             scan_en
);

    logic [15:0][WIDTH-1:0] store;  // packed, since each word has a clock of its own

    logic [4:0] write_pointer;
    logic [4:0] write_gray;
    logic [4:0] read_pointer;
    logic [4:0] read_gray;
    logic [4:0] write_gray_seen;    // write pointer in the read domain
    logic [4:0] read_gray_seen;     // read pointer in the write domain
    logic [4:0] read_pointer_seen;
    logic [4:0] write_pointer_next;
    logic [4:0] read_pointer_next;

    logic        push;
    logic [15:0] word_clk;

    // WRITE SIDE
    assign push = write_enable && !write_full;
    assign write_pointer_next = write_pointer + 5'd1;

    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_pointer <= '0;
            write_gray <= '0;
        end else if (push) begin
            write_pointer <= write_pointer_next;
            write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    // one gate a word, on the write clock
    for (genvar i = 0; i < 16; i++) begin : g_word
        csc_clock_gate u_gate_word (
            .clk         (write_clk),
            .enable      (push && write_pointer[3:0] == 4'(i)),
            .test_enable (scan_en),
            .gated_clk   (word_clk[i])
        );

        always_ff @(posedge word_clk[i]) begin
            store[i] <= write_data;
        end
    end

    csc_sync #(
        .WIDTH (5)
    ) u_read_sync (
        .clk   (write_clk),
        .rst_n (write_rst_n),
        .d     (read_gray),
        .q     (read_gray_seen)
    );

    always_comb begin
        for (int i = 0; i < 5; i++) begin
            read_pointer_seen[i] = ^(read_gray_seen >> i);
        end
    end

    assign write_full = write_gray == {~read_gray_seen[4:3], read_gray_seen[2:0]};
    assign write_free = 5'd16 - (write_pointer - read_pointer_seen);

    // READ SIDE
    assign read_pointer_next = read_pointer + 5'd1;

    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_pointer <= '0;
            read_gray <= '0;
        end else if (read_enable && read_valid) begin
            read_pointer <= read_pointer_next;
            read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
        end
    end

    csc_sync #(
        .WIDTH (5)
    ) u_write_sync (
        .clk   (read_clk),
        .rst_n (read_rst_n),
        .d     (write_gray),
        .q     (write_gray_seen)
    );

    assign read_valid = read_gray != write_gray_seen;
    assign read_data = store[read_pointer[3:0]];

endmodule
