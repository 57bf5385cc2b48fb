`timescale 1ps/1ps
module lane_frame_lock_unit_tb;
    localparam int MF = 64;
    localparam logic [63:0] SYNC_WORD = 64'h78F6_78F6_78F6_78F6;

    logic clk = 0, rst = 1, block_locked = 0;
    logic [10:0] mf_len = MF - 1;
    logic word_valid = 0, state_checked = 0, state_mismatch = 0;
    logic [1:0] word_header = 0;
    logic [63:0] word_payload = 0;
    wire word_is_sync, word_is_state, word_is_diag, word_locked, locked;

    lane_frame_lock dut (.*);

    always #620 clk = ~clk;

    int errors = 0, checks = 0;
    task automatic fail(string text);
        errors++;
        if (errors < 30) $display("FAIL %0t: %s", $time, text);
    endtask

    // the transmitted stream: its metaframe length, position in the metaframe and a count of the
    // sync words sent
    int length = MF;
    int position = 0;
    int syncs_sent = 0;
    int lock_sync = -1;
    bit check_positions = 0;
    int words_sent = 0;
    int write_word = 0;
    int sync_flagged [$];

    // one word every other cycle, with the flags naming the word on the input while it is valid
    task automatic send(logic [1:0] header, logic [63:0] payload);
        @(negedge clk);
        word_valid = 1;
        word_header = header;
        word_payload = payload;
        #10;
        checks++;
        if (check_positions && locked) begin
            if (word_is_sync !== (position == 0) || word_is_state !== (position == 1) || word_is_diag !== (position == length - 1))
                fail($sformatf("flags sync %b state %b diag %b at position %0d", word_is_sync, word_is_state, word_is_diag, position));
        end
        if (word_locked && !locked) begin
            if (lock_sync >= 0) fail("lock found twice");
            if (position != 0 || header != 2'b10 || payload != SYNC_WORD) fail("lock found on a word that is no sync word");
            lock_sync = syncs_sent;
        end
        if (locked && word_is_sync) sync_flagged.push_back(words_sent);
        words_sent++;
        @(negedge clk);
        word_valid = 0;
    endtask

    // the next word of the stream, with its sync word replaced by data when asked
    task automatic next_word(bit drop_sync = 0, bit false_sync = 0);
        if (position == 0 && !drop_sync) begin
            syncs_sent++;
            send(2'b10, SYNC_WORD);
        end else if (false_sync) begin
            send(2'b10, SYNC_WORD);
        end else begin
            send(2'b01, {$urandom(), $urandom()});
        end
        position = (position == length - 1) ? 0 : position + 1;
    endtask

    task automatic words(int count);
        repeat (count) next_word();
    endtask

    task automatic state_check(bit mismatch);
        @(negedge clk);
        state_checked = 1;
        state_mismatch = mismatch;
        @(negedge clk);
        state_checked = 0;
        state_mismatch = 0;
    endtask

    // reset, then lock on a stream of the given metaframe length
    task automatic relock_at(int stream_length);
        check_positions = 0;
        while (position != 0) next_word();
        length = stream_length;
        mf_len = 11'(stream_length - 1);
        @(negedge clk);
        rst = 1;
        @(negedge clk);
        rst = 0;
        lock_sync = -1;
        while (!locked) next_word();
        check_positions = 1;
        words(2 * stream_length);
        expect_lock(1, $sformatf("at %0d-word metaframes", stream_length));
    endtask

    task automatic expect_lock(bit want, string when);
        checks++;
        if (locked !== want) fail($sformatf("locked %b %s", locked, when));
    endtask

    initial begin
        repeat (4) @(negedge clk);
        rst = 0;
        position = 20;
        block_locked = 1;

        // a sync pattern in data starts the hunt, and no sync follows it at the spacing, so the
        // hunt restarts at the second true sync word and locks on the fifth
        words(10);
        next_word(0, 1);
        while (syncs_sent < 1 || position != 31) next_word();
        expect_lock(0, "after a false sync word");
        while (syncs_sent < 5) next_word();
        expect_lock(1, "after the fifth sync word");
        checks++;
        if (lock_sync != 5) fail($sformatf("lock found on sync word %0d, expected 5", lock_sync));

        // the flags follow the positions while locked
        check_positions = 1;
        words(3 * MF);

        // three missing sync words keep the lock, and a fourth in a row loses it
        for (int n = 0; n < 3; n++) begin
            while (position != 0) next_word();
            next_word(1);
        end
        words(MF);
        expect_lock(1, "after three missing sync words");
        for (int n = 0; n < 4; n++) begin
            while (position != 0) next_word();
            next_word(1);
        end
        expect_lock(0, "after four missing sync words");

        // relock, then two state mismatches in a row keep the lock and a third loses it
        check_positions = 0;
        lock_sync = -1;
        syncs_sent = 0;
        while (!locked) next_word();
        checks++;
        if (lock_sync != 4) fail($sformatf("relock on sync word %0d, expected 4", lock_sync));
        check_positions = 1;
        state_check(1);
        state_check(1);
        state_check(0);
        state_check(1);
        state_check(1);
        words(MF);
        expect_lock(1, "after mismatches broken by a match");
        state_check(1);
        expect_lock(0, "after three state mismatches in a row");

        // a loss of block lock ends the frame lock at once
        check_positions = 0;
        lock_sync = -1;
        syncs_sent = 0;
        while (!locked) next_word();
        words(5);
        @(negedge clk);
        block_locked = 0;
        @(negedge clk);
        expect_lock(0, "with block lock lost");
        block_locked = 1;

        // reset
        @(negedge clk);
        rst = 1;
        @(negedge clk);
        rst = 0;
        expect_lock(0, "after reset");

        // the far end moves from 256-word to 64-word metaframes at a boundary, and the length is
        // written 84 words later, past the new length and out of phase, so the metaframe ends at
        // once and the lock is lost on the fourth sync word missing at the new spacing
        relock_at(256);
        check_positions = 0;
        while (position != 0) next_word();
        length = 64;
        words(84);
        mf_len = 63;
        write_word = words_sent;
        sync_flagged.delete();
        while (locked && words_sent - write_word < 8 * 64) next_word();
        checks++;
        if (sync_flagged.size() == 0)
            fail($sformatf("no sync position in the %0d words after the length was written at position 84", words_sent - write_word));
        else if (sync_flagged[0] - write_word > 64)
            fail($sformatf("first sync position %0d words after the length was written at position 84", sync_flagged[0] - write_word));
        for (int n = 1; n < sync_flagged.size(); n++) begin
            checks++;
            if (sync_flagged[n] - sync_flagged[n - 1] != 64)
                fail($sformatf("sync positions %0d words apart at a length of 64", sync_flagged[n] - sync_flagged[n - 1]));
        end
        checks++;
        if (locked) fail($sformatf("frame lock kept %0d words after the length was written out of phase", words_sent - write_word));
        else if (words_sent - write_word > 4 * 64) fail($sformatf("frame lock lost %0d words after the length was written", words_sent - write_word));
        else $display("length written out of phase: lock lost %0d words later, %0d sync positions", words_sent - write_word, sync_flagged.size());

        // it then locks in phase at 64
        check_positions = 0;
        lock_sync = -1;
        while (!locked) next_word();
        check_positions = 1;
        words(2 * 64);
        expect_lock(1, "at 64-word metaframes after the change");

        // the same change with the length written in phase, at position 126 in time to end the
        // second 64-word metaframe, and at position 40 inside the first
        for (int early = 0; early < 2; early++) begin
            relock_at(256);
            check_positions = 0;
            while (position != 0) next_word();
            length = 64;
            words(early ? 40 : 126);
            mf_len = 63;
            write_word = words_sent;
            words(64 - position);
            check_positions = 1;
            words(8 * 64);
            expect_lock(1, $sformatf("with the length written in phase at position %0d", early ? 40 : 126));
            $display("length written in phase at position %0d: locked %b %0d words later", early ? 40 : 126, locked, words_sent - write_word);
        end
        $display("%0d checks", checks);
        if (errors == 0) $display("PASS");
        else $display("FAILED %0d checks", errors);
        $finish;
    end

    initial begin
        #(100_000_000);
        $display("FAILED timeout");
        $finish;
    end
endmodule
