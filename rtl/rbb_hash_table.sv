// Hash table of one slice: 256 windows of four slots, one slot per bank, and an overflow bit per window.
module rbb_hash_table (
  input  logic             clk,
  input  logic             reset_n,

  // CLEAR
  input  logic             clear_start,
  input  logic             users_busy,     // an insert or probe access is in flight
  output logic             clear_busy,
  output logic             clear_done,

  // INSERT PORT
  input  logic             insert_select,  // the insert engine owns the address, no probe is in flight
  input  logic [3:0]       insert_ce,
  input  logic             insert_we,
  input  logic [7:0]       insert_addr,
  input  logic [33:0]      insert_wdata,
  input  logic             overflow_set,   // an insert passes the full window overflow_row
  input  logic [7:0]       overflow_row,

  // PROBE PORT
  input  logic             probe_ce,
  input  logic [7:0]       probe_addr,

  // WINDOW REGISTERS
  output logic [135:0]     window,     // slot j in bits 34j+33 to 34j
  output logic             overflow_bit
);

  // CLEAR SEQUENCE
  // The clear also runs after reset, so the table never holds stale slots.
  logic [7:0] clear_row;
  logic       clear_write;

  assign clear_write = clear_busy & ~users_busy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_busy <= 1'b1;
      clear_done <= 1'b0;
      clear_row <= '0;
    end else if (clear_start) begin
      clear_busy <= 1'b1;
      clear_done <= 1'b0;
      clear_row <= '0;
    end else if (clear_write) begin
      clear_row <= clear_row + 8'd1;
      if (&clear_row) begin
        clear_busy <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

  // BANK CONTROL
  // Clear, insert and probe never access the banks in the same cycle. The address select uses registered
  // states only, so the probe's next address passes one mux on its way to the banks.
  logic [3:0]       bank_ce;
  logic             bank_we;
  logic [7:0]       bank_addr;
  logic [33:0]      bank_wdata;
  logic [135:0]     bank_rdata;

  assign bank_ce = {4{clear_write | probe_ce}} | insert_ce;
  assign bank_we = clear_write | insert_we;
  assign bank_addr = clear_write ? clear_row : (insert_select ? insert_addr : probe_addr);
  assign bank_wdata = {34{~clear_write}} & insert_wdata;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    rbb_sram_256x34 u_sram (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we),
      .addr  (bank_addr),
      .wdata (bank_wdata),
      .rdata (bank_rdata[34*b +: 34])
    );
  end

  // OVERFLOW BITS
  // The bits stay at zero for the whole clear, which also runs after reset, so they need no reset of their own.
  logic [255:0] overflow;

  always_ff @(posedge clk) begin
    for (int w = 0; w < 256; w++) begin
      if (clear_busy) begin
        overflow[w] <= 1'b0;
      end else if (overflow_set & (overflow_row == 8'(w))) begin
        overflow[w] <= 1'b1;
      end
    end
  end

  // WINDOW CAPTURE
  // The overflow bit is selected from the registered address while the banks are read, which keeps the 256:1
  // mux out of the probe loop. Inserts and probes never overlap, so no bit changes under a probe's read.
  logic       read_pending;
  logic [7:0] read_row;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= (&bank_ce) & ~bank_we;
    end
  end

  always_ff @(posedge clk) begin
    read_row <= bank_addr;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      window <= bank_rdata;
      overflow_bit <= overflow[read_row];
    end
  end

endmodule
