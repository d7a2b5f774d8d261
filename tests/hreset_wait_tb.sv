// Wait states of a register read that follows a handshake cut by hresetn
//
// The interface document (Register slave) states four to six wait states for
// a core-domain register and five to eight for a word-domain register at the
// rated clocks, and up to five more when an earlier handshake of either
// domain, or one cut by hresetn, is still finishing. This bench cuts a read
// of one domain with hresetn at every hclk cycle of its wait, releases
// hresetn after one to three cycles, reads a register of either domain in
// the first hclk cycle after the release, and counts that read's wait states.
// It also counts the wait states of reads with no earlier handshake.

`timescale 1ns/1ps

module hreset_wait_tb;

  localparam logic [11:0] REG_CORES  = 12'h104;
  localparam logic [11:0] REG_FRAMES = 12'h200;

  // Bounds from the interface document; +core_bound and +word_bound
  // override the first two for the damage test
  int core_bound;
  int word_bound;
  int core_alone_bound = 6;
  int word_alone_bound = 8;

  `include "tests/hmc_block.svh"

  int errors = 0;
  int trials = 0;
  int cut_trials = 0;
  int most [2][2];
  int most_cut [2][2];
  int most_alone [2];

  function automatic string domain_name(int domain);
    return domain ? "word" : "core";
  endfunction

  // Drive one read's address phase from a falling hclk edge, then count
  // the data phase's wait states up to the edge at which it completes. The
  // caller starts at a falling edge with hreadyout high.
  task automatic read(input logic [11:0] addr, output int waits, output logic [31:0] value);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = addr;
    hwrite = 1'b0;
    @(posedge hclk);
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    waits = 0;
    while (hreadyout !== 1'b1) begin
      waits++;
      if (waits > 60) begin
        $display("%10.3f ns  ERROR read of %03x never completes", $realtime, addr);
        $finish;
      end
      @(negedge hclk);
    end
    value = hrdata;
  endtask

  // Let every handshake finish
  task automatic settle();
    repeat (40) @(negedge hclk);
  endtask

  // A read with no earlier handshake
  task automatic alone(input int domain);
    int waits;
    logic [31:0] value;
    read(domain ? REG_FRAMES : REG_CORES, waits, value);
    trials++;
    if (value !== 32'h0) begin
      errors++;
      $display("%10.3f ns  ERROR %s read alone returned %08x, expected 0", $realtime, domain_name(domain), value);
    end
    if (waits > most_alone[domain]) begin
      most_alone[domain] = waits;
    end
    if (waits > (domain ? word_alone_bound : core_alone_bound)) begin
      errors++;
      $display("%10.3f ns  ERROR %s read alone: %0d wait states, above %0d", $realtime, domain_name(domain), waits,
               domain ? word_alone_bound : core_alone_bound);
    end
    settle();
  endtask

  // A read of domain first cut by hresetn after cut hclk cycles of its data
  // phase, hresetn low for low cycles, then a read of domain second in the
  // first cycle after hresetn rises
  task automatic cut(input int first, input int second, input int cut_cycles, input int low_cycles);
    int waits;
    bit was_waiting;
    logic [31:0] value;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = first ? REG_FRAMES : REG_CORES;
    hwrite = 1'b0;
    @(posedge hclk);
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    repeat (cut_cycles) @(negedge hclk);
    was_waiting = hreadyout !== 1'b1;
    hresetn = 1'b0;
    repeat (low_cycles) @(negedge hclk);
    hresetn = 1'b1;
    read(second ? REG_FRAMES : REG_CORES, waits, value);
    trials++;
    if (value !== 32'h0) begin
      errors++;
      $display("%10.3f ns  ERROR %s read after a cut %s read returned %08x, expected 0", $realtime,
               domain_name(second), domain_name(first), value);
    end
    if (waits > most[first][second]) begin
      most[first][second] = waits;
    end
    if (was_waiting) begin
      cut_trials++;
      if (waits > most_cut[first][second]) begin
        most_cut[first][second] = waits;
      end
    end
    if (waits > (second ? word_bound : core_bound)) begin
      errors++;
      $display("%10.3f ns  ERROR %s read after a %s read cut %0d cycles into its wait (hresetn low %0d cycles): %0d wait states, above %0d",
               $realtime, domain_name(second), domain_name(first), cut_cycles, low_cycles, waits,
               second ? word_bound : core_bound);
    end
    settle();
  endtask

  initial begin
    int rounds;
    if (!$value$plusargs("core_bound=%d", core_bound)) begin
      core_bound = 6 + 5;
    end
    if (!$value$plusargs("word_bound=%d", word_bound)) begin
      word_bound = 8 + 5;
    end
    rounds = 6;
    foreach (most[i, j]) begin
      most[i][j] = 0;
      most_cut[i][j] = 0;
    end
    most_alone = '{0, 0};
    #20.0;
    core_rst_n = 1'b1;
    word_rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    settle();

    // The three clocks drift against each other from round to round, since
    // each round takes a time that is not a multiple of their periods
    for (int round = 0; round < rounds; round++) begin
      alone(0);
      alone(1);
      for (int first = 0; first < 2; first++) begin
        for (int second = 0; second < 2; second++) begin
          for (int cut_cycles = 0; cut_cycles < 12; cut_cycles++) begin
            for (int low_cycles = 1; low_cycles <= 3; low_cycles++) begin
              cut(first, second, cut_cycles, low_cycles);
            end
          end
        end
      end
      #(0.9009 * (round + 1) / 7.0);
      @(negedge hclk);
    end

    $display("%10.3f ns  %0d reads, %0d of them after a handshake cut in its wait", $realtime, trials, cut_trials);
    $display("alone: core %0d wait states, word %0d (bounds %0d and %0d)", most_alone[0], most_alone[1],
             core_alone_bound, word_alone_bound);
    for (int first = 0; first < 2; first++) begin
      for (int second = 0; second < 2; second++) begin
        $display("after a cut %s read: %s read %0d wait states (%0d in all trials, bound %0d)", domain_name(first),
                 domain_name(second), most_cut[first][second], most[first][second], second ? word_bound : core_bound);
      end
    end
    if (cut_trials == 0) begin
      errors++;
      $display("ERROR no hresetn fell while a read waited");
    end
    if (errors == 0) begin
      $display("HRESET WAIT PASS");
    end else begin
      $display("HRESET WAIT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
