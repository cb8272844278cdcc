// Cycle count of one tile after reset, with a voxel offered every cycle and rb_ready held at 1.
module throughput_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         vox_valid = 1'b0;
  logic         vox_ready;
  logic [23:0]  vox_data = '0;
  logic         rb_valid;
  logic         rb_ready = 1'b1;
  logic [127:0] rb_data;
  logic [511:0] ft_out;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic [67:0]  scan_out;

  rbb_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .vox_valid (vox_valid),
    .vox_ready (vox_ready),
    .vox_data  (vox_data),
    .rb_valid  (rb_valid),
    .rb_ready  (rb_ready),
    .rb_data   (rb_data),
    .ft_in     (512'd0),
    .ft_out    (ft_out),
    .pclk      (pclk),
    .presetn   (presetn),
    .paddr     (12'd0),
    .psel      (1'b0),
    .penable   (1'b0),
    .pwrite    (1'b0),
    .pwdata    (32'd0),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (68'd0),
    .scan_out  (scan_out)
  );

  // CLOCKS
  always #0.5ns clk = ~clk;
  always #5ns pclk = ~pclk;

  // TILE
  logic [23:0] words [$];
  string       path;
  longint      cycle = 0;
  longint      first_cycle = -1;
  int          sent = 0;
  int          beats = 0;
  int          pairs = 0;
  longint      limit = 3000000;

  initial begin
    int fd;
    int word;
    if (!$value$plusargs("tile=%s", path)) $fatal(1, "no +tile");
    void'($value$plusargs("limit=%d", limit));
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);
    while ($fscanf(fd, "%h", word) == 1) words.push_back(word[23:0]);
    $fclose(fd);
    #20ns;
    presetn = 1'b1;
    #10.2ns;
    rst_n = 1'b1;
  end

  // EVENT LOG
  // Each line: event, slice or owner, offset, cycle of the edge.
  function automatic void event_line(string name, int unit_number, int offset);
    $display("EV %s %0d %0d %0d", name, unit_number, offset, cycle);
  endfunction

  logic [7:0] insert_done_seen = '0;
  logic [7:0] probe_done_seen = '0;
  longint     probe_reads [8];
  longint     insert_access [8];

  initial begin
    for (int s = 0; s < 8; s++) begin
      probe_reads[s] = 0;
      insert_access[s] = 0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // voxel source
    if (vox_valid && vox_ready) begin
      if (first_cycle < 0) begin
        first_cycle = cycle;
        event_line("first_voxel", 0, 0);
      end
      sent++;
      if (sent == words.size()) event_line("last_voxel", 0, 0);
    end
    if (sent < words.size() && rst_n) begin
      vox_valid <= 1'b1;
      vox_data <= words[sent];
    end else begin
      vox_valid <= 1'b0;
    end

    // rulebook sink
    if (rb_valid && rb_ready) begin
      beats++;
      pairs += $countones(rb_data[99:96]);
      if (rb_data[105]) event_line("offset_last_beat", 0, int'(rb_data[104:100]));
      if (rb_data[106]) begin
        event_line("tile_last_beat", 0, int'(rb_data[104:100]));
        $display("RESULT cycles %0d beats %0d pairs %0d", cycle - first_cycle, beats, pairs);
        for (int s = 0; s < 8; s++) $display("READS %0d %0d %0d", s, probe_reads[s], insert_access[s]);
        repeat (40) @(posedge clk);
        $display("REGISTER tile_cycles %0d query_cycles %0d load %0d", dut.u_offset_seq.tile_cycles,
                 dut.u_offset_seq.query_cycles, dut.u_offset_seq.load[10:0]);
        $finish;
      end
    end
    if (cycle > limit) begin
      $display("RESULT timeout %0d", cycle);
      $finish;
    end

    // sequencer pulses
    if (dut.seq_ingest_end) event_line("seq_ingest_end", 0, 0);
    if (dut.seq_query_start) event_line("seq_query_start", 0, 0);
    if (dut.seq_clear) event_line("seq_clear", 0, 0);
    for (int s = 0; s < 8; s++) begin
      if (dut.st_insert_done[s] && !insert_done_seen[s]) event_line("insert_done", s, 0);
      if (dut.st_probe_done[s] && !probe_done_seen[s]) event_line("probe_done", s, 25);
    end
    insert_done_seen <= dut.st_insert_done;
    probe_done_seen <= dut.st_probe_done;
  end

  // PER SLICE PROBES
  always @(posedge clk) begin
    if (dut.u_slice0.u_probe.table_ce) probe_reads[0]++;
    if (dut.u_slice0.u_insert.table_ce != 0) insert_access[0]++;
    if (dut.u_slice0.u_probe.push_valid && dut.u_slice0.u_probe.push_ready && dut.u_slice0.u_probe.push_close)
      event_line("close", 0, int'(dut.u_slice0.u_probe.push_offset));
    if (dut.u_slice1.u_probe.table_ce) probe_reads[1]++;
    if (dut.u_slice1.u_insert.table_ce != 0) insert_access[1]++;
    if (dut.u_slice1.u_probe.push_valid && dut.u_slice1.u_probe.push_ready && dut.u_slice1.u_probe.push_close)
      event_line("close", 1, int'(dut.u_slice1.u_probe.push_offset));
    if (dut.u_slice2.u_probe.table_ce) probe_reads[2]++;
    if (dut.u_slice2.u_insert.table_ce != 0) insert_access[2]++;
    if (dut.u_slice2.u_probe.push_valid && dut.u_slice2.u_probe.push_ready && dut.u_slice2.u_probe.push_close)
      event_line("close", 2, int'(dut.u_slice2.u_probe.push_offset));
    if (dut.u_slice3.u_probe.table_ce) probe_reads[3]++;
    if (dut.u_slice3.u_insert.table_ce != 0) insert_access[3]++;
    if (dut.u_slice3.u_probe.push_valid && dut.u_slice3.u_probe.push_ready && dut.u_slice3.u_probe.push_close)
      event_line("close", 3, int'(dut.u_slice3.u_probe.push_offset));
    if (dut.u_slice4.u_probe.table_ce) probe_reads[4]++;
    if (dut.u_slice4.u_insert.table_ce != 0) insert_access[4]++;
    if (dut.u_slice4.u_probe.push_valid && dut.u_slice4.u_probe.push_ready && dut.u_slice4.u_probe.push_close)
      event_line("close", 4, int'(dut.u_slice4.u_probe.push_offset));
    if (dut.u_slice5.u_probe.table_ce) probe_reads[5]++;
    if (dut.u_slice5.u_insert.table_ce != 0) insert_access[5]++;
    if (dut.u_slice5.u_probe.push_valid && dut.u_slice5.u_probe.push_ready && dut.u_slice5.u_probe.push_close)
      event_line("close", 5, int'(dut.u_slice5.u_probe.push_offset));
    if (dut.u_slice6.u_probe.table_ce) probe_reads[6]++;
    if (dut.u_slice6.u_insert.table_ce != 0) insert_access[6]++;
    if (dut.u_slice6.u_probe.push_valid && dut.u_slice6.u_probe.push_ready && dut.u_slice6.u_probe.push_close)
      event_line("close", 6, int'(dut.u_slice6.u_probe.push_offset));
    if (dut.u_slice7.u_probe.table_ce) probe_reads[7]++;
    if (dut.u_slice7.u_insert.table_ce != 0) insert_access[7]++;
    if (dut.u_slice7.u_probe.push_valid && dut.u_slice7.u_probe.push_ready && dut.u_slice7.u_probe.push_close)
      event_line("close", 7, int'(dut.u_slice7.u_probe.push_offset));
  end

  // GENERATOR MARKERS
  always @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (dut.qo_valid[s] && dut.qo_marker[s]) event_line("marker", s, int'(dut.qo_data[s][4:0]));
    end
  end

  // CROSSBAR BARRIERS
  always @(posedge clk) begin
    if (dut.u_xbar.g_output[0].closing) event_line("barrier", 0, int'(dut.u_xbar.g_output[0].offset));
    if (dut.u_xbar.g_output[1].closing) event_line("barrier", 1, int'(dut.u_xbar.g_output[1].offset));
    if (dut.u_xbar.g_output[2].closing) event_line("barrier", 2, int'(dut.u_xbar.g_output[2].offset));
    if (dut.u_xbar.g_output[3].closing) event_line("barrier", 3, int'(dut.u_xbar.g_output[3].offset));
    if (dut.u_xbar.g_output[4].closing) event_line("barrier", 4, int'(dut.u_xbar.g_output[4].offset));
    if (dut.u_xbar.g_output[5].closing) event_line("barrier", 5, int'(dut.u_xbar.g_output[5].offset));
    if (dut.u_xbar.g_output[6].closing) event_line("barrier", 6, int'(dut.u_xbar.g_output[6].offset));
    if (dut.u_xbar.g_output[7].closing) event_line("barrier", 7, int'(dut.u_xbar.g_output[7].offset));
  end

endmodule
