// Self-checking testbench of one slice at its own ports, against the reference model's slice cases.
module rbb_slice_tb;
  import rbb_pkg::*;

  // BENCH SETTINGS
  localparam int MARKERS = 8;                   // one end-of-offset marker from each generator
  localparam int SETTLE = 8;                    // cycles from a seq_ pulse to reading a status level
  localparam int CLEAR_LIMIT = 300;
  localparam int INSERT_LIMIT = 4000;
  localparam int ROW_LIMIT = 4000;              // cycles without a row while one is due
  localparam int IDLE_CYCLES = 4;               // quiet cycles before a lone query
  localparam int ERRORS_SHOWN = 25;
  localparam int MARKER_DEST = 8;               // the case files' destination of a marker

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [7:0]   scan_out;
  logic [255:0] ft_in = '0;
  logic [255:0] ft_out;
  logic         ins_valid = 1'b0;
  logic [20:0]  ins_coord = '0;
  logic [11:0]  ins_index = '0;
  logic [7:0]   ins_window = '0;
  logic         ins_credit;
  logic         seq_clear = 1'b0;
  logic         seq_ingest_end = 1'b0;
  logic         seq_query_start = 1'b0;
  logic         st_clear_done;
  logic         st_insert_done;
  logic         st_probe_done;
  logic [10:0]  st_count;
  logic         st_dup;
  logic         st_drop;
  logic         qo_valid;
  logic         qo_marker;
  logic [2:0]   qo_dest;
  logic [37:0]  qo_data;
  logic [7:0]   qo_credit = '0;
  logic         qi_valid = 1'b0;
  logic         qi_marker = 1'b0;
  logic [37:0]  qi_data = '0;
  logic         qi_credit;
  logic         dr_valid;
  logic         dr_ready = 1'b0;
  logic [95:0]  dr_data;
  logic [3:0]   dr_lanes;
  logic [4:0]   dr_offset;
  logic         dr_last;

  rbb_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out),
    .ft_in           (ft_in),
    .ft_out          (ft_out),
    .ins_valid       (ins_valid),
    .ins_coord       (ins_coord),
    .ins_index       (ins_index),
    .ins_window      (ins_window),
    .ins_credit      (ins_credit),
    .seq_clear       (seq_clear),
    .seq_ingest_end  (seq_ingest_end),
    .seq_query_start (seq_query_start),
    .st_clear_done   (st_clear_done),
    .st_insert_done  (st_insert_done),
    .st_probe_done   (st_probe_done),
    .st_count        (st_count),
    .st_dup          (st_dup),
    .st_drop         (st_drop),
    .qo_valid        (qo_valid),
    .qo_marker       (qo_marker),
    .qo_dest         (qo_dest),
    .qo_data         (qo_data),
    .qo_credit       (qo_credit),
    .qi_valid        (qi_valid),
    .qi_marker       (qi_marker),
    .qi_data         (qi_data),
    .qi_credit       (qi_credit),
    .dr_valid        (dr_valid),
    .dr_ready        (dr_ready),
    .dr_data         (dr_data),
    .dr_lanes        (dr_lanes),
    .dr_offset       (dr_offset),
    .dr_last         (dr_last)
  );

  // CLOCK
  real clk_period_ns = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns * 0.5ns);
      clk = ~clk;
    end
  end

  // REPORTING
  string test = "traffic";
  int errors = 0;
  longint cycle = 0;
  longint cycle_limit = 100000;

  function void report_error(string text);
    errors++;
    if (errors <= ERRORS_SHOWN) $display("ERROR cycle %0d: %s", cycle, text);
    if (errors == ERRORS_SHOWN) $display("ERROR later errors are counted, not shown");
  endfunction

  // CASE
  // One slice case of tests/cases/NAME.slice, written by tests/gen_cases.py from the model.
  string case_name;
  int case_entries;
  int case_duplicates;
  int case_drops;
  bit generator_complete;
  logic [20:0] insert_coord[$];
  logic [11:0] insert_index[$];
  logic [7:0]  insert_window[$];
  int          generator_offset[$];
  int          generator_dest[$];
  logic [20:0] generator_coord[$];
  logic [11:0] generator_index[$];
  int          received_offset[$];
  int          received_source[$];
  logic [20:0] received_coord[$];
  logic [11:0] received_index[$];
  bit          received_hit[$];
  logic [11:0] received_input[$];
  int          received_windows[$];

  // A $fscanf in a loop condition is not run again by the simulator, so each stands as a statement.
  function bit read_case(string name);
    int fd;
    int count;
    int header[8];
    int offset;
    int number;
    int windows;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] third;
    string comment;

    case_name = name;
    insert_coord.delete();
    insert_index.delete();
    insert_window.delete();
    generator_offset.delete();
    generator_dest.delete();
    generator_coord.delete();
    generator_index.delete();
    received_offset.delete();
    received_source.delete();
    received_coord.delete();
    received_index.delete();
    received_hit.delete();
    received_input.delete();
    received_windows.delete();

    fd = $fopen({"tests/cases/", name, ".slice"}, "r");
    if (fd == 0) return 0;
    count = $fgets(comment, fd);
    for (int i = 0; i < 8; i++) begin
      count = $fscanf(fd, "%d", header[i]);
      if (count != 1) return 0;
    end
    case_entries = header[2];
    case_duplicates = header[3];
    case_drops = header[4];
    generator_complete = header[6] != 0;

    for (int i = 0; i < header[1]; i++) begin
      count = $fscanf(fd, "%h %h %h", first, second, third);
      if (count != 3) return 0;
      insert_coord.push_back(first[20:0]);
      insert_index.push_back(second[11:0]);
      insert_window.push_back(third[7:0]);
    end
    for (int i = 0; i < header[5]; i++) begin
      count = $fscanf(fd, "%d %d %h %h", offset, number, first, second);
      if (count != 4) return 0;
      generator_offset.push_back(offset);
      generator_dest.push_back(number);
      generator_coord.push_back(first[20:0]);
      generator_index.push_back(second[11:0]);
    end
    for (int i = 0; i < header[7]; i++) begin
      count = $fscanf(fd, "%d %d %h %h", offset, number, first, second);
      if (count != 4) return 0;
      received_offset.push_back(offset);
      received_source.push_back(number);
      received_coord.push_back(first[20:0]);
      received_index.push_back(second[11:0]);
      count = $fscanf(fd, "%d %h %d", number, third, windows);
      if (count != 3) return 0;
      received_hit.push_back(number != 0);
      received_input.push_back(third[11:0]);
      received_windows.push_back(windows);
    end
    $fclose(fd);
    return 1;
  endfunction

  // RESET
  // Outputs are judged once rst_n has been low for three edges, since the slice registers it once more.
  int reset_edges = 0;
  bit judging = 1'b0;

  function void track_reset();
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges >= 3) judging = 1'b1;
    end else begin
      reset_edges = 0;
    end
  endfunction

  function void check_known();
    if (!judging) return;
    if ($isunknown({ins_credit, st_clear_done, st_insert_done, st_probe_done, st_count, st_dup, st_drop,
                    qo_valid, qi_credit, dr_valid})) begin
      report_error("a control output of the slice is unknown");
    end
    if (qo_valid && $isunknown({qo_marker, qo_dest, qo_data})) report_error("qo_ carries unknown bits");
    if (dr_valid && $isunknown({dr_data, dr_lanes, dr_offset, dr_last})) report_error("dr_ carries unknown bits");
  endfunction

  // FEATURE BUS
  logic [255:0] ft_previous;
  int ft_edges = 0;

  function void drive_features();
    logic [255:0] next;
    if (ft_edges >= 1 && ft_out !== ft_previous) begin
      report_error($sformatf("ft_out differs from ft_in of one cycle before in %0d bits", $countones(ft_out ^ ft_previous)));
    end
    ft_previous = ft_in;
    if (ft_edges < 1) ft_edges++;
    for (int i = 0; i < 8; i++) next[32 * i +: 32] = $urandom;
    ft_in <= next;
  endfunction

  // LIST COUNT
  logic [10:0] count_before = '0;
  longint first_entry_edge = 0;                 // edge at which st_count showed the first entry
  longint last_entry_edge = 0;                  // and the case's last

  function void track_count();
    if (!rst_n) begin
      count_before = '0;
      return;
    end
    if (st_count != count_before && st_count == 11'd1) first_entry_edge = cycle;
    if (st_count != count_before && st_count == 11'(case_entries)) last_entry_edge = cycle;
    count_before = st_count;
  endfunction

  // INSERT BUS
  int insert_next = 0;
  int insert_sent = 0;
  int insert_credits = INS_DEPTH;
  int insert_gap = 0;                           // chance of an idle cycle before each insert, in percent
  int duplicates_seen = 0;
  int drops_seen = 0;

  function void drive_inserts();
    if (!rst_n) begin
      insert_credits = INS_DEPTH;
      ins_valid <= 1'b0;
      return;
    end
    if (ins_credit) insert_credits++;
    if (st_dup) duplicates_seen++;
    if (st_drop) drops_seen++;
    if (insert_credits > INS_DEPTH) report_error("ins_credit returns more credits than the insert queue holds");
    ins_valid <= 1'b0;
    if (insert_next < insert_sent && insert_credits > 0 && $urandom_range(99) >= insert_gap) begin
      ins_valid <= 1'b1;
      ins_coord <= insert_coord[insert_next];
      ins_index <= insert_index[insert_next];
      ins_window <= insert_window[insert_next];
      insert_credits--;
      insert_next++;
    end
  endfunction

  // GENERATOR OUTPUT
  // Credits come back after a random delay, or not at all while the generator is held.
  int generator_next = 0;
  bit generator_credits = 1'b1;
  int credit_limit = 0;                         // outputs whose credits come back, 0 for all
  int credit_delay = 6;                         // longest wait before a credit comes back
  int credit_hold = 0;                          // cycles for which each owner in turn gets none back
  longint credit_due[$];
  int credit_dest[$];
  int owner_credits[SLICES];                    // credits that the generator holds, by the bench's count

  function void return_credit(int dest);
    credit_due.push_back(cycle + longint'($urandom_range(credit_delay, 1)));
    credit_dest.push_back(dest);
  endfunction

  // A query takes a credit of its owner and a marker one of every owner, and none may be sent without.
  function void take_credits();
    string kind;
    kind = "query";
    if (qo_marker) kind = "marker";
    for (int d = 0; d < SLICES; d++) begin
      if (qo_marker || qo_dest == 3'(d)) begin
        if (owner_credits[d] == 0) begin
          report_error($sformatf("case %s: the generator sends a %s with no credit of owner %0d left", case_name, kind, d));
        end else begin
          owner_credits[d]--;
        end
      end
    end
  endfunction

  // At most one pulse per owner a cycle; a later return waits its turn, as do the returns of an
  // owner that is held, the way a full queue of one owner holds its credits in the crossbar.
  function void drive_credits();
    logic [7:0] pulses;
    int held;
    int i;
    pulses = '0;
    held = credit_hold == 0 ? SLICES : int'((cycle / credit_hold) % SLICES);
    i = 0;
    while (i < credit_due.size()) begin
      if (credit_due[i] <= cycle && !pulses[credit_dest[i]] && credit_dest[i] != held) begin
        pulses[credit_dest[i]] = 1'b1;
        credit_due.delete(i);
        credit_dest.delete(i);
      end else begin
        i++;
      end
    end
    for (int d = 0; d < SLICES; d++) begin
      if (pulses[d]) owner_credits[d]++;
    end
    qo_credit <= pulses;
  endfunction

  function void check_generator();
    int k;
    logic [37:0] expected;
    if (!rst_n) begin
      credit_due.delete();
      credit_dest.delete();
      foreach (owner_credits[d]) owner_credits[d] = VOQ_DEPTH;
      qo_credit <= '0;
      return;
    end
    if (judging && qo_valid) begin
      take_credits();
      if (generator_next >= generator_offset.size()) begin
        report_error($sformatf("case %s: the generator sends more than the model's %0d queries and markers",
                               case_name, generator_offset.size()));
      end else begin
        k = generator_offset[generator_next];
        if (generator_dest[generator_next] == MARKER_DEST) begin
          expected = {33'd0, 5'(k)};
          if (!qo_marker || qo_dest != 3'd0 || qo_data != expected) begin
            report_error($sformatf("case %s offset %0d: generator sends marker %0b dest %0d data 0x%010h, expected the marker 0x%010h",
                                   case_name, k, qo_marker, qo_dest, qo_data, expected));
          end
        end else begin
          expected = {generator_coord[generator_next], generator_index[generator_next], 5'(k)};
          if (qo_marker || qo_dest != 3'(generator_dest[generator_next]) || qo_data != expected) begin
            report_error($sformatf("case %s offset %0d: generator sends marker %0b dest %0d data 0x%010h, expected dest %0d data 0x%010h",
                                   case_name, k, qo_marker, qo_dest, qo_data, generator_dest[generator_next], expected));
          end
        end
        generator_next++;
      end
      if (generator_credits && (credit_limit == 0 || generator_next <= credit_limit)) begin
        if (qo_marker) begin
          for (int d = 0; d < SLICES; d++) return_credit(d);
        end else begin
          return_credit(int'(qo_dest));
        end
      end
    end
    drive_credits();
  endfunction

  // PROBE INPUT
  // The bench stands for the crossbar output of this owner: queries and markers in the order queued.
  bit          send_marker[$];
  logic [37:0] send_data[$];
  bit          send_measured[$];
  int          probe_credits = PQ_DEPTH;
  int          query_gap = 0;
  longint      measured_edge = 0;              // edge at which the slice took the last lone query

  function void drive_queries();
    if (!rst_n) begin
      probe_credits = PQ_DEPTH;
      send_marker.delete();
      send_data.delete();
      send_measured.delete();
      qi_valid <= 1'b0;
      qi_marker <= 1'b0;
      return;
    end
    if (qi_credit) probe_credits++;
    if (probe_credits > PQ_DEPTH) report_error("qi_credit returns more credits than the probe queue holds");
    qi_valid <= 1'b0;
    qi_marker <= 1'b0;
    if (send_data.size() != 0 && probe_credits > 0 && $urandom_range(99) >= query_gap) begin
      qi_valid <= 1'b1;
      qi_marker <= send_marker[0];
      qi_data <= send_data[0];
      if (send_measured[0]) measured_edge = cycle + 1;
      void'(send_marker.pop_front());
      void'(send_data.pop_front());
      void'(send_measured.pop_front());
      probe_credits--;
    end
  endfunction

  // DRAIN PORT
  // Every row must carry the offset being drained, four pairs unless it is the offset's last,
  // and the model's pairs in the order that their queries were sent. With no row, the port
  // keeps the last row taken, or 0 after reset. The bench takes a row as the merge does:
  // dr_ready for one cycle after dr_valid is seen, at most every third cycle. Expected pairs
  // are queued offset by offset, the order in which rows must leave.
  logic [23:0] expected_pair[$];
  int          expected_offset[$];
  int          drain_offset = 0;
  int          closes = 0;                     // dr_last rows taken since the last query start
  int          drain_percent = 100;
  bit          row_seen = 1'b0;
  longint      row_first_edge = 0;
  longint      close_first_edge = 0;
  bit          row_held = 1'b0;
  logic [105:0] row_word;
  logic [105:0] idle_word = '0;                // the drain fields while dr_valid is 0
  bit          idle_reported = 1'b0;
  bit          ready_before = 1'b0;

  function bit pair_due();
    return expected_pair.size() != 0 && expected_offset[0] == drain_offset;
  endfunction

  function void take_row();
    int count;
    int missing;
    logic [23:0] pair;
    count = 0;
    if (dr_offset != 5'(drain_offset)) begin
      report_error($sformatf("case %s: a row leaves with dr_offset %0d while offset %0d drains", case_name, dr_offset, drain_offset));
    end
    case (dr_lanes)
      4'b0000: count = 0;
      4'b0001: count = 1;
      4'b0011: count = 2;
      4'b0111: count = 3;
      4'b1111: count = 4;
      default: report_error($sformatf("case %s offset %0d: dr_lanes 0x%h are not lanes 0 to n-1", case_name, drain_offset, dr_lanes));
    endcase
    if (!dr_last && count != 4) begin
      report_error($sformatf("case %s offset %0d: a row that is not the offset's last carries %0d pairs", case_name, drain_offset, count));
    end
    for (int lane = 0; lane < 4; lane++) begin
      pair = dr_data[24 * lane +: 24];
      if (lane >= count) begin
        if (pair != '0) report_error($sformatf("case %s offset %0d: lane %0d without a pair reads 0x%06h", case_name, drain_offset, lane, pair));
      end else if (!pair_due()) begin
        report_error($sformatf("case %s offset %0d: pair 0x%06h is beyond the model's pairs", case_name, drain_offset, pair));
      end else begin
        if (pair != expected_pair[0]) begin
          report_error($sformatf("case %s offset %0d: pair 0x%06h, expected 0x%06h", case_name, drain_offset, pair, expected_pair[0]));
        end
        void'(expected_pair.pop_front());
        void'(expected_offset.pop_front());
      end
    end
    if (dr_last) begin
      missing = 0;
      while (pair_due()) begin
        void'(expected_pair.pop_front());
        void'(expected_offset.pop_front());
        missing++;
      end
      if (missing != 0) begin
        report_error($sformatf("case %s offset %0d: the last row leaves with %0d pairs of the model missing", case_name, drain_offset, missing));
      end
      close_first_edge = row_first_edge;
      drain_offset = drain_offset == OFFSETS - 1 ? 0 : drain_offset + 1;
      closes++;
    end
  endfunction

  function void check_drain();
    bit ready_now;
    if (!rst_n) begin
      row_seen = 1'b0;
      row_held = 1'b0;
      ready_before = 1'b0;
      idle_word = '0;
      idle_reported = 1'b0;
      dr_ready <= 1'b0;
      return;
    end
    if (!judging) return;
    ready_now = dr_ready;
    if (row_held && !(dr_valid && {dr_data, dr_lanes, dr_offset, dr_last} == row_word)) begin
      report_error("dr_valid or a drain field changed before dr_ready took the row");
    end
    if (!dr_valid && {dr_data, dr_lanes, dr_offset, dr_last} !== idle_word && !idle_reported) begin
      idle_reported = 1'b1;
      report_error($sformatf("with dr_valid 0 the drain port shows offset %0d, last %b, lanes 0x%h, not the last row taken (offset %0d) nor 0 after reset",
                             dr_offset, dr_last, dr_lanes, idle_word[5:1]));
    end
    if (dr_valid && dr_ready) begin
      take_row();
      idle_word = {dr_data, dr_lanes, dr_offset, dr_last};
      idle_reported = 1'b0;
      row_seen = 1'b0;
    end else if (dr_valid && !row_seen) begin
      row_seen = 1'b1;
      row_first_edge = cycle;
    end
    row_held = dr_valid && !dr_ready;
    row_word = {dr_data, dr_lanes, dr_offset, dr_last};
    dr_ready <= dr_valid && !dr_ready && !ready_before && $urandom_range(99) < drain_percent;
    ready_before = ready_now;
  endfunction

  // SEQUENCER PULSES
  localparam int PULSE_NONE = 0;
  localparam int PULSE_CLEAR = 1;
  localparam int PULSE_INGEST_END = 2;
  localparam int PULSE_QUERY_START = 3;

  int pulse_request = PULSE_NONE;
  int clear_age = 0;                            // edges since seq_clear, or since the reset
  int ingest_end_age = -1;                      // edges since seq_ingest_end, -1 if none since the clear
  int query_start_age = -1;

  function void drive_pulses();
    seq_clear <= pulse_request == PULSE_CLEAR;
    seq_ingest_end <= pulse_request == PULSE_INGEST_END;
    seq_query_start <= pulse_request == PULSE_QUERY_START;
    if (!rst_n || pulse_request == PULSE_CLEAR) begin
      clear_age = 0;
      ingest_end_age = -1;
      query_start_age = -1;
    end else begin
      clear_age++;
      if (ingest_end_age >= 0) ingest_end_age++;
      if (query_start_age >= 0) query_start_age++;
    end
    if (pulse_request == PULSE_INGEST_END) ingest_end_age = 0;
    if (pulse_request == PULSE_QUERY_START) query_start_age = 0;
    pulse_request = PULSE_NONE;
  endfunction

  // STATUS LEVELS
  // A level holds from its rise until a pulse that clears it, which the bench sees three edges
  // after it drives the pulse, since the slice registers the pulse once before use. st_insert_done
  // also needs a seq_ingest_end since the last clear, and a reset counts as a clear.
  localparam int LEVEL_DELAY = 3;

  logic [2:0] levels_before = '0;              // {probe, insert, clear} done at the edge before

  function void check_levels();
    logic [2:0] levels;
    bit cleared;
    bit restarted;
    levels = {st_probe_done === 1'b1, st_insert_done === 1'b1, st_clear_done === 1'b1};
    if (!rst_n || !judging) begin
      levels_before = '0;
      return;
    end
    cleared = clear_age <= LEVEL_DELAY;
    restarted = cleared || (query_start_age >= 0 && query_start_age <= LEVEL_DELAY);
    if (levels[1] && !cleared && ingest_end_age < 0) begin
      report_error($sformatf("case %s: st_insert_done is 1 with no seq_ingest_end since the last clear", case_name));
    end
    if (levels_before[0] && !levels[0] && !cleared) report_error($sformatf("case %s: st_clear_done falls without seq_clear", case_name));
    if (levels_before[1] && !levels[1] && !cleared) report_error($sformatf("case %s: st_insert_done falls without seq_clear", case_name));
    if (levels_before[2] && !levels[2] && !restarted) begin
      report_error($sformatf("case %s: st_probe_done falls without seq_clear or seq_query_start", case_name));
    end
    levels_before = levels;
  endfunction

  // CORE CLOCK EDGE
  always @(posedge clk) begin
    cycle++;
    track_reset();
    check_known();
    check_levels();
    track_count();
    drive_features();
    drive_inserts();
    check_generator();
    drive_queries();
    check_drain();
    drive_pulses();
    if (cycle >= cycle_limit) begin
      report_error($sformatf("watchdog: the run reached its limit of %0d cycles", cycle_limit));
      finish_bench();
    end
  end

  // WAITS
  task wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  // The request is placed between edges, so the clock process takes it at the next edge.
  task pulse(int which);
    @(posedge clk);
    #(clk_period_ns * 0.2ns);
    pulse_request = which;
    wait_clk(2);
  endtask

  localparam int LEVEL_CLEAR = 0;
  localparam int LEVEL_INSERT = 1;

  task wait_level(int which, int limit);
    int waited;
    waited = 0;
    while ((which == LEVEL_CLEAR ? st_clear_done : st_insert_done) !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("case %s: %s has not risen within %0d cycles", case_name,
                               which == LEVEL_CLEAR ? "st_clear_done" : "st_insert_done", limit));
        finish_bench();
      end
    end
  endtask

  task wait_closes(int target);
    int waited;
    int last;
    waited = 0;
    last = closes;
    while (closes < target) begin
      @(posedge clk);
      waited = closes == last ? waited + 1 : 0;
      last = closes;
      if (waited > ROW_LIMIT) begin
        report_error($sformatf("case %s: %0d of %0d offsets closed, and no last row for %0d cycles", case_name, closes, target, ROW_LIMIT));
        finish_bench();
      end
    end
  endtask

  // SEQUENCE
  task core_reset();
    @(posedge clk);
    #(clk_period_ns * 0.3ns);
    rst_n = 1'b0;
    wait_clk(10);
    #(clk_period_ns * 0.3ns);
    rst_n = 1'b1;
  endtask

  task clear_table();
    pulse(PULSE_CLEAR);
    wait_clk(SETTLE);
    if (st_clear_done !== 1'b0 || st_insert_done !== 1'b0) begin
      report_error($sformatf("st_clear_done %b and st_insert_done %b %0d cycles after seq_clear", st_clear_done, st_insert_done, SETTLE));
    end
  endtask

  task ingest();
    insert_next = 0;
    insert_sent = insert_coord.size();
    duplicates_seen = 0;
    drops_seen = 0;
    wait_level(LEVEL_CLEAR, CLEAR_LIMIT);
    while (insert_next < insert_sent) @(posedge clk);
    pulse(PULSE_INGEST_END);
    wait_clk(SETTLE);
    wait_level(LEVEL_INSERT, INSERT_LIMIT);
    if (st_count != 11'(case_entries)) report_error($sformatf("case %s: st_count %0d, the model lists %0d", case_name, st_count, case_entries));
    if (duplicates_seen != case_duplicates || drops_seen != case_drops) begin
      report_error($sformatf("case %s: st_dup %0d and st_drop %0d pulses, the model drops %0d duplicates and %0d overflows",
                             case_name, duplicates_seen, drops_seen, case_duplicates, case_drops));
    end
  endtask

  task start_queries();
    pulse(PULSE_QUERY_START);
    wait_clk(SETTLE);
    if (st_probe_done !== 1'b0) report_error($sformatf("case %s: st_probe_done is %b after seq_query_start", case_name, st_probe_done));
    drain_offset = 0;
    closes = 0;
  endtask

  function void queue_query(int line, bit measured);
    int k;
    k = received_offset[line];
    send_marker.push_back(1'b0);
    send_data.push_back({received_coord[line], received_index[line], 5'(k)});
    send_measured.push_back(measured);
    if (received_hit[line]) begin
      expected_pair.push_back({received_input[line], received_index[line]});
      expected_offset.push_back(k);
    end
  endfunction

  function void queue_marker(int k);
    send_marker.push_back(1'b1);
    send_data.push_back({33'd0, 5'(k)});
    send_measured.push_back(1'b0);
  endfunction

  // The queries of one offset from the eight sources, interleaved at random, each source's
  // marker after its last query. A source's lines stand together in the case file.
  function void queue_offset(int first, int count, int k);
    int next[SLICES];
    int stop[SLICES];
    bit open[SLICES];
    int left;
    int source;
    for (int j = 0; j < SLICES; j++) begin
      next[j] = first + count;
      stop[j] = first + count;
      open[j] = 1'b1;
    end
    for (int i = first + count - 1; i >= first; i--) next[received_source[i]] = i;
    for (int i = first; i < first + count; i++) begin
      if (i + 1 == first + count || received_source[i + 1] != received_source[i]) stop[received_source[i]] = i + 1;
    end
    left = SLICES;
    while (left != 0) begin
      source = $urandom_range(SLICES - 1);
      if (open[source]) begin
        if (next[source] < stop[source]) begin
          queue_query(next[source], 1'b0);
          next[source]++;
        end else begin
          queue_marker(k);
          open[source] = 1'b0;
          left--;
        end
      end
    end
  endfunction

  // LONE QUERIES
  // A query alone in the probe engine reads a window every second cycle, so the time from
  // the query to its offset's last row must be the same for every query once two cycles
  // for each window that the model reads are taken off.
  int     lone_reads[$];
  int     lone_window[$];
  string  lone_case[$];
  longint lone_excess[$];

  task queue_lone(int line, int offsets_before);
    int k;
    k = received_offset[line];
    wait_closes(offsets_before);
    wait_clk(IDLE_CYCLES);
    queue_query(line, 1'b1);
    for (int j = 0; j < MARKERS; j++) queue_marker(k);
    wait_closes(closes + 1);
    lone_case.push_back(case_name);
    lone_window.push_back(int'(rbb_home_window(received_coord[line])));
    lone_reads.push_back(received_windows[line]);
    lone_excess.push_back(close_first_edge - measured_edge - 2 * longint'(received_windows[line]));
  endtask

  function void check_lone_queries();
    int votes[longint];
    longint usual;
    int best;
    best = 0;
    usual = 0;
    foreach (lone_excess[i]) begin
      if (!votes.exists(lone_excess[i])) votes[lone_excess[i]] = 0;
      votes[lone_excess[i]]++;
      if (votes[lone_excess[i]] > best) begin
        best = votes[lone_excess[i]];
        usual = lone_excess[i];
      end
    end
    foreach (lone_excess[i]) begin
      if (lone_excess[i] != usual) begin
        report_error($sformatf("case %s: the lone miss homed on window %0d is %0d cycles off the others, so it reads %0d windows where the model reads %0d",
                               lone_case[i], lone_window[i], lone_excess[i] - usual,
                               longint'(lone_reads[i]) + (lone_excess[i] - usual) / 2, lone_reads[i]));
      end
    end
    $display("INFO %0d lone misses: %0d take 2 cycles a window read plus %0d cycles to their offset's last row",
             lone_excess.size(), best, usual);
  endfunction

  // TILES
  // Offsets 0 to 25 per query start; a lone case goes round again until each query is sent.
  task run_case(string name, bit lone);
    int line;
    int count;
    int rounds;
    if (!read_case(name)) begin
      report_error($sformatf("cannot read tests/cases/%s.slice", name));
      finish_bench();
    end
    generator_next = 0;
    credit_limit = generator_complete ? 0 : generator_offset.size() - SLICES * VOQ_DEPTH;
    expected_pair.delete();
    expected_offset.delete();
    ingest();

    line = 0;
    rounds = 0;
    do begin
      start_queries();
      for (int k = 0; k < OFFSETS; k++) begin
        count = 0;
        while (line + count < received_offset.size() && received_offset[line + count] == k) count++;
        if (lone) begin
          if (count > 1) report_error($sformatf("case %s offset %0d: %0d lone queries in one offset", name, k, count));
          if (count != 0) begin
            queue_lone(line, k);
          end else begin
            for (int j = 0; j < MARKERS; j++) queue_marker(k);
          end
        end else begin
          queue_offset(line, count, k);
        end
        line += count;
      end
      wait_closes(OFFSETS);
      wait_clk(SETTLE);
      if (st_probe_done !== 1'b1) report_error($sformatf("case %s: st_probe_done is %b after the last row of offset 25", name, st_probe_done));
      rounds++;
    end while (line < received_offset.size());

    if (generator_complete) begin
      while (generator_next < generator_offset.size()) @(posedge clk);
    end
    wait_clk(SETTLE);
    if (probe_credits != PQ_DEPTH || insert_credits != INS_DEPTH) begin
      report_error($sformatf("case %s: %0d probe queue and %0d insert credits back at the end, expected %0d and %0d",
                             name, probe_credits, insert_credits, PQ_DEPTH, INS_DEPTH));
    end
    $display("INFO case %s: %0d inserts, %0d queries received in %0d rounds, %0d generator outputs checked",
             name, insert_coord.size(), received_offset.size(), rounds, generator_next);
  endtask

  // INSERT RATE
  // Only inserts that meet in one window are serialised. Inserts to different windows, none of
  // them full, each take one read and one write of the table, so the list grows by an entry
  // every two cycles.
  task check_insert_rate();
    longint span;
    span = last_entry_edge - first_entry_edge;
    $display("INFO case %s: %0d entries listed in %0d cycles after the first", case_name, case_entries, span);
    if (span > 2 * longint'(case_entries - 1)) begin
      report_error($sformatf("case %s: %0d inserts to different windows take %0d cycles after the first, over %0d",
                             case_name, case_entries, span, 2 * (case_entries - 1)));
    end
  endtask

  // TESTS
  task test_traffic();
    core_reset();
    insert_gap = 20;
    query_gap = 20;
    drain_percent = 40;
    run_case("slice_random_1", 1'b0);

    clear_table();
    insert_gap = 0;
    query_gap = 0;
    drain_percent = 100;
    run_case("slice_edges", 1'b0);

    // after a core reset, under heavy back-pressure and with each owner's credits held in turn
    core_reset();
    query_gap = 5;
    drain_percent = 15;
    credit_hold = 40;
    run_case("slice_random_1", 1'b0);
  endtask

  // The generator is held by its credits here, because the full tables would keep it busy
  // for 26,000 queries; its first outputs are still checked.
  task test_windows();
    generator_credits = 1'b0;
    drain_percent = 100;
    core_reset();
    run_case("windows_even", 1'b1);
    core_reset();
    run_case("windows_odd", 1'b1);
    check_lone_queries();
  endtask

  // A burst of inserts, one to each window, then a slice whose windows fill up to four slots,
  // with a query that hits each listed voxel.
  task test_table();
    core_reset();
    insert_gap = 0;
    query_gap = 0;
    drain_percent = 100;
    run_case("slice_stream", 1'b0);
    check_insert_rate();

    clear_table();
    insert_gap = 10;
    query_gap = 10;
    drain_percent = 60;
    run_case("slice_dense", 1'b0);
  endtask

  // The generator walks a full list, which spans all four banks of the coordinate list, through
  // offset 0. Credits come back slowly, so the generator also waits on them.
  task test_walk();
    int waited;
    int last;
    core_reset();
    credit_delay = 30;
    if (!read_case("windows_odd")) begin
      report_error("cannot read tests/cases/windows_odd.slice");
      finish_bench();
    end
    generator_next = 0;
    credit_limit = generator_offset.size() - SLICES * VOQ_DEPTH;
    ingest();
    start_queries();
    waited = 0;
    last = 0;
    while (generator_next < credit_limit && waited <= ROW_LIMIT) begin
      @(posedge clk);
      waited = generator_next == last ? waited + 1 : 0;
      last = generator_next;
    end
    wait_clk(2 * credit_delay);
    if (generator_next < credit_limit) begin
      report_error($sformatf("case %s: the generator stops after %0d of the %0d outputs that its credits allow",
                             case_name, generator_next, credit_limit));
    end
    $display("INFO case %s: %0d generator outputs checked over a list of %0d entries", case_name, generator_next, case_entries);
  endtask

  task finish_bench();
    $display("INFO test %s: %0d clk cycles", test, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  // MAIN
  initial begin
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    void'($urandom(seed));
    case (test)
      "traffic": test_traffic();
      "windows": test_windows();
      "table":   test_table();
      "walk":    test_walk();
      default:   report_error($sformatf("unknown test %s", test));
    endcase
    finish_bench();
  end

endmodule
