// Logic that the interrupt ECO adds to the release 1.0 top, between the existing nets it joins.
module rbb_irq_eco (
  input  logic        pclk,              // a leaf of the APB registers' clock
  input  logic        snap_clk,          // a leaf of the snapshot's gated clock
  input  logic        preset_n,          // apb_rst_n
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [3:0]  pwdata,
  input  logic        pready_n,          // QN of pready
  input  logic        snap_capture,
  input  logic        snap_valid_n,      // QN of snap_valid
  input  logic        core_reset_seen_n, // QN of core_reset_seen
  input  logic        core_reset_apb_n,  // QN of u_sync_apb/q[2]
  input  logic [34:0] snap_apb_n,        // QN of snap_apb[35:4] and snap_apb[2:0]
  input  logic [3:0]  prdata_next_base,  // release 1.0's D of prdata[3:0]
  input  logic        pslverr_next_base, // release 1.0's D of pslverr
  input  logic        snap_valid_next_base,
  input  logic        core_reset_seen_next_base,
  input  logic        snap_gate_enable_base,  // release 1.0's enable of u_snap_apb_gate
  input  logic        vox_ready_held,    // release 1.0's drive of each port's buffer
  input  logic        rb_valid_held,
  input  logic        pready_held,
  input  logic        core_reset_vox_n,  // core_rst_n near each port
  input  logic        core_reset_rb_n,
  input  logic        apb_reset_pready_n, // apb_rst_n near pready
  output logic [3:0]  prdata_next,
  output logic        pslverr_next,
  output logic        snap_valid_next,
  output logic        core_reset_seen_next,
  output logic        snap_gate_enable,
  output logic        vox_ready,
  output logic        rb_valid,
  output logic        pready,
  output logic        irq
);

  // HANDSHAKES IN RESET
  assign vox_ready = vox_ready_held & core_reset_vox_n;
  assign rb_valid  = rb_valid_held & core_reset_rb_n;
  assign pready    = pready_held & apb_reset_pready_n;

  // SNAPSHOT AFTER PRESETN
  // The first request after presetn is acknowledged and not taken: snap_valid and
  // core_reset_seen hold, and the snapshot's clock gate stays shut.
  logic snap_discard;
  logic discarded;

  always_ff @(posedge pclk) begin
    if (!preset_n)
      snap_discard <= 1'b1;
    else if (snap_capture)
      snap_discard <= 1'b0;
  end

  assign discarded            = snap_capture & snap_discard & core_reset_apb_n;
  assign snap_valid_next      = discarded ? ~snap_valid_n : snap_valid_next_base;
  assign core_reset_seen_next = discarded ? ~core_reset_seen_n : core_reset_seen_next_base;
  assign snap_gate_enable     = snap_gate_enable_base & ~snap_discard;

  // SOURCES
  logic [34:0] snap_prev;
  logic        snap_compare;
  logic [34:0] snap_now;
  logic [3:0]  irq_event;

  assign snap_now = ~snap_apb_n;

  always_ff @(posedge snap_clk)
    snap_prev <= snap_now;

  assign irq_event = (snap_compare & core_reset_apb_n)
                   ? {snap_now[34:3] != snap_prev[34:3], snap_now[2:0] & ~snap_prev[2:0]}
                   : 4'd0;

  // ACCESS
  // At 0x02C and 0x030 the base's complete term reduces to psel & ~(penable & pready), since
  // neither is CLEAR, and its error term is 1, which the new pslverr input clears.
  logic       decoded;
  logic       status_selected;
  logic       enable_selected;
  logic       complete;
  logic [3:0] irq_status;
  logic [3:0] irq_enable;
  logic [3:0] read_value;

  assign decoded         = paddr[11:6] == 6'd0 && paddr[1:0] == 2'd0;
  assign status_selected = decoded && paddr[5:2] == 4'd11;
  assign enable_selected = decoded && paddr[5:2] == 4'd12;
  assign complete        = psel & ~(penable & ~pready_n);
  assign read_value      = status_selected ? irq_status : irq_enable;

  assign prdata_next  = (preset_n & complete & ~pwrite & (status_selected | enable_selected))
                      ? read_value : prdata_next_base;
  assign pslverr_next = pslverr_next_base & ~(status_selected | enable_selected);

  // REGISTERS
  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      snap_compare <= 1'b0;
      irq_status   <= '0;
      irq_enable   <= '0;
      irq          <= 1'b0;
    end else begin
      snap_compare <= snap_capture & ~snap_discard & ~snap_valid_n & core_reset_apb_n;
      if (complete && pwrite && enable_selected)
        irq_enable <= pwdata;
      irq_status <= (irq_status & ~((complete & pwrite & status_selected) ? pwdata : 4'd0)) | irq_event;
      irq        <= |(irq_status & irq_enable);
    end
  end

endmodule
