// Joins A and B beats, counts blocks and decides each advance and read.
module mxu_sequencer (
    input  wire        clk,
    input  wire        reset,
    input  wire        a_available,
    input  wire        b_available,
    output wire        pop,
    input  wire        res_credit,       // pin
    input  wire        offer,
    input  wire [19:0] offered_set,      // {klen, bias_b, bias_a, fmt_b, fmt_a}
    output wire        apply,
    output reg         config_valid,
    output wire [21:0] control,
    output reg         read_valid,
    output reg   [1:0] read_tile_row
);

    // APPLIED SET
    reg       fmt_a;
    reg       fmt_b;
    reg [4:0] bias_a;
    reg [4:0] bias_b;
    reg [7:0] klen;                      // K/8 - 1

    // BLOCK POSITION
    reg  [9:0] beat;
    reg        block_closed;             // beat == 0
    wire [1:0] group = beat[1:0];
    wire [7:0] chunk = beat[9:2];
    wire       first_chunk = chunk == 8'd0;
    wire       last_chunk = chunk == klen;

    // Sets are taken only at a block boundary, in a cycle without a data
    // launch, so no beat of a block sees two sets.
    assign apply = offer & block_closed & ~reset;

    // SHADOW SET, MIRROR AND CREDITS
    reg [4:0] read_row;                  // next block row to read
    reg [3:0] shadow_full;
    reg [4:0] mirror_last;               // P1 .. L3 hold a last chunk
    reg [9:0] mirror_group;              // two bits a stage, L3 on top
    reg       credit_port;
    reg [3:0] credits;

    // Summaries of the state above, kept as registers so that the decision
    // below is a few gates deep. The go and pop nets still have to reach
    // the launch registers down the west and along the north strips.
    reg head_full;                       // entry of read_row is full
    reg credits_left;
    reg tail_full;                       // L3 holds a last chunk for a full entry
    reg tail_frees;                      // a read now empties the entry of L3
    reg flush;                           // a last chunk is short of the shadow set

    always @(posedge clk) begin
        if (reset)
            credit_port <= 1'b0;
        else
            credit_port <= res_credit;
    end

    // DECISION
    wire read = head_full & (credits_left | credit_port) & ~reset;
    wire tail_blocked = tail_full & ~(read & tail_frees);
    wire data_ready = a_available & b_available & config_valid & ~apply;
    wire go = (data_ready | flush) & ~tail_blocked & ~reset;

    assign pop = go & data_ready;

    // CONTROL BUNDLE
    assign control = {
        read_row[0],
        read_row[4:3],
        read,
        bias_b,
        bias_a,
        fmt_b,
        fmt_a,
        group,
        pop & last_chunk,
        pop & first_chunk,
        go & ~pop,
        go
    };

    // NEXT STATE
    wire       last_beat = last_chunk & (group == 2'd3);
    wire [9:0] beat_next = pop ? (last_beat ? 10'd0 : beat + 10'd1) : beat;
    wire [4:0] read_row_next = read_row + {4'd0, read};
    wire       read_frees = read & (read_row[2:0] == 3'd7);
    wire [3:0] shadow_write = {4{go & mirror_last[4]}} & (4'd1 << mirror_group[9:8]);
    wire [3:0] shadow_read = {4{read_frees}} & (4'd1 << read_row[4:3]);
    wire [3:0] shadow_next = shadow_write | (shadow_full & ~shadow_read);
    wire [4:0] mirror_last_next = go ? {mirror_last[3:0], pop & last_chunk} : mirror_last;
    wire [9:0] mirror_group_next = go ? {mirror_group[7:0], group} : mirror_group;
    // A credit at a count of eight is dropped, with or without a beat
    // leaving, because the consumer owes none then. Counts above eight never
    // occur, so the top bit stands for eight.
    wire       credit_taken = credit_port & ~credits[3];
    wire [3:0] credits_next = credits - {3'd0, read} + {3'd0, credit_taken};

    always @(posedge clk) begin
        if (reset) begin
            fmt_a <= 1'b0;
            fmt_b <= 1'b0;
            bias_a <= 5'd0;
            bias_b <= 5'd0;
            klen <= 8'd31;
            config_valid <= 1'b0;
        end else if (apply) begin
            {klen, bias_b, bias_a, fmt_b, fmt_a} <= offered_set;
            config_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            beat <= 10'd0;
            block_closed <= 1'b1;
            read_row <= 5'd0;
            shadow_full <= 4'd0;
            mirror_last <= 5'd0;
            mirror_group <= 10'd0;
            credits <= 4'd8;
            head_full <= 1'b0;
            credits_left <= 1'b1;
            tail_full <= 1'b0;
            tail_frees <= 1'b0;
            flush <= 1'b0;
        end else begin
            beat <= beat_next;
            block_closed <= beat_next == 10'd0;
            read_row <= read_row_next;
            shadow_full <= shadow_next;
            mirror_last <= mirror_last_next;
            mirror_group <= mirror_group_next;
            credits <= credits_next;
            head_full <= shadow_next[read_row_next[4:3]];
            credits_left <= credits_next != 4'd0;
            tail_full <= mirror_last_next[4] & shadow_next[mirror_group_next[9:8]];
            tail_frees <= (read_row_next[2:0] == 3'd7) & (read_row_next[4:3] == mirror_group_next[9:8]);
            flush <= |mirror_last_next;
        end
    end

    // READ SELECT TOWARDS THE EAST STRIP
    always @(posedge clk) begin
        if (reset)
            read_valid <= 1'b0;
        else
            read_valid <= read;
        read_tile_row <= read_row[2:1];
    end

endmodule
