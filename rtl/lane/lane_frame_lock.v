module lane_frame_lock (
    input  wire        clk,
    input  wire        rst,
    input  wire        block_locked,
    input  wire [10:0] mf_len,
    input  wire        word_valid,
    input  wire [1:0]  word_header,
    input  wire [63:0] word_payload,
    input  wire        state_checked,
    input  wire        state_mismatch,
    output reg         word_is_sync,
    output reg         word_is_state,
    output reg         word_is_diag,
    output wire        word_locked,
    output reg         locked
);

    reg  [10:0] position;
    reg         tracking;
    reg  [1:0]  sync_count;
    reg  [1:0]  miss_count;
    reg  [1:0]  mismatch_count;

    wire        sync_match;
    wire        sync_seen;
    wire        sync_missed;
    wire        lock_found;
    wire        lock_lost;
    wire [10:0] position_next;

    assign sync_match = (word_header == 2'b10) & (word_payload == 64'h78F6_78F6_78F6_78F6);
    assign sync_seen = word_valid & word_is_sync & sync_match;
    assign sync_missed = word_valid & word_is_sync & ~sync_match;
    assign lock_found = ~locked & sync_seen & (sync_count == 2'd3);
    assign lock_lost = locked & ((sync_missed & (miss_count == 2'd3)) | (state_mismatch & (mismatch_count == 2'd2)));
    assign position_next = position + 11'd1;

    // the sync word that completes the lock is the first word written
    assign word_locked = locked | lock_found;

    always @(posedge clk) begin
        if (rst | ~block_locked | lock_lost) begin
            tracking <= 1'b0;
            locked <= 1'b0;
            sync_count <= 2'd0;
            miss_count <= 2'd0;
            mismatch_count <= 2'd0;
            word_is_sync <= 1'b0;
            word_is_state <= 1'b0;
            word_is_diag <= 1'b0;
        end else begin
            // hunt for a sync word
            if (word_valid & ~tracking & sync_match) begin
                tracking <= 1'b1;
                sync_count <= 2'd1;
                position <= 11'd1;
                word_is_state <= 1'b1;
            end

            // metaframe position; a length written below the position ends the metaframe at once
            if (word_valid & tracking) begin
                position <= word_is_diag ? 11'd0 : position_next;
                word_is_sync <= word_is_diag;
                word_is_state <= word_is_sync;
                word_is_diag <= ~word_is_diag & (position_next >= mf_len);
            end

            // four sync words at the metaframe spacing
            if (~locked & sync_seen) begin
                sync_count <= sync_count + 2'd1;
            end
            if (~locked & sync_missed) begin
                tracking <= 1'b0;
                word_is_sync <= 1'b0;
                word_is_state <= 1'b0;
                word_is_diag <= 1'b0;
            end
            if (lock_found) begin
                locked <= 1'b1;
                miss_count <= 2'd0;
                mismatch_count <= 2'd0;
            end

            // consecutive missing sync words
            if (locked & sync_seen) begin
                miss_count <= 2'd0;
            end
            if (locked & sync_missed) begin
                miss_count <= miss_count + 2'd1;
            end

            // consecutive scrambler state mismatches
            if (locked & state_checked) begin
                mismatch_count <= state_mismatch ? mismatch_count + 2'd1 : 2'd0;
            end
        end
    end

endmodule
