// Control bundle and tile reset launch register for one tile row.
module mxu_control_launch (
    input  wire        clk,
    input  wire        reset,
    input  wire [21:0] control,
    output reg  [21:0] launch_control,
    output reg         launch_reset
);

    always @(posedge clk) begin
        if (reset)
            launch_control <= 22'd0;
        else
            launch_control <= control;
        launch_reset <= reset;
    end

endmodule
