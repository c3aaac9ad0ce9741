`timescale 1ns/1ps

module lane_tb;

    // CLOCK AND DUT
    logic clk = 1'b0;
    logic go = 1'b0;
    logic reset = 1'b1;
    logic idle = 1'b1;
    logic first = 1'b0;
    logic last = 1'b0;
    logic [1:0] group = 2'd0;
    logic format_a = 1'b0;
    logic format_b = 1'b0;
    logic [4:0] bias_a = 5'd0;
    logic [4:0] bias_b = 5'd0;
    logic [63:0] a_row = 64'd0;
    logic [63:0] b_column = 64'd0;
    logic [1:0] read_group = 2'd0;
    wire [31:0] read_data;

    always #0.5 clk = ~clk;

    mxu_lane dut (
        .clk        (clk),
        .scan_en    (1'b0),
        .go         (go),
        .reset      (reset),
        .idle       (idle),
        .first      (first),
        .last       (last),
        .group      (group),
        .format_a   (format_a),
        .format_b   (format_b),
        .bias_a     (bias_a),
        .bias_b     (bias_b),
        .a_row      (a_row),
        .b_column   (b_column),
        .read_group (read_group),
        .read_data  (read_data)
    );

    // MODEL
    int errors = 0;
    int seen_tie = 0;
    int seen_round_carry = 0;
    int seen_exact = 0;
    int seen_dropped = 0;
    int seen_cancel = 0;
    int seen_nan = 0;
    int seen_infinity = 0;
    int seen_accumulator_leads = 0;

    function automatic void decode(input logic [7:0] x, input logic format, input int bias,
                          output bit sign, output int significand, output int exponent,
                          output bit nan, output bit infinity);
        int field;
        int mantissa;
        sign = x[7];
        if (!format) begin
            field = x[6:3];
            mantissa = x[2:0];
            nan = (field == 15) && (mantissa == 7);
            infinity = 0;
            significand = (field > 0) ? 8 + mantissa : mantissa;
            exponent = ((field > 0) ? field - 10 : -9) + bias;
        end else begin
            field = x[6:2];
            mantissa = x[1:0];
            nan = (field == 31) && (mantissa != 0);
            infinity = (field == 31) && (mantissa == 0);
            significand = (field > 0) ? 8 + 2 * mantissa : 2 * mantissa;
            exponent = ((field > 0) ? field - 18 : -17) + bias;
        end
    endfunction

    function automatic logic [31:0] model_step(input logic [63:0] a, input logic [63:0] b,
                                               input logic fa, input logic fb,
                                               input logic signed [4:0] ba, input logic signed [4:0] bb,
                                               input logic [31:0] accumulator, input logic is_first);
        int top [9];
        longint window [9];
        bit negative [9];
        bit live [9];
        bit nan = 0;
        bit infinity_positive = 0;
        bit infinity_negative = 0;
        bit any = 0;
        int top_max = -1000;
        longint total = 0;
        longint magnitude;
        longint significand;
        longint remainder;
        longint half;
        int exponent;
        int position;
        for (int k = 0; k < 9; k++) begin
            live[k] = 0;
            top[k] = 0;
            window[k] = 0;
            negative[k] = 0;
        end
        for (int k = 0; k < 8; k++) begin
            bit sa, sb, na, nb, ia, ib, product_nan, product_infinity;
            int ma, mb, ea, eb;
            decode(a[8*k +: 8], fa, int'(ba), sa, ma, ea, na, ia);
            decode(b[8*k +: 8], fb, int'(bb), sb, mb, eb, nb, ib);
            product_nan = na || nb || (ia && mb == 0) || (ib && ma == 0);
            product_infinity = (ia || ib) && !product_nan;
            nan |= product_nan;
            if (product_infinity && (sa ^ sb))
                infinity_negative = 1;
            if (product_infinity && !(sa ^ sb))
                infinity_positive = 1;
            live[k] = (ma * mb != 0) && !product_nan && !product_infinity;
            top[k] = ea + eb + 7;
            window[k] = longint'(ma * mb) << 20;
            negative[k] = sa ^ sb;
        end
        if (!is_first) begin
            if (accumulator[30:23] == 8'hff) begin
                if (accumulator[22:0] != 0)
                    nan = 1;
                else if (accumulator[31])
                    infinity_negative = 1;
                else
                    infinity_positive = 1;
            end else if (accumulator[30:23] != 0) begin
                live[8] = 1;
                top[8] = int'(accumulator[30:23]) - 127;
                window[8] = longint'({1'b1, accumulator[22:0]}) << 4;
                negative[8] = accumulator[31];
            end
        end
        if (nan || (infinity_positive && infinity_negative)) begin
            seen_nan++;
            return 32'h7fc0_0000;
        end
        if (infinity_positive || infinity_negative) begin
            seen_infinity++;
            return {infinity_negative, 8'hff, 23'd0};
        end
        for (int k = 0; k < 9; k++) begin
            if (live[k] && top[k] > top_max) begin
                top_max = top[k];
                any = 1;
            end
        end
        if (!any)
            return 32'd0;
        if (live[8] && top[8] == top_max)
            seen_accumulator_leads++;
        for (int k = 0; k < 9; k++) begin
            if (live[k]) begin
                if (top_max - top[k] >= 28)
                    seen_dropped++;
                else
                    total += negative[k] ? -(window[k] >> (top_max - top[k])) : (window[k] >> (top_max - top[k]));
            end
        end
        if (total == 0) begin
            seen_cancel++;
            return 32'd0;
        end
        magnitude = (total < 0) ? -total : total;
        position = 62;
        while (!magnitude[position])
            position--;
        exponent = top_max - 27 + position + 127;
        if (position <= 23) begin
            seen_exact++;
            significand = magnitude << (23 - position);
        end else begin
            significand = magnitude >> (position - 23);
            remainder = magnitude & ((longint'(1) << (position - 23)) - 1);
            half = longint'(1) << (position - 24);
            if (remainder == half)
                seen_tie++;
            if (remainder > half || (remainder == half && significand[0]))
                significand++;
            if (significand == (longint'(1) << 24)) begin
                seen_round_carry++;
                significand = longint'(1) << 23;
                exponent++;
            end
        end
        return {total < 0, exponent[7:0], significand[22:0]};
    endfunction

    // KNOWN ANSWERS
    task automatic expect_model(input string name, input logic [63:0] a, input logic [63:0] b,
                                input logic fa, input logic fb, input logic signed [4:0] ba, input logic signed [4:0] bb,
                                input logic [31:0] accumulator, input logic is_first, input logic [31:0] expected);
        logic [31:0] got = model_step(a, b, fa, fb, ba, bb, accumulator, is_first);
        if (got !== expected) begin
            errors++;
            $display("ERROR model %s: got %h, expected %h", name, got, expected);
        end
    endtask

    task automatic check_known_answers();
        expect_model("eight ones", {8{8'h38}}, {8{8'h38}}, 0, 0, 0, 0, 32'h0, 1, 32'h4100_0000);
        expect_model("eight ones onto eight", {8{8'h38}}, {8{8'h38}}, 0, 0, 0, 0, 32'h4100_0000, 0, 32'h4180_0000);
        expect_model("cancel", {48'd0, 8'hb8, 8'h38}, {48'd0, 8'h38, 8'h38}, 0, 0, 0, 0, 32'h0, 1, 32'h0);
        expect_model("cancel to zero is positive", {48'd0, 8'hb8, 8'h38}, {48'd0, 8'h38, 8'h38}, 0, 0, 0, 0, 32'h0, 0, 32'h0);
        expect_model("e4m3 nan", {56'd0, 8'h7f}, {56'd0, 8'h38}, 0, 0, 0, 0, 32'h0, 1, 32'h7fc0_0000);
        expect_model("e5m2 infinity", {56'd0, 8'h7c}, {56'd0, 8'h3c}, 1, 1, 0, 0, 32'h0, 1, 32'h7f80_0000);
        expect_model("infinity times zero", {56'd0, 8'h7c}, 64'd0, 1, 1, 0, 0, 32'h0, 1, 32'h7fc0_0000);
        expect_model("opposite infinities", {48'd0, 8'hfc, 8'h7c}, {8{8'h3c}}, 1, 1, 0, 0, 32'h0, 1, 32'h7fc0_0000);
        expect_model("infinite accumulator", {8{8'h38}}, {8{8'h38}}, 0, 0, 0, 0, 32'hff80_0000, 0, 32'hff80_0000);
        expect_model("first ignores nan accumulator", {8{8'h38}}, {8{8'h38}}, 0, 0, 0, 0, 32'h7fc0_0000, 1, 32'h4100_0000);
        expect_model("tie rounds to even below", {56'd0, 8'h08}, {56'd0, 8'h08}, 0, 0, -6, -6, 32'h3f80_0000, 0, 32'h3f80_0000);
        expect_model("tie rounds to even above", {56'd0, 8'h08}, {56'd0, 8'h08}, 0, 0, -6, -6, 32'h3f80_0001, 0, 32'h3f80_0002);
        expect_model("rounding carry", {56'd0, 8'h08}, {56'd0, 8'h08}, 0, 0, -6, -6, 32'h3fff_ffff, 0, 32'h4000_0000);
        expect_model("window drops", {56'd0, 8'h08}, {56'd0, 8'h08}, 0, 0, -14, -14, 32'h3f80_0000, 0, 32'h3f80_0000);
        expect_model("tie with carry from products", {48'd0, 8'h98, 8'h78}, {48'd0, 8'h10, 8'h78}, 0, 0, 0, 0, 32'h0, 1, 32'h4780_0000);
        expect_model("subnormal operands", {56'd0, 8'h01}, {56'd0, 8'h01}, 0, 0, 0, 0, 32'h0, 1, 32'h3680_0000);
    endtask

    // STIMULUS
    typedef struct packed {
        logic        valid;
        logic        first;
        logic        last;
        logic  [1:0] group;
        logic        format_a;
        logic        format_b;
        logic  [4:0] bias_a;
        logic  [4:0] bias_b;
        logic [63:0] a;
        logic [63:0] b;
    } beat_t;

    beat_t pipe [0:4];
    logic [31:0] model_accumulator [0:3];
    logic [31:0] model_shadow [0:3];
    bit shadow_written [0:3];
    int block_mode;
    int block_beats;
    int beat_index;
    logic [4:0] block_bias_a;
    logic [4:0] block_bias_b;
    logic block_format_a;
    logic block_format_b;
    logic [7:0] block_field;
    int written = 0;
    int compared = 0;

    function automatic logic is_special(input logic [7:0] x, input logic format);
        return format ? (x[6:2] == 5'h1f) : (x[6:0] == 7'h7f);
    endfunction

    function automatic logic [7:0] operand(input logic format, input int mode);
        logic [7:0] x;
        do begin
            x = 8'($urandom);
            if (mode == 1)
                x[6:2] = 5'(block_field + $urandom_range(0, 3));
            if (mode == 4 && $urandom_range(0, 3) != 0)
                x = 8'h00;
        end while (is_special(x, format));
        if (mode == 3 && $urandom_range(0, 63) == 0)
            x[6:0] = format ? {5'h1f, 2'($urandom_range(0, 1))} : 7'h7f;
        if ($urandom_range(0, 15) == 0)
            x[6:0] = 7'h00;
        return x;
    endfunction

    task automatic start_block();
        block_mode = $urandom_range(0, 5);
        block_beats = 4 * $urandom_range(1, 4);
        beat_index = 0;
        block_format_a = 1'($urandom);
        block_format_b = 1'($urandom);
        block_bias_a = 5'($urandom);
        block_bias_b = 5'($urandom);
        block_field = 8'($urandom_range(0, 26));
        if (block_mode == 5) begin
            block_format_a = 0;
            block_format_b = 0;
        end
    endtask

    function automatic beat_t next_beat();
        beat_t beat;
        beat.valid = 1;
        beat.first = (beat_index < 4);
        beat.last = (beat_index >= block_beats - 4);
        beat.group = 2'(beat_index % 4);
        beat.format_a = block_format_a;
        beat.format_b = block_format_b;
        beat.bias_a = block_bias_a;
        beat.bias_b = block_bias_b;
        for (int k = 0; k < 8; k++) begin
            beat.a[8*k +: 8] = operand(block_format_a, block_mode);
            beat.b[8*k +: 8] = operand(block_format_b, block_mode);
        end
        if (block_mode == 2) begin
            for (int k = 0; k < 8; k += 2) begin
                beat.a[8*k + 8 +: 8] = beat.a[8*k +: 8] ^ 8'h80;
                beat.b[8*k + 8 +: 8] = beat.b[8*k +: 8];
            end
            if ($urandom_range(0, 1) == 0)
                beat.a[63:56] = 8'h00;
        end
        if (block_mode == 5) begin
            beat.a = {40'd0, 8'($urandom_range(0, 1) << 7), 8'h98, 8'h78};
            beat.b = {40'd0, 8'($urandom_range(0, 15)), 8'h10, 8'h78};
        end
        return beat;
    endfunction

    // MODEL PIPELINE
    // The model computes each step when its beat is written, which matches
    // the read in L1 because the groups of four consecutive beats differ.
    always @(posedge clk) begin
        if (reset) begin
            for (int s = 0; s < 5; s++)
                pipe[s].valid <= 0;
        end else if (go) begin
            if (pipe[4].valid) begin
                logic [31:0] result;
                result = model_step(pipe[4].a, pipe[4].b, pipe[4].format_a, pipe[4].format_b,
                                    pipe[4].bias_a, pipe[4].bias_b, model_accumulator[pipe[4].group], pipe[4].first);
                written++;
                if (pipe[4].last) begin
                    model_shadow[pipe[4].group] <= result;
                    shadow_written[pipe[4].group] <= 1;
                end else begin
                    model_accumulator[pipe[4].group] <= result;
                end
            end
            for (int s = 4; s > 0; s--)
                pipe[s] <= pipe[s-1];
            pipe[0].valid <= ~idle;
            pipe[0].first <= first;
            pipe[0].last <= last;
            pipe[0].group <= group;
            pipe[0].format_a <= format_a;
            pipe[0].format_b <= format_b;
            pipe[0].bias_a <= bias_a;
            pipe[0].bias_b <= bias_b;
            pipe[0].a <= a_row;
            pipe[0].b <= b_column;
        end
    end

    // CHECK AND DRIVE
    int cycles;
    int stall_percent;

    initial begin
        beat_t beat;
        int choice;
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 40000;
        stall_percent = 25;
        for (int g = 0; g < 4; g++) begin
            shadow_written[g] = 0;
            model_accumulator[g] = 32'h0;
        end
        for (int s = 0; s < 5; s++)
            pipe[s] = '0;
        check_known_answers();
        seen_tie = 0;
        seen_round_carry = 0;
        seen_exact = 0;
        seen_dropped = 0;
        seen_cancel = 0;
        seen_nan = 0;
        seen_infinity = 0;
        seen_accumulator_leads = 0;
        start_block();
        repeat (3) @(negedge clk);
        reset = 0;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            if (shadow_written[read_group]) begin
                compared++;
                if (read_data !== model_shadow[read_group]) begin
                    errors++;
                    if (errors < 10)
                        $display("ERROR cycle %0d shadow %0d: got %h, expected %h", cycle, read_group, read_data, model_shadow[read_group]);
                end
            end
            read_group = 2'($urandom);
            choice = $urandom_range(0, 99);
            reset = ($urandom_range(0, 2999) == 0);
            go = (choice >= stall_percent);
            idle = 1;
            first = 1'($urandom);
            last = 1'($urandom);
            group = 2'($urandom);
            a_row = {$urandom, $urandom};
            b_column = {$urandom, $urandom};
            if (reset) begin
                start_block();
            end else if (go && choice >= stall_percent + 10) begin
                beat = next_beat();
                idle = 0;
                first = beat.first;
                last = beat.last;
                group = beat.group;
                format_a = beat.format_a;
                format_b = beat.format_b;
                bias_a = beat.bias_a;
                bias_b = beat.bias_b;
                a_row = beat.a;
                b_column = beat.b;
                beat_index++;
                if (beat_index == block_beats)
                    start_block();
            end
        end
        @(negedge clk);
        $display("steps written %0d, shadow reads compared %0d", written, compared);
        $display("seen: ties %0d, rounding carries %0d, exact %0d, dropped terms %0d, cancellations %0d, nan %0d, infinity %0d, accumulator leads %0d",
                 seen_tie, seen_round_carry, seen_exact, seen_dropped, seen_cancel, seen_nan, seen_infinity, seen_accumulator_leads);
        if (seen_tie == 0 || seen_round_carry == 0 || seen_exact == 0 || seen_dropped == 0 || seen_cancel == 0 || seen_nan == 0 || seen_infinity == 0 || seen_accumulator_leads == 0) begin
            errors++;
            $display("ERROR a case class was never reached");
        end
        if (errors == 0)
            $display("LANE BENCH PASS");
        else
            $error("LANE BENCH FAIL: %0d errors", errors);
        $finish;
    end

endmodule
