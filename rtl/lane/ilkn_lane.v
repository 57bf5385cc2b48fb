module ilkn_lane #(
    parameter EB_DEPTH = 30
) (
    input  wire        rx_clk,
    input  wire        rx_rst_n,
    input  wire [31:0] rx_data,
    input  wire        core_clk,
    input  wire        core_rst,
    input  wire        rd_pop,
    output wire [64:0] rd_data,
    output wire [4:0]  lane_level,
    output wire        lane_block_lock,
    output wire        lane_frame_lock,
    output wire        lane_ber_trip,
    output wire        lane_clock_ok,
    output wire        lane_overflow,
    output wire [7:0]  lane_diag_mask,
    output wire        lane_diag_seq,
    output wire [15:0] lane_crc32_errors,
    output wire [15:0] lane_header_errors,
    input  wire [10:0] cfg_mf_len,
    input  wire [4:0]  cfg_ber_window,
    input  wire [15:0] cfg_ber_threshold,
    input  wire        scan_clk,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out
);

    function integer pointer_bits;
        input integer depth;
        begin
            pointer_bits = 1;
            while ((1 << pointer_bits) < 2 * depth) begin
                pointer_bits = pointer_bits + 1;
            end
        end
    endfunction

    localparam POINTER_WIDTH = pointer_bits(EB_DEPTH);

    wire                     rx_clock;
    wire                     core_clock;
    wire                     write_rst_n;
    wire                     write_reset;
    wire                     read_rst_n;
    wire                     read_reset;
    wire                     read_flush;
    reg                      core_reset;

    wire [66:0]              block;
    wire                     block_valid;
    wire                     slip;
    wire                     block_locked;
    wire                     header_checked;
    wire                     header_error;

    wire [1:0]               aligned_header;
    wire [63:0]              aligned_payload;
    wire                     aligned_valid;
    wire [1:0]               word_header;
    wire [63:0]              word_payload;
    wire                     word_valid;
    wire                     word_is_sync;
    wire                     word_is_state;
    wire                     word_is_diag;
    wire                     word_locked;
    wire                     state_checked;
    wire                     state_mismatch;

    wire                     next_is_sync;
    wire                     next_is_state;
    wire                     next_is_diag;
    wire                     next_locked;
    wire                     frame_locked;

    wire                     crc_pass;
    wire                     crc_fail;
    wire [7:0]               diag_mask;
    wire                     ber_trip;

    wire [10:0]              mf_len;
    wire [4:0]               ber_window;
    wire [15:0]              ber_threshold;

    wire [POINTER_WIDTH-1:0] write_gray;
    wire [POINTER_WIDTH-1:0] read_gray;
    wire                     write_in_reset;
    wire                     overflow_toggle;
    wire [EB_DEPTH*65-1:0]   entries;
    wire [4:0]               level;
    wire                     block_lock_status;
    wire                     frame_lock_status;

    // clocks
    clock_mux u_rx_clock_mux (
        .clk_functional (rx_clk),
        .clk_test       (scan_clk),
        .select_test    (test_mode),
        .clk_out        (rx_clock)
    );

    clock_mux u_core_clock_mux (
        .clk_functional (core_clk),
        .clk_test       (scan_clk),
        .select_test    (test_mode),
        .clk_out        (core_clock)
    );

    // core reset capture
    always @(posedge core_clock) begin
        core_reset <= core_rst;
    end

    // a core reset also holds the write side, so both pointers restart together
    reset_sync u_write_reset (
        .clk       (rx_clock),
        .rst_n_in  (rx_rst_n & ~core_reset),
        .test_mode (test_mode),
        .rst_n_out (write_rst_n)
    );

    assign write_reset = ~write_rst_n;

    reset_sync u_read_reset (
        .clk       (core_clock),
        .rst_n_in  (rx_rst_n),
        .test_mode (test_mode),
        .rst_n_out (read_rst_n)
    );

    assign read_reset = core_reset | ~read_rst_n;

    // rx_clk pipeline
    lane_gearbox u_gearbox (
        .clk         (rx_clock),
        .rst         (write_reset),
        .rx_data     (rx_data),
        .slip        (slip),
        .block       (block),
        .block_valid (block_valid)
    );

    lane_block_lock u_block_lock (
        .clk            (rx_clock),
        .rst            (write_reset),
        .block_valid    (block_valid),
        .header         (block[65:64]),
        .slip           (slip),
        .locked         (block_locked),
        .header_checked (header_checked),
        .header_error   (header_error)
    );

    lane_descrambler u_descrambler (
        .clk             (rx_clock),
        .rst             (write_reset),
        .block           (block),
        .block_valid     (block_valid & block_locked),
        .word_is_sync    (next_is_sync),
        .word_is_state   (next_is_state),
        .word_is_diag    (next_is_diag),
        .word_locked     (next_locked),
        .aligned_header  (aligned_header),
        .aligned_payload (aligned_payload),
        .aligned_valid   (aligned_valid),
        .out_header      (word_header),
        .out_payload     (word_payload),
        .out_valid       (word_valid),
        .out_is_sync     (word_is_sync),
        .out_is_state    (word_is_state),
        .out_is_diag     (word_is_diag),
        .out_locked      (word_locked),
        .state_checked   (state_checked),
        .state_mismatch  (state_mismatch)
    );

    lane_frame_lock u_frame_lock (
        .clk            (rx_clock),
        .rst            (write_reset),
        .block_locked   (block_locked),
        .mf_len         (mf_len),
        .word_valid     (aligned_valid),
        .word_header    (aligned_header),
        .word_payload   (aligned_payload),
        .state_checked  (state_checked),
        .state_mismatch (state_mismatch),
        .word_is_sync   (next_is_sync),
        .word_is_state  (next_is_state),
        .word_is_diag   (next_is_diag),
        .word_locked    (next_locked),
        .locked         (frame_locked)
    );

    lane_crc32 u_crc32 (
        .clk           (rx_clock),
        .rst           (write_reset),
        .word_valid    (word_valid),
        .word_header   (word_header),
        .word_payload  (word_payload),
        .word_is_sync  (word_is_sync),
        .word_is_state (word_is_state),
        .word_is_diag  (word_is_diag),
        .word_locked   (word_locked),
        .crc_pass      (crc_pass),
        .crc_fail      (crc_fail),
        .diag_mask     (diag_mask)
    );

    lane_ber_monitor u_ber_monitor (
        .clk            (rx_clock),
        .rst            (write_reset),
        .block_locked   (block_locked),
        .header_checked (header_checked),
        .header_error   (header_error),
        .window         (ber_window),
        .threshold      (ber_threshold),
        .trip           (ber_trip)
    );

    // elastic buffer
    lane_eb_write #(
        .EB_DEPTH      (EB_DEPTH),
        .POINTER_WIDTH (POINTER_WIDTH)
    ) u_eb_write (
        .clk             (rx_clock),
        .rst             (write_reset),
        .scan_en         (scan_en),
        .word_valid      (word_valid & word_locked),
        .word            ({word_header == 2'b10, word_payload}),
        .read_gray       (read_gray),
        .write_gray      (write_gray),
        .write_in_reset  (write_in_reset),
        .overflow_toggle (overflow_toggle),
        .entries         (entries)
    );

    lane_eb_read #(
        .EB_DEPTH      (EB_DEPTH),
        .POINTER_WIDTH (POINTER_WIDTH)
    ) u_eb_read (
        .clk            (core_clock),
        .read_reset     (read_reset),
        .write_in_reset (write_in_reset),
        .write_gray     (write_gray),
        .entries        (entries),
        .pop            (rd_pop),
        .scan_en        (scan_en),
        .read_gray      (read_gray),
        .read_data      (rd_data),
        .level          (level),
        .flush          (read_flush)
    );

    // status and configuration between the clocks
    lane_status u_status (
        .rx_clk             (rx_clock),
        .rx_rst             (write_reset),
        .header_error       (header_error),
        .crc_pass           (crc_pass),
        .crc_fail           (crc_fail),
        .diag_mask          (diag_mask),
        .block_lock         (block_locked),
        .frame_lock         (frame_locked),
        .ber_trip           (ber_trip),
        .overflow_toggle    (overflow_toggle),
        .rx_mf_len          (mf_len),
        .rx_ber_window      (ber_window),
        .rx_ber_threshold   (ber_threshold),
        .core_clk           (core_clock),
        .core_rst           (read_flush),
        .seq_rst            (core_reset),
        .cfg_mf_len         (cfg_mf_len),
        .cfg_ber_window     (cfg_ber_window),
        .cfg_ber_threshold  (cfg_ber_threshold),
        .lane_block_lock    (block_lock_status),
        .lane_frame_lock    (frame_lock_status),
        .lane_ber_trip      (lane_ber_trip),
        .lane_overflow      (lane_overflow),
        .lane_diag_mask     (lane_diag_mask),
        .lane_diag_seq      (lane_diag_seq),
        .lane_crc32_errors  (lane_crc32_errors),
        .lane_header_errors (lane_header_errors)
    );

    lane_clock_monitor u_clock_monitor (
        .rx_clk   (rx_clock),
        .rx_rst   (write_reset),
        .core_clk (core_clock),
        .core_rst (core_reset),
        .clock_ok (lane_clock_ok)
    );

    // a lane reset withdraws the level and locks at once, before the first core edge;
    // core_rst is left out so that no input reaches an output without a register
    assign lane_level = level & {5{read_rst_n}};
    assign lane_block_lock = block_lock_status & read_rst_n;
    assign lane_frame_lock = frame_lock_status & read_rst_n;

    // chains are stitched in layout
    assign scan_out = 4'b0000;

endmodule
