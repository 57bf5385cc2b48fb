`timescale 1ns/1ps
module scan_shift_lane_tb;

    wire       scan_clk;
    wire [3:0] scan_in;
    wire [3:0] scan_out;

    scan_shift_driver #(.CHAINS(4)) u_driver (
        .scan_clk (scan_clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // shift mode: scan_clk reaches every register through the clock muxes
    ilkn_lane u_dut (
        .rx_clk            (1'b0),
        .rx_rst_n          (1'b1),
        .rx_data           (32'd0),
        .core_clk          (1'b0),
        .core_rst          (1'b0),
        .rd_pop            (1'b0),
        .rd_data           (),
        .lane_level        (),
        .lane_block_lock   (),
        .lane_frame_lock   (),
        .lane_ber_trip     (),
        .lane_clock_ok     (),
        .lane_overflow     (),
        .lane_diag_mask    (),
        .lane_diag_seq     (),
        .lane_crc32_errors (),
        .lane_header_errors(),
        .cfg_mf_len        (11'd0),
        .cfg_ber_window    (5'd0),
        .cfg_ber_threshold (16'd0),
        .scan_clk          (scan_clk),
        .scan_en           (1'b1),
        .test_mode         (1'b1),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
    );

endmodule
