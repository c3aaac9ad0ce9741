// Hardened tile of the array with four lanes, feedthroughs and a drain slice.
module mxu_tile #(
    parameter LANES = 4
) (
    input  wire         clk,
    input  wire         rst_in,
    output wire         rst_out,
    input  wire  [21:0] ctl_in,
    output wire  [21:0] ctl_out,
    input  wire [127:0] a_in,
    output wire [127:0] a_out,
    input  wire [127:0] b_in,
    output wire [127:0] b_out,
    input  wire [191:0] drain_in,
    output wire [255:0] drain_out,
    input  wire         scan_en,
    input  wire   [3:0] scan_in,
    output wire   [3:0] scan_out
);

    // FEEDTHROUGHS
    assign a_out = a_in;
    assign b_out = b_in;
    assign ctl_out = ctl_in;
    assign rst_out = rst_in;

    // T0 INPUT REGISTERS
    reg [127:0] t0_a_rows;
    reg [127:0] t0_b_columns;
    reg  [21:0] t0_control;
    reg         t0_reset;

    always @(posedge clk) begin
        t0_a_rows <= a_in;
        t0_b_columns <= b_in;
        t0_control <= ctl_in;
        t0_reset <= rst_in;
    end

    wire       go = t0_control[0];
    wire       idle = t0_control[1];
    wire       first = t0_control[2];
    wire       last = t0_control[3];
    wire [1:0] group = t0_control[5:4];
    wire       format_a = t0_control[6];
    wire       format_b = t0_control[7];
    wire [4:0] bias_a = t0_control[12:8];
    wire [4:0] bias_b = t0_control[17:13];
    wire       drain_load = t0_control[18];
    wire [1:0] drain_group = t0_control[20:19];
    wire       drain_row = t0_control[21];

    // LANES
    wire [127:0] lane_results;

    genvar lane;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            if (lane < LANES) begin : g_present
                mxu_lane u_lane (
                    .clk        (clk),
                    .scan_en    (scan_en),
                    .go         (go),
                    .reset      (t0_reset),
                    .idle       (idle),
                    .first      (first),
                    .last       (last),
                    .group      (group),
                    .format_a   (format_a),
                    .format_b   (format_b),
                    .bias_a     (bias_a),
                    .bias_b     (bias_b),
                    .a_row      (t0_a_rows[64*(lane/2) +: 64]),
                    .b_column   (t0_b_columns[64*(lane%2) +: 64]),
                    .read_group (drain_group),
                    .read_data  (lane_results[32*lane +: 32])
                );
            end else begin : g_absent
                assign lane_results[32*lane +: 32] = 32'd0;
            end
        end
    endgenerate

    // DRAIN REGISTER
    wire drain_clk;
    reg [63:0] drain;

    mxu_clock_gate u_gate_drain (
        .clk         (clk),
        .enable      (drain_load & ~t0_reset),
        .test_enable (scan_en),
        .gated_clk   (drain_clk)
    );

    always @(posedge drain_clk) begin
        drain <= lane_results[64*drain_row +: 64];
    end

    assign drain_out = {drain, drain_in};

    // SCAN
    // The chains are stitched after synthesis, so the outputs are tied here.
    assign scan_out = 4'd0;

endmodule
