// Four-state reset check of the top: control outputs known after each reset.
`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD = 0.833;
  localparam real RING_PERIOD = 5.0;
  localparam int RESET_CYCLES = 8;
  localparam int HOLD_CYCLES = 16;
  localparam int REPORT_LIMIT = 20;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CORE_PERIOD / 2) clk = ~clk;

  initial begin
    #1.3;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // DESIGN
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  wire         a_ready;
  wire         b_ready;
  wire         res_valid;
  wire [255:0] res_data;
  wire         ring_out_valid;
  wire  [31:0] ring_out_data;
  wire  [20:0] scan_out;

  mxu_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .a_valid        (1'b0),
    .a_data         (512'd0),
    .a_ready        (a_ready),
    .b_valid        (1'b0),
    .b_data         (512'd0),
    .b_ready        (b_ready),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_credit     (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (9'd5),
    .scan_en        (1'b0),
    .scan_in        (21'd0),
    .scan_out       (scan_out)
  );

  // CONTROL AT THE PORTS
  // The bundle and reset that each tile row receives, and in the RTL the
  // sequencer's own outputs. A netlist keeps the tiles' ports but not the
  // sequencer's.
  wire [22:0] row_control [4];

  assign row_control[0] = {dut.u_tile_r0_c0.rst_in, dut.u_tile_r0_c0.ctl_in};
  assign row_control[1] = {dut.u_tile_r1_c0.rst_in, dut.u_tile_r1_c0.ctl_in};
  assign row_control[2] = {dut.u_tile_r2_c0.rst_in, dut.u_tile_r2_c0.ctl_in};
  assign row_control[3] = {dut.u_tile_r3_c0.rst_in, dut.u_tile_r3_c0.ctl_in};

`ifdef GATE_NETLIST
  wire [28:0] sequencer_control = '0;
`else
  wire [28:0] sequencer_control = {
    dut.u_sequencer.pop,
    dut.u_sequencer.apply,
    dut.u_sequencer.config_valid,
    dut.u_sequencer.read_valid,
    dut.u_sequencer.read_tile_row,
    dut.u_sequencer.control
  };
`endif

  // MONITORS
  // A domain is checked from RESET_CYCLES edges after its first reset
  // until the end of the run.
  bit core_armed = 1'b0;
  bit ring_armed = 1'b0;
  bit core_in_reset = 1'b0;
  bit ring_in_reset = 1'b0;
  int errors = 0;
  int checks = 0;
  string phase = "power-up";

  function automatic void report(string what);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("%t  %s: %s", $realtime, phase, what);
    end
  endfunction

  always @(negedge clk) begin
    if (core_armed) begin
      checks++;
      if ($isunknown(a_ready)) report($sformatf("a_ready is %b", a_ready));
      if ($isunknown(b_ready)) report($sformatf("b_ready is %b", b_ready));
      if ($isunknown(res_valid)) report($sformatf("res_valid is %b", res_valid));
      for (int row = 0; row < 4; row++) begin
        if ($isunknown(row_control[row])) begin
          report($sformatf("tile row %0d rst_in and ctl_in are %b", row, row_control[row]));
        end
      end
      if ($isunknown(sequencer_control)) begin
        report($sformatf("sequencer outputs are %b", sequencer_control));
      end
      if (core_in_reset && (a_ready !== 1'b0 || b_ready !== 1'b0 || res_valid !== 1'b0)) begin
        report($sformatf("a_ready %b, b_ready %b, res_valid %b in the core reset",
                         a_ready, b_ready, res_valid));
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_armed) begin
      checks++;
      if ($isunknown(ring_out_valid)) report($sformatf("ring_out_valid is %b", ring_out_valid));
      if ($isunknown(ring_out_data)) report($sformatf("ring_out_data is %h", ring_out_data));
      if (ring_in_reset && (ring_out_valid !== 1'b0 || ring_out_data !== 32'd0)) begin
        report($sformatf("ring_out_valid %b, ring_out_data %h in the ring reset",
                         ring_out_valid, ring_out_data));
      end
    end
  end

  // RESETS
  // The outputs are held to their reset values from RESET_CYCLES edges
  // after the pin falls until it rises again.
  task automatic core_reset();
    @(negedge clk) rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    core_armed = 1'b1;
    core_in_reset = 1'b1;
    repeat (HOLD_CYCLES) @(negedge clk);
    core_in_reset = 1'b0;
    rst_n = 1'b1;
  endtask

  task automatic ring_reset();
    @(negedge ring_clk) ring_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge ring_clk);
    ring_armed = 1'b1;
    ring_in_reset = 1'b1;
    repeat (HOLD_CYCLES) @(negedge ring_clk);
    ring_in_reset = 1'b0;
    ring_rst_n = 1'b1;
  endtask

  // At power-up both pins are held until the slower domain's reset is
  // complete. Released earlier, the core would take the offer of a ring node
  // that is still unknown.
  task automatic both_resets();
    @(negedge ring_clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        core_armed = 1'b1;
        core_in_reset = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge ring_clk);
        ring_armed = 1'b1;
        ring_in_reset = 1'b1;
      end
    join
    repeat (HOLD_CYCLES) @(negedge ring_clk);
    core_in_reset = 1'b0;
    ring_in_reset = 1'b0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // The readys rise once the ring node's defaults are applied in the core.
  task automatic expect_ready(int limit);
    int waited = 0;
    while (!(a_ready === 1'b1 && b_ready === 1'b1) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) report($sformatf("a_ready and b_ready still not 1 after %0d cycles", limit));
    else $display("%t  %s: readys high %0d cycles after the reset", $realtime, phase, waited);
  endtask

  // RUN
  initial begin
    phase = "both resets from X";
    both_resets();
    expect_ready(2000);
    repeat (200) @(negedge clk);

    phase = "core reset alone";
    core_reset();
    expect_ready(2000);
    repeat (200) @(negedge clk);

    phase = "ring reset alone";
    ring_reset();
    repeat (40) @(negedge ring_clk);

    if (errors > 0) begin
      $fatal(1, "four-state: %0d unknown or wrong values in %0d sampled cycles", errors, checks);
    end
    $display("four-state: no unknown control output in %0d sampled cycles", checks);
    $finish;
  end

endmodule
