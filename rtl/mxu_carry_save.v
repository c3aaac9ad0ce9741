// Carry-save adder that reduces three vectors to a sum and a carry vector.
module mxu_carry_save #(
    parameter WIDTH = 33
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    input  wire [WIDTH-1:0] c,
    input  wire             carry_in,   // enters the free lowest bit of the carry vector
    output wire [WIDTH-1:0] sum,
    output wire [WIDTH-1:0] carry
);

    wire [WIDTH-2:0] majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);

    assign sum = a ^ b ^ c;
    assign carry = {majority, carry_in};

endmodule
