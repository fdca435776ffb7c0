// Reset synchronizer for a reset shared by two clock domains.
module csc_shared_reset_sync (
    input  logic clk,
    input  logic local_rst_n,   // this domain's pin, asserts at once
    input  logic remote_rst_n,  // other domain's pin, asserts on a clock edge
    input  logic test_mode,
    output logic rst_out_n
);

    logic first;
    logic second;

    // The other domain's pin is sampled like any crossing, so it clears the
    // domain's registers only right after a clock edge.
    always_ff @(posedge clk or negedge local_rst_n) begin
        if (!local_rst_n) begin
            first <= 1'b0;
            second <= 1'b0;
        end else begin
            first <= remote_rst_n;
            second <= first;
        end
    end

    // scan drives the reset straight from the pins
    assign rst_out_n = test_mode ? local_rst_n && remote_rst_n : second;

endmodule
