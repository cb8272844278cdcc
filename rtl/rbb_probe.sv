// Probe engine: probe queue, window walk over the hash table and the reorder buffer that retires in order.
module rbb_probe
  import rbb_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,

  // QUERY INPUT
  input  logic             qi_valid,
  input  logic             qi_marker,
  input  logic [37:0]      qi_data,
  output logic             qi_credit,

  // SEQUENCER
  input  logic             query_start,
  input  logic             clear,
  output logic             probe_done,

  // HASH TABLE
  input  logic             table_hold,
  output logic             table_ce,
  output logic [7:0]       table_addr,
  input  logic [135:0]     table_window,
  input  logic             overflow_bit,
  output logic             busy,

  // RULEBOOK STORE
  output logic             push_valid,
  output logic             push_close,
  output logic [4:0]       push_offset,
  output logic [23:0]      push_pair,
  input  logic             push_ready
);

  localparam int PW = $clog2(PQ_DEPTH);
  localparam int PC = $clog2(PQ_DEPTH + 1);
  localparam int RW = $clog2(ROB_DEPTH);
  localparam int RC = $clog2(ROB_DEPTH + 1);
  localparam logic [4:0] LAST_OFFSET = 5'(OFFSETS - 1);

  function automatic logic [PW-1:0] pq_next(input logic [PW-1:0] slot);
    return (slot == PW'(PQ_DEPTH - 1)) ? '0 : slot + 1'b1;
  endfunction

  function automatic logic [RW-1:0] rob_next(input logic [RW-1:0] slot);
    return (slot == RW'(ROB_DEPTH - 1)) ? '0 : slot + 1'b1;
  endfunction

  // PROBE QUEUE
  logic          pq_marker [PQ_DEPTH];
  logic [37:0]   pq_data [PQ_DEPTH];
  logic [PW-1:0] pq_wr;
  logic [PW-1:0] pq_rd;
  logic [PC-1:0] pq_count;
  logic          pq_pop;

  logic          head_marker;
  logic [20:0]   head_coord;
  logic [11:0]   head_source;
  logic [4:0]    head_offset;
  logic [7:0]    head_window;

  assign head_marker = pq_marker[pq_rd];
  assign head_coord = pq_data[pq_rd][37:17];
  assign head_source = pq_data[pq_rd][16:5];
  assign head_offset = pq_data[pq_rd][4:0];
  assign head_window = rbb_home_window(head_coord);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pq_wr <= '0;
      pq_rd <= '0;
      pq_count <= '0;
      qi_credit <= 1'b0;
    end else begin
      if (qi_valid) begin
        pq_wr <= pq_next(pq_wr);
      end
      if (pq_pop) begin
        pq_rd <= pq_next(pq_rd);
      end
      if (qi_valid & ~pq_pop) begin
        pq_count <= pq_count + 1'b1;
      end else if (pq_pop & ~qi_valid) begin
        pq_count <= pq_count - 1'b1;
      end
      qi_credit <= pq_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (qi_valid) begin
      pq_marker[pq_wr] <= qi_marker;
      pq_data[pq_wr] <= qi_data;
    end
  end

  // ISSUE QUEUE
  // Two queries wait here with their home window and reorder buffer entry, so the issue mux sees registers only.
  logic [20:0]   iq_coord [2];
  logic [7:0]    iq_window [2];
  logic [RW-1:0] iq_entry [2];
  logic          iq_wr;
  logic          iq_rd;
  logic [1:0]    iq_count;
  logic          iq_push;
  logic          issue_new;

  logic [RC-1:0] rob_count;
  logic [RW-1:0] rob_tail;

  assign pq_pop = (pq_count != '0) & (rob_count != RC'(ROB_DEPTH)) & (head_marker | (iq_count != 2'd2));
  assign iq_push = pq_pop & ~head_marker;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      iq_wr <= 1'b0;
      iq_rd <= 1'b0;
      iq_count <= '0;
    end else begin
      if (iq_push) begin
        iq_wr <= ~iq_wr;
      end
      if (issue_new) begin
        iq_rd <= ~iq_rd;
      end
      if (iq_push & ~issue_new) begin
        iq_count <= iq_count + 2'd1;
      end else if (issue_new & ~iq_push) begin
        iq_count <= iq_count - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (iq_push) begin
      iq_coord[iq_wr] <= head_coord;
      iq_window[iq_wr] <= head_window;
      iq_entry[iq_wr] <= rob_tail;
    end
  end

  // WINDOW WALK
  // A query reads one window every second cycle: the window registers of one query decide its next
  // address in the same cycle, and a second query uses the cycles in between.
  logic          s_valid;
  logic [RW-1:0] s_entry;
  logic [20:0]   s_coord;
  logic [7:0]    s_window;
  logic [7:0]    s_count;

  logic          d_valid;
  logic [RW-1:0] d_entry;
  logic [20:0]   d_coord;
  logic [7:0]    d_next_window;
  logic [7:0]    d_count;
  logic          d_last;

  logic [3:0]    slot_match;
  logic [3:0]    slot_valid;
  logic          hit;
  logic          finish;
  logic          proceed;
  logic [11:0]   hit_index;

  always_comb begin
    hit_index = '0;
    for (int j = 0; j < 4; j++) begin
      slot_valid[j] = table_window[34*j + 33];
      slot_match[j] = table_window[34*j + 33] & (table_window[34*j + 12 +: 21] == d_coord);
      hit_index = hit_index | ({12{slot_match[j]}} & table_window[34*j +: 12]);
    end
  end

  // COMPARE AND NEXT ADDRESS
  // A miss ends at a window with an empty slot or a clear overflow bit, or at the 256th window. The next
  // window and the last-window flag come from registers, so the loop holds no adder.
  assign hit = |slot_match;
  assign finish = hit | ~(&slot_valid) | ~overflow_bit | d_last;
  assign proceed = d_valid & ~finish;
  assign issue_new = ~proceed & (iq_count != 2'd0) & ~table_hold;

  assign table_ce = proceed | issue_new;
  assign table_addr = proceed ? d_next_window : iq_window[iq_rd];
  assign busy = s_valid | d_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s_valid <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      s_valid <= proceed | issue_new;
      d_valid <= s_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (proceed) begin
      s_entry <= d_entry;
      s_coord <= d_coord;
      s_window <= d_next_window;
      s_count <= d_count + 8'd1;
    end else begin
      s_entry <= iq_entry[iq_rd];
      s_coord <= iq_coord[iq_rd];
      s_window <= iq_window[iq_rd];
      s_count <= '0;
    end
    d_entry <= s_entry;
    d_coord <= s_coord;
    d_next_window <= s_window + 8'd1;
    d_count <= s_count;
    d_last <= &s_count;
  end

  // COMPLETION
  logic          c_valid;
  logic [RW-1:0] c_entry;
  logic          c_hit;
  logic [11:0]   c_index;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= d_valid & finish;
    end
  end

  always_ff @(posedge clk) begin
    c_entry <= d_entry;
    c_hit <= hit;
    c_index <= hit_index;
  end

  // REORDER BUFFER
  // Entries are allocated in queue order. Markers are allocated complete and only keep their place.
  logic [ROB_DEPTH-1:0] rob_done;
  logic [ROB_DEPTH-1:0] rob_hit;
  logic [ROB_DEPTH-1:0] rob_marker;
  logic [4:0]           rob_offset [ROB_DEPTH];
  logic [11:0]          rob_output [ROB_DEPTH];
  logic [11:0]          rob_input [ROB_DEPTH];
  logic [RW-1:0]        rob_head;
  logic [ROB_DEPTH-1:0] rob_head_hot;   // one-hot copy of rob_head for the retire decision
  logic                 retire;

  always_ff @(posedge clk) begin
    if (pq_pop) begin
      rob_done[rob_tail] <= head_marker;
      rob_hit[rob_tail] <= 1'b0;
      rob_marker[rob_tail] <= head_marker;
      rob_offset[rob_tail] <= head_offset;
      rob_output[rob_tail] <= head_source;
    end
    if (c_valid) begin
      rob_done[c_entry] <= 1'b1;
      rob_hit[c_entry] <= c_hit;
      rob_input[c_entry] <= c_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rob_tail <= '0;
      rob_head <= '0;
      rob_head_hot <= ROB_DEPTH'(1);
      rob_count <= '0;
    end else begin
      if (pq_pop) begin
        rob_tail <= rob_next(rob_tail);
      end
      if (retire) begin
        rob_head <= rob_next(rob_head);
        rob_head_hot <= {rob_head_hot[ROB_DEPTH-2:0], rob_head_hot[ROB_DEPTH-1]};
      end
      if (pq_pop & ~retire) begin
        rob_count <= rob_count + 1'b1;
      end else if (retire & ~pq_pop) begin
        rob_count <= rob_count - 1'b1;
      end
    end
  end

  // RETIREMENT
  // Misses and the first seven markers of an offset retire without the store. The eighth marker closes the offset.
  logic [2:0] marker_count;
  logic       head_done;
  logic       head_marker_flag;
  logic       head_close;
  logic       head_push;

  assign head_done = (rob_count != '0) & (|(rob_done & rob_head_hot));
  assign head_marker_flag = |(rob_marker & rob_head_hot);
  assign head_close = head_marker_flag & (&marker_count);
  assign head_push = (|(rob_hit & rob_head_hot)) | head_close;
  assign retire = head_done & (~head_push | ~push_valid | push_ready);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      marker_count <= '0;
      push_valid <= 1'b0;
      probe_done <= 1'b0;
    end else begin
      if (query_start) begin
        marker_count <= '0;
      end else if (retire & head_marker_flag) begin
        marker_count <= marker_count + 3'd1;
      end
      if (retire & head_push) begin
        push_valid <= 1'b1;
      end else if (push_ready) begin
        push_valid <= 1'b0;
      end
      if (query_start | clear) begin
        probe_done <= 1'b0;
      end else if (push_valid & push_ready & push_close & (push_offset == LAST_OFFSET)) begin
        probe_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (retire & head_push) begin
      push_close <= head_close;
      push_offset <= rob_offset[rob_head];
      push_pair <= {rob_input[rob_head], rob_output[rob_head]};
    end
  end

endmodule
