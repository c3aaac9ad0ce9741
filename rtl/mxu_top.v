// Control top of Mugwort-MXU around its 4x4 array of tiles.
module mxu_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         a_valid,
    input  wire [511:0] a_data,
    output wire         a_ready,
    input  wire         b_valid,
    input  wire [511:0] b_data,
    output wire         b_ready,
    output wire         res_valid,
    output wire [255:0] res_data,
    input  wire         res_credit,
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         ring_in_valid,
    input  wire  [31:0] ring_in_data,
    output wire         ring_out_valid,
    output wire  [31:0] ring_out_data,
    input  wire   [8:0] ring_node_id,
    input  wire         scan_en,
    input  wire  [20:0] scan_in,
    output wire  [20:0] scan_out
);

    genvar index;

    // RESETS
    wire [4:0] core_reset;
    wire       ring_reset;
    wire       sequencer_reset = core_reset[0];
    wire       receiver_reset = core_reset[1];
    wire       a_reset = core_reset[2];
    wire       b_reset = core_reset[3];
    wire       drain_reset = core_reset[4];

    mxu_reset_pipe #(
        .BRANCHES (5)
    ) u_core_reset (
        .clk     (clk),
        .reset_n (rst_n),
        .reset   (core_reset)
    );

    mxu_reset_pipe #(
        .BRANCHES (1)
    ) u_ring_reset (
        .clk     (ring_clk),
        .reset_n (ring_rst_n),
        .reset   (ring_reset)
    );

    // CONFIGURATION
    wire        config_request;
    wire [19:0] transfer_set;
    wire        config_offer;
    wire        config_apply;
    wire        config_acknowledge;
    wire        config_valid;

    mxu_ring_node u_ring_node (
        .ring_clk     (ring_clk),
        .reset        (ring_reset),
        .node_id      (ring_node_id),
        .in_valid     (ring_in_valid),
        .in_data      (ring_in_data),
        .out_valid    (ring_out_valid),
        .out_data     (ring_out_data),
        .core_valid   (config_valid),
        .acknowledge  (config_acknowledge),
        .request      (config_request),
        .transfer_set (transfer_set)
    );

    mxu_config_receiver u_config_receiver (
        .clk         (clk),
        .reset       (receiver_reset),
        .request     (config_request),
        .apply       (config_apply),
        .offer       (config_offer),
        .acknowledge (config_acknowledge)
    );

    // SEQUENCER
    wire        a_available;
    wire        b_available;
    wire        pop;
    wire [21:0] control;
    wire        read_valid;
    wire  [1:0] read_tile_row;

    mxu_sequencer u_sequencer (
        .clk           (clk),
        .reset         (sequencer_reset),
        .a_available   (a_available),
        .b_available   (b_available),
        .pop           (pop),
        .res_credit    (res_credit),
        .offer         (config_offer),
        .offered_set   (transfer_set),
        .apply         (config_apply),
        .config_valid  (config_valid),
        .control       (control),
        .read_valid    (read_valid),
        .read_tile_row (read_tile_row)
    );

    // A INGRESS, WEST STRIP
    wire [1:0] a_entry_write;
    wire       a_use_port;
    wire       a_head;

    mxu_ingress_control u_a_control (
        .clk          (clk),
        .reset        (a_reset),
        .valid        (a_valid),
        .ready        (a_ready),
        .config_valid (config_valid),
        .pop          (pop),
        .available    (a_available),
        .entry_write  (a_entry_write),
        .use_port     (a_use_port),
        .head         (a_head)
    );

    wire [127:0] a_launch [0:3];
    wire  [21:0] control_launch [0:3];
    wire         tile_reset [0:3];

    generate
        for (index = 0; index < 4; index = index + 1) begin : g_west
            mxu_ingress_slice u_a_slice (
                .clk         (clk),
                .scan_en     (scan_en),
                .data        (a_data[128*index +: 128]),
                .entry_write (a_entry_write),
                .use_port    (a_use_port),
                .head        (a_head),
                .launch      (pop),
                .launch_data (a_launch[index])
            );

            mxu_control_launch u_control_launch (
                .clk            (clk),
                .reset          (a_reset),
                .control        (control),
                .launch_control (control_launch[index]),
                .launch_reset   (tile_reset[index])
            );
        end
    endgenerate

    // B INGRESS, NORTH STRIP
    wire [1:0] b_entry_write;
    wire       b_use_port;
    wire       b_head;

    mxu_ingress_control u_b_control (
        .clk          (clk),
        .reset        (b_reset),
        .valid        (b_valid),
        .ready        (b_ready),
        .config_valid (config_valid),
        .pop          (pop),
        .available    (b_available),
        .entry_write  (b_entry_write),
        .use_port     (b_use_port),
        .head         (b_head)
    );

    wire [127:0] b_launch [0:3];

    generate
        for (index = 0; index < 4; index = index + 1) begin : g_north
            mxu_ingress_slice u_b_slice (
                .clk         (clk),
                .scan_en     (scan_en),
                .data        (b_data[128*index +: 128]),
                .entry_write (b_entry_write),
                .use_port    (b_use_port),
                .head        (b_head),
                .launch      (pop),
                .launch_data (b_launch[index])
            );
        end
    endgenerate

    // TILE ARRAY
    // Tile (t, u) is u_tile_r<t>_c<u>, its links are indexed 4t + u.
    wire [127:0] a_east [0:15];
    wire  [21:0] control_east [0:15];
    wire         reset_east [0:15];
    wire [127:0] b_south [0:15];
    wire [255:0] drain_east [0:15];
    wire   [3:0] scan_south [0:15];

    mxu_tile u_tile_r0_c0 (
        .clk       (clk),
        .rst_in    (tile_reset[0]),
        .rst_out   (reset_east[0]),
        .ctl_in    (control_launch[0]),
        .ctl_out   (control_east[0]),
        .a_in      (a_launch[0]),
        .a_out     (a_east[0]),
        .b_in      (b_launch[0]),
        .b_out     (b_south[0]),
        .drain_in  (192'd0),
        .drain_out (drain_east[0]),
        .scan_en   (scan_en),
        .scan_in   (scan_in[3:0]),
        .scan_out  (scan_south[0])
    );

    mxu_tile u_tile_r0_c1 (
        .clk       (clk),
        .rst_in    (reset_east[0]),
        .rst_out   (reset_east[1]),
        .ctl_in    (control_east[0]),
        .ctl_out   (control_east[1]),
        .a_in      (a_east[0]),
        .a_out     (a_east[1]),
        .b_in      (b_launch[1]),
        .b_out     (b_south[1]),
        .drain_in  (drain_east[0][255:64]),
        .drain_out (drain_east[1]),
        .scan_en   (scan_en),
        .scan_in   (scan_in[7:4]),
        .scan_out  (scan_south[1])
    );

    mxu_tile u_tile_r0_c2 (
        .clk       (clk),
        .rst_in    (reset_east[1]),
        .rst_out   (reset_east[2]),
        .ctl_in    (control_east[1]),
        .ctl_out   (control_east[2]),
        .a_in      (a_east[1]),
        .a_out     (a_east[2]),
        .b_in      (b_launch[2]),
        .b_out     (b_south[2]),
        .drain_in  (drain_east[1][255:64]),
        .drain_out (drain_east[2]),
        .scan_en   (scan_en),
        .scan_in   (scan_in[11:8]),
        .scan_out  (scan_south[2])
    );

    mxu_tile u_tile_r0_c3 (
        .clk       (clk),
        .rst_in    (reset_east[2]),
        .rst_out   (reset_east[3]),
        .ctl_in    (control_east[2]),
        .ctl_out   (control_east[3]),
        .a_in      (a_east[2]),
        .a_out     (a_east[3]),
        .b_in      (b_launch[3]),
        .b_out     (b_south[3]),
        .drain_in  (drain_east[2][255:64]),
        .drain_out (drain_east[3]),
        .scan_en   (scan_en),
        .scan_in   (scan_in[15:12]),
        .scan_out  (scan_south[3])
    );

    mxu_tile u_tile_r1_c0 (
        .clk       (clk),
        .rst_in    (tile_reset[1]),
        .rst_out   (reset_east[4]),
        .ctl_in    (control_launch[1]),
        .ctl_out   (control_east[4]),
        .a_in      (a_launch[1]),
        .a_out     (a_east[4]),
        .b_in      (b_south[0]),
        .b_out     (b_south[4]),
        .drain_in  (192'd0),
        .drain_out (drain_east[4]),
        .scan_en   (scan_en),
        .scan_in   (scan_south[0]),
        .scan_out  (scan_south[4])
    );

    mxu_tile u_tile_r1_c1 (
        .clk       (clk),
        .rst_in    (reset_east[4]),
        .rst_out   (reset_east[5]),
        .ctl_in    (control_east[4]),
        .ctl_out   (control_east[5]),
        .a_in      (a_east[4]),
        .a_out     (a_east[5]),
        .b_in      (b_south[1]),
        .b_out     (b_south[5]),
        .drain_in  (drain_east[4][255:64]),
        .drain_out (drain_east[5]),
        .scan_en   (scan_en),
        .scan_in   (scan_south[1]),
        .scan_out  (scan_south[5])
    );

    mxu_tile u_tile_r1_c2 (
        .clk       (clk),
        .rst_in    (reset_east[5]),
        .rst_out   (reset_east[6]),
        .ctl_in    (control_east[5]),
        .ctl_out   (control_east[6]),
        .a_in      (a_east[5]),
        .a_out     (a_east[6]),
        .b_in      (b_south[2]),
        .b_out     (b_south[6]),
        .drain_in  (drain_east[5][255:64]),
        .drain_out (drain_east[6]),
        .scan_en   (scan_en),
        .scan_in   (scan_south[2]),
        .scan_out  (scan_south[6])
    );

    mxu_tile u_tile_r1_c3 (
        .clk       (clk),
        .rst_in    (reset_east[6]),
        .rst_out   (reset_east[7]),
        .ctl_in    (control_east[6]),
        .ctl_out   (control_east[7]),
        .a_in      (a_east[6]),
        .a_out     (a_east[7]),
        .b_in      (b_south[3]),
        .b_out     (b_south[7]),
        .drain_in  (drain_east[6][255:64]),
        .drain_out (drain_east[7]),
        .scan_en   (scan_en),
        .scan_in   (scan_south[3]),
        .scan_out  (scan_south[7])
    );

    mxu_tile u_tile_r2_c0 (
        .clk       (clk),
        .rst_in    (tile_reset[2]),
        .rst_out   (reset_east[8]),
        .ctl_in    (control_launch[2]),
        .ctl_out   (control_east[8]),
        .a_in      (a_launch[2]),
        .a_out     (a_east[8]),
        .b_in      (b_south[4]),
        .b_out     (b_south[8]),
        .drain_in  (192'd0),
        .drain_out (drain_east[8]),
        .scan_en   (scan_en),
        .scan_in   (scan_south[4]),
        .scan_out  (scan_south[8])
    );

    mxu_tile u_tile_r2_c1 (
        .clk       (clk),
        .rst_in    (reset_east[8]),
        .rst_out   (reset_east[9]),
        .ctl_in    (control_east[8]),
        .ctl_out   (control_east[9]),
        .a_in      (a_east[8]),
        .a_out     (a_east[9]),
        .b_in      (b_south[5]),
        .b_out     (b_south[9]),
        .drain_in  (drain_east[8][255:64]),
        .drain_out (drain_east[9]),
        .scan_en   (scan_en),
        .scan_in   (scan_south[5]),
        .scan_out  (scan_south[9])
    );

    mxu_tile u_tile_r2_c2 (
        .clk       (clk),
        .rst_in    (reset_east[9]),
        .rst_out   (reset_east[10]),
        .ctl_in    (control_east[9]),
        .ctl_out   (control_east[10]),
        .a_in      (a_east[9]),
        .a_out     (a_east[10]),
        .b_in      (b_south[6]),
        .b_out     (b_south[10]),
        .drain_in  (drain_east[9][255:64]),
        .drain_out (drain_east[10]),
        .scan_en   (scan_en),
        .scan_in   (scan_south[6]),
        .scan_out  (scan_south[10])
    );

    mxu_tile u_tile_r2_c3 (
        .clk       (clk),
        .rst_in    (reset_east[10]),
        .rst_out   (reset_east[11]),
        .ctl_in    (control_east[10]),
        .ctl_out   (control_east[11]),
        .a_in      (a_east[10]),
        .a_out     (a_east[11]),
        .b_in      (b_south[7]),
        .b_out     (b_south[11]),
        .drain_in  (drain_east[10][255:64]),
        .drain_out (drain_east[11]),
        .scan_en   (scan_en),
        .scan_in   (scan_south[7]),
        .scan_out  (scan_south[11])
    );

    mxu_tile u_tile_r3_c0 (
        .clk       (clk),
        .rst_in    (tile_reset[3]),
        .rst_out   (reset_east[12]),
        .ctl_in    (control_launch[3]),
        .ctl_out   (control_east[12]),
        .a_in      (a_launch[3]),
        .a_out     (a_east[12]),
        .b_in      (b_south[8]),
        .b_out     (b_south[12]),
        .drain_in  (192'd0),
        .drain_out (drain_east[12]),
        .scan_en   (scan_en),
        .scan_in   (scan_south[8]),
        .scan_out  (scan_south[12])
    );

    mxu_tile u_tile_r3_c1 (
        .clk       (clk),
        .rst_in    (reset_east[12]),
        .rst_out   (reset_east[13]),
        .ctl_in    (control_east[12]),
        .ctl_out   (control_east[13]),
        .a_in      (a_east[12]),
        .a_out     (a_east[13]),
        .b_in      (b_south[9]),
        .b_out     (b_south[13]),
        .drain_in  (drain_east[12][255:64]),
        .drain_out (drain_east[13]),
        .scan_en   (scan_en),
        .scan_in   (scan_south[9]),
        .scan_out  (scan_south[13])
    );

    mxu_tile u_tile_r3_c2 (
        .clk       (clk),
        .rst_in    (reset_east[13]),
        .rst_out   (reset_east[14]),
        .ctl_in    (control_east[13]),
        .ctl_out   (control_east[14]),
        .a_in      (a_east[13]),
        .a_out     (a_east[14]),
        .b_in      (b_south[10]),
        .b_out     (b_south[14]),
        .drain_in  (drain_east[13][255:64]),
        .drain_out (drain_east[14]),
        .scan_en   (scan_en),
        .scan_in   (scan_south[10]),
        .scan_out  (scan_south[14])
    );

    mxu_tile u_tile_r3_c3 (
        .clk       (clk),
        .rst_in    (reset_east[14]),
        .rst_out   (reset_east[15]),
        .ctl_in    (control_east[14]),
        .ctl_out   (control_east[15]),
        .a_in      (a_east[14]),
        .a_out     (a_east[15]),
        .b_in      (b_south[11]),
        .b_out     (b_south[15]),
        .drain_in  (drain_east[14][255:64]),
        .drain_out (drain_east[15]),
        .scan_en   (scan_en),
        .scan_in   (scan_south[11]),
        .scan_out  (scan_south[15])
    );

    // DRAIN, EAST STRIP
    mxu_drain u_drain (
        .clk           (clk),
        .reset         (drain_reset),
        .scan_en       (scan_en),
        .read_valid    (read_valid),
        .read_tile_row (read_tile_row),
        .chain0        (drain_east[3]),
        .chain1        (drain_east[7]),
        .chain2        (drain_east[11]),
        .chain3        (drain_east[15]),
        .res_valid     (res_valid),
        .res_data      (res_data)
    );

    // SCAN
    // Chains 16 to 20 run through the top's own registers and are stitched
    // in the layout.
    assign scan_out = {5'd0, scan_south[15], scan_south[14], scan_south[13], scan_south[12]};

endmodule
