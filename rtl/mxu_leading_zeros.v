// Leading zero count of a 32-bit word, built byte by byte.
module mxu_leading_zeros (
    input  wire [31:0] value,
    output reg   [4:0] count
);

    // PER BYTE
    wire [3:1] byte_zero;
    reg  [2:0] byte_count [0:3];
    integer index;
    integer position;

    assign byte_zero[1] = ~|value[15:8];
    assign byte_zero[2] = ~|value[23:16];
    assign byte_zero[3] = ~|value[31:24];

    always @* begin
        for (index = 0; index < 4; index = index + 1) begin
            byte_count[index] = 3'd7;
            for (position = 0; position < 8; position = position + 1) begin
                if (value[8*index + position])
                    byte_count[index] = 3'd7 - position[2:0];
            end
        end
    end

    // FIRST NONZERO BYTE
    always @* begin
        if (!byte_zero[3])
            count = {2'd0, byte_count[3]};
        else if (!byte_zero[2])
            count = {2'd1, byte_count[2]};
        else if (!byte_zero[1])
            count = {2'd2, byte_count[1]};
        else
            count = {2'd3, byte_count[0]};
    end

endmodule
