module rx_buffer (
    input  wire         clk,
    input  wire         rst,
    input  wire [1:0]   pack_valid,
    input  wire [255:0] pack_data0,
    input  wire [255:0] pack_data1,
    input  wire [15:0]  pack_side0,
    input  wire [15:0]  pack_side1,
    input  wire         pack_busy,
    input  wire [9:0]   cfg_channel_watermark,
    input  wire [9:0]   cfg_total_watermark,
    output wire         out_valid,
    output wire [255:0] out_data,
    output wire [15:0]  out_side,
    input  wire         out_ready,
    output reg  [15:0]  tx_local_xoff,
    output reg  [1:0]   stat_dropped
);

    // cycle parity: lines are written on even cycles and read on odd cycles
    reg odd;

    always @(posedge clk) begin
        if (rst) begin
            odd <= 1'b0;
        end else begin
            odd <= ~odd;
        end
    end

    // queue from the packer in three line slots
    // the slots hold the four-beat queue and the line under write, and the macros write the
    // oldest slot straight from its registers. beats are appended in order, so consecutive
    // beats pair whatever their packet. a beat may land in the slot being written on the edge
    // of its write, since the macros sample the old contents on that edge.
    reg  [9:0]  lines;
    wire        write_now;
    wire        write_full;
    wire        write_alone;
    wire        accept0;
    wire        accept1;
    wire        line_room;
    wire        line_room_next;
    wire [3:0]  write_now_at;
    wire [271:0] beat0;
    wire [271:0] beat1;
    wire [543:0] line_beats;
    wire [511:0] line_data;
    wire [33:0]  line_side;
    reg          read_now;

    assign line_room = lines != 10'd512;
    assign line_room_next = odd & (line_room | read_now);
    assign beat0 = {pack_side0, pack_data0};
    assign beat1 = {pack_side1, pack_data1};

    assign write_now = write_now_at[0];

    always @(posedge clk) begin
        if (rst) begin
            stat_dropped <= 2'd0;
        end else begin
            stat_dropped <= {1'b0, pack_valid[0] & ~accept0} + {1'b0, pack_valid[1] & ~accept1};
        end
    end

    // slots in four chunks of 68 bits, each with its own copy of the queue control
    // the copies of the stored count, room, write flags and positions update from their own
    // outputs so that synthesis keeps them apart, which holds every select to one chunk's loads
    genvar g;
    genvar i;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_chunk
            reg  [2:0]  stored;
            reg         room_one;
            reg         room_two;
            reg         write_pair;
            reg         write_single;
            wire        write_half;
            wire        accept_one;
            wire        accept_two;
            wire [2:0]  stored_next;
            wire        room_one_next;
            wire        room_two_next;
            reg  [5:0]  tail_at;
            reg  [5:0]  tail_next;
            reg  [2:0]  first_at;
            reg  [2:0]  second_at;
            reg  [67:0] data [0:5];
            reg  [5:0]  load0_next;
            reg  [5:0]  load1_next;
            reg  [5:0]  load0;
            reg  [5:0]  load1;
            reg  [5:0]  keep;

            // the write on an even cycle with room for a line is set up a cycle ahead, all
            // but the packer's busy flag, which allows a half line
            assign write_half = write_single & ~pack_busy;
            assign write_now_at[g] = write_pair | write_half;

            // a queue with five or six beats always writes a full line, so its room needs no
            // packer state
            assign accept_one = pack_valid[0] & room_one;
            assign accept_two = pack_valid[1] & room_two;
            assign stored_next = stored - {1'b0, write_pair, write_half} + {2'b00, accept_one} + {2'b00, accept_two};
            assign room_one_next = (stored_next <= 3'd5) | line_room_next;
            assign room_two_next = (stored_next <= 3'd4) | line_room_next;

            always @(posedge clk) begin
                if (rst) begin
                    stored <= 3'd0;
                    room_one <= 1'b1;
                    room_two <= 1'b1;
                    write_pair <= 1'b0;
                    write_single <= 1'b0;
                end else begin
                    stored <= stored_next;
                    room_one <= room_one_next;
                    room_two <= room_two_next;
                    write_pair <= (stored_next >= 3'd2) & line_room_next;
                    write_single <= (stored_next == 3'd1) & line_room_next;
                end
            end

            // chunk 0's copy also drives the macros, pointers and counts
            if (g == 0) begin : g_shared
                assign write_full = write_pair;
                assign write_alone = write_single;
                assign accept0 = accept_one;
                assign accept1 = accept_two;
            end

            // a half line leaves its second slot empty, so the tail moves past it
            always @* begin
                if (accept_two) begin
                    tail_next = {tail_at[3:0], tail_at[5:4]};
                end else if (accept_one | write_half) begin
                    tail_next = {tail_at[4:0], tail_at[5]};
                end else begin
                    tail_next = tail_at;
                end
                load0_next = tail_next & {6{room_one_next}};
                load1_next = {tail_next[4:0], tail_next[5]} & {6{room_two_next}};
            end

            // slot loads for the next cycle
            // each slot bit is one and-or of its own value and the two beats, under three
            // registers of the chunk, so that no load is decoded in front of the slots
            always @(posedge clk) begin
                if (rst) begin
                    tail_at <= 6'b000001;
                    load0 <= 6'b000001;
                    load1 <= 6'b000010;
                    keep <= 6'b111100;
                end else begin
                    tail_at <= tail_next;
                    load0 <= load0_next;
                    load1 <= load1_next;
                    keep <= ~(load0_next | load1_next);
                end
            end

            always @(posedge clk) begin
                if (rst) begin
                    first_at <= 3'b001;
                end else if (write_now_at[g]) begin
                    first_at <= {first_at[1:0], first_at[2]};
                end
            end

            always @(posedge clk) begin
                if (rst) begin
                    second_at <= 3'b001;
                end else if (write_now_at[g]) begin
                    second_at <= {second_at[1:0], second_at[2]};
                end
            end

            // free slots follow the packer's beats, and only an accepted beat is counted
            for (i = 0; i < 6; i = i + 1) begin : g_slot
                always @(posedge clk) begin
                    data[i] <= (data[i] & {68{keep[i]}}) | (beat0[68 * g +: 68] & {68{load0[i]}}) | (beat1[68 * g +: 68] & {68{load1[i]}});
                end
            end

            assign line_beats[272 + 68 * g +: 68] = ({68{first_at[0]}} & data[0]) | ({68{first_at[1]}} & data[2]) | ({68{first_at[2]}} & data[4]);
            assign line_beats[68 * g +: 68] = ({68{second_at[0]}} & data[1]) | ({68{second_at[1]}} & data[3]) | ({68{second_at[2]}} & data[5]);
        end
    endgenerate

    assign line_data = {line_beats[527:272], line_beats[255:0]};
    assign line_side = {1'b1, line_beats[543:528], write_full, line_beats[271:256]};

    // pointers and line count
    reg  [8:0]  write_line;
    reg  [8:0]  read_line;
    reg  [1:0]  held_full;
    reg         fill_slot;

    always @(posedge clk) begin
        if (rst) begin
            write_line <= 9'd0;
            read_line <= 9'd0;
            lines <= 10'd0;
        end else begin
            if (write_now) begin
                write_line <= write_line + 9'd1;
            end
            if (read_now) begin
                read_line <= read_line + 9'd1;
            end
            lines <= lines + {9'd0, write_now} - {9'd0, read_now};
        end
    end

    // macros: bank 0 holds lines 0 to 255, bank 1 lines 256 to 511
    // the address and the write strobe are set up a cycle ahead, since each drives ten macro
    // pins. the pointers do not move on the cycle before their own accesses.
    reg  [8:0]   line_address;
    reg          even;
    wire [1:0]   bank_enable;
    wire [511:0] read_data [0:1];
    wire [33:0]  read_side [0:1];

    always @(posedge clk) begin
        if (rst) begin
            line_address <= 9'd0;
            even <= 1'b1;
        end else begin
            line_address <= odd ? write_line : read_line;
            even <= ~even;
        end
    end

    // the packer's busy flag comes last, so it meets the rest of the enable at the final gate
    assign bank_enable[0] = ((write_full | read_now) & ~line_address[8]) | (write_alone & ~line_address[8] & ~pack_busy);
    assign bank_enable[1] = ((write_full | read_now) & line_address[8]) | (write_alone & line_address[8] & ~pack_busy);

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_data
            ram_256x128 u_data_ram (
                .clk        (clk),
                .enable     (bank_enable[g / 4]),
                .write      (even),
                .address    (line_address[7:0]),
                .write_data (line_data[511 - 128 * (g % 4) -: 128]),
                .read_data  (read_data[g / 4][511 - 128 * (g % 4) -: 128])
            );
        end

        for (g = 0; g < 2; g = g + 1) begin : g_side
            ram_256x34 u_side_ram (
                .clk        (clk),
                .enable     (bank_enable[g]),
                .write      (even),
                .address    (line_address[7:0]),
                .write_data (line_side),
                .read_data  (read_side[g])
            );
        end
    endgenerate

    // read data is valid only in the cycle after the read, so it is captured there
    // every written line has its first beat valid, so the capture needs no sideband bit
    reg          capture;
    reg          capture_bank;
    wire [3:0]   first_channel;
    wire [3:0]   second_channel;
    wire         second_valid;
    wire         first_beat;
    wire         second_beat;

    always @(posedge clk) begin
        if (rst) begin
            capture <= 1'b0;
        end else begin
            capture <= read_now;
        end
    end

    always @(posedge clk) begin
        if (read_now) begin
            capture_bank <= read_line[8];
        end
    end

    assign first_channel = capture_bank ? read_side[1][21:18] : read_side[0][21:18];
    assign second_channel = capture_bank ? read_side[1][4:1] : read_side[0][4:1];
    assign second_valid = capture_bank ? read_side[1][16] : read_side[0][16];
    assign first_beat = capture;
    assign second_beat = capture & second_valid;

    // two line registers, filled and drained in turn
    reg [1:0]   held_pair;
    reg         drain_slot;
    reg         drain_half;
    wire [543:0] read_beats [0:1];
    wire        pop;
    wire        slot_done;

    assign read_beats[0] = {read_side[0][32:17], read_data[0][511:256], read_side[0][15:0], read_data[0][255:0]};
    assign read_beats[1] = {read_side[1][32:17], read_data[1][511:256], read_side[1][15:0], read_data[1][255:0]};

    always @(posedge clk) begin
        if (first_beat) begin
            held_pair[fill_slot] <= second_valid;
        end
    end

    // capture in eight chunks of 68 bits, each with its own fill slot and load copies
    wire [543:0] held_beats [0:1];

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_capture
            reg         slot;
            reg  [3:0]  load;
            reg  [1:0]  keep;
            reg  [67:0] data [0:1];

            always @(posedge clk) begin
                if (rst) begin
                    slot <= 1'b0;
                end else if (first_beat) begin
                    slot <= ~slot;
                end
            end

            // one load per slot and bank, and a hold per slot, so that each slot bit is one
            // and-or under registers of its own chunk
            always @(posedge clk) begin
                if (rst) begin
                    load <= 4'b0000;
                    keep <= 2'b11;
                end else begin
                    load[0] <= read_now & ~slot & ~read_line[8];
                    load[1] <= read_now & ~slot & read_line[8];
                    load[2] <= read_now & slot & ~read_line[8];
                    load[3] <= read_now & slot & read_line[8];
                    keep[0] <= ~(read_now & ~slot);
                    keep[1] <= ~(read_now & slot);
                end
            end

            always @(posedge clk) begin
                data[0] <= (data[0] & {68{keep[0]}}) | (read_beats[0][68 * g +: 68] & {68{load[0]}}) | (read_beats[1][68 * g +: 68] & {68{load[1]}});
                data[1] <= (data[1] & {68{keep[1]}}) | (read_beats[0][68 * g +: 68] & {68{load[2]}}) | (read_beats[1][68 * g +: 68] & {68{load[3]}});
            end

            assign held_beats[0][68 * g +: 68] = data[0];
            assign held_beats[1][68 * g +: 68] = data[1];
        end
    endgenerate

    // output in eight chunks of 34 bits, each with its own drain slot and half copies
    // the copies toggle from their own outputs, so that synthesis keeps them apart
    wire [271:0] out_beat;

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_drain
            reg slot;
            reg half;

            always @(posedge clk) begin
                if (rst) begin
                    slot <= 1'b0;
                    half <= 1'b0;
                end else begin
                    slot <= slot ^ slot_done;
                    half <= half ^ (pop & (drain_half | held_pair[drain_slot]));
                end
            end

            assign out_beat[34 * g +: 34] = half ? held_beats[slot][34 * g +: 34] : held_beats[slot][272 + 34 * g +: 34];
        end
    endgenerate

    assign out_valid = held_full[drain_slot];
    assign out_data = out_beat[255:0];
    assign out_side = out_beat[271:256];
    assign pop = out_valid & out_ready;
    assign slot_done = pop & (drain_half | ~held_pair[drain_slot]);

    always @(posedge clk) begin
        if (rst) begin
            held_full <= 2'b00;
            fill_slot <= 1'b0;
            drain_slot <= 1'b0;
            drain_half <= 1'b0;
        end else begin
            if (first_beat) begin
                held_full[fill_slot] <= 1'b1;
                fill_slot <= ~fill_slot;
            end
            if (slot_done) begin
                held_full[drain_slot] <= 1'b0;
                drain_slot <= ~drain_slot;
                drain_half <= 1'b0;
            end else if (pop) begin
                drain_half <= 1'b1;
            end
        end
    end

    // the read is decided on the even cycle before it, since it drives every capture load
    wire [1:0]  held_full_next;

    assign held_full_next = (held_full | ({1'b0, first_beat} << fill_slot)) & ~({1'b0, slot_done} << drain_slot);

    always @(posedge clk) begin
        if (rst) begin
            read_now <= 1'b0;
        end else begin
            read_now <= ~odd & ((lines != 10'd0) | write_now) & ~held_full_next[fill_slot ^ first_beat];
        end
    end

    // occupancy by the stored channel: beats enter at the write and leave at the capture
    // both are counted a cycle late from registered events, to keep the write decision and
    // the macros' read data out of the channel adders
    reg [10:0] occupancy [0:15];
    reg        added_first;
    reg        added_second;
    reg [3:0]  added_first_channel;
    reg [3:0]  added_second_channel;
    reg        removed_first;
    reg        removed_second;
    reg [3:0]  removed_first_channel;
    reg [3:0]  removed_second_channel;

    always @(posedge clk) begin
        if (rst) begin
            added_first <= 1'b0;
            added_second <= 1'b0;
            removed_first <= 1'b0;
            removed_second <= 1'b0;
        end else begin
            added_first <= write_now;
            added_second <= write_now & line_side[16];
            removed_first <= first_beat;
            removed_second <= second_beat;
        end
    end

    always @(posedge clk) begin
        added_first_channel <= line_side[21:18];
        added_second_channel <= line_side[4:1];
        removed_first_channel <= first_channel;
        removed_second_channel <= second_channel;
    end

    generate
        for (g = 0; g < 16; g = g + 1) begin : g_channel
            wire [1:0] added;
            wire [1:0] removed;

            assign added = {1'b0, added_first & (added_first_channel == g)} + {1'b0, added_second & (added_second_channel == g)};
            assign removed = {1'b0, removed_first & (removed_first_channel == g)} + {1'b0, removed_second & (removed_second_channel == g)};

            always @(posedge clk) begin
                if (rst) begin
                    occupancy[g] <= 11'd0;
                end else begin
                    occupancy[g] <= occupancy[g] + {9'd0, added} - {9'd0, removed};
                end
            end
        end
    endgenerate

    // watermarks
    integer w;

    always @(posedge clk) begin
        for (w = 0; w < 16; w = w + 1) begin
            if (rst) begin
                tx_local_xoff[w] <= 1'b0;
            end else begin
                tx_local_xoff[w] <= (occupancy[w] >= {1'b0, cfg_channel_watermark}) | (lines >= cfg_total_watermark);
            end
        end
    end

endmodule
