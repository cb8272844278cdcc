// Rulebook builder top: spine logic and the eight slice partitions.
module rbb_top (
  input  logic         clk,
  input  logic         rst_n,

  // VOXEL STREAM
  input  logic         vox_valid,
  output logic         vox_ready,
  input  logic [23:0]  vox_data,

  // RULEBOOK STREAM
  output logic         rb_valid,
  input  logic         rb_ready,
  output logic [127:0] rb_data,

  // FEATURE BUS
  input  logic [511:0] ft_in,
  output logic [511:0] ft_out,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [67:0]  scan_in,
  output logic [67:0]  scan_out
);

  // CLOCKS AND RESETS
  logic core_rst_n;
  logic apb_clk;
  logic apb_rst_n;

  rbb_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  rbb_clock_mux u_apb_clock (
    .clk_func  (pclk),
    .clk_test  (clk),
    .test_mode (scan_mode),
    .clk_out   (apb_clk)
  );

  rbb_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_n_in  (presetn),
    .scan_mode (scan_mode),
    .rst_n_out (apb_rst_n)
  );

  // SLICE PORTS
  logic [7:0]        ins_valid;
  logic [20:0]       ins_coord;
  logic [11:0]       ins_index;
  logic [7:0]        ins_window;
  logic [7:0]        ins_credit;
  logic              seq_clear;
  logic              seq_ingest_end;
  logic              seq_query_start;
  logic [7:0]        st_clear_done;
  logic [7:0]        st_insert_done;
  logic [7:0]        st_probe_done;
  logic [7:0][10:0]  st_count;
  logic [7:0]        st_dup;
  logic [7:0]        st_drop;
  logic [7:0]        qo_valid;
  logic [7:0]        qo_marker;
  logic [7:0][2:0]   qo_dest;
  logic [7:0][37:0]  qo_data;
  logic [7:0][7:0]   qo_credit;
  logic [7:0]        qi_valid;
  logic [7:0]        qi_marker;
  logic [7:0][37:0]  qi_data;
  logic [7:0]        qi_credit;
  logic [7:0]        dr_valid;
  logic [7:0]        dr_ready;
  logic [7:0][95:0]  dr_data;
  logic [7:0][3:0]   dr_lanes;
  logic [7:0][4:0]   dr_offset;
  logic [7:0]        dr_last;
  logic [7:0][255:0] feed_in;
  logic [7:0][255:0] feed_out;

  // FEATURE BUS
  // Slices 0 to 3 carry the low half from north to south, slices 4 to 7 the high half.
  assign feed_in[0] = ft_in[255:0];
  assign feed_in[1] = feed_out[0];
  assign feed_in[2] = feed_out[1];
  assign feed_in[3] = feed_out[2];
  assign feed_in[4] = ft_in[511:256];
  assign feed_in[5] = feed_out[4];
  assign feed_in[6] = feed_out[5];
  assign feed_in[7] = feed_out[6];

  assign ft_out = {feed_out[7], feed_out[3]};

  // SCAN
  // The chains are stitched in the layout, so the spine's own outputs are 0 here.
  assign scan_out[67:64] = 4'd0;

  // SLICES
  rbb_slice u_slice0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[7:0]),
    .scan_out        (scan_out[7:0]),
    .ft_in           (feed_in[0]),
    .ft_out          (feed_out[0]),
    .ins_valid       (ins_valid[0]),
    .ins_coord       (ins_coord),
    .ins_index       (ins_index),
    .ins_window      (ins_window),
    .ins_credit      (ins_credit[0]),
    .seq_clear       (seq_clear),
    .seq_ingest_end  (seq_ingest_end),
    .seq_query_start (seq_query_start),
    .st_clear_done   (st_clear_done[0]),
    .st_insert_done  (st_insert_done[0]),
    .st_probe_done   (st_probe_done[0]),
    .st_count        (st_count[0]),
    .st_dup          (st_dup[0]),
    .st_drop         (st_drop[0]),
    .qo_valid        (qo_valid[0]),
    .qo_marker       (qo_marker[0]),
    .qo_dest         (qo_dest[0]),
    .qo_data         (qo_data[0]),
    .qo_credit       (qo_credit[0]),
    .qi_valid        (qi_valid[0]),
    .qi_marker       (qi_marker[0]),
    .qi_data         (qi_data[0]),
    .qi_credit       (qi_credit[0]),
    .dr_valid        (dr_valid[0]),
    .dr_ready        (dr_ready[0]),
    .dr_data         (dr_data[0]),
    .dr_lanes        (dr_lanes[0]),
    .dr_offset       (dr_offset[0]),
    .dr_last         (dr_last[0])
  );

  rbb_slice u_slice1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[15:8]),
    .scan_out        (scan_out[15:8]),
    .ft_in           (feed_in[1]),
    .ft_out          (feed_out[1]),
    .ins_valid       (ins_valid[1]),
    .ins_coord       (ins_coord),
    .ins_index       (ins_index),
    .ins_window      (ins_window),
    .ins_credit      (ins_credit[1]),
    .seq_clear       (seq_clear),
    .seq_ingest_end  (seq_ingest_end),
    .seq_query_start (seq_query_start),
    .st_clear_done   (st_clear_done[1]),
    .st_insert_done  (st_insert_done[1]),
    .st_probe_done   (st_probe_done[1]),
    .st_count        (st_count[1]),
    .st_dup          (st_dup[1]),
    .st_drop         (st_drop[1]),
    .qo_valid        (qo_valid[1]),
    .qo_marker       (qo_marker[1]),
    .qo_dest         (qo_dest[1]),
    .qo_data         (qo_data[1]),
    .qo_credit       (qo_credit[1]),
    .qi_valid        (qi_valid[1]),
    .qi_marker       (qi_marker[1]),
    .qi_data         (qi_data[1]),
    .qi_credit       (qi_credit[1]),
    .dr_valid        (dr_valid[1]),
    .dr_ready        (dr_ready[1]),
    .dr_data         (dr_data[1]),
    .dr_lanes        (dr_lanes[1]),
    .dr_offset       (dr_offset[1]),
    .dr_last         (dr_last[1])
  );

  rbb_slice u_slice2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[23:16]),
    .scan_out        (scan_out[23:16]),
    .ft_in           (feed_in[2]),
    .ft_out          (feed_out[2]),
    .ins_valid       (ins_valid[2]),
    .ins_coord       (ins_coord),
    .ins_index       (ins_index),
    .ins_window      (ins_window),
    .ins_credit      (ins_credit[2]),
    .seq_clear       (seq_clear),
    .seq_ingest_end  (seq_ingest_end),
    .seq_query_start (seq_query_start),
    .st_clear_done   (st_clear_done[2]),
    .st_insert_done  (st_insert_done[2]),
    .st_probe_done   (st_probe_done[2]),
    .st_count        (st_count[2]),
    .st_dup          (st_dup[2]),
    .st_drop         (st_drop[2]),
    .qo_valid        (qo_valid[2]),
    .qo_marker       (qo_marker[2]),
    .qo_dest         (qo_dest[2]),
    .qo_data         (qo_data[2]),
    .qo_credit       (qo_credit[2]),
    .qi_valid        (qi_valid[2]),
    .qi_marker       (qi_marker[2]),
    .qi_data         (qi_data[2]),
    .qi_credit       (qi_credit[2]),
    .dr_valid        (dr_valid[2]),
    .dr_ready        (dr_ready[2]),
    .dr_data         (dr_data[2]),
    .dr_lanes        (dr_lanes[2]),
    .dr_offset       (dr_offset[2]),
    .dr_last         (dr_last[2])
  );

  rbb_slice u_slice3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[31:24]),
    .scan_out        (scan_out[31:24]),
    .ft_in           (feed_in[3]),
    .ft_out          (feed_out[3]),
    .ins_valid       (ins_valid[3]),
    .ins_coord       (ins_coord),
    .ins_index       (ins_index),
    .ins_window      (ins_window),
    .ins_credit      (ins_credit[3]),
    .seq_clear       (seq_clear),
    .seq_ingest_end  (seq_ingest_end),
    .seq_query_start (seq_query_start),
    .st_clear_done   (st_clear_done[3]),
    .st_insert_done  (st_insert_done[3]),
    .st_probe_done   (st_probe_done[3]),
    .st_count        (st_count[3]),
    .st_dup          (st_dup[3]),
    .st_drop         (st_drop[3]),
    .qo_valid        (qo_valid[3]),
    .qo_marker       (qo_marker[3]),
    .qo_dest         (qo_dest[3]),
    .qo_data         (qo_data[3]),
    .qo_credit       (qo_credit[3]),
    .qi_valid        (qi_valid[3]),
    .qi_marker       (qi_marker[3]),
    .qi_data         (qi_data[3]),
    .qi_credit       (qi_credit[3]),
    .dr_valid        (dr_valid[3]),
    .dr_ready        (dr_ready[3]),
    .dr_data         (dr_data[3]),
    .dr_lanes        (dr_lanes[3]),
    .dr_offset       (dr_offset[3]),
    .dr_last         (dr_last[3])
  );

  rbb_slice u_slice4 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[39:32]),
    .scan_out        (scan_out[39:32]),
    .ft_in           (feed_in[4]),
    .ft_out          (feed_out[4]),
    .ins_valid       (ins_valid[4]),
    .ins_coord       (ins_coord),
    .ins_index       (ins_index),
    .ins_window      (ins_window),
    .ins_credit      (ins_credit[4]),
    .seq_clear       (seq_clear),
    .seq_ingest_end  (seq_ingest_end),
    .seq_query_start (seq_query_start),
    .st_clear_done   (st_clear_done[4]),
    .st_insert_done  (st_insert_done[4]),
    .st_probe_done   (st_probe_done[4]),
    .st_count        (st_count[4]),
    .st_dup          (st_dup[4]),
    .st_drop         (st_drop[4]),
    .qo_valid        (qo_valid[4]),
    .qo_marker       (qo_marker[4]),
    .qo_dest         (qo_dest[4]),
    .qo_data         (qo_data[4]),
    .qo_credit       (qo_credit[4]),
    .qi_valid        (qi_valid[4]),
    .qi_marker       (qi_marker[4]),
    .qi_data         (qi_data[4]),
    .qi_credit       (qi_credit[4]),
    .dr_valid        (dr_valid[4]),
    .dr_ready        (dr_ready[4]),
    .dr_data         (dr_data[4]),
    .dr_lanes        (dr_lanes[4]),
    .dr_offset       (dr_offset[4]),
    .dr_last         (dr_last[4])
  );

  rbb_slice u_slice5 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[47:40]),
    .scan_out        (scan_out[47:40]),
    .ft_in           (feed_in[5]),
    .ft_out          (feed_out[5]),
    .ins_valid       (ins_valid[5]),
    .ins_coord       (ins_coord),
    .ins_index       (ins_index),
    .ins_window      (ins_window),
    .ins_credit      (ins_credit[5]),
    .seq_clear       (seq_clear),
    .seq_ingest_end  (seq_ingest_end),
    .seq_query_start (seq_query_start),
    .st_clear_done   (st_clear_done[5]),
    .st_insert_done  (st_insert_done[5]),
    .st_probe_done   (st_probe_done[5]),
    .st_count        (st_count[5]),
    .st_dup          (st_dup[5]),
    .st_drop         (st_drop[5]),
    .qo_valid        (qo_valid[5]),
    .qo_marker       (qo_marker[5]),
    .qo_dest         (qo_dest[5]),
    .qo_data         (qo_data[5]),
    .qo_credit       (qo_credit[5]),
    .qi_valid        (qi_valid[5]),
    .qi_marker       (qi_marker[5]),
    .qi_data         (qi_data[5]),
    .qi_credit       (qi_credit[5]),
    .dr_valid        (dr_valid[5]),
    .dr_ready        (dr_ready[5]),
    .dr_data         (dr_data[5]),
    .dr_lanes        (dr_lanes[5]),
    .dr_offset       (dr_offset[5]),
    .dr_last         (dr_last[5])
  );

  rbb_slice u_slice6 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[55:48]),
    .scan_out        (scan_out[55:48]),
    .ft_in           (feed_in[6]),
    .ft_out          (feed_out[6]),
    .ins_valid       (ins_valid[6]),
    .ins_coord       (ins_coord),
    .ins_index       (ins_index),
    .ins_window      (ins_window),
    .ins_credit      (ins_credit[6]),
    .seq_clear       (seq_clear),
    .seq_ingest_end  (seq_ingest_end),
    .seq_query_start (seq_query_start),
    .st_clear_done   (st_clear_done[6]),
    .st_insert_done  (st_insert_done[6]),
    .st_probe_done   (st_probe_done[6]),
    .st_count        (st_count[6]),
    .st_dup          (st_dup[6]),
    .st_drop         (st_drop[6]),
    .qo_valid        (qo_valid[6]),
    .qo_marker       (qo_marker[6]),
    .qo_dest         (qo_dest[6]),
    .qo_data         (qo_data[6]),
    .qo_credit       (qo_credit[6]),
    .qi_valid        (qi_valid[6]),
    .qi_marker       (qi_marker[6]),
    .qi_data         (qi_data[6]),
    .qi_credit       (qi_credit[6]),
    .dr_valid        (dr_valid[6]),
    .dr_ready        (dr_ready[6]),
    .dr_data         (dr_data[6]),
    .dr_lanes        (dr_lanes[6]),
    .dr_offset       (dr_offset[6]),
    .dr_last         (dr_last[6])
  );

  rbb_slice u_slice7 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[63:56]),
    .scan_out        (scan_out[63:56]),
    .ft_in           (feed_in[7]),
    .ft_out          (feed_out[7]),
    .ins_valid       (ins_valid[7]),
    .ins_coord       (ins_coord),
    .ins_index       (ins_index),
    .ins_window      (ins_window),
    .ins_credit      (ins_credit[7]),
    .seq_clear       (seq_clear),
    .seq_ingest_end  (seq_ingest_end),
    .seq_query_start (seq_query_start),
    .st_clear_done   (st_clear_done[7]),
    .st_insert_done  (st_insert_done[7]),
    .st_probe_done   (st_probe_done[7]),
    .st_count        (st_count[7]),
    .st_dup          (st_dup[7]),
    .st_drop         (st_drop[7]),
    .qo_valid        (qo_valid[7]),
    .qo_marker       (qo_marker[7]),
    .qo_dest         (qo_dest[7]),
    .qo_data         (qo_data[7]),
    .qo_credit       (qo_credit[7]),
    .qi_valid        (qi_valid[7]),
    .qi_marker       (qi_marker[7]),
    .qi_data         (qi_data[7]),
    .qi_credit       (qi_credit[7]),
    .dr_valid        (dr_valid[7]),
    .dr_ready        (dr_ready[7]),
    .dr_data         (dr_data[7]),
    .dr_lanes        (dr_lanes[7]),
    .dr_offset       (dr_offset[7]),
    .dr_last         (dr_last[7])
  );

  // INGEST
  logic ingest_open;
  logic tile_first;
  logic tile_long;

  rbb_ingest u_ingest (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .vox_valid      (vox_valid),
    .vox_ready      (vox_ready),
    .vox_data       (vox_data),
    .ingest_open    (ingest_open),
    .tile_first     (tile_first),
    .tile_long      (tile_long),
    .ins_valid      (ins_valid),
    .ins_coord      (ins_coord),
    .ins_index      (ins_index),
    .ins_window     (ins_window),
    .ins_credit     (ins_credit),
    .seq_ingest_end (seq_ingest_end)
  );

  // CROSSBAR
  rbb_xbar u_xbar (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .qo_valid  (qo_valid),
    .qo_marker (qo_marker),
    .qo_dest   (qo_dest),
    .qo_data   (qo_data),
    .qo_credit (qo_credit),
    .qi_valid  (qi_valid),
    .qi_marker (qi_marker),
    .qi_data   (qi_data),
    .qi_credit (qi_credit)
  );

  // SEQUENCER
  logic        sent_beat;
  logic [2:0]  sent_pairs;
  logic        sent_tile_last;
  logic        tile_split;
  logic        tile_overflow;
  logic [3:0]  clear_request;
  logic [3:0]  status;
  logic [31:0] tiles;
  logic [31:0] duplicates;
  logic [31:0] drops;
  logic [31:0] tile_cycles;
  logic [31:0] query_cycles;
  logic [14:0] load;
  logic [16:0] pairs;

  rbb_offset_seq u_offset_seq (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .seq_clear       (seq_clear),
    .seq_query_start (seq_query_start),
    .st_clear_done   (st_clear_done),
    .st_insert_done  (st_insert_done),
    .st_probe_done   (st_probe_done),
    .st_count        (st_count),
    .st_dup          (st_dup),
    .st_drop         (st_drop),
    .ingest_open     (ingest_open),
    .seq_ingest_end  (seq_ingest_end),
    .tile_first      (tile_first),
    .tile_long       (tile_long),
    .qo_valid        (qo_valid),
    .qo_marker       (qo_marker),
    .sent_beat       (sent_beat),
    .sent_pairs      (sent_pairs),
    .sent_tile_last  (sent_tile_last),
    .tile_split      (tile_split),
    .tile_overflow   (tile_overflow),
    .clear_request   (clear_request),
    .status          (status),
    .tiles           (tiles),
    .duplicates      (duplicates),
    .drops           (drops),
    .tile_cycles     (tile_cycles),
    .query_cycles    (query_cycles),
    .load            (load),
    .pairs           (pairs)
  );

  // MERGE
  rbb_merge u_merge (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .dr_valid       (dr_valid),
    .dr_ready       (dr_ready),
    .dr_data        (dr_data),
    .dr_lanes       (dr_lanes),
    .dr_offset      (dr_offset),
    .dr_last        (dr_last),
    .tile_split     (tile_split),
    .tile_overflow  (tile_overflow),
    .rb_valid       (rb_valid),
    .rb_ready       (rb_ready),
    .rb_data        (rb_data),
    .sent_beat      (sent_beat),
    .sent_pairs     (sent_pairs),
    .sent_tile_last (sent_tile_last)
  );

  // APB REGISTERS
  rbb_apb_regs u_apb_regs (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .pclk          (apb_clk),
    .preset_n      (apb_rst_n),
    .scan_en       (scan_en),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .status        (status),
    .tiles         (tiles),
    .duplicates    (duplicates),
    .drops         (drops),
    .tile_cycles   (tile_cycles),
    .query_cycles  (query_cycles),
    .load          (load),
    .pairs         (pairs),
    .clear_request (clear_request)
  );

endmodule
