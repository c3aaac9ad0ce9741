// The lane as designed beside a mutated copy, with each stage compared unless a NaN or infinity flag is set.
module lane_masked (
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
    output wire  [3:0] differs            // read data, then L1, L2 and L3
);

    // DESIGN
    wire  [31:0] gold_read;
    wire   [1:0] gold_l1_special;
    wire   [1:0] gold_l2_special;
    wire   [1:0] gold_l3_special;
    wire  [77:0] gold_l1;
    wire [143:0] gold_l2;
    wire  [46:0] gold_l3;

    lane_gold u_gold (
        .clk                        (clk),
        .scan_en                    (scan_en),
        .go                         (go),
        .reset                      (reset),
        .idle                       (idle),
        .first                      (first),
        .last                       (last),
        .group                      (group),
        .format_a                   (format_a),
        .format_b                   (format_b),
        .bias_a                     (bias_a),
        .bias_b                     (bias_b),
        .a_row                      (a_row),
        .b_column                   (b_column),
        .read_group                 (read_group),
        .read_data                  (gold_read),
        .l1_nan                     (gold_l1_special[0]),
        .l1_infinity                (gold_l1_special[1]),
        .l1_accumulator_significand (gold_l1[23:0]),
        .l1_accumulator_sign        (gold_l1[24]),
        .l1_accumulator_distance    (gold_l1[29:25]),
        .l1_distances               (gold_l1[69:30]),
        .l1_top_max                 (gold_l1[77:70]),
        .l2_nan                     (gold_l2_special[0]),
        .l2_infinity                (gold_l2_special[1]),
        .l2_sum_d                   (gold_l2[32:0]),
        .l2_carry_d                 (gold_l2[65:33]),
        .l2_sum_e                   (gold_l2[98:66]),
        .l2_carry_e                 (gold_l2[131:99]),
        .l2_signs                   (gold_l2[135:132]),
        .l2_exponent_base           (gold_l2[143:136]),
        .l3_nan                     (gold_l3_special[0]),
        .l3_infinity                (gold_l3_special[1]),
        .l3_magnitude               (gold_l3[31:0]),
        .l3_leading_zeros           (gold_l3[36:32]),
        .l3_zero                    (gold_l3[37]),
        .l3_negative                (gold_l3[38]),
        .l3_exponent_base           (gold_l3[46:39])
    );

    // MUTANT
    wire  [31:0] mutant_read;
    wire  [77:0] mutant_l1;
    wire [143:0] mutant_l2;
    wire  [46:0] mutant_l3;

    lane_mutant u_mutant (
        .clk                        (clk),
        .scan_en                    (scan_en),
        .go                         (go),
        .reset                      (reset),
        .idle                       (idle),
        .first                      (first),
        .last                       (last),
        .group                      (group),
        .format_a                   (format_a),
        .format_b                   (format_b),
        .bias_a                     (bias_a),
        .bias_b                     (bias_b),
        .a_row                      (a_row),
        .b_column                   (b_column),
        .read_group                 (read_group),
        .read_data                  (mutant_read),
        .l1_nan                     (),
        .l1_infinity                (),
        .l1_accumulator_significand (mutant_l1[23:0]),
        .l1_accumulator_sign        (mutant_l1[24]),
        .l1_accumulator_distance    (mutant_l1[29:25]),
        .l1_distances               (mutant_l1[69:30]),
        .l1_top_max                 (mutant_l1[77:70]),
        .l2_nan                     (),
        .l2_infinity                (),
        .l2_sum_d                   (mutant_l2[32:0]),
        .l2_carry_d                 (mutant_l2[65:33]),
        .l2_sum_e                   (mutant_l2[98:66]),
        .l2_carry_e                 (mutant_l2[131:99]),
        .l2_signs                   (mutant_l2[135:132]),
        .l2_exponent_base           (mutant_l2[143:136]),
        .l3_nan                     (),
        .l3_infinity                (),
        .l3_magnitude               (mutant_l3[31:0]),
        .l3_leading_zeros           (mutant_l3[36:32]),
        .l3_zero                    (mutant_l3[37]),
        .l3_negative                (mutant_l3[38]),
        .l3_exponent_base           (mutant_l3[46:39])
    );

    // COMPARISON
    // A special stage result is written as NaN or infinity whatever its
    // datapath holds, so those bits are compared only while no flag is set.
    assign differs[0] = gold_read != mutant_read;
    assign differs[1] = ~|gold_l1_special & (gold_l1 != mutant_l1);
    assign differs[2] = ~|gold_l2_special & (gold_l2 != mutant_l2);
    assign differs[3] = ~|gold_l3_special & (gold_l3 != mutant_l3);

endmodule
