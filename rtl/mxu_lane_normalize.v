// Normalize, round to nearest even and pack the lane sum as FP32.
module mxu_lane_normalize (
    input  wire [31:0] magnitude,
    input  wire  [4:0] leading_zeros,
    input  wire        zero,
    input  wire        negative,
    input  wire  [7:0] exponent_base,       // top exponent plus 130
    input  wire        nan,
    input  wire        infinity,
    input  wire        infinity_negative,
    output reg  [31:0] result
);

    // NORMALIZE AND ROUND
    wire [31:0] normalized = magnitude << leading_zeros;
    wire [23:0] truncated = normalized[31:8];
    wire guard = normalized[7];
    wire sticky = |normalized[6:0];
    wire round_up = guard & (sticky | truncated[0]);
    wire [24:0] rounded = {1'b0, truncated} + {24'd0, round_up};

    // PACK
    // The hidden bit of the rounded significand carries into the exponent
    // field, which also adds the one more for a rounding carry.
    wire [7:0] exponent_field = exponent_base - {3'b000, leading_zeros};
    wire [30:0] magnitude_field = {exponent_field, 23'd0} + {6'd0, rounded};

    always @* begin
        if (nan)
            result = 32'h7fc0_0000;
        else if (infinity)
            result = {infinity_negative, 8'hff, 23'd0};
        else if (zero)
            result = 32'd0;
        else
            result = {negative, magnitude_field};
    end

endmodule
