// East capture of the drain chains, two 2:1 select stages and the result registers.
module mxu_drain (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         read_valid,
    input  wire   [1:0] read_tile_row,
    input  wire [255:0] chain0,
    input  wire [255:0] chain1,
    input  wire [255:0] chain2,
    input  wire [255:0] chain3,
    output reg          res_valid,
    output reg  [255:0] res_data
);

    // SELECT PIPELINE
    // The drain registers load two edges after the read leaves the
    // sequencer, so the chains are captured on the third.
    reg       north_valid;               // north strip, east end
    reg       capture_valid;
    reg       pair_valid;
    reg       result_valid;
    reg [1:0] north_row;
    reg [1:0] capture_row;
    reg [1:0] pair_row;
    reg       result_pair;

    always @(posedge clk) begin
        if (reset) begin
            north_valid <= 1'b0;
            capture_valid <= 1'b0;
            pair_valid <= 1'b0;
            result_valid <= 1'b0;
            res_valid <= 1'b0;
        end else begin
            north_valid <= read_valid;
            capture_valid <= north_valid;
            pair_valid <= capture_valid;
            result_valid <= pair_valid;
            res_valid <= result_valid;
        end
        north_row <= read_tile_row;
        capture_row <= north_row;
        pair_row <= capture_row;
        result_pair <= pair_row[1];
    end

    // EAST CAPTURE
    wire [3:0] capture_enable = {4{capture_valid}} & (4'd1 << capture_row);
    wire [3:0] capture_clk;
    reg [255:0] capture0;
    reg [255:0] capture1;
    reg [255:0] capture2;
    reg [255:0] capture3;

    genvar row;

    generate
        for (row = 0; row < 4; row = row + 1) begin : g_capture_gate
            mxu_clock_gate u_gate (
                .clk         (clk),
                .enable      (capture_enable[row]),
                .test_enable (scan_en),
                .gated_clk   (capture_clk[row])
            );
        end
    endgenerate

    always @(posedge capture_clk[0]) begin
        capture0 <= chain0;
    end

    always @(posedge capture_clk[1]) begin
        capture1 <= chain1;
    end

    always @(posedge capture_clk[2]) begin
        capture2 <= chain2;
    end

    always @(posedge capture_clk[3]) begin
        capture3 <= chain3;
    end

    // FIRST SELECT, BESIDE EACH PAIR OF TILE ROWS
    wire [1:0] pair_enable = {2{pair_valid}} & (2'd1 << pair_row[1]);
    wire       pair0_clk;
    wire       pair1_clk;
    reg [255:0] pair0;
    reg [255:0] pair1;

    mxu_clock_gate u_pair0_gate (
        .clk         (clk),
        .enable      (pair_enable[0]),
        .test_enable (scan_en),
        .gated_clk   (pair0_clk)
    );

    mxu_clock_gate u_pair1_gate (
        .clk         (clk),
        .enable      (pair_enable[1]),
        .test_enable (scan_en),
        .gated_clk   (pair1_clk)
    );

    always @(posedge pair0_clk) begin
        pair0 <= pair_row[0] ? capture1 : capture0;
    end

    always @(posedge pair1_clk) begin
        pair1 <= pair_row[0] ? capture3 : capture2;
    end

    // SECOND SELECT AND RESULT REGISTERS, AT MID-HEIGHT
    // res_data holds the last beat while res_valid is 0.
    wire result_clk;

    mxu_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (result_valid),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always @(posedge result_clk) begin
        res_data <= result_pair ? pair1 : pair0;
    end

endmodule
