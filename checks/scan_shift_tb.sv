// Scan shift through every chain of the linked top and tile netlists.
`timescale 1ns/1ps

module scan_shift_tb;

  // TRACED_LENGTH and TRACED_PARITY, written by the chain trace
  `include "scan_chains.svh"

  localparam int CHAIN_COUNT = 21;
  localparam int RING_CHAIN = 20;
  localparam int WINDOW = 256;
  localparam int MARGIN = 512;
  localparam real PERIOD = 10.0;

  function automatic int longest_chain();
    int result = 0;
    foreach (TRACED_LENGTH[chain]) begin
      if (TRACED_LENGTH[chain] > result) result = TRACED_LENGTH[chain];
    end
    return result;
  endfunction

  localparam int CYCLES = longest_chain() + MARGIN + WINDOW;

  // CLOCKS
  // Each domain shifts with the other clock stopped, so that a flop of the
  // wrong domain breaks its chain.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  // DESIGN
  logic [20:0] scan_in = '0;
  wire  [20:0] scan_out;
  wire         a_ready;
  wire         b_ready;
  wire         res_valid;
  wire [255:0] res_data;
  wire         ring_out_valid;
  wire  [31:0] ring_out_data;

  mxu_top dut (
    .clk            (clk),
    .rst_n          (1'b1),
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
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (9'd5),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // STREAMS
  bit   sent [CHAIN_COUNT][CYCLES];
  logic seen [CHAIN_COUNT][CYCLES];

  initial begin
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      bit [31:0] state;
      state = 32'h1234_5679 + 32'(chain) * 32'h9e37_79b9;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        sent[chain][cycle] = state[0];
      end
    end
  end

  // Output is sampled and input changed while the clock is low, so that bit
  // n leaves the chain exactly length cycles after it went in.
  task automatic shift(input bit ring);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if ((chain == RING_CHAIN) == ring) begin
          seen[chain][cycle] = scan_out[chain];
          scan_in[chain] = sent[chain][cycle];
        end
      end
      #(PERIOD / 4);
      if (ring) ring_clk = 1'b1;
      else clk = 1'b1;
      #(PERIOD / 2);
      if (ring) ring_clk = 1'b0;
      else clk = 1'b0;
    end
  endtask

  // MEASUREMENT
  // A chain passes when, from some delay on, every bit that comes out is a
  // bit that went in, inverted or not, and delay and inversion match the trace.
  int failures = 0;

  task automatic measure(input int chain);
    int length = -1;
    bit parity = 1'b0;
    int unknown = 0;
    string domain = chain == RING_CHAIN ? "ring_clk" : "clk     ";

    for (int delay = 0; delay + WINDOW <= CYCLES && length < 0; delay++) begin
      bit match = !$isunknown(seen[chain][delay]);
      bit flip = seen[chain][delay] ^ sent[chain][0];
      for (int cycle = delay; cycle < CYCLES && match; cycle++) begin
        match = seen[chain][cycle] === (sent[chain][cycle - delay] ^ flip);
      end
      if (match) begin
        length = delay;
        parity = flip;
      end
    end

    for (int cycle = TRACED_LENGTH[chain]; cycle < CYCLES; cycle++) begin
      if ($isunknown(seen[chain][cycle])) unknown++;
    end

    if (length < 0) begin
      failures++;
      $display("chain %2d %s  pattern not seen (traced %0d), %0d unknown bits  FAIL",
               chain, domain, TRACED_LENGTH[chain], unknown);
    end else if (length != TRACED_LENGTH[chain] || parity != TRACED_PARITY[chain] || unknown > 0) begin
      failures++;
      $display("chain %2d %s  length %4d (traced %4d)  parity %0d (traced %0d)  %0d unknown  FAIL",
               chain, domain, length, TRACED_LENGTH[chain], parity, TRACED_PARITY[chain], unknown);
    end else begin
      $display("chain %2d %s  length %4d (traced %4d)  parity %0d (traced %0d)  pass",
               chain, domain, length, TRACED_LENGTH[chain], parity, TRACED_PARITY[chain]);
    end
  endtask

  // RUN
  initial begin
    $display("shift: %0d cycles a domain at %0.1f ns", CYCLES, PERIOD);
    shift(1'b0);
    shift(1'b1);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      measure(chain);
    end
    if (failures > 0) begin
      $fatal(1, "scan shift: %0d of %0d chains failed", failures, CHAIN_COUNT);
    end
    $display("scan shift: all %0d chains passed", CHAIN_COUNT);
    $finish;
  end

endmodule
