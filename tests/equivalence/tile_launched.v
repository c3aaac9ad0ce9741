// A tile behind the control launch register of its tile row, wired as the top wires it.
module mxu_tile_launched (
    input  wire         clk,
    input  wire         reset,
    input  wire  [21:0] control,
    output wire         rst_out,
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

    wire [21:0] launch_control;
    wire        launch_reset;

    mxu_control_launch u_launch (
        .clk            (clk),
        .reset          (reset),
        .control        (control),
        .launch_control (launch_control),
        .launch_reset   (launch_reset)
    );

    mxu_tile u_tile (
        .clk       (clk),
        .rst_in    (launch_reset),
        .rst_out   (rst_out),
        .ctl_in    (launch_control),
        .ctl_out   (ctl_out),
        .a_in      (a_in),
        .a_out     (a_out),
        .b_in      (b_in),
        .b_out     (b_out),
        .drain_in  (drain_in),
        .drain_out (drain_out),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

endmodule
