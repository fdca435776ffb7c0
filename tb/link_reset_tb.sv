`timescale 1ns/1ps

// NAMES INSIDE THE LINK
// The bench reaches into the link only here. Each register of a side is
// watched for a change away from its own clock's edge, by the names of the
// link's ports and of the specification's clock gating tables, and the FIFOs'
// pointer synchronizers at their outputs.
`define LINK_FABRIC_SIDE \
    `LINK_WATCH(msg_in_ready) `LINK_WATCH(msg_out_valid) `LINK_WATCH(msg_out_data) `LINK_WATCH(msg_out_last) \
    `LINK_WATCH(inbound_open) `LINK_WATCH(inbound_drop) `LINK_WATCH(out_open) `LINK_WATCH(out_cut) \
    `LINK_WATCH(u_inbound.write_pointer) `LINK_WATCH(u_inbound.write_gray) `LINK_WATCH(u_inbound.u_read_sync.q) \
    `LINK_WATCH(u_outbound.read_pointer) `LINK_WATCH(u_outbound.read_gray) `LINK_WATCH(u_outbound.u_write_sync.q)

`define LINK_CORE_SIDE \
    `LINK_WATCH(reg_write_valid) `LINK_WATCH(reg_address) `LINK_WATCH(reg_write_data) \
    `LINK_WATCH(mask_write_valid) `LINK_WATCH(mask_write_channel) `LINK_WATCH(mask_write_bits) \
    `LINK_WATCH(verdict_taken) `LINK_WATCH(verdict_dropped) \
    `LINK_WATCH(word_valid) `LINK_WATCH(word_data) `LINK_WATCH(word_last) `LINK_WATCH(word_count) `LINK_WATCH(header) \
    `LINK_WATCH(mask_buffer) `LINK_WATCH(response_long) `LINK_WATCH(response_header) `LINK_WATCH(response_data) \
    `LINK_WATCH(response_state) `LINK_WATCH(encoder_busy) `LINK_WATCH(encoder_left) `LINK_WATCH(encoder_words) \
    `LINK_WATCH(u_inbound.read_pointer) `LINK_WATCH(u_inbound.read_gray) `LINK_WATCH(u_inbound.u_write_sync.q) \
    `LINK_WATCH(u_outbound.write_pointer) `LINK_WATCH(u_outbound.write_gray) `LINK_WATCH(u_outbound.u_read_sync.q)

// A FIFO's read side reset reaches its write pointer synchronizer
// TREE_SKEW_NS after its read pointer, so the synchronizer's output is held
// that long after the reset falls.
`define LINK_SKEW(FIFO) \
    logic [4:0] FIFO``_seen_held; \
    always @(negedge dut.FIFO.read_rst_n) begin \
        FIFO``_seen_held = dut.FIFO.u_write_sync.q; \
        force dut.FIFO.u_write_sync.q = FIFO``_seen_held; \
        #(TREE_SKEW_NS); \
        release dut.FIFO.u_write_sync.q; \
    end

`define LINK_SKEWED_FIFOS \
    `LINK_SKEW(u_inbound) `LINK_SKEW(u_outbound)

// A reset pin can reach its own side of the link before it reaches the other
// side's reset synchronizer, across that side's clock edge. The synchronizer's
// first stage then keeps the pin's old value over any edge in the skew.
`define LINK_PIN_LATE(SYNC) \
    force dut.SYNC.first = 1'b1;

`define LINK_PIN_ARRIVES(SYNC) \
    release dut.SYNC.first;

// A FIFO's read side may take only words that its write side pushed while the
// read side was out of reset. The count is not cleared by the write side's
// reset, since words queued before it can still leave in the cycle before the
// read side's own reset lands.
`define LINK_FIFO_WORDS(FIFO) \
    int FIFO``_pending = 0; \
    always @(posedge dut.FIFO.write_clk) begin \
        if (dut.FIFO.read_rst_n && dut.FIFO.write_rst_n && dut.FIFO.write_enable && !dut.FIFO.write_full) \
            FIFO``_pending++; \
    end \
    always @(posedge dut.FIFO.read_clk) begin \
        if (dut.FIFO.read_rst_n && dut.FIFO.read_enable && dut.FIFO.read_valid) begin \
            if (FIFO``_pending > 0) FIFO``_pending--; \
            else fail(UNWRITTEN, $sformatf("%s took word %0d (%08h%s) with none written since its read side's reset", \
                                           `"FIFO`", dut.FIFO.read_pointer[3:0], dut.FIFO.read_data[31:0], \
                                           dut.FIFO.read_data[32] ? "(last)" : "")); \
        end \
    end \
    always @(negedge dut.FIFO.read_rst_n) FIFO``_pending = 0;

`define LINK_COUNTED_FIFOS \
    `LINK_FIFO_WORDS(u_inbound) `LINK_FIFO_WORDS(u_outbound)

module link_reset_tb;

    localparam int CHANNELS = 3;
    localparam logic [31:0] ABORT_WORD = 32'hF000_0000;

    // CLOCKS

    // 9.259 ns in whole picoseconds
    localparam real CORE_HIGH_NS = 4.629;
    localparam real CORE_LOW_NS = 4.630;
    localparam real CORE_PERIOD_NS = CORE_HIGH_NS + CORE_LOW_NS;
    localparam real FABRIC_PERIOD_NS = 10.0;
    localparam real FABRIC_PHASE_NS = 3.3;

    // MANAGER AND RESET TIMING

    localparam real WIRE_NS = 4.0;              // block outputs to the manager, inside the 5.0 ns budget
    localparam real DRIVE_NS = 1.0;             // manager outputs to the block
    localparam real MANAGER_SETUP_NS = 0.3;
    localparam real MANAGER_HOLD_NS = 0.1;
    localparam real TREE_SKEW_NS = 0.2;
    localparam real SETTLE_NS = TREE_SKEW_NS + 0.05;    // an edge's own reset tree skew, and rounding
    localparam real RESET_HOLD_NS = 60.0;
    localparam real STEP_NS = 0.1;
    localparam real ABORT_WINDOW_NS = 1000.0;
    localparam real TIME_LIMIT_NS = 2.0e6;
    localparam int MESSAGES_SHOWN = 3;

    logic core_clk = 1'b0;
    logic fabric_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic fabric_rst_n = 1'b0;

    initial begin
        forever begin
            #(CORE_LOW_NS) core_clk = 1'b1;
            #(CORE_HIGH_NS) core_clk = 1'b0;
        end
    end

    initial begin
        #(FABRIC_PHASE_NS);
        forever #(FABRIC_PERIOD_NS / 2.0) fabric_clk = ~fabric_clk;
    end

    // RESULTS

    typedef enum int {
        WORDS,
        MANAGER_TIMING,
        OFF_EDGE,
        OUTBOUND,
        NOT_ACTED_ON,
        REGISTERS,
        VERDICTS,
        UNWRITTEN,
        KINDS
    } failure_t;

    localparam int SCENARIOS = 9;
    localparam int MAX_STEPS = 100;

    int failures = 0;
    int occurrences [SCENARIOS][KINDS];
    bit failed_at [SCENARIOS][KINDS][MAX_STEPS];
    int trial_kinds = 0;
    int scenario = 0;
    int step = 0;
    string trial_label = "first reset";
    bit watching = 1'b0;

    function automatic string kind_name(failure_t kind);
        case (kind)
            WORDS:          return "word moved on one side only";
            MANAGER_TIMING: return "manager input inside its setup or hold window";
            OFF_EDGE:       return "link register changed away from its clock edge";
            OUTBOUND:       return "outbound word that answers no request";
            NOT_ACTED_ON:   return "request not acted on";
            REGISTERS:      return "register changed by no write packet";
            VERDICTS:       return "verdict both taken and dropped";
            UNWRITTEN:      return "FIFO word taken that its write side never wrote";
            default:        return "unknown";
        endcase
    endfunction

    function automatic void fail(failure_t kind, string message);
        failures++;
        trial_kinds |= 1 << kind;
        occurrences[scenario][kind]++;
        if (occurrences[scenario][kind] <= MESSAGES_SHOWN) begin
            $display("ERROR: %s: %s (%s, at %.3f ns)", kind_name(kind), message, trial_label, $realtime);
        end
    endfunction

    // LINK

    logic        msg_in_valid = 1'b0;
    logic [31:0] msg_in_data = '0;
    logic        msg_in_last = 1'b0;
    logic        msg_in_ready;
    logic        msg_out_valid;
    logic [31:0] msg_out_data;
    logic        msg_out_last;
    logic        msg_out_ready = 1'b0;

    logic         reg_write_valid;
    logic [15:0]  reg_address;
    logic [31:0]  reg_write_data;
    logic [31:0]  reg_read_data;
    logic         mask_write_valid;
    logic [1:0]   mask_write_channel;
    logic [254:0] mask_write_bits;
    logic         verdict_valid = 1'b0;
    logic [127:0] verdict_words = '0;
    logic         verdict_taken;
    logic         verdict_dropped;

    csc_link #(
        .CHANNELS (CHANNELS)
    ) dut (
        .core_clk           (core_clk),
        .core_rst_pin_n     (core_rst_n),
        .fabric_clk         (fabric_clk),
        .fabric_rst_pin_n   (fabric_rst_n),
        .test_mode          (1'b0),
        .scan_en            (1'b0),
        .msg_in_valid       (msg_in_valid),
        .msg_in_data        (msg_in_data),
        .msg_in_last        (msg_in_last),
        .msg_in_ready       (msg_in_ready),
        .msg_out_valid      (msg_out_valid),
        .msg_out_data       (msg_out_data),
        .msg_out_last       (msg_out_last),
        .msg_out_ready      (msg_out_ready),
        .reg_write_valid    (reg_write_valid),
        .reg_address        (reg_address),
        .reg_write_data     (reg_write_data),
        .reg_read_data      (reg_read_data),
        .mask_write_valid   (mask_write_valid),
        .mask_write_channel (mask_write_channel),
        .mask_write_bits    (mask_write_bits),
        .verdict_valid      (verdict_valid),
        .verdict_words      (verdict_words),
        .verdict_taken      (verdict_taken),
        .verdict_dropped    (verdict_dropped)
    );

    // CHANGES AWAY FROM THE CLOCK EDGE

    real last_core_edge = -1.0e9;
    real last_fabric_edge = -1.0e9;

    always @(posedge core_clk) last_core_edge = $realtime;
    always @(posedge fabric_clk) last_fabric_edge = $realtime;

    // A register may change at its own clock's edge, or at any time while its
    // own side's reset pin is low or reaching it early. The other side's reset
    // must reach it through a synchronizer, on an edge.
    function automatic void check_edge(bit core_side, string name);
        real since = $realtime - (core_side ? last_core_edge : last_fabric_edge);
        bit own_reset = core_side ? !core_rst_n : !fabric_rst_n;
        if (!watching || own_reset || since <= SETTLE_NS) begin
            return;
        end
        fail(OFF_EDGE, $sformatf("%s side %s changed %.1f ns after a %s edge, its own reset pin %s high",
                                 core_side ? "core" : "fabric", name, since,
                                 core_side ? "core_clk" : "fabric_clk",
                                 core_side ? "core_rst_n" : "fabric_rst_n"));
    endfunction

`define LINK_WATCH(NAME) always @(dut.NAME) check_edge(1'b0, `"NAME`");
    `LINK_FABRIC_SIDE
`undef LINK_WATCH
`define LINK_WATCH(NAME) always @(dut.NAME) check_edge(1'b1, `"NAME`");
    `LINK_CORE_SIDE
`undef LINK_WATCH

    // RESET TREE SKEW

    `LINK_SKEWED_FIFOS

    // REGISTER MODEL

    // Stands for the control unit, which only the core reset clears, with the
    // interface's register map. The decoder's valid, address and channel reach
    // it TREE_SKEW_NS after its data, as a reset tree skew would deliver them.
    localparam logic [15:0] CHANNEL_ENABLE = 16'h0001;
    localparam logic [15:0] MATCH_LIMIT = 16'h0004;
    localparam logic [15:0] ALARM_STATUS = 16'h000A;

    logic [31:0]  registers [0:10];
    logic [254:0] masks [CHANNELS];
    logic         control_rst_first;
    logic         control_rst_n;
    logic         control_write_valid;
    logic [15:0]  control_address;
    logic         control_mask_valid;
    logic [1:0]   control_mask_channel;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            control_rst_first <= 1'b0;
            control_rst_n <= 1'b0;
        end else begin
            control_rst_first <= 1'b1;
            control_rst_n <= control_rst_first;
        end
    end

    always @(reg_write_valid or reg_address) begin
        {control_write_valid, control_address} <= #(TREE_SKEW_NS) {reg_write_valid, reg_address};
    end

    always @(mask_write_valid or mask_write_channel) begin
        {control_mask_valid, control_mask_channel} <= #(TREE_SKEW_NS) {mask_write_valid, mask_write_channel};
    end

    function automatic logic [31:0] register_bits(logic [15:0] address);
        case (address)
            16'h0000: return '1;
            16'h0001: return 32'((1 << CHANNELS) - 1);
            16'h0002, 16'h0003: return 32'h3FF;
            16'h0004, 16'h0009: return 32'hFF;
            16'h0005: return 32'h7;
            16'h0006: return 32'hF_FFFF;
            16'h0007: return 32'hF;
            16'h0008: return 32'hFF_FFFF;
            16'h000A: return 32'((1 << CHANNELS) - 1);
            default:  return '0;
        endcase
    endfunction

    function automatic string register_name(logic [15:0] address);
        case (address)
            16'h0000: return "ID";
            16'h0001: return "CHANNEL_ENABLE";
            16'h0002: return "EDGE_THRESHOLD";
            16'h0003: return "BLOCK_THRESHOLD";
            16'h0004: return "MATCH_LIMIT";
            16'h0005: return "MAX_DELAY";
            16'h0006: return "FROZEN_MARGIN";
            16'h0007: return "GUARD_LINES";
            16'h0008: return "WATCHDOG_CYCLES";
            16'h0009: return "WARMUP_LIMIT";
            16'h000A: return "ALARM_STATUS";
            default:  return $sformatf("address 0x%04h", address);
        endcase
    endfunction

    function automatic logic [31:0] read_value(logic [15:0] address);
        return address <= ALARM_STATUS ? registers[address] : '0;
    endfunction

    assign reg_read_data = read_value(reg_address);

    // SAFETY MANAGER

    typedef logic [32:0] word_t;    // last, data

    class packet_t;
        string        name;
        word_t        words[$];
        logic [31:0]  answer[$];        // expected reply, last on its final word
        bit           answer_reads;     // reply word 1 is the register's value on arrival
        logic [15:0]  address;
        logic [31:0]  data;
        bit           writes_register;
        bit           writes_mask;
        logic [1:0]   channel;
        logic [254:0] bits;
        int           resets_at_header;
        bit           sent_in_reset;
        bit           may_be_lost;
        bit           answered;
        logic [31:0]  reply_data;
    endclass

    function automatic packet_t write_packet(logic [15:0] address, logic [31:0] data);
        packet_t packet = new;
        packet.name = $sformatf("write of 0x%0h to %s", data, register_name(address));
        packet.words.push_back({1'b0, 16'h1000, address});
        packet.words.push_back({1'b1, data});
        packet.address = address;
        packet.data = data;
        packet.writes_register = 1'b1;
        return packet;
    endfunction

    // An unmapped address is answered with error 3 and the address.
    function automatic packet_t read_packet(logic [15:0] address);
        packet_t packet = new;
        packet.name = $sformatf("read of %s", register_name(address));
        packet.words.push_back({1'b1, 16'h2000, address});
        packet.address = address;
        if (address <= ALARM_STATUS) begin
            packet.answer.push_back({16'h9000, address});
            packet.answer.push_back('0);
            packet.answer_reads = 1'b1;
        end else begin
            packet.answer.push_back({16'hE003, address});
        end
        return packet;
    endfunction

    function automatic packet_t mask_packet(logic [1:0] channel, logic [254:0] bits);
        packet_t packet = new;
        logic [255:0] padded = {1'b0, bits};
        packet.name = $sformatf("mask write of channel %0d", channel);
        packet.words.push_back({1'b0, 14'h0C00, channel, 16'h0000});
        for (int k = 0; k < 8; k++) begin
            packet.words.push_back({k == 7, padded[32*k +: 32]});
        end
        packet.channel = channel;
        packet.bits = bits;
        packet.writes_mask = 1'b1;
        return packet;
    endfunction

    function automatic string words_text(word_t words[$]);
        string text = "";
        foreach (words[i]) begin
            text = {text, i == 0 ? "" : " ", $sformatf("%08h%s", words[i][31:0], words[i][32] ? "(last)" : "")};
        end
        return text;
    endfunction

    packet_t send_queue[$];
    int      send_index = 0;
    packet_t answers[$];
    packet_t verdicts[$];
    packet_t writes[$];
    packet_t mask_writes[$];
    word_t   received[$];
    int      resets_fallen = 0;
    real     last_core_reset = -1.0e9;
    event    header_counted;

    logic        manager_valid = 1'b0;
    logic        manager_last = 1'b0;
    logic [31:0] manager_data = '0;
    logic        manager_out_ready = 1'b0;
    logic        seen_in_ready;
    logic        seen_out_valid;
    logic [31:0] seen_out_data;
    logic        seen_out_last;

    always @(manager_valid or manager_last or manager_data or manager_out_ready) begin
        {msg_in_valid, msg_in_last, msg_in_data, msg_out_ready}
            <= #(DRIVE_NS) {manager_valid, manager_last, manager_data, manager_out_ready};
    end

    always @(msg_in_ready) seen_in_ready <= #(WIRE_NS) msg_in_ready;

    always @(msg_out_valid or msg_out_last or msg_out_data) begin
        {seen_out_valid, seen_out_last, seen_out_data} <= #(WIRE_NS) {msg_out_valid, msg_out_last, msg_out_data};
    end

    // Every expected reply, load and mask write of a request that a reset
    // may have cut is no longer owed.
    function automatic void forgive_all();
        foreach (answers[i]) answers[i].may_be_lost = 1'b1;
        foreach (verdicts[i]) verdicts[i].may_be_lost = 1'b1;
        foreach (writes[i]) writes[i].may_be_lost = 1'b1;
        foreach (mask_writes[i]) mask_writes[i].may_be_lost = 1'b1;
    endfunction

    always @(negedge core_rst_n) begin
        resets_fallen++;
        last_core_reset = $realtime;
        forgive_all();
    end

    always @(negedge fabric_rst_n) begin
        resets_fallen++;
        forgive_all();
    end

    // A packet with a word sent while a reset pin was low, or cut by a reset
    // that fell after its header, may be lost.
    function automatic void count_sent();
        packet_t packet = send_queue[0];
        if (send_index == 0) begin
            packet.resets_at_header = resets_fallen;
        end
        packet.sent_in_reset |= !core_rst_n || !fabric_rst_n;
        send_index++;
        if (send_index == packet.words.size()) begin
            packet.may_be_lost = resets_fallen != packet.resets_at_header || packet.sent_in_reset;
            if (packet.answer.size() > 0) answers.push_back(packet);
            if (packet.writes_register) writes.push_back(packet);
            if (packet.writes_mask) mask_writes.push_back(packet);
            void'(send_queue.pop_front());
            send_index = 0;
        end
    endfunction

    function automatic bit reply_matches(packet_t packet, int length, bit cut);
        if (cut ? length >= packet.answer.size() : length != packet.answer.size()) begin
            return 1'b0;
        end
        for (int i = 0; i < length; i++) begin
            word_t expected = {i == packet.answer.size() - 1, packet.answer[i]};
            if (packet.answer_reads && i == 1) begin
                expected[31:0] = read_value(packet.address);
            end
            if (received[i] !== expected) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // Packets due come in order. Those passed over by the one that arrives
    // are lost, which only a reset excuses.
    function automatic void pass_over(ref packet_t due[$], input int count, input string what);
        repeat (count) begin
            if (!due[0].may_be_lost) begin
                fail(NOT_ACTED_ON, $sformatf("the %s was never %s, and a later one was", due[0].name, what));
            end
            void'(due.pop_front());
        end
    endfunction

    function automatic bit take_reply(ref packet_t due[$], input int length, input bit cut);
        for (int i = 0; i < due.size(); i++) begin
            if (reply_matches(due[i], length, cut)) begin
                pass_over(due, i, "answered");
                due[0].answered = 1'b1;
                due[0].reply_data = length > 1 ? received[1][31:0] : received[0][31:0];
                void'(due.pop_front());
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // A packet closed by the abort word must be the start of a packet due,
    // shortly after a core reset.
    function automatic void check_packet();
        bit cut = received.size() > 1 && received[$] === {1'b1, ABORT_WORD};
        int length = cut ? received.size() - 1 : received.size();
        bit verdict = received[0][31:28] === 4'h8;

        if (received.size() == 1 && received[0][31:0] === ABORT_WORD) begin
            fail(OUTBOUND, "the manager received an abort word with no packet open");
        end else if (cut && $realtime - last_core_reset > ABORT_WINDOW_NS) begin
            fail(OUTBOUND, $sformatf("the manager received %s, closed by an abort word with no core reset",
                                     words_text(received)));
        end else if (verdict ? !take_reply(verdicts, length, cut) : !take_reply(answers, length, cut)) begin
            fail(OUTBOUND, $sformatf("the manager received %s, which %s", words_text(received),
                                     verdict ? "is no verdict the link took" : "answers no request"));
        end
    endfunction

    // The manager counts a word as moved when it sees valid and ready at its
    // own clock edge, and restarts its packet state on fabric_rst_n.
    always @(posedge fabric_clk or negedge fabric_rst_n) begin
        if (!fabric_rst_n) begin
            send_queue.delete();
            send_index = 0;
            received.delete();
            manager_valid <= 1'b0;
            manager_last <= 1'b0;
            manager_data <= '0;
            manager_out_ready <= 1'b0;
        end else begin
            if (manager_valid && seen_in_ready) begin
                if (send_index == 0) begin
                    -> header_counted;
                end
                count_sent();
            end

            if (seen_out_valid && manager_out_ready) begin
                received.push_back({seen_out_last, seen_out_data});
                if (seen_out_last) begin
                    check_packet();
                    received.delete();
                end
            end

            if (send_queue.size() > 0) begin
                {manager_valid, manager_last, manager_data} <= {1'b1, send_queue[0].words[send_index]};
            end else begin
                {manager_valid, manager_last, manager_data} <= '0;
            end
            manager_out_ready <= $urandom_range(3) != 0;
        end
    end

    // BOTH SIDES OF EACH WORD

    real seen_ready_change = -1.0e9;
    real seen_out_change = -1.0e9;

    always @(posedge fabric_clk) begin
        if (watching && fabric_rst_n) begin
            if ((manager_valid && seen_in_ready) !== (msg_in_valid && msg_in_ready)) begin
                fail(WORDS, $sformatf("inbound word %08h%s: the manager sees ready %b, the block's msg_in_ready is %b",
                                      manager_data, manager_last ? "(last)" : "", seen_in_ready, msg_in_ready));
            end
            if ((seen_out_valid && manager_out_ready) !== (msg_out_valid && msg_out_ready)) begin
                fail(WORDS, $sformatf("outbound word: the manager sees valid %b with %08h, the block offers %b with %08h",
                                      seen_out_valid, seen_out_data, msg_out_valid, msg_out_data));
            end
            if ($realtime - seen_ready_change < MANAGER_SETUP_NS) begin
                fail(MANAGER_TIMING, $sformatf("msg_in_ready changed %.1f ns before the manager's clock edge",
                                               $realtime - seen_ready_change));
            end
            if ($realtime - seen_out_change < MANAGER_SETUP_NS) begin
                fail(MANAGER_TIMING, $sformatf("msg_out changed %.1f ns before the manager's clock edge",
                                               $realtime - seen_out_change));
            end
        end
    end

    always @(seen_in_ready) begin
        seen_ready_change = $realtime;
        if (watching && fabric_rst_n && $realtime - last_fabric_edge < MANAGER_HOLD_NS) begin
            fail(MANAGER_TIMING, $sformatf("msg_in_ready changed %.1f ns after the manager's clock edge",
                                           $realtime - last_fabric_edge));
        end
    end

    always @(seen_out_valid or seen_out_data or seen_out_last) begin
        seen_out_change = $realtime;
        if (watching && fabric_rst_n && $realtime - last_fabric_edge < MANAGER_HOLD_NS) begin
            fail(MANAGER_TIMING, $sformatf("msg_out changed %.1f ns after the manager's clock edge",
                                           $realtime - last_fabric_edge));
        end
    end

    // WORDS THROUGH EACH FIFO

    `LINK_COUNTED_FIFOS

    // REGISTER LOADS

    // Every load must be that of a write the manager sent, in order. A write
    // that a reset may have cut can be missing, never changed.
    always @(posedge core_clk or negedge control_rst_n) begin
        if (!control_rst_n) begin
            registers[0] <= 32'h4353_4310 + CHANNELS;
            registers[1] <= register_bits(CHANNEL_ENABLE);
            registers[2] <= 32'd64;
            registers[3] <= 32'd64;
            registers[4] <= 32'd16;
            registers[5] <= 32'd3;
            registers[6] <= 32'd256;
            registers[7] <= 32'd1;
            registers[8] <= 32'd2_250_000;
            registers[9] <= 32'd12;
            registers[10] <= '0;
            foreach (masks[c]) masks[c] <= '0;
        end else begin
            if (control_write_valid) begin
                load_register(control_address, reg_write_data);
            end
            if (control_mask_valid) begin
                load_mask(control_mask_channel, mask_write_bits);
            end
        end
    end

    task automatic load_register(logic [15:0] address, logic [31:0] data);
        int found = -1;
        for (int i = 0; i < writes.size() && found < 0; i++) begin
            if (writes[i].address === address && writes[i].data === data) found = i;
        end
        if (found >= 0) begin
            pass_over(writes, found, "loaded");
            void'(writes.pop_front());
        end else begin
            fail(REGISTERS, $sformatf("control loaded 0x%08h into %s, which no write packet carried", data,
                                      register_name(address)));
        end
        if (address >= 16'h0001 && address <= 16'h0009) begin
            registers[address] <= data & register_bits(address);
        end
    endtask

    task automatic load_mask(logic [1:0] channel, logic [254:0] bits);
        int found = -1;
        for (int i = 0; i < mask_writes.size() && found < 0; i++) begin
            if (mask_writes[i].channel === channel && mask_writes[i].bits === bits) found = i;
        end
        if (found >= 0) begin
            pass_over(mask_writes, found, "loaded");
            void'(mask_writes.pop_front());
        end else begin
            fail(REGISTERS, $sformatf("control loaded a mask of %0d set bits into channel %0d, which no mask write carried",
                                      $countones(bits), channel));
        end
        if (channel < CHANNELS) begin
            masks[channel] <= bits;
        end
    endtask

    // VERDICT SOURCE

    // Stands for the control unit's verdicts, each held until the link takes
    // or drops it, the next a few cycles later. A verdict taken and not
    // dropped is owed to the manager whole, or cut by the abort word after a
    // core reset.
    bit verdicts_on = 1'b0;
    int verdict_number = 0;
    int verdict_gap = 0;
    localparam int VERDICT_HOLDOFF = 20;     // core cycles; a real verdict needs a whole frame after a core reset

    function automatic logic [127:0] verdict_of(int number);
        logic [9:0] frame = 10'(number);
        return {32'hC0DE_0000 | 32'(number), 32'(number * 3), 32'(number) << 8, 4'h8, 2'(number), frame, 16'h0001};
    endfunction

    always @(posedge core_clk or negedge control_rst_n) begin
        if (!control_rst_n) begin
            verdict_valid <= 1'b0;
            verdict_gap = VERDICT_HOLDOFF;
        end else if (verdict_valid && (verdict_taken || verdict_dropped)) begin
            // The matcher counts such a verdict as sent, so the drop is never counted.
            if (verdict_taken && verdict_dropped) begin
                fail(VERDICTS, $sformatf("verdict_taken and verdict_dropped are both high for verdict %0d", verdict_number));
            end else if (verdict_taken) begin
                automatic packet_t packet = new;
                packet.name = $sformatf("verdict %0d", verdict_number);
                for (int k = 0; k < 4; k++) begin
                    packet.answer.push_back(verdict_words[32*k +: 32]);
                end
                packet.may_be_lost = !core_rst_n || !fabric_rst_n;
                verdicts.push_back(packet);
            end
            verdict_valid <= 1'b0;
            verdict_gap = 2 + verdict_number % 5;
        end else if (!verdict_valid && verdicts_on) begin
            if (verdict_gap > 0) begin
                verdict_gap--;
            end else begin
                verdict_number++;
                verdict_valid <= 1'b1;
                verdict_words <= verdict_of(verdict_number);
            end
        end
    end

    // SEQUENCES

    function automatic bit owed(packet_t packets[$]);
        foreach (packets[i]) begin
            if (!packets[i].may_be_lost) return 1'b1;
        end
        return 1'b0;
    endfunction

    function automatic void report_owed(packet_t packets[$], string what);
        foreach (packets[i]) begin
            if (!packets[i].may_be_lost) begin
                fail(NOT_ACTED_ON, $sformatf("the %s was never %s", packets[i].name, what));
            end
        end
    endfunction

    // Waits until every packet has been sent and every reply and load that is
    // owed has come, then a few more cycles for any word that should not come.
    task automatic drain(int cycles);
        int count = 0;
        while (count < cycles
               && (send_queue.size() > 0 || owed(answers) || owed(verdicts) || owed(writes) || owed(mask_writes))) begin
            @(posedge fabric_clk);
            count++;
        end
        repeat (8) @(posedge fabric_clk);
        if (send_queue.size() > 0) begin
            fail(NOT_ACTED_ON, $sformatf("the %s was never taken by the block", send_queue[0].name));
            send_queue.delete();
            send_index = 0;
        end
        report_owed(answers, "answered");
        report_owed(verdicts, "received");
        report_owed(writes, "loaded");
        report_owed(mask_writes, "loaded");
        answers.delete();
        verdicts.delete();
        writes.delete();
        mask_writes.delete();
    endtask

    task automatic wait_ready();
        int count = 0;
        while (seen_in_ready !== 1'b1 && count < 100) begin
            @(posedge fabric_clk);
            count++;
        end
        if (seen_in_ready !== 1'b1) begin
            fail(NOT_ACTED_ON, "msg_in_ready did not return after the reset");
        end
    endtask

    // With the pin ahead, it reaches its own side TREE_SKEW_NS before the other
    // side's synchronizer.
    task automatic pulse_reset(bit core_side, bit pin_ahead = 1'b0);
        if (pin_ahead) begin
            if (core_side) `LINK_PIN_LATE(u_link_fabric_reset)
            else `LINK_PIN_LATE(u_link_core_reset)
        end
        if (core_side) core_rst_n = 1'b0;
        else fabric_rst_n = 1'b0;
        if (pin_ahead) begin
            #(TREE_SKEW_NS);
            if (core_side) `LINK_PIN_ARRIVES(u_link_fabric_reset)
            else `LINK_PIN_ARRIVES(u_link_core_reset)
        end
        #(RESET_HOLD_NS - (pin_ahead ? TREE_SKEW_NS : 0.0));
        if (core_side) core_rst_n = 1'b1;
        else fabric_rst_n = 1'b1;
        wait_ready();
    endtask

    // P1's last word is on offer when the core reset falls; P2 follows the reset.
    task automatic inbound_trial(real lead);
        packet_t first = write_packet(MATCH_LIMIT, 32'd9);
        packet_t second = write_packet(MATCH_LIMIT, 32'd7);
        packet_t readback = read_packet(MATCH_LIMIT);

        send_queue.push_back(first);
        @(header_counted);
        #(FABRIC_PERIOD_NS - lead);
        pulse_reset(1'b1);

        send_queue.push_back(second);
        send_queue.push_back(readback);
        drain(200);
        if (readback.answered && readback.reply_data !== 32'd7) begin
            fail(NOT_ACTED_ON, $sformatf("the %s after the core reset was not acted on: MATCH_LIMIT reads 0x%0h",
                                         second.name, readback.reply_data));
        end
    endtask

    // An error reply has left, both outbound pointers are at 1 and the link is
    // idle. After a read reply first, the pointers are at 3 and the oldest
    // word is a header without last.
    task automatic outbound_trial(real lead, bit read_first, bit pin_ahead);
        if (read_first) send_queue.push_back(read_packet(MATCH_LIMIT));
        send_queue.push_back(read_packet(16'h0020));
        drain(200);
        @(posedge fabric_clk);
        #(2.0 * FABRIC_PERIOD_NS - lead - (pin_ahead ? TREE_SKEW_NS : 0.0));
        pulse_reset(1'b1, pin_ahead);
        drain(50);
    endtask

    // A write has left the inbound FIFO, both its pointers are at 3 (2 in the
    // first trial, after the reset of both pins) and the link is idle when the
    // fabric reset falls, ahead at its own side. Where a core_clk edge falls
    // between the pin at the fabric side and at the core side's synchronizer,
    // the core side sees the reset an edge later, as in the outbound series.
    task automatic inbound_idle_trial(real lead);
        logic [31:0] registers_before [0:10];
        logic [254:0] masks_before [CHANNELS];

        send_queue.push_back(write_packet(CHANNEL_ENABLE, 32'h7));
        drain(200);
        registers_before = registers;
        masks_before = masks;
        @(posedge core_clk);
        #(2.0 * CORE_PERIOD_NS - lead - TREE_SKEW_NS);
        pulse_reset(1'b0, 1'b1);
        send_queue.push_back(read_packet(CHANNEL_ENABLE));
        drain(200);

        if (registers != registers_before || masks != masks_before) begin
            fail(REGISTERS, "a register or mask changed across the fabric reset with no write in flight");
        end
    endtask

    // The fabric reset falls just before the core_clk edge at which control
    // loads the write or the mask.
    task automatic fabric_trial(real lead, bit mask);
        logic [31:0]  registers_before [0:10];
        logic [254:0] masks_before [CHANNELS];
        logic [254:0] old_bits = {8{32'h5A5A_A5A5}};
        logic [254:0] new_bits = {8{32'h0F0F_3C3C}};

        if (mask) send_queue.push_back(mask_packet(2'd1, old_bits));
        else send_queue.push_back(write_packet(CHANNEL_ENABLE, 32'h7));
        drain(200);
        registers_before = registers;
        masks_before = masks;

        if (mask) begin
            send_queue.push_back(mask_packet(2'd1, new_bits));
            @(posedge mask_write_valid);
        end else begin
            send_queue.push_back(write_packet(CHANNEL_ENABLE, 32'h3));
            @(posedge reg_write_valid);
        end
        #(CORE_PERIOD_NS - lead);
        pulse_reset(1'b0);

        send_queue.push_back(read_packet(CHANNEL_ENABLE));
        drain(200);

        for (int address = 1; address <= 9; address++) begin
            if (registers[address] !== registers_before[address]
                && !(!mask && address == CHANNEL_ENABLE && registers[address] === 32'h3)) begin
                fail(REGISTERS, $sformatf("%s holds 0x%0h after the fabric reset, 0x%0h before it%s",
                                          register_name(16'(address)), registers[address], registers_before[address],
                                          !mask && address == CHANNEL_ENABLE ? " and 0x3 written" : ""));
            end
        end
        foreach (masks[c]) begin
            if (masks[c] !== masks_before[c] && !(mask && c == 1 && masks[c] === new_bits)) begin
                fail(REGISTERS, $sformatf("the mask of channel %0d holds %0d set bits after the fabric reset, neither the %0d before it%s",
                                          c, $countones(masks[c]), $countones(masks_before[c]),
                                          mask && c == 1 ? $sformatf(" nor the %0d written", $countones(new_bits)) : ""));
            end
        end
    endtask

    // Requests and verdicts flow while the reset falls, at a point of the
    // traffic that moves with the step. A write and its read back follow it.
    task automatic traffic_trial(real lead, bit core_side);
        logic [31:0] marker = 32'(20 + step);

        verdicts_on = 1'b1;
        send_queue.push_back(write_packet(16'h0002, 32'(step)));
        send_queue.push_back(read_packet(16'h0000));
        send_queue.push_back(mask_packet(2'(step % CHANNELS), {8{32'h1234_5678 ^ 32'(step)}}));
        send_queue.push_back(write_packet(16'h0006, 32'(7 * step)));
        send_queue.push_back(read_packet(16'h0030));
        send_queue.push_back(write_packet(16'h0007, 32'(step % 16)));
        send_queue.push_back(read_packet(16'h0005));

        repeat (2 + step % 13) @(posedge fabric_clk);
        if (core_side) begin
            @(posedge fabric_clk);
            #(FABRIC_PERIOD_NS - lead);
        end else begin
            @(posedge core_clk);
            #(CORE_PERIOD_NS - lead);
        end
        pulse_reset(core_side);

        send_queue.push_back(write_packet(16'h0009, marker));
        send_queue.push_back(read_packet(16'h0009));
        repeat (20) @(posedge fabric_clk);
        verdicts_on = 1'b0;
        drain(400);
        if (registers[9] !== marker) begin
            fail(NOT_ACTED_ON, $sformatf("the write of 0x%0h to WARMUP_LIMIT after the reset was not acted on: it holds 0x%0h",
                                         marker, registers[9]));
        end
    endtask

    // Both pins together, which no check exempts, before each series.
    task automatic reset_both();
        core_rst_n = 1'b0;
        fabric_rst_n = 1'b0;
        #(RESET_HOLD_NS);
        core_rst_n = 1'b1;
        fabric_rst_n = 1'b1;
        wait_ready();
        drain(50);
    endtask

    // SUMMARY

    string scenario_names [SCENARIOS] = '{
        "core reset, inbound last word",
        "core reset, outbound idle after an error reply",
        "core reset, outbound idle after a read and an error reply",
        "fabric reset, register write",
        "fabric reset, mask write",
        "core reset in traffic",
        "fabric reset in traffic",
        "core reset ahead at its own side, outbound idle after an error reply",
        "fabric reset ahead at its own side, inbound idle after a write"
    };
    real scenario_periods [SCENARIOS] = '{
        FABRIC_PERIOD_NS, FABRIC_PERIOD_NS, FABRIC_PERIOD_NS, CORE_PERIOD_NS, CORE_PERIOD_NS,
        FABRIC_PERIOD_NS, CORE_PERIOD_NS, FABRIC_PERIOD_NS, CORE_PERIOD_NS
    };
    int scenario_steps [SCENARIOS];
    int scenario_failed [SCENARIOS];

    function automatic string step_ranges(int s, failure_t kind);
        string text = "";
        int first = -1;
        for (int k = 1; k <= scenario_steps[s] + 1; k++) begin
            bit hit = k <= scenario_steps[s] && failed_at[s][kind][k];
            if (hit && first < 0) begin
                first = k;
            end else if (!hit && first >= 0) begin
                text = {text, text == "" ? "" : ", ", $sformatf("%.1f", first * STEP_NS)};
                if (k - 1 > first) text = {text, $sformatf(" to %.1f", (k - 1) * STEP_NS)};
                first = -1;
            end
        end
        return text == "" ? "the reset of both pins" : {text, " ns"};
    endfunction

    // The reset pin falls a whole number of steps ahead of the edge of the
    // other side's clock, across one period of that clock.
    task automatic run_scenario(int s);
        real period = scenario_periods[s];
        scenario = s;
        trial_label = $sformatf("%s, reset of both pins before it", scenario_names[s]);
        trial_kinds = 0;
        reset_both();
        scenario_steps[s] = int'($floor(period / STEP_NS - 0.5));
        for (step = 1; step <= scenario_steps[s]; step++) begin
            real lead = step * STEP_NS;
            trial_label = $sformatf("%s, reset %.1f ns before the %s edge", scenario_names[s], lead,
                                    period == FABRIC_PERIOD_NS ? "fabric_clk" : "core_clk");
            trial_kinds = 0;
            case (s)
                0: inbound_trial(lead);
                1: outbound_trial(lead, 1'b0, 1'b0);
                2: outbound_trial(lead, 1'b1, 1'b0);
                3: fabric_trial(lead, 1'b0);
                4: fabric_trial(lead, 1'b1);
                5: traffic_trial(lead, 1'b1);
                6: traffic_trial(lead, 1'b0);
                7: outbound_trial(lead, 1'b0, 1'b1);
                8: inbound_idle_trial(lead);
            endcase
            if (trial_kinds != 0) scenario_failed[s]++;
            for (int kind = 0; kind < KINDS; kind++) begin
                failed_at[s][kind][step] = trial_kinds[kind];
            end
        end
    endtask

    initial begin
        int total;
        int trials;
        real started;

        #(RESET_HOLD_NS);
        core_rst_n = 1'b1;
        fabric_rst_n = 1'b1;
        wait_ready();
        watching = 1'b1;

        started = $realtime;
        for (int s = 0; s < SCENARIOS; s++) begin
            run_scenario(s);
        end

        $display("");
        total = 0;
        trials = 0;
        for (int s = 0; s < SCENARIOS; s++) begin
            $display("%s: %0d trials, reset %.1f to %.1f ns before the edge, %0d failed",
                     scenario_names[s], scenario_steps[s], STEP_NS, scenario_steps[s] * STEP_NS, scenario_failed[s]);
            for (int kind = 0; kind < KINDS; kind++) begin
                if (occurrences[s][kind] > 0) begin
                    $display("  %s: %0d %s, at %s", kind_name(failure_t'(kind)), occurrences[s][kind],
                             occurrences[s][kind] == 1 ? "time" : "times", step_ranges(s, failure_t'(kind)));
                end
            end
            total += scenario_failed[s];
            trials += scenario_steps[s];
        end
        $display("simulated %.1f us", ($realtime - started) / 1000.0);

        if (failures > 0) begin
            $display("RESET CROSSING FAIL: %0d failures, in %0d of %0d trials", failures, total, trials);
            $fatal(1, "reset crossing check failed");
        end
        $display("RESET CROSSING PASS: %0d trials, each reset alone safe at every step", trials);
        $finish;
    end

    initial begin
        #(TIME_LIMIT_NS);
        $display("RESET CROSSING FAIL: no end after %.0f us (%s)", TIME_LIMIT_NS / 1000.0, trial_label);
        $fatal(1, "reset crossing bench hung");
    end

endmodule
