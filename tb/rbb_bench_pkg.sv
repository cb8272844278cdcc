// Register map, test tiles, checkers and APB helpers of the rulebook builder testbench.
package rbb_bench_pkg;

  // REGISTERS
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_STATUS       = 12'h004;
  localparam logic [11:0] REG_CLEAR        = 12'h008;
  localparam logic [11:0] REG_TILES        = 12'h00C;
  localparam logic [11:0] REG_DUPLICATES   = 12'h010;
  localparam logic [11:0] REG_DROPS        = 12'h014;
  localparam logic [11:0] REG_TILE_CYCLES  = 12'h018;
  localparam logic [11:0] REG_QUERY_CYCLES = 12'h01C;
  localparam logic [11:0] REG_LOAD         = 12'h020;
  localparam logic [11:0] REG_PAIRS        = 12'h024;
  localparam logic [11:0] REG_SCRATCH      = 12'h028;

  localparam logic [31:0] ID_VALUE = 32'h5242_4231;

  localparam int STATUS_SPLIT      = 0;
  localparam int STATUS_OVERFLOW   = 1;
  localparam int STATUS_LONG       = 2;
  localparam int STATUS_BUSY       = 8;
  localparam int STATUS_VALID      = 30;
  localparam int STATUS_CORE_RESET = 31;

  localparam logic [31:0] CLEAR_SPLIT    = 32'h0000_0001;
  localparam logic [31:0] CLEAR_OVERFLOW = 32'h0000_0002;
  localparam logic [31:0] CLEAR_LONG     = 32'h0000_0004;
  localparam logic [31:0] CLEAR_COUNTERS = 32'h0000_0100;

  // SIZES AND LIMITS
  localparam int OFFSET_COUNT = 26;
  localparam int SLICE_COUNT = 8;
  localparam int TILE_VOXELS = 4096;
  localparam longint FULL_TILE_CYCLES = 24000;  // full tile, at most half the queries hit
  localparam real MIN_QUERIES_PER_CYCLE = 6.0;
  localparam int CYCLE_TARGET_LOAD = 632;       // heaviest list for which the cycle target holds
  localparam int RATE_TARGET_LOAD = 584;        // and for which the query rate holds
  localparam int CLEAR_CYCLES = 256;
  localparam int READY_AFTER_RESET = 300;
  localparam int SNAPSHOT_PCLK = 16;
  localparam int CLEAR_ACT_PCLK = 8;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int RESET_PCLK = 4;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int SYNC_EDGES = 2;                // a reset pin reaches the logic after this many edges

  localparam string TEST_MODE_RUN = "test_mode";

  // BENCH SETTINGS
  localparam longint STALL_LIMIT = 40000;       // clk cycles without a voxel or a beat while work is due
  localparam longint QUERY_SPAN_SLACK = 1;      // QUERY_CYCLES against the last voxel to tile-last span
  localparam int ERRORS_SHOWN = 25;
  localparam int APB_LIMIT_PCLK = 400;

  localparam int READY_ALWAYS = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTS = 3;

  // TEST TILES
  // One tile of the reference model, read from tests/cases/NAME.tile.
  class tile_case;
    string name;
    int voxels;
    bit split;
    bit overflow;
    int duplicates;
    int drops;
    int load_entries;
    int load_slice;
    int pairs;
    int queries;
    int window_reads;                           // at the owner that reads the most windows
    int offset_pairs[OFFSET_COUNT];
    logic [20:0] coord[$];
    logic [2:0] slice[$];
    logic [23:0] pair[$];                       // {input index, output index}, offsets in order

    function new(string name);
      this.name = name;
    endfunction

    function logic [31:0] load_word();
      return 32'((load_slice << 12) | load_entries);
    endfunction

    function real hit_rate();
      return queries == 0 ? 0.0 : real'(pairs) / real'(queries);
    endfunction

    // A $fscanf in a while condition is not re-run by the simulator, so each one stands as a statement.
    function bit read_file(string path);
      int fd;
      int count;
      int value[10];
      int first;
      int second;
      int total;
      string header;

      fd = $fopen(path, "r");
      if (fd == 0) return 0;
      count = $fgets(header, fd);
      for (int i = 0; i < 10; i++) begin
        count = $fscanf(fd, "%d", value[i]);
        if (count != 1) return 0;
      end
      voxels = value[0];
      split = value[1] != 0;
      overflow = value[2] != 0;
      duplicates = value[3];
      drops = value[4];
      load_entries = value[5];
      load_slice = value[6];
      pairs = value[7];
      queries = value[8];
      window_reads = value[9];

      total = 0;
      for (int k = 0; k < OFFSET_COUNT; k++) begin
        count = $fscanf(fd, "%d", offset_pairs[k]);
        if (count != 1) return 0;
        total += offset_pairs[k];
      end
      if (total != pairs) return 0;

      for (int i = 0; i < voxels; i++) begin
        count = $fscanf(fd, "%h %d", first, second);
        if (count != 2) return 0;
        coord.push_back(first[20:0]);
        slice.push_back(second[2:0]);
      end
      for (int i = 0; i < pairs; i++) begin
        count = $fscanf(fd, "%h", first);
        if (count != 1) return 0;
        pair.push_back(first[23:0]);
      end
      $fclose(fd);
      return 1;
    endfunction
  endclass

  // One tile as sent: the case, how it was closed, and when it moved.
  class tile_run;
    tile_case tc;
    int epoch;                                  // core resets before it was queued
    bit long_tile;                              // closed by the 4,096th voxel, tile_last never set
    longint first_cycle;
    longint last_cycle;
    longint done_cycle;
    longint offset_cycle[OFFSET_COUNT];         // cycle of each offset's last beat
    int ingest_stalls;                          // cycles with vox_ready low inside the tile

    function new(tile_case tc, int epoch, bit long_tile);
      this.tc = tc;
      this.epoch = epoch;
      this.long_tile = long_tile;
      first_cycle = -1;
      last_cycle = -1;
      done_cycle = -1;
      ingest_stalls = 0;
    endfunction

    function longint cycles();
      return done_cycle - first_cycle;
    endfunction
  endclass

  // BENCH STATE AND CHECKERS
  // The module's clock processes drive the ports from this state and call the checkers;
  // the tests run as methods, so that each is compiled once.
  class bench_env;
    virtual rbb_bench_if bus;
    string test;
    int errors;
    longint cycle;
    longint pcycle;
    real clk_period_ns;
    tile_case cases[string];

    // tile queues
    tile_run send_queue[$];                     // tiles waiting for or in ingest
    tile_run inflight[$];                       // tiles fully sent, rulebook not yet complete
    int send_index;                             // next voxel of send_queue[0]
    int gap_percent;                            // chance of an idle cycle before each voxel
    int core_epoch;                             // rst_n assertions so far
    longint last_vox_cycle;
    longint voxels_sent;

    // rulebook sink
    int ready_mode;
    int ready_percent;

    // expected core registers
    longint exp_tiles;
    longint exp_duplicates;
    longint exp_drops;
    bit exp_split;
    bit exp_overflow;
    bit exp_long;
    longint exp_tile_cycles;
    longint exp_query_span;                     // last voxel to tile-last beat, which holds every query
    longint exp_query_floor;                    // window reads of the busiest owner, one a cycle at most
    logic [31:0] exp_load;
    logic [31:0] exp_pairs;

    // core reset tracking
    int reset_edges;                            // edge at which a reset pin acts, 1 in test mode
    int core_reset_edges;                       // clk edges with rst_n low since it fell
    int release_edges;                          // clk edges since the release
    bit core_reset_acted;
    bit ready_seen;

    // rulebook checker: expected_input[k][o] is the model's input index for output index o
    // at offset k, -1 where the model has no pair and -2 once the pair has been received
    int expected_input[OFFSET_COUNT][TILE_VOXELS];
    int last_output[SLICE_COUNT][SLICE_COUNT];
    tile_run check_run;
    int check_offset;
    int offset_count;
    bit hold_valid;
    logic [127:0] hold_data;
    bit orphan_reported;
    longint last_beat_cycle;
    longint beats;
    longint pairs_checked;
    longint tiles_checked;

    // APB requests and responses, served by the module's pclk process
    bit apb_req_write[$];
    logic [11:0] apb_req_addr[$];
    logic [31:0] apb_req_data[$];
    logic [31:0] apb_rsp_data[$];
    logic apb_rsp_error[$];
    int apb_rsp_waits[$];
    bit apb_rsp_reset[$];
    int apb_reset_edges;
    longint apb_release_pcycle;

    function new(virtual rbb_bench_if bus);
      this.bus = bus;
      test = "workload";
      errors = 0;
      cycle = 0;
      pcycle = 0;
      clk_period_ns = 1.0;
      send_index = 0;
      gap_percent = 0;
      core_epoch = 0;
      last_vox_cycle = 0;
      voxels_sent = 0;
      ready_mode = READY_ALWAYS;
      ready_percent = 100;
      reset_edges = SYNC_EDGES + 1;
      core_reset_edges = 0;
      release_edges = 0;
      core_reset_acted = 1'b0;
      ready_seen = 1'b0;
      check_run = null;
      check_offset = 0;
      offset_count = 0;
      hold_valid = 1'b0;
      hold_data = '0;
      orphan_reported = 1'b0;
      last_beat_cycle = 0;
      beats = 0;
      pairs_checked = 0;
      tiles_checked = 0;
      apb_reset_edges = 0;
      apb_release_pcycle = 0;
      clear_expected();
    endfunction

    // REPORTING
    function void report_error(string text);
      errors++;
      if (errors <= ERRORS_SHOWN) begin
        $display("ERROR cycle %0d (%0.2f ns): %s", cycle, $realtime / 1ns, text);
      end
      if (errors == ERRORS_SHOWN) begin
        $display("ERROR later errors are counted, not shown");
      end
    endfunction

    function void finish_bench();
      if (send_queue.size() != 0 || inflight.size() != 0) begin
        report_error($sformatf("%0d tiles unsent and %0d incomplete at the end", send_queue.size(), inflight.size()));
      end
      $display("INFO test %s: %0d clk cycles, %0d voxels, %0d beats, %0d pairs and %0d tiles checked",
               test, cycle, voxels_sent, beats, pairs_checked, tiles_checked);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL (%0d errors)", errors);
      end
      $finish;
    endfunction

    // TILES
    function tile_case get_case(string name);
      tile_case tc;
      if (cases.exists(name)) return cases[name];
      tc = new(name);
      if (!tc.read_file({"tests/cases/", name, ".tile"})) begin
        report_error($sformatf("cannot read tests/cases/%s.tile", name));
        finish_bench();
      end
      cases[name] = tc;
      return tc;
    endfunction

    function tile_run queue_tile(string name, bit long_tile = 1'b0);
      tile_run run;
      tile_case tc;
      tc = get_case(name);
      if (long_tile && tc.voxels != TILE_VOXELS) begin
        report_error($sformatf("tile %s has %0d voxels and cannot be sent as a long tile", name, tc.voxels));
      end
      run = new(tc, core_epoch, long_tile);
      send_queue.push_back(run);
      return run;
    endfunction

    function void clear_expected();
      exp_tiles = 0;
      exp_duplicates = 0;
      exp_drops = 0;
      exp_split = 1'b0;
      exp_overflow = 1'b0;
      exp_long = 1'b0;
      exp_tile_cycles = 0;
      exp_query_span = 0;
      exp_query_floor = 0;
      exp_load = '0;
      exp_pairs = '0;
    endfunction

    // CORE RESET
    function void track_core_reset(logic rst_n, logic vox_ready, logic rb_valid);
      if (!rst_n) begin
        core_reset_edges++;
        release_edges = 0;
        ready_seen = 1'b0;
        if (core_reset_edges > reset_edges) begin
          core_reset_acted = 1'b1;
          if (vox_ready) report_error($sformatf("vox_ready is 1 at clk edge %0d of rst_n", core_reset_edges));
          if (rb_valid) report_error($sformatf("rb_valid is 1 at clk edge %0d of rst_n", core_reset_edges));
        end
      end else begin
        core_reset_edges = 0;
        if (core_reset_acted && release_edges <= READY_AFTER_RESET + 2) begin
          release_edges++;
          if (vox_ready) ready_seen = 1'b1;
          if (vox_ready && release_edges <= CLEAR_CYCLES) begin
            report_error($sformatf("vox_ready is 1 at edge %0d after the release, before the 256-cycle clear",
                                   release_edges));
          end
          if (release_edges == READY_AFTER_RESET + 2 && !ready_seen) begin
            report_error("vox_ready has not risen within 300 cycles of the release of rst_n");
          end
        end
      end
    endfunction

    // VOXEL SOURCE
    function logic [23:0] voxel_word();
      tile_run run;
      logic tile_last;
      logic [1:0] reserved;
      run = send_queue[0];
      tile_last = (send_index == run.tc.voxels - 1) && !run.long_tile;
      reserved = 2'($urandom);
      return {reserved, tile_last, run.tc.coord[send_index]};
    endfunction

    // Drops the tiles that a core reset cut, at a clk edge with rst_n low.
    function void drop_cut_tiles();
      while (send_queue.size() != 0 && send_queue[0].epoch != core_epoch) begin
        void'(send_queue.pop_front());
        send_index = 0;
      end
    endfunction

    function void note_ingest_stall();
      if (send_queue.size() != 0 && send_index != 0) send_queue[0].ingest_stalls++;
    endfunction

    function void accept_voxel();
      tile_run run;
      run = send_queue[0];
      if (send_index == 0) run.first_cycle = cycle;
      send_index++;
      voxels_sent++;
      last_vox_cycle = cycle;
      if (send_index == run.tc.voxels) begin
        run.last_cycle = cycle;
        inflight.push_back(run);
        void'(send_queue.pop_front());
        send_index = 0;
        exp_duplicates += longint'(run.tc.duplicates);
        exp_drops += longint'(run.tc.drops);
        exp_split |= run.tc.split;
        exp_overflow |= run.tc.overflow;
        exp_long |= run.long_tile;
      end
    endfunction

    // RULEBOOK CHECKER
    function void start_check(tile_run run);
      int position;
      logic [23:0] pair;
      check_run = run;
      check_offset = 0;
      offset_count = 0;
      foreach (expected_input[k, o]) expected_input[k][o] = -1;
      foreach (last_output[i, j]) last_output[i][j] = -1;
      position = 0;
      for (int k = 0; k < OFFSET_COUNT; k++) begin
        for (int j = 0; j < run.tc.offset_pairs[k]; j++) begin
          pair = run.tc.pair[position];
          expected_input[k][pair[11:0]] = int'(pair[23:12]);
          position++;
        end
      end
    endfunction

    function void check_pair(int k, int lane, int input_index, int output_index);
      tile_case tc;
      int owner;
      int source;
      tc = check_run.tc;
      if (output_index >= tc.voxels || input_index >= tc.voxels) begin
        report_error($sformatf("tile %s offset %0d lane %0d: pair (%0d, %0d) names an index beyond the tile's %0d voxels",
                               tc.name, k, lane, input_index, output_index, tc.voxels));
        return;
      end
      if (expected_input[k][output_index] == -2) begin
        report_error($sformatf("tile %s offset %0d: pair (%0d, %0d) sent twice", tc.name, k, input_index, output_index));
      end else if (expected_input[k][output_index] != input_index) begin
        report_error($sformatf("tile %s offset %0d: pair (%0d, %0d) is not in the model's rulebook (model: %0d)",
                               tc.name, k, input_index, output_index, expected_input[k][output_index]));
      end else begin
        expected_input[k][output_index] = -2;
        offset_count++;
        pairs_checked++;
      end

      // one owner and one source leave in increasing output index
      owner = int'(tc.slice[input_index]);
      source = int'(tc.slice[output_index]);
      if (output_index <= last_output[owner][source]) begin
        report_error($sformatf("tile %s offset %0d: owner %0d source %0d sends output index %0d after %0d",
                               tc.name, k, owner, source, output_index, last_output[owner][source]));
      end
      last_output[owner][source] = output_index;
    endfunction

    function void close_tile(logic split, logic overflow);
      tile_run run;
      run = check_run;
      if (split != run.tc.split || overflow != run.tc.overflow) begin
        report_error($sformatf("tile %s: tile-last beat has split %0b overflow %0b, model %0b %0b",
                               run.tc.name, split, overflow, run.tc.split, run.tc.overflow));
      end
      run.done_cycle = cycle;
      void'(inflight.pop_front());
      check_run = null;
      check_offset = 0;
      tiles_checked++;
      exp_tiles++;
      exp_tile_cycles = run.cycles();
      exp_query_span = run.done_cycle - run.last_cycle;
      exp_query_floor = run.tc.window_reads;
      exp_load = run.tc.load_word();
      exp_pairs = run.tc.pairs;
    endfunction

    function void take_beat(logic [127:0] beat);
      logic [3:0] lanes;
      int k;
      logic offset_last;
      logic tile_last;
      logic split;
      logic overflow;

      lanes = beat[99:96];
      k = int'(beat[104:100]);
      offset_last = beat[105];
      tile_last = beat[106];
      split = beat[107];
      overflow = beat[108];
      beats++;
      last_beat_cycle = cycle;

      // beat format
      if (beat[127:109] != '0) report_error($sformatf("reserved bits 127:109 are 0x%05h", beat[127:109]));
      if (!(lanes inside {4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111})) begin
        report_error($sformatf("lane valid bits %04b are not lanes 0 to n-1", lanes));
      end
      if (!offset_last && lanes == 4'b0000) report_error($sformatf("offset %0d: a beat before the last carries no pair", k));
      if (!tile_last && (split || overflow)) report_error("split or overflow set on a beat that is not tile-last");
      if (tile_last && !(offset_last && k == OFFSET_COUNT - 1)) begin
        report_error($sformatf("tile-last on offset %0d with offset-last %0b", k, offset_last));
      end

      if (inflight.size() == 0) begin
        report_error($sformatf("beat of offset %0d with no tile outstanding", k));
        return;
      end
      if (check_run != inflight[0]) start_check(inflight[0]);
      if (k != check_offset) begin
        report_error($sformatf("tile %s: beat tagged offset %0d while offset %0d is due", check_run.tc.name, k, check_offset));
      end

      for (int lane = 0; lane < 4; lane++) begin
        if (lanes[lane]) check_pair(check_offset, lane, int'(beat[24 * lane + 12 +: 12]), int'(beat[24 * lane +: 12]));
      end

      if (offset_last) begin
        check_run.offset_cycle[check_offset] = cycle;
        if (offset_count != check_run.tc.offset_pairs[check_offset]) begin
          report_error($sformatf("tile %s offset %0d: %0d of the model's %0d pairs before offset-last",
                                 check_run.tc.name, check_offset, offset_count, check_run.tc.offset_pairs[check_offset]));
        end
        offset_count = 0;
        foreach (last_output[i, j]) last_output[i][j] = -1;
        if (check_offset == OFFSET_COUNT - 1) begin
          if (!tile_last) report_error($sformatf("tile %s: offset 25 ends without tile-last", check_run.tc.name));
          close_tile(split, overflow);
        end else begin
          check_offset++;
        end
      end
    endfunction

    // Called at every clk edge with the values that the edge samples.
    function void check_rulebook(logic rst_n, logic rb_valid, logic rb_ready, logic [127:0] rb_data);
      if (!rst_n) begin
        // the tiles in flight and their pairs are lost
        inflight.delete();
        check_run = null;
        check_offset = 0;
        offset_count = 0;
        hold_valid = 1'b0;
        clear_expected();
        return;
      end
      if (!core_reset_acted) return;
      if (hold_valid && !(rb_valid && rb_data == hold_data)) begin
        report_error("rb_valid or rb_data changed before the transfer");
      end
      if (rb_valid && inflight.size() == 0 && !orphan_reported) begin
        report_error("rb_valid is 1 with no tile outstanding");
        orphan_reported = 1'b1;
      end
      if (rb_valid && rb_ready) take_beat(rb_data);
      hold_valid = rb_valid && !rb_ready;
      hold_data = rb_data;
    endfunction

    function void check_watchdog(logic rst_n, longint cycle_limit);
      if (cycle >= cycle_limit) begin
        report_error($sformatf("watchdog: the run reached its limit of %0d cycles", cycle_limit));
        finish_bench();
      end
      if ((send_queue.size() != 0 || inflight.size() != 0) && rst_n
          && cycle - last_vox_cycle > STALL_LIMIT && cycle - last_beat_cycle > STALL_LIMIT) begin
        report_error($sformatf("watchdog: no voxel or beat has moved for %0d cycles (%0d tiles in flight)",
                               STALL_LIMIT, inflight.size()));
        finish_bench();
      end
    endfunction

    // WAITS
    task wait_clk(int count);
      repeat (count) @(posedge bus.clk);
    endtask

    task wait_pclk(int count);
      repeat (count) @(posedge bus.pclk);
    endtask

    task wait_idle();
      while (send_queue.size() != 0 || inflight.size() != 0) @(posedge bus.clk);
    endtask

    task wait_done(tile_run run);
      while (run.done_cycle < 0 && run.epoch == core_epoch) @(posedge bus.clk);
    endtask

    task wait_offset(tile_run run, int k);
      while (!(check_run == run && check_offset >= k) && run.done_cycle < 0) @(posedge bus.clk);
    endtask

    // Idle, and long enough for the last change to reach a snapshot.
    task settle();
      wait_idle();
      wait_pclk(SNAPSHOT_PCLK + 2);
    endtask

    task run_tile(string name, bit long_tile = 1'b0);
      tile_run run;
      run = queue_tile(name, long_tile);
      wait_done(run);
    endtask

    // RESETS
    // A reset pin never moves on a clock edge, so every flop sees it on a defined side.
    task off_clk_edge();
      @(posedge bus.clk);
      #(clk_period_ns * 0.3ns);
    endtask

    task off_pclk_edge(real delay_ns);
      @(posedge bus.pclk);
      #(delay_ns * 1ns);
    endtask

    function void assert_core_reset();
      bus.rst_n = 1'b0;
      core_epoch++;
    endfunction

    function real min_core_reset_ns();
      real by_clk;
      by_clk = CORE_RESET_CYCLES * clk_period_ns;
      return by_clk > RESET_PCLK * PCLK_PERIOD_NS ? by_clk : RESET_PCLK * PCLK_PERIOD_NS;
    endfunction

    task core_reset(real length_ns);
      assert_core_reset();
      #(length_ns * 1ns);
      bus.rst_n = 1'b1;
    endtask

    task apb_reset(real length_ns);
      bus.presetn = 1'b0;
      #(length_ns * 1ns);
      bus.presetn = 1'b1;
    endtask

    // APB
    function string register_name(logic [11:0] addr);
      case (addr)
        REG_ID:           return "ID";
        REG_STATUS:       return "STATUS";
        REG_CLEAR:        return "CLEAR";
        REG_TILES:        return "TILES";
        REG_DUPLICATES:   return "DUPLICATES";
        REG_DROPS:        return "DROPS";
        REG_TILE_CYCLES:  return "TILE_CYCLES";
        REG_QUERY_CYCLES: return "QUERY_CYCLES";
        REG_LOAD:         return "LOAD";
        REG_PAIRS:        return "PAIRS";
        REG_SCRATCH:      return "SCRATCH";
        default:          return $sformatf("0x%03h", addr);
      endcase
    endfunction

    function void apb_post(bit write, logic [11:0] addr, logic [31:0] data);
      apb_req_write.push_back(write);
      apb_req_addr.push_back(addr);
      apb_req_data.push_back(data);
    endfunction

    // Collects the next response and applies the rules that hold for every access.
    task apb_collect(input bit write, input logic [11:0] addr, output logic [31:0] rdata,
                     output logic error, output int waits);
      int elapsed;
      bit reset_seen;
      elapsed = 0;
      while (apb_rsp_data.size() == 0) begin
        @(posedge bus.pclk);
        elapsed++;
        if (elapsed > APB_LIMIT_PCLK) begin
          report_error($sformatf("APB %s of %s has not completed in %0d pclk cycles",
                                 write ? "write" : "read", register_name(addr), APB_LIMIT_PCLK));
          finish_bench();
        end
      end
      rdata = apb_rsp_data.pop_front();
      error = apb_rsp_error.pop_front();
      waits = apb_rsp_waits.pop_front();
      reset_seen = apb_rsp_reset.pop_front();
      if (!write && error && rdata != '0) begin
        report_error($sformatf("read of %s completes with pslverr and data 0x%08h, not 0", register_name(addr), rdata));
      end
      if (waits != 0 && !reset_seen && !(write && addr == REG_CLEAR)) begin
        report_error($sformatf("APB %s of %s took %0d wait states", write ? "write" : "read", register_name(addr), waits));
      end
    endtask

    task apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                    output logic [31:0] rdata, output logic error, output int waits);
      apb_post(write, addr, wdata);
      apb_collect(write, addr, rdata, error, waits);
    endtask

    task read_register(input logic [11:0] addr, output logic [31:0] value);
      logic error;
      int waits;
      apb_access(1'b0, addr, '0, value, error, waits);
      if (error) report_error($sformatf("read of %s completes with pslverr", register_name(addr)));
    endtask

    task expect_register(logic [11:0] addr, logic [31:0] expected, string when);
      logic [31:0] value;
      read_register(addr, value);
      if (value != expected) begin
        report_error($sformatf("%s reads 0x%08h, expected 0x%08h %s", register_name(addr), value, expected, when));
      end
    endtask

    task write_register(logic [11:0] addr, logic [31:0] data, bit expect_error = 1'b0);
      logic [31:0] rdata;
      logic error;
      int waits;
      apb_access(1'b1, addr, data, rdata, error, waits);
      if (error != expect_error) begin
        report_error($sformatf("write of 0x%08h to %s completes with pslverr %0b, expected %0b",
                               data, register_name(addr), error, expect_error));
      end
    endtask

    task expect_error_read(logic [11:0] addr);
      logic [31:0] value;
      logic error;
      int waits;
      apb_access(1'b0, addr, '0, value, error, waits);
      if (!error) report_error($sformatf("read of %s completes without pslverr", register_name(addr)));
    endtask

    // STATUS reads that hold at any time: nothing but CORE_RESET without a snapshot.
    task read_status(output logic [31:0] status);
      read_register(REG_STATUS, status);
      if (!status[STATUS_VALID] && status[29:0] != '0) begin
        report_error($sformatf("STATUS 0x%08h shows core bits without VALID", status));
      end
      if (status[STATUS_CORE_RESET] && status[STATUS_VALID]) begin
        report_error($sformatf("STATUS 0x%08h shows VALID with CORE_RESET", status));
      end
      if (status[29:9] != '0 || status[7:3] != '0) begin
        report_error($sformatf("STATUS 0x%08h has unused bits set", status));
      end
    endtask

    // Polls STATUS until a snapshot has arrived, at most limit pclk cycles after now.
    task wait_valid(int limit, string when);
      logic [31:0] status;
      longint start;
      start = pcycle;
      status = '0;
      while (!status[STATUS_VALID]) begin
        read_status(status);
        if (!status[STATUS_VALID] && pcycle - start > longint'(limit)) begin
          report_error($sformatf("STATUS.VALID still 0 %0d pclk cycles %s", pcycle - start, when));
          return;
        end
      end
    endtask

    // REGISTER CHECKS
    // Needs a settled block: every register against the bench's own count.
    task check_registers(string when);
      logic [31:0] status;
      logic [31:0] expected;
      logic [31:0] tile_cycles;
      logic [31:0] query_cycles;

      expected = '0;
      expected[STATUS_VALID] = 1'b1;
      expected[STATUS_SPLIT] = exp_split;
      expected[STATUS_OVERFLOW] = exp_overflow;
      expected[STATUS_LONG] = exp_long;
      read_status(status);
      if (status != expected) begin
        report_error($sformatf("STATUS reads 0x%08h, expected 0x%08h %s", status, expected, when));
      end
      expect_register(REG_TILES, exp_tiles[31:0], when);
      expect_register(REG_DUPLICATES, exp_duplicates[31:0], when);
      expect_register(REG_DROPS, exp_drops[31:0], when);
      expect_register(REG_LOAD, exp_load, when);
      expect_register(REG_PAIRS, exp_pairs, when);

      read_register(REG_TILE_CYCLES, tile_cycles);
      read_register(REG_QUERY_CYCLES, query_cycles);
      if (exp_tiles == 0) begin
        if (tile_cycles != 0 || query_cycles != 0) begin
          report_error($sformatf("TILE_CYCLES %0d and QUERY_CYCLES %0d are not 0 with no tile done %s",
                                 tile_cycles, query_cycles, when));
        end
      end else begin
        if (longint'(tile_cycles) != exp_tile_cycles) begin
          report_error($sformatf("TILE_CYCLES reads %0d, the bench counts %0d %s", tile_cycles, exp_tile_cycles, when));
        end
        if (longint'(query_cycles) > exp_query_span + QUERY_SPAN_SLACK) begin
          report_error($sformatf("QUERY_CYCLES reads %0d, more than the %0d cycles from the last voxel to tile-last %s",
                                 query_cycles, exp_query_span, when));
        end
        if (query_cycles == 0 || longint'(query_cycles) < exp_query_floor) begin
          report_error($sformatf("QUERY_CYCLES reads %0d, fewer than the %0d windows that the busiest owner reads %s",
                                 query_cycles, exp_query_floor, when));
        end
      end
    endtask

    function void expect_cleared(logic [31:0] bits);
      if (bits[0]) exp_split = 1'b0;
      if (bits[1]) exp_overflow = 1'b0;
      if (bits[2]) exp_long = 1'b0;
      if (bits[8]) begin
        exp_duplicates = 0;
        exp_drops = 0;
      end
    endfunction

    task clear_and_check(logic [31:0] bits, string when);
      write_register(REG_CLEAR, bits);
      expect_cleared(bits);
      wait_pclk(CLEAR_ACT_PCLK + SNAPSHOT_PCLK + 2);
      check_registers(when);
    endtask

    // Two CLEAR writes back to back: the second waits while the first crosses.
    task clear_twice(logic [31:0] first, logic [31:0] second, string when);
      logic [31:0] rdata;
      logic error;
      int waits;
      apb_post(1'b1, REG_CLEAR, first);
      apb_post(1'b1, REG_CLEAR, second);
      apb_collect(1'b1, REG_CLEAR, rdata, error, waits);
      if (error) report_error($sformatf("first of two CLEAR writes completes with pslverr %s", when));
      apb_collect(1'b1, REG_CLEAR, rdata, error, waits);
      if (error) report_error($sformatf("second of two CLEAR writes completes with pslverr %s", when));
      if (waits == 0) report_error($sformatf("a CLEAR write during a CLEAR completes without a wait state %s", when));
      $display("INFO second CLEAR write waited %0d pclk cycles", waits);
      expect_cleared(first | second);
      wait_pclk(CLEAR_ACT_PCLK + SNAPSHOT_PCLK + 2);
      check_registers(when);
    endtask

    // THROUGHPUT
    // Reads the last tile's cycles and load, checks them against the model, and holds a
    // full tile within the stated load to the cycle target.
    task measure_tile(input tile_run run, output longint tile_cycles, output real queries_per_cycle,
                      output bit in_target);
      logic [31:0] query_cycles;
      logic [31:0] load;
      logic [31:0] register_cycles;
      int heaviest;

      read_register(REG_QUERY_CYCLES, query_cycles);
      read_register(REG_LOAD, load);
      read_register(REG_TILE_CYCLES, register_cycles);
      tile_cycles = run.cycles();
      queries_per_cycle = query_cycles == 0 ? 0.0 : 26.0 * run.tc.voxels / real'(query_cycles);
      heaviest = int'(load[10:0]);
      if (load != run.tc.load_word()) begin
        report_error($sformatf("tile %s: LOAD reads 0x%08h, the model's heaviest list is %0d entries in slice %0d",
                               run.tc.name, load, run.tc.load_entries, run.tc.load_slice));
      end
      in_target = run.tc.voxels == TILE_VOXELS && heaviest <= RATE_TARGET_LOAD && run.tc.hit_rate() <= 0.5;
      $display("INFO tile %s: %0d cycles (TILE_CYCLES %0d), QUERY_CYCLES %0d, %0.2f queries per cycle, heaviest list %0d, hit rate %0.3f",
               run.tc.name, tile_cycles, register_cycles, query_cycles, queries_per_cycle, heaviest, run.tc.hit_rate());
      if (run.tc.voxels == TILE_VOXELS && heaviest <= CYCLE_TARGET_LOAD && run.tc.hit_rate() <= 0.5
          && tile_cycles > FULL_TILE_CYCLES) begin
        report_error($sformatf("tile %s takes %0d cycles, over the target of %0d", run.tc.name, tile_cycles, FULL_TILE_CYCLES));
      end
      if (in_target && queries_per_cycle < MIN_QUERIES_PER_CYCLE) begin
        report_error($sformatf("tile %s sustains %0.2f queries per cycle, under the target of %0.1f",
                               run.tc.name, queries_per_cycle, MIN_QUERIES_PER_CYCLE));
      end
    endtask

    function void print_figures(tile_run run, longint tile_cycles, real queries_per_cycle, bit in_target);
      if (in_target) begin
        $display("FIGURE tile_cycles %0d", tile_cycles);
        $display("FIGURE queries_per_cycle %0.3f", queries_per_cycle);
        $display("FIGURE heaviest_slice %0d", run.tc.load_entries);
        $display("FIGURE hit_rate %0.3f", run.tc.hit_rate());
      end else begin
        $display("FIGURE heavy_tile_cycles %0d", tile_cycles);
        $display("FIGURE heavy_queries_per_cycle %0.3f", queries_per_cycle);
        $display("FIGURE heavy_slice %0d", run.tc.load_entries);
      end
    endfunction

    // START
    // Both resets are low from time 0. A tile named here is queued during the reset,
    // so that its first voxel is offered in the first cycle after the release.
    task start_bench(string first_tile = "");
      wait_pclk(RESET_PCLK + 4);
      off_pclk_edge(2.5);
      bus.presetn = 1'b1;
      if (first_tile != "") void'(queue_tile(first_tile));
      off_clk_edge();
      bus.rst_n = 1'b1;
      wait_valid(4 * SNAPSHOT_PCLK, "after the first release");
    endtask

    // Checks that follow a core reset: CORE_RESET until a snapshot, then a snapshot soon.
    // After presetn as well, STATUS starts from its reset value instead.
    task after_core_reset(string when, bit apb_also = 1'b0);
      logic [31:0] status;
      read_status(status);
      if (!apb_also && !status[STATUS_CORE_RESET] && !status[STATUS_VALID]) begin
        report_error($sformatf("STATUS 0x%08h right after the release of rst_n shows neither CORE_RESET nor VALID %s",
                               status, when));
      end
      wait_valid(2 * SNAPSHOT_PCLK, when);
    endtask
  endclass

endpackage
