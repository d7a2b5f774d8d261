// Reset assertion edge check

`timescale 1ns/1ps

module reset_edge_tb;

  localparam int PULSES = 48;

  // Clocks at their functional periods
  logic core_clk = 1'b0;
  logic word_clk = 1'b0;
  logic hclk = 1'b0;

  always #0.45045 core_clk = ~core_clk;
  always #1.25 word_clk = ~word_clk;
  always #2.0 hclk = ~hclk;

  logic core_rst_n = 1'b0;
  logic word_rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic         mx_ready;
  logic [3:0]   ol_valid;
  logic [255:0] ol_data;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic [15:0]  scan_out;

  hmc dut (
    .core_clk   (core_clk),
    .word_clk   (word_clk),
    .hclk       (hclk),
    .core_rst_n (core_rst_n),
    .word_rst_n (word_rst_n),
    .hresetn    (hresetn),
    .mx_valid   (1'b0),
    .mx_ready   (mx_ready),
    .mx_hitmap  (64'd0),
    .mx_tot     (256'd0),
    .mx_addr    (14'd0),
    .mx_tag     (8'd0),
    .mx_first   (1'b0),
    .mx_last    (1'b0),
    .ol_valid   (ol_valid),
    .ol_ready   (4'hF),
    .ol_data    (ol_data),
    .hsel       (1'b0),
    .haddr      (12'd0),
    .htrans     (2'b00),
    .hwrite     (1'b0),
    .hsize      (3'd2),
    .hwdata     (32'd0),
    .hready     (hreadyout),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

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
