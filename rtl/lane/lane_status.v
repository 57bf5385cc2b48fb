module lane_status (
    input  wire        rx_clk,
    input  wire        rx_rst,
    input  wire        header_error,
    input  wire        crc_pass,
    input  wire        crc_fail,
    input  wire [7:0]  diag_mask,
    input  wire        block_lock,
    input  wire        frame_lock,
    input  wire        ber_trip,
    input  wire        overflow_toggle,
    output reg  [10:0] rx_mf_len,
    output reg  [4:0]  rx_ber_window,
    output reg  [15:0] rx_ber_threshold,
    input  wire        core_clk,
    input  wire        core_rst,
    input  wire        seq_rst,
    input  wire [10:0] cfg_mf_len,
    input  wire [4:0]  cfg_ber_window,
    input  wire [15:0] cfg_ber_threshold,
    output reg         lane_block_lock,
    output reg         lane_frame_lock,
    output reg         lane_ber_trip,
    output reg         lane_overflow,
    output reg  [7:0]  lane_diag_mask,
    output reg         lane_diag_seq,
    output reg  [15:0] lane_crc32_errors,
    output reg  [15:0] lane_header_errors
);

    reg  [15:0] header_count;
    reg  [15:0] header_gray;
    reg  [15:0] crc_count;
    reg  [15:0] crc_gray;
    reg  [7:0]  mask_held;
    reg         mask_toggle;
    reg         mask_previous;
    reg         overflow_previous;
    reg  [31:0] cfg_captured;
    reg  [31:0] cfg_held;
    reg         cfg_request;
    reg         cfg_acknowledge;

    wire [15:0] header_gray_sync;
    wire [15:0] crc_gray_sync;
    wire [2:0]  lock_sync;
    wire        mask_toggle_sync;
    wire        overflow_sync;
    wire        cfg_request_sync;
    wire        cfg_acknowledge_sync;

    function [15:0] gray_decode;
        input [15:0] gray;
        reg   [15:0] code;
        integer step;
        begin
            code = gray;
            for (step = 1; step < 16; step = step * 2) begin
                code = code ^ (code >> step);
            end
            gray_decode = code;
        end
    endfunction

    // error counters, carried as Gray code
    always @(posedge rx_clk) begin
        if (rx_rst) begin
            header_count <= 16'd0;
            header_gray <= 16'd0;
            crc_count <= 16'd0;
            crc_gray <= 16'd0;
        end else begin
            header_count <= header_count + {15'd0, header_error};
            header_gray <= header_count ^ (header_count >> 1);
            crc_count <= crc_count + {15'd0, crc_fail};
            crc_gray <= crc_count ^ (crc_count >> 1);
        end
    end

    cdc_sync #(
        .WIDTH (16)
    ) u_header_sync (
        .clk (core_clk),
        .d   (header_gray),
        .q   (header_gray_sync)
    );

    cdc_sync #(
        .WIDTH (16)
    ) u_crc_sync (
        .clk (core_clk),
        .d   (crc_gray),
        .q   (crc_gray_sync)
    );

    always @(posedge core_clk) begin
        if (core_rst) begin
            lane_header_errors <= 16'd0;
            lane_crc32_errors <= 16'd0;
        end else begin
            lane_header_errors <= gray_decode(header_gray_sync);
            lane_crc32_errors <= gray_decode(crc_gray_sync);
        end
    end

    // lock and trip levels
    cdc_sync #(
        .WIDTH (3)
    ) u_lock_sync (
        .clk (core_clk),
        .d   ({block_lock, frame_lock, ber_trip}),
        .q   (lock_sync)
    );

    always @(posedge core_clk) begin
        if (core_rst) begin
            lane_block_lock <= 1'b0;
            lane_frame_lock <= 1'b0;
            lane_ber_trip <= 1'b0;
        end else begin
            lane_block_lock <= lock_sync[2];
            lane_frame_lock <= lock_sync[1];
            lane_ber_trip <= lock_sync[0];
        end
    end

    // diagnostic mask, held on rx_clk until the next passing diagnostic word
    always @(posedge rx_clk) begin
        if (crc_pass) begin
            mask_held <= diag_mask;
        end
    end

    always @(posedge rx_clk) begin
        if (rx_rst) begin
            mask_toggle <= 1'b0;
        end else if (crc_pass) begin
            mask_toggle <= ~mask_toggle;
        end
    end

    cdc_sync u_mask_sync (
        .clk (core_clk),
        .d   (mask_toggle),
        .q   (mask_toggle_sync)
    );

    always @(posedge core_clk) begin
        mask_previous <= mask_toggle_sync;
    end

    always @(posedge core_clk) begin
        if (core_rst) begin
            lane_diag_mask <= 8'd0;
        end else if (mask_toggle_sync != mask_previous) begin
            lane_diag_mask <= mask_held;
        end
    end

    // the sequence bit keeps its value through a flush, so that a lane reset never reads at the top
    // as a renewed mask; only a core reset clears it
    always @(posedge core_clk) begin
        if (seq_rst) begin
            lane_diag_seq <= 1'b0;
        end else if (~core_rst & (mask_toggle_sync != mask_previous)) begin
            lane_diag_seq <= ~lane_diag_seq;
        end
    end

    // overflow toggle to a core pulse
    cdc_sync u_overflow_sync (
        .clk (core_clk),
        .d   (overflow_toggle),
        .q   (overflow_sync)
    );

    always @(posedge core_clk) begin
        overflow_previous <= overflow_sync;
    end

    always @(posedge core_clk) begin
        if (core_rst) begin
            lane_overflow <= 1'b0;
        end else begin
            lane_overflow <= overflow_sync ^ overflow_previous;
        end
    end

    // configuration to rx_clk, one handshake after another
    always @(posedge core_clk) begin
        cfg_captured <= {cfg_mf_len, cfg_ber_window, cfg_ber_threshold};
    end

    cdc_sync u_acknowledge_sync (
        .clk (core_clk),
        .d   (cfg_acknowledge),
        .q   (cfg_acknowledge_sync)
    );

    always @(posedge core_clk) begin
        if (core_rst) begin
            cfg_request <= 1'b0;
        end else if (cfg_request == cfg_acknowledge_sync) begin
            cfg_request <= ~cfg_request;
        end
    end

    always @(posedge core_clk) begin
        if (~core_rst & (cfg_request == cfg_acknowledge_sync)) begin
            cfg_held <= cfg_captured;
        end
    end

    cdc_sync u_request_sync (
        .clk (rx_clk),
        .d   (cfg_request),
        .q   (cfg_request_sync)
    );

    always @(posedge rx_clk) begin
        if (rx_rst) begin
            cfg_acknowledge <= 1'b0;
            rx_mf_len <= 11'd255;
            rx_ber_window <= 5'd16;
            rx_ber_threshold <= 16'd97;
        end else if (cfg_request_sync != cfg_acknowledge) begin
            cfg_acknowledge <= cfg_request_sync;
            rx_mf_len <= cfg_held[31:21];
            rx_ber_window <= cfg_held[20:16];
            rx_ber_threshold <= cfg_held[15:0];
        end
    end

endmodule
