// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 16384;
  localparam real HALF_PERIOD = 5.0;
  localparam int PULSE_GAP = 8;
  localparam int TAIL = 32;
  localparam int SHOWN_ERRORS = 4;

  // Shift clock for all three domains
  logic shift_clk = 1'b0;

  always #(HALF_PERIOD) shift_clk = ~shift_clk;

  // Scan access
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Unused functional outputs
  logic         mx_ready;
  logic [3:0]   ol_valid;
  logic [255:0] ol_data;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;

  // Resets stay released so that only the scan enable steers the flops
  hmc dut (
    .core_clk   (shift_clk),
    .word_clk   (shift_clk),
    .hclk       (shift_clk),
    .core_rst_n (1'b1),
    .word_rst_n (1'b1),
    .hresetn    (1'b1),
    .mx_valid   (1'b0),
    .mx_ready   (mx_ready),
    .mx_hitmap  (64'h0),
    .mx_tot     (256'h0),
    .mx_addr    (14'h0),
    .mx_tag     (8'h0),
    .mx_first   (1'b0),
    .mx_last    (1'b0),
    .ol_valid   (ol_valid),
    .ol_ready   (4'h0),
    .ol_data    (ol_data),
    .hsel       (1'b0),
    .haddr      (12'h0),
    .htrans     (2'b00),
    .hwrite     (1'b0),
    .hsize      (3'd2),
    .hwdata     (32'h0),
    .hready     (1'b1),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Expected chains, from the stitching report
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest;
  int cycles;
  int pulse_cycle;

  // Driven and observed bits, one word per shift cycle
  logic [CHAINS-1:0] driven [MAX_CYCLES];
  logic [CHAINS-1:0] observed [MAX_CYCLES];

  // Xorshift state, one per chain
  logic [31:0] state [CHAINS];

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Build the patterns
  task automatic build_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E3779B9 ^ (32'h01000193 * (chain + 1));
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < pulse_cycle + chain) begin
          driven[cycle][chain] = 1'b0;
        end else if (cycle == pulse_cycle + chain) begin
          driven[cycle][chain] = 1'b1;
        end else if (cycle <= pulse_cycle + CHAINS) begin
          driven[cycle][chain] = 1'b0;
        end else begin
          state[chain] = xorshift(state[chain]);
          driven[cycle][chain] = state[chain][0];
        end
      end
    end
  endtask

  // Judge one chain
  function automatic int check_chain(int chain);
    int errors;
    int measured;
    int compared;
    logic idle;
    logic expected;
    logic seen;
    string shown;
    errors = 0;
    compared = 0;

    // Time the walking one. The zeros ahead of it are longer than any chain,
    // so the output holds the chain's parity until the one arrives.
    idle = observed[pulse_cycle + chain][chain];
    measured = -1;
    for (int cycle = pulse_cycle + chain; cycle < cycles; cycle++) begin
      if (measured < 0 && observed[cycle][chain] !== idle) begin
        measured = cycle - pulse_cycle - chain;
      end
    end

    // Compare every bit that has had time to pass the whole chain
    for (int cycle = length[chain]; cycle < cycles; cycle++) begin
      expected = driven[cycle - length[chain]][chain] ^ inverted[chain];
      seen = observed[cycle][chain];
      compared++;
      if (seen !== expected) begin
        if (errors < SHOWN_ERRORS) begin
          $display("  chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, seen, expected);
        end
        errors++;
      end
    end
    if (measured < 0) begin
      shown = "none";
    end else begin
      shown = $sformatf("%0d, inverted %b", measured, idle);
    end
    if (errors == 0 && (measured != length[chain] || idle !== inverted[chain])) begin
      errors = 1;
    end
    $display("chain %2d  length %4d, inverted %0d  measured %-16s  bits %4d  errors %0d  %s",
             chain, length[chain], inverted[chain], shown, compared, errors, errors == 0 ? "pass" : "FAIL");
    return errors;
  endfunction

  initial begin
    int failed;
    int value;

    // Read the chain lengths and inversions
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      value = 0;
      void'($value$plusargs($sformatf("length%0d=%%d", chain), value));
      if (value < 1) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $fatal(1);
      end
      length[chain] = value;
      value = 0;
      void'($value$plusargs($sformatf("inverted%0d=%%d", chain), value));
      inverted[chain] = value[0];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // A run of zeros, a walking one, then random bits that fill the longest chain twice
    pulse_cycle = longest + PULSE_GAP;
    cycles = pulse_cycle + CHAINS + 1 + 2 * longest + TAIL;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: %0d shift cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $fatal(1);
    end
    build_patterns();
    $display("scan: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);

    // Shift, changing scan_in and sampling scan_out between rising edges
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clk);
      observed[cycle] = scan_out;
      scan_in = driven[cycle];
      if (cycle % 1000 == 0) begin
        $display("scan: cycle %0d of %0d", cycle, cycles);
      end
    end

    // Check every chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (check_chain(chain) != 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
