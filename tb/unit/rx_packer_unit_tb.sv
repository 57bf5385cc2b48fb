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

    rx_ctrl_decode u_ctrl_decode (.*);
    rx_packer u_packer (.*);

    always #470 clk = ~clk;

    int errors = 0, checks = 0;
    task automatic fail(string text);
        errors++;
        if (errors < 30) $display("FAIL %0t: %s", $time, text);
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
    } beat_t;
    beat_t expected [$];

    task automatic expect_beat(logic [63:0] w0, logic [63:0] w1, logic [63:0] w2, logic [63:0] w3, int words,
                               bit sop, bit eop, logic [4:0] empty, logic [7:0] channel, bit error);
        beat_t beat;
        beat.data = {w0, w1, w2, w3};
        beat.words = words;
        beat.side = {sop, eop, empty, channel, error};
        expected.push_back(beat);
    endtask

    // groups of four words into the decoder, one group a cycle or with gaps
    int gap_every = 0;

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
                @(negedge clk);
                crc_valid = 0;
                crc_mask = 0;
            end
        end
        @(negedge clk);
        crc_valid = 0;
        crc_mask = 0;
    endtask

    // beats out of the packer, in order, against the list
    int beats_seen = 0;

    task automatic check_beat(logic [255:0] data, logic [15:0] side);
        beat_t want;
        beats_seen++;
        checks++;
        if (expected.size() == 0) begin
            fail($sformatf("unexpected beat %h side %h", data, side));
            return;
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
    endtask

    always @(posedge clk) begin
        if (!rst && pack_valid[0]) check_beat(pack_data0, pack_side0);
        if (!rst && pack_valid[1]) check_beat(pack_data1, pack_side1);
        if (!rst && pack_valid[1] && !pack_valid[0]) fail("second beat without a first");
    end

    task automatic drain(string name);
        repeat (12) @(negedge clk);
        checks++;
        if (expected.size() != 0) fail($sformatf("%s: %0d beats missing", name, expected.size()));
        if (pack_busy) fail($sformatf("%s: packer still busy", name));
        expected.delete();
    endtask

    function automatic logic [63:0] word_of(int n);
        return {32'hD000_0000 | 32'(n), ~32'(n)};
    endfunction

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
