// Slice partition: coordinate list, hash table, insert and probe engines, query generator and rulebook store.
module rbb_slice
  import rbb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // FEATURE BUS
  input  logic [255:0] ft_in,
  output logic [255:0] ft_out,

  // INSERT BUS
  input  logic         ins_valid,
  input  logic [20:0]  ins_coord,
  input  logic [11:0]  ins_index,
  input  logic [7:0]   ins_window,
  output logic         ins_credit,

  // SEQUENCER
  input  logic         seq_clear,
  input  logic         seq_ingest_end,
  input  logic         seq_query_start,
  output logic         st_clear_done,
  output logic         st_insert_done,
  output logic         st_probe_done,
  output logic [10:0]  st_count,
  output logic         st_dup,
  output logic         st_drop,

  // QUERY OUT
  output logic         qo_valid,
  output logic         qo_marker,
  output logic [2:0]   qo_dest,
  output logic [37:0]  qo_data,
  input  logic [7:0]   qo_credit,

  // QUERY IN
  input  logic         qi_valid,
  input  logic         qi_marker,
  input  logic [37:0]  qi_data,
  output logic         qi_credit,

  // DRAIN
  output logic         dr_valid,
  input  logic         dr_ready,
  output logic [95:0]  dr_data,
  output logic [3:0]   dr_lanes,
  output logic [4:0]   dr_offset,
  output logic         dr_last
);

  // RESET
  // The top's synchronised reset is registered once more here, and scan_mode takes the pin directly.
  logic reset_q;
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  assign reset_n = scan_mode ? rst_n : reset_q;

  // SEQUENCER INPUTS
  logic clear;
  logic ingest_end;
  logic query_start;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear <= 1'b0;
      ingest_end <= 1'b0;
      query_start <= 1'b0;
    end else begin
      clear <= seq_clear;
      ingest_end <= seq_ingest_end;
      query_start <= seq_query_start;
    end
  end

  // HASH TABLE
  logic             clear_busy;
  logic [3:0]       insert_table_ce;
  logic             insert_table_we;
  logic [7:0]       insert_table_addr;
  logic [33:0]      insert_table_wdata;
  logic             insert_pending;
  logic             insert_inflight;
  logic             probe_table_ce;
  logic [7:0]       probe_table_addr;
  logic             probe_busy;
  logic             overflow_set;
  logic [7:0]       overflow_row;
  logic [135:0]     window;
  logic             overflow_bit;

  rbb_hash_table u_hash_table (
    .clk           (clk),
    .reset_n       (reset_n),
    .clear_start   (clear),
    .users_busy    (insert_inflight | probe_busy),
    .clear_busy    (clear_busy),
    .clear_done    (st_clear_done),
    .insert_select (insert_pending & ~probe_busy),
    .insert_ce     (insert_table_ce),
    .insert_we     (insert_table_we),
    .insert_addr   (insert_table_addr),
    .insert_wdata  (insert_table_wdata),
    .overflow_set  (overflow_set),
    .overflow_row  (overflow_row),
    .probe_ce      (probe_table_ce),
    .probe_addr    (probe_table_addr),
    .window        (window),
    .overflow_bit  (overflow_bit)
  );

  // INSERT ENGINE
  // The table serves the clear first, then inserts, then probes. Each user starts a new access only while
  // the ones above it are idle, and the clear waits for accesses in flight.
  logic        list_we;
  logic [9:0]  list_write_entry;
  logic [32:0] list_wdata;

  rbb_insert u_insert (
    .clk          (clk),
    .reset_n      (reset_n),
    .ins_valid    (ins_valid),
    .ins_coord    (ins_coord),
    .ins_index    (ins_index),
    .ins_window   (ins_window),
    .ins_credit   (ins_credit),
    .clear        (clear),
    .ingest_end   (ingest_end),
    .insert_done  (st_insert_done),
    .list_count   (st_count),
    .dup          (st_dup),
    .drop         (st_drop),
    .table_hold   (clear_busy | probe_busy),
    .table_ce     (insert_table_ce),
    .table_we     (insert_table_we),
    .table_addr   (insert_table_addr),
    .table_wdata  (insert_table_wdata),
    .table_window (window),
    .overflow_set (overflow_set),
    .overflow_row (overflow_row),
    .pending      (insert_pending),
    .inflight     (insert_inflight),
    .list_we      (list_we),
    .list_entry   (list_write_entry),
    .list_wdata   (list_wdata)
  );

  // COORDINATE LIST
  logic        list_read;
  logic [9:0]  list_read_entry;
  logic [32:0] list_rdata;

  rbb_coord_list u_coord_list (
    .clk         (clk),
    .write_en    (list_we),
    .write_entry (list_write_entry),
    .write_data  (list_wdata),
    .read_en     (list_read),
    .read_entry  (list_read_entry),
    .read_data   (list_rdata)
  );

  // QUERY GENERATOR
  rbb_query_gen u_query_gen (
    .clk         (clk),
    .reset_n     (reset_n),
    .query_start (query_start),
    .list_count  (st_count),
    .list_read   (list_read),
    .list_entry  (list_read_entry),
    .list_data   (list_rdata),
    .qo_valid    (qo_valid),
    .qo_marker   (qo_marker),
    .qo_dest     (qo_dest),
    .qo_data     (qo_data),
    .qo_credit   (qo_credit)
  );

  // PROBE ENGINE
  logic        push_valid;
  logic        push_close;
  logic [4:0]  push_offset;
  logic [23:0] push_pair;
  logic        push_ready;

  rbb_probe u_probe (
    .clk          (clk),
    .reset_n      (reset_n),
    .qi_valid     (qi_valid),
    .qi_marker    (qi_marker),
    .qi_data      (qi_data),
    .qi_credit    (qi_credit),
    .query_start  (query_start),
    .clear        (clear),
    .probe_done   (st_probe_done),
    .table_hold   (clear_busy | insert_pending),
    .table_ce     (probe_table_ce),
    .table_addr   (probe_table_addr),
    .table_window (window),
    .overflow_bit (overflow_bit),
    .busy         (probe_busy),
    .push_valid   (push_valid),
    .push_close   (push_close),
    .push_offset  (push_offset),
    .push_pair    (push_pair),
    .push_ready   (push_ready)
  );

  // RULEBOOK STORE
  rbb_rb_store u_rb_store (
    .clk         (clk),
    .reset_n     (reset_n),
    .query_start (query_start),
    .push_valid  (push_valid),
    .push_close  (push_close),
    .push_offset (push_offset),
    .push_pair   (push_pair),
    .push_ready  (push_ready),
    .dr_valid    (dr_valid),
    .dr_ready    (dr_ready),
    .dr_data     (dr_data),
    .dr_lanes    (dr_lanes),
    .dr_offset   (dr_offset),
    .dr_last     (dr_last)
  );

  // FEATURE BUS
  rbb_feed_reg u_feed (
    .clk    (clk),
    .ft_in  (ft_in),
    .ft_out (ft_out)
  );

  // SCAN
  // The chains are stitched in the layout, so the RTL ties the outputs low.
  assign scan_out = '0;

  logic unused_scan;
  assign unused_scan = ^{scan_en, scan_in};

endmodule
