`timescale 1ps/1ps
module common_wrappers_unit_tb;
    logic clk = 0, scan_clk = 0, test_mode = 0, rst_n_in = 0;
    logic enable = 0, test_enable = 0;
    logic [2:0] d = 0;
    wire clk_out, rst_n_out, gated_clk, buffered_clk;
    wire [2:0] q;

    clock_mux u_mux (.clk_functional(clk), .clk_test(scan_clk), .select_test(test_mode), .clk_out(clk_out));
    reset_sync u_reset (.clk(clk_out), .rst_n_in(rst_n_in), .test_mode(test_mode), .rst_n_out(rst_n_out));
    cdc_sync #(.WIDTH(3)) u_sync (.clk(clk_out), .d(d), .q(q));
    clock_gate u_gate (.clk(clk_out), .enable(enable), .test_enable(test_enable), .gated_clk(gated_clk));
    clock_buf u_buf (.clk_in(clk_out), .clk_out(buffered_clk));

    always #500 clk = ~clk;
    always #2000 scan_clk = ~scan_clk;

    int errors = 0, checks = 0;
    task automatic fail(string text);
        errors++;
        if (errors < 30) $display("FAIL %0t: %s", $time, text);
    endtask

    task automatic expect_bit(string what, logic got, logic want);
        checks++;
        if (got !== want) fail($sformatf("%s: %b, expected %b", what, got, want));
    endtask

    // the mux output and the buffer follow the selected clock
    task automatic check_clock(string name);
        repeat (40) begin
            #123;
            expect_bit({name, " clk_out"}, clk_out, test_mode ? scan_clk : clk);
            expect_bit({name, " buffered clock"}, buffered_clk, clk_out);
        end
    endtask

    // gated clock pulses counted over a number of clk_out cycles
    int gated_edges = 0;
    always @(posedge gated_clk) gated_edges++;

    task automatic count_gated(int cycles, int want, string what);
        int start;
        @(negedge clk_out);
        start = gated_edges;
        repeat (cycles) @(negedge clk_out);
        checks++;
        if (gated_edges - start != want) fail($sformatf("%s: %0d gated edges, expected %0d", what, gated_edges - start, want));
    endtask

    initial begin
        // functional clock selected
        check_clock("functional");

        // reset asserts at once, releases on the second edge after it ends
        #100;
        expect_bit("reset held", rst_n_out, 0);
        @(negedge clk_out);
        rst_n_in = 1;
        @(posedge clk_out);
        #1;
        expect_bit("one edge after release", rst_n_out, 0);
        @(posedge clk_out);
        #1;
        expect_bit("two edges after release", rst_n_out, 1);
        #170;
        rst_n_in = 0;
        #1;
        expect_bit("asynchronous assertion", rst_n_out, 0);
        @(negedge clk_out);
        rst_n_in = 1;
        repeat (2) @(posedge clk_out);
        #1;
        expect_bit("released again", rst_n_out, 1);

        // two flops per bit
        @(negedge clk_out);
        d = 3'b101;
        @(posedge clk_out);
        #1;
        expect_bit("sync after one edge", q == 3'b101, 0);
        @(posedge clk_out);
        #1;
        expect_bit("sync after two edges", q == 3'b101, 1);

        // the gate passes the edges of enabled cycles only, and all of them in test
        count_gated(8, 0, "gate disabled");
        @(negedge clk_out);
        enable = 1;
        count_gated(8, 8, "gate enabled");
        @(negedge clk_out);
        enable = 0;
        test_enable = 1;
        count_gated(8, 8, "gate in test");
        test_enable = 0;
        for (int n = 0; n < 6; n++) begin
            @(negedge clk_out);
            enable = n % 2;
        end
        @(negedge clk_out);
        enable = 0;

        // test mode selects scan_clk and holds the domain out of reset
        @(negedge clk);
        test_mode = 1;
        check_clock("test");
        rst_n_in = 0;
        #1;
        expect_bit("reset bypassed in test mode", rst_n_out, 1);
        @(negedge clk_out);
        d = 3'b010;
        repeat (2) @(posedge clk_out);
        #1;
        expect_bit("sync on scan_clk", q == 3'b010, 1);
        test_mode = 0;
        #1;
        expect_bit("reset seen when test mode ends", rst_n_out, 0);
        check_clock("functional again");

        $display("%0d checks", checks);
        if (errors == 0) $display("PASS");
        else $display("FAILED %0d checks", errors);
        $finish;
    end

    initial begin
        #(1_000_000);
        $display("FAILED timeout");
        $finish;
    end
endmodule
