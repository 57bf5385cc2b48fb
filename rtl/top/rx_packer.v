module rx_packer (
    input  wire         clk,
    input  wire         rst,
    input  wire         dec_valid,
    input  wire [255:0] dec_data,
    input  wire [3:0]   dec_mask,
    input  wire [3:0]   dec_is_data,
    input  wire [3:0]   dec_error,
    input  wire [3:0]   dec_crc_ok,
    input  wire [3:0]   dec_burst,
    input  wire [3:0]   dec_sop,
    input  wire [3:0]   dec_eop,
    input  wire [3:0]   dec_eop_error,
    input  wire [11:0]  dec_tail,
    input  wire [31:0]  dec_channel,
    output wire [1:0]   pack_valid,
    output reg  [255:0] pack_data0,
    output reg  [255:0] pack_data1,
    output wire [15:0]  pack_side0,
    output wire [15:0]  pack_side1,
    output wire         pack_busy,
    output reg  [2:0]   pack_dropped
);

    // stage 1: burst, channel and fill before every word
    // these follow from the control words alone, so the channel walk below starts from
    // registered positions instead of a chain of channel selects. the walk ignores the group
    // valid, which enables the state and clears the word flags at their registers instead.
    reg        in_burst;
    reg [7:0]  channel;
    reg [2:0]  fill;
    reg        burst_walk;
    reg [7:0]  channel_walk;
    reg [2:0]  fill_walk;
    reg [3:0]  word_data;
    reg [3:0]  word_control;
    reg [3:0]  before_burst;
    reg [31:0] before_channel;
    reg [11:0] before_fill;
    integer    k;

    always @* begin
        burst_walk = in_burst;
        channel_walk = channel;
        fill_walk = fill;
        for (k = 0; k < 4; k = k + 1) begin
            word_data[k] = dec_mask[k] & dec_is_data[k];
            word_control[k] = dec_mask[k] & ~dec_is_data[k];
            before_burst[k] = burst_walk;
            before_channel[8 * k +: 8] = channel_walk;
            before_fill[3 * k +: 3] = fill_walk;
            if (word_data[k] & burst_walk) begin
                fill_walk = (fill_walk == 3'd4) ? 3'd1 : fill_walk + 3'd1;
            end
            if (word_control[k]) begin
                fill_walk = 3'd0;
                burst_walk = dec_burst[k];
                if (dec_burst[k]) begin
                    channel_walk = dec_channel[8 * k +: 8];
                end
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            in_burst <= 1'b0;
            channel <= 8'h00;
            fill <= 3'd0;
        end else if (dec_valid) begin
            in_burst <= burst_walk;
            channel <= channel_walk;
            fill <= fill_walk;
        end
    end

    // per-word facts of stage 2, worked out here so that its channel walk starts from registers
    // the one-hot channel of every word and the flags that gate it each have their own
    // register, so that no flag is decoded and fanned out over the channels in stage 2.
    reg [63:0]  current_hot;
    reg [63:0]  next_hot;
    reg [3:0]   full;
    reg [3:0]   ends;
    reg [3:0]   flush;
    reg [3:0]   closes;
    reg [3:0]   ends_empty;
    reg [3:0]   ends_filled;
    reg [3:0]   sets_begun;
    reg [3:0]   sets_sticky;
    reg [3:0]   stray;
    reg [3:0]   failed;
    reg [3:0]   next_error;
    reg [3:0]   take;
    reg [63:0]  side_fixed;
    reg [2:0]   word_fill;
    reg [1:0]   gap;
    reg [4:0]   empty;

    always @* begin
        for (k = 0; k < 4; k = k + 1) begin
            word_fill = before_fill[3 * k +: 3];
            current_hot[16 * k +: 16] = 16'h0001 << before_channel[8 * k +: 4];
            next_hot[16 * k +: 16] = (16'h0001 << dec_channel[8 * k +: 4]) & {16{word_control[k] & dec_burst[k]}};
            full[k] = word_data[k] & before_burst[k] & (word_fill == 3'd4);
            ends[k] = word_control[k] & before_burst[k] & (dec_eop[k] | ~dec_crc_ok[k]);
            flush[k] = word_control[k] & before_burst[k] & ~ends[k] & (word_fill != 3'd0);
            ends_empty[k] = ends[k] & (word_fill == 3'd0);
            ends_filled[k] = ends[k] & (word_fill != 3'd0);
            closes[k] = full[k] | flush[k] | ends_filled[k];
            sets_begun[k] = full[k] | flush[k];
            sets_sticky[k] = (word_data[k] & before_burst[k] & dec_error[k]) | (flush[k] & (word_fill != 3'd4));
            stray[k] = word_data[k] & ~before_burst[k];
            failed[k] = word_control[k] & ~dec_crc_ok[k];
            next_error[k] = ~dec_crc_ok[k] | (dec_channel[8 * k + 4 +: 4] != 4'h0);
            take[k] = word_data[k] & before_burst[k];
            gap = 2'd0 - word_fill[1:0];
            empty = (word_fill == 3'd0) ? 5'd31 : {gap, dec_tail[3 * k +: 3] & {3{dec_crc_ok[k]}}};
            side_fixed[16 * k +: 16] = {1'b0, ends[k], ends[k] ? empty : 5'd0, 4'h0, before_channel[8 * k +: 4],
                                        ends[k] & (dec_eop_error[k] | ~dec_crc_ok[k] | (word_fill == 3'd0))};
        end
    end

    reg         walk_valid;
    reg [255:0] walk_data;
    reg [63:0]  walk_current_hot;
    reg [63:0]  walk_next_hot;
    reg [3:0]   walk_ends;
    reg [3:0]   walk_closes;
    reg [3:0]   walk_ends_empty;
    reg [3:0]   walk_ends_filled;
    reg [3:0]   walk_sets_begun;
    reg [3:0]   walk_sets_sticky;
    reg [3:0]   walk_stray;
    reg [3:0]   walk_failed;
    reg [3:0]   walk_sop;
    reg [3:0]   walk_next_error;
    reg [3:0]   walk_take;
    reg [63:0]  walk_side;
    reg [11:0]  walk_fill;
    reg [15:0]  walk_channel;

    always @(posedge clk) begin
        if (rst) begin
            walk_valid <= 1'b0;
        end else begin
            walk_valid <= dec_valid;
        end
    end

    always @(posedge clk) begin
        walk_data <= dec_data;
        walk_current_hot <= current_hot;
        walk_next_hot <= next_hot & {64{dec_valid}};
        walk_ends <= ends & {4{dec_valid}};
        walk_closes <= closes & {4{dec_valid}};
        walk_ends_empty <= ends_empty & {4{dec_valid}};
        walk_ends_filled <= ends_filled & {4{dec_valid}};
        walk_sets_begun <= sets_begun & {4{dec_valid}};
        walk_sets_sticky <= sets_sticky & {4{dec_valid}};
        walk_stray <= stray & {4{dec_valid}};
        walk_failed <= failed & {4{dec_valid}};
        walk_sop <= dec_sop;
        walk_next_error <= next_error;
        walk_take <= take & {4{dec_valid}};
        walk_side <= side_fixed;
        walk_fill <= before_fill;
        for (k = 0; k < 4; k = k + 1) begin
            walk_channel[4 * k +: 4] <= dec_channel[8 * k +: 4];
        end
    end

    // stage 2: packet state of every channel, and the beats that each word closes
    // each channel's open, sticky and begun bits step through the words in parallel under
    // one-hot channel masks, so the loop holds no channel select. a control word can close two
    // beats: the beat of the burst before it, then a one-byte EOP beat for a SOP on an open packet.
    reg [15:0] open;
    reg [15:0] sticky;
    reg [15:0] begun;
    reg [15:0] open_walk;
    reg [15:0] sticky_walk;
    reg [15:0] begun_walk;
    reg [15:0] hot;
    reg [15:0] incoming;
    reg [15:0] restart;
    reg [3:0]  first_valid;
    reg [63:0] first_side;
    reg [3:0]  second_valid;
    reg [3:0]  second_begun;

    always @* begin
        open_walk = open;
        sticky_walk = sticky;
        begun_walk = begun;
        for (k = 0; k < 4; k = k + 1) begin
            hot = walk_current_hot[16 * k +: 16];
            incoming = walk_next_hot[16 * k +: 16];

            // beat of the burst before the word
            first_valid[k] = walk_closes[k] | (walk_ends_empty[k] & |(hot & open_walk));
            first_side[16 * k +: 16] = walk_side[16 * k +: 16] | {~|(hot & begun_walk), 14'h0000, walk_ends[k] & |(hot & sticky_walk)};

            // the word itself, and a control word ending or cutting the burst before it
            begun_walk = (begun_walk | (hot & {16{walk_sets_begun[k]}}))
                       & ~(hot & ({16{walk_ends_filled[k]}} | (open_walk & {16{walk_ends[k]}})));
            sticky_walk = (sticky_walk & ~(hot & {16{walk_ends[k]}}))
                        | (hot & ({16{walk_sets_sticky[k]}} | (open_walk & {16{walk_stray[k]}})));
            open_walk = open_walk & ~(hot & {16{walk_ends[k]}});
            sticky_walk = sticky_walk | (open_walk & {16{walk_failed[k]}});

            // burst that the word starts
            restart = incoming & open_walk & {16{walk_sop[k]}};
            second_valid[k] = |restart;
            second_begun[k] = |(incoming & begun_walk);
            begun_walk = begun_walk & ~restart;
            sticky_walk = (sticky_walk & ~restart) | (incoming & ~open_walk & {16{~walk_sop[k]}})
                        | (incoming & {16{walk_next_error[k]}});
            open_walk = open_walk | incoming;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            open <= 16'h0000;
            sticky <= 16'h0000;
            begun <= 16'h0000;
        end else begin
            open <= open_walk;
            sticky <= sticky_walk;
            begun <= begun_walk;
        end
    end

    reg         close_valid;
    reg [255:0] close_data;
    reg [3:0]   close_first;
    reg [63:0]  close_first_side;
    reg [3:0]   close_second;
    reg [3:0]   close_second_begun;
    reg [15:0]  close_second_channel;
    reg [11:0]  close_fill;
    reg [3:0]   close_take;

    always @(posedge clk) begin
        if (rst) begin
            close_valid <= 1'b0;
        end else begin
            close_valid <= walk_valid;
        end
    end

    always @(posedge clk) begin
        close_data <= walk_data;
        close_first <= first_valid;
        close_first_side <= first_side;
        close_second <= second_valid;
        close_second_begun <= second_begun;
        for (k = 0; k < 4; k = k + 1) begin
            close_second_channel[4 * k +: 4] <= walk_channel[4 * k +: 4];
        end
        close_fill <= walk_fill;
        close_take <= walk_take;
    end

    // stage 3: closed beats to the two outputs in order, the rest queued
    // each word can close two beats, so a group can close eight. every closed beat gets its
    // own place in stream order, after the beats still queued: the first two places are the
    // outputs and the next six are the queue, which passes two beats a cycle to the outputs.
    // a beat placed beyond the queue is dropped whole, and its words go nowhere.
    // the queue count is one-hot, so that a place is an and-or of the rank and the count.
    // the sideband queue is kept here a cycle ahead of the data queue, so that both show the
    // state that the group meets in stage 4.
    reg [6:0]   queued;
    reg [6:0]   queued_next;
    reg [95:0]  queue_side;
    reg [95:0]  queue_side_next;
    reg [7:0]   closed;
    reg [127:0] closed_side;
    reg [7:0]   slot;
    reg [63:0]  rank;
    reg [8:0]   rank_walk;
    reg [14:0]  total;
    reg [127:0] place;
    reg [15:0]  place_walk;
    reg [31:0]  word_place;
    reg [3:0]   word_open;
    reg [127:0] placed_side;
    reg         one;
    reg [31:0]  side;
    reg [1:0]   count;
    integer     c;
    integer     d;

    always @* begin
        for (k = 0; k < 4; k = k + 1) begin
            closed[2 * k] = close_first[k];
            closed[2 * k + 1] = close_second[k];
            closed_side[32 * k +: 16] = close_first_side[16 * k +: 16];
            closed_side[32 * k + 16 +: 16] = {~close_second_begun[k], 1'b1, 5'd31, 4'h0, close_second_channel[4 * k +: 4], 1'b1};
            slot[2 * k +: 2] = close_fill[3 * k +: 2];
        end
        one = |closed;

        // rank of every closed beat among the group's, then its place after the queue
        rank_walk = 9'h001;
        for (c = 0; c < 8; c = c + 1) begin
            rank[8 * c +: 8] = rank_walk[7:0];
            if (closed[c]) begin
                rank_walk = rank_walk << 1;
            end
        end
        total = 15'h0000;
        for (d = 0; d < 7; d = d + 1) begin
            total = total | ({6'h00, rank_walk} << d) & {15{queued[d]}};
        end
        for (c = 0; c < 8; c = c + 1) begin
            place_walk = 16'h0000;
            for (d = 0; d < 7; d = d + 1) begin
                place_walk = place_walk | ({8'h00, rank[8 * c +: 8]} << d) & {16{queued[d]}};
            end
            place[16 * c +: 16] = place_walk & {16{closed[c]}};
        end

        // a word belongs to the beat closed next after it, or to the open beat
        for (k = 0; k < 4; k = k + 1) begin
            word_open[k] = ~|(closed >> (2 * k + 1));
            place_walk = 16'h0000;
            for (d = 0; d < 7; d = d + 1) begin
                place_walk = place_walk | ({8'h00, rank[8 * (2 * k + 1) +: 8]} << d) & {16{queued[d]}};
            end
            word_place[8 * k +: 8] = place_walk[7:0] & {8{~word_open[k]}};
        end

        for (d = 0; d < 8; d = d + 1) begin
            placed_side[16 * d +: 16] = 16'h0000;
            for (c = 0; c < 8; c = c + 1) begin
                placed_side[16 * d +: 16] = placed_side[16 * d +: 16] | (closed_side[16 * c +: 16] & {16{place[16 * c + d]}});
            end
        end

        // queued beats go first, and the queue moves on by two
        count = total[0] ? 2'd0 : total[1] ? 2'd1 : 2'd2;
        side[15:0] = queued[0] ? placed_side[15:0] : queue_side[15:0];
        side[31:16] = (queued[0] | queued[1]) ? placed_side[31:16] : queue_side[31:16];
        for (d = 0; d < 6; d = d + 1) begin
            if (d < 4 && |(queued >> (d + 3))) begin
                queue_side_next[16 * d +: 16] = queue_side[16 * (d + 2) +: 16];
            end else begin
                queue_side_next[16 * d +: 16] = placed_side[16 * (d + 2) +: 16];
            end
        end
        queued_next = {|total[14:8], total[7:3], total[2] | total[1] | total[0]};
    end

    always @(posedge clk) begin
        if (rst) begin
            queued <= 7'h01;
        end else begin
            queued <= queued_next;
        end
    end

    // beats placed beyond the queue, counted in DROPPED
    always @(posedge clk) begin
        if (rst) begin
            pack_dropped <= 3'd0;
        end else begin
            pack_dropped <= {total[12] | total[13] | total[14], total[10] | total[11] | total[14],
                             total[9] | total[11] | total[13]};
        end
    end

    always @(posedge clk) begin
        queue_side <= queue_side_next;
    end

    reg busy;

    always @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
        end else begin
            busy <= dec_valid | walk_valid | close_valid | ~queued_next[0];
        end
    end

    // word selects of stage 4, decoded here so that each register drives one 64-bit word
    // the words held in the partial register belong to the first beat that the group closes
    reg [15:0] select0;
    reg [15:0] select1;
    reg [95:0] select_queue;
    reg [15:0] select_partial;
    reg [3:0]  keep0;
    reg [3:0]  keep1;
    reg [23:0] keep_queue;
    reg [3:0]  use0;
    reg [3:0]  use1;
    reg [15:0] shift;
    reg [2:0]  fill_first;
    integer    s;

    always @* begin
        fill_first = close_fill[2:0] & {3{one}};
        for (s = 0; s < 4; s = s + 1) begin
            keep0[s] = queued[0] & (s < fill_first);
            keep1[s] = queued[1] & (s < fill_first);
            use0[s] = ~queued[0];
            use1[s] = ~queued[0] & ~queued[1];
            for (d = 0; d < 6; d = d + 1) begin
                keep_queue[4 * d + s] = (d < 5) && queued[d < 5 ? d + 2 : 0] && (s < fill_first);
                if (d < 4) begin
                    shift[4 * d + s] = |(queued >> (d + 3));
                end
            end
            for (k = 0; k < 4; k = k + 1) begin
                select0[4 * s + k] = close_take[k] & (slot[2 * k +: 2] == s[1:0]) & word_place[8 * k];
                select1[4 * s + k] = close_take[k] & (slot[2 * k +: 2] == s[1:0]) & word_place[8 * k + 1];
                select_partial[4 * s + k] = close_take[k] & (slot[2 * k +: 2] == s[1:0]) & word_open[k];
                for (d = 0; d < 6; d = d + 1) begin
                    select_queue[16 * d + 4 * s + k] = close_take[k] & (slot[2 * k +: 2] == s[1:0]) & word_place[8 * k + d + 2];
                end
            end
        end
    end

    // stage 4 registers: word selects and the sideband of the closed beats
    reg [1:0]   route_valid;
    reg [31:0]  route_side;
    reg [15:0]  route_select0;
    reg [15:0]  route_select1;
    reg [95:0]  route_select_queue;
    reg [15:0]  route_partial;
    reg [3:0]   route_load;
    reg [3:0]   route_keep0;
    reg [3:0]   route_keep1;
    reg [23:0]  route_keep_queue;
    reg [3:0]   route_use0;
    reg [3:0]   route_use1;
    reg [15:0]  route_shift;
    reg [255:0] route_data;

    always @(posedge clk) begin
        if (rst) begin
            route_valid <= 2'b00;
        end else begin
            route_valid <= {count == 2'd2, count != 2'd0};
        end
    end

    always @(posedge clk) begin
        route_side <= side;
        route_select0 <= select0;
        route_select1 <= select1;
        route_select_queue <= select_queue;
        route_partial <= select_partial;
        for (s = 0; s < 4; s = s + 1) begin
            route_load[s] <= |select_partial[4 * s +: 4];
        end
        route_keep0 <= keep0;
        route_keep1 <= keep1;
        route_keep_queue <= keep_queue;
        route_use0 <= use0;
        route_use1 <= use1;
        route_shift <= shift;
        route_data <= close_data;
    end

    // stage 4: words into the beats, in stream order from word 0 at the top
    reg [255:0]  partial;
    reg [1535:0] queue;
    reg [1535:0] queue_next;

    always @* begin
        pack_data0 = 256'h0;
        pack_data1 = 256'h0;
        for (s = 0; s < 4; s = s + 1) begin
            if (route_use0[s]) begin
                pack_data0[255 - 64 * s -: 64] = queue[255 - 64 * s -: 64];
            end
            if (route_use1[s]) begin
                pack_data1[255 - 64 * s -: 64] = queue[511 - 64 * s -: 64];
            end
            if (route_keep0[s]) begin
                pack_data0[255 - 64 * s -: 64] = pack_data0[255 - 64 * s -: 64] | partial[255 - 64 * s -: 64];
            end
            if (route_keep1[s]) begin
                pack_data1[255 - 64 * s -: 64] = pack_data1[255 - 64 * s -: 64] | partial[255 - 64 * s -: 64];
            end
            for (k = 0; k < 4; k = k + 1) begin
                if (route_select0[4 * s + k]) begin
                    pack_data0[255 - 64 * s -: 64] = pack_data0[255 - 64 * s -: 64] | route_data[64 * k +: 64];
                end
                if (route_select1[4 * s + k]) begin
                    pack_data1[255 - 64 * s -: 64] = pack_data1[255 - 64 * s -: 64] | route_data[64 * k +: 64];
                end
            end
        end
    end

    // queue of beats, each entry an and-or of the entry two ahead and the group's words
    always @* begin
        queue_next = 1536'h0;
        for (d = 0; d < 6; d = d + 1) begin
            for (s = 0; s < 4; s = s + 1) begin
                if (d < 4 && route_shift[d < 4 ? 4 * d + s : 0]) begin
                    queue_next[256 * d + 255 - 64 * s -: 64] = queue[256 * (d < 4 ? d + 2 : 0) + 255 - 64 * s -: 64];
                end
                if (route_keep_queue[4 * d + s]) begin
                    queue_next[256 * d + 255 - 64 * s -: 64] = queue_next[256 * d + 255 - 64 * s -: 64] | partial[255 - 64 * s -: 64];
                end
                for (k = 0; k < 4; k = k + 1) begin
                    if (route_select_queue[16 * d + 4 * s + k]) begin
                        queue_next[256 * d + 255 - 64 * s -: 64] = queue_next[256 * d + 255 - 64 * s -: 64] | route_data[64 * k +: 64];
                    end
                end
            end
        end
    end

    always @(posedge clk) begin
        queue <= queue_next;
    end

    // the load of each partial word has its own register, so that no select gate drives it
    reg [255:0] partial_next;

    always @* begin
        partial_next = 256'h0;
        for (s = 0; s < 4; s = s + 1) begin
            for (k = 0; k < 4; k = k + 1) begin
                if (route_partial[4 * s + k]) begin
                    partial_next[255 - 64 * s -: 64] = partial_next[255 - 64 * s -: 64] | route_data[64 * k +: 64];
                end
            end
        end
    end

    always @(posedge clk) begin
        for (s = 0; s < 4; s = s + 1) begin
            if (route_load[s]) begin
                partial[255 - 64 * s -: 64] <= partial_next[255 - 64 * s -: 64];
            end
        end
    end

    assign pack_valid = route_valid;
    assign pack_side0 = route_side[15:0];
    assign pack_side1 = route_side[31:16];
    assign pack_busy = dec_valid | busy;

endmodule
