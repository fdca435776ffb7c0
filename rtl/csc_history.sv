// Camera signature history in single-port banks, one access a cycle.
module csc_history #(
    parameter int CHANNELS = 3,
    parameter int TAG_WIDTH = 8
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,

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
    logic                 clk_access;
    logic                 clk_access_data;

    // A gate of reset registers also opens while rst_n is low, so that a simulation
    // that starts with rst_n already low, and sees no falling edge, still clears them.
    csc_clock_gate u_gate_access (
        .clk         (clk),
        .enable      (write_valid || read_valid || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (clk_access)
    );

    csc_clock_gate u_gate_access_data (
        .clk         (clk),
        .enable      (write_valid),
        .test_enable (scan_en),
        .gated_clk   (clk_access_data)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_valid <= 1'b0;
            access_write <= 1'b0;
        end else begin
            access_valid <= write_valid || read_valid;
            access_write <= write_valid;
        end
    end

    always_ff @(posedge clk_access or negedge rst_n) begin
        if (!rst_n) begin
            access_bank <= '0;
            access_word <= '0;
            access_tag <= '0;
        end else begin
            access_bank <= row[4:2];
            access_word <= {row[1:0], block};
            access_tag <= read_tag;
        end
    end

    always_ff @(posedge clk_access_data) begin
        access_data <= write_data;
    end

    // BANKS
    logic [63:0]          bank_read [BANKS];
    logic [63:0]          bank_data [BANKS];
    logic                 macro_valid;
    logic                 macro_read;
    logic [2:0]           macro_bank;
    logic [BANKS-1:1]     macro_select;     // macro_bank decoded, bank 0 aside
    logic [TAG_WIDTH-1:0] macro_tag;
    logic                 captured_read;
    logic [2:0]           captured_bank;
    logic [TAG_WIDTH-1:0] captured_tag;
    logic                 clk_macro;
    logic                 clk_captured;

    // The stages after the access load only when the one before them did, so they
    // hold what an ungated pipeline would show on every cycle.
    csc_clock_gate u_gate_macro (
        .clk         (clk),
        .enable      (access_valid || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (clk_macro)
    );

    csc_clock_gate u_gate_captured (
        .clk         (clk),
        .enable      (macro_valid || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (clk_captured)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            macro_valid <= 1'b0;
            macro_read <= 1'b0;
            captured_read <= 1'b0;
        end else begin
            macro_valid <= access_valid;
            macro_read <= access_valid && !access_write;
            captured_read <= macro_read;
        end
    end

    always_ff @(posedge clk_macro or negedge rst_n) begin
        if (!rst_n) begin
            macro_bank <= '0;
            macro_select <= '0;
            macro_tag <= '0;
        end else begin
            macro_bank <= access_bank;
            for (int b = 1; b < BANKS; b++) begin
                macro_select[b] <= access_bank == 3'(b);
            end
            macro_tag <= access_tag;
        end
    end

    always_ff @(posedge clk_captured or negedge rst_n) begin
        if (!rst_n) begin
            captured_bank <= '0;
            captured_tag <= '0;
        end else begin
            captured_bank <= macro_bank;
            captured_tag <= macro_tag;
        end
    end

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

        // Output register at the macro pins. Bank 0's loads on every cycle, since a
        // reset selects it for the result at once. Any other loads on every cycle in
        // which macro_bank names its bank, read or not, since the result shows it in
        // the next cycle whatever the macro drove.
        logic [63:0] data;

        if (b == 0) begin : g_direct
            always_ff @(posedge clk) begin
                data <= bank_read[b];
            end
        end else begin : g_gated
            logic clk_bank;

            csc_clock_gate u_gate_bank (
                .clk         (clk),
                .enable      (macro_select[b]),
                .test_enable (scan_en),
                .gated_clk   (clk_bank)
            );

            always_ff @(posedge clk_bank) begin
                data <= bank_read[b];
            end
        end

        assign bank_data[b] = data;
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
