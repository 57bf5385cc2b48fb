module rx_csr (
    input  wire         clk,
    input  wire         rst,
    input  wire         cfg_clk,
    input  wire         cfg_rst,
    input  wire         cfg_running,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0]  axi_awaddr,
    input  wire         axi_awvalid,
    output wire         axi_awready,
    input  wire [31:0]  axi_wdata,
    input  wire [3:0]   axi_wstrb,
    input  wire         axi_wvalid,
    output wire         axi_wready,
    output wire [1:0]   axi_bresp,
    output wire         axi_bvalid,
    input  wire         axi_bready,
    input  wire [11:0]  axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         axi_arvalid,
    output wire         axi_arready,
    output reg  [31:0]  axi_rdata,
    output wire [1:0]   axi_rresp,
    output wire         axi_rvalid,
    input  wire         axi_rready,
    output reg          cfg_link_enable,
    output reg  [10:0]  cfg_mf_len,
    output reg  [3:0]   cfg_min_lanes,
    output reg  [15:0]  cfg_ber_threshold,
    output reg  [4:0]   cfg_ber_window,
    output reg  [9:0]   cfg_channel_watermark,
    output reg  [9:0]   cfg_total_watermark,
    input  wire [7:0]   stat_active_mask,
    input  wire         stat_link_up,
    input  wire         stat_aligned,
    input  wire         stat_armed,
    input  wire [2:0]   stat_req_lane,
    input  wire         stat_protocol_error,
    input  wire [7:0]   stat_hard_fail,
    input  wire [7:0]   stat_overflow,
    input  wire [7:0]   lane_block_lock,
    input  wire [7:0]   lane_frame_lock,
    input  wire [7:0]   lane_ber_trip,
    input  wire [7:0]   lane_clock_ok,
    input  wire [127:0] lane_crc32_errors,
    input  wire [127:0] lane_header_errors,
    input  wire         stat_crc24_error,
    input  wire         stat_packet,
    input  wire [1:0]   stat_dropped,
    input  wire [2:0]   pack_dropped,
    input  wire [15:0]  tx_local_xoff,
    input  wire [15:0]  tx_peer_xoff
);

    localparam [9:0] ADDR_ID = 10'h000;
    localparam [9:0] ADDR_CONTROL = 10'h001;
    localparam [9:0] ADDR_METAFRAME = 10'h002;
    localparam [9:0] ADDR_MIN_LANES = 10'h003;
    localparam [9:0] ADDR_BER = 10'h004;
    localparam [9:0] ADDR_WATERMARK = 10'h005;
    localparam [9:0] ADDR_LINK_STATUS = 10'h008;
    localparam [9:0] ADDR_LANE_LOCK = 10'h009;
    localparam [9:0] ADDR_LANE_FAIL = 10'h00A;
    localparam [9:0] ADDR_CRC24_ERRORS = 10'h020;
    localparam [9:0] ADDR_PACKETS = 10'h021;
    localparam [9:0] ADDR_DROPPED = 10'h022;
    localparam [9:0] ADDR_XOFF = 10'h023;

    // accesses outside the register map get SLVERR, writes to read-only registers OKAY
    function mapped;
        input [9:0] word;
        begin
            mapped = (word <= ADDR_WATERMARK)
                   | ((word >= ADDR_LINK_STATUS) & (word <= ADDR_LANE_FAIL))
                   | ((word[9:4] == 6'h01) & ~word[0])
                   | ((word >= ADDR_CRC24_ERRORS) & (word <= ADDR_XOFF));
        end
    endfunction

    // write channel
    reg        aw_held;
    reg [9:0]  aw_word;
    reg        w_held;
    reg [25:0] w_data;
    reg [3:0]  w_strb;
    reg        awready_reg;
    reg        wready_reg;
    reg        bvalid_reg;
    reg        write_error;
    wire       aw_take;
    wire       w_take;
    wire       do_write;
    wire       aw_held_next;
    wire       w_held_next;

    assign axi_awready = awready_reg & cfg_running;
    assign axi_wready = wready_reg & cfg_running;
    assign axi_bvalid = bvalid_reg & cfg_running;
    assign axi_bresp = {write_error, 1'b0};

    assign aw_take = axi_awvalid & axi_awready;
    assign w_take = axi_wvalid & axi_wready;
    assign do_write = aw_held & w_held & (~bvalid_reg | axi_bready);
    assign aw_held_next = aw_take | (aw_held & ~do_write);
    assign w_held_next = w_take | (w_held & ~do_write);

    always @(posedge cfg_clk) begin
        if (cfg_rst) begin
            aw_held <= 1'b0;
            w_held <= 1'b0;
            awready_reg <= 1'b1;
            wready_reg <= 1'b1;
            bvalid_reg <= 1'b0;
            write_error <= 1'b0;
        end else begin
            aw_held <= aw_held_next;
            w_held <= w_held_next;
            awready_reg <= ~aw_held_next;
            wready_reg <= ~w_held_next;
            bvalid_reg <= do_write | (bvalid_reg & ~axi_bready);
            if (do_write) begin
                write_error <= ~mapped(aw_word);
            end
        end
    end

    always @(posedge cfg_clk) begin
        if (aw_take) begin
            aw_word <= axi_awaddr[11:2];
        end
        if (w_take) begin
            w_data <= axi_wdata[25:0];
            w_strb <= axi_wstrb;
        end
    end

    // configuration registers
    wire [25:0] byte_mask;
    wire [15:0] clear_bits;

    assign byte_mask = {{2{w_strb[3]}}, {8{w_strb[2]}}, {8{w_strb[1]}}, {8{w_strb[0]}}};
    assign clear_bits = w_data[15:0] & byte_mask[15:0];

    // clears for the core side are carried by a toggle with held masks, so that each write
    // acts in exactly one core cycle although cfg_clk lasts two.
    reg        clear_toggle;
    reg        clear_counters;
    reg        clear_protocol;
    reg [7:0]  clear_hard_fail;
    reg [7:0]  clear_overflow;

    always @(posedge cfg_clk) begin
        if (cfg_rst) begin
            cfg_link_enable <= 1'b1;
            cfg_mf_len <= 11'd255;
            cfg_min_lanes <= 4'd4;
            cfg_ber_threshold <= 16'd97;
            cfg_ber_window <= 5'd16;
            cfg_channel_watermark <= 10'd366;
            cfg_total_watermark <= 10'd320;
            clear_toggle <= 1'b0;
            clear_counters <= 1'b0;
            clear_protocol <= 1'b0;
            clear_hard_fail <= 8'h00;
            clear_overflow <= 8'h00;
        end else if (do_write) begin
            if ((aw_word == ADDR_CONTROL) & w_strb[0]) begin
                cfg_link_enable <= w_data[0];
            end
            if (aw_word == ADDR_METAFRAME) begin
                cfg_mf_len <= (cfg_mf_len & ~byte_mask[10:0]) | (w_data[10:0] & byte_mask[10:0]);
            end
            if ((aw_word == ADDR_MIN_LANES) & w_strb[0]) begin
                cfg_min_lanes <= w_data[3:0];
            end
            if (aw_word == ADDR_BER) begin
                cfg_ber_threshold <= (cfg_ber_threshold & ~byte_mask[15:0]) | (w_data[15:0] & byte_mask[15:0]);
                cfg_ber_window <= w_strb[2] ? w_data[20:16] : cfg_ber_window;
            end
            if (aw_word == ADDR_WATERMARK) begin
                cfg_channel_watermark <= (cfg_channel_watermark & ~byte_mask[9:0]) | (w_data[9:0] & byte_mask[9:0]);
                cfg_total_watermark <= (cfg_total_watermark & ~byte_mask[25:16]) | (w_data[25:16] & byte_mask[25:16]);
            end
            clear_toggle <= ~clear_toggle;
            clear_counters <= (aw_word == ADDR_CONTROL) & clear_bits[1];
            clear_protocol <= (aw_word == ADDR_LINK_STATUS) & clear_bits[14];
            clear_hard_fail <= (aw_word == ADDR_LANE_FAIL) ? clear_bits[7:0] : 8'h00;
            clear_overflow <= (aw_word == ADDR_LANE_FAIL) ? clear_bits[15:8] : 8'h00;
        end
    end

    // core side: clears, counters and sticky bits
    reg        toggle_seen;
    wire       clear_now;
    reg [31:0] crc24_errors;
    reg [31:0] packets;
    reg [31:0] dropped;
    reg        protocol_error;
    reg [7:0]  hard_fail;
    reg [7:0]  overflow;

    assign clear_now = clear_toggle ^ toggle_seen;

    // a clear in the cycle of an event leaves that event counted or set
    always @(posedge clk) begin
        if (rst) begin
            toggle_seen <= 1'b0;
            crc24_errors <= 32'd0;
            packets <= 32'd0;
            dropped <= 32'd0;
            protocol_error <= 1'b0;
            hard_fail <= 8'h00;
            overflow <= 8'h00;
        end else begin
            toggle_seen <= clear_toggle;
            if (clear_now & clear_counters) begin
                crc24_errors <= {31'd0, stat_crc24_error};
                packets <= {31'd0, stat_packet};
                dropped <= {30'd0, stat_dropped} + {29'd0, pack_dropped};
            end else begin
                crc24_errors <= crc24_errors + {31'd0, stat_crc24_error};
                packets <= packets + {31'd0, stat_packet};
                dropped <= dropped + {30'd0, stat_dropped} + {29'd0, pack_dropped};
            end
            protocol_error <= (protocol_error & ~(clear_now & clear_protocol)) | stat_protocol_error;
            hard_fail <= (hard_fail & ~({8{clear_now}} & clear_hard_fail)) | stat_hard_fail;
            overflow <= (overflow & ~({8{clear_now}} & clear_overflow)) | stat_overflow;
        end
    end

    // read channel
    reg        ar_held;
    reg [9:0]  ar_word;
    reg        arready_reg;
    reg        rvalid_reg;
    reg        read_error;
    wire       ar_take;
    wire       do_read;
    wire       ar_held_next;
    reg [31:0] read_value;

    assign axi_arready = arready_reg & cfg_running;
    assign axi_rvalid = rvalid_reg & cfg_running;
    assign axi_rresp = {read_error, 1'b0};

    assign ar_take = axi_arvalid & axi_arready;
    assign do_read = ar_held & (~rvalid_reg | axi_rready);
    assign ar_held_next = ar_take | (ar_held & ~do_read);

    always @(posedge cfg_clk) begin
        if (cfg_rst) begin
            ar_held <= 1'b0;
            arready_reg <= 1'b1;
            rvalid_reg <= 1'b0;
            read_error <= 1'b0;
        end else begin
            ar_held <= ar_held_next;
            arready_reg <= ~ar_held_next;
            rvalid_reg <= do_read | (rvalid_reg & ~axi_rready);
            if (do_read) begin
                read_error <= ~mapped(ar_word);
            end
        end
    end

    always @(posedge cfg_clk) begin
        if (ar_take) begin
            ar_word <= axi_araddr[11:2];
        end
    end

    // read values; every core-side value is sampled whole on one edge
    always @* begin
        read_value = 32'h0000_0000;
        case (ar_word)
            ADDR_ID: read_value = 32'h494C_4B4E;
            ADDR_CONTROL: read_value = {31'd0, cfg_link_enable};
            ADDR_METAFRAME: read_value = {21'd0, cfg_mf_len};
            ADDR_MIN_LANES: read_value = {28'd0, cfg_min_lanes};
            ADDR_BER: read_value = {11'd0, cfg_ber_window, cfg_ber_threshold};
            ADDR_WATERMARK: read_value = {6'd0, cfg_total_watermark, 6'd0, cfg_channel_watermark};
            ADDR_LINK_STATUS: read_value = {17'd0, protocol_error, stat_req_lane, stat_armed, stat_aligned, stat_link_up, stat_active_mask};
            ADDR_LANE_LOCK: read_value = {lane_clock_ok, lane_ber_trip, lane_frame_lock, lane_block_lock};
            ADDR_LANE_FAIL: read_value = {16'd0, overflow, hard_fail};
            ADDR_CRC24_ERRORS: read_value = crc24_errors;
            ADDR_PACKETS: read_value = packets;
            ADDR_DROPPED: read_value = dropped;
            ADDR_XOFF: read_value = {tx_peer_xoff, tx_local_xoff};
            default: begin
                if (ar_word[9:4] == 6'h01 && ~ar_word[0]) begin
                    read_value = {lane_header_errors[16 * ar_word[3:1] +: 16], lane_crc32_errors[16 * ar_word[3:1] +: 16]};
                end
            end
        endcase
    end

    always @(posedge cfg_clk) begin
        if (do_read) begin
            axi_rdata <= read_value;
        end
    end

endmodule
