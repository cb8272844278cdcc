// APB registers, with core snapshots and CLEAR crossing between clk and pclk.
module rbb_apb_regs (
  input  logic        clk,
  input  logic        rst_n,          // core reset, synchronised
  input  logic        pclk,
  input  logic        preset_n,       // APB reset, synchronised
  input  logic        scan_en,

  // APB
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // CORE VALUES
  input  logic [3:0]  status,
  input  logic [31:0] tiles,
  input  logic [31:0] duplicates,
  input  logic [31:0] drops,
  input  logic [31:0] tile_cycles,
  input  logic [31:0] query_cycles,
  input  logic [14:0] load,
  input  logic [16:0] pairs,
  output logic [3:0]  clear_request   // pulses: SPLIT, OVERFLOW, LONG, counters
);

  localparam logic [31:0] ID_VALUE = 32'h5242_4231;
  localparam int          SNAP_W   = 196;

  // CORE SIDE: SNAPSHOT SENDER
  logic              snap_req;
  logic              snap_ack_core;
  logic [SNAP_W-1:0] snap_core;
  logic              snap_load;
  logic              snap_core_clk;
  logic              core_in_reset;

  assign snap_load = ~snap_req & ~snap_ack_core;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_req      <= 1'b0;
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= 1'b0;
      if (snap_load)
        snap_req <= 1'b1;
      else if (snap_ack_core)
        snap_req <= 1'b0;
    end
  end

  // The snapshot has no reset, so a request cut by a core reset still finds stable data.
  rbb_clock_gate u_snap_core_gate (
    .clk         (clk),
    .enable      (snap_load & rst_n),
    .test_enable (scan_en),
    .reset_n     (1'b1),
    .gated_clk   (snap_core_clk)
  );

  always_ff @(posedge snap_core_clk)
    snap_core <= {pairs, load, query_cycles, tile_cycles, drops, duplicates, tiles, status};

  // CORE SIDE: CLEAR RECEIVER
  logic       clear_req_core;
  logic       clear_ack;
  logic       clear_armed;
  logic [3:0] clear_bits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_ack     <= 1'b0;
      clear_armed   <= 1'b0;
      clear_request <= '0;
    end else begin
      clear_request <= '0;
      if (!clear_req_core) begin
        clear_armed <= 1'b1;
        clear_ack   <= 1'b0;
      end else if (clear_armed && !clear_ack) begin
        clear_request <= clear_bits;
        clear_ack     <= 1'b1;
      end
    end
  end

  // SYNCHRONISERS
  logic snap_req_apb;
  logic snap_ack;
  logic clear_ack_apb;
  logic core_reset_apb;
  logic clear_req;

  rbb_sync #(.WIDTH(2)) u_sync_core (
    .clk   (clk),
    .d     ({clear_req, snap_ack}),
    .q     ({clear_req_core, snap_ack_core})
  );

  rbb_sync #(.WIDTH(3)) u_sync_apb (
    .clk   (pclk),
    .d     ({core_in_reset, clear_ack, snap_req}),
    .q     ({core_reset_apb, clear_ack_apb, snap_req_apb})
  );

  // APB SIDE: SNAPSHOT RECEIVER
  logic              snap_valid;
  logic              core_reset_seen;   // STATUS.CORE_RESET, held until a snapshot follows the reset
  logic              snap_capture;
  logic              snap_apb_clk;
  logic [SNAP_W-1:0] snap_apb;

  assign snap_capture = snap_req_apb & ~snap_ack & preset_n;

  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      snap_ack        <= 1'b0;
      snap_valid      <= 1'b0;
      core_reset_seen <= 1'b0;
    end else begin
      if (snap_capture)
        snap_ack <= 1'b1;
      else if (!snap_req_apb)
        snap_ack <= 1'b0;
      if (core_reset_apb) begin
        snap_valid      <= 1'b0;
        core_reset_seen <= 1'b1;
      end else if (snap_capture) begin
        snap_valid      <= 1'b1;
        core_reset_seen <= 1'b0;
      end
    end
  end

  rbb_clock_gate u_snap_apb_gate (
    .clk         (pclk),
    .enable      (snap_capture),
    .test_enable (scan_en),
    .reset_n     (1'b1),
    .gated_clk   (snap_apb_clk)
  );

  always_ff @(posedge snap_apb_clk)
    snap_apb <= snap_core;

  // APB SIDE: CLEAR SENDER
  logic clear_busy;
  logic clear_start;

  assign clear_busy = clear_req | clear_ack_apb;

  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      clear_req  <= 1'b0;
      clear_bits <= '0;
    end else if (core_reset_apb) begin
      clear_req <= 1'b0;
    end else if (clear_start) begin
      clear_req  <= 1'b1;
      clear_bits <= {pwdata[8], pwdata[2:0]};
    end else if (clear_ack_apb) begin
      clear_req <= 1'b0;
    end
  end

  // APB ACCESS
  // Outputs are registered: the access is decoded while pready is low and
  // completes in the next cycle.
  typedef enum logic [3:0] {
    REG_ID,
    REG_STATUS,
    REG_CLEAR,
    REG_TILES,
    REG_DUPLICATES,
    REG_DROPS,
    REG_TILE_CYCLES,
    REG_QUERY_CYCLES,
    REG_LOAD,
    REG_PAIRS,
    REG_SCRATCH,
    REG_NONE
  } register_t;

  register_t   selected;
  logic        pending;
  logic        clear_write;
  logic        complete;
  logic        error;
  logic [31:0] scratch;
  logic [31:0] read_value;
  logic [31:0] core_value;

  always_comb begin
    selected = REG_NONE;
    if (paddr[11:6] == 6'd0 && paddr[1:0] == 2'd0 && paddr[5:2] <= 4'd10)
      selected = register_t'(paddr[5:2]);
  end

  assign pending     = psel & ~(penable & pready);
  assign clear_write = pwrite & (selected == REG_CLEAR);
  assign complete    = pending & ~(clear_write & snap_valid & clear_busy);
  assign clear_start = complete & clear_write & snap_valid;

  always_comb begin
    case (selected)
      REG_ID, REG_CLEAR, REG_SCRATCH: error = pwrite & (selected == REG_ID);
      REG_NONE:                       error = 1'b1;
      default:                        error = pwrite;
    endcase
    if (clear_write && !snap_valid)
      error = 1'b1;
  end

  always_comb begin
    case (selected)
      REG_STATUS:       core_value = {23'd0, snap_apb[3], 5'd0, snap_apb[2:0]};
      REG_TILES:        core_value = snap_apb[35:4];
      REG_DUPLICATES:   core_value = snap_apb[67:36];
      REG_DROPS:        core_value = snap_apb[99:68];
      REG_TILE_CYCLES:  core_value = snap_apb[131:100];
      REG_QUERY_CYCLES: core_value = snap_apb[163:132];
      REG_LOAD:         core_value = {17'd0, snap_apb[178:164]};
      REG_PAIRS:        core_value = {15'd0, snap_apb[195:179]};
      default:          core_value = '0;
    endcase

    case (selected)
      REG_ID:      read_value = ID_VALUE;
      REG_SCRATCH: read_value = scratch;
      REG_STATUS:  read_value = {core_reset_seen, snap_valid, 30'd0} | (snap_valid ? core_value : 32'd0);
      default:     read_value = snap_valid ? core_value : 32'd0;
    endcase
  end

  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
      scratch <= '0;
    end else begin
      pready  <= complete;
      pslverr <= complete & error;
      if (complete)
        prdata <= (error || pwrite) ? 32'd0 : read_value;
      if (complete && !error && pwrite && selected == REG_SCRATCH)
        scratch <= pwdata;
    end
  end

endmodule
