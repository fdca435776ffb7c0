// Camera signature history in single-port banks, one access a cycle.
module csc_history #(
    parameter int CHANNELS = 3,
    parameter int TAG_WIDTH = 8
) (
    input  logic                 clk,
    input  logic                 rst_n,

    input  logic                 write_valid,
    input  logic [1:0]           write_channel,
    input  logic [2:0]           write_slot,
    input  logic [7:0]           write_block,
    input  logic [63:0]          write_data,

    input  logic                 read_valid,
    input  logic [1:0]           read_channel,
    input  logic [2:0]           read_slot,
    input  logic [7:0]           read_block,
    input  logic [TAG_WIDTH-1:0] read_tag,
    output logic                 read_accept,

    output logic                 result_valid,      // three cycles after read_accept
    output logic [63:0]          result_data,
    output logic [TAG_WIDTH-1:0] result_tag
);

    localparam int BANKS = (6 * 256 * CHANNELS + 1023) / 1024;

    // REQUEST
    logic [1:0]  channel;
    logic [2:0]  slot;
    logic [7:0]  block;
    logic [4:0]  row;

    assign read_accept = read_valid && !write_valid;
    assign channel = write_valid ? write_channel : read_channel;
    assign slot = write_valid ? write_slot : read_slot;
    assign block = write_valid ? write_block : read_block;
    assign row = 5'(channel) * 5'd6 + 5'(slot);

    logic                 access_valid;
    logic                 access_write;
    logic [2:0]           access_bank;
    logic [9:0]           access_word;
    logic [63:0]          access_data;
    logic [TAG_WIDTH-1:0] access_tag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_valid <= 1'b0;
            access_write <= 1'b0;
            access_bank <= '0;
            access_word <= '0;
            access_tag <= '0;
        end else begin
            access_valid <= write_valid || read_valid;
            access_write <= write_valid;
            if (write_valid || read_valid) begin
                access_bank <= row[4:2];
                access_word <= {row[1:0], block};
                access_tag <= read_tag;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (write_valid) begin
            access_data <= write_data;
        end
    end

    // BANKS
    logic [63:0] bank_read [BANKS];
    logic [63:0] bank_data [BANKS];
    logic        macro_read;
    logic [2:0]  macro_bank;
    logic [TAG_WIDTH-1:0] macro_tag;
    logic        captured_read;
    logic [2:0]  captured_bank;
    logic [TAG_WIDTH-1:0] captured_tag;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
        logic selected;

        assign selected = access_valid && access_bank == 3'(b);

        csc_sram_1p1024x64 u_bank (
            .clk        (clk),
            .enable     (selected),
            .write      (access_write),
            .address    (access_word),
            .write_data (access_data),
            .read_data  (bank_read[b])
        );

        // output register at the macro pins
        always_ff @(posedge clk) begin
            if (macro_read && macro_bank == 3'(b)) begin
                bank_data[b] <= bank_read[b];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            macro_read <= 1'b0;
            macro_bank <= '0;
            macro_tag <= '0;
            captured_read <= 1'b0;
            captured_bank <= '0;
            captured_tag <= '0;
        end else begin
            macro_read <= access_valid && !access_write;
            macro_bank <= access_bank;
            macro_tag <= access_tag;
            captured_read <= macro_read;
            captured_bank <= macro_bank;
            captured_tag <= macro_tag;
        end
    end

    // RESULT
    always_comb begin
        result_data = '0;
        for (int b = 0; b < BANKS; b++) begin
            if (captured_bank == 3'(b)) begin
                result_data = bank_data[b];
            end
        end
    end

    assign result_valid = captured_read;
    assign result_tag = captured_tag;

endmodule
