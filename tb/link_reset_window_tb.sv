// The link's reset windows in a zero-delay simulation, counted in clock edges
// after the pins, as the specification's Resets section gives them:
//   fabric_rst_n alone: the core side's link reset is asserted at the second
//     core_clk edge after the fall and ends at the third, fourth or fifth after
//     the rise, so no verdict starts from the third edge after the fall to that
//     edge;
//   msg_in_ready falls at once with fabric_rst_n, within two fabric_clk edges
//     of core_rst_n's fall, and rises at the fourth or fifth fabric_clk edge
//     after the later pin's rise.
// Each case is repeated at PHASES phases of the pins against both clocks, with
// the pins held low for 50 ns and both clocks running. Prints one line
// "RESET WINDOW PASS: ..." or "RESET WINDOW FAIL: ...".
`timescale 1ns/1ps
module link_reset_window_tb;

    localparam int  PHASES = 400;
    localparam real CORE_HALF_NS = 9.259 / 2.0;
    localparam real FABRIC_HALF_NS = 5.0;
    localparam real RESET_NS = 50.0;
    localparam real PIN_GAP_NS = 3.0;         // between the pins when both rise
    localparam real PHASE_STEP_NS = 0.2311;   // walks the pins over both periods

    logic core_clk = 1'b0;
    logic fabric_clk = 1'b0;
    logic core_rst_n = 1'b1;
    logic fabric_rst_n = 1'b1;

    always #(CORE_HALF_NS) core_clk = ~core_clk;
    always #(FABRIC_HALF_NS) fabric_clk = ~fabric_clk;

    logic         msg_in_ready;
    logic         msg_out_valid;
    logic [31:0]  msg_out_data;
    logic         msg_out_last;
    logic         reg_write_valid;
    logic [15:0]  reg_address;
    logic [31:0]  reg_write_data;
    logic         mask_write_valid;
    logic [1:0]   mask_write_channel;
    logic [254:0] mask_write_bits;
    logic         verdict_taken;
    logic         verdict_dropped;

    csc_link dut (
        .core_clk           (core_clk),
        .core_rst_pin_n     (core_rst_n),
        .fabric_clk         (fabric_clk),
        .fabric_rst_pin_n   (fabric_rst_n),
        .test_mode          (1'b0),
        .scan_en            (1'b0),
        .msg_in_valid       (1'b0),
        .msg_in_data        (32'd0),
        .msg_in_last        (1'b0),
        .msg_in_ready       (msg_in_ready),
        .msg_out_valid      (msg_out_valid),
        .msg_out_data       (msg_out_data),
        .msg_out_last       (msg_out_last),
        .msg_out_ready      (1'b1),
        .reg_write_valid    (reg_write_valid),
        .reg_address        (reg_address),
        .reg_write_data     (reg_write_data),
        .reg_read_data      (32'd0),
        .mask_write_valid   (mask_write_valid),
        .mask_write_channel (mask_write_channel),
        .mask_write_bits    (mask_write_bits),
        .verdict_valid      (1'b0),
        .verdict_words      (128'd0),
        .verdict_taken      (verdict_taken),
        .verdict_dropped    (verdict_dropped)
    );

    // Edges since the last pin event. The count moves in the active region of
    // an edge, before the registers' updates, so a change made at an edge reads
    // that edge's number.
    int core_edges;
    int fabric_edges;
    always @(posedge core_clk) core_edges++;
    always @(posedge fabric_clk) fabric_edges++;

    // histograms: statement -> edge -> trials
    int seen[string][int];
    string range_of[string];
    int missed[string];
    int failures;
    int trials;

    task automatic record(string statement, int edge_number, int low, int high);
        seen[statement][edge_number]++;
        range_of[statement] = low == high ? $sformatf("%0d", low) : $sformatf("%0d to %0d", low, high);
        if (!missed.exists(statement)) missed[statement] = 0;
        if (edge_number < low || edge_number > high) begin
            failures++;
            missed[statement]++;
        end
    endtask

    // Waits for a signal to take a value, or reports edge -1 after 200 ns.
    task automatic wait_core_side(logic value, output int edge_number);
        fork
            begin wait (dut.link_core_rst_n === value); edge_number = core_edges; end
            begin #200; edge_number = -1; end
        join_any
        disable fork;
    endtask

    task automatic wait_ready(logic value, output int edge_number);
        fork
            begin wait (msg_in_ready === value); edge_number = fabric_edges; end
            begin #200; edge_number = -1; end
        join_any
        disable fork;
    endtask

    // fabric_rst_n alone
    task automatic fabric_alone();
        int fall_edge;
        int rise_edge;
        int ready_edge;
        fabric_rst_n = 1'b0;
        core_edges = 0;
        fabric_edges = 0;
        #0.001;
        record("msg_in_ready falls after fabric_rst_n falls, fabric_clk edge", msg_in_ready === 1'b0 ? 0 : -1, 0, 0);
        fork
            wait_core_side(1'b0, fall_edge);
            #(RESET_NS - 0.001);
        join
        record("fabric_rst_n alone: the core side's link reset is asserted at core_clk edge", fall_edge, 2, 2);
        fabric_rst_n = 1'b1;
        core_edges = 0;
        fabric_edges = 0;
        fork
            wait_core_side(1'b1, rise_edge);
            wait_ready(1'b1, ready_edge);
        join
        record("fabric_rst_n alone: the core side's link reset ends at core_clk edge", rise_edge, 3, 5);
        record("msg_in_ready rises after fabric_rst_n alone rises, fabric_clk edge", ready_edge, 4, 5);
    endtask

    // core_rst_n alone
    task automatic core_alone();
        int fall_edge;
        int ready_edge;
        core_rst_n = 1'b0;
        core_edges = 0;
        fabric_edges = 0;
        fork
            wait_ready(1'b0, fall_edge);
            #(RESET_NS);
        join
        record("msg_in_ready falls after core_rst_n falls, fabric_clk edge", fall_edge, 1, 2);
        core_rst_n = 1'b1;
        core_edges = 0;
        fabric_edges = 0;
        wait_ready(1'b1, ready_edge);
        record("msg_in_ready rises after core_rst_n alone rises, fabric_clk edge", ready_edge, 4, 5);
    endtask

    // both pins, the one named rising PIN_GAP_NS after the other
    task automatic both(bit fabric_later);
        int ready_edge;
        core_rst_n = 1'b0;
        fabric_rst_n = 1'b0;
        #(RESET_NS);
        if (fabric_later) core_rst_n = 1'b1; else fabric_rst_n = 1'b1;
        #(PIN_GAP_NS);
        if (fabric_later) fabric_rst_n = 1'b1; else core_rst_n = 1'b1;
        core_edges = 0;
        fabric_edges = 0;
        wait_ready(1'b1, ready_edge);
        record($sformatf("msg_in_ready rises after both pins, %s later, fabric_clk edge",
                         fabric_later ? "fabric_rst_n" : "core_rst_n"), ready_edge, 4, 5);
    endtask

    initial begin
        string line;
        #200;
        for (int p = 0; p < PHASES; p++) begin
            for (int c = 0; c < 4; c++) begin
                #(100.0 + p * PHASE_STEP_NS);
                case (c)
                    0: fabric_alone();
                    1: core_alone();
                    2: both(1'b1);
                    default: both(1'b0);
                endcase
                #(150.0);
            end
            trials++;
        end
        foreach (seen[statement]) begin
            int row[int];
            row = seen[statement];
            line = {missed[statement] ? "FAIL: " : "ok:   ", statement, " (specification: ",
                    range_of[statement], "):"};
            foreach (row[edge_number])
                line = {line, $sformatf(" %0d in %0d", edge_number, row[edge_number])};
            $display("%s", line);
        end
        if (failures == 0)
            $display("RESET WINDOW PASS: %0d phases, every edge as the specification gives it", trials);
        else
            $display("RESET WINDOW FAIL: %0d of %0d cases at an edge the specification does not give", failures, trials * 4);
        $finish;
    end

endmodule
