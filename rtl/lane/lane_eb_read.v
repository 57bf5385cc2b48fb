module lane_eb_read #(
    parameter EB_DEPTH = 28,
    parameter POINTER_WIDTH = 6
) (
    input  wire                     clk,
    input  wire                     read_reset,
    input  wire                     write_in_reset,
    input  wire [POINTER_WIDTH-1:0] write_gray,
    input  wire [EB_DEPTH*65-1:0]   entries,
    input  wire                     pop,
    input  wire                     scan_en,
    output reg  [POINTER_WIDTH-1:0] read_gray,
    output reg  [64:0]              read_data,
    output reg  [4:0]               level,
    output wire                     flush
);

    localparam integer             OFFSET_VALUE = ((1 << POINTER_WIDTH) - 2 * EB_DEPTH) / 2;
    localparam integer             LAST_VALUE = 2 * EB_DEPTH - 1;
    localparam integer             RANGE_VALUE = 2 * EB_DEPTH;
    localparam [POINTER_WIDTH-1:0] GRAY_OFFSET = OFFSET_VALUE[POINTER_WIDTH-1:0];
    localparam [POINTER_WIDTH-1:0] LAST_POINTER = LAST_VALUE[POINTER_WIDTH-1:0];
    localparam [POINTER_WIDTH:0]   POINTER_RANGE = RANGE_VALUE[POINTER_WIDTH:0];

    reg  [POINTER_WIDTH-1:0] read_pointer;
    reg  [EB_DEPTH-1:0]      read_select;
    reg                      no_word;
    reg                      one_word;
    reg                      moved;
    reg                      pointer_cleared;

    wire [POINTER_WIDTH-1:0] write_gray_sync;
    wire [POINTER_WIDTH-1:0] write_pointer;
    wire [POINTER_WIDTH-1:0] pointer_step;
    wire                     write_in_reset_sync;
    reg  [64:0]              head_word;
    wire                     empty;
    wire                     take;
    wire                     pop_clk;
    wire [POINTER_WIDTH-1:0] pointer_after_pop;
    wire [EB_DEPTH-1:0]      select_after_pop;
    wire [POINTER_WIDTH-1:0] gray_after_pop;
    wire [POINTER_WIDTH:0]   difference;
    wire [POINTER_WIDTH:0]   used;

    function [POINTER_WIDTH-1:0] gray_encode;
        input [POINTER_WIDTH-1:0] pointer;
        reg   [POINTER_WIDTH-1:0] code;
        begin
            code = pointer + GRAY_OFFSET;
            gray_encode = code ^ (code >> 1);
        end
    endfunction

    function [POINTER_WIDTH-1:0] gray_decode;
        input [POINTER_WIDTH-1:0] gray;
        reg   [POINTER_WIDTH-1:0] code;
        integer i;
        begin
            code[POINTER_WIDTH-1] = gray[POINTER_WIDTH-1];
            for (i = POINTER_WIDTH - 2; i >= 0; i = i - 1) begin
                code[i] = code[i+1] ^ gray[i];
            end
            gray_decode = code - GRAY_OFFSET;
        end
    endfunction

    // write pointer and its reset report from rx_clk
    cdc_sync #(
        .WIDTH (POINTER_WIDTH)
    ) u_write_sync (
        .clk (clk),
        .d   (write_gray),
        .q   (write_gray_sync)
    );

    cdc_sync u_cleared_sync (
        .clk (clk),
        .d   (write_in_reset),
        .q   (write_in_reset_sync)
    );

    // the flush holds until the write side has been seen in reset, so both
    // pointers restart from zero together
    always @(posedge clk) begin
        if (read_reset) begin
            pointer_cleared <= write_in_reset_sync;
        end else if (write_in_reset_sync) begin
            pointer_cleared <= 1'b1;
        end
    end

    assign flush = read_reset | ~pointer_cleared;

    // decoded straight from the synchronizer, since a register here lengthens the status loop and costs skew tolerance
    assign write_pointer = gray_decode(write_gray_sync);

    // rd_pop arrives late in the cycle, so the empty test is prepared a cycle ahead and
    // every register that rd_pop moves selects between values formed from registers
    assign empty = moved ? one_word : no_word;
    assign take = pop & ~empty;
    assign pointer_step = (read_pointer == LAST_POINTER) ? {POINTER_WIDTH{1'b0}} : read_pointer + 1'b1;

    // values after a pop, with the empty test already applied, so that rd_pop only enables
    assign pointer_after_pop = empty ? read_pointer : pointer_step;
    assign select_after_pop = empty ? read_select : {read_select[EB_DEPTH-2:0], read_select[EB_DEPTH-1]};
    assign gray_after_pop = empty ? read_gray : gray_encode(pointer_step);

    // rd_pop reaches the registers that it moves through a clock gate, since an enable at each of
    // their hundred or so inputs takes more of its 200 ps than the partition has. The flush opens
    // the gate through its test enable, which the cell ORs with the enable, to keep a gate off
    // rd_pop's path
    clock_gate u_pop_gate (
        .clk         (clk),
        .enable      (pop),
        .test_enable (scan_en | flush),
        .gated_clk   (pop_clk)
    );

    // read pointer, and the Gray pointer that launches it on the pop edge
    always @(posedge pop_clk) begin
        if (flush) begin
            read_pointer <= {POINTER_WIDTH{1'b0}};
            read_select <= {{(EB_DEPTH-1){1'b0}}, 1'b1};
            read_gray <= gray_encode({POINTER_WIDTH{1'b0}});
        end else begin
            read_pointer <= pointer_after_pop;
            read_select <= select_after_pop;
            read_gray <= gray_after_pop;
        end
    end

    // the empty test is made against the write pointer of the cycle before, for the read
    // pointer both before and after a step, so a word whose pointer arrives in the cycle of a
    // pop is left for a later pop, as lane_level shows it
    always @(posedge clk) begin
        if (flush) begin
            no_word <= (write_pointer == {POINTER_WIDTH{1'b0}});
            one_word <= 1'b0;
            moved <= 1'b0;
        end else begin
            no_word <= (write_pointer == read_pointer);
            one_word <= (write_pointer == pointer_step);
            moved <= take;
        end
    end

    // head word, selected one-hot so that no address decode follows the pop
    integer entry;

    always @* begin
        head_word = 65'd0;
        for (entry = 0; entry < EB_DEPTH; entry = entry + 1) begin
            head_word = head_word | (entries[entry*65 +: 65] & {65{read_select[entry]}});
        end
    end

    // read port register, all zero on a pop from an empty buffer
    always @(posedge pop_clk) begin
        if (flush) begin
            read_data <= 65'd0;
        end else begin
            read_data <= empty ? 65'd0 : head_word;
        end
    end

    // words held as seen from core_clk
    assign difference = {1'b0, write_pointer} - {1'b0, read_pointer};
    assign used = difference[POINTER_WIDTH] ? difference + POINTER_RANGE : difference;

    always @(posedge clk) begin
        if (flush) begin
            level <= 5'd0;
        end else begin
            level <= used[4:0];
        end
    end

endmodule
