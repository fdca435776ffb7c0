`timescale 1ns/1ps

module lane_latency_tb #(
    parameter int EXPECTED_LATENCY = 8
);

    localparam int TAPS = 6;
    localparam int LINE_BEATS = 64;
    localparam int LINES = 3;
    localparam int LINE_GAP = 4;
    localparam int DRAIN_CYCLES = 40;
    localparam real PERIOD_NS = 9.259;

    // CLOCK AND RESET

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    int cycle = 0;

    always #(PERIOD_NS / 2.0) clk = ~clk;
    always @(posedge clk) cycle <= cycle + 1;

    // TAP INPUTS

    // Every lane sees the same frame in the same cycles.
    logic        tap_valid = 1'b0;
    logic        tap_sof = 1'b0;
    logic        tap_eol = 1'b0;
    logic        tap_eof = 1'b0;
    logic [47:0] tap_pixels = '0;

    // Gray pixels, so a pixel's luma equals its level.
    function automatic logic [7:0] level_of(input int line, input int beat, input int pixel);
        return 8'(100 + 17 * line + 6 * beat - 63 * pixel);
    endfunction

    function automatic logic [23:0] gray(input logic [7:0] level);
        return {level, level, level};
    endfunction

    // LANES

    int load_edge [TAPS] = '{default: -1};
    int take_edge [TAPS] = '{default: -1};
    logic [14:0] taken_luma [TAPS];

    for (genvar t = 0; t < TAPS; t++) begin : g_lane
        logic flush_pending;
        int sum_loads = 0;
        int sum_loads_seen = 0;

        csc_lane #(
            .TAP (t)
        ) u_lane (
            .clk                (clk),
            .rst_n              (rst_n),
            .scan_en            (1'b0),
            .tap_valid          (tap_valid),
            .tap_sof            (tap_sof),
            .tap_eol            (tap_eol),
            .tap_eof            (tap_eof),
            .tap_pixels         (tap_pixels),
            .edge_threshold     (10'd64),
            .frame_start        (),
            .line_end           (),
            .setting_changed    (),
            .frame_number       (),
            .frame_slot         (),
            .flush_pending      (flush_pending),
            .flush_luma         (),
            .flush_edges        (),
            .flush_bins         (),
            .flush_column       (),
            .flush_row          (),
            .flush_row_start    (),
            .flush_frame_number (),
            .flush_frame_slot   (),
            .flush_taken        (flush_pending),
            .event_valid        (),
            .event_truncated    (),
            .event_error        (),
            .event_columns      (),
            .event_rows         (),
            .event_last_lines   (),
            .event_frame_number (),
            .event_frame_slot   ()
        );

        always @(posedge u_lane.clk_sum) sum_loads++;

        // Both registers are read at the falling edge, after the rising edge that
        // loaded them has settled, and cycle then numbers that rising edge.
        always @(negedge clk) begin
            if (rst_n) begin
                if (load_edge[t] < 0 && u_lane.input_valid === 1'b1 && u_lane.input_sof === 1'b1) begin
                    load_edge[t] = cycle;
                end
                if (load_edge[t] >= 0 && take_edge[t] < 0 && sum_loads != sum_loads_seen) begin
                    take_edge[t] = cycle;
                    taken_luma[t] = u_lane.sum_luma;
                end
            end
            sum_loads_seen = sum_loads;
        end
    end

    // FRAME

    task automatic drive_beat(input int line, input int beat);
        tap_valid = 1'b1;
        tap_sof = (line == 0) && (beat == 0);
        tap_eol = (beat == LINE_BEATS - 1);
        tap_eof = (line == LINES - 1) && (beat == LINE_BEATS - 1);
        tap_pixels = {gray(level_of(line, beat, 1)), gray(level_of(line, beat, 0))};
        @(negedge clk);
    endtask

    task automatic drive_idle(input int cycles);
        tap_valid = 1'b0;
        tap_sof = 1'b0;
        tap_eol = 1'b0;
        tap_eof = 1'b0;
        repeat (cycles) @(negedge clk);
    endtask

    // RUN AND VERDICT

    int failures = 0;
    int latency;
    logic [14:0] first_luma;

    initial begin
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        drive_idle(4);

        for (int line = 0; line < LINES; line++) begin
            for (int beat = 0; beat < LINE_BEATS; beat++) begin
                drive_beat(line, beat);
            end
            drive_idle(LINE_GAP);
        end
        drive_idle(DRAIN_CYCLES);

        for (int t = 0; t < TAPS; t++) begin
            if (load_edge[t] < 0 || take_edge[t] < 0) begin
                $display("tap %0d: no latency, input register at edge %0d, accumulator at edge %0d", t, load_edge[t], take_edge[t]);
            end else begin
                $display("tap %0d: latency %0d cycles, input register at edge %0d, accumulator at edge %0d",
                         t, take_edge[t] - load_edge[t], load_edge[t], take_edge[t]);
            end
        end

        first_luma = 15'(level_of(0, 0, 0)) + 15'(level_of(0, 0, 1));
        for (int t = 0; t < TAPS; t++) begin
            latency = take_edge[t] - load_edge[t];
            if (load_edge[t] < 0 || take_edge[t] < 0) begin
                $error("tap %0d: the first beat never reached the accumulator", t);
                failures++;
            end else if (taken_luma[t] !== first_luma) begin
                $error("tap %0d: the accumulator took luma %0d, not the first beat's %0d", t, taken_luma[t], first_luma);
                failures++;
            end else if (latency != EXPECTED_LATENCY) begin
                $error("tap %0d: latency %0d cycles, expected %0d", t, latency, EXPECTED_LATENCY);
                failures++;
            end
        end

        if (failures > 0) begin
            $display("LANE LATENCY FAIL: %0d of %0d taps off %0d cycles", failures, TAPS, EXPECTED_LATENCY);
            $fatal(1, "lane latency check failed");
        end
        $display("LANE LATENCY PASS: %0d cycles on all %0d taps", EXPECTED_LATENCY, TAPS);
        $finish;
    end

    initial begin
        #(PERIOD_NS * (LINES * (LINE_BEATS + LINE_GAP) + DRAIN_CYCLES + 200));
        $display("LANE LATENCY FAIL: watchdog");
        $fatal(1, "lane latency bench hung");
    end

endmodule
