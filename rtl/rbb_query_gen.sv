// Query generator: walks the coordinate list once per offset and sends neighbour queries and markers.
module rbb_query_gen
  import rbb_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  input  logic        query_start,
  input  logic [10:0] list_count,

  // COORDINATE LIST
  output logic        list_read,
  output logic [9:0]  list_entry,
  input  logic [32:0] list_data,

  // QUERY PORT
  output logic        qo_valid,
  output logic        qo_marker,
  output logic [2:0]  qo_dest,
  output logic [37:0] qo_data,
  input  logic [7:0]  qo_credit
);

  localparam int CW = $clog2(VOQ_DEPTH + 1);
  localparam logic [4:0] LAST_OFFSET = 5'(OFFSETS - 1);

  // LIST WALK
  // A marker follows the last entry of each offset through the same pipeline.
  logic        running;
  logic [4:0]  offset;
  logic [10:0] entry;
  logic        at_end;
  logic        walk;
  logic        room;
  logic        s_valid;
  logic        s_marker;
  logic [4:0]  s_offset;
  logic [1:0]  buffer_count;

  assign at_end = entry == list_count;
  assign room = ({1'b0, buffer_count} + {2'b0, s_valid}) < 3'd3;
  assign walk = running & room;
  assign list_read = walk & ~at_end;
  assign list_entry = entry[9:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b0;
      offset <= '0;
      entry <= '0;
      s_valid <= 1'b0;
    end else begin
      s_valid <= walk;
      if (query_start) begin
        running <= 1'b1;
        offset <= '0;
        entry <= '0;
      end else if (walk) begin
        if (!at_end) begin
          entry <= entry + 11'd1;
        end else begin
          entry <= '0;
          if (offset == LAST_OFFSET) begin
            running <= 1'b0;
          end else begin
            offset <= offset + 5'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    s_marker <= at_end;
    s_offset <= offset;
  end

  // READ BUFFER
  // Three entries cover the list read in flight, so the walk needs no look-ahead at the stall.
  logic        buffer_marker [3];
  logic [4:0]  buffer_offset [3];
  logic [32:0] buffer_data [3];
  logic [1:0]  buffer_wr;
  logic [1:0]  buffer_rd;
  logic        buffer_pop;
  logic        a_advance;

  assign buffer_pop = (buffer_count != 2'd0) & a_advance;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_wr <= '0;
      buffer_rd <= '0;
      buffer_count <= '0;
    end else begin
      if (s_valid) begin
        buffer_wr <= (buffer_wr == 2'd2) ? 2'd0 : buffer_wr + 2'd1;
      end
      if (buffer_pop) begin
        buffer_rd <= (buffer_rd == 2'd2) ? 2'd0 : buffer_rd + 2'd1;
      end
      if (s_valid & ~buffer_pop) begin
        buffer_count <= buffer_count + 2'd1;
      end else if (buffer_pop & ~s_valid) begin
        buffer_count <= buffer_count - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s_valid) begin
      buffer_marker[buffer_wr] <= s_marker;
      buffer_offset[buffer_wr] <= s_offset;
      buffer_data[buffer_wr] <= list_data;
    end
  end

  // OFFSET ADD AND RANGE CHECK
  logic [5:0]  step;
  logic [20:0] source_coord;
  logic [20:0] neighbour;
  logic [2:0]  outside;

  assign step = rbb_offset_step(buffer_offset[buffer_rd]);
  assign source_coord = buffer_data[buffer_rd][32:12];

  assign neighbour[7:0] = source_coord[7:0] + {{6{step[1]}}, step[1:0]};
  assign neighbour[15:8] = source_coord[15:8] + {{6{step[3]}}, step[3:2]};
  assign neighbour[20:16] = source_coord[20:16] + {{3{step[5]}}, step[5:4]};

  assign outside[0] = (step[1:0] == STEP_PLUS) ? (&source_coord[7:0]) : (step[1:0] == STEP_MINUS) & ~(|source_coord[7:0]);
  assign outside[1] = (step[3:2] == STEP_PLUS) ? (&source_coord[15:8]) : (step[3:2] == STEP_MINUS) & ~(|source_coord[15:8]);
  assign outside[2] = (step[5:4] == STEP_PLUS) ? (&source_coord[20:16]) : (step[5:4] == STEP_MINUS) & ~(|source_coord[20:16]);

  // STAGE A
  logic        a_valid;
  logic        a_marker;
  logic [4:0]  a_offset;
  logic [20:0] a_coord;
  logic [11:0] a_index;
  logic        h_advance;

  assign a_advance = ~a_valid | h_advance;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      a_valid <= 1'b0;
    end else if (a_advance) begin
      a_valid <= buffer_pop & (buffer_marker[buffer_rd] | ~(|outside));
    end
  end

  always_ff @(posedge clk) begin
    if (a_advance) begin
      a_marker <= buffer_marker[buffer_rd];
      a_offset <= buffer_offset[buffer_rd];
      a_coord <= neighbour;
      a_index <= buffer_data[buffer_rd][11:0];
    end
  end

  // STAGE H
  logic        h_valid;
  logic        h_marker;
  logic [4:0]  h_offset;
  logic [20:0] h_coord;
  logic [11:0] h_index;
  logic [2:0]  h_owner;
  logic        send;

  assign h_advance = ~h_valid | send;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      h_valid <= 1'b0;
    end else if (h_advance) begin
      h_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (h_advance) begin
      h_marker <= a_marker;
      h_offset <= a_offset;
      h_coord <= a_coord;
      h_index <= a_index;
      h_owner <= rbb_owner(a_coord);
    end
  end

  // CREDITS
  // A marker takes one credit of every owner, because the crossbar input copies it into all eight queues.
  logic [CW-1:0] credit [SLICES];
  logic [7:0]    credit_return;
  logic [7:0]    credit_ok;
  logic [7:0]    credit_take;

  always_comb begin
    for (int d = 0; d < SLICES; d++) begin
      credit_ok[d] = credit[d] != '0;
      credit_take[d] = send & (h_marker | (h_owner == 3'(d)));
    end
  end

  assign send = h_valid & (h_marker ? (&credit_ok) : credit_ok[h_owner]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_return <= '0;
      for (int d = 0; d < SLICES; d++) begin
        credit[d] <= CW'(VOQ_DEPTH);
      end
    end else begin
      credit_return <= qo_credit;
      for (int d = 0; d < SLICES; d++) begin
        if (credit_return[d] & ~credit_take[d]) begin
          credit[d] <= credit[d] + 1'b1;
        end else if (credit_take[d] & ~credit_return[d]) begin
          credit[d] <= credit[d] - 1'b1;
        end
      end
    end
  end

  // QUERY REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      qo_valid <= 1'b0;
      qo_marker <= 1'b0;
      qo_dest <= '0;
      qo_data <= '0;
    end else begin
      qo_valid <= send;
      qo_marker <= send & h_marker;
      if (send) begin
        qo_dest <= h_marker ? 3'd0 : h_owner;
        qo_data <= h_marker ? {33'd0, h_offset} : {h_coord, h_index, h_offset};
      end
    end
  end

endmodule
