// the kit's Liberty describes its clock gates by a state table, which read_liberty leaves out;
// its enable latch is open while CLK is low and the test enable forces it open

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enable;
    always @* begin
        if (!CLK) begin
            enable = ENA | SE;
        end
    end
    assign GCLK = CLK & enable;
endmodule

module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enable;
    always @* begin
        if (!CLK) begin
            enable = ENA | SE;
        end
    end
    assign GCLK = CLK & enable;
endmodule

module ICGx1_ASAP7_75t_SL (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enable;
    always @* begin
        if (!CLK) begin
            enable = ENA | SE;
        end
    end
    assign GCLK = CLK & enable;
endmodule
