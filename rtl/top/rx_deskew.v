module rx_deskew #(
    parameter EB_DEPTH = 30,
    parameter ALIGN_MARGIN = 5,
    parameter LOCK_WAIT_BITS = 14
) (
    input  wire         clk,
    input  wire         rst,
    input  wire [10:0]  cfg_mf_len,
    input  wire         align_enable,
    input  wire [7:0]   active_mask,
    input  wire [7:0]   next_mask,
    input  wire [39:0]  lane_level,
    input  wire [7:0]   lane_block_lock,
    input  wire [7:0]   lane_frame_lock,
    input  wire [7:0]   lane_clock_ok,
    input  wire [7:0]   lane_overflow,
    input  wire [519:0] rd_data,
    output reg  [7:0]   rd_pop,
    output reg          pop_first_data,
    output reg  [7:0]   pop_mf_number,
    output reg  [7:0]   pop_active,
    output reg          row_valid,
    output reg          row_data,
    output reg  [7:0]   row_mf_number,
    output reg  [7:0]   row_fail,
    output reg          aligned,
    output reg          realigned,
    output reg  [7:0]   fail_mask,
    output wire [7:0]   lane_ok,
    output reg  [7:0]   stat_hard_fail,
    output reg  [7:0]   stat_overflow
);

    localparam [1:0] STATE_IDLE = 2'd0;
    localparam [1:0] STATE_WAIT = 2'd1;
    localparam [1:0] STATE_SEARCH = 2'd2;
    localparam [1:0] STATE_ROWS = 2'd3;

    localparam integer STALL_VALUE = EB_DEPTH - 5;
    localparam [4:0]  STALL_THRESHOLD = STALL_VALUE[4:0];

    localparam [64:0] SYNC_WORD = {1'b1, 64'h78F6_78F6_78F6_78F6};
    localparam [6:0]  STATE_WORD = {1'b1, 6'b001010};

    reg  [1:0]   state;
    reg  [39:0]  level;
    reg  [7:0]   overflow;
    reg  [7:0]   block_lock;
    reg  [7:0]   frame_lock;
    reg  [7:0]   clock_ok;
    reg  [7:0]   pop_d1;
    reg  [7:0]   pop_d2;
    reg  [7:0]   sync_now;
    reg  [7:0]   state_now;
    reg  [7:0]   suspect;
    reg  [7:0]   known;
    reg  [7:0]   drained;
    reg  [87:0]  position;
    reg  [87:0]  position_after;
    reg  [LOCK_WAIT_BITS-1:0] lock_timer;
    reg  [7:0]   at_target;

    // alignment target
    reg  [9:0]   target_stage;
    reg  [95:0]  difference_raw;
    reg  [87:0]  difference_wrap;
    reg  [10:0]  reference_complement;
    reg  [11:0]  reference_after;
    reg  [11:0]  reference_before;
    reg  [87:0]  difference_wrapped;
    reg  [11:0]  target_sum;
    reg  [11:0]  before_sum;
    reg          target_valid;
    reg  [87:0]  snapshot;
    reg  [10:0]  reference_position;
    reg  [87:0]  ahead;
    reg  [43:0]  ahead_pair;
    reg  [10:0]  ahead_max;
    reg  [10:0]  target;
    reg  [10:0]  target_before;
    reg  [10:0]  candidate;
    reg  [10:0]  candidate_before;

    // row pops
    reg  [6:0]   row_history;
    reg  [10:0]  next_position;
    reg          next_first_data;
    reg  [7:0]   next_mf_number;
    reg          mf_advance;
    reg          pop_row;
    reg  [10:0]  pop_position;
    reg          pop_data;
    reg  [7:0]   pop_fail;
    reg          sync_check_t1;
    reg          sync_check_t2;
    reg          state_check_t1;
    reg          state_check_t2;
    reg  [7:0]   check_mask_t1;
    reg  [7:0]   check_mask_t2;
    reg  [15:0]  stall_window;

    // the first data row of a metaframe is popped under the map that its diagnostic words announced
    wire [7:0]   row_mask = ((state == STATE_ROWS) & next_first_data) ? next_mask : active_mask;
    wire [7:0]   participating = row_mask & ~fail_mask;
    reg  [10:0]  half_length;
    reg  [11:0]  mf_length;

    wire [7:0]   has_word;
    wire [7:0]   drain;
    wire [7:0]   done;
    wire [7:0]   full;
    wire [7:0]   empty;
    wire [7:0]   single_pop;
    wire [7:0]   restart_lane;
    wire [7:0]   stalled;
    wire [95:0]  difference_next;
    wire [87:0]  around_next;
    wire [87:0]  wrapped_next;
    wire [87:0]  ahead_next;
    wire [10:0]  target_next;
    wire [10:0]  before_next;
    wire         any_restart = |restart_lane;

    genvar i;

    // per-lane status and single pops
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_lane
            wire [4:0]  lane_words = level[5*i+4:5*i];
            wire [2:0]  flight = {rd_pop[i], pop_d1[i], pop_d2[i]};
            wire        none_in_flight = flight == 3'b000;
            wire        one_in_flight = (flight == 3'b001) | (flight == 3'b010) | (flight == 3'b100);
            wire        three_in_flight = flight == 3'b111;
            wire [10:0] lane_position = position[11*i+10:11*i];
            wire [10:0] position_plus = position_after[11*i+10:11*i];
            wire        fresh_sync = sync_now[i] & pop_d2[i];
            wire        mismatch = fresh_sync & known[i] & (lane_position != {10'd0, rd_pop[i]});
            wire        others_full = |(full & ~(8'd1 << i));
            wire        slipped = (state == STATE_ROWS) & state_check_t2 & suspect[i] & ~state_now[i];
            wire [11:0] difference = {1'b0, snapshot[11*i+10:11*i]} - {1'b0, reference_position};
            wire [10:0] difference_around = snapshot[11*i+10:11*i] + reference_complement;
            wire [11:0] lane_difference = difference_raw[12*i+11:12*i];
            wire [10:0] wrapped = lane_difference[11] ? difference_wrap[11*i+10:11*i] : lane_difference[10:0];

            wire        clear_position = rst | (state != STATE_SEARCH) | restart_lane[i];
            wire        first_sync = fresh_sync & ~known[i];
            wire [10:0] position_next = clear_position ? 11'd0 :
                                        first_sync ? {10'd0, rd_pop[i] | single_pop[i]} :
                                        single_pop[i] ? position_plus : lane_position;
            wire        match_next = first_sync ? ({10'd0, rd_pop[i] | single_pop[i]} == target_next) :
                                     single_pop[i] ? (lane_position == before_next) : (lane_position == target_next);

            // both compares are against the few values that the pops in flight allow
            assign has_word[i] = none_in_flight ? (lane_words > 5'd0) :
                                 one_in_flight ? (lane_words > 5'd1) :
                                 three_in_flight ? (lane_words > 5'd3) : (lane_words > 5'd2);
            assign done[i] = at_target[i] & ~rd_pop[i];
            assign empty[i] = participating[i] & ~has_word[i] & ~((state == STATE_SEARCH) & done[i]);
            assign full[i] = participating[i] & has_word[i] & (none_in_flight ? (lane_words >= STALL_THRESHOLD) :
                                                               one_in_flight ? (lane_words >= STALL_THRESHOLD + 5'd1) :
                                                               three_in_flight ? (lane_words >= STALL_THRESHOLD + 5'd3) :
                                                               (lane_words >= STALL_THRESHOLD + 5'd2)) &
                             ((state == STATE_ROWS) | done[i]);
            assign stalled[i] = empty[i] & others_full;
            assign single_pop[i] = (state == STATE_SEARCH) & participating[i] & has_word[i] & ~rd_pop[i] & ~at_target[i];
            assign drain[i] = ~participating[i] & has_word[i];
            assign restart_lane[i] = (state == STATE_SEARCH) & participating[i] & (mismatch | overflow[i]);
            assign difference_next[12*i+11:12*i] = difference;
            assign around_next[11*i+10:11*i] = difference_around;
            assign wrapped_next[11*i+10:11*i] = wrapped;
            assign ahead_next[11*i+10:11*i] = (participating[i] & (difference_wrapped[11*i+10:11*i] <= half_length)) ?
                                              difference_wrapped[11*i+10:11*i] : 11'd0;

            // the target compare is registered a cycle ahead, off the pop decision, and the
            // incremented position a cycle behind, which is safe because a lane never pops singly twice in a row
            always @(posedge clk) begin
                position[11*i+10:11*i] <= position_next;
                position_after[11*i+10:11*i] <= clear_position ? 11'd1 :
                                                first_sync ? {9'd0, rd_pop[i] | single_pop[i], ~(rd_pop[i] | single_pop[i])} :
                                                (lane_position == cfg_mf_len) ? 11'd0 : lane_position + 11'd1;
                at_target[i] <= ~clear_position & ~any_restart & (target_valid | target_stage[9]) & match_next;
                if (clear_position) begin
                    known[i] <= 1'b0;
                    drained[i] <= 1'b0;
                end else begin
                    if (first_sync) begin
                        known[i] <= 1'b1;
                    end
                    if (known[i] & ~has_word[i]) begin
                        drained[i] <= 1'b1;
                    end
                end
            end

            always @(posedge clk) begin
                if (rst | (state == STATE_IDLE)) begin
                    fail_mask[i] <= 1'b0;
                    stat_hard_fail[i] <= 1'b0;
                end else begin
                    stat_hard_fail[i] <= 1'b0;
                    if (active_mask[i] & ~fail_mask[i]) begin
                        if (((state != STATE_WAIT) & (~lane_ok[i] | stalled[i] | slipped)) |
                            ((state == STATE_WAIT) & ~lane_ok[i] & (&lock_timer))) begin
                            fail_mask[i] <= 1'b1;
                            stat_hard_fail[i] <= 1'b1;
                        end
                    end
                end
            end

            always @(posedge clk) begin
                sync_now[i] <= rd_data[65*i+64:65*i] == SYNC_WORD;
                state_now[i] <= rd_data[65*i+64:65*i+58] == STATE_WORD;
            end

            always @(posedge clk) begin
                if (rst) begin
                    stat_overflow[i] <= 1'b0;
                end else begin
                    stat_overflow[i] <= (state == STATE_ROWS) & overflow[i] & participating[i] & ~|stall_window;
                end
            end
        end
    endgenerate

    // lane status capture
    always @(posedge clk) begin
        if (rst) begin
            level <= 40'd0;
            overflow <= 8'd0;
            block_lock <= 8'd0;
            frame_lock <= 8'd0;
            clock_ok <= 8'd0;
        end else begin
            level <= lane_level;
            overflow <= lane_overflow;
            block_lock <= lane_block_lock;
            frame_lock <= lane_frame_lock;
            clock_ok <= lane_clock_ok;
        end
    end

    assign lane_ok = block_lock & frame_lock & clock_ok;

    // metaframe length
    always @(posedge clk) begin
        half_length <= {1'b0, cfg_mf_len[10:1]};
        mf_length <= {1'b0, cfg_mf_len} + 12'd1;
    end

    // alignment state
    wire all_ready = |participating & (&(~participating | (known & drained)));
    wire all_done = |participating & (&(~participating | done));
    wire row_stall = |empty;
    wire [2:0] recent_rows = {2'd0, row_history[0]} + {2'd0, row_history[1]} + {2'd0, row_history[2]} +
                             {2'd0, row_history[3]} + {2'd0, row_history[4]} + {2'd0, row_history[5]} +
                             {2'd0, row_history[6]};
    wire rate_ok = ~row_history[0] & (recent_rows <= 3'd2);
    wire row_go = (state == STATE_ROWS) & |participating & ~row_stall & rate_ok;
    wire [10:0] next_plus = (next_position == cfg_mf_len) ? 11'd0 : next_position + 11'd1;
    wire [10:0] target_wrapped = (target_sum >= mf_length) ? target_sum[10:0] - mf_length[10:0] : target_sum[10:0];
    wire [10:0] before_wrapped = (before_sum >= mf_length) ? before_sum[10:0] - mf_length[10:0] : before_sum[10:0];

    assign target_next = target_stage[9] ? candidate : target;
    assign before_next = target_stage[9] ? candidate_before : target_before;

    always @(posedge clk) begin
        if (rst | ~align_enable) begin
            state <= STATE_IDLE;
            lock_timer <= {LOCK_WAIT_BITS{1'b0}};
            aligned <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    state <= STATE_WAIT;
                end
                STATE_WAIT: begin
                    lock_timer <= lock_timer + 1'b1;
                    if ((&(lane_ok | ~active_mask)) | (&lock_timer)) begin
                        state <= STATE_SEARCH;
                    end
                end
                STATE_SEARCH: begin
                    if (all_done & ~any_restart) begin
                        state <= STATE_ROWS;
                        aligned <= 1'b1;
                    end
                end
                default: begin
                    if (~|participating) begin
                        state <= STATE_SEARCH;
                        aligned <= 1'b0;
                    end
                end
            endcase
        end
    end

    // a wrong sync word makes its lane suspect, and the lane fails hard only if its word in the next row
    // is no scrambler-state word either. a damaged sync word leaves the state word intact, while a lane
    // that has slipped or lost its framing shows another word there
    always @(posedge clk) begin
        if (rst | (state != STATE_ROWS)) begin
            suspect <= 8'd0;
        end else if (sync_check_t2) begin
            suspect <= check_mask_t2 & ~sync_now;
        end
    end

    // rx_crc24 fails the first control word after a realignment, because that word's CRC24 span
    // is whole when the gap in the stream ends on a control word
    reg aligned_once;

    always @(posedge clk) begin
        if (rst) begin
            aligned_once <= 1'b0;
            realigned <= 1'b0;
        end else begin
            aligned_once <= aligned_once | aligned;
            realigned <= aligned_once & align_enable & (state == STATE_SEARCH) & all_done & ~any_restart;
        end
    end

    wire [7:0] reference_lane = lowest_lane(participating);

    // alignment target from the lanes' positions
    always @(posedge clk) begin
        if (rst | (state != STATE_SEARCH) | any_restart) begin
            target_stage <= 10'd0;
            target_valid <= 1'b0;
        end else begin
            target_stage <= {target_stage[8:0], all_ready & ~target_valid & ~|target_stage};
            if (target_stage[9]) begin
                target_valid <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (target_stage[0]) begin
            snapshot <= position;
            reference_position <= ({11{reference_lane[0]}} & position[10:0]) |
                                  ({11{reference_lane[1]}} & position[21:11]) |
                                  ({11{reference_lane[2]}} & position[32:22]) |
                                  ({11{reference_lane[3]}} & position[43:33]) |
                                  ({11{reference_lane[4]}} & position[54:44]) |
                                  ({11{reference_lane[5]}} & position[65:55]) |
                                  ({11{reference_lane[6]}} & position[76:66]) |
                                  ({11{reference_lane[7]}} & position[87:77]);
        end
        reference_complement <= mf_length[10:0] - reference_position;
        reference_after <= {1'b0, reference_position} + ALIGN_MARGIN;
        reference_before <= {1'b0, reference_position} + ALIGN_MARGIN - 1;
        difference_raw <= difference_next;
        difference_wrap <= around_next;
        difference_wrapped <= wrapped_next;
        ahead <= ahead_next;
        ahead_pair[10:0] <= larger(ahead[10:0], ahead[21:11]);
        ahead_pair[21:11] <= larger(ahead[32:22], ahead[43:33]);
        ahead_pair[32:22] <= larger(ahead[54:44], ahead[65:55]);
        ahead_pair[43:33] <= larger(ahead[76:66], ahead[87:77]);
        ahead_max <= largest(ahead_pair);
        target_sum <= reference_after + {1'b0, ahead_max};
        before_sum <= reference_before + {1'b0, ahead_max};
        candidate <= target_wrapped;
        candidate_before <= before_wrapped;
        if (target_stage[9]) begin
            target <= candidate;
            target_before <= candidate_before;
        end
    end

    // pops and row tags
    always @(posedge clk) begin
        if (rst) begin
            rd_pop <= 8'd0;
            pop_d1 <= 8'd0;
            pop_d2 <= 8'd0;
            row_history <= 7'd0;
            pop_row <= 1'b0;
            pop_first_data <= 1'b0;
            row_valid <= 1'b0;
            sync_check_t1 <= 1'b0;
            sync_check_t2 <= 1'b0;
            state_check_t1 <= 1'b0;
            state_check_t2 <= 1'b0;
            stall_window <= 16'd0;
        end else begin
            rd_pop <= (row_go ? participating : single_pop) | drain;
            pop_d1 <= rd_pop;
            pop_d2 <= pop_d1;
            row_history <= {row_history[5:0], row_go};
            pop_row <= row_go;
            pop_first_data <= row_go & next_first_data;
            row_valid <= pop_row;
            sync_check_t1 <= pop_row & (pop_position == 11'd0);
            sync_check_t2 <= sync_check_t1;
            state_check_t1 <= pop_row & (pop_position == 11'd1);
            state_check_t2 <= state_check_t1;
            stall_window <= {stall_window[14:0], |stalled};
        end
    end

    always @(posedge clk) begin
        if (state != STATE_ROWS) begin
            next_position <= (target == cfg_mf_len) ? 11'd0 : target + 11'd1;
            next_first_data <= target == 11'd2;
            next_mf_number <= 8'd0;
        end else begin
            if (row_go) begin
                next_position <= next_plus;
                next_first_data <= next_position == 11'd2;
            end
            if (mf_advance) begin
                next_mf_number <= next_mf_number + 8'd1;
            end
        end
    end

    // the metaframe number moves on the edge after the last row's pop, which no row pop
    // can take, so the pop decision stays out of the increment
    always @(posedge clk) begin
        mf_advance <= row_go & (next_position == cfg_mf_len);
    end

    always @(posedge clk) begin
        pop_mf_number <= next_mf_number;
        pop_active <= row_mask;
        pop_position <= next_position;
        pop_data <= (next_position >= 11'd3) & (next_position < cfg_mf_len);
        pop_fail <= fail_mask;
        row_mf_number <= pop_mf_number;
        row_data <= pop_data;
        row_fail <= pop_fail | fail_mask;
        check_mask_t1 <= pop_active & ~pop_fail;
        check_mask_t2 <= check_mask_t1;
    end

    function [7:0] lowest_lane;
        input [7:0] mask;
        integer k;
        reg seen;
        begin
            seen = 1'b0;
            for (k = 0; k < 8; k = k + 1) begin
                lowest_lane[k] = mask[k] & ~seen;
                seen = seen | mask[k];
            end
        end
    endfunction

    // all six compares side by side, so the maximum is one compare and a select deep
    function [10:0] largest;
        input [43:0] values;
        reg [10:0] a;
        reg [10:0] b;
        reg [10:0] c;
        reg [10:0] d;
        reg        ab;
        reg        ac;
        reg        ad;
        reg        bc;
        reg        bd;
        reg        cd;
        begin
            a = values[10:0];
            b = values[21:11];
            c = values[32:22];
            d = values[43:33];
            ab = a >= b;
            ac = a >= c;
            ad = a >= d;
            bc = b >= c;
            bd = b >= d;
            cd = c >= d;
            largest = ({11{ab & ac & ad}} & a) |
                      ({11{~ab & bc & bd}} & b) |
                      ({11{~ac & ~bc & cd}} & c) |
                      ({11{~ad & ~bd & ~cd}} & d);
        end
    endfunction

    function [10:0] larger;
        input [10:0] first;
        input [10:0] second;
        begin
            larger = (first > second) ? first : second;
        end
    endfunction

endmodule
