`timescale 1ps/1ps
module rx_packer_unit_tb;
    logic clk = 0, rst = 1;

    // group input of the decoder, as rx_crc24 presents it
    logic crc_valid = 0;
    logic [263:0] crc_data = 0;
    logic [3:0] crc_mask = 0, crc_slot_ok = 4'hF, crc_ok = 4'hF;
    logic [7:0] crc_mf_number = 0;
    logic lane_fail_any = 0;

    wire [3:0] msg_valid, msg_crc_ok, msg_slot_ok;
    wire [31:0] msg_field;
    wire [7:0] msg_mf_number;
    wire [15:0] tx_peer_xoff;
    wire tx_peer_map_req, tx_peer_map_ack, stat_crc24_error;
    wire [2:0] tx_peer_map_lane;
    wire dec_valid;
    wire [255:0] dec_data;
    wire [3:0] dec_mask, dec_is_data, dec_error, dec_crc_ok, dec_burst, dec_sop, dec_eop, dec_eop_error;
    wire [11:0] dec_tail;
    wire [31:0] dec_channel;
    wire [1:0] pack_valid;
    wire [255:0] pack_data0, pack_data1;
    wire [15:0] pack_side0, pack_side1;
    wire pack_busy;
    wire [2:0] pack_dropped;

    rx_ctrl_decode u_ctrl_decode (.*);
    rx_packer u_packer (.*);

    always #470 clk = ~clk;

    int errors = 0, checks = 0;
    string test_name = "";
    task automatic fail(string text);
        errors++;
        if (errors < 30) $display("FAIL %0t: %s%s", $time, test_name == "" ? "" : {test_name, ": "}, text);
    endtask

    // the word stream: {crc_ok, error, control, payload}
    logic [66:0] stream [$];

    function automatic logic [63:0] control_word(bit burst, bit sop, logic [3:0] eop_format, logic [7:0] channel);
        return {1'b1, burst, sop, eop_format, 1'b0, 16'h0000, channel, 8'h00, 24'h000000};
    endfunction

    task automatic put_control(bit burst, bit sop, logic [3:0] eop_format, logic [7:0] channel, bit good = 1);
        stream.push_back({good, 1'b0, 1'b1, control_word(burst, sop, eop_format, channel)});
    endtask

    task automatic put_data(logic [63:0] word);
        stream.push_back({1'b1, 1'b0, 1'b0, word});
    endtask

    // expected beats: words to compare (leading), then the sideband {sop, eop, empty, channel, error}
    typedef struct {
        logic [255:0] data;
        int words;
        logic [15:0] side;
        bit padding;
        int packet;
    } beat_t;
    beat_t expected [$];

    // packet of every expected data word, so that a beat holding a word of another packet is caught
    int packets = 0;
    int channel_packet [256];
    int word_packet [logic [63:0]];

    task automatic expect_beat(logic [63:0] w0, logic [63:0] w1, logic [63:0] w2, logic [63:0] w3, int words,
                               bit sop, bit eop, logic [4:0] empty, logic [7:0] channel, bit error,
                               bit padding = 0);
        beat_t beat;
        beat.data = {w0, w1, w2, w3};
        beat.words = words;
        beat.side = {sop, eop, empty, channel, error};
        beat.padding = padding;
        if (sop) channel_packet[channel] = ++packets;
        beat.packet = channel_packet[channel];
        for (int w = 0; w < words; w++) word_packet[beat.data[255 - 64 * w -: 64]] = beat.packet;
        expected.push_back(beat);
    endtask

    // groups of four words into the decoder, one group a cycle or with gaps
    int gap_every = 0, gap_cycles = 1;

    task automatic send_stream();
        int group = 0;
        while (stream.size() > 0) begin
            @(negedge clk);
            crc_valid = 1;
            crc_mask = 4'h0;
            crc_ok = 4'hF;
            for (int k = 0; k < 4; k++) begin
                if (stream.size() > 0) begin
                    logic [66:0] word = stream.pop_front();
                    crc_data[66 * k +: 66] = word[65:0];
                    crc_ok[k] = word[66];
                    crc_mask[k] = 1;
                end else begin
                    crc_data[66 * k +: 66] = 66'h0;
                end
            end
            group++;
            if (gap_every != 0 && group % gap_every == 0) begin
                repeat (gap_cycles) begin
                    @(negedge clk);
                    crc_valid = 0;
                    crc_mask = 0;
                end
            end
        end
        @(negedge clk);
        crc_valid = 0;
        crc_mask = 0;
    endtask

    // beats out of the packer, in order, against the list
    int beats_seen = 0;
    bit [255:0] channel_open = 0;

    function automatic bit same_beat(beat_t want, logic [255:0] data, logic [15:0] side);
        if (side !== want.side) return 0;
        for (int w = 0; w < want.words; w++)
            if (data[255 - 64 * w -: 64] !== want.data[255 - 64 * w -: 64]) return 0;
        return 1;
    endfunction

    function automatic string describe(beat_t beat);
        return $sformatf("channel %0d sop %b eop %b empty %0d error %b, word 0 %h", beat.side[8:1], beat.side[15],
                         beat.side[14], beat.side[13:9], beat.side[0], beat.data[255:192]);
    endfunction

    task automatic check_beat(logic [255:0] data, logic [15:0] side);
        beat_t want;
        beats_seen++;
        checks++;
        if (side[15] && channel_open[side[8:1]])
            fail($sformatf("beat %0d opens a packet on channel %0d, whose packet had no EOP beat", beats_seen, side[8:1]));
        if (!side[15] && !channel_open[side[8:1]])
            fail($sformatf("beat %0d without SOP on channel %0d, which has no open packet", beats_seen, side[8:1]));
        channel_open[side[8:1]] = !side[14];
        if (expected.size() == 0) begin
            fail($sformatf("unexpected beat %h side %h", data, side));
            return;
        end

        // a beat that matches a later one in the list: the beats before that one are missing
        if (!same_beat(expected[0], data, side)) begin
            for (int i = 1; i < expected.size(); i++) begin
                if (same_beat(expected[i], data, side)) begin
                    repeat (i) fail($sformatf("missing before beat %0d: %s", beats_seen, describe(expected.pop_front())));
                    break;
                end
            end
        end
        want = expected.pop_front();
        if (side !== want.side)
            fail($sformatf("beat %0d side sop %b eop %b empty %0d channel %0d error %b, expected sop %b eop %b empty %0d channel %0d error %b",
                           beats_seen, side[15], side[14], side[13:9], side[8:1], side[0],
                           want.side[15], want.side[14], want.side[13:9], want.side[8:1], want.side[0]));
        for (int w = 0; w < want.words; w++) begin
            if (data[255 - 64 * w -: 64] !== want.data[255 - 64 * w -: 64])
                fail($sformatf("beat %0d word %0d: %h, expected %h", beats_seen, w, data[255 - 64 * w -: 64], want.data[255 - 64 * w -: 64]));
        end
        for (int w = want.words; w < 4; w++) begin
            logic [63:0] word = data[255 - 64 * w -: 64];
            if (word_packet.exists(word) && word_packet[word] != want.packet)
                fail($sformatf("beat %0d unused word %0d holds %h of another packet", beats_seen, w, word));
        end
        if (want.padding && data[255:248] !== 8'h00)
            fail($sformatf("beat %0d padding byte %h, expected 00", beats_seen, data[255:248]));
    endtask

    always @(posedge clk) begin
        if (!rst && pack_valid[0]) check_beat(pack_data0, pack_side0);
        if (!rst && pack_valid[1]) check_beat(pack_data1, pack_side1);
        if (!rst && pack_valid[1] && !pack_valid[0]) fail("second beat without a first");
        if (!rst && pack_dropped != 0) fail($sformatf("%0d beats dropped beyond the packer's queue", pack_dropped));
    end

    task automatic drain(string name);
        repeat (12) @(negedge clk);
        test_name = "";
        checks++;
        if (expected.size() != 0) fail($sformatf("%s: %0d beats missing", name, expected.size()));
        foreach (expected[i]) $display("    missing: %s", describe(expected[i]));
        if (pack_busy) fail($sformatf("%s: packer still busy", name));
        checks++;
        for (int c = 0; c < 256; c++)
            if (channel_open[c]) fail($sformatf("%s: packet on channel %0d has no EOP beat", name, c));
        channel_open = 0;
        expected.delete();
        word_packet.delete();
    endtask

    function automatic logic [63:0] word_of(int n);
        return {32'hD000_0000 | 32'(n), ~32'(n)};
    endfunction

    // a non-final burst of 32 words after its control word, and its eight full beats
    task automatic put_long_burst(logic [7:0] channel, int first, bit opens);
        for (int n = first; n < first + 32; n++) put_data(word_of(n));
        for (int n = first; n < first + 32; n += 4)
            expect_beat(word_of(n), word_of(n + 1), word_of(n + 2), word_of(n + 3), 4, opens && n == first, 0, 5'd0, channel, 0);
    endtask

    task automatic closing_beat(logic [7:0] channel, bit sop);
        expect_beat(64'h0, 64'h0, 64'h0, 64'h0, 0, sop, 1, 5'd31, channel, 1, 1);
    endtask

    // one group: the last word of a full beat of channel 3, the idle control word that ends
    // channel 3's packet but arrives with header 2'b01, an idle control word whose type bit is
    // hit (burst on channel 0 without SOP, failed), and channel 3's next SOP with bit 32 hit
    // (SOP on channel 2, failed). four beats end in the group.
    task automatic input_a(int base);
        logic [63:0] idle_end = control_word(0, 0, 4'b1000, 8'd0) | 64'h5a3c96;
        repeat (3) put_control(0, 0, 4'h0, 8'd0);
        put_control(1, 1, 4'h0, 8'd2);
        put_long_burst(8'd2, base, 1);
        put_control(1, 1, 4'h0, 8'd3);
        for (int n = base + 40; n < base + 48; n++) put_data(word_of(n));

        put_data(idle_end);
        put_control(1, 0, 4'h0, 8'd0, 0);
        put_control(1, 1, 4'h0, 8'd2, 0);

        for (int n = base + 50; n < base + 55; n++) put_data(word_of(n));
        put_control(0, 0, 4'b1000, 8'd0);

        expect_beat(word_of(base + 40), word_of(base + 41), word_of(base + 42), word_of(base + 43), 4, 1, 0, 5'd0, 8'd3, 0);
        expect_beat(word_of(base + 44), word_of(base + 45), word_of(base + 46), word_of(base + 47), 4, 0, 0, 5'd0, 8'd3, 0);
        expect_beat(idle_end, 64'h0, 64'h0, 64'h0, 1, 0, 1, 5'd24, 8'd3, 1);
        expect_beat(64'h0, 64'h0, 64'h0, 64'h0, 0, 1, 1, 5'd31, 8'd0, 1);
        closing_beat(8'd2, 0);
        expect_beat(word_of(base + 50), word_of(base + 51), word_of(base + 52), word_of(base + 53), 4, 1, 0, 5'd0, 8'd2, 0);
        expect_beat(word_of(base + 54), 64'h0, 64'h0, 64'h0, 1, 0, 1, 5'd24, 8'd2, 1);
    endtask

    // four channels left open by non-final bursts, then one group of four SOPs on them, which
    // ends channel 7's last full beat and four closing beats. the new packets of channels 6, 4
    // and 7 hold no word, so their closing beats later are also their first.
    task automatic input_b(int base);
        put_control(1, 1, 4'h0, 8'd4);
        put_long_burst(8'd4, base, 1);
        put_control(1, 1, 4'h0, 8'd5);
        put_long_burst(8'd5, base + 40, 1);
        put_control(1, 1, 4'h0, 8'd6);
        put_long_burst(8'd6, base + 80, 1);
        put_control(1, 1, 4'h0, 8'd7);
        put_long_burst(8'd7, base + 120, 1);

        put_control(1, 1, 4'h0, 8'd6);
        put_control(1, 1, 4'h0, 8'd4);
        put_control(1, 1, 4'h0, 8'd7);
        put_control(1, 1, 4'h0, 8'd5);
        closing_beat(8'd6, 0);
        closing_beat(8'd4, 0);
        closing_beat(8'd7, 0);
        closing_beat(8'd5, 0);

        put_data(word_of(base + 160));
        put_control(0, 0, 4'b1000, 8'd0);
        put_control(0, 0, 4'h0, 8'd0);
        put_control(0, 0, 4'h0, 8'd0);
        expect_beat(word_of(base + 160), 64'h0, 64'h0, 64'h0, 1, 1, 1, 5'd24, 8'd5, 0);

        put_control(1, 1, 4'h0, 8'd6);
        for (int n = base + 170; n < base + 174; n++) put_data(word_of(n));
        put_control(1, 1, 4'b1000, 8'd4);
        for (int n = base + 180; n < base + 184; n++) put_data(word_of(n));
        put_control(1, 1, 4'b1000, 8'd7);
        put_data(word_of(base + 190));
        put_control(0, 0, 4'b1000, 8'd0);
        closing_beat(8'd6, 1);
        expect_beat(word_of(base + 170), word_of(base + 171), word_of(base + 172), word_of(base + 173), 4, 1, 1, 5'd0, 8'd6, 0);
        closing_beat(8'd4, 1);
        expect_beat(word_of(base + 180), word_of(base + 181), word_of(base + 182), word_of(base + 183), 4, 1, 1, 5'd0, 8'd4, 0);
        closing_beat(8'd7, 1);
        expect_beat(word_of(base + 190), 64'h0, 64'h0, 64'h0, 1, 1, 1, 5'd24, 8'd7, 0);
    endtask

    // one group [SOP on open channel 9, data, EOP and SOP on channel 9, data], so the
    // one-word packet closes in the middle of the group with the next packet's word behind it
    task automatic input_c(int base);
        repeat (3) put_control(0, 0, 4'h0, 8'd0);
        put_control(1, 1, 4'h0, 8'd9);
        put_long_burst(8'd9, base, 1);

        put_control(1, 1, 4'h0, 8'd9);
        put_data(word_of(base + 40));
        put_control(1, 1, 4'b1000, 8'd9);
        put_data(word_of(base + 50));
        closing_beat(8'd9, 0);
        expect_beat(word_of(base + 40), 64'h0, 64'h0, 64'h0, 1, 1, 1, 5'd24, 8'd9, 0);

        for (int n = base + 51; n < base + 55; n++) put_data(word_of(n));
        put_control(0, 0, 4'b1101, 8'd0);
        expect_beat(word_of(base + 50), word_of(base + 51), word_of(base + 52), word_of(base + 53), 4, 1, 0, 5'd0, 8'd9, 0);
        expect_beat(word_of(base + 54), 64'h0, 64'h0, 64'h0, 1, 0, 1, 5'd27, 8'd9, 0);
    endtask

    initial begin
        repeat (4) @(negedge clk);
        rst = 0;
        repeat (2) @(negedge clk);

        // two packets on one channel, one beat and a partial beat each
        put_control(1, 1, 4'h0, 8'd3);
        for (int n = 0; n < 6; n++) put_data(word_of(n));
        put_control(1, 1, 4'b1101, 8'd3);
        for (int n = 6; n < 11; n++) put_data(word_of(n));
        put_control(0, 0, 4'b1000, 8'd0);
        expect_beat(word_of(0), word_of(1), word_of(2), word_of(3), 4, 1, 0, 5'd0, 8'd3, 0);
        expect_beat(word_of(4), word_of(5), 64'h0, 64'h0, 2, 0, 1, 5'd19, 8'd3, 0);
        expect_beat(word_of(6), word_of(7), word_of(8), word_of(9), 4, 1, 0, 5'd0, 8'd3, 0);
        expect_beat(word_of(10), 64'h0, 64'h0, 64'h0, 1, 0, 1, 5'd24, 8'd3, 0);
        send_stream();
        drain("two packets");

        // a SOP on an open channel closes three beats in one group, with two words of the new
        // burst after them, so the beat after the held one starts with those two words.
        // two idle control words put the last word of channel 1's burst first in its group.
        put_control(0, 0, 4'h0, 8'd0);
        put_control(0, 0, 4'h0, 8'd0);
        put_control(1, 1, 4'h0, 8'd2);
        for (int n = 20; n < 24; n++) put_data(word_of(n));
        put_control(1, 1, 4'h0, 8'd1);
        for (int n = 30; n < 35; n++) put_data(word_of(n));
        put_control(1, 1, 4'b1000, 8'd2);
        put_data(word_of(40));
        put_data(word_of(41));
        put_control(0, 0, 4'b1011, 8'd0);
        expect_beat(word_of(20), word_of(21), word_of(22), word_of(23), 4, 1, 0, 5'd0, 8'd2, 0);
        expect_beat(word_of(30), word_of(31), word_of(32), word_of(33), 4, 1, 0, 5'd0, 8'd1, 0);
        expect_beat(word_of(34), 64'h0, 64'h0, 64'h0, 1, 0, 1, 5'd24, 8'd1, 0);
        expect_beat(64'h0, 64'h0, 64'h0, 64'h0, 0, 0, 1, 5'd31, 8'd2, 1);
        expect_beat(word_of(40), word_of(41), 64'h0, 64'h0, 2, 1, 1, 5'd21, 8'd2, 0);
        send_stream();
        drain("SOP on an open channel");

        // the same with a gap after every group
        gap_every = 1;
        put_control(0, 0, 4'h0, 8'd0);
        put_control(0, 0, 4'h0, 8'd0);
        put_control(1, 1, 4'h0, 8'd5);
        for (int n = 50; n < 54; n++) put_data(word_of(n));
        put_control(1, 1, 4'h0, 8'd6);
        for (int n = 60; n < 65; n++) put_data(word_of(n));
        put_control(1, 1, 4'b1000, 8'd5);
        put_data(word_of(70));
        put_data(word_of(71));
        put_data(word_of(72));
        put_control(0, 0, 4'b1001, 8'd0);
        expect_beat(word_of(50), word_of(51), word_of(52), word_of(53), 4, 1, 0, 5'd0, 8'd5, 0);
        expect_beat(word_of(60), word_of(61), word_of(62), word_of(63), 4, 1, 0, 5'd0, 8'd6, 0);
        expect_beat(word_of(64), 64'h0, 64'h0, 64'h0, 1, 0, 1, 5'd24, 8'd6, 0);
        expect_beat(64'h0, 64'h0, 64'h0, 64'h0, 0, 0, 1, 5'd31, 8'd5, 1);
        expect_beat(word_of(70), word_of(71), word_of(72), 64'h0, 3, 1, 1, 5'd15, 8'd5, 0);
        send_stream();
        drain("SOP on an open channel, with gaps");

        // groups that end more than two beats, first at the row limit (six groups, then two
        // idle cycles) and then with a gap after every group
        for (int pass = 0; pass < 2; pass++) begin
            string cadence;
            cadence = pass == 0 ? "at the row limit" : "with gaps";
            gap_every = pass == 0 ? 6 : 1;
            gap_cycles = pass == 0 ? 2 : 1;

            test_name = {"input A, ", cadence};
            input_a(1000 * pass + 100);
            send_stream();
            drain(test_name);

            test_name = {"input B, ", cadence};
            input_b(1000 * pass + 300);
            send_stream();
            drain(test_name);

            test_name = {"input C, ", cadence};
            input_c(1000 * pass + 600);
            send_stream();
            drain(test_name);
        end

        $display("%0d checks, %0d beats", checks, beats_seen);
        if (errors == 0) $display("PASS");
        else $display("FAILED %0d checks", errors);
        $finish;
    end

    initial begin
        #(2_000_000);
        $display("FAILED timeout");
        $finish;
    end
endmodule
