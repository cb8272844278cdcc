// Sizes, hash and offset table shared by the slice and the top of the rulebook builder.
package rbb_pkg;

  // SIZES
  localparam int ROB_DEPTH = 48;
  localparam int PQ_DEPTH = 16;
  localparam int VOQ_DEPTH = 6;
  localparam int INS_DEPTH = 4;

  localparam int SLICES = 8;
  localparam int OFFSETS = 26;
  localparam int LIST_ENTRIES = 1024;

  // HASH
  // Bits 21i+20 to 21i hold the mask of hash bit i over the coordinate {z, y, x}.
  localparam logic [230:0] HASH_MASK = {
    21'h1f2001,
    21'h140d26,
    21'h0992b0,
    21'h0a8182,
    21'h021a89,
    21'h1222d0,
    21'h023581,
    21'h0c0a81,
    21'h0190f4,
    21'h01c530,
    21'h00c4aa
  };

  function automatic logic [2:0] rbb_owner(input logic [20:0] coord);
    logic [2:0] owner;
    for (int i = 0; i < 3; i++) begin
      owner[i] = ^(coord & HASH_MASK[21 * (i + 8) +: 21]);
    end
    return owner;
  endfunction

  function automatic logic [7:0] rbb_home_window(input logic [20:0] coord);
    logic [7:0] window;
    for (int i = 0; i < 8; i++) begin
      window[i] = ^(coord & HASH_MASK[21 * i +: 21]);
    end
    return window;
  endfunction

  function automatic logic [10:0] rbb_hash(input logic [20:0] coord);
    return {rbb_owner(coord), rbb_home_window(coord)};
  endfunction

  // OFFSET TABLE
  // Each component is 2'b01 for +1, 2'b11 for -1 and 2'b00 for 0, packed as {dz, dy, dx}.
  localparam logic [1:0] STEP_PLUS = 2'b01;
  localparam logic [1:0] STEP_MINUS = 2'b11;
  localparam logic [1:0] STEP_ZERO = 2'b00;

  function automatic logic [5:0] rbb_offset_step(input logic [4:0] offset);
    logic [5:0] step;
    case (offset)
      5'd0:    step = {STEP_ZERO, STEP_ZERO, STEP_PLUS};
      5'd1:    step = {STEP_MINUS, STEP_MINUS, STEP_ZERO};
      5'd2:    step = {STEP_MINUS, STEP_MINUS, STEP_MINUS};
      5'd3:    step = {STEP_MINUS, STEP_ZERO, STEP_PLUS};
      5'd4:    step = {STEP_ZERO, STEP_PLUS, STEP_ZERO};
      5'd5:    step = {STEP_MINUS, STEP_MINUS, STEP_PLUS};
      5'd6:    step = {STEP_PLUS, STEP_ZERO, STEP_MINUS};
      5'd7:    step = {STEP_MINUS, STEP_PLUS, STEP_ZERO};
      5'd8:    step = {STEP_ZERO, STEP_PLUS, STEP_PLUS};
      5'd9:    step = {STEP_PLUS, STEP_MINUS, STEP_MINUS};
      5'd10:   step = {STEP_MINUS, STEP_ZERO, STEP_ZERO};
      5'd11:   step = {STEP_ZERO, STEP_MINUS, STEP_PLUS};
      5'd12:   step = {STEP_PLUS, STEP_PLUS, STEP_MINUS};
      5'd13:   step = {STEP_MINUS, STEP_ZERO, STEP_MINUS};
      5'd14:   step = {STEP_ZERO, STEP_MINUS, STEP_ZERO};
      5'd15:   step = {STEP_MINUS, STEP_PLUS, STEP_MINUS};
      5'd16:   step = {STEP_PLUS, STEP_PLUS, STEP_PLUS};
      5'd17:   step = {STEP_ZERO, STEP_ZERO, STEP_MINUS};
      5'd18:   step = {STEP_PLUS, STEP_PLUS, STEP_ZERO};
      5'd19:   step = {STEP_PLUS, STEP_MINUS, STEP_PLUS};
      5'd20:   step = {STEP_ZERO, STEP_PLUS, STEP_MINUS};
      5'd21:   step = {STEP_PLUS, STEP_ZERO, STEP_PLUS};
      5'd22:   step = {STEP_PLUS, STEP_MINUS, STEP_ZERO};
      5'd23:   step = {STEP_MINUS, STEP_PLUS, STEP_PLUS};
      5'd24:   step = {STEP_ZERO, STEP_MINUS, STEP_MINUS};
      5'd25:   step = {STEP_PLUS, STEP_ZERO, STEP_ZERO};
      default: step = {STEP_ZERO, STEP_ZERO, STEP_ZERO};
    endcase
    return step;
  endfunction

endpackage
