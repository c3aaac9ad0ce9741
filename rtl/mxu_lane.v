// One lane of the tile: eight FP8 products added to an FP32 accumulator.
module mxu_lane (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        go,
    input  wire        reset,
    input  wire        idle,
    input  wire        first,
    input  wire        last,
    input  wire  [1:0] group,
    input  wire        format_a,
    input  wire        format_b,
    input  wire  [4:0] bias_a,
    input  wire  [4:0] bias_b,
    input  wire [63:0] a_row,
    input  wire [63:0] b_column,
    input  wire  [1:0] read_group,
    output wire [31:0] read_data
);

    genvar k;
    genvar g;

    // STAGE CLOCKS
    wire stage_enable = go | reset;
    wire p1_clk;
    wire p2_clk;
    wire l1_clk;
    wire l2_clk;
    wire l3_clk;

    mxu_clock_gate u_gate_p1 (.clk(clk), .enable(stage_enable), .test_enable(scan_en), .gated_clk(p1_clk));
    mxu_clock_gate u_gate_p2 (.clk(clk), .enable(stage_enable), .test_enable(scan_en), .gated_clk(p2_clk));
    mxu_clock_gate u_gate_l1 (.clk(clk), .enable(stage_enable), .test_enable(scan_en), .gated_clk(l1_clk));
    mxu_clock_gate u_gate_l2 (.clk(clk), .enable(stage_enable), .test_enable(scan_en), .gated_clk(l2_clk));
    mxu_clock_gate u_gate_l3 (.clk(clk), .enable(stage_enable), .test_enable(scan_en), .gated_clk(l3_clk));

    // P1 DECODE AND MULTIPLY
    // Product exponents are kept as T + 127, which is 68 to 190 for every
    // product, so they compare as unsigned bytes and zero marks no product.
    wire [7:0] exponent_offset = 8'd134 + {{3{bias_a[4]}}, bias_a} + {{3{bias_b[4]}}, bias_b} - (format_a ? 8'd18 : 8'd10) - (format_b ? 8'd18 : 8'd10);
    wire [63:0] product_next;
    wire [63:0] top_next;
    wire  [7:0] sign_next;
    wire  [7:0] nan_next;
    wire  [7:0] infinity_next;

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_product
            wire       a_sign;
            wire [3:0] a_significand;
            wire [4:0] a_code;
            wire       a_zero;
            wire       a_nan;
            wire       a_infinity;
            wire       b_sign;
            wire [3:0] b_significand;
            wire [4:0] b_code;
            wire       b_zero;
            wire       b_nan;
            wire       b_infinity;

            mxu_fp8_decode u_decode_a (
                .value         (a_row[8*k +: 8]),
                .format        (format_a),
                .sign          (a_sign),
                .significand   (a_significand),
                .exponent_code (a_code),
                .zero          (a_zero),
                .nan           (a_nan),
                .infinity      (a_infinity)
            );

            mxu_fp8_decode u_decode_b (
                .value         (b_column[8*k +: 8]),
                .format        (format_b),
                .sign          (b_sign),
                .significand   (b_significand),
                .exponent_code (b_code),
                .zero          (b_zero),
                .nan           (b_nan),
                .infinity      (b_infinity)
            );

            wire nan = a_nan | b_nan | (a_infinity & b_zero) | (b_infinity & a_zero);

            assign product_next[8*k +: 8] = a_significand * b_significand;
            assign top_next[8*k +: 8] = {3'd0, a_code} + {3'd0, b_code} + exponent_offset;
            assign sign_next[k] = a_sign ^ b_sign;
            assign nan_next[k] = nan;
            assign infinity_next[k] = (a_infinity | b_infinity) & ~nan;
        end
    endgenerate

    reg [63:0] p1_products;
    reg [63:0] p1_tops;
    reg  [7:0] p1_signs;
    reg        p1_nan;
    reg        p1_infinity_positive;
    reg        p1_infinity_negative;
    reg        p1_idle;
    reg        p1_first;
    reg        p1_last;
    reg  [1:0] p1_group;

    always @(posedge p1_clk) begin
        p1_products <= product_next;
        p1_tops <= top_next;
        p1_signs <= sign_next;
        p1_nan <= |nan_next;
        p1_infinity_positive <= |(infinity_next & ~sign_next);
        p1_infinity_negative <= |(infinity_next & sign_next);
        p1_idle <= reset | idle;
        p1_first <= first;
        p1_last <= last;
        p1_group <= group;
    end

    // P2 LARGEST PRODUCT EXPONENT
    wire [63:0] masked_tops;
    wire  [7:0] product_nonzero;

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_mask
            assign product_nonzero[k] = |p1_products[8*k +: 8];
            assign masked_tops[8*k +: 8] = p1_tops[8*k +: 8] & {8{product_nonzero[k]}};
        end
    endgenerate

    wire [7:0] level1_max [0:3];
    wire [7:0] level2_max [0:1];

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_max_level1
            wire [7:0] left = masked_tops[16*k +: 8];
            wire [7:0] right = masked_tops[16*k + 8 +: 8];
            assign level1_max[k] = (left > right) ? left : right;
        end
        for (k = 0; k < 2; k = k + 1) begin : g_max_level2
            assign level2_max[k] = (level1_max[2*k] > level1_max[2*k+1]) ? level1_max[2*k] : level1_max[2*k+1];
        end
    endgenerate

    reg [63:0] p2_products;
    reg [63:0] p2_tops;
    reg  [7:0] p2_signs;
    reg  [7:0] p2_top_max;
    reg        p2_nan;
    reg        p2_infinity_positive;
    reg        p2_infinity_negative;
    reg        p2_idle;
    reg        p2_first;
    reg        p2_last;
    reg  [1:0] p2_group;

    always @(posedge p2_clk) begin
        p2_products <= p1_products;
        p2_tops <= masked_tops;
        p2_signs <= p1_signs;
        p2_top_max <= (level2_max[0] > level2_max[1]) ? level2_max[0] : level2_max[1];
        p2_nan <= p1_nan;
        p2_infinity_positive <= p1_infinity_positive;
        p2_infinity_negative <= p1_infinity_negative;
        p2_idle <= reset | p1_idle;
        p2_first <= p1_first;
        p2_last <= p1_last;
        p2_group <= p1_group;
    end

    // L1 ACCUMULATOR READ AND SHIFT DISTANCES
    // The accumulator's biased exponent is its T + 127, the same scale as
    // the product exponents, and a top of zero means no nonzero product.
    wire [127:0] accumulators;
    wire  [31:0] accumulator_word = accumulators[32*p2_group +: 32];
    wire   [7:0] accumulator_exponent = accumulator_word[30:23];
    wire         accumulator_special = &accumulator_exponent;
    wire         accumulator_fraction_zero = ~|accumulator_word[22:0];
    wire         accumulator_live = ~p2_first & |accumulator_exponent & ~accumulator_special;
    wire         accumulator_nan = ~p2_first & accumulator_special & ~accumulator_fraction_zero;
    wire         accumulator_infinity = ~p2_first & accumulator_special & accumulator_fraction_zero;
    wire         accumulator_leads = accumulator_live & (accumulator_exponent > p2_top_max);
    wire   [7:0] top_max = accumulator_leads ? accumulator_exponent : p2_top_max;
    wire   [7:0] accumulator_gap = top_max - accumulator_exponent;
    wire   [4:0] accumulator_shift = (accumulator_gap > 8'd28) ? 5'd28 : accumulator_gap[4:0];

    wire infinity_positive = p2_infinity_positive | (accumulator_infinity & ~accumulator_word[31]);
    wire infinity_negative = p2_infinity_negative | (accumulator_infinity & accumulator_word[31]);
    wire [39:0] distance_next;

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_distance
            wire [7:0] gap = top_max - p2_tops[8*k +: 8];
            assign distance_next[5*k +: 5] = (gap > 8'd28) ? 5'd28 : gap[4:0];
        end
    endgenerate

    reg [63:0] l1_products;
    reg  [7:0] l1_signs;
    reg [39:0] l1_distances;
    reg [23:0] l1_accumulator_significand;
    reg        l1_accumulator_sign;
    reg  [4:0] l1_accumulator_distance;
    reg  [7:0] l1_top_max;
    reg        l1_nan;
    reg        l1_infinity;
    reg        l1_infinity_negative;
    reg        l1_idle;
    reg        l1_last;
    reg  [1:0] l1_group;

    // An unused accumulator gives a zero sign and distance, so an entry that
    // was never written cannot bring X into the sum in simulation.
    always @(posedge l1_clk) begin
        l1_products <= p2_products;
        l1_signs <= p2_signs;
        l1_distances <= distance_next;
        l1_accumulator_significand <= {accumulator_live, accumulator_word[22:0] & {23{accumulator_live}}};
        l1_accumulator_sign <= accumulator_word[31] & accumulator_live;
        l1_accumulator_distance <= accumulator_live ? accumulator_shift : 5'd0;
        l1_top_max <= top_max;
        l1_nan <= p2_nan | accumulator_nan | (infinity_positive & infinity_negative);
        l1_infinity <= infinity_positive | infinity_negative;
        l1_infinity_negative <= infinity_negative;
        l1_idle <= reset | p2_idle;
        l1_last <= p2_last;
        l1_group <= p2_group;
    end

    // L2 ALIGN AND FIRST CARRY-SAVE LEVELS
    // Negative terms enter as ones' complement. The missing ones go into the
    // free low bits of the carry vectors and, for the last four, into the
    // final adders of L3.
    wire [296:0] terms;

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_align
            wire [27:0] aligned = {l1_products[8*k +: 8], 20'd0} >> l1_distances[5*k +: 5];
            assign terms[33*k +: 33] = {{5{l1_signs[k]}}, aligned ^ {28{l1_signs[k]}}};
        end
    endgenerate

    wire [27:0] accumulator_aligned = {l1_accumulator_significand, 4'd0} >> l1_accumulator_distance;

    assign terms[264 +: 33] = {{5{l1_accumulator_sign}}, accumulator_aligned ^ {28{l1_accumulator_sign}}};

    wire [32:0] sum_a;
    wire [32:0] carry_a;
    wire [32:0] sum_b;
    wire [32:0] carry_b;
    wire [32:0] sum_c;
    wire [32:0] carry_c;
    wire [32:0] sum_d;
    wire [32:0] carry_d;
    wire [32:0] sum_e;
    wire [32:0] carry_e;

    mxu_carry_save u_save_a (.a(terms[0 +: 33]), .b(terms[33 +: 33]), .c(terms[66 +: 33]), .carry_in(l1_signs[0]), .sum(sum_a), .carry(carry_a));
    mxu_carry_save u_save_b (.a(terms[99 +: 33]), .b(terms[132 +: 33]), .c(terms[165 +: 33]), .carry_in(l1_signs[1]), .sum(sum_b), .carry(carry_b));
    mxu_carry_save u_save_c (.a(terms[198 +: 33]), .b(terms[231 +: 33]), .c(terms[264 +: 33]), .carry_in(l1_signs[2]), .sum(sum_c), .carry(carry_c));
    mxu_carry_save u_save_d (.a(sum_a), .b(carry_a), .c(sum_b), .carry_in(l1_signs[3]), .sum(sum_d), .carry(carry_d));
    mxu_carry_save u_save_e (.a(carry_b), .b(sum_c), .c(carry_c), .carry_in(l1_signs[4]), .sum(sum_e), .carry(carry_e));

    reg [32:0] l2_sum_d;
    reg [32:0] l2_carry_d;
    reg [32:0] l2_sum_e;
    reg [32:0] l2_carry_e;
    reg  [3:0] l2_signs;
    reg  [7:0] l2_exponent_base;
    reg        l2_nan;
    reg        l2_infinity;
    reg        l2_infinity_negative;
    reg        l2_idle;
    reg        l2_last;
    reg  [1:0] l2_group;

    always @(posedge l2_clk) begin
        l2_sum_d <= sum_d;
        l2_carry_d <= carry_d;
        l2_sum_e <= sum_e;
        l2_carry_e <= carry_e;
        l2_signs <= {l1_accumulator_sign, l1_signs[7:5]};
        l2_exponent_base <= l1_top_max + 8'd3;
        l2_nan <= l1_nan;
        l2_infinity <= l1_infinity;
        l2_infinity_negative <= l1_infinity_negative;
        l2_idle <= reset | l1_idle;
        l2_last <= l1_last;
        l2_group <= l1_group;
    end

    // L3 SIGNED SUM, MAGNITUDE AND LEADING ZEROS
    // The sum and its negation are formed side by side from the carry-save
    // pair, so no increment follows the adder.
    wire [32:0] sum_f;
    wire [32:0] carry_f;
    wire [32:0] sum_g;
    wire [32:0] carry_g;

    mxu_carry_save u_save_f (.a(l2_sum_d), .b(l2_carry_d), .c(l2_sum_e), .carry_in(l2_signs[0]), .sum(sum_f), .carry(carry_f));
    mxu_carry_save u_save_g (.a(sum_f), .b(carry_f), .c(l2_carry_e), .carry_in(l2_signs[1]), .sum(sum_g), .carry(carry_g));

    wire [1:0] sign_tail = {l2_signs[3] & l2_signs[2], l2_signs[3] ^ l2_signs[2]};
    wire [1:0] sign_tail_negated = {~l2_signs[3] & ~l2_signs[2], l2_signs[3] ^ l2_signs[2]};
    wire [32:0] sum = sum_g + carry_g + {31'd0, sign_tail};
    wire [31:0] sum_negated = ~sum_g[31:0] + ~carry_g[31:0] + {30'd0, sign_tail_negated};
    wire [31:0] magnitude_next = sum[32] ? sum_negated : sum[31:0];
    wire  [4:0] leading_zeros_next;

    mxu_leading_zeros u_leading_zeros (
        .value (magnitude_next),
        .count (leading_zeros_next)
    );

    reg [31:0] l3_magnitude;
    reg  [4:0] l3_leading_zeros;
    reg        l3_zero;
    reg        l3_negative;
    reg  [7:0] l3_exponent_base;
    reg        l3_nan;
    reg        l3_infinity;
    reg        l3_infinity_negative;
    reg        l3_idle;
    reg        l3_last;
    reg  [1:0] l3_group;

    always @(posedge l3_clk) begin
        l3_magnitude <= magnitude_next;
        l3_leading_zeros <= leading_zeros_next;
        l3_zero <= ~|sum;
        l3_negative <= sum[32];
        l3_exponent_base <= l2_exponent_base;
        l3_nan <= l2_nan;
        l3_infinity <= l2_infinity;
        l3_infinity_negative <= l2_infinity_negative;
        l3_idle <= reset | l2_idle;
        l3_last <= l2_last;
        l3_group <= l2_group;
    end

    // L4 NORMALIZE AND WRITE BACK
    wire [31:0] result;

    mxu_lane_normalize u_normalize (
        .magnitude         (l3_magnitude),
        .leading_zeros     (l3_leading_zeros),
        .zero              (l3_zero),
        .negative          (l3_negative),
        .exponent_base     (l3_exponent_base),
        .nan               (l3_nan),
        .infinity          (l3_infinity),
        .infinity_negative (l3_infinity_negative),
        .result            (result)
    );

    wire write_enable = go & ~reset & ~l3_idle;
    wire [127:0] shadows;

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_entry
            wire entry_selected = write_enable & (l3_group == g);
            wire accumulator_clk;
            wire shadow_clk;
            reg [31:0] accumulator;
            reg [31:0] shadow;

            mxu_clock_gate u_gate_accumulator (
                .clk         (clk),
                .enable      (entry_selected & ~l3_last),
                .test_enable (scan_en),
                .gated_clk   (accumulator_clk)
            );

            mxu_clock_gate u_gate_shadow (
                .clk         (clk),
                .enable      (entry_selected & l3_last),
                .test_enable (scan_en),
                .gated_clk   (shadow_clk)
            );

            always @(posedge accumulator_clk) begin
                accumulator <= result;
            end

            always @(posedge shadow_clk) begin
                shadow <= result;
            end

            assign accumulators[32*g +: 32] = accumulator;
            assign shadows[32*g +: 32] = shadow;
        end
    endgenerate

    // SHADOW READ
    assign read_data = shadows[32*read_group +: 32];

endmodule
