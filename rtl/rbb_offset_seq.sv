// Offset sequencer: tile phases, tile flags, status and performance counters.
module rbb_offset_seq (
  input  logic             clk,
  input  logic             rst_n,

  // SLICE CONTROL AND STATUS
  output logic             seq_clear,
  output logic             seq_query_start,
  input  logic [7:0]       st_clear_done,
  input  logic [7:0]       st_insert_done,
  input  logic [7:0]       st_probe_done,
  input  logic [7:0][10:0] st_count,
  input  logic [7:0]       st_dup,
  input  logic [7:0]       st_drop,

  // INGEST
  output logic             ingest_open,
  input  logic             seq_ingest_end,
  input  logic             tile_first,
  input  logic             tile_long,

  // QUERIES AND MERGE
  input  logic [7:0]       qo_valid,
  input  logic [7:0]       qo_marker,
  input  logic             sent_beat,
  input  logic [2:0]       sent_pairs,
  input  logic             sent_tile_last,
  output logic             tile_split,
  output logic             tile_overflow,

  // CORE VALUES
  input  logic [3:0]       clear_request,   // pulses: SPLIT, OVERFLOW, LONG, counters
  output logic [3:0]       status,          // {BUSY, LONG, OVERFLOW, SPLIT}
  output logic [31:0]      tiles,
  output logic [31:0]      duplicates,
  output logic [31:0]      drops,
  output logic [31:0]      tile_cycles,
  output logic [31:0]      query_cycles,
  output logic [14:0]      load,
  output logic [16:0]      pairs
);

  localparam logic [10:0] SPLIT_ENTRIES = 11'd768;
  localparam int          SETTLE        = 8;

  function automatic logic [3:0] ones(input logic [7:0] pulses);
    logic [3:0] count;
    count = '0;
    for (int s = 0; s < 8; s++)
      count += 4'(pulses[s]);
    return count;
  endfunction

  // SLICE STATUS REGISTERS
  logic [7:0] clear_done;
  logic [7:0] insert_done;
  logic [7:0] probe_done;
  logic [3:0] dup_count;     // duplicates reported in the previous cycle
  logic [3:0] drop_count;
  logic       query_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_done  <= '0;
      insert_done <= '0;
      probe_done  <= '0;
      dup_count   <= '0;
      drop_count  <= '0;
      query_sent  <= 1'b0;
    end else begin
      clear_done  <= st_clear_done;
      insert_done <= st_insert_done;
      probe_done  <= st_probe_done;
      dup_count   <= ones(st_dup);
      drop_count  <= ones(st_drop);
      query_sent  <= |(qo_valid & ~qo_marker);
    end
  end

  // PHASES
  // The slices answer a seq_ pulse a few cycles later, so their levels are
  // read only after SETTLE cycles.
  typedef enum logic [2:0] {
    START,
    CLEAR,
    INGEST,
    INSERT,
    SCAN,
    WAIT_DRAIN,
    QUERY
  } phase_t;

  phase_t      phase;
  logic [2:0]  settle;
  logic [3:0]  scan_step;
  logic [2:0]  scan_slice;
  logic [10:0] scan_count;
  logic [10:0] heaviest;
  logic [2:0]  heaviest_slice;
  logic        tile_drop;
  logic        drain_pending;
  logic        ingest_split;
  logic        ingest_overflow;
  logic [14:0] ingest_load;
  logic [14:0] drain_load;
  logic        settled;

  assign settled = (settle == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase           <= START;
      settle          <= 3'(SETTLE - 1);
      seq_clear       <= 1'b0;
      seq_query_start <= 1'b0;
      ingest_open     <= 1'b0;
      scan_step       <= '0;
      ingest_split    <= 1'b0;
      ingest_overflow <= 1'b0;
      ingest_load     <= '0;
      tile_split      <= 1'b0;
      tile_overflow   <= 1'b0;
      drain_load      <= '0;
    end else begin
      seq_clear       <= 1'b0;
      seq_query_start <= 1'b0;
      ingest_open     <= 1'b0;
      if (!settled)
        settle <= settle - 3'd1;

      case (phase)
        START: begin
          // the slices leave reset a cycle after the top
          if (settled) begin
            seq_clear <= 1'b1;
            settle    <= 3'(SETTLE - 1);
            phase     <= CLEAR;
          end
        end

        CLEAR: begin
          if (settled && clear_done == 8'hff) begin
            ingest_open <= 1'b1;
            phase       <= INGEST;
          end
        end

        INGEST: begin
          if (seq_ingest_end) begin
            settle <= 3'(SETTLE - 1);
            phase  <= INSERT;
          end
        end

        INSERT: begin
          if (settled && insert_done == 8'hff) begin
            scan_step <= '0;
            phase     <= SCAN;
          end
        end

        // one slice a cycle; the count read in step n is compared in step n+1
        SCAN: begin
          scan_step <= scan_step + 4'd1;
          if (scan_step == 4'd9) begin
            ingest_split    <= heaviest > SPLIT_ENTRIES;
            ingest_overflow <= tile_drop;
            ingest_load     <= {heaviest_slice, 1'b0, heaviest};
            phase           <= WAIT_DRAIN;
          end
        end

        WAIT_DRAIN: begin
          if (!drain_pending) begin
            seq_query_start <= 1'b1;
            tile_split      <= ingest_split;
            tile_overflow   <= ingest_overflow;
            drain_load      <= ingest_load;
            settle          <= 3'(SETTLE - 1);
            phase           <= QUERY;
          end
        end

        QUERY: begin
          if (settled && probe_done == 8'hff) begin
            seq_clear <= 1'b1;
            settle    <= 3'(SETTLE - 1);
            phase     <= CLEAR;
          end
        end

        default: phase <= START;
      endcase
    end
  end

  // HEAVIEST LIST
  assign scan_slice = scan_step[2:0];

  always_ff @(posedge clk) begin
    scan_count <= st_count[scan_slice];
    if (phase != SCAN || scan_step == 4'd0) begin
      heaviest       <= '0;
      heaviest_slice <= '0;
    end else if (scan_step <= 4'd8 && scan_count > heaviest) begin
      heaviest       <= scan_count;
      heaviest_slice <= scan_slice - 3'd1;
    end
  end

  // TILE DROPS
  always_ff @(posedge clk) begin
    if (!rst_n || seq_clear)
      tile_drop <= 1'b0;
    else if (drop_count != '0)
      tile_drop <= 1'b1;
  end

  // DRAIN TRACKING
  always_ff @(posedge clk) begin
    if (!rst_n)
      drain_pending <= 1'b0;
    else if (seq_query_start)
      drain_pending <= 1'b1;
    else if (sent_tile_last)
      drain_pending <= 1'b0;
  end

  // STICKY STATUS
  logic       sticky_split;
  logic       sticky_overflow;
  logic       sticky_long;
  logic [1:0] tiles_open;
  logic       split_event;

  assign split_event = (phase == SCAN) & (scan_step == 4'd9) & (heaviest > SPLIT_ENTRIES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky_split    <= 1'b0;
      sticky_overflow <= 1'b0;
      sticky_long     <= 1'b0;
      tiles_open      <= '0;
    end else begin
      sticky_split    <= (sticky_split & ~clear_request[0]) | split_event;
      sticky_overflow <= (sticky_overflow & ~clear_request[1]) | (drop_count != '0);
      sticky_long     <= (sticky_long & ~clear_request[2]) | tile_long;
      tiles_open      <= tiles_open + 2'(tile_first) - 2'(sent_tile_last);
    end
  end

  assign status = {tiles_open != 2'd0, sticky_long, sticky_overflow, sticky_split};

  // EVENT COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tiles      <= '0;
      duplicates <= '0;
      drops      <= '0;
    end else begin
      tiles      <= tiles + 32'(sent_tile_last);
      duplicates <= saturating_add(clear_request[3] ? 32'd0 : duplicates, dup_count);
      drops      <= saturating_add(clear_request[3] ? 32'd0 : drops, drop_count);
    end
  end

  function automatic logic [31:0] saturating_add(input logic [31:0] value, input logic [3:0] step);
    logic [32:0] sum;
    sum = {1'b0, value} + 33'(step);
    return sum[32] ? 32'hffff_ffff : sum[31:0];
  endfunction

  // TILE TIMING
  // Two tiles can be open at once, one draining while the next is ingested,
  // so each has its own cycle counter.
  logic [1:0][31:0] tile_timer;
  logic [1:0]       tile_timing;
  logic             start_side;
  logic             end_side;
  logic [31:0]      query_timer;
  logic             query_armed;
  logic             query_timing;
  logic [16:0]      pair_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_timer   <= '0;
      tile_timing  <= '0;
      start_side   <= 1'b0;
      end_side     <= 1'b0;
      query_timer  <= '0;
      query_armed  <= 1'b0;
      query_timing <= 1'b0;
      pair_count   <= '0;
      tile_cycles  <= '0;
      query_cycles <= '0;
      load         <= '0;
      pairs        <= '0;
    end else begin
      for (int side = 0; side < 2; side++) begin
        if (tile_first && start_side == 1'(side)) begin
          tile_timer[side]  <= 32'd1;
          tile_timing[side] <= 1'b1;
        end else if (sent_tile_last && end_side == 1'(side)) begin
          tile_timing[side] <= 1'b0;
        end else if (tile_timing[side] && tile_timer[side] != 32'hffff_ffff) begin
          tile_timer[side] <= tile_timer[side] + 32'd1;
        end
      end
      if (tile_first)
        start_side <= ~start_side;
      if (sent_tile_last)
        end_side <= ~end_side;

      if (seq_query_start) begin
        query_timer <= '0;
        query_armed <= 1'b1;
      end else if (query_armed && query_sent) begin
        query_timer  <= 32'd1;
        query_armed  <= 1'b0;
        query_timing <= 1'b1;
      end else if (query_timing && phase == QUERY && settled && probe_done == 8'hff) begin
        query_timing <= 1'b0;
      end else if (query_timing && query_timer != 32'hffff_ffff) begin
        query_timer <= query_timer + 32'd1;
      end

      if (sent_tile_last) begin
        pair_count   <= '0;
        pairs        <= pair_count + 17'(sent_pairs);
        tile_cycles  <= tile_timer[end_side];
        query_cycles <= query_timer;
        load         <= drain_load;
      end else if (sent_beat) begin
        pair_count <= pair_count + 17'(sent_pairs);
      end
    end
  end

endmodule
