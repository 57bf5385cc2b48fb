`timescale 1ns/1ps
module scan_shift_driver #(
    parameter CHAINS = 4
) (
    output reg              scan_clk,
    output reg [CHAINS-1:0] scan_in,
    input  wire [CHAINS-1:0] scan_out
);

    reg [30:0] lfsr [0:CHAINS-1];
    integer    cycles;
    integer    window;
    integer    cycle;
    integer    chain;
    integer    log;
    reg [1023:0] log_name;

    // each chain gets its own sequence in the first cycles and zeros after, so that a chain fed
    // from another one or shifted by a cycle shows, while the flops toggle only with the sequence
    initial begin
        if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("window=%d", window)) begin
            $display("FAIL simulation: +cycles or +window not given");
            $finish;
        end
        if (!$value$plusargs("log=%s", log_name)) begin
            $display("FAIL simulation: +log not given");
            $finish;
        end
        log = $fopen(log_name, "w");
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            lfsr[chain] = 31'h1234567 + chain * 31'h0b5ad4ec;
        end
        scan_clk = 1'b0;
        scan_in = {CHAINS{1'b0}};
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                scan_in[chain] = cycle < window ? lfsr[chain][30] : 1'b0;
                lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
            end
            #4;
            $fdisplay(log, "%0d %b %b", cycle, scan_in, scan_out);
            #1 scan_clk = 1'b1;
            #5 scan_clk = 1'b0;
        end
        $fclose(log);
        $display("scan shift: %0d cycles", cycles);
        $finish;
    end

endmodule
