// Voxel ingest: indexing, slice hash and the insert bus to the eight slices.
module rbb_ingest
  import rbb_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // VOXEL STREAM
  input  logic             vox_valid,
  output logic             vox_ready,
  input  logic [23:0]      vox_data,

  // SEQUENCER
  input  logic             ingest_open,     // pulse: the tables are clear for a new tile
  output logic             tile_first,      // pulse: first voxel of a tile accepted
  output logic             tile_long,       // pulse: a tile closed at 4,096 voxels without tile_last

  // INSERT BUS
  output logic [7:0]       ins_valid,
  output logic [20:0]      ins_coord,
  output logic [11:0]      ins_index,
  output logic [7:0]       ins_window,
  input  logic [7:0]       ins_credit,
  output logic             seq_ingest_end
);

  localparam int CREDIT_W = $clog2(INS_DEPTH + 1);

  // ACCEPT
  logic        open;
  logic [11:0] next_index;
  logic        accept;
  logic        closing;

  assign accept  = vox_valid & vox_ready;
  assign closing = vox_data[21] | (next_index == 12'd4095);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open       <= 1'b0;
      next_index <= '0;
      tile_first <= 1'b0;
      tile_long  <= 1'b0;
    end else begin
      if (accept && closing)
        open <= 1'b0;
      else if (ingest_open)
        open <= 1'b1;
      if (accept)
        next_index <= closing ? 12'd0 : next_index + 12'd1;
      tile_first <= accept & (next_index == 12'd0);
      tile_long  <= accept & (next_index == 12'd4095) & ~vox_data[21];
    end
  end

  // INPUT BUFFER
  // Two entries behind a registered vox_ready: a voxel accepted while the
  // buffer holds one still finds room.
  typedef struct packed {
    logic [20:0] coord;
    logic [11:0] index;
    logic        closing;
  } voxel_t;

  logic [1:0] buffer_count;
  logic [1:0] buffer_count_next;
  voxel_t     buffer [2];
  voxel_t     arriving;
  voxel_t     head;
  logic       buffer_pop;

  assign buffer_count_next = buffer_count + 2'(accept) - 2'(buffer_pop);
  assign arriving          = {vox_data[20:0], next_index, closing};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= '0;
      vox_ready    <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      vox_ready    <= ((open & ~(accept & closing)) | ingest_open) & (buffer_count_next <= 2'd1);
    end
  end

  // entry 0 is the head
  always_ff @(posedge clk) begin
    if (buffer_pop && buffer_count == 2'd2)
      buffer[0] <= buffer[1];
    else if (accept && (buffer_count == 2'd0 || (buffer_count == 2'd1 && buffer_pop)))
      buffer[0] <= arriving;
    if (accept && (buffer_count == 2'd2 || (buffer_count == 2'd1 && !buffer_pop)))
      buffer[1] <= arriving;
  end

  assign head = buffer[0];

  // HASH STAGE
  logic        hashed_valid;
  logic [20:0] hashed_coord;
  logic [11:0] hashed_index;
  logic [7:0]  hashed_window;
  logic [2:0]  hashed_owner;
  logic        hashed_closing;
  logic        issue;
  logic        hashed_clk;

  assign buffer_pop = (buffer_count != 2'd0) & (~hashed_valid | issue);

  always_ff @(posedge clk) begin
    if (!rst_n)
      hashed_valid <= 1'b0;
    else if (~hashed_valid | issue)
      hashed_valid <= (buffer_count != 2'd0);
  end

  rbb_clock_gate u_hashed_gate (
    .clk         (clk),
    .enable      (buffer_pop),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gated_clk   (hashed_clk)
  );

  always_ff @(posedge hashed_clk) begin
    hashed_coord   <= head.coord;
    hashed_index   <= head.index;
    hashed_window  <= rbb_home_window(head.coord);
    hashed_owner   <= rbb_owner(head.coord);
    hashed_closing <= head.closing;
  end

  // INSERT CREDITS
  logic [7:0]                credit_return;
  logic [CREDIT_W-1:0]       credits [8];
  logic [7:0]                owner_select;
  logic [7:0]                has_credit;

  for (genvar s = 0; s < 8; s++) begin : g_credit
    assign has_credit[s] = (credits[s] != '0);
  end

  assign owner_select = 8'd1 << hashed_owner;
  assign issue        = hashed_valid & ((owner_select & has_credit) != 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
      for (int s = 0; s < 8; s++)
        credits[s] <= CREDIT_W'(INS_DEPTH);
    end else begin
      credit_return <= ins_credit;
      for (int s = 0; s < 8; s++)
        credits[s] <= credits[s] - CREDIT_W'(issue & owner_select[s]) + CREDIT_W'(credit_return[s]);
    end
  end

  // INSERT BUS
  logic ingest_end_pending;
  logic insert_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ins_valid          <= '0;
      ingest_end_pending <= 1'b0;
      seq_ingest_end     <= 1'b0;
    end else begin
      ins_valid          <= issue ? owner_select : 8'd0;
      ingest_end_pending <= issue & hashed_closing;
      seq_ingest_end     <= ingest_end_pending;
    end
  end

  rbb_clock_gate u_insert_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gated_clk   (insert_clk)
  );

  always_ff @(posedge insert_clk) begin
    ins_coord  <= hashed_coord;
    ins_index  <= hashed_index;
    ins_window <= hashed_window;
  end

endmodule
