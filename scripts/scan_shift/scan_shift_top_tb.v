`timescale 1ns/1ps
module scan_shift_top_tb;

    wire       scan_clk;
    wire [7:0] scan_in;
    wire [7:0] scan_out;

    scan_shift_driver #(.CHAINS(8)) u_driver (
        .scan_clk (scan_clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // shift mode: scan_clk reaches every register through the clock muxes
    ilkn_rx u_dut (
        .rx_clk           (8'd0),
        .rx_data          (256'd0),
        .rx_rst_n         (8'hff),
        .core_clk         (1'b0),
        .core_rst_n       (1'b1),
        .pkt_valid        (),
        .pkt_data         (),
        .pkt_sop          (),
        .pkt_eop          (),
        .pkt_empty        (),
        .pkt_channel      (),
        .pkt_error        (),
        .pkt_ready        (1'b0),
        .tx_lane_status   (),
        .tx_link_up       (),
        .tx_local_xoff    (),
        .tx_peer_xoff     (),
        .tx_map_req       (),
        .tx_map_ack       (),
        .tx_map_lane      (),
        .tx_peer_map_req  (),
        .tx_peer_map_ack  (),
        .tx_peer_map_lane (),
        .axi_awaddr       (12'd0),
        .axi_awvalid      (1'b0),
        .axi_awready      (),
        .axi_wdata        (32'd0),
        .axi_wstrb        (4'd0),
        .axi_wvalid       (1'b0),
        .axi_wready       (),
        .axi_bresp        (),
        .axi_bvalid       (),
        .axi_bready       (1'b0),
        .axi_araddr       (12'd0),
        .axi_arvalid      (1'b0),
        .axi_arready      (),
        .axi_rdata        (),
        .axi_rresp        (),
        .axi_rvalid       (),
        .axi_rready       (1'b0),
        .cfg_phase        (),
        .scan_clk         (scan_clk),
        .scan_en          (1'b1),
        .test_mode        (1'b1),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

endmodule
