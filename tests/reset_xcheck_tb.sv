// Reset X check testbench

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int SETTLE = 3;
  localparam int EVENTS = 4;
  localparam int RUN_CYCLES = 600;
  localparam int SHOWN_ERRORS = 10;
  localparam int PATIENCE = 200;
  localparam real WATCHDOG_NS = 5000.0;

  `include "tests/hmc_block.svh"

  function automatic void note(string text);
    $display("%10.3f ns  %s", $realtime, text);
  endfunction

  // Checks per domain, armed a few edges after its reset is released
  bit core_armed = 1'b0;
  bit word_armed = 1'b0;
  bit hclk_armed = 1'b0;
  int core_edges = 0;
  int word_edges = 0;
  int hclk_edges = 0;
  int unknowns = 0;
  bit stuck = 1'b0;
  int delivered [4] = '{0, 0, 0, 0};

  // Record every sampled control output when asked, for comparison between runs
  int trace = 0;
  string trace_path;

  initial begin
    if ($value$plusargs("trace=%s", trace_path)) begin
      trace = $fopen(trace_path, "w");
      if (trace == 0) begin
        $display("XCHECK FAIL: cannot write %s", trace_path);
        $fatal(1);
      end
    end
  end

  function automatic void unknown(string name, logic [3:0] value);
    if (unknowns < SHOWN_ERRORS) begin
      note($sformatf("ERROR %s is %b", name, value));
    end
    unknowns++;
  endfunction

  always @(posedge core_clk) begin
    if (core_armed) begin
      core_edges++;
      if (trace != 0) begin
        $fdisplay(trace, "core %0d %b", core_edges, mx_ready);
      end
      if ($isunknown(mx_ready)) begin
        unknown("mx_ready", {3'b000, mx_ready});
      end
    end
  end

  always @(posedge word_clk) begin
    if (word_armed) begin
      word_edges++;
      if (trace != 0) begin
        $fdisplay(trace, "word %0d %b", word_edges, ol_valid);
      end
      if ($isunknown(ol_valid)) begin
        unknown("ol_valid", ol_valid);
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (ol_valid[lane] === 1'b1 && ol_ready[lane] === 1'b1) begin
          delivered[lane]++;
        end
      end
    end
  end

  always @(posedge hclk) begin
    if (hclk_armed) begin
      hclk_edges++;
      if (trace != 0) begin
        $fdisplay(trace, "hclk %0d %b %b", hclk_edges, hreadyout, hresp);
      end
      if ($isunknown(hreadyout)) begin
        unknown("hreadyout", {3'b000, hreadyout});
      end
      if ($isunknown(hresp)) begin
        unknown("hresp", {3'b000, hresp});
      end
    end
  end

  // Release each reset at its own time, hresetn on a clock edge
  initial begin
    repeat (8) @(posedge hclk);
    hresetn <= 1'b1;
    note("hresetn released");
    repeat (SETTLE) @(posedge hclk);
    hclk_armed = 1'b1;
  end

  initial begin
    #27.3;
    word_rst_n = 1'b1;
    note("word_rst_n released");
    repeat (SETTLE) @(posedge word_clk);
    word_armed = 1'b1;
  end

  initial begin
    #41.7;
    core_rst_n = 1'b1;
    note("core_rst_n released");
    repeat (SETTLE) @(posedge core_clk);
    core_armed = 1'b1;
  end

  // Draw stimulus from a fixed sequence, the same in every run
  logic [31:0] random_state = 32'h2545F491;

  function automatic logic [31:0] draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Offer one core and wait until it is taken
  task automatic send_core(input logic [7:0] tag, input bit first, input bit last);
    int waits;
    @(negedge core_clk);
    mx_valid = 1'b1;
    mx_hitmap = {draw(), draw()} & {draw(), draw()} & {draw(), draw()};
    mx_tot = {draw(), draw(), draw(), draw(), draw(), draw(), draw(), draw()};
    mx_addr = draw();
    mx_tag = tag;
    mx_first = first;
    mx_last = last;
    waits = 0;
    do begin
      @(posedge core_clk);
      waits++;
    end while (mx_ready !== 1'b1 && waits < PATIENCE);
    @(negedge core_clk);
    mx_valid = 1'b0;
    if (waits >= PATIENCE) begin
      note($sformatf("ERROR core not taken in %0d cycles", PATIENCE));
      stuck = 1'b1;
    end
  endtask

  // Read one register, with the address phase held until it is taken
  task automatic ahb_read(input logic [11:0] address, input string name);
    int waits;
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b0;
    haddr = address;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (hreadyout !== 1'b1 && waits < PATIENCE);
    if (waits >= PATIENCE) begin
      note($sformatf("ERROR read of %s not taken in %0d cycles", name, PATIENCE));
      stuck = 1'b1;
    end
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    waits = 0;
    @(posedge hclk);
    while (hreadyout !== 1'b1 && waits < PATIENCE) begin
      waits++;
      @(posedge hclk);
    end
    if (waits >= PATIENCE) begin
      stuck = 1'b1;
    end
    note($sformatf("read %s = %h after %0d wait states", name, hrdata, waits));
    if (trace != 0) begin
      $fdisplay(trace, "read %s %h %0d", name, hrdata, waits);
    end
  endtask

  // Traffic: a few events on the matrix bus
  bit traffic_done = 1'b0;

  initial begin
    wait (core_armed);
    for (int event_number = 0; event_number < EVENTS && !stuck; event_number++) begin
      for (int core = 0; core <= event_number % 3 && !stuck; core++) begin
        send_core(8'(event_number), core == 0, core == event_number % 3);
      end
      note($sformatf("event %0d sent", event_number));
    end
    traffic_done = 1'b1;
  end

  // Traffic: register reads while the data path runs
  bit reads_done = 1'b0;

  initial begin
    wait (hclk_armed && core_armed && word_armed);
    ahb_read(12'h000, "ID");
    ahb_read(12'h008, "STATUS");
    wait (traffic_done);
    ahb_read(12'h100, "EVENTS");
    ahb_read(12'h200, "FRAMES0");
    reads_done = 1'b1;
  end

  // Finish after the traffic and a few hundred more core cycles
  initial begin
    wait (traffic_done && reads_done);
    repeat (RUN_CYCLES) @(posedge core_clk);
    note($sformatf("frames delivered per lane: %0d %0d %0d %0d",
                   delivered[0], delivered[1], delivered[2], delivered[3]));
    note($sformatf("checked %0d core, %0d word and %0d hclk edges", core_edges, word_edges, hclk_edges));
    if (trace != 0) begin
      $fclose(trace);
    end
    if (unknowns != 0 || stuck || core_edges == 0 || word_edges == 0 || hclk_edges == 0) begin
      $display("XCHECK FAIL: %0d unknown control outputs%s", unknowns, stuck ? ", traffic stalled" : "");
      $fatal(1);
    end
    $display("XCHECK PASS");
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("XCHECK FAIL: watchdog at %0.1f ns", WATCHDOG_NS);
    $fatal(1);
  end

endmodule
