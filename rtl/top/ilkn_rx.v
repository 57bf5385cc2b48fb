module ilkn_rx (
    input  wire [7:0]   rx_clk,
    input  wire [255:0] rx_data,
    input  wire [7:0]   rx_rst_n,
    input  wire         core_clk,
    input  wire         core_rst_n,
    output wire         pkt_valid,
    output wire [255:0] pkt_data,
    output wire         pkt_sop,
    output wire         pkt_eop,
    output wire [4:0]   pkt_empty,
    output wire [7:0]   pkt_channel,
    output wire         pkt_error,
    input  wire         pkt_ready,
    output wire [7:0]   tx_lane_status,
    output wire         tx_link_up,
    output wire [15:0]  tx_local_xoff,
    output wire [15:0]  tx_peer_xoff,
    output wire         tx_map_req,
    output wire         tx_map_ack,
    output wire [2:0]   tx_map_lane,
    output wire         tx_peer_map_req,
    output wire         tx_peer_map_ack,
    output wire [2:0]   tx_peer_map_lane,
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
    input  wire         axi_arvalid,
    output wire         axi_arready,
    output wire [31:0]  axi_rdata,
    output wire [1:0]   axi_rresp,
    output wire         axi_rvalid,
    input  wire         axi_rready,
    output wire         cfg_phase,
    input  wire         scan_clk,
    input  wire         scan_en,
    input  wire         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]   scan_out
);

    // the partition's elastic buffer depth, which the deskew's stall threshold follows
    localparam EB_DEPTH = 30;

    // clocks and resets
    wire         core_clock;
    wire         cfg_clock;
    wire         core_active;
    wire         cfg_active;
    wire         cfg_rst;
    wire [7:0]   lane_rst;
    wire [9:0]   top_rst;

    // lanes
    wire [7:0]   rd_pop;
    wire [519:0] rd_data;
    wire [39:0]  lane_level;
    wire [7:0]   lane_block_lock;
    wire [7:0]   lane_frame_lock;
    wire [7:0]   lane_ber_trip;
    wire [7:0]   lane_clock_ok;
    wire [7:0]   lane_overflow;
    wire [63:0]  lane_diag_mask;
    wire [7:0]   lane_diag_seq;
    wire [127:0] lane_crc32_errors;
    wire [127:0] lane_header_errors;
    wire [35:0]  lane_scan;
    reg  [7:0]   status_block_lock;
    reg  [7:0]   status_frame_lock;
    reg  [7:0]   status_ber_trip;
    reg  [7:0]   status_clock_ok;
    reg  [127:0] status_crc32_errors;
    reg  [127:0] status_header_errors;

    // configuration
    wire         cfg_link_enable;
    wire [10:0]  cfg_mf_len;
    wire [3:0]   cfg_min_lanes;
    wire [15:0]  cfg_ber_threshold;
    wire [4:0]   cfg_ber_window;
    wire [9:0]   cfg_channel_watermark;
    wire [9:0]   cfg_total_watermark;

    // deskew and lane map
    wire         pop_first_data;
    wire [7:0]   pop_active;
    wire [7:0]   next_mask;
    wire         mapped;
    wire [7:0]   pop_mf_number;
    wire         row_valid;
    wire         row_data;
    wire [7:0]   row_mf_number;
    wire [7:0]   row_fail;
    wire         aligned;
    wire         realigned;
    wire [7:0]   fail_mask;
    wire [7:0]   lane_ok;
    wire [7:0]   stat_hard_fail;
    wire [7:0]   stat_overflow;
    wire [7:0]   active_mask;
    wire [3:0]   active_count;
    wire [23:0]  lane_select;
    wire         align_enable;
    wire         lane_fail_any;
    wire         armed;
    wire [2:0]   request_lane;
    wire         protocol_error;

    // steering and words
    wire         steer_valid;
    wire         steer_data;
    wire [7:0]   steer_mf_number;
    wire [3:0]   steer_count;
    wire [7:0]   steer_slot_ok;
    wire [527:0] steer_words;
    wire         words_valid;
    wire [263:0] words_data;
    wire [3:0]   words_mask;
    wire [7:0]   words_mf_number;
    wire [3:0]   words_slot_ok;

    // crc, decode, packer, buffer
    wire         crc_valid;
    wire [263:0] crc_data;
    wire [3:0]   crc_mask;
    wire [7:0]   crc_mf_number;
    wire [3:0]   crc_slot_ok;
    wire [3:0]   crc_ok;
    wire [3:0]   msg_valid;
    wire [31:0]  msg_field;
    wire [3:0]   msg_crc_ok;
    wire [3:0]   msg_slot_ok;
    wire [7:0]   msg_mf_number;
    wire         stat_crc24_error;
    wire         dec_valid;
    wire [255:0] dec_data;
    wire [3:0]   dec_mask;
    wire [3:0]   dec_is_data;
    wire [3:0]   dec_error;
    wire [3:0]   dec_crc_ok;
    wire [3:0]   dec_burst;
    wire [3:0]   dec_sop;
    wire [3:0]   dec_eop;
    wire [3:0]   dec_eop_error;
    wire [11:0]  dec_tail;
    wire [31:0]  dec_channel;
    wire [1:0]   pack_valid;
    wire [255:0] pack_data0;
    wire [255:0] pack_data1;
    wire [15:0]  pack_side0;
    wire [15:0]  pack_side1;
    wire         pack_busy;
    wire         out_valid;
    wire [255:0] out_data;
    wire [15:0]  out_side;
    wire         out_ready;
    wire [1:0]   stat_dropped;
    wire [2:0]   pack_dropped;
    wire         stat_packet;

    rx_clocking u_clocking (
        .core_clk     (core_clk),
        .scan_clk     (scan_clk),
        .test_mode    (test_mode),
        .core_active  (core_active),
        .core_clk_out (core_clock),
        .cfg_clk_out  (cfg_clock),
        .cfg_phase    (cfg_phase)
    );

    rx_resets u_resets (
        .core_clk    (core_clock),
        .cfg_clk     (cfg_clock),
        .core_rst_n  (core_rst_n),
        .test_mode   (test_mode),
        .core_active (core_active),
        .lane_rst    (lane_rst),
        .top_rst     (top_rst),
        .cfg_active  (cfg_active),
        .cfg_rst     (cfg_rst)
    );

    // lane partitions, scan chains joined lane to lane
    assign lane_scan[3:0] = scan_in[3:0];

    ilkn_lane u_lane0 (
        .rx_clk             (rx_clk[0]),
        .rx_rst_n           (rx_rst_n[0]),
        .rx_data            (rx_data[31:0]),
        .core_clk           (core_clk),
        .core_rst           (lane_rst[0]),
        .rd_pop             (rd_pop[0]),
        .rd_data            (rd_data[64:0]),
        .lane_level         (lane_level[4:0]),
        .lane_block_lock    (lane_block_lock[0]),
        .lane_frame_lock    (lane_frame_lock[0]),
        .lane_ber_trip      (lane_ber_trip[0]),
        .lane_clock_ok      (lane_clock_ok[0]),
        .lane_overflow      (lane_overflow[0]),
        .lane_diag_mask     (lane_diag_mask[7:0]),
        .lane_diag_seq      (lane_diag_seq[0]),
        .lane_crc32_errors  (lane_crc32_errors[15:0]),
        .lane_header_errors (lane_header_errors[15:0]),
        .cfg_mf_len         (cfg_mf_len),
        .cfg_ber_window     (cfg_ber_window),
        .cfg_ber_threshold  (cfg_ber_threshold),
        .scan_clk           (scan_clk),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (lane_scan[3:0]),
        .scan_out           (lane_scan[7:4])
    );

    ilkn_lane u_lane1 (
        .rx_clk             (rx_clk[1]),
        .rx_rst_n           (rx_rst_n[1]),
        .rx_data            (rx_data[63:32]),
        .core_clk           (core_clk),
        .core_rst           (lane_rst[1]),
        .rd_pop             (rd_pop[1]),
        .rd_data            (rd_data[129:65]),
        .lane_level         (lane_level[9:5]),
        .lane_block_lock    (lane_block_lock[1]),
        .lane_frame_lock    (lane_frame_lock[1]),
        .lane_ber_trip      (lane_ber_trip[1]),
        .lane_clock_ok      (lane_clock_ok[1]),
        .lane_overflow      (lane_overflow[1]),
        .lane_diag_mask     (lane_diag_mask[15:8]),
        .lane_diag_seq      (lane_diag_seq[1]),
        .lane_crc32_errors  (lane_crc32_errors[31:16]),
        .lane_header_errors (lane_header_errors[31:16]),
        .cfg_mf_len         (cfg_mf_len),
        .cfg_ber_window     (cfg_ber_window),
        .cfg_ber_threshold  (cfg_ber_threshold),
        .scan_clk           (scan_clk),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (lane_scan[7:4]),
        .scan_out           (lane_scan[11:8])
    );

    ilkn_lane u_lane2 (
        .rx_clk             (rx_clk[2]),
        .rx_rst_n           (rx_rst_n[2]),
        .rx_data            (rx_data[95:64]),
        .core_clk           (core_clk),
        .core_rst           (lane_rst[2]),
        .rd_pop             (rd_pop[2]),
        .rd_data            (rd_data[194:130]),
        .lane_level         (lane_level[14:10]),
        .lane_block_lock    (lane_block_lock[2]),
        .lane_frame_lock    (lane_frame_lock[2]),
        .lane_ber_trip      (lane_ber_trip[2]),
        .lane_clock_ok      (lane_clock_ok[2]),
        .lane_overflow      (lane_overflow[2]),
        .lane_diag_mask     (lane_diag_mask[23:16]),
        .lane_diag_seq      (lane_diag_seq[2]),
        .lane_crc32_errors  (lane_crc32_errors[47:32]),
        .lane_header_errors (lane_header_errors[47:32]),
        .cfg_mf_len         (cfg_mf_len),
        .cfg_ber_window     (cfg_ber_window),
        .cfg_ber_threshold  (cfg_ber_threshold),
        .scan_clk           (scan_clk),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (lane_scan[11:8]),
        .scan_out           (lane_scan[15:12])
    );

    ilkn_lane u_lane3 (
        .rx_clk             (rx_clk[3]),
        .rx_rst_n           (rx_rst_n[3]),
        .rx_data            (rx_data[127:96]),
        .core_clk           (core_clk),
        .core_rst           (lane_rst[3]),
        .rd_pop             (rd_pop[3]),
        .rd_data            (rd_data[259:195]),
        .lane_level         (lane_level[19:15]),
        .lane_block_lock    (lane_block_lock[3]),
        .lane_frame_lock    (lane_frame_lock[3]),
        .lane_ber_trip      (lane_ber_trip[3]),
        .lane_clock_ok      (lane_clock_ok[3]),
        .lane_overflow      (lane_overflow[3]),
        .lane_diag_mask     (lane_diag_mask[31:24]),
        .lane_diag_seq      (lane_diag_seq[3]),
        .lane_crc32_errors  (lane_crc32_errors[63:48]),
        .lane_header_errors (lane_header_errors[63:48]),
        .cfg_mf_len         (cfg_mf_len),
        .cfg_ber_window     (cfg_ber_window),
        .cfg_ber_threshold  (cfg_ber_threshold),
        .scan_clk           (scan_clk),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (lane_scan[15:12]),
        .scan_out           (lane_scan[19:16])
    );

    ilkn_lane u_lane4 (
        .rx_clk             (rx_clk[4]),
        .rx_rst_n           (rx_rst_n[4]),
        .rx_data            (rx_data[159:128]),
        .core_clk           (core_clk),
        .core_rst           (lane_rst[4]),
        .rd_pop             (rd_pop[4]),
        .rd_data            (rd_data[324:260]),
        .lane_level         (lane_level[24:20]),
        .lane_block_lock    (lane_block_lock[4]),
        .lane_frame_lock    (lane_frame_lock[4]),
        .lane_ber_trip      (lane_ber_trip[4]),
        .lane_clock_ok      (lane_clock_ok[4]),
        .lane_overflow      (lane_overflow[4]),
        .lane_diag_mask     (lane_diag_mask[39:32]),
        .lane_diag_seq      (lane_diag_seq[4]),
        .lane_crc32_errors  (lane_crc32_errors[79:64]),
        .lane_header_errors (lane_header_errors[79:64]),
        .cfg_mf_len         (cfg_mf_len),
        .cfg_ber_window     (cfg_ber_window),
        .cfg_ber_threshold  (cfg_ber_threshold),
        .scan_clk           (scan_clk),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (lane_scan[19:16]),
        .scan_out           (lane_scan[23:20])
    );

    ilkn_lane u_lane5 (
        .rx_clk             (rx_clk[5]),
        .rx_rst_n           (rx_rst_n[5]),
        .rx_data            (rx_data[191:160]),
        .core_clk           (core_clk),
        .core_rst           (lane_rst[5]),
        .rd_pop             (rd_pop[5]),
        .rd_data            (rd_data[389:325]),
        .lane_level         (lane_level[29:25]),
        .lane_block_lock    (lane_block_lock[5]),
        .lane_frame_lock    (lane_frame_lock[5]),
        .lane_ber_trip      (lane_ber_trip[5]),
        .lane_clock_ok      (lane_clock_ok[5]),
        .lane_overflow      (lane_overflow[5]),
        .lane_diag_mask     (lane_diag_mask[47:40]),
        .lane_diag_seq      (lane_diag_seq[5]),
        .lane_crc32_errors  (lane_crc32_errors[95:80]),
        .lane_header_errors (lane_header_errors[95:80]),
        .cfg_mf_len         (cfg_mf_len),
        .cfg_ber_window     (cfg_ber_window),
        .cfg_ber_threshold  (cfg_ber_threshold),
        .scan_clk           (scan_clk),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (lane_scan[23:20]),
        .scan_out           (lane_scan[27:24])
    );

    ilkn_lane u_lane6 (
        .rx_clk             (rx_clk[6]),
        .rx_rst_n           (rx_rst_n[6]),
        .rx_data            (rx_data[223:192]),
        .core_clk           (core_clk),
        .core_rst           (lane_rst[6]),
        .rd_pop             (rd_pop[6]),
        .rd_data            (rd_data[454:390]),
        .lane_level         (lane_level[34:30]),
        .lane_block_lock    (lane_block_lock[6]),
        .lane_frame_lock    (lane_frame_lock[6]),
        .lane_ber_trip      (lane_ber_trip[6]),
        .lane_clock_ok      (lane_clock_ok[6]),
        .lane_overflow      (lane_overflow[6]),
        .lane_diag_mask     (lane_diag_mask[55:48]),
        .lane_diag_seq      (lane_diag_seq[6]),
        .lane_crc32_errors  (lane_crc32_errors[111:96]),
        .lane_header_errors (lane_header_errors[111:96]),
        .cfg_mf_len         (cfg_mf_len),
        .cfg_ber_window     (cfg_ber_window),
        .cfg_ber_threshold  (cfg_ber_threshold),
        .scan_clk           (scan_clk),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (lane_scan[27:24]),
        .scan_out           (lane_scan[31:28])
    );

    ilkn_lane u_lane7 (
        .rx_clk             (rx_clk[7]),
        .rx_rst_n           (rx_rst_n[7]),
        .rx_data            (rx_data[255:224]),
        .core_clk           (core_clk),
        .core_rst           (lane_rst[7]),
        .rd_pop             (rd_pop[7]),
        .rd_data            (rd_data[519:455]),
        .lane_level         (lane_level[39:35]),
        .lane_block_lock    (lane_block_lock[7]),
        .lane_frame_lock    (lane_frame_lock[7]),
        .lane_ber_trip      (lane_ber_trip[7]),
        .lane_clock_ok      (lane_clock_ok[7]),
        .lane_overflow      (lane_overflow[7]),
        .lane_diag_mask     (lane_diag_mask[63:56]),
        .lane_diag_seq      (lane_diag_seq[7]),
        .lane_crc32_errors  (lane_crc32_errors[127:112]),
        .lane_header_errors (lane_header_errors[127:112]),
        .cfg_mf_len         (cfg_mf_len),
        .cfg_ber_window     (cfg_ber_window),
        .cfg_ber_threshold  (cfg_ber_threshold),
        .scan_clk           (scan_clk),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (lane_scan[31:28]),
        .scan_out           (lane_scan[35:32])
    );

    // lane status for the registers, captured at the top's end of the leg (rx_deskew and
    // rx_lane_map capture their own copies)
    always @(posedge core_clock) begin
        status_block_lock <= lane_block_lock;
        status_frame_lock <= lane_frame_lock;
        status_ber_trip <= lane_ber_trip;
        status_clock_ok <= lane_clock_ok;
        status_crc32_errors <= lane_crc32_errors;
        status_header_errors <= lane_header_errors;
    end

    // the top's own chains are stitched in layout
    assign scan_out = {4'd0, lane_scan[35:32]};

    rx_deskew #(
        .EB_DEPTH (EB_DEPTH)
    ) u_deskew (
        .clk             (core_clock),
        .rst             (top_rst[0]),
        .cfg_mf_len      (cfg_mf_len),
        .align_enable    (align_enable),
        .active_mask     (active_mask),
        .next_mask       (next_mask),
        .lane_level      (lane_level),
        .lane_block_lock (lane_block_lock),
        .lane_frame_lock (lane_frame_lock),
        .lane_clock_ok   (lane_clock_ok),
        .lane_overflow   (lane_overflow),
        .rd_data         (rd_data),
        .rd_pop          (rd_pop),
        .pop_first_data  (pop_first_data),
        .pop_mf_number   (pop_mf_number),
        .pop_active      (pop_active),
        .row_valid       (row_valid),
        .row_data        (row_data),
        .row_mf_number   (row_mf_number),
        .row_fail        (row_fail),
        .aligned         (aligned),
        .realigned       (realigned),
        .fail_mask       (fail_mask),
        .lane_ok         (lane_ok),
        .stat_hard_fail  (stat_hard_fail),
        .stat_overflow   (stat_overflow)
    );

    rx_lane_map u_lane_map (
        .clk             (core_clock),
        .rst             (top_rst[2]),
        .core_active     (core_active),
        .cfg_link_enable (cfg_link_enable),
        .cfg_min_lanes   (cfg_min_lanes),
        .lane_diag_mask  (lane_diag_mask),
        .lane_diag_seq   (lane_diag_seq),
        .lane_ber_trip   (lane_ber_trip),
        .lane_ok         (lane_ok),
        .fail_mask       (fail_mask),
        .aligned         (aligned),
        .pop_first_data  (pop_first_data),
        .pop_mf_number   (pop_mf_number),
        .pop_active      (pop_active),
        .msg_valid       (msg_valid),
        .msg_field       (msg_field),
        .msg_crc_ok      (msg_crc_ok),
        .msg_slot_ok     (msg_slot_ok),
        .msg_mf_number   (msg_mf_number),
        .active_mask     (active_mask),
        .active_count    (active_count),
        .lane_select     (lane_select),
        .next_mask       (next_mask),
        .mapped          (mapped),
        .align_enable    (align_enable),
        .lane_fail_any   (lane_fail_any),
        .tx_lane_status  (tx_lane_status),
        .tx_link_up      (tx_link_up),
        .tx_map_req      (tx_map_req),
        .tx_map_ack      (tx_map_ack),
        .tx_map_lane     (tx_map_lane),
        .armed           (armed),
        .request_lane    (request_lane),
        .protocol_error  (protocol_error)
    );

    rx_steer u_steer (
        .clk               (core_clock),
        .rst               (top_rst[1]),
        .rd_data           (rd_data),
        .lane_select       (lane_select),
        .active_count      (active_count),
        .row_valid         (row_valid),
        .row_data          (row_data),
        .row_mf_number     (row_mf_number),
        .row_fail          (row_fail),
        .steer_valid       (steer_valid),
        .steer_data        (steer_data),
        .steer_mf_number   (steer_mf_number),
        .steer_count       (steer_count),
        .steer_slot_ok     (steer_slot_ok),
        .steer_words       (steer_words)
    );

    rx_words u_words (
        .clk             (core_clock),
        .rst             (top_rst[3]),
        .steer_valid     (steer_valid),
        .steer_data      (steer_data),
        .steer_mf_number (steer_mf_number),
        .steer_count     (steer_count),
        .steer_slot_ok   (steer_slot_ok),
        .steer_words     (steer_words),
        .words_valid     (words_valid),
        .words_data      (words_data),
        .words_mask      (words_mask),
        .words_mf_number (words_mf_number),
        .words_slot_ok   (words_slot_ok)
    );

    rx_crc24 u_crc24 (
        .clk             (core_clock),
        .rst             (top_rst[4]),
        .words_valid     (words_valid),
        .words_data      (words_data),
        .words_mask      (words_mask),
        .words_mf_number (words_mf_number),
        .words_slot_ok   (words_slot_ok),
        .realigned       (realigned),
        .crc_valid       (crc_valid),
        .crc_data        (crc_data),
        .crc_mask        (crc_mask),
        .crc_mf_number   (crc_mf_number),
        .crc_slot_ok     (crc_slot_ok),
        .crc_ok          (crc_ok)
    );

    rx_ctrl_decode u_ctrl_decode (
        .clk              (core_clock),
        .rst              (top_rst[5]),
        .crc_valid        (crc_valid),
        .crc_data         (crc_data),
        .crc_mask         (crc_mask),
        .crc_mf_number    (crc_mf_number),
        .crc_slot_ok      (crc_slot_ok),
        .crc_ok           (crc_ok),
        .lane_fail_any    (lane_fail_any),
        .msg_valid        (msg_valid),
        .msg_field        (msg_field),
        .msg_crc_ok       (msg_crc_ok),
        .msg_slot_ok      (msg_slot_ok),
        .msg_mf_number    (msg_mf_number),
        .tx_peer_xoff     (tx_peer_xoff),
        .tx_peer_map_req  (tx_peer_map_req),
        .tx_peer_map_ack  (tx_peer_map_ack),
        .tx_peer_map_lane (tx_peer_map_lane),
        .stat_crc24_error (stat_crc24_error),
        .dec_valid        (dec_valid),
        .dec_data         (dec_data),
        .dec_mask         (dec_mask),
        .dec_is_data      (dec_is_data),
        .dec_error        (dec_error),
        .dec_crc_ok       (dec_crc_ok),
        .dec_burst        (dec_burst),
        .dec_sop          (dec_sop),
        .dec_eop          (dec_eop),
        .dec_eop_error    (dec_eop_error),
        .dec_tail         (dec_tail),
        .dec_channel      (dec_channel)
    );

    rx_packer u_packer (
        .clk           (core_clock),
        .rst           (top_rst[6]),
        .dec_valid     (dec_valid),
        .dec_data      (dec_data),
        .dec_mask      (dec_mask),
        .dec_is_data   (dec_is_data),
        .dec_error     (dec_error),
        .dec_crc_ok    (dec_crc_ok),
        .dec_burst     (dec_burst),
        .dec_sop       (dec_sop),
        .dec_eop       (dec_eop),
        .dec_eop_error (dec_eop_error),
        .dec_tail      (dec_tail),
        .dec_channel   (dec_channel),
        .pack_valid    (pack_valid),
        .pack_data0    (pack_data0),
        .pack_data1    (pack_data1),
        .pack_side0    (pack_side0),
        .pack_side1    (pack_side1),
        .pack_busy     (pack_busy),
        .pack_dropped  (pack_dropped)
    );

    rx_buffer u_buffer (
        .clk                   (core_clock),
        .rst                   (top_rst[7]),
        .pack_valid            (pack_valid),
        .pack_data0            (pack_data0),
        .pack_data1            (pack_data1),
        .pack_side0            (pack_side0),
        .pack_side1            (pack_side1),
        .pack_busy             (pack_busy),
        .cfg_channel_watermark (cfg_channel_watermark),
        .cfg_total_watermark   (cfg_total_watermark),
        .out_valid             (out_valid),
        .out_data              (out_data),
        .out_side              (out_side),
        .out_ready             (out_ready),
        .tx_local_xoff         (tx_local_xoff),
        .stat_dropped          (stat_dropped)
    );

    rx_out u_out (
        .clk         (core_clock),
        .rst         (top_rst[8]),
        .running     (core_active),
        .in_valid    (out_valid),
        .in_data     (out_data),
        .in_side     (out_side),
        .in_ready    (out_ready),
        .pkt_valid   (pkt_valid),
        .pkt_data    (pkt_data),
        .pkt_sop     (pkt_sop),
        .pkt_eop     (pkt_eop),
        .pkt_empty   (pkt_empty),
        .pkt_channel (pkt_channel),
        .pkt_error   (pkt_error),
        .pkt_ready   (pkt_ready),
        .stat_packet (stat_packet)
    );

    rx_csr u_csr (
        .clk                   (core_clock),
        .rst                   (top_rst[9]),
        .cfg_clk               (cfg_clock),
        .cfg_rst               (cfg_rst),
        .cfg_running           (cfg_active),
        .axi_awaddr            (axi_awaddr),
        .axi_awvalid           (axi_awvalid),
        .axi_awready           (axi_awready),
        .axi_wdata             (axi_wdata),
        .axi_wstrb             (axi_wstrb),
        .axi_wvalid            (axi_wvalid),
        .axi_wready            (axi_wready),
        .axi_bresp             (axi_bresp),
        .axi_bvalid            (axi_bvalid),
        .axi_bready            (axi_bready),
        .axi_araddr            (axi_araddr),
        .axi_arvalid           (axi_arvalid),
        .axi_arready           (axi_arready),
        .axi_rdata             (axi_rdata),
        .axi_rresp             (axi_rresp),
        .axi_rvalid            (axi_rvalid),
        .axi_rready            (axi_rready),
        .cfg_link_enable       (cfg_link_enable),
        .cfg_mf_len            (cfg_mf_len),
        .cfg_min_lanes         (cfg_min_lanes),
        .cfg_ber_threshold     (cfg_ber_threshold),
        .cfg_ber_window        (cfg_ber_window),
        .cfg_channel_watermark (cfg_channel_watermark),
        .cfg_total_watermark   (cfg_total_watermark),
        .stat_active_mask      (active_mask),
        .stat_link_up          (mapped),
        .stat_aligned          (aligned),
        .stat_armed            (armed),
        .stat_req_lane         (request_lane),
        .stat_protocol_error   (protocol_error),
        .stat_hard_fail        (stat_hard_fail),
        .stat_overflow         (stat_overflow),
        .lane_block_lock       (status_block_lock),
        .lane_frame_lock       (status_frame_lock),
        .lane_ber_trip         (status_ber_trip),
        .lane_clock_ok         (status_clock_ok),
        .lane_crc32_errors     (status_crc32_errors),
        .lane_header_errors    (status_header_errors),
        .stat_crc24_error      (stat_crc24_error),
        .stat_packet           (stat_packet),
        .stat_dropped          (stat_dropped),
        .pack_dropped          (pack_dropped),
        .tx_local_xoff         (tx_local_xoff),
        .tx_peer_xoff          (tx_peer_xoff)
    );

endmodule
