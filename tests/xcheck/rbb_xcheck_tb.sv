`timescale 1ns/1ps
// Four-state reset testbench of rbb_top, run in Icarus Verilog with every register starting unknown.
module rbb_xcheck_tb;

  localparam int CORE_RESET_CYCLES = 32;   // clk cycles, also at least APB_RESET_CYCLES pclk cycles
  localparam int APB_RESET_CYCLES  = 4;
  localparam int TILE_CYCLES_MAX   = 3000;
  localparam int OFFSETS           = 26;
  localparam int REPORT_LIMIT      = 10;

  // CLOCKS
  logic clk  = 1'b0;
  logic pclk = 1'b0;

  always #0.5 clk = ~clk;

  // The APB clock is given a phase of its own, as it is asynchronous to clk.
  initial begin
    #0.3;
    forever #5 pclk = ~pclk;
  end

  // DUT
  logic         rst_n     = 1'b1;
  logic         vox_valid = 1'b0;
  logic         vox_ready;
  logic [23:0]  vox_data  = '0;
  logic         rb_valid;
  logic         rb_ready  = 1'b1;
  logic [127:0] rb_data;
  logic [511:0] ft_in     = '0;
  logic [511:0] ft_out;
  logic         presetn   = 1'b1;
  logic [11:0]  paddr     = '0;
  logic         psel      = 1'b0;
  logic         penable   = 1'b0;
  logic         pwrite    = 1'b0;
  logic [31:0]  pwdata    = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         scan_en   = 1'b0;
  logic         scan_mode = 1'b0;
  logic [67:0]  scan_in   = '0;
  logic [67:0]  scan_out;
`ifdef RBB_IRQ
  logic         irq;
`endif

  rbb_top dut (.*);

  // ERRORS
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("%0.1f ns: %s", $realtime, message);
  endtask

  // CORE OUTPUTS
  // Outputs are sampled on the falling edge, where they are stable. The flag bits of rb_data are
  // checked while rb_valid is 0 as well, because the output beat is the one register behind a
  // clock gate that has a reset, and a reset that never reached it shows only there.
  int core_edges_in_reset = 0;
  bit core_released       = 1'b0;

  always @(posedge clk)
    if (rst_n === 1'b0)
      core_edges_in_reset <= core_edges_in_reset + 1;

  always @(negedge clk) begin
    if (rst_n === 1'b0 && core_edges_in_reset >= 3) begin
      if (vox_ready !== 1'b0)
        fail($sformatf("vox_ready is %b in core reset", vox_ready));
      if (rb_valid !== 1'b0)
        fail($sformatf("rb_valid is %b in core reset", rb_valid));
    end
    if (core_released) begin
      if ($isunknown(vox_ready))
        fail($sformatf("vox_ready is %b", vox_ready));
      if ($isunknown(rb_valid))
        fail($sformatf("rb_valid is %b", rb_valid));
      if ($isunknown(rb_data[108:96]))
        fail($sformatf("rb_data[108:96] is %b with rb_valid %b", rb_data[108:96], rb_valid));
    end
  end

  // APB OUTPUTS
  int apb_edges_in_reset = 0;
  bit apb_released       = 1'b0;

  always @(posedge pclk)
    if (presetn === 1'b0)
      apb_edges_in_reset <= apb_edges_in_reset + 1;

  always @(negedge pclk) begin
    if (presetn === 1'b0 && apb_edges_in_reset >= 3 && pready !== 1'b0)
      fail($sformatf("pready is %b in APB reset", pready));
    if (apb_released) begin
      if ($isunknown(pready))
        fail($sformatf("pready is %b", pready));
      if ($isunknown(pslverr))
        fail($sformatf("pslverr is %b", pslverr));
      if (psel && penable && pready === 1'b1 && $isunknown(prdata))
        fail($sformatf("prdata is %h on a completed read", prdata));
    end
`ifdef RBB_IRQ
    if (presetn === 1'b0 && apb_edges_in_reset >= 3 && irq !== 1'b0)
      fail($sformatf("irq is %b in APB reset", irq));
    if (apb_released && $isunknown(irq))
      fail($sformatf("irq is %b", irq));
`endif
  end

  // RULEBOOK BEATS
  // rb_ready is held at 1, so every beat with rb_valid is taken on the next rising edge.
  int beats     = 0;
  bit tile_done = 1'b0;

  always @(negedge clk) begin
    if (core_released && rb_valid === 1'b1) begin
      if (tile_done)
        fail("beat after the tile-last beat");
      else if (rb_data[108:96] !== {2'b00, beats == OFFSETS - 1, 1'b1, 5'(beats), 4'b0000})
        fail($sformatf("beat %0d has flags %b", beats, rb_data[108:96]));
      if (rb_data[106] === 1'b1)
        tile_done = 1'b1;
      beats++;
    end
  end

  // APB ACCESS
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    @(negedge pclk);
    paddr   = address;
    pwrite  = 1'b0;
    psel    = 1'b1;
    penable = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    while (pready !== 1'b1)
      @(negedge pclk);
    data  = prdata;
    error = pslverr;
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge pclk);
    paddr   = address;
    pwdata  = data;
    pwrite  = 1'b1;
    psel    = 1'b1;
    penable = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    while (pready !== 1'b1)
      @(negedge pclk);
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input logic error_value);
    logic [31:0] data;
    logic        error;
    apb_read(address, data, error);
    if (data !== value || error !== error_value)
      fail($sformatf("read of 0x%03h gave %h with pslverr %b, expected %h with %b",
                     address, data, error, value, error_value));
  endtask

  // RESETS
  // Both resets are asserted for their minimum lengths, rst_n for 32 clk cycles and 4 pclk cycles.
  initial begin
    #2.2;
    rst_n   = 1'b0;
    presetn = 1'b0;
    fork
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        #2.1;
        presetn = 1'b1;
        apb_released = 1'b1;
      end
      begin
        fork
          repeat (CORE_RESET_CYCLES) @(posedge clk);
          repeat (APB_RESET_CYCLES) @(posedge pclk);
        join
        #0.2;
        rst_n = 1'b1;
        core_released = 1'b1;
      end
    join
  end

  // STIMULUS
  initial begin
    wait (core_released && apb_released);

    apb_expect(12'h000, 32'h5242_4231, 1'b0);
    apb_expect(12'hffc, 32'h0000_0000, 1'b1);

    // A single voxel closes its tile, so each offset sends one beat with no valid lane.
    do @(negedge clk); while (vox_ready !== 1'b1);
    vox_valid = 1'b1;
    vox_data  = {2'b00, 1'b1, 5'd3, 8'd40, 8'd20};
    @(posedge clk);
    @(negedge clk);
    vox_valid = 1'b0;
    vox_data  = '0;

    for (int cycle = 0; cycle < TILE_CYCLES_MAX && !tile_done; cycle++)
      @(negedge clk);
    if (!tile_done)
      fail($sformatf("tile not done after %0d cycles, %0d beats", TILE_CYCLES_MAX, beats));
    else if (beats != OFFSETS)
      fail($sformatf("tile sent %0d beats", beats));

    // TILES follows within 16 pclk cycles of the tile-last beat.
    repeat (20) @(negedge pclk);
    apb_expect(12'h00c, 32'd1, 1'b0);

`ifdef RBB_IRQ
    // TILE_DONE, enabled and then cleared, takes irq through both levels
    apb_expect(12'h02c, 32'h8, 1'b0);
    apb_write(12'h030, 32'h8);
    repeat (2) @(negedge pclk);
    if (irq !== 1'b1)
      fail($sformatf("irq is %b with TILE_DONE set and enabled", irq));
    apb_write(12'h02c, 32'h8);
    repeat (2) @(negedge pclk);
    if (irq !== 1'b0)
      fail($sformatf("irq is %b after TILE_DONE is cleared", irq));
`endif

    repeat (200) @(negedge clk);
    $display("tile of one voxel: %0d beats", beats);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #50us;
    $display("XCHECK FAIL: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
