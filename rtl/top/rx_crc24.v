module rx_crc24 (
    input  wire         clk,
    input  wire         rst,
    input  wire         words_valid,
    input  wire [263:0] words_data,
    input  wire [3:0]   words_mask,
    input  wire [7:0]   words_mf_number,
    input  wire [3:0]   words_slot_ok,
    input  wire         realigned,
    output reg          crc_valid,
    output reg  [263:0] crc_data,
    output reg  [3:0]   crc_mask,
    output reg  [7:0]   crc_mf_number,
    output reg  [3:0]   crc_slot_ok,
    output reg  [3:0]   crc_ok
);

    localparam [23:0] POLY = 24'h328B63;
    localparam [23:0] INIT = 24'hFFFFFF;

    // state moved on by a number of 64-bit zero words
    function [23:0] shift_words;
        input [23:0] start;
        input integer words;
        integer i;
        reg   [23:0] state;
        begin
            state = start;
            for (i = 0; i < 64 * words; i = i + 1) begin
                state = {state[22:0], 1'b0} ^ (state[23] ? POLY : 24'h000000);
            end
            shift_words = state;
        end
    endfunction

    // contribution of one word from a zero state, then moved on by a number of words
    function [23:0] word_term;
        input [63:0] word;
        input integer words;
        integer i;
        reg   [23:0] state;
        begin
            state = 24'h000000;
            for (i = 63; i >= 0; i = i - 1) begin
                state = {state[22:0], 1'b0} ^ ((state[23] ^ word[i]) ? POLY : 24'h000000);
            end
            for (i = 0; i < 64 * words; i = i + 1) begin
                state = {state[22:0], 1'b0} ^ (state[23] ? POLY : 24'h000000);
            end
            word_term = state;
        end
    endfunction

    // the maps are linear, so each is turned into a constant matrix at elaboration, one row of
    // input bits for each output bit, and synthesis sees one XOR tree per output bit.
    function [575:0] shift_matrix;
        input integer words;
        integer i;
        integer b;
        reg   [23:0] column;
        reg   [23:0] unit;
        begin
            shift_matrix = 576'd0;
            for (i = 0; i < 24; i = i + 1) begin
                unit = 24'h000000;
                unit[i] = 1'b1;
                column = shift_words(unit, words);
                for (b = 0; b < 24; b = b + 1) begin
                    shift_matrix[24 * b + i] = column[b];
                end
            end
        end
    endfunction

    function [1535:0] term_matrix;
        input integer words;
        integer i;
        integer b;
        reg   [23:0] column;
        reg   [63:0] unit;
        begin
            term_matrix = 1536'd0;
            for (i = 0; i < 64; i = i + 1) begin
                unit = 64'h0;
                unit[i] = 1'b1;
                column = word_term(unit, words);
                for (b = 0; b < 24; b = b + 1) begin
                    term_matrix[64 * b + i] = column[b];
                end
            end
        end
    endfunction

    function [23:0] apply_shift;
        input [575:0] matrix;
        input [23:0]  state;
        integer b;
        begin
            for (b = 0; b < 24; b = b + 1) begin
                apply_shift[b] = ^(state & matrix[24 * b +: 24]);
            end
        end
    endfunction

    function [23:0] apply_term;
        input [1535:0] matrix;
        input [63:0]   word;
        integer b;
        begin
            for (b = 0; b < 24; b = b + 1) begin
                apply_term[b] = ^(word & matrix[64 * b +: 64]);
            end
        end
    endfunction

    localparam [1535:0] TERM0 = term_matrix(3);
    localparam [1535:0] TERM1 = term_matrix(2);
    localparam [1535:0] TERM2 = term_matrix(1);
    localparam [1535:0] TERM3 = term_matrix(0);
    localparam [575:0]  AHEAD1 = shift_matrix(1);
    localparam [575:0]  AHEAD2 = shift_matrix(2);
    localparam [575:0]  AHEAD3 = shift_matrix(3);
    localparam [575:0]  AHEAD4 = shift_matrix(4);

    // stage 1: word terms moved to the end of the group, and the spans that they fall in
    // every term is carried in the frame of word 3, so that a span of the group is summed by
    // XOR alone. a word k's state is compared there against its own field advanced by 3-k
    // words, and the field also takes the initial value of a span that a control word in the
    // group started. the spans are summed in stage 2, after the terms are registered, because
    // the span gates fan out over the whole term.
    reg         stage_valid;
    reg [263:0] stage_data;
    reg [3:0]   stage_mask;
    reg [7:0]   stage_mf_number;
    reg [3:0]   stage_slot_ok;
    reg [3:0]   stage_control;
    reg [95:0]  stage_term;
    reg [95:0]  stage_field;
    reg [5:0]   stage_joined;
    reg [3:0]   stage_through;
    reg [3:0]   stage_kept;
    reg [2:0]   stage_restart;
    reg         stage_through_last;
    reg         stage_any;
    reg         stage_ends;
    reg [1:0]   stage_last;
    reg [3:0]   stage_doubt;
    reg         suspect;

    wire [3:0]  control;
    wire [3:0]  control_present;
    wire [63:0] payload [0:3];
    wire [63:0] masked [0:3];
    wire [95:0] term;
    wire [95:0] field;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_word
            assign control[g] = words_data[66 * g + 64] & ~words_data[66 * g + 65];
            assign payload[g] = words_data[66 * g + 63:66 * g];
            assign masked[g] = {payload[g][63:24], payload[g][23:0] & {24{~control[g]}}};
        end
    endgenerate

    assign control_present = control & words_mask;
    assign term[23:0] = apply_term(TERM0, masked[0]);
    assign term[47:24] = apply_term(TERM1, masked[1]);
    assign term[71:48] = apply_term(TERM2, masked[2]);
    assign term[95:72] = apply_term(TERM3, masked[3]);
    assign field[23:0] = apply_shift(AHEAD3, ~words_data[23:0]);
    assign field[47:24] = apply_shift(AHEAD2, ~words_data[89:66]);
    assign field[71:48] = apply_shift(AHEAD1, ~words_data[155:132]);
    assign field[95:72] = ~words_data[221:198];

    // span gates
    reg [95:0] start;
    reg [5:0]  joined;
    reg [3:0]  through;
    reg [3:0]  kept;
    reg [2:0]  restart;
    reg        clear;
    reg        any;
    reg        ends;
    reg [1:0]  last;
    integer i;
    integer k;
    integer m;
    integer n;
    integer p;

    always @* begin
        last = 2'd0;
        for (k = 0; k < 4; k = k + 1) begin
            if (words_mask[k]) begin
                last = k[1:0];
            end
        end
        any = words_valid & (words_mask != 4'b0000);
        ends = control_present[last];

        start = 96'h0;
        joined = 6'b000000;
        kept = 4'b0000;
        restart = 3'b000;
        n = 0;
        for (k = 0; k < 4; k = k + 1) begin
            for (i = 0; i < k; i = i + 1) begin
                clear = 1'b1;
                for (m = i; m < k; m = m + 1) begin
                    clear = clear & ~control_present[m];
                end
                joined[n] = clear;
                n = n + 1;
                if (k[1:0] == last) begin
                    kept[i] = clear;
                end
                clear = control_present[i];
                for (m = i + 1; m < k; m = m + 1) begin
                    clear = clear & ~control_present[m];
                end
                start[24 * k +: 24] = start[24 * k +: 24] ^ (shift_words(INIT, 3 - i) & {24{clear}});
                if (k[1:0] == last) begin
                    restart[i] = clear;
                end
            end
            if (k[1:0] == last) begin
                kept[k] = 1'b1;
            end
            through[k] = 1'b1;
            for (m = 0; m < k; m = m + 1) begin
                through[k] = through[k] & ~control_present[m];
            end
        end
    end

    // the first control word after a realignment fails whatever its CRC24
    wire [3:0] control_seen = control_present & {4{words_valid}};
    wire [3:0] doubt = control_seen & through & {4{suspect}};

    always @(posedge clk) begin
        if (rst) begin
            stage_valid <= 1'b0;
            stage_any <= 1'b0;
            suspect <= 1'b0;
        end else begin
            stage_valid <= words_valid;
            stage_any <= any;
            suspect <= realigned | (suspect & ~|control_seen);
        end
    end

    always @(posedge clk) begin
        stage_data <= words_data;
        stage_mask <= words_mask;
        stage_mf_number <= words_mf_number;
        stage_slot_ok <= words_slot_ok;
        stage_control <= control_present;
        stage_term <= term;
        stage_field <= field ^ start;
        stage_joined <= joined;
        stage_through <= through;
        stage_kept <= kept;
        stage_restart <= restart;
        stage_through_last <= through[last];
        stage_ends <= ends;
        stage_last <= last;
        stage_doubt <= doubt;
    end

    // stage 2: span sums, the running state and each word's difference from its field
    // the running state is kept in the frame of the previous group's last word, with the
    // number of words it still has to move, so that no inverse step sits in the loop. the
    // last word's span is summed on its own gates, so that the loop holds no word select.
    reg  [23:0] running;
    reg  [1:0]  lead;
    reg  [23:0] carried;
    reg  [95:0] own;
    reg  [23:0] own_last;
    reg  [95:0] difference;
    reg  [23:0] running_next;
    reg  [1:0]  lead_next;

    always @* begin
        case (lead)
            2'd0: carried = apply_shift(AHEAD1, running);
            2'd1: carried = apply_shift(AHEAD2, running);
            2'd2: carried = apply_shift(AHEAD3, running);
            default: carried = apply_shift(AHEAD4, running);
        endcase

        p = 0;
        own_last = 24'h000000;
        for (k = 0; k < 4; k = k + 1) begin
            own[24 * k +: 24] = stage_term[24 * k +: 24];
            for (i = 0; i < k; i = i + 1) begin
                own[24 * k +: 24] = own[24 * k +: 24] ^ (stage_term[24 * i +: 24] & {24{stage_joined[p]}});
                p = p + 1;
            end
            own_last = own_last ^ (stage_term[24 * k +: 24] & {24{stage_kept[k]}});
            difference[24 * k +: 24] = own[24 * k +: 24] ^ stage_field[24 * k +: 24] ^ (carried & {24{stage_through[k]}});
        end
        for (i = 0; i < 3; i = i + 1) begin
            own_last = own_last ^ (shift_words(INIT, 3 - i) & {24{stage_restart[i]}});
        end

        running_next = running;
        lead_next = lead;
        if (stage_any) begin
            running_next = stage_ends ? INIT : own_last ^ (carried & {24{stage_through_last}});
            lead_next = stage_ends ? 2'd3 : stage_last;
        end
    end

    reg         sum_valid;
    reg [263:0] sum_data;
    reg [3:0]   sum_mask;
    reg [7:0]   sum_mf_number;
    reg [3:0]   sum_slot_ok;
    reg [3:0]   sum_control;
    reg [95:0]  sum_difference;
    reg [3:0]   sum_doubt;

    always @(posedge clk) begin
        if (rst) begin
            running <= INIT;
            lead <= 2'd3;
            sum_valid <= 1'b0;
        end else begin
            running <= running_next;
            lead <= lead_next;
            sum_valid <= stage_valid;
        end
    end

    always @(posedge clk) begin
        sum_data <= stage_data;
        sum_mask <= stage_mask;
        sum_mf_number <= stage_mf_number;
        sum_slot_ok <= stage_slot_ok;
        sum_control <= stage_control;
        sum_difference <= difference;
        sum_doubt <= stage_doubt;
    end

    // stage 3: compare
    always @(posedge clk) begin
        if (rst) begin
            crc_valid <= 1'b0;
        end else begin
            crc_valid <= sum_valid;
        end
    end

    always @(posedge clk) begin
        crc_data <= sum_data;
        crc_mask <= sum_mask;
        crc_mf_number <= sum_mf_number;
        crc_slot_ok <= sum_slot_ok;
        for (k = 0; k < 4; k = k + 1) begin
            crc_ok[k] <= sum_control[k] & ~sum_doubt[k] & (sum_difference[24 * k +: 24] == 24'h000000);
        end
    end

endmodule
