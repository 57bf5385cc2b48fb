module rx_lane_map (
    input  wire        clk,
    input  wire        rst,
    input  wire        core_active,
    input  wire        cfg_link_enable,
    input  wire [3:0]  cfg_min_lanes,
    input  wire [63:0] lane_diag_mask,
    input  wire [7:0]  lane_diag_seq,
    input  wire [7:0]  lane_ber_trip,
    input  wire [7:0]  lane_ok,
    input  wire [7:0]  fail_mask,
    input  wire        aligned,
    input  wire        pop_first_data,
    input  wire [7:0]  pop_mf_number,
    input  wire [7:0]  pop_active,
    input  wire [3:0]  msg_valid,
    input  wire [31:0] msg_field,
    input  wire [3:0]  msg_crc_ok,
    input  wire [3:0]  msg_slot_ok,
    input  wire [7:0]  msg_mf_number,
    output reg  [7:0]  active_mask,
    output reg  [3:0]  active_count,
    output reg  [23:0] lane_select,
    output reg  [7:0]  next_mask,
    output reg         mapped,
    output reg         align_enable,
    output reg         lane_fail_any,
    output wire [7:0]  tx_lane_status,
    output wire        tx_link_up,
    output wire        tx_map_req,
    output wire        tx_map_ack,
    output reg  [2:0]  tx_map_lane,
    output reg         armed,
    output reg  [2:0]  request_lane,
    output reg         protocol_error
);

    localparam [1:0] MESSAGE_ANNOUNCE = 2'd2;

    // diagnostic masks
    reg  [63:0] diag_mask;
    reg  [7:0]  diag_seq;
    reg  [7:0]  diag_seq_d;
    reg  [7:0]  fresh;
    reg  [7:0]  ber_trip;
    reg  [27:0] pair_agree;
    reg         candidate_valid;
    reg  [7:0]  candidate_mask;
    reg         slotted_valid;
    reg  [7:0]  slotted_mask;
    reg  [23:0] slotted_slots;
    reg         settled_valid;
    reg  [7:0]  settled_mask;
    reg  [3:0]  settled_count;
    reg  [23:0] settled_select;
    reg         was_aligned;

    // masks of the current metaframe
    reg         window_seen;
    reg         window_bad;
    reg  [23:0] next_select;
    reg  [3:0]  next_count;

    // announcements
    reg         saved_valid;
    reg  [7:0]  saved_field;
    reg         saved_slot_ok;
    reg  [7:0]  saved_mf_number;
    reg         accept_valid;
    reg  [2:0]  accept_lane;
    reg  [2:0]  accept_countdown;
    reg  [7:0]  accept_mf_number;
    reg         arm_valid;
    reg  [2:0]  arm_lane;
    reg         arm_zero;
    reg  [7:0]  arm_target;
    reg  [2:0]  armed_lane;
    reg  [7:0]  armed_target;
    reg         requesting;
    reg         link_up;
    reg         map_req;
    reg         map_ack;
    reg  [7:0]  lane_status;

    wire [7:0]  trip = active_mask & (ber_trip | fail_mask);
    wire [7:0]  renewed = diag_seq ^ diag_seq_d;
    wire [7:0]  usable;
    wire [7:0]  good = renewed & active_mask & ~fail_mask;
    wire [7:0]  allowed;
    wire [7:0]  taken = good & allowed;

    genvar i;
    genvar j;

    // bring-up: renewals since the map was lost and pairwise agreement
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_diag
            wire [7:0] mask = diag_mask[8*i+7:8*i];
            wire [7:0] dropped = active_mask & ~mask;

            assign usable[i] = fresh[i] & lane_ok[i] & mask[i];

            // a copy may keep the map or drop exactly one of its lanes
            assign allowed[i] = ~|(mask & ~active_mask) & at_most_one(dropped);

            for (j = i + 1; j < 8; j = j + 1) begin : g_pair
                localparam integer PAIR = i * (15 - i) / 2 + j - i - 1;

                always @(posedge clk) begin
                    pair_agree[PAIR] <= usable[i] & usable[j] &
                                        (mask == diag_mask[8*j+7:8*j]);
                end
            end
        end
    endgenerate

    wire [7:0] confirmed;
    wire [7:0] chosen;
    wire [7:0] chosen_mask;

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_confirm
            wire [7:0] partner;

            for (j = 0; j < 8; j = j + 1) begin : g_partner
                if (j < i) begin : g_lower
                    assign partner[j] = pair_agree[j * (15 - j) / 2 + i - j - 1];
                end else if (j > i) begin : g_upper
                    assign partner[j] = pair_agree[i * (15 - i) / 2 + j - i - 1];
                end else begin : g_self
                    assign partner[j] = 1'b0;
                end
            end

            assign confirmed[i] = |partner;
        end
    endgenerate

    assign chosen = confirmed & ~(confirmed - 8'd1);
    assign chosen_mask = pick(chosen, diag_mask);

    always @(posedge clk) begin
        if (rst | ~cfg_link_enable | mapped) begin
            fresh <= 8'd0;
            candidate_valid <= 1'b0;
            slotted_valid <= 1'b0;
            settled_valid <= 1'b0;
        end else begin
            fresh <= fresh | renewed;
            candidate_valid <= |confirmed;
            slotted_valid <= candidate_valid;
            settled_valid <= slotted_valid;
        end
    end

    always @(posedge clk) begin
        diag_mask <= lane_diag_mask;
        ber_trip <= lane_ber_trip;
        candidate_mask <= chosen_mask;
        slotted_mask <= candidate_mask;
        slotted_slots <= slots(candidate_mask);
        settled_mask <= slotted_mask;
        settled_count <= population(slotted_mask);
        settled_select <= compact(slotted_mask, slotted_slots);
    end

    always @(posedge clk) begin
        if (rst) begin
            diag_seq <= 8'd0;
            diag_seq_d <= 8'd0;
        end else begin
            diag_seq <= lane_diag_seq;
            diag_seq_d <= diag_seq;
        end
    end

    // while aligned, the good copies of one metaframe must agree, and the first one
    // gives the map of the next metaframe to rx_deskew for the pop of its first data row;
    // before alignment a change cannot be placed in a metaframe, so the map is taken again
    wire [7:0] first_taken = lowest_lane(taken);
    wire [7:0] first_mask = pick(first_taken, diag_mask);
    wire       any_taken = |taken;

    // until the window holds a copy, the copies are checked pairwise, which equals
    // checking each against the first and keeps the pick out of the path
    wire [27:0] taken_differ;

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_differ
            for (j = i + 1; j < 8; j = j + 1) begin : g_pair
                assign taken_differ[i * (15 - i) / 2 + j - i - 1] = taken[i] & taken[j] &
                                                                  (diag_mask[8*i+:8] != diag_mask[8*j+:8]);
            end
        end
    endgenerate

    wire       copies_differ = window_seen ? |(taken & differ(next_mask, diag_mask)) : |taken_differ;
    wire       window_fault = |(good & ~allowed) | copies_differ;
    wire       window_ok = window_seen & ~window_bad & (next_mask == pop_active);
    wire       boundary = mapped & was_aligned & pop_first_data;
    wire       early_change = ~was_aligned & (window_bad | (next_mask != active_mask));
    wire       lose_map = (boundary & ~window_ok) | (mapped & ((was_aligned & ~aligned) | early_change));
    wire       map_changed = boundary & (pop_active != active_mask);

    always @(posedge clk) begin
        if (rst | ~cfg_link_enable | ~mapped | boundary) begin
            window_seen <= any_taken;
            window_bad <= window_fault;
        end else begin
            window_seen <= window_seen | any_taken;
            window_bad <= window_bad | window_fault;
        end
    end

    // a window that ends the alignment empties the next map on the edge that would load a good one,
    // so rx_deskew pops no first data row under the old map and leaves the row pops instead
    always @(posedge clk) begin
        if (rst | ~cfg_link_enable | ~mapped) begin
            next_mask <= settled_mask;
        end else if (window_fault | window_bad) begin
            next_mask <= 8'd0;
        end else if ((boundary | ~window_seen) & any_taken) begin
            next_mask <= first_mask;
        end else if (boundary) begin
            next_mask <= pop_active;
        end
        next_select <= remove_lane(lane_select, active_mask & ~next_mask);
        next_count <= active_count - {3'd0, |(active_mask & ~next_mask)};
    end

    // message acceptance, in stream order within a group
    wire [3:0]  is_announce;
    wire [3:0]  accepted;
    wire [35:0] previous;

    assign previous[8:0] = {saved_valid & saved_slot_ok & (saved_mf_number == msg_mf_number), saved_field};

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_message
            wire [7:0] field = msg_field[8*i+7:8*i];

            assign is_announce[i] = msg_valid[i] & (field[7:6] == MESSAGE_ANNOUNCE);
            assign accepted[i] = is_announce[i] & (msg_crc_ok[i] | (msg_slot_ok[i] & previous[9*i+8] & (previous[9*i+7:9*i] == field)));

            if (i < 3) begin : g_chain
                assign previous[9*i+17:9*i+9] = msg_valid[i] ? {msg_slot_ok[i], field} : previous[9*i+8:9*i];
            end
        end
    endgenerate

    wire [1:0] last_accepted = accepted[3] ? 2'd3 : accepted[2] ? 2'd2 : accepted[1] ? 2'd1 : 2'd0;
    wire [5:0] accepted_field = msg_field[8*last_accepted+:6];
    wire [1:0] last_valid = msg_valid[3] ? 2'd3 : msg_valid[2] ? 2'd2 : msg_valid[1] ? 2'd1 : 2'd0;

    // no ANNOUNCE is taken before the lanes are aligned
    always @(posedge clk) begin
        if (rst | ~mapped | ~was_aligned) begin
            saved_valid <= 1'b0;
            accept_valid <= 1'b0;
            arm_valid <= 1'b0;
        end else begin
            if (|msg_valid) begin
                saved_valid <= 1'b1;
            end
            accept_valid <= |accepted;
            arm_valid <= accept_valid;
        end
    end

    always @(posedge clk) begin
        if (|msg_valid) begin
            saved_field <= msg_field[8*last_valid+:8];
            saved_slot_ok <= msg_slot_ok[last_valid];
            saved_mf_number <= msg_mf_number;
        end
        accept_lane <= accepted_field[5:3];
        accept_countdown <= accepted_field[2:0];
        accept_mf_number <= msg_mf_number;
        arm_lane <= accept_lane;
        arm_zero <= accept_countdown == 3'd0;
        arm_target <= accept_mf_number + {5'd0, accept_countdown};
    end

    // arming and the map
    wire       arm_in_map = |(active_mask & (8'd1 << arm_lane));
    wire       arm_other = armed & (armed_lane != arm_lane);
    wire       arm_error = arm_valid & (arm_zero | ~arm_in_map | arm_other);
    wire       new_arm = arm_valid & ~arm_zero & arm_in_map & ~arm_other;
    wire       target_passed = boundary & window_ok & ~map_changed & (pop_mf_number == armed_target);

    always @(posedge clk) begin
        if (rst | ~cfg_link_enable) begin
            mapped <= 1'b0;
            was_aligned <= 1'b0;
            active_mask <= 8'd0;
            active_count <= 4'd0;
            lane_select <= 24'd0;
            align_enable <= 1'b0;
            armed <= 1'b0;
            armed_lane <= 3'd0;
            armed_target <= 8'd0;
            protocol_error <= 1'b0;
        end else begin
            protocol_error <= arm_error & ~lose_map;
            if (~mapped) begin
                was_aligned <= 1'b0;
                armed <= 1'b0;
                if (settled_valid) begin
                    mapped <= 1'b1;
                    align_enable <= 1'b1;
                    active_mask <= settled_mask;
                    active_count <= settled_count;
                    lane_select <= settled_select;
                end
            end else if (lose_map) begin
                mapped <= 1'b0;
                was_aligned <= 1'b0;
                align_enable <= 1'b0;
                armed <= 1'b0;
            end else begin
                was_aligned <= was_aligned | aligned;
                if (map_changed) begin
                    active_mask <= pop_active;
                    active_count <= next_count;
                    lane_select <= next_select;
                    armed <= 1'b0;
                end else if (target_passed) begin
                    armed <= 1'b0;
                end
                if (new_arm & ~map_changed) begin
                    armed <= 1'b1;
                    armed_lane <= arm_lane;
                    armed_target <= arm_target;
                end
            end
        end
    end

    // requests to our transmitter
    always @(posedge clk) begin
        if (rst | ~mapped | map_changed) begin
            requesting <= 1'b0;
            request_lane <= 3'd0;
        end else if (requesting) begin
            if (~|(trip & (8'd1 << request_lane))) begin
                requesting <= 1'b0;
            end
        end else if (aligned & was_aligned & ~armed & |trip & (active_count > cfg_min_lanes)) begin
            requesting <= 1'b1;
            request_lane <= lowest(trip);
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            lane_status <= 8'd0;
            link_up <= 1'b0;
            map_req <= 1'b0;
            map_ack <= 1'b0;
            tx_map_lane <= 3'd0;
            lane_fail_any <= 1'b0;
        end else begin
            lane_status <= lane_ok & ~ber_trip & ~fail_mask;
            link_up <= mapped & aligned & ~lose_map;
            map_req <= requesting & ~armed & ~map_changed;
            map_ack <= armed & ~map_changed & ~lose_map & ~target_passed;
            tx_map_lane <= armed ? armed_lane : request_lane;
            lane_fail_any <= |(active_mask & fail_mask);
        end
    end

    // the reset tree reaches these registers a few edges after the synchronizer asserts
    assign tx_lane_status = lane_status & {8{core_active & ~rst}};
    assign tx_link_up = link_up & core_active & ~rst;
    assign tx_map_req = map_req & core_active & ~rst;
    assign tx_map_ack = map_ack & core_active & ~rst;

    function [7:0] pick;
        input [7:0]  onehot;
        input [63:0] masks;
        integer k;
        begin
            pick = 8'd0;
            for (k = 0; k < 8; k = k + 1) begin
                pick = pick | ({8{onehot[k]}} & masks[8*k+:8]);
            end
        end
    endfunction

    function [7:0] differ;
        input [7:0]  reference_mask;
        input [63:0] masks;
        integer k;
        begin
            for (k = 0; k < 8; k = k + 1) begin
                differ[k] = masks[8*k+:8] != reference_mask;
            end
        end
    endfunction

    function [3:0] population;
        input [7:0] mask;
        integer k;
        begin
            population = 4'd0;
            for (k = 0; k < 8; k = k + 1) begin
                population = population + {3'd0, mask[k]};
            end
        end
    endfunction

    // each lane's slot is the count of active lanes below it, so no chain runs across the mask
    function [23:0] slots;
        input [7:0] mask;
        integer k;
        /* verilator lint_off UNUSEDSIGNAL */
        reg [3:0] below;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            slots = 24'd0;
            for (k = 1; k < 8; k = k + 1) begin
                below = population(mask & ~(8'hFF << k));
                slots[3*k+:3] = below[2:0];
            end
        end
    endfunction

    function [23:0] compact;
        input [7:0]  mask;
        input [23:0] lane_slot;
        integer k;
        integer p;
        begin
            compact = 24'd0;
            for (p = 0; p < 8; p = p + 1) begin
                for (k = 0; k < 8; k = k + 1) begin
                    if (mask[k] & (lane_slot[3*k+:3] == p[2:0])) begin
                        compact[3*p+:3] = compact[3*p+:3] | k[2:0];
                    end
                end
            end
        end
    endfunction

    // the select lists the active lanes in ascending order, so the positions from the
    // removed lane on are those that hold a lane at or above it
    function [23:0] remove_lane;
        input [23:0] select;
        input [7:0]  dropped;
        integer p;
        reg [2:0] lane;
        begin
            lane = {|(dropped & 8'hF0), |(dropped & 8'hCC), |(dropped & 8'hAA)};
            remove_lane = 24'd0;
            for (p = 0; p < 7; p = p + 1) begin
                remove_lane[3*p+:3] = (select[3*p+:3] >= lane) ? select[3*p+3+:3] : select[3*p+:3];
            end
        end
    endfunction

    function [7:0] lowest_lane;
        input [7:0] mask;
        integer k;
        begin
            for (k = 0; k < 8; k = k + 1) begin
                lowest_lane[k] = mask[k] & ~|(mask & ((8'd1 << k) - 8'd1));
            end
        end
    endfunction

    // no two bits set, from halves so that no chain runs across the mask
    function at_most_one;
        input [7:0] mask;
        reg [3:0] pair_any;
        reg [3:0] pair_both;
        reg [1:0] quad_any;
        reg [1:0] quad_more;
        integer k;
        begin
            for (k = 0; k < 4; k = k + 1) begin
                pair_any[k] = mask[2*k] | mask[2*k+1];
                pair_both[k] = mask[2*k] & mask[2*k+1];
            end
            for (k = 0; k < 2; k = k + 1) begin
                quad_any[k] = pair_any[2*k] | pair_any[2*k+1];
                quad_more[k] = pair_both[2*k] | pair_both[2*k+1] | (pair_any[2*k] & pair_any[2*k+1]);
            end
            at_most_one = ~(quad_more[0] | quad_more[1] | (quad_any[0] & quad_any[1]));
        end
    endfunction

    function [2:0] lowest;
        input [7:0] mask;
        integer k;
        begin
            lowest = 3'd0;
            for (k = 7; k >= 0; k = k - 1) begin
                if (mask[k]) begin
                    lowest = k[2:0];
                end
            end
        end
    endfunction

endmodule
