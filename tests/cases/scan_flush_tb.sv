// Scan flush through every chain, which stops once each chain has delivered the pattern.
`timescale 1ns / 1ps

module scan_flush_tb;

  parameter int CHAINS = 4;
  parameter int FLOPS  = 1;                  // scan flops in the netlist, all levels

  localparam int PERIOD = 10;                // shift at 100 MHz
  localparam int MARGIN = 64;                // compared bits beyond the longest chain
  localparam int LIMIT  = FLOPS + MARGIN;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // Functional inputs are left open, since shift mode ignores them.
`ifdef SCAN_TOP
  ilmenite_occ dut (
    .core_clk   (clk),
    .core_rst_n (1'b1),
    .cam_clk    (clk),
    .cam_rst_n  (1'b1),
    .reg_clk    (clk),
    .reg_rst_n  (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  occ_bank dut (
    .core_clk   (clk),
    .core_rst_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // SHIFT
  // Every flop starts unknown and the chain loads only from scan_in, so a
  // chain's output stays unknown until the first sent bit reaches it. The
  // flush stops MARGIN cycles after the last chain's output became known,
  // or at LIMIT. A chain whose output is known from the start is caught by
  // the comparison below.
  logic [CHAINS-1:0] sent [LIMIT];
  logic [CHAINS-1:0] seen [LIMIT];
  logic [31:0]       pattern [CHAINS];
  int                known_since [CHAINS];
  int                cycles;

  function automatic bit all_known(input int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (known_since[chain] < 0 || cycle - known_since[chain] < MARGIN) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 32'h1357_9BDF + 32'h9E37_79B9 * chain;
      known_since[chain] = -1;
    end

    cycles = LIMIT;
    for (int cycle = 0; cycle < LIMIT; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ($isunknown(scan_out[chain])) begin
          known_since[chain] = -1;
        end else if (known_since[chain] < 0) begin
          known_since[chain] = cycle;
        end
        pattern[chain] = pattern[chain] ^ (pattern[chain] << 13);
        pattern[chain] = pattern[chain] ^ (pattern[chain] >> 17);
        pattern[chain] = pattern[chain] ^ (pattern[chain] << 5);
        scan_in[chain] = pattern[chain][0];
      end
      sent[cycle] = scan_in;
      if (all_known(cycle)) begin
        cycles = cycle + 1;
        break;
      end
    end

    check_chains();
  end

  // CHAIN LENGTH AND PARITY
  // scan_out is sampled at the falling edge after n rising edges, so a bit
  // driven in cycle k leaves a chain of length L in cycle k + L. The
  // shortest delay at which every later bit equals the sent bit, or its
  // complement throughout, is the chain's length.
  task automatic measure_chain(input int chain, output int length, output logic inverting);
    for (int delay = 1; delay <= cycles - MARGIN; delay++) begin
      logic parity;
      logic match;
      parity = seen[delay][chain] ^ sent[0][chain];
      match = 1'b1;
      for (int cycle = delay; cycle < cycles && match; cycle++) begin
        match = seen[cycle][chain] === (sent[cycle - delay][chain] ^ parity);
      end
      if (match) begin
        length = delay;
        inverting = parity;
        return;
      end
    end
    length = 0;
    inverting = 1'bx;
  endtask

  task automatic check_chains();
    int failures;
    int total;
    failures = 0;
    total = 0;
    $display("scan: %0d shift cycles", cycles);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int   length;
      logic inverting;
      measure_chain(chain, length, inverting);
      if (length == 0) begin
        failures++;
        $display("scan: FAIL chain %0d, the pattern does not come out at any delay up to %0d cycles", chain, cycles - MARGIN);
      end else begin
        total += length;
        $display("scan: pass chain %0d, %0d flops, %s", chain, length, inverting ? "inverting" : "not inverting");
      end
    end

    if (failures == 0 && total != FLOPS) begin
      failures++;
      $display("scan: FAIL chains hold %0d flops, the netlist has %0d scan flops", total, FLOPS);
    end
    if (failures != 0) begin
      $display("scan: FAIL");
      $fatal(1);
    end
    $display("scan: pass, %0d flops in %0d chains", total, CHAINS);
    $finish;
  endtask

endmodule
