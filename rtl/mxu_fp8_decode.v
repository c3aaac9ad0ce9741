// FP8 operand decode into sign, integer significand and exponent code.
module mxu_fp8_decode (
    input  wire [7:0] value,
    input  wire       format,           // 0 E4M3, 1 E5M2
    output wire       sign,
    output wire [3:0] significand,
    output wire [4:0] exponent_code,    // exponent field, subnormals read as 1
    output wire       zero,
    output wire       nan,
    output wire       infinity
);

    // E4M3 FIELDS
    wire [3:0] e4m3_field = value[6:3];
    wire [2:0] e4m3_mantissa = value[2:0];
    wire e4m3_normal = |e4m3_field;
    wire [3:0] e4m3_significand = {e4m3_normal, e4m3_mantissa};
    wire [4:0] e4m3_code = e4m3_normal ? {1'b0, e4m3_field} : 5'd1;
    wire e4m3_nan = &e4m3_field & &e4m3_mantissa;

    // E5M2 FIELDS
    wire [4:0] e5m2_field = value[6:2];
    wire [1:0] e5m2_mantissa = value[1:0];
    wire e5m2_normal = |e5m2_field;
    wire [3:0] e5m2_significand = {e5m2_normal, e5m2_mantissa, 1'b0};
    wire [4:0] e5m2_code = e5m2_normal ? e5m2_field : 5'd1;
    wire e5m2_special = &e5m2_field;
    wire e5m2_nan = e5m2_special & |e5m2_mantissa;
    wire e5m2_infinity = e5m2_special & ~|e5m2_mantissa;

    // SELECT
    assign sign = value[7];
    assign significand = format ? e5m2_significand : e4m3_significand;
    assign exponent_code = format ? e5m2_code : e4m3_code;
    assign zero = ~|significand;
    assign nan = format ? e5m2_nan : e4m3_nan;
    assign infinity = format & e5m2_infinity;

endmodule
