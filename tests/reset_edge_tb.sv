// Reset assertion edge check

`timescale 1ns/1ps

module reset_edge_tb;

  localparam int PULSES = 48;

  `include "tests/hmc_block.svh"

  // Record the last rising core_clk edge
  realtime core_edge = 0.0;
  int      changes = 0;
  int      errors = 0;
  bit      armed = 1'b0;

  always @(posedge core_clk) begin
    core_edge = $realtime;
  end

  // Check that the builder sees the word reset change only at an edge of
  // its own clock, since the word reset clears none of its registers
  always @(dut.builder.word_reset) begin
    if (armed) begin
      changes++;
      if ($realtime != core_edge) begin
        errors++;
        $display("%10.3f ns  ERROR builder word_reset changed to %b %0.3f ns after a core_clk edge",
                 $realtime, dut.builder.word_reset, $realtime - core_edge);
      end
    end
  end

  // Drop word_rst_n at offsets across the core_clk cycle
  initial begin
    real offset;
    real width;
    #20.0;
    core_rst_n = 1'b1;
    word_rst_n = 1'b1;
    hresetn = 1'b1;
    #100.0;
    armed = 1'b1;
    for (int pulse = 0; pulse < PULSES; pulse++) begin
      @(posedge core_clk);
      offset = 0.9009 * (real'(pulse % 8) + 0.5) / 8.0;
      width = 0.3 + 1.2 * real'(pulse % 5);
      #(offset);
      word_rst_n = 1'b0;
      #(width);
      word_rst_n = 1'b1;
      #60.0;
    end
    $display("%10.3f ns  %0d word reset pulses, %0d changes of the builder's word reset", $realtime, PULSES, changes);
    if (changes < 2 * PULSES) begin
      errors++;
      $display("%10.3f ns  ERROR expected at least %0d changes", $realtime, 2 * PULSES);
    end
    if (errors == 0) begin
      $display("RESET EDGE PASS");
    end else begin
      $display("RESET EDGE FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
