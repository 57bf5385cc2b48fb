`timescale 1ps/1ps
module rx_csr_unit_tb;
    logic core_clk = 0, cfg_clk = 0;
    logic rst = 1, cfg_rst = 1, cfg_running = 0;

    logic [11:0] axi_awaddr = 0, axi_araddr = 0;
    logic axi_awvalid = 0, axi_wvalid = 0, axi_bready = 0, axi_arvalid = 0, axi_rready = 0;
    logic [31:0] axi_wdata = 0;
    logic [3:0] axi_wstrb = 0;
    wire axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid;
    wire [1:0] axi_bresp, axi_rresp;
    wire [31:0] axi_rdata;

    wire cfg_link_enable;
    wire [10:0] cfg_mf_len;
    wire [3:0] cfg_min_lanes;
    wire [15:0] cfg_ber_threshold;
    wire [4:0] cfg_ber_window;
    wire [9:0] cfg_channel_watermark, cfg_total_watermark;

    logic [7:0] stat_active_mask = 0, stat_hard_fail = 0, stat_overflow = 0;
    logic stat_link_up = 0, stat_aligned = 0, stat_armed = 0, stat_protocol_error = 0;
    logic [2:0] stat_req_lane = 0;
    logic [7:0] lane_block_lock = 0, lane_frame_lock = 0, lane_ber_trip = 0, lane_clock_ok = 0;
    logic [127:0] lane_crc32_errors = 0, lane_header_errors = 0;
    logic stat_crc24_error = 0, stat_packet = 0;
    logic [1:0] stat_dropped = 0;
    logic [2:0] pack_dropped = 0;
    logic [15:0] tx_local_xoff = 0, tx_peer_xoff = 0;

    rx_csr dut (.clk(core_clk), .*);

    // cfg_clk is core_clk divided by two, rising on a core_clk rising edge
    always #470 core_clk = ~core_clk;
    always @(posedge core_clk) cfg_clk <= ~cfg_clk;

    int errors = 0, checks = 0;
    task automatic fail(string text);
        errors++;
        if (errors < 30) $display("FAIL %0t: %s", $time, text);
    endtask

    task automatic expect_value(string what, logic [31:0] got, logic [31:0] want);
        checks++;
        if (got !== want) fail($sformatf("%s: %h, expected %h", what, got, want));
    endtask

    // axi master, driven on the falling edge of cfg_clk
    // the readies seen at a falling edge are the ones that the next rising edge samples
    task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, output logic [1:0] response,
                                  input int address_delay = 0, input int data_delay = 0, input int response_delay = 0);
        bit address_done = 0, data_done = 0, address_fire, data_fire;
        int cycle = 0;
        @(negedge cfg_clk);
        while (!(address_done && data_done)) begin
            if (!address_done && cycle >= address_delay) begin
                axi_awvalid = 1;
                axi_awaddr = address;
            end
            if (!data_done && cycle >= data_delay) begin
                axi_wvalid = 1;
                axi_wdata = data;
                axi_wstrb = strobe;
            end
            address_fire = axi_awvalid && axi_awready;
            data_fire = axi_wvalid && axi_wready;
            @(negedge cfg_clk);
            if (address_fire) begin
                address_done = 1;
                axi_awvalid = 0;
                axi_awaddr = 'x;
            end
            if (data_fire) begin
                data_done = 1;
                axi_wvalid = 0;
                axi_wdata = 'x;
                axi_wstrb = 'x;
            end
            cycle++;
        end
        repeat (response_delay) @(negedge cfg_clk);
        axi_bready = 1;
        while (!axi_bvalid) @(negedge cfg_clk);
        response = axi_bresp;
        @(negedge cfg_clk);
        axi_bready = 0;
    endtask

    task automatic read_register(logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                                 input int ready_delay = 0);
        bit fire;
        @(negedge cfg_clk);
        axi_arvalid = 1;
        axi_araddr = address;
        fire = 0;
        while (!fire) begin
            fire = axi_arready;
            @(negedge cfg_clk);
        end
        axi_arvalid = 0;
        axi_araddr = 'x;
        repeat (ready_delay) @(negedge cfg_clk);
        axi_rready = 1;
        while (!axi_rvalid) @(negedge cfg_clk);
        data = axi_rdata;
        response = axi_rresp;
        @(negedge cfg_clk);
        axi_rready = 0;
    endtask

    task automatic check_read(logic [11:0] address, logic [31:0] want, logic [1:0] want_response = 2'b00);
        logic [31:0] data;
        logic [1:0] response;
        read_register(address, data, response);
        expect_value($sformatf("read %h", address), data, want);
        if (response !== want_response) fail($sformatf("read %h response %b, expected %b", address, response, want_response));
    endtask

    task automatic check_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] want_response = 2'b00);
        logic [1:0] response;
        write_register(address, data, strobe, response);
        if (response !== want_response) fail($sformatf("write %h response %b, expected %b", address, response, want_response));
    endtask

    // core-side events, one core cycle each
    task automatic pulse_crc24(int count);
        repeat (count) begin
            @(negedge core_clk);
            stat_crc24_error = 1;
            @(negedge core_clk);
            stat_crc24_error = 0;
        end
    endtask

    task automatic pulse_counters(int crc24, int packet, int dropped);
        for (int i = 0; i < crc24 || i < packet || i < dropped; i++) begin
            @(negedge core_clk);
            stat_crc24_error = i < crc24;
            stat_packet = i < packet;
            stat_dropped = 2'(i < dropped);
        end
        @(negedge core_clk);
        stat_crc24_error = 0;
        stat_packet = 0;
        stat_dropped = 0;
    endtask

    // reset values
    task automatic test_reset_values();
        check_read(12'h000, 32'h494C_4B4E);
        check_read(12'h004, 32'h0000_0001);
        check_read(12'h008, 32'h0000_00FF);
        check_read(12'h00C, 32'h0000_0004);
        check_read(12'h010, 32'h0010_0061);
        check_read(12'h014, 32'h0140_016E);
        check_read(12'h020, 32'h0000_0000);
        check_read(12'h024, 32'h0000_0000);
        check_read(12'h028, 32'h0000_0000);
        check_read(12'h080, 32'h0000_0000);
        check_read(12'h084, 32'h0000_0000);
        check_read(12'h088, 32'h0000_0000);
        expect_value("cfg_link_enable", cfg_link_enable, 1);
        expect_value("cfg_mf_len", cfg_mf_len, 255);
        expect_value("cfg_min_lanes", cfg_min_lanes, 4);
        expect_value("cfg_ber_threshold", cfg_ber_threshold, 97);
        expect_value("cfg_ber_window", cfg_ber_window, 16);
        expect_value("cfg_channel_watermark", cfg_channel_watermark, 366);
        expect_value("cfg_total_watermark", cfg_total_watermark, 320);
    endtask

    // every byte strobe of every configuration register, against a model of the register
    task automatic test_byte_strobes();
        logic [11:0] address [5] = '{12'h004, 12'h008, 12'h00C, 12'h010, 12'h014};
        logic [31:0] writable [5] = '{32'h0000_0001, 32'h0000_07FF, 32'h0000_000F, 32'h001F_FFFF, 32'h03FF_03FF};
        logic [31:0] model [5] = '{32'h0000_0001, 32'h0000_00FF, 32'h0000_0004, 32'h0010_0061, 32'h0140_016E};
        for (int r = 0; r < 5; r++) begin
            for (int strobe = 0; strobe < 16; strobe++) begin
                logic [31:0] data, mask;
                data = $urandom();
                // counter_clear is tested on its own, and link_enable stays set here
                if (r == 0) data = data & 32'hFFFF_FFFD | 32'h1;
                mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}} & writable[r];
                model[r] = (model[r] & ~mask) | (data & mask);
                check_write(address[r], data, 4'(strobe));
                check_read(address[r] | 12'(strobe % 4), model[r]);
            end
        end
        expect_value("cfg_mf_len", cfg_mf_len, model[1][10:0]);
        expect_value("cfg_min_lanes", cfg_min_lanes, model[2][3:0]);
        expect_value("cfg_ber_threshold", cfg_ber_threshold, model[3][15:0]);
        expect_value("cfg_ber_window", cfg_ber_window, model[3][20:16]);
        expect_value("cfg_channel_watermark", cfg_channel_watermark, model[4][9:0]);
        expect_value("cfg_total_watermark", cfg_total_watermark, model[4][25:16]);
        check_write(12'h004, 32'h0000_0000, 4'b0001);
        expect_value("cfg_link_enable after 0", cfg_link_enable, 0);
        check_write(12'h004, 32'h0000_0001, 4'b0001);
        expect_value("cfg_link_enable after 1", cfg_link_enable, 1);
    endtask

    // addresses outside the map get SLVERR and read 0, and read-only registers take no write
    task automatic test_map();
        logic [11:0] outside [10] = '{12'h018, 12'h01C, 12'h02C, 12'h03C, 12'h044, 12'h04C, 12'h07C, 12'h090, 12'h100, 12'hFFC};
        logic [31:0] previous;
        logic [1:0] response;
        foreach (outside[i]) begin
            check_read(outside[i], 32'h0, 2'b10);
            check_write(outside[i], 32'hFFFF_FFFF, 4'hF, 2'b10);
        end
        read_register(12'h008, previous, response);
        check_write(12'h000, 32'h0, 4'hF);
        check_read(12'h000, 32'h494C_4B4E);
        check_write(12'h024, 32'hFFFF_FFFF, 4'hF);
        check_write(12'h080, 32'hFFFF_FFFF, 4'hF);
        check_write(12'h08C, 32'hFFFF_FFFF, 4'hF);
        check_read(12'h008, previous);
        check_read(12'h080, 32'h0);
    endtask

    // status inputs as read, and each lane's error counts
    task automatic test_status();
        for (int i = 0; i < 8; i++) begin
            lane_crc32_errors[16 * i +: 16] = 16'(16'h1000 * i + 16'h0123 + i);
            lane_header_errors[16 * i +: 16] = 16'(16'hF000 - 16'h0100 * i + i);
        end
        stat_active_mask = 8'hB7;
        stat_link_up = 1;
        stat_aligned = 0;
        stat_armed = 1;
        stat_req_lane = 3'd5;
        lane_block_lock = 8'hFE;
        lane_frame_lock = 8'h7C;
        lane_ber_trip = 8'h21;
        lane_clock_ok = 8'hEF;
        tx_local_xoff = 16'h8421;
        tx_peer_xoff = 16'hFFFF;
        repeat (2) @(posedge cfg_clk);
        check_read(12'h020, {17'd0, 1'b0, 3'd5, 1'b1, 1'b0, 1'b1, 8'hB7});
        check_read(12'h024, 32'hEF21_7CFE);
        check_read(12'h08C, 32'hFFFF_8421);
        for (int i = 0; i < 8; i++) begin
            check_read(12'h040 + 12'(8 * i), {lane_header_errors[16 * i +: 16], lane_crc32_errors[16 * i +: 16]});
        end
        stat_aligned = 1;
        stat_armed = 0;
        stat_req_lane = 3'd2;
        repeat (2) @(posedge cfg_clk);
        check_read(12'h020, {17'd0, 1'b0, 3'd2, 1'b0, 1'b1, 1'b1, 8'hB7});
    endtask

    // counters, their clear and a clear that meets an event
    task automatic test_counters();
        pulse_counters(5, 3, 7);
        check_read(12'h080, 5);
        check_read(12'h084, 3);
        check_read(12'h088, 7);
        // counter_clear reads 0 and clears all three, not the lanes' counts
        check_write(12'h004, 32'h0000_0003, 4'b0001);
        check_read(12'h004, 32'h0000_0001);
        repeat (2) @(posedge cfg_clk);
        check_read(12'h080, 0);
        check_read(12'h084, 0);
        check_read(12'h088, 0);
        check_read(12'h040, {lane_header_errors[15:0], lane_crc32_errors[15:0]});
        // a counter_clear with its byte strobe off does nothing
        pulse_counters(2, 2, 2);
        check_write(12'h004, 32'h0000_0003, 4'b1110);
        repeat (2) @(posedge cfg_clk);
        check_read(12'h080, 2);
        // an event on every core edge through the clear leaves the counter at a count after it
        fork
            begin
                logic [1:0] response;
                write_register(12'h004, 32'h0000_0003, 4'b0001, response);
            end
            begin
                @(negedge core_clk);
                stat_crc24_error = 1;
                repeat (12) @(negedge core_clk);
                stat_crc24_error = 0;
            end
        join
        repeat (4) @(posedge core_clk);
        begin
            logic [31:0] data;
            logic [1:0] response;
            read_register(12'h080, data, response);
            if (data == 0 || data > 12) fail($sformatf("CRC24_ERRORS %0d after a clear in mid-count", data));
        end
        pulse_crc24(3);
        check_write(12'h004, 32'h0000_0003, 4'b0001);
        repeat (2) @(posedge cfg_clk);
        check_read(12'h080, 0);
    endtask

    // the buffer drops up to two beats a cycle and the packer up to six, and DROPPED counts beats
    task automatic test_dropped_beats();
        logic [1:0] drops [6] = '{2'd2, 2'd2, 2'd1, 2'd0, 2'd2, 2'd1};
        logic [2:0] packer_drops [6] = '{3'd0, 3'd6, 3'd0, 3'd3, 3'd1, 3'd0};
        check_write(12'h004, 32'h0000_0003, 4'b0001);
        repeat (2) @(posedge cfg_clk);
        check_read(12'h088, 0);
        foreach (drops[i]) begin
            @(negedge core_clk);
            stat_dropped = drops[i];
        end
        @(negedge core_clk);
        stat_dropped = 0;
        repeat (2) @(posedge cfg_clk);
        check_read(12'h088, 8);
        foreach (drops[i]) begin
            @(negedge core_clk);
            stat_dropped = drops[i];
            pack_dropped = packer_drops[i];
        end
        @(negedge core_clk);
        stat_dropped = 0;
        pack_dropped = 0;
        repeat (2) @(posedge cfg_clk);
        check_read(12'h088, 26);
        check_write(12'h004, 32'h0000_0003, 4'b0001);
        repeat (2) @(posedge cfg_clk);
        check_read(12'h088, 0);
    endtask

    // sticky bits and their write-one-to-clear
    task automatic test_sticky();
        @(negedge core_clk);
        stat_hard_fail = 8'h05;
        stat_overflow = 8'h80;
        stat_protocol_error = 1;
        @(negedge core_clk);
        stat_hard_fail = 8'h40;
        stat_overflow = 8'h02;
        stat_protocol_error = 0;
        @(negedge core_clk);
        stat_hard_fail = 0;
        stat_overflow = 0;
        repeat (2) @(posedge cfg_clk);
        check_read(12'h028, 32'h0000_8245);
        check_read(12'h020, {17'd0, 1'b1, 3'd2, 1'b0, 1'b1, 1'b1, 8'hB7});
        // a 0 bit and a 0 strobe leave the bit
        check_write(12'h028, 32'h0000_8001, 4'b0001);
        repeat (2) @(posedge cfg_clk);
        check_read(12'h028, 32'h0000_8244);
        check_write(12'h028, 32'h0000_FF00, 4'b0010);
        repeat (2) @(posedge cfg_clk);
        check_read(12'h028, 32'h0000_0044);
        check_write(12'h020, 32'h0000_4000, 4'b0001);
        repeat (2) @(posedge cfg_clk);
        check_read(12'h020, {17'd0, 1'b1, 3'd2, 1'b0, 1'b1, 1'b1, 8'hB7});
        check_write(12'h020, 32'h0000_4000, 4'b0010);
        repeat (2) @(posedge cfg_clk);
        check_read(12'h020, {17'd0, 1'b0, 3'd2, 1'b0, 1'b1, 1'b1, 8'hB7});
        // a bit set again on the clear's edge stays 1
        fork
            check_write(12'h028, 32'h0000_00FF, 4'b0001);
            begin
                @(negedge core_clk);
                stat_hard_fail = 8'h04;
                repeat (8) @(negedge core_clk);
                stat_hard_fail = 0;
            end
        join
        repeat (2) @(posedge cfg_clk);
        check_read(12'h028, 32'h0000_0004);
        check_write(12'h028, 32'h0000_0004, 4'b0001);
        repeat (2) @(posedge cfg_clk);
        check_read(12'h028, 32'h0000_0000);
    endtask

    // address and data in either order, held responses, and a write and read that meet
    task automatic test_handshakes();
        logic [1:0] response;
        logic [31:0] data;
        write_register(12'h00C, 32'h0000_0007, 4'hF, response, 3, 0, 2);
        check_read(12'h00C, 7);
        write_register(12'h00C, 32'h0000_0009, 4'hF, response, 0, 4, 0);
        check_read(12'h00C, 9, 2'b00);
        write_register(12'h00C, 32'h0000_0003, 4'hF, response, 0, 0, 5);
        read_register(12'h00C, data, response, 4);
        expect_value("MIN_LANES after a held response", data, 3);
        // a second write waits while the first response is not accepted
        @(negedge cfg_clk);
        for (int n = 1; n <= 2; n++) begin
            bit address_fire, data_fire;
            axi_awvalid = 1;
            axi_awaddr = 12'h008;
            axi_wvalid = 1;
            axi_wdata = 32'h0000_0100 * n;
            axi_wstrb = 4'hF;
            do begin
                address_fire = axi_awvalid && axi_awready;
                data_fire = axi_wvalid && axi_wready;
                @(negedge cfg_clk);
                if (address_fire) axi_awvalid = 0;
                if (data_fire) axi_wvalid = 0;
            end while (axi_awvalid || axi_wvalid);
        end
        repeat (4) @(negedge cfg_clk);
        if (!axi_bvalid) fail("first write response not held");
        check_read(12'h008, 32'h0000_0100);
        axi_bready = 1;
        @(negedge cfg_clk);
        if (!axi_bvalid) fail("second write response missing");
        @(negedge cfg_clk);
        @(negedge cfg_clk);
        if (axi_bvalid) fail("write response held after both were accepted");
        axi_bready = 0;
        check_read(12'h008, 32'h0000_0200);
        // a write and a read of one register performed on one edge: the read returns the old value
        fork
            write_register(12'h00C, 32'h0000_000C, 4'hF, response);
            begin
                read_register(12'h00C, data, response);
                expect_value("read meeting a write", data, 3);
            end
        join
        check_read(12'h00C, 32'h0000_000C);
        // readies stay high while idle
        @(negedge cfg_clk);
        if (!axi_awready || !axi_wready || !axi_arready || axi_bvalid || axi_rvalid) fail("handshake outputs not idle");
    endtask

    // with the cfg domain not running, nothing is offered or accepted
    task automatic test_not_running();
        @(negedge cfg_clk);
        cfg_running = 0;
        axi_awvalid = 1;
        axi_wvalid = 1;
        axi_arvalid = 1;
        axi_awaddr = 12'h00C;
        axi_araddr = 12'h00C;
        axi_wdata = 32'h5;
        axi_wstrb = 4'hF;
        repeat (2) begin
            @(negedge cfg_clk);
            if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid) fail("handshake while not running");
        end
        axi_awvalid = 0;
        axi_wvalid = 0;
        axi_arvalid = 0;
        cfg_running = 1;
        check_read(12'h00C, 32'h0000_000C);
    endtask

    // a reset of both domains returns every register to its reset value
    task automatic test_reset_again();
        pulse_counters(4, 4, 4);
        @(negedge cfg_clk);
        rst = 1;
        cfg_rst = 1;
        repeat (3) @(negedge cfg_clk);
        rst = 0;
        cfg_rst = 0;
        stat_active_mask = 0;
        stat_link_up = 0;
        stat_aligned = 0;
        stat_req_lane = 0;
        lane_block_lock = 0;
        lane_frame_lock = 0;
        lane_ber_trip = 0;
        lane_clock_ok = 0;
        tx_local_xoff = 0;
        tx_peer_xoff = 0;
        test_reset_values();
    endtask

    initial begin
        repeat (4) @(posedge cfg_clk);
        @(negedge cfg_clk);
        rst = 0;
        cfg_rst = 0;
        cfg_running = 1;
        test_reset_values();
        test_byte_strobes();
        test_map();
        test_status();
        test_counters();
        test_dropped_beats();
        test_sticky();
        test_handshakes();
        test_not_running();
        test_reset_again();
        $display("%0d checks", checks);
        if (errors == 0) $display("PASS");
        else $display("FAILED %0d checks", errors);
        $finish;
    end

    initial begin
        #(5_000_000);
        $display("FAILED timeout");
        $finish;
    end
endmodule
