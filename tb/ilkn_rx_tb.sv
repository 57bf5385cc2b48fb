`timescale 1ns/1fs

module ilkn_rx_tb;

  localparam real CORE_HALF = 0.470588;
  localparam real RX_HALF = 0.620606;
  localparam real CORE_PERIOD = 2.0 * CORE_HALF;
  localparam int RING = 1024;
  localparam int LOOP_DEPTH = 512;
  // skew tolerance in words, EB_DEPTH - 8 at the partition's depth of 30
  localparam int SKEW_TOLERANCE = 22;
  // block lock again after a slipped bit: one block cut across it, 31 to lose the lock, one slip, two not judged
  // and 64 to lock, 99 blocks of 67 bits at 32 bits an rx_clk cycle, plus 40 ns for the lock flag's crossing into
  // core_clk and two reads of LANE_LOCK
  localparam real RELOCK_NS = 99.0 * 67.0 / 32.0 * 2.0 * RX_HALF + 40.0;
  localparam logic [63:0] SYNC_WORD = 64'h78F6_78F6_78F6_78F6;
  localparam logic [63:0] SKIP_WORD = 64'h1E1E_1E1E_1E1E_1E1E;
  localparam logic [31:0] CRC32_POLY = 32'h1EDC_6F41;
  localparam logic [23:0] CRC24_POLY = 24'h32_8B63;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_METAFRAME = 12'h008;
  localparam logic [11:0] REG_MIN_LANES = 12'h00C;
  localparam logic [11:0] REG_BER = 12'h010;
  localparam logic [11:0] REG_WATERMARK = 12'h014;
  localparam logic [11:0] REG_LINK_STATUS = 12'h020;
  localparam logic [11:0] REG_LANE_LOCK = 12'h024;
  localparam logic [11:0] REG_LANE_FAIL = 12'h028;
  localparam logic [11:0] REG_CRC24_ERRORS = 12'h080;
  localparam logic [11:0] REG_PACKETS = 12'h084;
  localparam logic [11:0] REG_DROPPED = 12'h088;
  localparam logic [11:0] REG_XOFF = 12'h08C;

  int word_bits = 32;
  int lane_total = 8;
  int channel_total = 16;
  int payload_top = 63;
  int crc32_top = 65;

  localparam int MSG_NONE = 0;
  localparam int MSG_REQ = 1;
  localparam int MSG_ANNOUNCE = 2;
  localparam int MSG_ACK = 3;

  // ports of the design
  logic [7:0] rx_clk;
  logic [255:0] rx_data;
  logic [7:0] rx_rst_n;
  logic core_clk;
  logic core_rst_n;
  logic pkt_valid;
  logic [255:0] pkt_data;
  logic pkt_sop;
  logic pkt_eop;
  logic [4:0] pkt_empty;
  logic [7:0] pkt_channel;
  logic pkt_error;
  logic pkt_ready;
  logic [7:0] tx_lane_status;
  logic tx_link_up;
  logic [15:0] tx_local_xoff;
  logic [15:0] tx_peer_xoff;
  logic tx_map_req;
  logic tx_map_ack;
  logic [2:0] tx_map_lane;
  logic tx_peer_map_req;
  logic tx_peer_map_ack;
  logic [2:0] tx_peer_map_lane;
  logic [11:0] axi_awaddr;
  logic axi_awvalid;
  logic axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_wvalid;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready;
  logic [11:0] axi_araddr;
  logic axi_arvalid;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic axi_rready;
  logic cfg_phase;
  logic scan_clk;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  ilkn_rx dut (
    .rx_clk           (rx_clk),
    .rx_data          (rx_data),
    .rx_rst_n         (rx_rst_n),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .pkt_valid        (pkt_valid),
    .pkt_data         (pkt_data),
    .pkt_sop          (pkt_sop),
    .pkt_eop          (pkt_eop),
    .pkt_empty        (pkt_empty),
    .pkt_channel      (pkt_channel),
    .pkt_error        (pkt_error),
    .pkt_ready        (pkt_ready),
    .tx_lane_status   (tx_lane_status),
    .tx_link_up       (tx_link_up),
    .tx_local_xoff    (tx_local_xoff),
    .tx_peer_xoff     (tx_peer_xoff),
    .tx_map_req       (tx_map_req),
    .tx_map_ack       (tx_map_ack),
    .tx_map_lane      (tx_map_lane),
    .tx_peer_map_req  (tx_peer_map_req),
    .tx_peer_map_ack  (tx_peer_map_ack),
    .tx_peer_map_lane (tx_peer_map_lane),
    .axi_awaddr       (axi_awaddr),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_bresp        (axi_bresp),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_araddr       (axi_araddr),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .cfg_phase        (cfg_phase),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // run control
  string test_name = "workload";
  bit verbose = 1'b0;
  int unsigned seed = 1;
  int errors = 0;
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[31:0];
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % unsigned'(high - low + 1));
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    if (errors >= 25) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // clocks
  logic [7:0] rx_clk_raw = 8'h00;
  logic [7:0] rx_clk_enable = 8'hFF;
  real rx_phase [8] = '{0.05, 0.66, 0.21, 1.03, 0.47, 0.88, 0.13, 0.39};

  // a stopped clock is held low
  bit core_clk_run = 1'b1;
  logic [7:0] rx_clk_run = 8'hFF;

  initial begin
    core_clk = 1'b0;
    forever begin
      #(CORE_HALF) core_clk = ~core_clk;
      if (!core_clk && !core_clk_run) wait (core_clk_run);
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_rx_clock
    initial begin
      #(rx_phase[lane]);
      forever begin
        #(RX_HALF) rx_clk_raw[lane] = ~rx_clk_raw[lane];
        if (!rx_clk_raw[lane] && !rx_clk_run[lane]) begin
          wait (rx_clk_run[lane]);
          #(rx_phase[lane]);
        end
      end
    end
  end

  // a pulse on rx_clk_glitch is an extra rx_clk edge with the same data
  logic [7:0] rx_clk_glitch = 8'h00;

  assign rx_clk = (rx_clk_raw & rx_clk_enable) | rx_clk_glitch;

  // scan_clk copies lane 0's recovered clock once scan_follow is set
  bit scan_follow = 1'b0;

  assign scan_clk = scan_follow & rx_clk_raw[0];

  initial begin
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;
  end

  // packet store
  typedef struct {
    int channel;
    int length;
    int words_sent;
    longint first_row;
    longint last_row;
    bit at_risk;
    bit must_error;
    bit may_vanish;
    int offset;
  } packet_t;

  packet_t packets [int];
  int expected_queue [16][$];
  int next_packet_id = 0;
  longint packets_created = 0;
  longint packets_delivered = 0;
  longint packets_errored = 0;
  longint packets_lost = 0;
  real risk_until = -1.0;

  function automatic logic [7:0] payload_byte(int id, int offset);
    logic [31:0] mix;
    mix = id * 32'h9E37_79B1 + offset * 32'h85EB_CA77 + 32'h1234_5678;
    mix ^= mix >> 15;
    mix *= 32'h2C1B_3C6D;
    mix ^= mix >> 12;
    return mix[7:0];
  endfunction

  function automatic logic [7:0] packet_byte(int id, int offset);
    if (zero_words.exists(64'(id) * 1024 + 64'(offset / 8))) return 8'h00;
    return payload_byte(id, offset);
  endfunction

  // a packet at risk may arrive with pkt_error, cut into pieces at burst boundaries; only one that may vanish can go missing
  function automatic void mark_packet(int id, bit must, bit vanish);
    if (id < 0 || !packets.exists(id)) return;
    packets[id].at_risk = 1'b1;
    if (must) packets[id].must_error = 1'b1;
    if (vanish) begin
      packets[id].may_vanish = 1'b1;
      if ($realtime + 6000.0 > risk_until) risk_until = $realtime + 6000.0;
    end
  endfunction

  function automatic void mark_rows(longint low, longint high);
    for (int channel = 0; channel < channel_total; channel++) begin
      foreach (expected_queue[channel][k]) begin
        int id;
        id = expected_queue[channel][k];
        if (packets[id].first_row <= high && packets[id].last_row >= low) mark_packet(id, 1'b0, 1'b1);
      end
    end
  endfunction

  function automatic void mark_all_outstanding();
    for (int channel = 0; channel < channel_total; channel++) begin
      foreach (expected_queue[channel][k]) mark_packet(expected_queue[channel][k], 1'b0, 1'b1);
    end
  endfunction

  // far-end transmitter configuration
  int far_mf = 256;
  bit tx_running = 1'b0;
  longint tx_start_edge = 0;
  longint lane_edges [8];
  int delay_bits [8];
  bit lane_garbage [8];
  bit lane_pause [8];
  logic [7:0] far_mask = 8'hFF;
  int far_min_lanes = 4;

  // far-end transmit state
  logic [66:0] lane_ring [8][RING];
  longint rows_made = 0;
  logic [57:0] scrambler [8];
  logic [31:0] crc32_state [8];
  int disparity [8];

  // stream state
  int burst_packet = -1;
  int burst_words_left = 0;
  int ended_packet = -1;
  logic [3:0] pending_eop = 4'b0000;
  int open_packet [16];
  logic [23:0] crc24_state = 24'hFF_FFFF;
  int idle_run_left = 0;
  longint run_metaframe = -1;
  int run_position = -1;
  int round_robin = 0;
  longint control_words = 0;
  bit risk_open = 1'b0;
  bit risk_tail = 1'b0;
  bit risk_relink = 1'b0;
  bit error_after_gap = 1'b0;

  // traffic configuration
  bit new_packets = 1'b0;
  logic [15:0] traffic_channels = 16'hFFFF;
  int length_min = 256;
  int length_max = 256;
  int align_slot = -1;
  int quiet_low = -1;
  int quiet_high = -1;
  logic [15:0] far_xoff_field = 16'h0000;
  logic [15:0] recent_xoff [8];
  bit honor_xoff = 1'b1;

  // control word corruption
  logic [63:0] corrupt_next = 64'h0;
  logic [1:0] corrupt_header = 2'b00;
  logic [1:0] header_flip = 2'b00;
  bit corrupt_tail = 1'b0;
  int corrupt_burst_words = 0;
  logic [7:0] message_override = 8'h00;
  int override_words = 0;
  logic [7:0] message_script [$];
  longint corrupted_words = 0;
  bit corrupt_announce = 1'b0;
  int keep_announce_slot = -1;
  int keep_announce_position = -1;
  bit kept_announce_sent = 1'b0;

  // skip-word header errors for the BER monitor
  int ber_lane = -1;
  logic [7:0] ber_lanes = 8'h00;

  // lanes whose inversion bit copies header bit 65, so a block cut one bit early always shows an invalid header
  logic [7:0] inversion_by_header = 8'h00;

  // invalid sync headers on one lane: a run of header_run rows in every header_period rows from header_low,
  // never on sync, scrambler-state or diagnostic words
  int header_lane = -1;
  longint header_low = 0;
  longint header_high = 0;
  int header_period = 64;
  int header_run = 0;
  longint headers_spoiled = 0;
  longint header_metaframes = 0;
  longint header_last_metaframe = -1;

  // diagnostic words that fail CRC32, and one lane whose good copy states another mask
  longint diag_fail_low = -1;
  longint diag_fail_high = -1;
  logic [7:0] diag_fail_lanes = 8'h00;
  longint diag_odd_metaframe = -1;
  int diag_odd_lane = 0;
  logic [7:0] diag_odd_mask = 8'h00;
  int control_slot = -1;
  bit lose_restarted = 1'b0;

  // one lane's sync word of one metaframe sent with another header or flipped payload bits
  int sync_lane = -1;
  longint sync_metaframe = -1;
  logic [1:0] sync_header = 2'b10;
  logic [63:0] sync_flip = 64'h0;

  // invalid headers on one lane's data and skip words, one row in every data_header_period, so the stream is intact
  int data_header_lane = -1;
  int data_header_period = 40;

  // what the far end spoiled, for the lanes' error counts: headers by lane, metaframes by metaframe * 8 + lane
  longint spoiled_headers [8];
  bit spoiled_metaframes [longint];

  // a mask of the far end's own choice in the diagnostic words of one metaframe, striped from the next
  longint forced_mask_metaframe = -1;
  logic [7:0] forced_mask = 8'h00;

  // the far end's stream by word index, for the order of the delivered data words
  bit track_stream = 1'b0;
  longint stream_count = 0;
  bit stream_control [longint];
  int stream_slot [longint];
  int stream_lanes [longint];
  longint stream_row [longint];
  longint data_index [logic [63:0]];
  longint unread_metaframe = -1;
  longint stream_last [16];

  // data words sent as zeros in one lane's slot, and the rows from which that lane's slot holds error words
  int zero_lane = -1;
  int error_lane = -1;
  longint error_row = 0;
  bit zero_slot = 1'b0;
  int word_packet = -1;
  bit zero_words [longint];

  // far-end lane-map state
  int far_state = 0;
  int announce_lane = 0;
  longint announce_target = 0;
  int countdown_start = 3;
  int restart_countdown = 3;
  bit far_ack_seen = 1'b0;
  bit far_committed = 1'b0;
  int far_restarts = 0;
  int drop_acks = 0;
  int far_switches = 0;
  longint switch_row = -1;
  int far_rx_message = 0;
  bit announce_from_next_metaframe = 1'b0;
  longint announce_first_metaframe = -1;

  // our transmitter as the far end sees it
  logic [23:0] loop_line [LOOP_DEPTH];
  int loop_index = 0;
  int loop_delay = 150;
  logic [23:0] loop_view;

  initial begin
    for (int lane = 0; lane < lane_total; lane++) begin
      lane_edges[lane] = 0;
      delay_bits[lane] = 0;
      lane_garbage[lane] = 1'b0;
      lane_pause[lane] = 1'b0;
      scrambler[lane] = 58'h0;
      crc32_state[lane] = 32'hFFFF_FFFF;
      disparity[lane] = 0;
      spoiled_headers[lane] = 0;
    end
    for (int channel = 0; channel < channel_total; channel++) open_packet[channel] = -1;
    for (int channel = 0; channel < channel_total; channel++) stream_last[channel] = -1;
    for (int channel = 0; channel < channel_total; channel++) beat_cursor[channel] = 0;
    for (int k = 0; k < 8; k++) recent_xoff[k] = 16'h0000;
    for (int k = 0; k < LOOP_DEPTH; k++) loop_line[k] = 24'h0;
  end

  // the loop carries nothing until the core reset has been asserted: before it a netlist's outputs
  // hold their start values, and core_clk's first fall (from X at time 0) comes before the reset
  bit loop_reset_seen = 1'b0;

  always @(negedge core_clk) begin
    if (core_rst_n === 1'b0) loop_reset_seen = 1'b1;
    loop_line[loop_index] <= loop_reset_seen ? {tx_local_xoff, 2'b00, tx_map_req, tx_map_ack, 1'b0, tx_map_lane}
                                             : 24'h0;
    loop_index <= (loop_index + 1) % LOOP_DEPTH;
    loop_view <= loop_line[(loop_index + LOOP_DEPTH - loop_delay) % LOOP_DEPTH];
  end

  // crc engines
  function automatic logic [23:0] crc24_update(logic [23:0] state, logic [63:0] payload);
    for (int b = payload_top; b >= 0; b--) begin
      logic feedback;
      feedback = state[23] ^ payload[b];
      state = state << 1;
      if (feedback) state ^= CRC24_POLY;
    end
    return state;
  endfunction

  function automatic logic [31:0] crc32_update(logic [31:0] state, logic [65:0] bits);
    for (int b = crc32_top; b >= 0; b--) begin
      logic feedback;
      feedback = state[31] ^ bits[b];
      state = state << 1;
      if (feedback) state ^= CRC32_POLY;
    end
    return state;
  endfunction

  // scrambler, x^58 + x^39 + 1, additive
  function automatic logic [63:0] scramble(int lane, logic [63:0] payload, bit apply);
    logic [57:0] state;
    state = scrambler[lane];
    for (int b = payload_top; b >= 0; b--) begin
      logic out;
      out = state[57] ^ state[38];
      if (apply) payload[b] = payload[b] ^ out;
      state = {state[56:0], out};
    end
    scrambler[lane] = state;
    return payload;
  endfunction

  function automatic logic [2:0] eop_bytes(int length);
    return 3'((length - 1) % 8 + 1);
  endfunction

  function automatic logic [63:0] packet_word(int id, int word);
    logic [63:0] payload;
    int length;
    length = packets[id].length;
    payload = 64'h0;
    for (int b = 0; b < 8; b++) begin
      if (word * 8 + b < length) payload[63 - 8 * b -: 8] = payload_byte(id, word * 8 + b);
    end
    return payload;
  endfunction

  function automatic int active_count(logic [7:0] mask);
    return $countones(mask);
  endfunction

  // lane-map messages of the far end
  function automatic logic [7:0] announce_field(longint metaframe);
    longint countdown;
    if (far_state != 1) return 8'h00;
    if (announce_from_next_metaframe && metaframe < announce_first_metaframe) return 8'h00;
    countdown = announce_target - metaframe;
    if (countdown < 0) countdown = 0;
    if (countdown > 7) countdown = 7;
    return {2'(MSG_ANNOUNCE), 3'(announce_lane), 3'(countdown)};
  endfunction

  function automatic logic [7:0] message_field(longint metaframe);
    logic [7:0] announce;
    logic [7:0] reverse;
    announce = announce_field(metaframe);
    reverse = 8'(far_rx_message);
    if (announce != 0 && reverse != 0) return control_words[1] ? reverse : announce;
    if (announce != 0) return announce;
    return reverse;
  endfunction

  function automatic bit burst_fits(int position, int slot, int words, int lanes);
    int rows;
    if (quiet_low < 0) return 1'b1;
    rows = (words + slot + lanes) / lanes + 1;
    if (position + rows >= quiet_low && position <= quiet_high) return 1'b0;
    return 1'b1;
  endfunction

  function automatic int choose_channel();
    for (int k = 0; k < channel_total; k++) begin
      int channel;
      channel = (round_robin + k) % 16;
      if (!traffic_channels[channel]) continue;
      if (honor_xoff && loop_view[8 + channel]) continue;
      if (open_packet[channel] >= 0 || new_packets) begin
        round_robin = (channel + 1) % 16;
        return channel;
      end
    end
    return -1;
  endfunction

  // data stream of the far end: bursts, control words and CRC24
  function automatic logic [65:0] stream_word(longint row, int slot, int position, int lanes);
    logic [63:0] payload;
    logic [63:0] word;
    int next_packet;
    int next_words;
    int channel;
    bit burst;
    bit start;
    logic [7:0] field;
    longint metaframe;
    bit lossy;

    metaframe = row / far_mf;
    word_packet = -1;

    if (burst_words_left > 0) begin
      int id;
      id = burst_packet;
      payload = packet_word(id, packets[id].words_sent);
      if (zero_slot) begin
        payload = 64'h0;
        zero_words[64'(id) * 1024 + 64'(packets[id].words_sent)] = 1'b1;
      end
      word_packet = id;
      packets[id].words_sent++;
      burst_words_left--;
      crc24_state = crc24_update(crc24_state, payload);
      if (risk_open || risk_relink) mark_packet(id, 1'b0, 1'b1);
      if (burst_words_left == 0) begin
        if (packets[id].words_sent * 8 >= packets[id].length) begin
          ended_packet = id;
          pending_eop = {1'b1, eop_bytes(packets[id].length)};
          open_packet[packets[id].channel] = -1;
        end else begin
          ended_packet = -1;
          pending_eop = 4'b0000;
        end
      end
      return {2'b01, payload};
    end

    // next burst or idle
    next_packet = -1;
    next_words = 0;
    burst = 1'b0;
    start = 1'b0;
    channel = 0;
    if (idle_run_left == 0 && message_field(metaframe) != 0 && run_metaframe != metaframe) begin
      if (run_position < 0 || (position == run_position && slot == 0)) begin
        idle_run_left = 8;
        run_metaframe = metaframe;
      end
    end
    if (idle_run_left > 0) begin
      idle_run_left--;
    end else if (align_slot < 0 || slot == align_slot) begin
      channel = choose_channel();
      if (channel >= 0) begin
        int remaining;
        if (open_packet[channel] >= 0) begin
          next_packet = open_packet[channel];
        end else begin
          next_packet = next_packet_id;
        end
        if (open_packet[channel] >= 0) begin
          remaining = (packets[next_packet].length + 7) / 8 - packets[next_packet].words_sent;
        end else begin
          remaining = 0;
        end
        if (open_packet[channel] < 0) begin
          int length;
          length = rand_range(length_min, length_max);
          remaining = (length + 7) / 8;
          next_words = remaining > 32 ? 32 : remaining;
          if (burst_fits(position, slot, next_words, lanes)) begin
            packet_t record;
            record.channel = channel;
            record.length = length;
            record.words_sent = 0;
            record.first_row = row;
            record.last_row = 64'h7FFF_FFFF_FFFF_FFFF;
            record.at_risk = risk_open || risk_relink;
            record.must_error = 1'b0;
            record.may_vanish = risk_open || risk_relink;
            record.offset = 0;
            packets[next_packet] = record;
            expected_queue[channel].push_back(next_packet);
            if (verbose) $display("TXPKT %0d %0d %0d", next_packet, channel, length);
            next_packet_id++;
            packets_created++;
            open_packet[channel] = next_packet;
            start = 1'b1;
            burst = 1'b1;
          end else begin
            next_packet = -1;
          end
        end else begin
          next_words = remaining > 32 ? 32 : remaining;
          if (burst_fits(position, slot, next_words, lanes)) begin
            burst = 1'b1;
          end else begin
            next_packet = -1;
          end
        end
      end
    end

    if (message_script.size() > 0) field = message_script.pop_front();
    else field = override_words > 0 ? message_override : message_field(metaframe);
    if (burst) control_slot = slot;
    word = {1'b1, burst, start, pending_eop, 1'b0, far_xoff_field, burst ? 8'(channel) : 8'h00, field, 24'h0};
    crc24_state = crc24_update(crc24_state, word);
    word[23:0] = ~crc24_state;
    crc24_state = 24'hFF_FFFF;
    control_words++;

    if (ended_packet >= 0) packets[ended_packet].last_row = row;

    // corruption after the crc, so the receiver sees a crc24 failure
    if (override_words > 0) override_words--;
    if ((corrupt_next != 0 || corrupt_header != 0) && burst) begin
      // a flipped header, type or channel bit can send the burst elsewhere or drop it as data outside a burst
      // bit 63 is not checked, so with bit 63 flipped the word still ends its span and the next control word passes
      lossy = corrupt_header != 0 || corrupt_next[62] || corrupt_next[35:32] != 0;
      word ^= corrupt_next;
      corrupt_tail = corrupt_header != 0 || corrupt_next == 64'hFFFF_FFFF_FFFF_FFFF;
      corrupt_next = 64'h0;
      header_flip = corrupt_header;
      corrupt_header = 2'b00;
      corrupt_burst_words = next_words;
      note($sformatf("far end: corrupted control word in row %0d slot %0d, burst of %0d words follows", row, slot, next_words));
      note_corruption(row, burst ? next_packet : -1, lossy);
    end else if (corrupt_tail) begin
      corrupt_tail = 1'b0;
      mark_packet(ended_packet, 1'b0, 1'b1);
      mark_packet(next_packet, 1'b0, 1'b1);
      for (int channel = 0; channel < channel_total; channel++) mark_packet(open_packet[channel], 1'b0, 1'b1);
    end else if (corrupt_announce && field[7:6] == 2'(MSG_ANNOUNCE)) begin
      if (!kept_announce_sent && (keep_announce_slot == -2 ||
          (keep_announce_slot >= 0 && slot == keep_announce_slot && position == keep_announce_position))) begin
        kept_announce_sent = 1'b1;
        note($sformatf("far end: only good ANNOUNCE copy at metaframe %0d position %0d slot %0d countdown %0d",
                       metaframe, position, slot, field[2:0]));
      end else begin
        word[31:24] = 8'h00;
        note_corruption(row, burst ? next_packet : -1, 1'b0);
      end
    end

    // the first control word after a failed lane leaves the map still checks a span that held its error words
    if (risk_open || risk_tail) begin
      mark_packet(ended_packet, 1'b0, 1'b1);
      mark_packet(next_packet, 1'b0, 1'b1);
      risk_tail = 1'b0;
    end

    ended_packet = -1;
    pending_eop = 4'b0000;
    if (burst) begin
      burst_packet = next_packet;
      burst_words_left = next_words;
    end
    if (header_flip != 0) begin
      logic [1:0] flip;
      flip = header_flip;
      header_flip = 2'b00;
      return {2'b10 ^ flip, word};
    end
    return {2'b10, word};
  endfunction

  function automatic void note_corruption(longint row, int next_id, bit lossy);
    corrupted_words++;
    mark_packet(ended_packet, 1'b1, lossy);
    mark_packet(next_id, 1'b1, lossy);
    for (int channel = 0; channel < channel_total; channel++) mark_packet(open_packet[channel], 1'b1, lossy);
  endfunction

  // metaframe boundary at the far end
  function automatic void far_boundary(longint metaframe);
    if (far_state == 1) begin
      if (metaframe == announce_target && far_committed) begin
        far_mask[announce_lane] = 1'b0;
        far_state = 0;
        far_switches++;
        switch_row = rows_made;
        align_slot = -1;
        corrupt_announce = 1'b0;
        risk_tail = risk_open;
        risk_open = 1'b0;
        note($sformatf("far end: switched to mask %02h at metaframe %0d (row %0d)", far_mask, metaframe, rows_made));
      end else if (announce_target - metaframe <= 1 && !far_committed) begin
        if (far_ack_seen) begin
          far_committed = 1'b1;
          note($sformatf("far end: committed removal of lane %0d at metaframe %0d", announce_lane, announce_target));
        end else begin
          announce_target = metaframe + restart_countdown;
          far_restarts++;
          corrupt_announce = lose_restarted;
          if (lose_restarted) keep_announce_slot = -1;
          if (drop_acks > 0) drop_acks--;
          note($sformatf("far end: no ACK, countdown restarted, target %0d", announce_target));
        end
      end
    end
  endfunction

  // far end hears our transmitter's REQ and ACK
  function automatic void far_listen(longint metaframe);
    bit request;
    bit acknowledge;
    int lane;
    request = loop_view[5];
    acknowledge = loop_view[4];
    lane = int'(loop_view[2:0]);
    if (far_state == 0 && request && far_mask[lane] && active_count(far_mask) > far_min_lanes) begin
      far_state = 1;
      announce_lane = lane;
      far_ack_seen = 1'b0;
      far_committed = 1'b0;
      announce_first_metaframe = metaframe + (announce_from_next_metaframe ? 1 : 0);
      announce_target = announce_first_metaframe + countdown_start;
      note($sformatf("far end: REQ(%0d) heard, ANNOUNCE with target metaframe %0d", lane, announce_target));
    end
    if (far_state == 1 && acknowledge && lane == announce_lane && !far_ack_seen && !far_committed) begin
      if (drop_acks > 0) begin
      end else begin
        far_ack_seen = 1'b1;
        note($sformatf("far end: ACK(%0d) heard", lane));
      end
    end
  endfunction

  logic [7:0] mask_next;

  // one row: a word for every lane at the same metaframe position
  function automatic void make_row();
    longint row;
    longint metaframe;
    int position;
    int slot;
    int lanes;
    row = rows_made;
    metaframe = row / far_mf;
    position = int'(row % far_mf);
    if (position == 0) far_boundary(metaframe);
    if (position == 0 && forced_mask_metaframe >= 0 && metaframe == forced_mask_metaframe + 1) far_mask = forced_mask;
    far_listen(metaframe);
    lanes = active_count(far_mask);
    slot = 0;
    if (position == far_mf - 1) begin
      mask_next = far_mask;
      if (far_state == 1 && far_committed && announce_target == metaframe + 1) mask_next[announce_lane] = 1'b0;
      if (metaframe == forced_mask_metaframe) mask_next = forced_mask;
    end
    for (int lane = 0; lane < lane_total; lane++) begin
      logic [1:0] header;
      logic [63:0] payload;
      logic [65:0] word;
      bit apply;
      bit invert;
      int balance;
      apply = 1'b1;
      header = 2'b10;
      if (position == 0) begin
        payload = SYNC_WORD;
        crc32_state[lane] = 32'hFFFF_FFFF;
        crc32_state[lane] = crc32_update(crc32_state[lane], {header, payload});
        apply = 1'b0;
        payload = scramble(lane, payload, 1'b0);
        if (lane == sync_lane && metaframe == sync_metaframe) begin
          header = sync_header;
          payload ^= sync_flip;
          spoiled_metaframes[metaframe * 8 + lane] = 1'b1;
          if (header == 2'b00 || header == 2'b11) spoiled_headers[lane]++;
          note($sformatf("far end: sync word of lane %0d in metaframe %0d sent with header %b, payload %016h",
                         lane, metaframe, header, payload));
        end
      end else if (position == 1) begin
        crc32_state[lane] = crc32_update(crc32_state[lane], {header, 6'b001010, 58'h0});
        void'(scramble(lane, 64'h0, 1'b0));
        payload = {6'b001010, scrambler[lane]};
      end else if (position == 2) begin
        payload = SKIP_WORD;
        crc32_state[lane] = crc32_update(crc32_state[lane], {header, payload});
        payload = scramble(lane, payload, 1'b1);
        if (lane == ber_lane || ber_lanes[lane]) header = 2'b00;
      end else if (position == far_mf - 1) begin
        payload = {6'b011001, 16'h0000, mask_next, 1'b1, 1'b1, 32'h0};
        if (metaframe == diag_odd_metaframe && lane == diag_odd_lane) payload[41:34] = diag_odd_mask;
        crc32_state[lane] = crc32_update(crc32_state[lane], {header, payload});
        payload[31:0] = ~crc32_state[lane];
        if (metaframe >= diag_fail_low && metaframe <= diag_fail_high && diag_fail_lanes[lane]) payload[0] = ~payload[0];
        payload = scramble(lane, payload, 1'b1);
      end else begin
        if (far_mask[lane]) begin
          zero_slot = lane == zero_lane;
          word = stream_word(row, slot, position, lanes);
          if (lane == error_lane && row >= error_row && word_packet >= 0) mark_packet(word_packet, 1'b1, 1'b0);
          if (track_stream) begin
            stream_control[stream_count] = word[65:64] == 2'b10;
            stream_slot[stream_count] = slot;
            stream_lanes[stream_count] = lanes;
            stream_row[stream_count] = row;
            if (word[65:64] == 2'b01) data_index[word[63:0]] = stream_count;
            stream_count++;
          end
          slot++;
        end else begin
          logic [63:0] idle;
          idle = {1'b1, 1'b0, 1'b0, 4'b0000, 1'b0, far_xoff_field, 8'h00, 8'h00, 24'h0};
          idle[23:0] = ~crc24_update(24'hFF_FFFF, idle);
          word = {2'b10, idle};
        end
        header = word[65:64];
        payload = word[63:0];
        crc32_state[lane] = crc32_update(crc32_state[lane], {header, payload});
        payload = scramble(lane, payload, 1'b1);
      end

      // the crc32 above covers the good header, so every metaframe with a spoiled header fails its check
      if (lane == header_lane && row >= header_low && row < header_high && position >= 2 && position <= far_mf - 2
          && (row - header_low) % header_period < header_run) begin
        header = row[0] ? 2'b11 : 2'b00;
        headers_spoiled++;
        if (metaframe != header_last_metaframe) header_metaframes++;
        header_last_metaframe = metaframe;
      end

      // data words stay data words with header 2'b00, and control words are left alone
      if (lane == data_header_lane && row % data_header_period == 0
          && (position == 2 || (position > 2 && position < far_mf - 1 && header == 2'b01))) begin
        if (header != 2'b00) spoiled_headers[lane]++;
        header = 2'b00;
        spoiled_metaframes[metaframe * 8 + lane] = 1'b1;
      end

      // running disparity by inversion of the payload
      balance = 2 * $countones(payload) - 64;
      invert = (disparity[lane] > 0 && balance > 0) || (disparity[lane] < 0 && balance < 0);
      if (inversion_by_header[lane]) invert = header[1];
      if (invert) begin
        payload = ~payload;
        balance = -balance;
      end
      disparity[lane] += balance;
      lane_ring[lane][row % RING] = {invert, header, payload};
    end
    rows_made++;
  endfunction

  // serializers, rx_data[31] earliest
  logic [31:0] lane_word [8];

  // rows are made ahead of every lane's next two edges, in one place so the generator is built once, on lane 0's
  // clock or on lane 2's while lane 0 is stopped
  wire generator_clock = rx_clk_run[0] ? rx_clk_raw[0] : rx_clk_raw[2];

  always @(posedge generator_clock) begin
    longint need;
    longint lane_need;
    if (tx_running) begin
      need = 0;
      for (int lane = 0; lane < lane_total; lane++) begin
        lane_need = (32 * (lane_edges[lane] + 3 - tx_start_edge) - delay_bits[lane] + 31) / 67;
        if (lane_need > need) need = lane_need;
      end
      while (rows_made <= need) make_row();
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_serializer
    always @(posedge rx_clk_raw[lane]) begin
      if (lane_pause[lane] && !rx_clk_enable[lane]) delay_bits[lane] += 32;
    end

    always @(negedge rx_clk_raw[lane]) begin
      logic [31:0] bits;
      longint base;
      lane_edges[lane]++;
      bits = rand32();
      if (tx_running && lane_edges[lane] >= tx_start_edge && !lane_garbage[lane]) begin
        base = 32 * (lane_edges[lane] - tx_start_edge) - delay_bits[lane];
        if ((base + 31) / 67 >= rows_made) fail($sformatf("lane %0d overtook the row generator", lane));
        for (int j = 0; j < word_bits; j++) begin
          longint position;
          position = base + j;
          if (position >= 0) bits[31 - j] = lane_ring[lane][(position / 67) % RING][66 - int'(position % 67)];
        end
      end
      lane_word[lane] <= bits;
    end
    assign rx_data[32 * lane +: 32] = lane_word[lane];
  end

  function automatic longint lane_row(int lane);
    return (32 * (lane_edges[lane] - tx_start_edge) - delay_bits[lane]) / 67;
  endfunction

  task automatic tx_start();
    for (int lane = 0; lane < lane_total; lane++) begin
      scrambler[lane] = {26'(rand32()), rand32()} | 58'h1;
      disparity[lane] = 0;
    end
    tx_start_edge = lane_edges[0] + 4;
    tx_running = 1'b1;
  endtask

  // output bus
  real last_gbps = 0.0;
  bit axi_awvalid_seen = 1'b0;
  int ready_mode = 0;
  int ready_percent = 100;
  bit held_valid = 1'b0;
  logic [255:0] held_data;
  logic [16:0] held_side;
  logic [7:0] assembly [256][$];
  bit assembly_open [256];
  longint beats_accepted = 0;
  longint payload_bytes = 0;
  bit measuring = 1'b0;
  real measure_start = 0.0;
  longint measure_bytes = 0;
  longint measure_beats = 0;
  longint measure_cycles = 0;
  longint core_cycles = 0;
  bit output_quiet = 1'b0;
  int cycles_since_reset = 0;
  bit stale_beat = 1'b0;
  bit peer_xoff_all_seen = 1'b0;
  logic [15:0] xoff_seen_local = 16'h0;

  // bytes of an errored piece past the packet's end are the padding of its last word
  function automatic bit piece_matches(int channel, int id, int start, int count);
    int length;
    length = packets[id].length;
    if (count <= 0 || start + count > (length + 7) / 8 * 8) return 1'b0;
    for (int b = 0; b < count && start + b < length; b++) begin
      if (assembly[channel][b] != packet_byte(id, start + b)) return 1'b0;
    end
    return 1'b1;
  endfunction

  int spanning_clean = 0;

  // a packet without pkt_error is an expected packet whole; one with pkt_error is the next piece of a packet at risk
  function automatic void deliver(int channel, bit error, bit loose_last);
    int size;
    size = assembly[channel].size();
    if (channel > 15) begin
      if (error && $realtime < risk_until) begin
        packets_errored++;
        return;
      end
      fail($sformatf("packet on channel %0d, %0d bytes, error %0d", channel, size, error));
      return;
    end
    for (int k = 0; k < expected_queue[channel].size(); k++) begin
      int id;
      int count;
      bit matched;
      id = expected_queue[channel][k];
      count = size;
      if (error) begin
        matched = piece_matches(channel, id, packets[id].offset, count);
        if (!matched && loose_last) begin
          count = size - 1;
          matched = piece_matches(channel, id, packets[id].offset, count);
        end
      end else begin
        matched = packets[id].offset == 0 && size == packets[id].length && piece_matches(channel, id, 0, size);
      end
      if (!matched) continue;
      for (int j = 0; j < k; j++) begin
        int lost;
        lost = expected_queue[channel].pop_front();
        if (!packets[lost].may_vanish)
          fail($sformatf("packet %0d on channel %0d (%0d bytes, rows %0d to %0d, %0d bytes delivered) lost, packet %0d arrived",
                         lost, channel, packets[lost].length, packets[lost].first_row, packets[lost].last_row,
                         packets[lost].offset, id));
        packets_lost++;
      end
      if (error) begin
        if (!packets[id].at_risk)
          fail($sformatf("packet %0d on channel %0d (rows %0d to %0d) delivered with the error flag, no error was sent",
                         id, channel, packets[id].first_row, packets[id].last_row));
        packets_errored++;
        packets[id].offset += count;
        if (packets[id].offset >= packets[id].length) void'(expected_queue[channel].pop_front());
      end else begin
        if (packets[id].must_error)
          fail($sformatf("packet %0d on channel %0d crossed a failed control word or a failed lane's slot and has no error flag", id, channel));
        if (switch_row >= 0 && packets[id].first_row < switch_row && packets[id].last_row >= switch_row + 3) spanning_clean++;
        void'(expected_queue[channel].pop_front());
        packets_delivered++;
      end
      return;
    end
    if (error && $realtime < risk_until) begin
      packets_errored++;
      return;
    end
    if (expected_queue[channel].size() == 0) begin
      fail($sformatf("unexpected packet on channel %0d, %0d bytes, error %0d", channel, size, error));
    end else begin
      int id;
      id = expected_queue[channel][0];
      fail($sformatf("packet on channel %0d (%0d bytes, error %0d) matches no expected packet; next expected %0d of %0d bytes, %0d delivered, rows %0d to %0d, at risk %0d",
                     channel, size, error, id, packets[id].length, packets[id].offset, packets[id].first_row, packets[id].last_row,
                     packets[id].at_risk));
    end
  endfunction

  // the stream may break only where a control word ends a burst, or between rows where a gap of whole rows lies
  function automatic bit stream_break_after(longint index);
    if (stream_control.exists(index + 1) && stream_control[index + 1]) return 1'b1;
    return stream_slot[index] == stream_lanes[index] - 1;
  endfunction

  function automatic bit stream_break_before(longint index);
    if (stream_control.exists(index - 1) && stream_control[index - 1]) return 1'b1;
    return stream_slot[index] == 0;
  endfunction

  // every data word of a packet, with pkt_error or without, is the next word of the far end's stream after the
  // packet's previous one, or follows it across such a break
  function automatic void check_stream_beat(int channel, int bytes);
    int words;
    if (channel > 15) return;
    if (pkt_sop) stream_last[channel] = -1;
    words = (bytes + 7) / 8;
    for (int w = 0; w < words; w++) begin
      logic [63:0] value;
      longint index;
      value = pkt_data[255 - 64 * w -: 64];
      if (bytes % 8 != 0 && w == words - 1) value &= ~(64'hFFFF_FFFF_FFFF_FFFF >> (8 * (bytes % 8)));
      index = -1;
      if (data_index.exists(pkt_data[255 - 64 * w -: 64])) index = data_index[pkt_data[255 - 64 * w -: 64]];
      else if (data_index.exists(value)) index = data_index[value];
      if (index < 0) begin
        // the padding byte of a one-byte closing beat
        if (pkt_eop && pkt_error && pkt_empty == 5'd31) break;
        fail($sformatf("channel %0d: word %016h of a beat with pkt_error %0d was never sent as a data word",
                       channel, pkt_data[255 - 64 * w -: 64], pkt_error));
        stream_last[channel] = -1;
        continue;
      end
      if (stream_row[index] / far_mf == unread_metaframe)
        fail($sformatf("channel %0d, pkt_error %0d: stream word %0d of row %0d delivered, metaframe %0d must not be destriped",
                       channel, pkt_error, index, stream_row[index], unread_metaframe));
      if (stream_last[channel] < 0) begin
        if (pkt_sop && w == 0 && !stream_break_before(index))
          fail($sformatf("channel %0d: packet starts with stream word %0d (slot %0d of %0d) inside a burst", channel,
                         index, stream_slot[index], stream_lanes[index]));
      end else if (index != stream_last[channel] + 1) begin
        if (index <= stream_last[channel] || !stream_break_after(stream_last[channel]) || !stream_break_before(index))
          fail($sformatf("channel %0d, pkt_error %0d: stream word %0d (slot %0d of %0d) follows word %0d (slot %0d of %0d) in a packet",
                         channel, pkt_error, index, stream_slot[index], stream_lanes[index], stream_last[channel],
                         stream_slot[stream_last[channel]], stream_lanes[stream_last[channel]]));
      end
      stream_last[channel] = index;
    end
    if (pkt_eop) begin
      if (stream_last[channel] >= 0 && !stream_break_after(stream_last[channel]))
        fail($sformatf("channel %0d, pkt_error %0d: packet ends on stream word %0d (slot %0d of %0d) inside a burst", channel,
                       pkt_error, stream_last[channel], stream_slot[stream_last[channel]], stream_lanes[stream_last[channel]]));
      stream_last[channel] = -1;
    end
  endfunction

  // beats counted against the packets sent, for a buffer that drops beats: every beat delivered is the next or a
  // later expected beat of its channel, whole and without pkt_error
  bit beat_count_only = 1'b0;
  int beat_cursor [16];
  longint beats_skipped = 0;

  function automatic bit beat_matches(int id, int beat, int bytes);
    for (int b = 0; b < bytes; b++) begin
      if (pkt_data[255 - 8 * b -: 8] != payload_byte(id, 32 * beat + b)) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void count_beat(int channel);
    if (channel > 15) begin
      fail($sformatf("beat on channel %0d", channel));
      return;
    end
    while (expected_queue[channel].size() > 0) begin
      int id;
      int beats;
      int beat;
      int bytes;
      bit last;
      bit matched;
      id = expected_queue[channel][0];
      beats = (packets[id].length + 31) / 32;
      beat = beat_cursor[channel];
      last = beat == beats - 1;
      bytes = last ? packets[id].length - 32 * beat : 32;
      matched = pkt_sop == (beat == 0) && pkt_eop == last && !pkt_error && (!last || int'(pkt_empty) == 32 - bytes)
                && beat_matches(id, beat, bytes);
      if (!matched) beats_skipped++;
      beat_cursor[channel]++;
      if (beat_cursor[channel] == beats) begin
        void'(expected_queue[channel].pop_front());
        beat_cursor[channel] = 0;
      end
      if (matched) return;
    end
    fail($sformatf("beat on channel %0d (sop %0d eop %0d empty %0d error %0d) matches no expected beat", channel, pkt_sop,
                   pkt_eop, pkt_empty, pkt_error));
  endfunction

  function automatic void accept_beat();
    int channel;
    int bytes;
    channel = int'(pkt_channel);
    beats_accepted++;
    if (pkt_channel > 15 && !($realtime < risk_until)) fail($sformatf("beat on channel %0d, the far end uses 16", pkt_channel));
    if (!pkt_eop && pkt_empty != 0) fail($sformatf("pkt_empty %0d on a beat without EOP", pkt_empty));
    if (!pkt_eop && pkt_error) fail("pkt_error on a beat without EOP");
    if (beat_count_only) begin
      count_beat(channel);
      return;
    end
    if (track_stream) check_stream_beat(channel, pkt_eop ? 32 - int'(pkt_empty) : 32);
    if (pkt_sop) begin
      if (assembly_open[channel]) fail($sformatf("SOP on channel %0d with a packet open", channel));
      assembly[channel].delete();
      assembly_open[channel] = 1'b1;
    end else if (!assembly_open[channel]) begin
      fail($sformatf("beat without SOP on channel %0d with no packet open", channel));
      assembly[channel].delete();
      assembly_open[channel] = 1'b1;
    end
    bytes = pkt_eop ? 32 - int'(pkt_empty) : 32;
    for (int b = 0; b < bytes; b++) assembly[channel].push_back(pkt_data[255 - 8 * b -: 8]);
    payload_bytes += bytes;
    if (measuring) begin
      measure_bytes += bytes;
      measure_beats++;
    end
    if (pkt_eop) begin
      if (error_after_gap && !pkt_error) fail($sformatf("first packet after the realignment (channel %0d) has no pkt_error", channel));
      error_after_gap = 1'b0;
      deliver(channel, pkt_error, pkt_error && pkt_empty == 5'd31);
      assembly[channel].delete();
      assembly_open[channel] = 1'b0;
    end
  endfunction

  function automatic void clear_assembly();
    for (int channel = 0; channel < 256; channel++) begin
      assembly[channel].delete();
      assembly_open[channel] = 1'b0;
    end
    held_valid = 1'b0;
  endfunction

  function automatic bit xoff_known(logic [15:0] value);
    if (value == 16'hFFFF) return 1'b1;
    for (int k = 0; k < 8; k++) if (recent_xoff[k] == value) return 1'b1;
    return 1'b0;
  endfunction

  always @(negedge core_clk) begin
    bit ready;
    core_cycles++;
    if (measuring) measure_cycles++;
    case (ready_mode)
      0: ready = 1'b1;
      1: ready = 1'b0;
      default: ready = (rand_range(0, 99) < ready_percent);
    endcase
    pkt_ready = ready;
    xoff_seen_local |= tx_local_xoff;
    if (tx_peer_xoff == 16'hFFFF) peer_xoff_all_seen = 1'b1;
    if (core_rst_n !== 1'b1) begin
      output_quiet = 1'b1;
      cycles_since_reset = 0;
    end else begin
      cycles_since_reset++;
      if (tx_link_up === 1'b1 && cycles_since_reset > 8) output_quiet = 1'b0;
    end
    if (core_rst_n === 1'b1 && output_quiet && pkt_valid !== 1'b0) begin
      fail($sformatf("pkt_valid high %0d cycles after a core reset, before the link came up again", cycles_since_reset));
      stale_beat = 1'b1;
    end else begin
      stale_beat = 1'b0;
    end
    if (core_rst_n !== 1'b1) begin
      if (pkt_valid !== 1'b0) fail("pkt_valid high during core reset");
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0) fail("an AXI ready is high during core reset");
      if (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0) fail("an AXI response valid is high during core reset");
      clear_assembly();
    end else if ($time > 0) begin
      if (!xoff_known(tx_peer_xoff))
        fail($sformatf("tx_peer_xoff %04h was never sent in a good control word", tx_peer_xoff));
      if (held_valid) begin
        if (pkt_valid !== 1'b1) fail("pkt_valid fell before the beat was accepted");
        else if (pkt_data !== held_data || {pkt_sop, pkt_eop, pkt_empty, pkt_channel, pkt_error} !== held_side)
          fail("output beat changed while pkt_ready was low");
      end
      if (pkt_valid === 1'b1 && ready && !stale_beat) accept_beat();
      held_valid = (pkt_valid === 1'b1) && !ready;
      held_data = pkt_data;
      held_side = {pkt_sop, pkt_eop, pkt_empty, pkt_channel, pkt_error};
    end
  end

  // AXI4-Lite master on the cfg_clk edges that cfg_phase marks
  initial begin
    axi_awaddr = 12'h0;
    axi_awvalid = 1'b0;
    axi_wdata = 32'h0;
    axi_wstrb = 4'h0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_araddr = 12'h0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
  end

  // the negedge before a cfg_clk rising edge: handshakes seen here complete on that edge
  task automatic cfg_before_edge();
    do @(negedge core_clk); while (cfg_phase !== 1'b1);
  endtask

  // the negedge after a cfg_clk rising edge: the master changes its outputs here
  task automatic cfg_after_edge();
    do @(negedge core_clk); while (cfg_phase !== 1'b0);
  endtask

  int core_resets = 0;

  always @(negedge core_rst_n) core_resets++;

  // a core reset aborts the transaction, as the slave withdraws its response
  task automatic axi_write_strobe(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                  output logic [1:0] response);
    bit address_done;
    bit data_done;
    int resets;
    address_done = 1'b0;
    data_done = 1'b0;
    response = 2'b11;
    cfg_after_edge();
    resets = core_resets;
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    while (!(address_done && data_done)) begin
      cfg_before_edge();
      if (axi_awvalid && axi_awready) address_done = 1'b1;
      if (axi_wvalid && axi_wready) data_done = 1'b1;
      cfg_after_edge();
      if (address_done) axi_awvalid = 1'b0;
      if (data_done) axi_wvalid = 1'b0;
      if (core_resets != resets) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_bready = 1'b0;
        return;
      end
    end
    forever begin
      cfg_before_edge();
      if (axi_bvalid) break;
      if (core_resets != resets) begin
        axi_bready = 1'b0;
        return;
      end
    end
    response = axi_bresp;
    cfg_after_edge();
    axi_bready = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    axi_write_strobe(address, data, 4'hF, response);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int resets;
    data = 32'h0;
    response = 2'b11;
    cfg_after_edge();
    resets = core_resets;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    forever begin
      cfg_before_edge();
      if (axi_arready) break;
      if (core_resets != resets) begin
        axi_arvalid = 1'b0;
        axi_rready = 1'b0;
        return;
      end
    end
    cfg_after_edge();
    axi_arvalid = 1'b0;
    forever begin
      cfg_before_edge();
      if (axi_rvalid) break;
      if (core_resets != resets) begin
        axi_rready = 1'b0;
        return;
      end
    end
    data = axi_rdata;
    response = axi_rresp;
    cfg_after_edge();
    axi_rready = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response != 2'b00) fail($sformatf("write to %03h answered %0d", address, response));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response != 2'b00) fail($sformatf("read of %03h answered %0d", address, response));
  endtask


  // the rest of a run means nothing once the link is lost for good
  task automatic stop_run();
    report();
    $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // configuration that a core reset clears
  logic [31:0] ber_setting = 32'h0010_0061;

  task automatic configure();
    link_down_allowed = 1'b1;
    if (far_mf != 256) begin
      write_register(REG_CONTROL, 32'h0);
      write_register(REG_METAFRAME, 32'(far_mf - 1));
      write_register(REG_CONTROL, 32'h1);
    end
    if (ber_setting != 32'h0010_0061) write_register(REG_BER, ber_setting);
  endtask

  task automatic apply_resets();
    // at time zero the resets start released for a moment, so that their assertion is an edge,
    // which clears the reset synchronizers of a netlist whose flops start at random values; the
    // moment is one picosecond, ahead of the first core_clk edge, and the output checks leave it
    // out (a delay of #1 is a nanosecond in this timescale, which let the first falling edge, at
    // 0.94 ns, check outputs that no reset had cleared yet)
    if ($time == 0) begin
      core_rst_n = 1'b1;
      rx_rst_n = 8'hFF;
      #0.001;
    end
    core_rst_n = 1'b0;
    rx_rst_n = 8'h00;
    pkt_ready = 1'b1;
    repeat (8) @(negedge core_clk);
    rx_rst_n = 8'hFF;
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (8) @(negedge core_clk);
  endtask

  task automatic wait_link(real limit_ns);
    real start;
    logic [31:0] status;
    start = $realtime;
    while (tx_link_up !== 1'b1) begin
      @(negedge core_clk);
      if ($realtime - start > limit_ns) begin
        fail("tx_link_up did not rise");
        read_register(REG_LINK_STATUS, status);
        note($sformatf("LINK_STATUS %08h", status));
        read_register(REG_LANE_LOCK, status);
        note($sformatf("LANE_LOCK %08h", status));
        read_register(REG_METAFRAME, status);
        note($sformatf("METAFRAME %08h", status));
        stop_run();
      end
    end
    forever begin
      read_register(REG_LINK_STATUS, status);
      if (status[9] && status[8]) break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("link not aligned, LINK_STATUS %08h", status));
        stop_run();
      end
    end
    note($sformatf("link up and aligned, LINK_STATUS %08h", status));
    link_down_allowed = 1'b0;
  endtask

  task automatic bring_up(int metaframe, real limit_ns);
    far_mf = metaframe;
    apply_resets();
    configure();
    tx_start();
    wait_link(limit_ns);
  endtask

  // a core reset pulse of the minimum length, from a random point of the cycle
  task automatic core_reset_pulse();
    #(real'(rand_range(10, 930)) / 1000.0);
    note("core reset");
    core_rst_n = 1'b0;
    #(CORE_PERIOD);
    core_rst_n = 1'b1;
  endtask

  task automatic check_after_core_reset();
    repeat (6) @(negedge core_clk);
    if (tx_link_up !== 1'b0) fail("tx_link_up is not 0 after a core reset");
    if (tx_map_req !== 1'b0 || tx_map_ack !== 1'b0 || tx_map_lane !== 3'd0) fail("tx_map outputs are not 0 after a core reset");
    if (tx_peer_map_req !== 1'b0 || tx_peer_map_ack !== 1'b0) fail("tx_peer_map outputs are not 0 after a core reset");
    if (tx_peer_xoff !== 16'hFFFF) fail($sformatf("tx_peer_xoff %04h after a core reset", tx_peer_xoff));
    if (tx_local_xoff !== 16'h0000) fail($sformatf("tx_local_xoff %04h after a core reset", tx_local_xoff));
  endtask

  // after a core reset the link comes back by itself; what was in flight may be lost
  // the first control word after alignment checks a span cut by it, so the burst after it may carry the error
  task automatic relink(real limit_ns);
    mark_all_outstanding();
    risk_relink = 1'b1;
    configure();
    wait_link(limit_ns);
    mark_all_outstanding();
    clear_relink_risk();
  endtask

  task automatic clear_relink_risk();
    fork
      begin
        repeat (200) @(negedge core_clk);
        risk_relink = 1'b0;
      end
    join_none
  endtask

  task automatic rx_reset_pulse(int lane);
    #(real'(rand_range(0, 1240)) / 1000.0);
    note($sformatf("reset of lane %0d", lane));
    rx_rst_n[lane] = 1'b0;
    #(2.0 * RX_HALF);
    rx_rst_n[lane] = 1'b1;
  endtask

  task automatic start_traffic();
    new_packets = 1'b1;
  endtask

  function automatic void set_far_xoff(logic [15:0] value);
    for (int k = 7; k > 0; k--) recent_xoff[k] = recent_xoff[k - 1];
    recent_xoff[0] = value;
    far_xoff_field = value;
  endfunction

  // stop new packets, let open ones finish, and wait for every expected packet
  task automatic drain(real limit_ns);
    real start;
    int outstanding;
    int risky;
    new_packets = 1'b0;
    start = $realtime;
    forever begin
      outstanding = 0;
      risky = 0;
      for (int channel = 0; channel < channel_total; channel++) begin
        foreach (expected_queue[channel][k]) begin
          if (packets[expected_queue[channel][k]].may_vanish) risky++;
          else outstanding++;
        end
      end
      if (outstanding == 0 && ($realtime - start > 1500.0 || risky == 0)) break;
      if ($realtime - start > limit_ns) begin
        for (int channel = 0; channel < channel_total; channel++) begin
          if (expected_queue[channel].size() > 0) begin
            int id;
            id = expected_queue[channel][0];
            fail($sformatf("channel %0d: %0d packets never delivered, first %0d (%0d bytes, %0d delivered, rows %0d to %0d, at risk %0d)",
                           channel, expected_queue[channel].size(), id, packets[id].length, packets[id].offset,
                           packets[id].first_row, packets[id].last_row, packets[id].at_risk));
          end
        end
        return;
      end
      repeat (64) @(negedge core_clk);
    end
    for (int channel = 0; channel < channel_total; channel++) begin
      foreach (expected_queue[channel][k]) begin
        packets.delete(expected_queue[channel][k]);
        packets_lost++;
      end
      expected_queue[channel].delete();
    end
  endtask

  task automatic check_counters(bit expect_clean);
    logic [31:0] value;
    read_register(REG_DROPPED, value);
    if (value != 0) fail($sformatf("DROPPED is %0d", value));
    if (expect_clean) begin
      read_register(REG_CRC24_ERRORS, value);
      if (value != 0) fail($sformatf("CRC24_ERRORS is %0d on a clean link", value));
      read_register(REG_LANE_FAIL, value);
      if (value[15:0] != 0) fail($sformatf("LANE_FAIL %08h on a clean link", value));
    end
  endtask

  function automatic void report();
    note($sformatf("packets created %0d, delivered %0d, with error flag %0d, lost at risk %0d, control words %0d, corrupted %0d",
                   packets_created, packets_delivered, packets_errored, packets_lost, control_words, corrupted_words));
  endfunction

  // the far end switches, then the lane map must match what it sends
  task automatic expect_removal(int lane, real limit_ns);
    real start;
    logic [31:0] status;
    int switches_before;
    switches_before = far_switches;
    start = $realtime;
    while (far_switches == switches_before) begin
      repeat (64) @(negedge core_clk);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("lane %0d was not removed within %0.0f ns (far end state %0d, restarts %0d)", lane, limit_ns, far_state, far_restarts));
        read_register(REG_LINK_STATUS, status);
        note($sformatf("LINK_STATUS %08h", status));
        read_register(REG_LANE_FAIL, status);
        note($sformatf("LANE_FAIL %08h", status));
        read_register(REG_LANE_LOCK, status);
        note($sformatf("LANE_LOCK %08h", status));
        return;
      end
    end
    if (announce_lane != lane) fail($sformatf("far end removed lane %0d, lane %0d was expected", announce_lane, lane));
    repeat (1000) @(negedge core_clk);
    read_register(REG_LINK_STATUS, status);
    if (status[7:0] != far_mask) fail($sformatf("LINK_STATUS active mask %02h, far end stripes over %02h", status[7:0], far_mask));
    if (!status[8] || !status[9]) fail($sformatf("link not up and aligned after removal, LINK_STATUS %08h", status));
    if (tx_map_req || tx_map_ack) fail("tx_map_req or tx_map_ack still high after the switch");
  endtask

  // a hard failure from now on: packets in rows that lane may spoil are allowed the error flag
  task automatic hard_fail_lane(int lane, int mode);
    hard_fail_lane_at(lane, mode, 64);
  endtask

  task automatic hard_fail_lane_at(int lane, int mode, int margin);
    mark_rows(lane_row(lane) - margin, 64'h7FFF_FFFF_FFFF_FFFF);
    risk_open = 1'b1;
    peer_xoff_all_seen = 1'b0;
    @(negedge rx_clk_raw[lane]);
    if (mode == 0) begin
      rx_clk_enable[lane] = 1'b0;
      note($sformatf("rx_clk of lane %0d stopped", lane));
    end else begin
      lane_garbage[lane] = 1'b1;
      note($sformatf("lane %0d sends noise", lane));
    end
  endtask

  task automatic check_lane_fail(logic [15:0] expected);
    logic [31:0] value;
    read_register(REG_LANE_FAIL, value);
    if (value[15:0] != expected) fail($sformatf("LANE_FAIL %04h, expected %04h", value[15:0], expected));
    write_register(REG_LANE_FAIL, 32'h0000_FFFF);
    read_register(REG_LANE_FAIL, value);
    if (value[15:0] != 0) fail($sformatf("LANE_FAIL %04h after W1C of every bit", value[15:0]));
  endtask

  task automatic measure(real window_ns, string name);
    real gbps;
    measure_bytes = 0;
    measure_beats = 0;
    measure_cycles = 0;
    measure_start = $realtime;
    measuring = 1'b1;
    #(window_ns);
    measuring = 1'b0;
    gbps = real'(measure_bytes) * 8.0 / ($realtime - measure_start);
    $display("FIGURE %s %0.2f", name, gbps);
    $display("FIGURE %s_beats_per_cycle %0.3f", name, real'(measure_beats) / real'(measure_cycles));
    last_gbps = gbps;
  endtask

  // runs
  task automatic run_workload();
    logic [31:0] value;
    bring_up(256, 20000.0);
    if (tx_lane_status !== 8'hFF) fail($sformatf("tx_lane_status %02h on a healthy link", tx_lane_status));
    start_traffic();
    repeat (1500) @(negedge core_clk);
    measure(6000.0, "payload_gbps");
    if (last_gbps < 185.0) fail($sformatf("payload %0.2f Gb/s is below the goal of 185", last_gbps));
    $display("FIGURE cycles %0d", core_cycles);
    drain(5000.0);
    check_counters(1'b1);
    read_register(REG_PACKETS, value);
    if (value != 32'(packets_delivered)) fail($sformatf("PACKETS %0d, %0d packets delivered", value, packets_delivered));
    read_register(REG_XOFF, value);
    if (value != 32'h0) fail($sformatf("XOFF register %08h on an idle healthy link", value));
  endtask

  task automatic wait_request(int lane, real limit_ns, string what);
    real start;
    start = $realtime;
    while (!(tx_map_req === 1'b1 && tx_map_lane === 3'(lane)) && $realtime - start < limit_ns) @(negedge core_clk);
    if (!(tx_map_req === 1'b1 && tx_map_lane === 3'(lane)))
      fail($sformatf("%s: tx_map_req %0d for lane %0d, lane %0d expected", what, tx_map_req, tx_map_lane, lane));
  endtask

  task automatic run_lane_removal();
    int lane;
    ber_setting = {11'h0, 5'd10, 16'd3};
    bring_up(256, 20000.0);
    start_traffic();
    repeat (1000) @(negedge core_clk);

    // lanes 3 and 7 trip while the far end keeps every lane: the request names lane 3 until it recovers,
    // then lane 7
    far_min_lanes = 8;
    ber_lanes = 8'h08;
    wait_request(3, 20000.0, "lane 3 tripped");
    ber_lanes = 8'h88;
    begin
      logic [31:0] value;
      real start;
      start = $realtime;
      do begin
        read_register(REG_LANE_LOCK, value);
        if (tx_map_req !== 1'b1 || tx_map_lane !== 3'd3) begin
          fail($sformatf("request for lane %0d while lane 3 still trips", tx_map_lane));
          break;
        end
      end while (value[23:16] != 8'h88 && $realtime - start < 20000.0);
      if (value[23:16] != 8'h88) fail($sformatf("BER trip bits %02h, lanes 3 and 7 expected", value[23:16]));
    end
    ber_lanes = 8'h80;
    wait_request(7, 20000.0, "lane 3 recovered while lane 7 trips");
    ber_lanes = 8'h00;
    begin
      real start;
      start = $realtime;
      while (tx_map_req === 1'b1 && $realtime - start < 20000.0) @(negedge core_clk);
      if (tx_map_req !== 1'b0) fail("tx_map_req still high after every lane recovered");
    end
    repeat (2 * loop_delay + 100) @(negedge core_clk);
    if (far_switches != 0 || far_state != 0) fail("the far end acted on a request it was set to ignore");
    far_min_lanes = 4;

    lane = rand_range(0, 7);
    note($sformatf("header errors on lane %0d", lane));
    ber_lane = lane;
    expect_removal(lane, 40000.0);
    ber_lane = -1;
    measure(3000.0, "payload_gbps_7_lanes");
    if (last_gbps < 160.0) fail($sformatf("payload %0.2f Gb/s on seven lanes, 164.6 expected", last_gbps));
    drain(5000.0);
    check_counters(1'b1);
    if (spanning_clean == 0) fail($sformatf("no packet spanning the switch at row %0d was delivered", switch_row));
  endtask

  task automatic run_short_packets();
    length_min = 33;
    length_max = 40;
    bring_up(256, 20000.0);
    start_traffic();
    repeat (1000) @(negedge core_clk);
    measure(5000.0, "short_payload_gbps");
    drain(5000.0);
    check_counters(1'b1);
  endtask

  task automatic run_hard_failure();
    for (int lane = 0; lane < 8; lane++) delay_bits[lane] = rand_range(0, 300);
    delay_bits[6] = SKEW_TOLERANCE * 67;
    delay_bits[2] = 0;
    bring_up(256, 20000.0);

    // link loss with 56-byte packets and every control word in the last slot, so the gap ends on a
    // control word and leaves the CRC24 span of the first control word after it whole. that word must
    // still fail, so the first packet delivered after the realignment carries pkt_error
    length_min = 56;
    length_max = 56;
    align_slot = 7;
    start_traffic();
    repeat (1500) @(negedge core_clk);
    if (control_slot != 7) fail($sformatf("burst control words in slot %0d, slot 7 expected", control_slot));
    link_down_allowed = 1'b1;
    mark_all_outstanding();
    risk_relink = 1'b1;
    write_register(REG_CONTROL, 32'h0);
    repeat (2000) @(negedge core_clk);
    error_after_gap = 1'b1;
    write_register(REG_CONTROL, 32'h1);
    wait_link(20000.0);
    mark_all_outstanding();
    clear_relink_risk();
    begin
      real start;
      start = $realtime;
      while (error_after_gap && $realtime - start < 5000.0) @(negedge core_clk);
      if (error_after_gap) fail("no packet delivered after the realignment");
      error_after_gap = 1'b0;
    end
    repeat (1000) @(negedge core_clk);

    // 56-byte packets keep every control word in the failing lane's slot, so only the eight-idle run carries
    // the messages, and the far end's ANNOUNCE for lane 3 alternates with its ACK(5) for our transmitter
    length_min = 56;
    length_max = 56;
    align_slot = 3;
    start_traffic();
    repeat (1500) @(negedge core_clk);
    if (control_slot != 3) fail($sformatf("burst control words in slot %0d, slot 3 expected", control_slot));
    peer_ack_seen = 1'b0;
    far_rx_message = {2'(MSG_ACK), 3'd5, 3'd0};
    hard_fail_lane(3, 0);
    repeat (40) @(negedge core_clk);
    if (tx_lane_status[3] !== 1'b0) fail("tx_lane_status[3] still high with its clock stopped");
    expect_removal(3, 30000.0);
    if (!peer_xoff_all_seen) fail("tx_peer_xoff never went to all ones during the hard failure");
    if (!peer_ack_seen || peer_lane_seen_ack != 3'd5) fail("the far end's ACK(5), sent with its ANNOUNCE, did not reach tx_peer_map_ack");
    far_rx_message = 0;
    check_lane_fail(16'h0008);
    align_slot = -1;
    length_min = 256;
    length_max = 256;
    repeat (1000) @(negedge core_clk);

    // loss of lock: noise can reach a sync row before the lane is failed, which fails the lane alone
    link_down_allowed = 1'b0;
    hard_fail_lane(1, 1);
    expect_removal(1, 30000.0);
    check_lane_fail(16'h0002);
    repeat (1000) @(negedge core_clk);

    // latest lane at the skew tolerance stops. its slot carries zero data words, which equal the error words
    // that replace them, so only the error bit can flag the packets that cross the slot before the switch
    zero_lane = 6;
    error_lane = 6;
    error_row = rows_made + 4;
    while (lane_row(6) < error_row - 2) @(negedge rx_clk_raw[6]);
    hard_fail_lane(6, 0);
    expect_removal(6, 30000.0);
    zero_lane = -1;
    error_lane = -1;
    check_lane_fail(16'h0040);
    repeat (1500) @(negedge core_clk);
    drain(6000.0);
    check_counters(1'b0);
  endtask

  task automatic wait_for_ack(real limit_ns);
    real start;
    start = $realtime;
    while (tx_map_ack !== 1'b1) begin
      @(negedge core_clk);
      if ($realtime - start > limit_ns) begin
        fail("tx_map_ack never rose");
        return;
      end
    end
  endtask

  logic [5:0] events_seen = 6'h0;

  // the link goes down only on a realignment or link_enable at 0
  bit link_down_allowed = 1'b1;
  bit link_was_up = 1'b0;
  int link_drops = 0;

  always @(negedge core_clk) begin
    logic [5:0] now;
    if (core_rst_n !== 1'b1) begin
      link_was_up = 1'b0;
    end else begin
      if (link_was_up && tx_link_up !== 1'b1) link_drops++;
      if (link_was_up && tx_link_up !== 1'b1 && !link_down_allowed) fail("tx_link_up fell although the bench caused no realignment");
      link_was_up = (tx_link_up === 1'b1) && cycles_since_reset > 8;
    end
    now = {tx_link_up, tx_map_req, tx_map_ack, tx_map_lane};
    if (now !== events_seen) begin
      note($sformatf("tx_link_up %0d tx_map_req %0d tx_map_ack %0d tx_map_lane %0d", now[5], now[4], now[3], now[2:0]));
      events_seen = now;
    end
  end

  bit peer_req_seen = 1'b0;
  bit peer_ack_seen = 1'b0;
  logic [2:0] peer_lane_seen = 3'd0;
  logic [2:0] peer_lane_seen_ack = 3'd0;
  int peer_req_rises = 0;
  bit peer_req_last = 1'b0;
  int reset_edges = 0;
  bit reset_applied = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0 && reset_edges < 4) reset_edges++;
    if (reset_edges >= 4) reset_applied <= 1'b1;
  end

  always @(negedge core_clk) begin
    if (tx_peer_map_req === 1'b1 && !peer_req_last) peer_req_rises++;
    peer_req_last = tx_peer_map_req === 1'b1;
    if (tx_peer_map_req === 1'b1) begin
      peer_req_seen <= 1'b1;
      peer_lane_seen <= tx_peer_map_lane;
    end
    if (tx_peer_map_ack === 1'b1) begin
      peer_ack_seen <= 1'b1;
      peer_lane_seen_ack <= tx_peer_map_lane;
    end
    // these outputs take their reset values on edge 4 of the first core reset, where the reset
    // tree of depth three applies it (specification, Resets: core reset); before that they hold
    // whatever their flops started with, which a netlist started at random values shows
    if (reset_applied) begin
      if (tx_peer_map_req === 1'b1 && tx_peer_map_ack === 1'b1) fail("tx_peer_map_req and tx_peer_map_ack both high");
      if (tx_map_req === 1'b1 && tx_map_ack === 1'b1) fail("tx_map_req and tx_map_ack both high");
    end
  end

  // REQ(5), then ANNOUNCE(7, 2) in the given number of control words, then REQ(5) again and none
  task automatic peer_request_gap(int words, int rises);
    real start;
    logic [31:0] status;
    peer_req_rises = 0;
    repeat (3) message_script.push_back({2'(MSG_REQ), 3'd5, 3'd0});
    repeat (words) message_script.push_back({2'(MSG_ANNOUNCE), 3'd7, 3'd2});
    repeat (3) message_script.push_back({2'(MSG_REQ), 3'd5, 3'd0});
    message_script.push_back(8'h00);
    start = $realtime;
    while (message_script.size() > 0 && $realtime - start < 20000.0) @(negedge core_clk);
    if (message_script.size() > 0) fail("the far end did not send its scripted messages");
    message_script.delete();
    repeat (300) @(negedge core_clk);
    if (peer_req_rises != rises)
      fail($sformatf("tx_peer_map_req rose %0d times around %0d control words without REQ or ACK, %0d expected", peer_req_rises, words, rises));
    if (tx_peer_map_req !== 1'b0) fail("tx_peer_map_req still high after the far end sends none");

    // the ANNOUNCE armed a switch that the unchanged diagnostic mask then clears
    start = $realtime;
    while (tx_map_ack === 1'b1 && $realtime - start < 5000.0) @(negedge core_clk);
    read_register(REG_LINK_STATUS, status);
    if (tx_map_ack !== 1'b0 || status[10]) fail($sformatf("switch still armed after diagnostic masks equal to the map, LINK_STATUS %08h", status));
  endtask

  task automatic run_announce_cases();
    int restarts;
    int switches;
    logic [31:0] status;
    ber_setting = {11'h0, 5'd8, 16'd3};
    loop_delay = 60;
    bring_up(64, 20000.0);
    start_traffic();
    repeat (1000) @(negedge core_clk);

    // on eight lanes the control words visit every word of a group: REQ holds across fifteen good control
    // words without REQ or ACK and falls after sixteen
    peer_request_gap(15, 1);
    peer_request_gap(16, 2);

    // the only good ANNOUNCE copy sits in the last data row
    countdown_start = 3;
    announce_from_next_metaframe = 1'b1;
    corrupt_announce = 1'b1;
    keep_announce_slot = 2;
    keep_announce_position = far_mf - 2;
    kept_announce_sent = 1'b0;
    run_position = far_mf - 2;
    quiet_low = far_mf - 6;
    quiet_high = far_mf - 2;
    restarts = far_restarts;
    ber_lane = 0;
    expect_removal(0, 20000.0);
    ber_lane = -1;
    if (!kept_announce_sent) fail("the single good ANNOUNCE copy was never sent");
    if (far_restarts != restarts) fail("the ACK to the single good ANNOUNCE copy came too late");
    repeat (500) @(negedge core_clk);

    // countdown 2 in the last data row: the ACK is late, the far end restarts and the receiver follows
    countdown_start = 2;
    restart_countdown = 3;
    corrupt_announce = 1'b1;
    kept_announce_sent = 1'b0;
    restarts = far_restarts;
    ber_lane = 2;
    expect_removal(2, 20000.0);
    ber_lane = -1;
    if (far_restarts != restarts + 1) fail($sformatf("far end restarted %0d times, once expected", far_restarts - restarts));
    repeat (500) @(negedge core_clk);

    // six removals in this run
    write_register(REG_MIN_LANES, 32'h2);
    far_min_lanes = 2;

    // late ACK, then every copy of the restarted ANNOUNCE lost: no switch at the old target, and the map
    // follows the diagnostic mask to the restarted target
    corrupt_announce = 1'b1;
    keep_announce_slot = 2;
    kept_announce_sent = 1'b0;
    lose_restarted = 1'b1;
    restarts = far_restarts;
    switches = far_switches;
    ber_lane = 1;
    begin
      real start;
      longint old_target;
      start = $realtime;
      while (far_state != 1 && $realtime - start < 20000.0) @(negedge core_clk);
      old_target = announce_target;
      while (far_restarts == restarts && $realtime - start < 20000.0) @(negedge core_clk);
      if (far_restarts == restarts) fail("the far end never restarted its countdown after the late ACK");
      while (rows_made < (old_target + 1) * far_mf + 8 && $realtime - start < 20000.0) @(negedge core_clk);
      repeat (40) @(negedge core_clk);
      read_register(REG_LINK_STATUS, status);
      if (far_switches != switches) fail("the far end switched at the old target");
      if (status[7:0] != far_mask)
        fail($sformatf("after the old target %0d, LINK_STATUS mask %02h, the far end still stripes over %02h", old_target, status[7:0], far_mask));
    end
    expect_removal(1, 20000.0);
    ber_lane = -1;
    lose_restarted = 1'b0;
    corrupt_announce = 1'b0;
    announce_from_next_metaframe = 1'b0;
    run_position = -1;
    quiet_low = -1;
    quiet_high = -1;
    countdown_start = 3;
    repeat (500) @(negedge core_clk);

    // every ANNOUNCE copy after the first lost while the far end commits
    corrupt_announce = 1'b1;
    keep_announce_slot = -2;
    kept_announce_sent = 1'b0;
    restarts = far_restarts;
    ber_lane = 3;
    expect_removal(3, 20000.0);
    ber_lane = -1;
    if (!kept_announce_sent) fail("the first ANNOUNCE copy was never sent");
    if (far_restarts != restarts) fail("the far end restarted, the ACK to the first ANNOUNCE copy did not reach it");
    corrupt_announce = 1'b0;
    keep_announce_slot = -1;
    repeat (500) @(negedge core_clk);

    // lost ACKs, with the far end's REQ for our transmitter at the same time
    drop_acks = 1;
    restarts = far_restarts;
    peer_req_seen = 1'b0;
    far_rx_message = {2'(MSG_REQ), 3'd5, 3'd0};
    ber_lane = 4;
    expect_removal(4, 20000.0);
    ber_lane = -1;
    if (far_restarts == restarts) fail("no countdown restart although the first ACKs were lost");
    if (!peer_req_seen || peer_lane_seen != 3'd5) fail("the far end's REQ(5) did not reach tx_peer_map_req");
    peer_ack_seen = 1'b0;
    far_rx_message = {2'(MSG_ACK), 3'd5, 3'd0};
    repeat (1500) @(negedge core_clk);
    if (!peer_ack_seen || tx_peer_map_lane != 3'd5) fail("the far end's ACK(5) did not reach tx_peer_map_ack");
    far_rx_message = 0;
    repeat (1500) @(negedge core_clk);
    if (tx_peer_map_req !== 1'b0 || tx_peer_map_ack !== 1'b0) fail("tx_peer_map_req or ack still high after the far end sends none");

    // core reset between arming and the switch
    ber_lane = 6;
    wait_for_ack(20000.0);
    repeat (100) @(negedge core_clk);
    restarts = far_switches;
    core_reset_pulse();
    ber_lane = -1;
    check_after_core_reset();
    configure();
    begin
      real start;
      start = $realtime;
      while (far_switches == restarts && $realtime - start < 5000.0) @(negedge core_clk);
    end
    if (far_switches == restarts) fail("far end did not switch after our ACK");
    relink(8000.0);
    link_down_allowed = 1'b1;
    repeat (3000) @(negedge core_clk);
    read_register(REG_LINK_STATUS, status);
    if (status[7:0] != far_mask) fail($sformatf("after a reset between arming and the switch, LINK_STATUS mask %02h, far end %02h", status[7:0], far_mask));
    mark_all_outstanding();
    repeat (1500) @(negedge core_clk);
    link_down_allowed = 1'b0;

    // core reset after a removal
    core_reset_pulse();
    check_after_core_reset();
    relink(8000.0);
    read_register(REG_LINK_STATUS, status);
    if (status[7:0] != far_mask) fail($sformatf("after a reset, LINK_STATUS mask %02h, far end %02h", status[7:0], far_mask));
    repeat (2000) @(negedge core_clk);
    drain(5000.0);
    check_counters(1'b0);
  endtask

  task automatic run_resets();
    logic [31:0] value;
    logic [31:0] errors_before;
    int lane;
    bring_up(64, 20000.0);
    start_traffic();
    repeat (1000) @(negedge core_clk);

    // core reset alone, with an access right after it
    core_reset_pulse();
    read_register(REG_ID, value);
    if (value != 32'h494C_4B4E) fail($sformatf("ID %08h in the first access after a core reset", value));
    read_register(REG_METAFRAME, value);
    if (value != 32'h0000_00FF) fail($sformatf("METAFRAME %08h after a core reset", value));
    read_register(REG_XOFF, value);
    if (value != 32'hFFFF_0000) fail($sformatf("XOFF %08h after a core reset", value));
    relink(8000.0);
    repeat (1000) @(negedge core_clk);

    // core reset in each cycle of a configuration write's crossing
    for (int offset = 0; offset < 4; offset++) begin
      fork
        begin
          logic [1:0] response;
          axi_write(REG_BER, 32'h0008_0040, response);
        end
      join_none
      do @(negedge core_clk); while (!(axi_awvalid && axi_awready && cfg_phase));
      repeat (offset) @(negedge core_clk);
      core_reset_pulse();
      check_after_core_reset();
      read_register(REG_BER, value);
      if (value != 32'h0010_0061) fail($sformatf("BER %08h after a core reset %0d cycles into a write", value, offset));
      relink(8000.0);
      repeat (500) @(negedge core_clk);
    end

    // lane reset alone on an active lane: it fails hard and is removed
    lane = rand_range(0, 7);
    mark_rows(lane_row(lane) - 64, 64'h7FFF_FFFF_FFFF_FFFF);
    risk_open = 1'b1;
    rx_reset_pulse(lane);
    repeat (5) @(negedge core_clk);
    if (tx_lane_status[lane] !== 1'b0) fail($sformatf("tx_lane_status[%0d] still high five cycles after its reset", lane));
    expect_removal(lane, 20000.0);
    check_lane_fail(16'(1 << lane));

    // lane resets of the removed lane, each one cycle further into the previous one's flush
    read_register(12'h040 + 12'(8 * lane), errors_before);
    for (int gap = 1; gap <= 6; gap++) begin
      rx_reset_pulse(lane);
      repeat (gap) @(negedge core_clk);
      rx_reset_pulse(lane);
    end
    begin
      real start;
      start = $realtime;
      forever begin
        read_register(REG_LANE_LOCK, value);
        if (value[lane] && value[8 + lane]) break;
        if ($realtime - start > 5000.0) begin
          fail($sformatf("lane %0d did not lock again after its resets, LANE_LOCK %08h", lane, value));
          break;
        end
      end
    end
    read_register(12'h040 + 12'(8 * lane), value);
    if (value != errors_before) fail($sformatf("LANE_%0d_ERRORS changed from %08h to %08h by lane resets", lane, errors_before, value));
    repeat (1000) @(negedge core_clk);

    // every reset at once
    #(real'(rand_range(10, 930)) / 1000.0);
    note("core and lane resets together");
    core_rst_n = 1'b0;
    rx_rst_n = 8'h00;
    #(2.0 * RX_HALF);
    core_rst_n = 1'b1;
    rx_rst_n = 8'hFF;
    check_after_core_reset();
    relink(8000.0);
    repeat (1500) @(negedge core_clk);
    drain(5000.0);
    check_counters(1'b0);
  endtask

  task automatic wait_xoff(logic [15:0] value, real limit_ns, string what);
    real start;
    start = $realtime;
    while (tx_local_xoff !== value) begin
      @(negedge core_clk);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: tx_local_xoff %04h, expected %04h", what, tx_local_xoff, value));
        return;
      end
    end
  endtask

  task automatic run_backpressure();
    logic [31:0] value;
    loop_delay = 250;
    bring_up(64, 20000.0);

    // one channel: its own watermark
    traffic_channels = 16'h0004;
    start_traffic();
    ready_mode = 1;
    xoff_seen_local = 16'h0;
    wait_xoff(16'h0004, 10000.0, "one busy channel");
    repeat (1500) @(negedge core_clk);
    if (xoff_seen_local != 16'h0004) fail($sformatf("XOFF %04h seen with one busy channel", xoff_seen_local));
    read_register(REG_XOFF, value);
    if (value[15:0] != 16'h0004) fail($sformatf("XOFF register %08h with one busy channel", value));
    ready_mode = 0;
    wait_xoff(16'h0000, 10000.0, "after release");

    // every channel: the total watermark
    traffic_channels = 16'hFFFF;
    ready_mode = 1;
    wait_xoff(16'hFFFF, 10000.0, "all channels busy");
    repeat (1500) @(negedge core_clk);
    ready_mode = 2;
    ready_percent = 50;
    repeat (3000) @(negedge core_clk);
    ready_percent = 85;
    length_min = 33;
    length_max = 300;
    repeat (3000) @(negedge core_clk);
    ready_mode = 0;
    drain(10000.0);
    check_counters(1'b1);
  endtask

  task automatic cfg_wait_after_reset();
    repeat (12) @(negedge core_clk);
  endtask

  task automatic run_axi();
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0] response;
    bit read_done;
    bit write_done;
    bring_up(64, 20000.0);
    start_traffic();

    // reset values and access rules
    read_register(REG_ID, value);
    if (value != 32'h494C_4B4E) fail($sformatf("ID %08h", value));
    read_register(REG_MIN_LANES, value);
    if (value != 32'h4) fail($sformatf("MIN_LANES %08h after reset", value));
    read_register(REG_BER, value);
    if (value != 32'h0010_0061) fail($sformatf("BER %08h after reset", value));
    read_register(REG_WATERMARK, value);
    if (value != 32'h0140_016E) fail($sformatf("WATERMARK %08h after reset", value));
    read_register(REG_CONTROL, value);
    if (value != 32'h1) fail($sformatf("CONTROL %08h", value));
    axi_read(12'h001, value, response);
    if (value != 32'h494C_4B4E || response != 2'b00) fail("address bits 1:0 are not ignored");
    axi_read(12'h030, value, response);
    if (value != 32'h0 || response != 2'b10) fail($sformatf("read outside the map: %08h, response %0d", value, response));
    axi_read(12'h044, value, response);
    if (response != 2'b10) fail("read between the LANE_i_ERRORS registers is not SLVERR");
    axi_write(12'h030, 32'hFFFF_FFFF, response);
    if (response != 2'b10) fail("write outside the map is not SLVERR");
    axi_write(REG_ID, 32'h0, response);
    if (response != 2'b00) fail("write to ID is not OKAY");
    read_register(REG_ID, value);
    if (value != 32'h494C_4B4E) fail("write to ID changed it");
    write_register(REG_MIN_LANES, 32'hFFFF_FFF5);
    read_register(REG_MIN_LANES, value);
    if (value != 32'h5) fail($sformatf("MIN_LANES %08h, reserved bits must read 0", value));
    axi_write_strobe(REG_WATERMARK, 32'h0123_0045, 4'b0001, response);
    read_register(REG_WATERMARK, value);
    if (value != 32'h0140_0145) fail($sformatf("WATERMARK %08h after a write of byte 0 only", value));
    write_register(REG_WATERMARK, 32'h0140_016E);

    // a write and a read of one register on one edge
    cfg_after_edge();
    axi_awaddr = REG_MIN_LANES;
    axi_wdata = 32'h6;
    axi_wstrb = 4'hF;
    axi_araddr = REG_MIN_LANES;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_arvalid = 1'b1;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    cfg_before_edge();
    if (!(axi_awready && axi_wready && axi_arready)) fail("an idle slave does not offer every ready");
    cfg_after_edge();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    read_done = 1'b0;
    write_done = 1'b0;
    repeat (20) begin
      cfg_before_edge();
      if (axi_rvalid && !read_done) begin
        read_done = 1'b1;
        if (axi_rdata != 32'h5) fail($sformatf("read on the write's edge returned %08h, old value 5 expected", axi_rdata));
      end
      if (axi_bvalid) write_done = 1'b1;
      cfg_after_edge();
      if (read_done) axi_rready = 1'b0;
      if (write_done) axi_bready = 1'b0;
    end
    if (!read_done || !write_done) fail("a write and read on one edge did not both complete");
    read_register(REG_MIN_LANES, value);
    if (value != 32'h6) fail($sformatf("MIN_LANES %08h after the meeting write", value));
    write_register(REG_MIN_LANES, 32'h4);

    // counters: read while counting, then counter_clear
    repeat (2000) @(negedge core_clk);
    read_register(REG_PACKETS, value);
    read_register(REG_PACKETS, data);
    if (value == 0 || data < value) fail($sformatf("PACKETS %0d then %0d while packets flow", value, data));
    write_register(REG_CONTROL, 32'h3);
    read_register(REG_CONTROL, value);
    if (value != 32'h1) fail($sformatf("CONTROL %08h after counter_clear, bit 1 reads 0", value));
    read_register(REG_PACKETS, value);
    if (value >= data) fail($sformatf("PACKETS %0d after counter_clear, was %0d", value, data));

    // core reset while the master holds AWVALID and WVALID
    cfg_after_edge();
    axi_awaddr = REG_MIN_LANES;
    axi_wdata = 32'h7;
    axi_wstrb = 4'hF;
    #0.2;
    core_rst_n = 1'b0;
    #0.1;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    #(CORE_PERIOD);
    core_rst_n = 1'b1;
    write_done = 1'b0;
    repeat (30) begin
      cfg_before_edge();
      if (axi_awready) axi_awvalid_seen = 1'b1;
      if (axi_bvalid) write_done = 1'b1;
      cfg_after_edge();
      if (axi_awvalid_seen) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
      end
      if (write_done) break;
    end
    axi_bready = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_awvalid_seen = 1'b0;
    if (!write_done) fail("a write held across a core reset never completed");
    read_register(REG_MIN_LANES, value);
    if (value != 32'h7) fail($sformatf("MIN_LANES %08h after a write held across a core reset", value));

    // core reset while the master holds ARVALID
    cfg_after_edge();
    axi_araddr = REG_MIN_LANES;
    #0.2;
    core_rst_n = 1'b0;
    #0.1;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    #(CORE_PERIOD);
    core_rst_n = 1'b1;
    read_done = 1'b0;
    repeat (30) begin
      cfg_before_edge();
      if (axi_arready) axi_awvalid_seen = 1'b1;
      if (axi_rvalid) begin
        read_done = 1'b1;
        if (axi_rdata != 32'h4) fail($sformatf("read held across a core reset returned %08h, reset value 4 expected", axi_rdata));
      end
      cfg_after_edge();
      if (axi_awvalid_seen) axi_arvalid = 1'b0;
      if (read_done) break;
    end
    axi_rready = 1'b0;
    axi_arvalid = 1'b0;
    axi_awvalid_seen = 1'b0;
    if (!read_done) fail("a read held across a core reset never completed");

    // core reset while BVALID and RVALID wait for their readies
    cfg_after_edge();
    axi_awaddr = REG_MIN_LANES;
    axi_wdata = 32'h5;
    axi_wstrb = 4'hF;
    axi_araddr = REG_ID;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_arvalid = 1'b1;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    cfg_before_edge();
    cfg_after_edge();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    repeat (3) cfg_before_edge();
    if (!(axi_bvalid && axi_rvalid)) fail("BVALID and RVALID do not hold while their readies are low");
    core_reset_pulse();
    repeat (30) begin
      @(negedge core_clk);
      if (axi_bvalid || axi_rvalid) begin
        fail("a response withdrawn by a core reset came back");
        break;
      end
    end
    read_register(REG_MIN_LANES, value);
    if (value != 32'h4) fail($sformatf("MIN_LANES %08h after a core reset", value));

    // core reset while BREADY and RREADY are high, then an access in the first cycle after
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    core_reset_pulse();
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    read_register(REG_ID, value);
    if (value != 32'h494C_4B4E) fail($sformatf("ID %08h in the first access after a core reset", value));

    // core reset between the AW and the W handshake: the half write is discarded
    cfg_after_edge();
    axi_awaddr = REG_MIN_LANES;
    axi_awvalid = 1'b1;
    cfg_before_edge();
    if (!axi_awready) fail("AWREADY low on an idle slave");
    cfg_after_edge();
    axi_awvalid = 1'b0;
    core_reset_pulse();
    cfg_wait_after_reset();
    cfg_after_edge();
    axi_wdata = 32'h9;
    axi_wstrb = 4'hF;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    write_done = 1'b0;
    repeat (20) begin
      cfg_before_edge();
      if (axi_wready) axi_awvalid_seen = 1'b1;
      if (axi_bvalid) write_done = 1'b1;
      cfg_after_edge();
      if (axi_awvalid_seen) axi_wvalid = 1'b0;
    end
    if (write_done) fail("a write completed from an address accepted before a core reset");
    read_register(REG_MIN_LANES, value);
    if (value != 32'h4) fail($sformatf("MIN_LANES %08h after a half write cut by a core reset", value));
    if (!axi_awvalid_seen) fail("WREADY never rose after the core reset");
    axi_awvalid_seen = 1'b0;
    cfg_after_edge();
    axi_wvalid = 1'b0;
    axi_awaddr = REG_MIN_LANES;
    axi_awvalid = 1'b1;
    write_done = 1'b0;
    repeat (20) begin
      cfg_before_edge();
      if (axi_awready) axi_awvalid_seen = 1'b1;
      if (axi_bvalid) write_done = 1'b1;
      cfg_after_edge();
      if (axi_awvalid_seen) axi_awvalid = 1'b0;
      if (write_done) break;
    end
    axi_awvalid = 1'b0;
    axi_awvalid_seen = 1'b0;
    axi_bready = 1'b0;
    if (!write_done) fail("the write whose data came first after a core reset did not complete");
    read_register(REG_MIN_LANES, value);
    if (value != 32'h9) fail($sformatf("MIN_LANES %08h, the write after the reset must use its own data 9", value));
    mark_all_outstanding();
    new_packets = 1'b0;
    run_lane_registers();
  endtask

  // the data handshake completes, then the address follows some cfg_clk cycles later
  task automatic axi_write_data_first(input logic [11:0] address, input logic [31:0] data, input int gap);
    cfg_after_edge();
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    do cfg_before_edge(); while (!axi_wready);
    cfg_after_edge();
    axi_wvalid = 1'b0;
    repeat (gap) cfg_after_edge();
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    do cfg_before_edge(); while (!axi_awready);
    cfg_after_edge();
    axi_awvalid = 1'b0;
    do cfg_before_edge(); while (!axi_bvalid);
    if (axi_bresp != 2'b00) fail($sformatf("write to %03h with its data first answered %0d", address, axi_bresp));
    cfg_after_edge();
    axi_bready = 1'b0;
  endtask

  // rx_clk held low for a number of its cycles, the stream resuming where it stopped
  task automatic pause_lane(int lane, int cycles);
    lane_pause[lane] = 1'b1;
    @(negedge rx_clk_raw[lane]);
    rx_clk_enable[lane] = 1'b0;
    repeat (cycles) @(negedge rx_clk_raw[lane]);
    rx_clk_enable[lane] = 1'b1;
    lane_pause[lane] = 1'b0;
  endtask

  // lane registers seen from the bus
  logic [31:0] lane_errors [8];

  task automatic read_lane_errors();
    for (int lane = 0; lane < 8; lane++) read_register(12'h040 + 12'(8 * lane), lane_errors[lane]);
  endtask

  task automatic wait_lane_lock(logic [31:0] mask, logic [31:0] expected, real limit_ns, string what);
    logic [31:0] value;
    real start;
    start = $realtime;
    forever begin
      read_register(REG_LANE_LOCK, value);
      if ((value & mask) == expected) break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: LANE_LOCK %08h, %08h expected under %08h", what, value, expected, mask));
        break;
      end
    end
  endtask

  // every lane has received the given row
  task automatic wait_row(longint row);
    for (int lane = 0; lane < lane_total; lane++) begin
      while (lane_row(lane) < row) @(negedge core_clk);
    end
  endtask

  // windows of 128 blocks with one invalid header in every 64, so each window counts exactly two
  task automatic expect_ber_trip(logic [31:0] setting, logic [7:0] expected);
    logic [31:0] value;
    write_register(REG_BER, setting);
    repeat (1200) @(negedge core_clk);
    repeat (4) begin
      read_register(REG_LANE_LOCK, value);
      if (value[23:16] != expected) fail($sformatf("BER %08h with two invalid headers a window on lane 0: trip bits %02h, %02h expected", setting, value[23:16], expected));
      repeat (150) @(negedge core_clk);
    end
  endtask

  task automatic check_lane_errors(logic [31:0] previous [8], logic [15:0] crc_added [8], logic [15:0] header_added [8], string what);
    read_lane_errors();
    for (int lane = 0; lane < 8; lane++) begin
      logic [31:0] expected;
      expected = {previous[lane][31:16] + header_added[lane], previous[lane][15:0] + crc_added[lane]};
      if (lane_errors[lane] != expected) fail($sformatf("%s: LANE_%0d_ERRORS %08h, %08h expected", what, lane, lane_errors[lane], expected));
    end
  endtask

  // runs on 64-word metaframes, from a link that may be down
  task automatic run_lane_registers();
    logic [31:0] value;
    logic [31:0] previous [8];
    logic [15:0] crc_added [8];
    logic [15:0] header_added [8];
    longint metaframe;
    real start;
    bit lost;
    longint edges;

    // link down, every lane locked at the far end's length
    link_down_allowed = 1'b1;
    write_register(REG_CONTROL, 32'h0);
    write_register(REG_METAFRAME, 32'(far_mf - 1));
    repeat (2000) @(negedge core_clk);
    wait_lane_lock(32'hFF00_FFFF, 32'hFF00_FFFF, 5000.0, "lanes with the link down");
    for (int lane = 0; lane < 8; lane++) begin
      crc_added[lane] = 16'h0;
      header_added[lane] = 16'h0;
    end

    // fifteen invalid headers in every 65 blocks on lane 0: at most fifteen in any window of 64, so the lock holds
    read_lane_errors();
    previous = lane_errors;
    metaframe = rows_made / far_mf + 2;
    headers_spoiled = 0;
    header_metaframes = 0;
    header_low = metaframe * far_mf + 8;
    header_high = header_low + 5 * 65;
    header_period = 65;
    header_run = 15;
    header_lane = 0;
    while (lane_row(0) < header_high + 8) begin
      read_register(REG_LANE_LOCK, value);
      if (!value[0] || !value[8]) begin
        fail($sformatf("lane 0 lost its lock with fifteen invalid headers in a window of 64 blocks, LANE_LOCK %08h", value));
        break;
      end
    end
    wait_row((header_high / far_mf + 1) * far_mf + 4);
    repeat (100) @(negedge core_clk);
    header_added[0] = 16'(headers_spoiled);
    crc_added[0] = 16'(header_metaframes);
    note($sformatf("%0d invalid headers in %0d metaframes on lane 0", headers_spoiled, header_metaframes));
    check_lane_errors(previous, crc_added, header_added, "fifteen invalid headers in every 65 blocks");
    header_added[0] = 16'h0;
    crc_added[0] = 16'h0;

    // sixteen invalid headers in every 64 blocks on lane 0: block lock is lost, then found again
    metaframe = rows_made / far_mf + 2;
    header_low = metaframe * far_mf + 8;
    header_high = header_low + 4 * 64;
    header_period = 64;
    header_run = 16;
    lost = 1'b0;
    while (lane_row(0) < header_high + 8) begin
      read_register(REG_LANE_LOCK, value);
      if (!value[0]) lost = 1'b1;
    end
    if (!lost) fail("lane 0 kept block lock with sixteen invalid headers in every window of 64 blocks");
    header_lane = -1;
    wait_lane_lock(32'hFF00_FFFF, 32'hFF00_FFFF, 6000.0, "lane 0 after its lock was lost");
    read_lane_errors();
    previous = lane_errors;
    metaframe = rows_made / far_mf + 4;
    wait_row(metaframe * far_mf);
    repeat (100) @(negedge core_clk);
    check_lane_errors(previous, crc_added, header_added, "clean metaframes after lane 0 locked again");

    // lanes 0 and 2 held in reset: no lock and no clock, their counts cleared, the other lanes unaffected
    note("lanes 0 and 2 held in reset");
    inversion_by_header = 8'h05;
    rx_rst_n[0] = 1'b0;
    rx_rst_n[2] = 1'b0;
    repeat (1200) @(negedge core_clk);
    read_register(REG_LANE_LOCK, value);
    if ((value & 32'hFF00_FFFF) != 32'hFA00_FAFA) fail($sformatf("LANE_LOCK %08h with lanes 0 and 2 held in reset, FA00FAFA expected", value));
    read_register(12'h040, value);
    if (value != 32'h0) fail($sformatf("LANE_0_ERRORS %08h with lane 0 held in reset", value));
    read_register(12'h050, value);
    if (value != 32'h0) fail($sformatf("LANE_2_ERRORS %08h with lane 2 held in reset", value));
    rx_rst_n[0] = 1'b1;
    rx_rst_n[2] = 1'b1;
    wait_lane_lock(32'hFF00_FFFF, 32'hFF00_FFFF, 6000.0, "lanes 0 and 2 after their reset, inversion bit equal to header bit 65");
    inversion_by_header = 8'h00;
    read_register(12'h040, value);
    if (value != 32'h0) fail($sformatf("LANE_0_ERRORS %08h after lane 0 locked again on a clean stream", value));

    // one bit slipped into lane 0's stream, whose inversion bit copies header bit 65, so every block is cut one
    // bit early with an invalid header: the lock is lost within 31 blocks (fifteen left in a window, then
    // sixteen), one block requests the slip, two are not judged and 64 valid headers lock again
    inversion_by_header = 8'h01;
    wait_row(rows_made + 2);
    @(posedge rx_clk_raw[0]);
    delay_bits[0] += 1;
    start = $realtime;
    lost = 1'b0;
    do begin
      read_register(REG_LANE_LOCK, value);
      if (!value[0]) lost = 1'b1;
    end while (!(lost && value[0]) && $realtime - start < 2000.0);
    if (!lost) fail("lane 0 kept block lock with a bit slipped into its stream");
    else if (!value[0]) fail("lane 0 did not lock again within 2000 ns of a slipped bit");
    else if ($realtime - start > RELOCK_NS)
      fail($sformatf("lane 0 took %0.1f ns to lock again after a slipped bit, the block-lock rule allows %0.1f", $realtime - start, RELOCK_NS));
    else note($sformatf("lane 0 locked again %0.1f ns after a slipped bit", $realtime - start));
    inversion_by_header = 8'h00;
    wait_lane_lock(32'hFF00_FFFF, 32'hFF00_FFFF, 6000.0, "lane 0 after a slipped bit");

    // fifteen invalid headers in every 64 blocks on lane 2 until its header count passes 2^14. the other lanes are
    // held in reset, and their clocks and core_clk stop meanwhile to keep the run short. the stopped lanes resume
    // where their streams have got to, so the skew is kept, and lock afresh when their reset ends
    read_lane_errors();
    previous = lane_errors;
    headers_spoiled = 0;
    header_metaframes = 0;
    header_low = (rows_made / far_mf + 2) * far_mf + 8;
    header_high = header_low + 1100 * far_mf;
    header_period = far_mf;
    header_run = 15;
    header_lane = 2;
    start = $realtime;
    edges = lane_edges[2];
    rx_rst_n = 8'h04;
    @(negedge core_clk);
    core_clk_run = 1'b0;
    rx_clk_run = 8'h04;
    while (lane_row(2) < header_high + 8) @(negedge rx_clk_raw[2]);
    for (int lane = 0; lane < lane_total; lane++) begin
      if (!rx_clk_run[lane]) lane_edges[lane] += lane_edges[2] - edges;
    end
    rx_clk_run = 8'hFF;
    core_clk_run = 1'b1;
    header_lane = -1;
    note($sformatf("%0d invalid headers on lane 2 in %0.1f ns", headers_spoiled, $realtime - start));
    repeat (200) @(negedge core_clk);
    rx_rst_n = 8'hFF;
    wait_lane_lock(32'hFF00_FFFF, 32'hFF00_FFFF, 8000.0, "lanes after the run of header errors on lane 2");
    read_lane_errors();
    if (lane_errors[2] != {previous[2][31:16] + 16'(headers_spoiled), previous[2][15:0] + 16'(header_metaframes)})
      fail($sformatf("LANE_2_ERRORS %08h after %0d invalid headers in %0d metaframes, %08h expected", lane_errors[2], headers_spoiled,
                     header_metaframes, {previous[2][31:16] + 16'(headers_spoiled), previous[2][15:0] + 16'(header_metaframes)}));

    // two metaframe lengths in succession: 80 words loses frame lock on every lane, 64 brings it back
    write_register(REG_METAFRAME, 32'd79);
    wait_lane_lock(32'h0000_FFFF, 32'h0000_00FF, 5000.0, "METAFRAME 80 words against 64-word metaframes");
    write_register(REG_METAFRAME, 32'(far_mf - 1));
    wait_lane_lock(32'h0000_FFFF, 32'h0000_FFFF, 6000.0, "METAFRAME back to 64 words");

    // a write elsewhere whose data comes before its address leaves METAFRAME alone
    begin
      logic [31:0] minimum;
      read_register(REG_MIN_LANES, minimum);
      axi_write_data_first(REG_MIN_LANES, 32'h0000_0005, 3);
      read_register(REG_METAFRAME, value);
      if (value != 32'(far_mf - 1)) fail($sformatf("METAFRAME %08h after a write to MIN_LANES, %08h expected", value, far_mf - 1));
      read_register(REG_MIN_LANES, value);
      if (value != 32'h5) fail($sformatf("MIN_LANES %08h after a write whose data came first, 5 expected", value));
      write_register(REG_MIN_LANES, minimum);
      wait_lane_lock(32'h0000_FFFF, 32'h0000_FFFF, 2000.0, "after the write to MIN_LANES");
    end

    // three BER settings in succession, with an invalid skip header in every metaframe of lane 0
    ber_lane = 0;
    expect_ber_trip({11'h0, 5'd7, 16'd3}, 8'h00);
    expect_ber_trip({11'h0, 5'd7, 16'd2}, 8'h01);
    expect_ber_trip({11'h0, 5'd7, 16'd3}, 8'h00);
    ber_lane = -1;
    write_register(REG_BER, ber_setting);

    // link up again
    mark_all_outstanding();
    risk_relink = 1'b1;
    write_register(REG_CONTROL, 32'h1);
    wait_link(10000.0);
    mark_all_outstanding();
    clear_relink_risk();
    start_traffic();
    repeat (1000) @(negedge core_clk);

    // rx_clk pauses of eight cycles on lanes 0 and 2 stay within the clock monitor's 16 core cycles
    write_register(REG_LANE_FAIL, 32'h0000_FFFF);
    pause_lane(0, 8);
    repeat (200) @(negedge core_clk);
    pause_lane(2, 8);
    repeat (300) @(negedge core_clk);
    read_register(REG_LANE_FAIL, value);
    if (value[7:0] != 8'h00) fail($sformatf("LANE_FAIL %08h after rx_clk pauses shorter than the clock monitor's limit", value));
    if (tx_lane_status !== 8'hFF) fail($sformatf("tx_lane_status %02h after short rx_clk pauses", tx_lane_status));

    // diagnostic words that fail CRC32 on lanes 0 and 5 while the other lanes carry the mask
    read_lane_errors();
    previous = lane_errors;
    metaframe = rows_made / far_mf + 2;
    diag_fail_low = metaframe;
    diag_fail_high = metaframe + 2;
    diag_fail_lanes = 8'h21;
    wait_row((metaframe + 3) * far_mf);
    diag_fail_low = metaframe + 4;
    diag_fail_high = metaframe + 5;
    diag_fail_lanes = 8'h20;
    wait_row((metaframe + 6) * far_mf + 4);
    diag_fail_low = -1;
    diag_fail_high = -1;
    diag_fail_lanes = 8'h00;
    repeat (100) @(negedge core_clk);
    crc_added[0] = 16'd3;
    crc_added[5] = 16'd5;
    check_lane_errors(previous, crc_added, header_added, "diagnostic words spoiled on lanes 0 and 5");
    drain(5000.0);
    check_counters(1'b0);

    // a pause of fourteen rx_clk cycles on lane 2 is longer than the clock monitor's limit and fails the lane hard
    write_register(REG_MIN_LANES, 32'h4);
    write_register(REG_LANE_FAIL, 32'h0000_FFFF);
    pause_lane(2, 14);
    expect_removal(2, 20000.0);
    check_lane_fail(16'h0004);
  endtask

  task automatic run_skew();
    logic [31:0] value;
    for (int lane = 0; lane < 8; lane++) delay_bits[lane] = rand_range(0, SKEW_TOLERANCE * 67);
    delay_bits[4] = 0;
    delay_bits[1] = SKEW_TOLERANCE * 67;
    bring_up(64, 20000.0);
    start_traffic();
    repeat (10000) @(negedge core_clk);
    read_register(REG_LANE_FAIL, value);
    if (value[15:0] != 0) fail($sformatf("LANE_FAIL %08h with skew at the tolerance", value));
    check_counters(1'b1);

    // lane 1 falls behind beyond the tolerance, by pauses of its clock too short for the clock monitor
    mark_rows(lane_row(1) - 64, 64'h7FFF_FFFF_FFFF_FFFF);
    risk_open = 1'b1;
    lane_pause[1] = 1'b1;
    for (int pause = 0; pause < 2; pause++) begin
      @(negedge rx_clk_raw[1]);
      rx_clk_enable[1] = 1'b0;
      repeat (8) @(negedge rx_clk_raw[1]);
      rx_clk_enable[1] = 1'b1;
      repeat (200) @(negedge core_clk);
    end
    note($sformatf("lane 1 now %0d bits behind lane 4", delay_bits[1]));
    expect_removal(1, 10000.0);
    check_lane_fail(16'h0002);
    repeat (2000) @(negedge core_clk);
    drain(5000.0);
    check_counters(1'b0);
  endtask

  task automatic corrupt_and_check(logic [63:0] payload_flip, logic [1:0] header_flip_value, string field, bit exact);
    logic [31:0] count_before;
    logic [31:0] count_after;
    read_register(REG_CRC24_ERRORS, count_before);
    peer_xoff_all_seen = 1'b0;
    corrupt_next = payload_flip;
    corrupt_header = header_flip_value;
    while (corrupt_next != 0 || corrupt_header != 0) @(negedge core_clk);
    repeat (600) @(negedge core_clk);
    read_register(REG_CRC24_ERRORS, count_after);
    if (exact && count_after - count_before != 1) fail($sformatf("bit error in %s: CRC24_ERRORS rose by %0d, 1 expected", field, count_after - count_before));
    if (!exact && count_after == count_before) fail($sformatf("bit error in %s: CRC24_ERRORS did not rise", field));
    // with a short burst after it, the next good control word can share the failed word's group of four
    if (exact && corrupt_burst_words >= 8 && !peer_xoff_all_seen) fail($sformatf("bit error in %s: tx_peer_xoff did not go to all ones", field));
  endtask

  task automatic run_protocol_errors();
    logic [31:0] value;
    int bits [$];
    bring_up(64, 20000.0);
    set_far_xoff(16'h0000);
    length_min = 200;
    length_max = 900;
    traffic_channels = 16'h00FF;
    start_traffic();
    fork
      forever begin
        #(400.0);
        set_far_xoff(16'(rand32()) & 16'h7FFF);
      end
    join_none
    repeat (1500) @(negedge core_clk);
    peer_req_seen = 1'b0;
    peer_ack_seen = 1'b0;

    // one bit in each field of a burst control word
    bits = '{62, 61, 60, 59, 58, 57, 56, 55, 47, 40, 39, 36, 32, 31, 29, 27, 24, 23, 12, 0, 63};
    foreach (bits[k]) corrupt_and_check(64'h1 << bits[k], 2'b00, $sformatf("bit %0d", bits[k]), 1'b1);
    corrupt_and_check(64'h0, 2'b01, "header bit 64", 1'b0);
    corrupt_and_check(64'h0, 2'b10, "header bit 65", 1'b0);
    corrupt_and_check(64'hFFFF_FFFF_FFFF_FFFF, 2'b00, "inversion bit 66", 1'b0);
    if (peer_req_seen || peer_ack_seen) fail("a lane-map field of a failed control word reached tx_peer_map");
    read_register(REG_LINK_STATUS, value);
    if (value[7:0] != 8'hFF) fail($sformatf("lane map %02h after control word errors", value[7:0]));

    // an ANNOUNCE with countdown 0 while nothing is armed
    write_register(REG_LINK_STATUS, 32'h0000_4000);
    message_override = {2'(MSG_ANNOUNCE), 3'd3, 3'd0};
    override_words = 4;
    repeat (600) @(negedge core_clk);
    read_register(REG_LINK_STATUS, value);
    if (!value[14]) fail("ANNOUNCE with countdown 0 while unarmed did not set the protocol error");
    if (value[10]) fail("ANNOUNCE with countdown 0 armed a switch");
    write_register(REG_LINK_STATUS, 32'h0000_4000);
    read_register(REG_LINK_STATUS, value);
    if (value[14]) fail("protocol error not cleared by W1C");
    repeat (1000) @(negedge core_clk);
    drain(8000.0);
    check_counters(1'b0);
  endtask

  // stop a lane's rx_clk at the given metaframe position of the first metaframe after the link comes up,
  // while rows still leave at the rate limit; an extra pop of the empty lane would steer an all-zero word
  task automatic stop_after_alignment(int lane, int position, real limit_ns);
    real start;
    start = $realtime;
    while (tx_link_up !== 1'b1) begin
      @(negedge core_clk);
      if ($realtime - start > limit_ns) begin
        fail("tx_link_up did not rise");
        stop_run();
      end
    end
    link_down_allowed = 1'b0;
    clear_relink_risk();
    while (int'(lane_row(lane) % far_mf) != position) @(negedge rx_clk_raw[lane]);
    hard_fail_lane_at(lane, 0, 8);
  endtask

  // the far end spoils the diagnostic words of one metaframe, and the link must realign
  task automatic expect_realignment(longint metaframe, string what);
    real start;
    int drops;
    drops = link_drops;
    link_down_allowed = 1'b1;
    while (rows_made < metaframe * far_mf) @(negedge core_clk);
    mark_rows(metaframe * far_mf - 4, 64'h7FFF_FFFF_FFFF_FFFF);
    risk_relink = 1'b1;
    start = $realtime;
    while (link_drops == drops && $realtime - start < 3000.0) @(negedge core_clk);
    if (link_drops == drops) fail($sformatf("%s: the link did not realign", what));
  endtask

  task automatic run_clock_stop();
    logic [31:0] status;
    longint metaframe;
    for (int lane = 0; lane < 8; lane++) delay_bits[lane] = 0;
    far_mf = 64;
    apply_resets();
    configure();
    tx_start();
    risk_relink = 1'b1;
    start_traffic();

    // zero skew, the clock stops at a metaframe boundary, so a stale pop would land near a sync row
    stop_after_alignment(5, 0, 20000.0);
    expect_removal(5, 20000.0);
    check_lane_fail(16'h0020);
    repeat (500) @(negedge core_clk);

    // every diagnostic word of one metaframe fails CRC32
    metaframe = rows_made / far_mf + 2;
    diag_fail_low = metaframe;
    diag_fail_high = metaframe;
    diag_fail_lanes = 8'hFF;
    expect_realignment(metaframe, "every diagnostic word failed CRC32");
    stop_after_alignment(2, 1, 20000.0);
    read_register(REG_LINK_STATUS, status);
    if (status[7:0] != (far_mask | 8'h04)) fail($sformatf("after realignment LINK_STATUS mask %02h, far end stripes over %02h", status[7:0], far_mask | 8'h04));
    expect_removal(2, 20000.0);
    check_lane_fail(16'h0004);
    repeat (500) @(negedge core_clk);

    // two good copies disagree: lane 6 states a mask without lane 0
    metaframe = rows_made / far_mf + 2;
    diag_odd_metaframe = metaframe;
    diag_odd_lane = 6;
    diag_odd_mask = far_mask & 8'hFE;
    expect_realignment(metaframe, "two good diagnostic copies disagreed");
    stop_after_alignment(7, 2, 20000.0);
    read_register(REG_LINK_STATUS, status);
    if (status[7:0] != (far_mask | 8'h80)) fail($sformatf("after realignment LINK_STATUS mask %02h, far end stripes over %02h", status[7:0], far_mask | 8'h80));
    expect_removal(7, 20000.0);
    check_lane_fail(16'h0080);
    repeat (1000) @(negedge core_clk);
    drain(5000.0);
    check_counters(1'b0);
  endtask

  // core reset after our ACK, timed by spoiled diagnostic words so that the first good ones are those that
  // end the metaframe before the target and already state the new mask
  task automatic run_diag_map();
    logic [31:0] status;
    logic [31:0] locks;
    logic [31:0] lock_status;
    longint target;
    longint up_row;
    real start;
    // 512-word metaframes, so that the lanes lock again within the countdown of seven
    ber_setting = {11'h0, 5'd11, 16'd3};
    bring_up(512, 20000.0);
    start_traffic();
    repeat (1000) @(negedge core_clk);
    countdown_start = 7;
    ber_lane = 2;
    wait_for_ack(30000.0);
    start = $realtime;
    while (!far_ack_seen && $realtime - start < 2000.0) @(negedge core_clk);
    if (!far_ack_seen) fail("the far end never heard our ACK");
    target = announce_target;
    diag_fail_low = 0;
    diag_fail_high = target - 2;
    diag_fail_lanes = 8'hFF;
    ber_lane = -1;
    ber_setting = 32'h0010_0061;
    link_down_allowed = 1'b1;
    mark_all_outstanding();
    risk_relink = 1'b1;
    core_reset_pulse();
    check_after_core_reset();
    configure();
    start = $realtime;
    locks = 32'h0;
    forever begin
      read_register(REG_LANE_LOCK, lock_status);
      if (lock_status[15:8] != locks[15:8]) note($sformatf("LANE_LOCK %08h at row %0d", lock_status, lane_row(0)));
      locks = lock_status;
      read_register(REG_LINK_STATUS, status);
      if (status[8]) break;
      if ($realtime - start > 20000.0) begin
        fail($sformatf("link_up never rose after the core reset, LINK_STATUS %08h", status));
        stop_run();
      end
    end
    up_row = lane_row(0);
    note($sformatf("lane map %02h taken at row %0d, target metaframe %0d starts at row %0d", status[7:0], up_row, target, target * far_mf));
    if (up_row >= (target + 1) * far_mf - 16)
      fail("the first good diagnostic words were not those ending the metaframe before the target");
    if (status[7:0] != 8'hFB) fail($sformatf("lane map %02h taken from the diagnostic words before the target, FB expected", status[7:0]));
    wait_link(20000.0);
    repeat (200) @(negedge core_clk);
    risk_relink = 1'b0;
    read_register(REG_LINK_STATUS, status);
    if (status[7:0] != far_mask) fail($sformatf("LINK_STATUS mask %02h, far end stripes over %02h", status[7:0], far_mask));
    repeat (2000) @(negedge core_clk);
    drain(5000.0);
    check_counters(1'b0);
  endtask

  function automatic void expect_spoiled(int lane, longint headers_before, output logic [15:0] crc_added [8],
                                         output logic [15:0] header_added [8]);
    for (int k = 0; k < lane_total; k++) begin
      crc_added[k] = 16'h0;
      header_added[k] = 16'h0;
    end
    foreach (spoiled_metaframes[key]) if (key % 8 == lane) crc_added[lane]++;
    header_added[lane] = 16'(spoiled_headers[lane] - headers_before);
  endfunction

  // lane 4 trips its BER monitor on invalid headers in one row in 40, and its sync word of one metaframe also
  // comes with header 2'b00: the lane stays in the map until the agreed switch, and nothing is lost
  task automatic run_sync_header_removal();
    logic [31:0] previous [8];
    logic [15:0] crc_added [8];
    logic [15:0] header_added [8];
    longint metaframe;
    ber_setting = {11'h0, 5'd10, 16'd3};
    bring_up(256, 20000.0);
    start_traffic();
    repeat (1000) @(negedge core_clk);
    read_lane_errors();
    previous = lane_errors;
    spoiled_metaframes.delete();
    metaframe = rows_made / far_mf + 1;
    wait_row(metaframe * far_mf - 8);
    data_header_lane = 4;
    data_header_period = 40;
    sync_lane = 4;
    sync_metaframe = metaframe + 1;
    sync_header = 2'b00;
    sync_flip = 64'h0;
    expect_removal(4, 40000.0);
    data_header_lane = -1;
    sync_lane = -1;
    if (!spoiled_metaframes.exists(8 * (metaframe + 1) + 4)) fail("the far end never sent the spoiled sync word");
    wait_row(rows_made + 2 * far_mf);
    repeat (100) @(negedge core_clk);
    expect_spoiled(4, 0, crc_added, header_added);
    check_lane_errors(previous, crc_added, header_added, "invalid headers on lane 4, its sync word included");
    drain(5000.0);
    check_counters(1'b1);
  endtask

  // one invalid header or one flipped payload bit in one lane's sync word: the lane counts a CRC32 error, and
  // the link, the lane and the traffic run on
  task automatic sync_word_fault(int lane, logic [1:0] header, logic [63:0] flip, string what);
    logic [31:0] previous [8];
    logic [15:0] crc_added [8];
    logic [15:0] header_added [8];
    logic [31:0] value;
    longint metaframe;
    longint headers_before;
    read_lane_errors();
    previous = lane_errors;
    spoiled_metaframes.delete();
    headers_before = spoiled_headers[lane];
    metaframe = rows_made / far_mf + 2;
    sync_lane = lane;
    sync_metaframe = metaframe;
    sync_header = header;
    sync_flip = flip;
    wait_row((metaframe + 2) * far_mf + 4);
    repeat (100) @(negedge core_clk);
    sync_lane = -1;
    expect_spoiled(lane, headers_before, crc_added, header_added);
    if (crc_added[lane] != 1) fail("the far end did not send the spoiled sync word");
    check_lane_errors(previous, crc_added, header_added, $sformatf("%s in the sync word of lane %0d", what, lane));
    read_register(REG_LANE_FAIL, value);
    if (value[15:0] != 0) fail($sformatf("%s in the sync word of lane %0d: LANE_FAIL %08h", what, lane, value));
    read_register(REG_LANE_LOCK, value);
    if (value[15:0] != 16'hFFFF) fail($sformatf("%s in the sync word of lane %0d: LANE_LOCK %08h", what, lane, value));
    read_register(REG_LINK_STATUS, value);
    if (value[9:0] != 10'h3FF) fail($sformatf("%s in the sync word of lane %0d: LINK_STATUS %08h", what, lane, value));
    if (tx_lane_status !== 8'hFF) fail($sformatf("%s in the sync word of lane %0d: tx_lane_status %02h", what, lane, tx_lane_status));
  endtask

  task automatic run_sync_word_faults();
    int lane;
    bring_up(256, 20000.0);
    start_traffic();
    repeat (1000) @(negedge core_clk);
    lane = rand_range(0, 7);
    sync_word_fault(lane, 2'b00, 64'h0, "an invalid header");
    sync_word_fault((lane + rand_range(1, 7)) % 8, 2'b10, 64'h1 << rand_range(0, 63), "a flipped payload bit");
    drain(5000.0);
    check_counters(1'b1);
  endtask

  // an extra 150 ps pulse on an active lane's rx_clk while the lane sends position MF-4: the lane is misframed
  // ahead of the next sync row and loses block lock a few dozen blocks later. it alone fails hard and is removed,
  // and the link stays up. packets with a word in that lane's slot from the pulse until the switch, and those whose
  // control word after the switch checks a span that held such a word, may be cut, flagged or lost, as after a
  // stopped clock; every other packet arrives whole
  task automatic run_clock_glitch();
    int lane;
    logic [31:0] value;
    bring_up(256, 20000.0);
    start_traffic();
    repeat (1000) @(negedge core_clk);
    lane = rand_range(0, 7);
    while (int'(lane_row(lane) % far_mf) != far_mf - 4) @(negedge rx_clk_raw[lane]);
    mark_rows(lane_row(lane) - 8, 64'h7FFF_FFFF_FFFF_FFFF);
    risk_open = 1'b1;
    #(0.2);
    rx_clk_glitch[lane] = 1'b1;
    #(0.15);
    rx_clk_glitch[lane] = 1'b0;
    note($sformatf("extra rx_clk pulse on lane %0d at row %0d", lane, lane_row(lane)));
    expect_removal(lane, 15000.0);
    read_register(REG_LANE_FAIL, value);
    if (value[7:0] != 8'(1 << lane)) fail($sformatf("LANE_FAIL %08h after a glitch on lane %0d", value, lane));
    write_register(REG_LANE_FAIL, 32'h0000_FFFF);
    repeat (1000) @(negedge core_clk);
    drain(6000.0);
    check_counters(1'b0);
  endtask

  // the far end states a mask in the diagnostic words of one metaframe and stripes under it from the next. a mask
  // that restores a lane or drops more than one ends the alignment before the next metaframe's first data row,
  // so the delivered stream has a gap of whole rows, and no word of the next metaframe is delivered, since the
  // link cannot align again before its diagnostic words
  task automatic change_mask(logic [7:0] mask, string what);
    logic [31:0] status;
    longint metaframe;
    metaframe = rows_made / far_mf + 2;
    unread_metaframe = metaframe + 1;
    forced_mask_metaframe = metaframe;
    forced_mask = mask;
    note($sformatf("far end: mask %02h in the diagnostic words of metaframe %0d", mask, metaframe));
    expect_realignment(metaframe + 1, what);
    wait_link(20000.0);
    clear_relink_risk();
    forced_mask_metaframe = -1;
    read_register(REG_LINK_STATUS, status);
    if (status[7:0] != far_mask) fail($sformatf("%s: LINK_STATUS mask %02h, far end stripes over %02h", what, status[7:0], far_mask));
    repeat (2000) @(negedge core_clk);
    drain(5000.0);
    check_counters(1'b0);
  endtask

  task automatic run_diag_restore();
    int lane;
    ber_setting = {11'h0, 5'd8, 16'd3};
    track_stream = 1'b1;
    bring_up(64, 20000.0);
    start_traffic();
    repeat (1000) @(negedge core_clk);
    lane = rand_range(0, 7);
    ber_lane = lane;
    expect_removal(lane, 20000.0);
    ber_lane = -1;
    repeat (500) @(negedge core_clk);
    change_mask(far_mask | 8'(1 << lane), $sformatf("mask restoring lane %0d", lane));
  endtask

  task automatic run_diag_drop_two();
    int first;
    int second;
    track_stream = 1'b1;
    bring_up(64, 20000.0);
    start_traffic();
    repeat (1000) @(negedge core_clk);
    // lane 0 stays, so that a row destriped under the old map would deliver stream words ahead of an idle word
    first = rand_range(1, 7);
    second = 1 + (first - 1 + rand_range(1, 6)) % 7;
    change_mask(far_mask & ~8'((1 << first) | (1 << second)), $sformatf("mask dropping lanes %0d and %0d", first, second));
  endtask

  // the far end ignores XOFF while pkt_ready is held at 0, with packets of 1 to 64 bytes: DROPPED counts every
  // beat that never reaches the output
  task automatic run_dropped_count();
    logic [31:0] value;
    longint beats_sent;
    int quiet;
    bring_up(64, 20000.0);
    honor_xoff = 1'b0;
    length_min = 1;
    length_max = 64;
    beat_count_only = 1'b1;
    ready_mode = 1;
    start_traffic();
    repeat (3000) @(negedge core_clk);
    new_packets = 1'b0;
    repeat (500) @(negedge core_clk);
    ready_mode = 0;
    quiet = 0;
    while (quiet < 200) begin
      @(negedge core_clk);
      quiet = pkt_valid === 1'b1 ? 0 : quiet + 1;
    end
    beats_sent = 0;
    foreach (packets[id]) beats_sent += (packets[id].length + 31) / 32;
    read_register(REG_DROPPED, value);
    note($sformatf("%0d beats sent, %0d delivered, %0d skipped in the order of their channel, DROPPED %0d", beats_sent,
                   beats_accepted, beats_skipped, value));
    if (beats_sent == beats_accepted) fail("no beat was dropped");
    if (longint'(value) != beats_sent - beats_accepted)
      fail($sformatf("DROPPED %0d, %0d beats missing from the output", value, beats_sent - beats_accepted));
    read_register(REG_CRC24_ERRORS, value);
    if (value != 0) fail($sformatf("CRC24_ERRORS is %0d", value));
    read_register(REG_LANE_FAIL, value);
    if (value[15:0] != 0) fail($sformatf("LANE_FAIL %08h", value));
  endtask

  // in shift mode the reset synchronizers are bypassed, so lane resets held low leave every lane locked. scan_clk
  // copies lane 0's recovered clock, and the mode changes just after its falling edge, before any other lane's next
  // word, so each lane takes every word exactly once across the change of clock
  task automatic run_shift_resets();
    real start;
    far_mf = 64;
    apply_resets();
    write_register(REG_CONTROL, 32'h0);
    write_register(REG_METAFRAME, 32'(far_mf - 1));
    tx_start();
    start = $realtime;
    while (tx_lane_status !== 8'hFF && $realtime - start < 5000.0) @(negedge core_clk);
    if (tx_lane_status !== 8'hFF) begin
      fail($sformatf("tx_lane_status %02h, every lane locked expected before shift mode", tx_lane_status));
      return;
    end

    // into shift mode
    @(negedge rx_clk_raw[0]);
    #(0.001);
    scan_follow = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    note("shift mode, every domain on scan_clk");
    repeat (40) begin
      @(negedge scan_clk);
      if (tx_lane_status !== 8'hFF) begin
        fail($sformatf("tx_lane_status %02h after the change to scan_clk", tx_lane_status));
        return;
      end
    end

    // lane resets held low, then released
    rx_rst_n = 8'h00;
    note("every lane reset held low in shift mode");
    for (int cycle = 0; cycle < 120; cycle++) begin
      @(negedge scan_clk);
      if (cycle == 100) rx_rst_n = 8'hFF;
      if (tx_lane_status !== 8'hFF) begin
        fail($sformatf("tx_lane_status %02h in scan_clk cycle %0d of lane resets held in shift mode", tx_lane_status, cycle));
        break;
      end
    end
  endtask

  initial begin
    real limit;
    real period;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("period_ns=%f", period)) begin
    end
    verbose = $test$plusargs("verbose");
    rng_state = rng_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    repeat (4) void'(rand32());
    for (int lane = 0; lane < lane_total; lane++) delay_bits[lane] = rand_range(0, 200);
    case (test_name)
      "workload": limit = 25000.0;
      "lane_removal": limit = 60000.0;
      "short_packets": limit = 25000.0;
      "axi": limit = 260000.0;
      default: limit = 50000.0;
    endcase
    note($sformatf("test %s seed %0d", test_name, seed));
    fork
      begin
        #(limit);
        fail($sformatf("watchdog: test %s did not finish in %0.0f ns", test_name, limit));
        $finish;
      end
      begin
        case (test_name)
          "workload": run_workload();
          "lane_removal": run_lane_removal();
          "short_packets": run_short_packets();
          "hard_failure": run_hard_failure();
          "announce_cases": run_announce_cases();
          "resets": run_resets();
          "backpressure": run_backpressure();
          "axi": run_axi();
          "skew": run_skew();
          "protocol_errors": run_protocol_errors();
          "clock_stop": run_clock_stop();
          "diag_map": run_diag_map();
          "sync_header_removal": run_sync_header_removal();
          "sync_word_faults": run_sync_word_faults();
          "clock_glitch": run_clock_glitch();
          "diag_restore": run_diag_restore();
          "diag_drop_two": run_diag_drop_two();
          "dropped_count": run_dropped_count();
          "shift_resets": run_shift_resets();
          default: fail($sformatf("unknown test %s", test_name));
        endcase
        report();
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL %0d errors", errors);
        $finish;
      end
    join_none
  end

endmodule
