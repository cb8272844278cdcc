// Coordinate list of one slice: 1,024 entries of {coordinate, index} in index order.
module rbb_coord_list (
  input  logic        clk,

  // APPEND
  input  logic        write_en,
  input  logic [9:0]  write_entry,
  input  logic [32:0] write_data,

  // WALK
  input  logic        read_en,
  input  logic [9:0]  read_entry,
  output logic [32:0] read_data      // the cycle after read_en
);

  // BANKS
  // Entry e sits in bank e[9:8], row e[7:0]. Appends and the walk belong to different phases of a tile,
  // and an append wins if both come in one cycle.
  logic [3:0]       bank_ce;
  logic             read_only;
  logic [7:0]       bank_addr;
  logic [135:0]     bank_rdata;
  logic [1:0]       read_bank;

  assign read_only = read_en & ~write_en;
  assign bank_addr = write_en ? write_entry[7:0] : read_entry[7:0];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_ce[b] = (write_en & (write_entry[9:8] == 2'(b))) | (read_only & (read_entry[9:8] == 2'(b)));

    rbb_sram_256x34 u_sram (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (write_en),
      .addr  (bank_addr),
      .wdata ({1'b0, write_data}),
      .rdata (bank_rdata[34*b +: 34])
    );
  end

  // READ SELECT
  always_ff @(posedge clk) begin
    read_bank <= read_entry[9:8];
  end

  assign read_data = bank_rdata[34*read_bank +: 33];

  logic unused_spare;
  assign unused_spare = ^{bank_rdata[33], bank_rdata[67], bank_rdata[101], bank_rdata[135]};

endmodule
