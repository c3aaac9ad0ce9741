// Port register, two-entry buffer and launch register for one tile row or column.
module mxu_ingress_slice (
    input  wire         clk,
    input  wire         scan_en,
    input  wire [127:0] data,            // pins
    input  wire   [1:0] entry_write,
    input  wire         use_port,
    input  wire         head,
    input  wire         launch,
    output reg  [127:0] launch_data
);

    // PORT REGISTER
    reg [127:0] port_data;

    always @(posedge clk) begin
        port_data <= data;
    end

    // BUFFER
    wire        entry0_clk;
    wire        entry1_clk;
    reg [127:0] entry0;
    reg [127:0] entry1;

    mxu_clock_gate u_entry0_gate (
        .clk         (clk),
        .enable      (entry_write[0]),
        .test_enable (scan_en),
        .gated_clk   (entry0_clk)
    );

    mxu_clock_gate u_entry1_gate (
        .clk         (clk),
        .enable      (entry_write[1]),
        .test_enable (scan_en),
        .gated_clk   (entry1_clk)
    );

    always @(posedge entry0_clk) begin
        entry0 <= port_data;
    end

    always @(posedge entry1_clk) begin
        entry1 <= port_data;
    end

    // LAUNCH REGISTER
    wire         launch_clk;
    wire [127:0] buffered = head ? entry1 : entry0;
    wire [127:0] next_beat = use_port ? port_data : buffered;

    mxu_clock_gate u_launch_gate (
        .clk         (clk),
        .enable      (launch),
        .test_enable (scan_en),
        .gated_clk   (launch_clk)
    );

    always @(posedge launch_clk) begin
        launch_data <= next_beat;
    end

endmodule
