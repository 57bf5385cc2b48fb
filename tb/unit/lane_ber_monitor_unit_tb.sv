`timescale 1ps/1ps
module lane_ber_monitor_unit_tb;
    logic clk = 0, rst = 1, block_locked = 0, header_checked = 0, header_error = 0;
    logic [4:0] window = 16;
    logic [15:0] threshold = 97;
    wire trip;

    lane_ber_monitor dut (.*);

    always #620 clk = ~clk;

    int errors = 0, checks = 0;
    task automatic fail(string text);
        errors++;
        if (errors < 30) $display("FAIL %0t: %s", $time, text);
    endtask

    // one block every other cycle, as the gearbox delivers them
    task automatic block(bit invalid);
        @(negedge clk);
        header_checked = 1;
        header_error = invalid;
        @(negedge clk);
        header_checked = 0;
        header_error = 0;
    endtask

    // a whole window of 2^log2 blocks with the given invalid headers spread over it, then the verdict
    task automatic run_window(int log2, longint invalid, bit want);
        longint blocks = longint'(1) << log2;
        longint spacing = invalid > 0 ? blocks / invalid : blocks + 1;
        longint placed = 0;
        for (longint n = 0; n < blocks; n++) begin
            bit this_one = (placed < invalid) && (n % spacing == 0 || blocks - n <= invalid - placed);
            placed += this_one;
            block(this_one);
            // the verdict of the window before holds until this one ends
            if (n == blocks / 2 && trip !== last_verdict) fail($sformatf("trip %b within a window, last verdict %b", trip, last_verdict));
        end
        checks++;
        if (trip !== want) fail($sformatf("window 2^%0d with %0d invalid headers against %0d: trip %b", log2, invalid, threshold, trip));
        last_verdict = want;
    endtask

    bit last_verdict = 0;

    initial begin
        repeat (4) @(negedge clk);
        rst = 0;
        block_locked = 1;
        // reset values: 2^16 blocks, threshold 97, with the count's upper half in use
        run_window(16, 97, 1);
        run_window(16, 96, 0);
        run_window(16, 200, 1);
        // a longer window, where the upper half counts through several carries
        @(negedge clk);
        window = 18;
        threshold = 1000;
        run_window(18, 999, 0);
        run_window(18, 1000, 1);
        // the error count saturates at 0xFFFF instead of wrapping
        @(negedge clk);
        window = 17;
        threshold = 16'hFFFF;
        run_window(17, 70000, 1);
        // a loss of block lock restarts the window and its count
        @(negedge clk);
        window = 6;
        threshold = 4;
        run_window(6, 0, 0);
        repeat (40) block(1'b0);
        repeat (3) block(1'b1);
        @(negedge clk);
        block_locked = 0;
        repeat (4) @(negedge clk);
        block_locked = 1;
        run_window(6, 3, 0);
        run_window(6, 4, 1);
        // one-block windows decide on every block
        @(negedge clk);
        window = 0;
        threshold = 1;
        block(1'b1);
        checks++;
        if (trip !== 1) fail("one-block window with an invalid header did not trip");
        block(1'b0);
        checks++;
        if (trip !== 0) fail("one-block window with a valid header tripped");
        // reset clears the verdict
        block(1'b1);
        @(negedge clk);
        rst = 1;
        @(negedge clk);
        checks++;
        if (trip !== 0) fail("trip held through reset");
        $display("%0d checks", checks);
        if (errors == 0) $display("PASS");
        else $display("FAILED %0d checks", errors);
        $finish;
    end

    initial begin
        #(5_000_000_000);
        $display("FAILED timeout");
        $finish;
    end
endmodule
