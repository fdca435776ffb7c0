`timescale 1ns/1ps

module verdite_csc_tb;

    localparam int CHANNELS = 3;
    localparam int TAPS = 2 * CHANNELS;
    localparam int FRAME_WORDS = 12;
    localparam int MAX_FRAMES = 600;
    localparam int COMMAND_WORDS = 8;
    localparam int MAX_COMMANDS = 8000;
    localparam int VERDICT_WORDS = 11;
    localparam int MAX_VERDICTS = 800;
    localparam logic [31:0] ABORT_WORD = 32'hF000_0000;
    localparam logic [31:0] ID_VALUE = 32'h4353_4310 + CHANNELS;

    // CLOCKS AND RESETS

    real core_period = 9.259;
    real fabric_period = 10.0;
    logic core_clk = 1'b0;
    logic fabric_clk = 1'b0;
    logic core_rst_n = 1'b1;
    logic fabric_rst_n = 1'b1;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    bit fabric_stopped = 1'b0;
    string test_name = "workload";
    string cases_dir = "tests/cases";

    initial begin
        void'($value$plusargs("period_ns=%f", core_period));
        forever #(core_period / 2.0) core_clk = ~core_clk;
    end

    // the fabric clock starts off the core clock's phase
    initial begin
        #3.1;
        forever begin
            #(fabric_period / 2.0);
            if (!fabric_stopped) fabric_clk = ~fabric_clk;
        end
    end

    // DUT PORTS

    logic [CHANNELS-1:0]    cam_valid, cam_sof, cam_eol, cam_eof;
    logic [CHANNELS*48-1:0] cam_pixels;
    logic [CHANNELS-1:0]    disp_valid, disp_sof, disp_eol, disp_eof;
    logic [CHANNELS*48-1:0] disp_pixels;
    logic                   msg_in_valid = 1'b0;
    logic [31:0]            msg_in_data = '0;
    logic                   msg_in_last = 1'b0;
    logic                   msg_in_ready;
    logic                   msg_out_valid;
    logic [31:0]            msg_out_data;
    logic                   msg_out_last;
    logic                   msg_out_ready = 1'b1;
    logic                   alarm;
    logic [15:0]            scan_out;

    logic [TAPS-1:0]        tap_valid, tap_sof, tap_eol, tap_eof;
    logic [47:0]            tap_pixels [TAPS];

    for (genvar c = 0; c < CHANNELS; c++) begin : g_ports
        assign cam_valid[c] = tap_valid[2*c];
        assign cam_sof[c] = tap_sof[2*c];
        assign cam_eol[c] = tap_eol[2*c];
        assign cam_eof[c] = tap_eof[2*c];
        assign cam_pixels[48*c +: 48] = tap_pixels[2*c];
        assign disp_valid[c] = tap_valid[2*c+1];
        assign disp_sof[c] = tap_sof[2*c+1];
        assign disp_eol[c] = tap_eol[2*c+1];
        assign disp_eof[c] = tap_eof[2*c+1];
        assign disp_pixels[48*c +: 48] = tap_pixels[2*c+1];
    end

    verdite_csc dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .cam_valid     (cam_valid),
        .cam_sof       (cam_sof),
        .cam_eol       (cam_eol),
        .cam_eof       (cam_eof),
        .cam_pixels    (cam_pixels),
        .disp_valid    (disp_valid),
        .disp_sof      (disp_sof),
        .disp_eol      (disp_eol),
        .disp_eof      (disp_eof),
        .disp_pixels   (disp_pixels),
        .fabric_clk    (fabric_clk),
        .fabric_rst_n  (fabric_rst_n),
        .msg_in_valid  (msg_in_valid),
        .msg_in_data   (msg_in_data),
        .msg_in_last   (msg_in_last),
        .msg_in_ready  (msg_in_ready),
        .msg_out_valid (msg_out_valid),
        .msg_out_data  (msg_out_data),
        .msg_out_last  (msg_out_last),
        .msg_out_ready (msg_out_ready),
        .alarm         (alarm),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (16'd0),
        .scan_out      (scan_out)
    );

    // COVERAGE LABELS
    // R1 jitter, R2 warmup and frozen, R4 workload (blocks scored in every verdict), R5 workload (deadline
    // check below), R6 resets and reset_random, R7 stalls, R8 warmup, R9 settings, R10 blanking,
    // S1 frozen, S2 stalls, S3 geometry, S4 resets (abort word and the access after each reset)

    // RESULTS

    int errors = 0;
    int unsigned cycle = 0;
    int unsigned fabric_cycle = 0;
    bit started = 1'b0;

    function automatic void fail(string message);
        errors++;
        if (errors <= 30) begin
            $display("BENCH FAIL at core cycle %0d: %s", cycle, message);
        end
    endfunction

    always @(posedge core_clk) cycle <= cycle + 1;
    always @(posedge fabric_clk) fabric_cycle <= fabric_cycle + 1;

    // SCENE

    function automatic logic [23:0] scene_pixel(int content, int x, int y, int seed);
        int u, v, k, r, g, b;
        u = x + 5 * content + (seed & 63);
        v = y + 3 * content + ((seed >> 6) & 63);
        k = (53 * content) % 97;
        r = ((3 * u + ((u * v) >> 6) + 7 * seed) & 127) + k;
        g = ((5 * (u ^ (2 * v)) + 17 * (v >> 2)) & 127) + k;
        b = ((((u * u + v * v) >> 4) + seed) & 127) + k;
        return {r[7:0], g[7:0], b[7:0]};
    endfunction

    // VECTORS

    logic [31:0] frame_table [MAX_FRAMES * FRAME_WORDS];
    logic [31:0] command_table [MAX_COMMANDS * COMMAND_WORDS];
    logic [31:0] verdict_table [MAX_VERDICTS * VERDICT_WORDS];
    int frame_count = 0;
    int verdict_count = 0;
    int tap_frame_list [TAPS][MAX_FRAMES];
    int tap_frame_total [TAPS];

    initial begin
        string base;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("cases=%s", cases_dir));
        base = {cases_dir, "/", test_name};
        foreach (frame_table[i]) frame_table[i] = '1;
        foreach (command_table[i]) command_table[i] = '1;
        foreach (verdict_table[i]) verdict_table[i] = '1;
        $readmemh({base, ".frames.hex"}, frame_table);
        $readmemh({base, ".commands.hex"}, command_table);
        $readmemh({base, ".verdicts.hex"}, verdict_table);
        for (int t = 0; t < TAPS; t++) tap_frame_total[t] = 0;
        while (frame_count < MAX_FRAMES && frame_table[frame_count * FRAME_WORDS] != '1) begin
            int t;
            t = int'(frame_table[frame_count * FRAME_WORDS]);
            tap_frame_list[t][tap_frame_total[t]] = frame_count;
            tap_frame_total[t]++;
            frame_count++;
        end
        while (verdict_count < MAX_VERDICTS && verdict_table[verdict_count * VERDICT_WORDS] != '1) begin
            verdict_count++;
        end
        if (frame_count == 0 && command_table[0] == '1) begin
            fail({"no vectors for test ", test_name});
        end
    end

    // TAP DRIVERS

    longint unsigned tap_beats [TAPS];
    longint unsigned tap_line_cycles [TAPS];

    for (genvar t = 0; t < TAPS; t++) begin : g_tap
        typedef enum int {IDLE, BEAT, GAP, BLANK} tap_state_t;
        tap_state_t state = IDLE;
        int next_frame = 0;
        int entry = 0;
        int line = 0;
        int beat = 0;
        int blank = 0;
        int line_beats = 0;

        function automatic int field(int index);
            return int'(frame_table[entry * FRAME_WORDS + index]);
        endfunction

        function automatic int beats_of(int line_number);
            return (field(9) == -1 || line_number != field(9)) ? field(4) : field(10);
        endfunction

        initial begin
            tap_beats[t] = 0;
            tap_line_cycles[t] = 0;
        end

        always @(posedge core_clk) begin
            logic emit;
            emit = 1'b0;
            tap_valid[t] <= 1'b0;
            tap_sof[t] <= 1'b0;
            tap_eol[t] <= 1'b0;
            tap_eof[t] <= 1'b0;
            tap_pixels[t] <= '0;
            case (state)
                IDLE: begin
                    if (started && next_frame < tap_frame_total[t]
                        && cycle >= frame_table[tap_frame_list[t][next_frame] * FRAME_WORDS + 1]) begin
                        entry = tap_frame_list[t][next_frame];
                        next_frame++;
                        line = 0;
                        beat = 0;
                        line_beats = beats_of(0);
                        emit = 1'b1;
                    end
                end
                BEAT: emit = 1'b1;
                GAP: begin
                    state <= BEAT;
                    tap_line_cycles[t]++;
                end
                BLANK: begin
                    if (blank > 0) begin
                        blank--;
                    end else begin
                        line_beats = beats_of(line);
                        emit = 1'b1;
                    end
                end
                default: state <= IDLE;
            endcase
            if (emit) begin
                int content, seed, y;
                content = field(2);
                seed = field(3);
                y = line;
                tap_valid[t] <= 1'b1;
                tap_sof[t] <= (line == 0 && beat == 0);
                tap_eol[t] <= (beat == line_beats - 1);
                tap_eof[t] <= (beat == line_beats - 1) && (line == field(5) - 1) && (field(8) == field(5));
                tap_pixels[t] <= {scene_pixel(content, 2 * beat + 1, y, seed),
                                  scene_pixel(content, 2 * beat, y, seed)};
                tap_beats[t]++;
                tap_line_cycles[t]++;
                if (beat == line_beats - 1) begin
                    beat = 0;
                    line++;
                    if (line >= field(8)) begin
                        state <= IDLE;
                    end else if (field(6) > 0) begin
                        blank = field(6) - 1;
                        state <= BLANK;
                    end else begin
                        line_beats = beats_of(line);
                        state <= BEAT;
                    end
                end else begin
                    beat++;
                    state <= (field(7) > 0 && beat % field(7) == 0) ? GAP : BEAT;
                end
            end
        end
    end

    // ONE-BEAT CUTS

    // sof with eof on a tap whose frame is open, counted while every other tap is inside a frame
    bit tap_open [TAPS];
    bit cut_before [TAPS];                  // the last cycle carried such a beat
    int one_beat_cuts [TAPS];
    int cuts_then_sof [TAPS];               // next cycle a sof that opens a frame
    int cuts_then_one_beat [TAPS];          // next cycle another sof with eof

    initial foreach (tap_open[t]) begin
        tap_open[t] = 1'b0;
        cut_before[t] = 1'b0;
        one_beat_cuts[t] = 0;
        cuts_then_sof[t] = 0;
        cuts_then_one_beat[t] = 0;
    end

    always @(posedge core_clk) begin
        for (int t = 0; t < TAPS; t++) begin
            bit cut_now;
            cut_now = 1'b0;
            if (cut_before[t] && tap_valid[t] && tap_sof[t]) begin
                if (tap_eof[t]) cuts_then_one_beat[t]++;
                else cuts_then_sof[t]++;
            end
            if (tap_valid[t] && tap_sof[t] && tap_eof[t] && tap_open[t]) begin
                bit others_open;
                others_open = 1'b1;
                for (int o = 0; o < TAPS; o++) if (o != t && !tap_open[o]) others_open = 1'b0;
                if (others_open) begin
                    one_beat_cuts[t]++;
                    cut_now = 1'b1;
                end
            end
            cut_before[t] = cut_now;
        end
        for (int t = 0; t < TAPS; t++) begin
            if (tap_valid[t] && (tap_sof[t] || tap_eof[t])) tap_open[t] = tap_sof[t] && !tap_eof[t];
        end
        if (!core_rst_n) foreach (tap_open[t]) begin
            tap_open[t] = 1'b0;
            cut_before[t] = 1'b0;
        end
    end

    // S3: the vectors must cut a camera frame and a display frame of another channel this way,
    // and follow such a cut on a display at once by a new frame
    task automatic check_one_beat_cuts();
        bit covered;
        bit followed;
        covered = 1'b0;
        followed = 1'b0;
        for (int c = 0; c < CHANNELS; c++) begin
            for (int d = 0; d < CHANNELS; d++) begin
                if (c != d && one_beat_cuts[2*c] > 0 && one_beat_cuts[2*d+1] > 0) covered = 1'b1;
            end
            if (cuts_then_sof[2*c+1] > 0) followed = 1'b1;
        end
        if (!covered) fail("no one-beat frame cut a camera frame and a display frame of another channel");
        if (!followed) fail("no display frame started in the cycle after a one-beat cut");
    endtask

    // three frame ends in three cycles: a cut followed at once by a second one-beat frame
    task automatic check_end_bursts();
        bit camera_repeated;
        bit display_repeated;
        camera_repeated = 1'b0;
        display_repeated = 1'b0;
        for (int c = 0; c < CHANNELS; c++) begin
            if (cuts_then_one_beat[2*c] > 0) camera_repeated = 1'b1;
            if (cuts_then_one_beat[2*c+1] > 0) display_repeated = 1'b1;
        end
        if (!camera_repeated) fail("no one-beat camera frame came in the cycle after a one-beat cut");
        if (!display_repeated) fail("no one-beat display frame came in the cycle after a one-beat cut");
    endtask

    // INBOUND LINK

    logic [32:0] send_queue [$];            // {last, data}
    int send_packet_words = 0;              // words of the current packet sent
    int send_pause_after = -1;
    bit send_paused = 1'b0;
    int sent_lasts = 0;
    int gap_percent = 0;
    logic [31:0] in_lfsr = 32'h1234_5678;

    function automatic logic [31:0] lfsr_next(logic [31:0] value);
        return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
    endfunction

    always @(posedge fabric_clk) begin
        if (!fabric_rst_n) begin
            msg_in_valid <= 1'b0;
            msg_in_data <= '0;
            msg_in_last <= 1'b0;
        end else begin
            bit present;
            if (msg_in_valid && msg_in_ready) begin
                void'(send_queue.pop_front());
                send_packet_words++;
                if (msg_in_last) begin
                    send_packet_words = 0;
                    sent_lasts++;
                end
                if (send_pause_after >= 0 && send_packet_words == send_pause_after) begin
                    send_paused = 1'b1;
                    send_pause_after = -1;
                end
            end
            in_lfsr = lfsr_next(in_lfsr);
            present = send_queue.size() > 0 && !send_paused
                      && (gap_percent == 0 || int'(in_lfsr % 100) >= gap_percent);
            if (msg_in_valid && !(msg_in_ready) && send_queue.size() > 0) begin
                present = 1'b1;
            end
            msg_in_valid <= present;
            msg_in_data <= present ? send_queue[0][31:0] : '0;
            msg_in_last <= present ? send_queue[0][32] : 1'b0;
        end
    end

    // the manager drops the rest of its own packet on the fabric reset
    task automatic drop_open_packet();
        if (send_packet_words > 0) begin
            while (send_queue.size() > 0) begin
                logic [32:0] word;
                word = send_queue.pop_front();
                if (word[32]) break;
            end
        end
        send_packet_words = 0;
    endtask

    // OUTBOUND LINK

    int ready_mode = 0;                     // 0 high, 1 low, 2 random
    int ready_percent = 100;
    logic [31:0] out_lfsr = 32'hCAFE_F00D;
    bit receive_paused = 1'b0;
    int receive_pause_after = -1;
    logic [31:0] packet [$];
    int received_packets = 0;
    int received_verdicts = 0;
    int aborts = 0;
    bit abort_allowed = 1'b0;
    bit abort_expected = 1'b0;
    bit held_valid = 1'b0;
    logic [32:0] held_word;

    always @(posedge fabric_clk) begin
        bit ready_next;
        out_lfsr = lfsr_next(out_lfsr);
        if (fabric_rst_n && started) begin
            if (!msg_out_valid && (msg_out_data != '0 || msg_out_last)) begin
                fail("msg_out_data or msg_out_last not 0 while msg_out_valid is low");
            end
            if (held_valid && (!msg_out_valid || {msg_out_last, msg_out_data} != held_word)) begin
                fail("outbound word changed before it was taken");
            end
            held_valid = msg_out_valid && !msg_out_ready;
            held_word = {msg_out_last, msg_out_data};
            if (msg_out_valid && msg_out_ready) begin
                packet.push_back(msg_out_data);
                if (receive_pause_after >= 0 && packet.size() == receive_pause_after && !msg_out_last) begin
                    receive_paused = 1'b1;
                    receive_pause_after = -1;
                end
                if (msg_out_last) begin
                    take_packet();
                    packet.delete();
                end
            end
        end else begin
            held_valid = 1'b0;
        end
        case (ready_mode)
            0: ready_next = 1'b1;
            1: ready_next = 1'b0;
            default: ready_next = int'(out_lfsr % 100) < ready_percent;
        endcase
        msg_out_ready <= ready_next && !receive_paused;
    end

    // RESPONSES

    logic [31:0] expected_words [$];
    int expected_lengths [$];
    bit expected_droppable [$];
    logic [31:0] pending_response [$];

    task automatic take_packet();
        logic [3:0] kind;
        received_packets++;
        kind = packet[0][31:28];
        if (packet.size() > 1 && packet[packet.size() - 1] == ABORT_WORD) begin
            aborts++;
            if (kind == 4'h8) void'(find_verdict(packet[0], 1'b1));
            if (!abort_allowed) fail($sformatf("abort word closes an unexpected cut packet %08x", packet[0]));
            abort_allowed = 1'b0;
            abort_expected = 1'b0;
            return;
        end
        if (packet.size() == 1 && packet[0] == ABORT_WORD) begin
            aborts++;
            if (!abort_allowed) fail("abort word with no packet open");
            abort_allowed = 1'b0;
            abort_expected = 1'b0;
            return;
        end
        if (abort_expected) begin
            fail($sformatf("expected an abort word, got packet %08x of %0d words", packet[0], packet.size()));
            abort_expected = 1'b0;
        end
        abort_allowed = 1'b0;
        case (kind)
            4'h8: begin
                if (packet.size() != 4) fail($sformatf("verdict of %0d words", packet.size()));
                else check_verdict(packet[0], packet[1], packet[2], packet[3]);
            end
            4'h9, 4'hE: check_response();
            default: fail($sformatf("unknown outbound packet %08x", packet[0]));
        endcase
    endtask

    task automatic check_response();
        forever begin
            bit match;
            int length;
            if (expected_lengths.size() == 0) begin
                fail($sformatf("unexpected response %08x", packet[0]));
                return;
            end
            length = expected_lengths[0];
            match = length == packet.size();
            for (int k = 0; k < length && match; k++) begin
                match = expected_words[k] == packet[k];
            end
            if (match || !expected_droppable[0]) begin
                if (!match) begin
                    fail($sformatf("response %08x %08x, expected %08x %08x", packet[0],
                                   packet.size() > 1 ? packet[1] : 32'h0, expected_words[0],
                                   length > 1 ? expected_words[1] : 32'h0));
                end
                for (int k = 0; k < length; k++) void'(expected_words.pop_front());
                void'(expected_lengths.pop_front());
                void'(expected_droppable.pop_front());
                return;
            end
            for (int k = 0; k < length; k++) void'(expected_words.pop_front());
            void'(expected_lengths.pop_front());
            void'(expected_droppable.pop_front());
        end
    endtask

    function automatic int outstanding_responses();
        int count = 0;
        foreach (expected_droppable[i]) if (!expected_droppable[i]) count++;
        return count;
    endfunction

    // VERDICTS

    int verdict_next [CHANNELS];
    int verdicts_checked = 0;
    bit reset_since [CHANNELS];             // a reset came after the channel's last verdict

    initial foreach (verdict_next[c]) begin
        verdict_next[c] = 0;
        reset_since[c] = 1'b0;
    end

    function automatic logic [31:0] expected_field(int index, int word);
        return verdict_table[index * VERDICT_WORDS + word];
    endfunction

    // the next expected verdict of the header's channel, frame and kind; the ones skipped must be droppable
    function automatic int find_verdict(logic [31:0] w0, bit aborted);
        int channel;
        int found;
        channel = int'(w0[27:26]);
        found = -1;
        if (channel >= CHANNELS) return -1;
        for (int i = verdict_next[channel]; i < verdict_count; i++) begin
            logic [31:0] e0;
            if (int'(expected_field(i, 0)) != channel) continue;
            e0 = expected_field(i, 3);
            if (e0[25:16] == w0[25:16] && e0[9] == w0[9]) begin
                found = i;
                break;
            end
        end
        if (found < 0) return -1;
        for (int i = verdict_next[channel]; i < found + (aborted ? 1 : 0); i++) begin
            if (int'(expected_field(i, 0)) == channel && !expected_field(i, 1)[0]) begin
                fail($sformatf("missing verdict: channel %0d frame %0d", channel,
                               expected_field(i, 3)[25:16]));
            end
        end
        if (aborted) verdict_next[channel] = found + 1;
        return found;
    endfunction

    function automatic bit verdict_matches(int index, logic [31:0] got [4]);
        for (int k = 0; k < 4; k++) begin
            if (((got[k] ^ expected_field(index, 3 + k)) & expected_field(index, 7 + k)) != 0) return 1'b0;
        end
        return 1'b1;
    endfunction

    task automatic check_verdict(logic [31:0] w0, logic [31:0] w1, logic [31:0] w2, logic [31:0] w3);
        int channel;
        int found;
        logic [31:0] got [4];
        got = '{w0, w1, w2, w3};
        received_verdicts++;
        channel = int'(w0[27:26]);
        if (channel >= CHANNELS) begin
            fail($sformatf("verdict of channel %0d", channel));
            return;
        end
        found = find_verdict(w0, 1'b0);
        if (found < 0) begin
            fail($sformatf("unexpected verdict %08x %08x %08x %08x", w0, w1, w2, w3));
            return;
        end
        // frame numbers restart at a core reset, so a lost droppable verdict can share the key
        if (expected_field(found, 1)[0] && !verdict_matches(found, got)) begin
            for (int i = found + 1; i < verdict_count; i++) begin
                logic [31:0] e0;
                e0 = expected_field(i, 3);
                if (int'(expected_field(i, 0)) != channel || e0[25:16] != w0[25:16] || e0[9] != w0[9]) continue;
                if (verdict_matches(i, got)) begin
                    found = i;
                    break;
                end
                if (!expected_field(i, 1)[0]) break;
            end
        end
        for (int k = 0; k < 4; k++) begin
            logic [31:0] want, care;
            want = expected_field(found, 3 + k);
            care = expected_field(found, 7 + k);
            if (((got[k] ^ want) & care) != 0) begin
                fail($sformatf("channel %0d frame %0d word %0d: got %08x, expected %08x (mask %08x)",
                               channel, w0[25:16], k, got[k], want, care));
            end
        end
        // dropped count: the verdicts of this channel that never came since its last one
        if (!reset_since[channel]) begin
            int skipped;
            skipped = 0;
            for (int i = verdict_next[channel]; i < found; i++) begin
                if (int'(expected_field(i, 0)) == channel) skipped++;
            end
            if (int'(w1[31:24]) != (skipped > 255 ? 255 : skipped)) begin
                fail($sformatf("channel %0d frame %0d: dropped count %0d, but %0d verdicts were lost",
                               channel, w0[25:16], w1[31:24], skipped));
            end
        end
        reset_since[channel] = 1'b0;
        // R5: out before the display's next sof
        if (expected_field(found, 2) != 0 && cycle >= expected_field(found, 2)) begin
            fail($sformatf("channel %0d frame %0d verdict left at cycle %0d, after the next sof at %0d",
                           channel, w0[25:16], cycle, expected_field(found, 2)));
        end
        verdicts_checked++;
        verdict_next[channel] = found + 1;
    endtask

    task automatic check_all_verdicts();
        for (int i = 0; i < verdict_count; i++) begin
            int channel;
            channel = int'(expected_field(i, 0));
            if (i >= verdict_next[channel] && !expected_field(i, 1)[0]) begin
                fail($sformatf("verdict never came: channel %0d frame %0d flags %04x", channel,
                               expected_field(i, 3)[25:16], expected_field(i, 3)[15:0]));
            end
        end
    endtask

    // OUTPUT CHECKS

    int core_released = 0;
    int fabric_low_cycles = 0;
    int core_low_cycles = 0;

    always @(posedge core_clk) begin
        if (!core_rst_n) core_released = 0;
        else if (core_released < 1000000) core_released++;
        if (started && core_released > 3) begin
            if ($isunknown(alarm)) fail("alarm is unknown after reset");
        end
    end

    always @(posedge fabric_clk) begin
        fabric_low_cycles = fabric_rst_n ? 0 : fabric_low_cycles + 1;
        core_low_cycles = core_rst_n ? 0 : core_low_cycles + 1;
        if (started && fabric_rst_n && core_low_cycles == 0
            && $isunknown({msg_in_ready, msg_out_valid, msg_out_last})) begin
            fail("link control output unknown after reset");
        end
        if ((fabric_low_cycles > 3 || core_low_cycles > 3) && msg_in_ready) begin
            fail("msg_in_ready high while a side of the link is in reset");
        end
    end

    // RESETS

    task automatic pulse_reset(int kind, int length_ns, int flags);
        bit offer_last;
        @(posedge fabric_clk);
        #1;
        // R6, S4: every outstanding response may be lost with the link
        foreach (expected_droppable[i]) expected_droppable[i] = 1'b1;
        foreach (reset_since[c]) reset_since[c] = 1'b1;
        offer_last = msg_out_valid && msg_out_last;
        if (kind[0]) begin
            core_rst_n = 1'b0;
            // a word on offer must still be taken, so its packet may close with an abort
            abort_allowed = packet.size() > 0 || msg_out_valid;
        end
        if (kind[0] && !kind[1]) begin
            // the core reset reaches the link's fabric side within three fabric_clk cycles, and a packet
            // whose first word is offered before then may be cut by the abort word as well
            fork
                begin
                    repeat (3) begin
                        @(posedge fabric_clk);
                        #1;
                        if (msg_out_valid) abort_allowed = 1'b1;
                    end
                end
            join_none
        end
        if (kind[1]) begin
            fabric_rst_n = 1'b0;
            drop_open_packet();
            packet.delete();
            send_paused = 1'b0;
            send_pause_after = -1;
            abort_allowed = 1'b0;
        end
        #(length_ns);
        if (kind[0]) core_rst_n = 1'b1;
        if (kind[1]) fabric_rst_n = 1'b1;
        if (flags & 2) begin
            // an access in the first fabric cycle after the release, behind the rest of an open packet
            int at;
            at = 0;
            if (send_packet_words > 0) begin
                while (at < send_queue.size() && !send_queue[at][32]) at++;
                at++;
            end
            send_queue.insert(at, {1'b1, 32'h2000_0000});
            expected_words.push_back(32'h9000_0000);
            expected_words.push_back(ID_VALUE);
            expected_lengths.push_back(2);
            expected_droppable.push_back(1'b0);
        end
        if (flags & 1) begin
            // a last word already on offer completes its packet instead
            abort_expected = !offer_last;
            abort_allowed = 1'b1;
            repeat (40) @(posedge fabric_clk);
        end
        receive_paused = 1'b0;
        receive_pause_after = -1;
    endtask

    // CAPTURE MODE

    bit capture_requested = 1'b0;
    logic [31:0] capture_address, capture_data, capture_expected;

    // A register write and two reads with test_mode high and scan_en low. The fabric clock is stopped,
    // since the fabric side now runs on core_clk, and the link pins are driven here at the falling edge.
    task automatic capture_access();
        logic [32:0] request [4];
        logic [32:0] expected [4];
        logic [32:0] received [$];
        int sent, cycles;
        request = '{{1'b0, 32'h1000_0000 | capture_address}, {1'b1, capture_data},
                    {1'b1, 32'h2000_0000 | capture_address}, {1'b1, 32'h2000_0000}};
        expected = '{{1'b0, 32'h9000_0000 | capture_address}, {1'b1, capture_expected},
                     {1'b0, 32'h9000_0000}, {1'b1, ID_VALUE}};
        @(negedge core_clk);
        fabric_stopped = 1'b1;
        core_rst_n = 1'b0;
        fabric_rst_n = 1'b0;
        msg_in_valid = 1'b0;
        msg_in_data = '0;
        msg_in_last = 1'b0;
        msg_out_ready = 1'b1;
        test_mode = 1'b1;
        scan_en = 1'b0;
        core_period = 40.0;
        repeat (4) @(negedge core_clk);
        core_rst_n = 1'b1;
        fabric_rst_n = 1'b1;
        repeat (4) @(negedge core_clk);

        sent = 0;
        cycles = 0;
        while ((sent < 4 || received.size() < 4) && cycles < 400) begin
            bit handshake, output_word;
            msg_in_valid = sent < 4;
            msg_in_data = sent < 4 ? request[sent][31:0] : '0;
            msg_in_last = sent < 4 && request[sent][32];
            #1;
            handshake = msg_in_valid && msg_in_ready;
            output_word = msg_out_valid;
            @(posedge core_clk);
            if (handshake) sent++;
            if (output_word) received.push_back({msg_out_last, msg_out_data});
            @(negedge core_clk);
            cycles++;
        end
        msg_in_valid = 1'b0;
        msg_in_data = '0;
        msg_in_last = 1'b0;
        if (sent < 4) fail($sformatf("capture mode: %0d of 4 request words taken", sent));
        for (int k = 0; k < 4; k++) begin
            if (k >= received.size()) begin
                fail($sformatf("capture mode: response word %0d never came", k));
            end else if (received[k] !== expected[k]) begin
                fail($sformatf("capture mode: response word %0d is %09x, expected %09x", k, received[k],
                               expected[k]));
            end
        end
    endtask

    // SEQUENCER

    task automatic run_reset(int index);
        int kind, length_ns, trigger, count, offset, flags;
        kind = int'(command_table[index * COMMAND_WORDS + 2]);
        length_ns = int'(command_table[index * COMMAND_WORDS + 3]);
        trigger = int'(command_table[index * COMMAND_WORDS + 4]);
        count = int'(command_table[index * COMMAND_WORDS + 5]);
        offset = int'(command_table[index * COMMAND_WORDS + 6]);
        flags = int'(command_table[index * COMMAND_WORDS + 7]);
        case (trigger)
            1: begin
                int timeout;
                timeout = 0;
                receive_pause_after = (flags & 1) ? count : -1;
                while (!(packet.size() >= count && packet.size() > 0 && packet[0][31:28] == 4'h8)
                       && timeout < 200000) begin
                    @(posedge fabric_clk);
                    timeout++;
                end
                if (timeout >= 200000) fail("reset trigger: no outbound packet reached its word count");
            end
            2: begin
                int timeout;
                timeout = 0;
                send_pause_after = count;
                while (!send_paused && timeout < 200000) begin
                    @(posedge fabric_clk);
                    timeout++;
                end
            end
            3: begin
                int target;
                target = sent_lasts + 1;
                while (sent_lasts < target) @(posedge fabric_clk);
            end
            default: ;
        endcase
        repeat (offset) @(posedge fabric_clk);
        pulse_reset(kind, length_ns, flags);
        send_paused = 1'b0;
    endtask

    task automatic wait_idle(int limit);
        int waited = 0;
        while ((send_queue.size() > 0 || outstanding_responses() > 0) && waited < limit) begin
            @(posedge fabric_clk);
            waited++;
        end
        if (waited >= limit) fail("link did not go idle");
    endtask

    task automatic finish_run();
        int waited = 0;
        int unchecked;
        wait_idle(100000);
        // let the last verdicts out
        while (waited < 20000) begin
            unchecked = 0;
            for (int i = 0; i < verdict_count; i++) begin
                int channel;
                channel = int'(expected_field(i, 0));
                if (i >= verdict_next[channel] && !expected_field(i, 1)[0]) unchecked++;
            end
            if (unchecked == 0) break;
            @(posedge core_clk);
            waited++;
        end
        repeat (200) @(posedge core_clk);
        check_all_verdicts();
        for (int i = 0; i < expected_droppable.size(); i++) begin
            if (!expected_droppable[i]) fail($sformatf("response never came: %08x", expected_words[0]));
        end
        if (capture_requested) capture_access();
        if (test_name == "geometry") check_one_beat_cuts();
        if (test_name == "end_burst") check_end_bursts();
        if (test_name == "workload") begin
            real least;
            least = 1.0e9;
            for (int t = 0; t < TAPS; t++) begin
                real ratio;
                ratio = tap_line_cycles[t] == 0 ? 0.0 : 2.0 * real'(tap_beats[t]) / real'(tap_line_cycles[t]);
                if (ratio < least) least = ratio;
            end
            $display("FIGURE tap_pixels_per_cycle %0.3f", least);
        end
        $display("FIGURE cycles %0d", cycle);
        $display("%s: %0d verdicts checked, %0d packets, %0d aborts", test_name, verdicts_checked,
                 received_packets, aborts);
        if (errors > 0) begin
            $display("BENCH FAIL: %0d errors", errors);
            $error("bench failed");
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    endtask

    initial begin
        int index;
        logic [31:0] response [$];
        for (int t = 0; t < TAPS; t++) begin
            tap_valid[t] = 1'b0;
            tap_sof[t] = 1'b0;
            tap_eol[t] = 1'b0;
            tap_eof[t] = 1'b0;
            tap_pixels[t] = '0;
        end
        #1;
        core_rst_n = 1'b0;
        fabric_rst_n = 1'b0;
        #100;
        core_rst_n = 1'b1;
        fabric_rst_n = 1'b1;
        @(posedge core_clk);
        started = 1'b1;
        index = 0;
        while (index < MAX_COMMANDS && command_table[index * COMMAND_WORDS] != '1) begin
            int unsigned time_at, op, a0, a1;
            time_at = command_table[index * COMMAND_WORDS];
            op = command_table[index * COMMAND_WORDS + 1];
            a0 = command_table[index * COMMAND_WORDS + 2];
            a1 = command_table[index * COMMAND_WORDS + 3];
            while (cycle < time_at) @(posedge core_clk);
            case (op)
                1: send_queue.push_back({a1[0], a0});
                2: begin
                    response.push_back(a0);
                    if (a1[0]) begin
                        foreach (response[k]) expected_words.push_back(response[k]);
                        expected_lengths.push_back(response.size());
                        expected_droppable.push_back(1'b0);
                        response.delete();
                    end
                end
                3: begin
                    ready_mode = int'(a0);
                    ready_percent = int'(a1);
                end
                4: gap_percent = int'(a0);
                5: begin
                    if (alarm !== a0[0]) fail($sformatf("alarm %b, expected %0d", alarm, a0));
                end
                6: run_reset(index);
                7: wait_idle(int'(a0) == 0 ? 100000 : int'(a0));
                11: begin
                    capture_requested = 1'b1;
                    capture_address = a0;
                    capture_data = a1;
                    capture_expected = command_table[index * COMMAND_WORDS + 4];
                end
                8: begin
                    finish_run();
                    forever @(posedge core_clk);
                end
                default: fail($sformatf("unknown command %0d", op));
            endcase
            index++;
        end
        fail("command list has no end");
        finish_run();
    end

    // WATCHDOG

    initial begin
        longint unsigned limit;
        int index;
        #2;
        limit = 0;
        index = 0;
        while (index < MAX_COMMANDS && command_table[index * COMMAND_WORDS] != '1) begin
            if (command_table[index * COMMAND_WORDS] > limit) limit = command_table[index * COMMAND_WORDS];
            index++;
        end
        // the end command plus the longest wait of the finish
        limit = limit + 300000;
        #(real'(limit) * core_period);
        fail("watchdog: the run did not end");
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
