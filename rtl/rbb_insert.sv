// Insert engine: queue, window read, slot choice and list append, equal to inserting in index order.
module rbb_insert
  import rbb_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,

  // INSERT REQUESTS
  input  logic             ins_valid,
  input  logic [20:0]      ins_coord,
  input  logic [11:0]      ins_index,
  input  logic [7:0]       ins_window,
  output logic             ins_credit,

  // SEQUENCER AND STATUS
  input  logic             clear,
  input  logic             ingest_end,
  output logic             insert_done,
  output logic [10:0]      list_count,
  output logic             dup,
  output logic             drop,

  // HASH TABLE
  input  logic             table_hold,
  output logic [3:0]       table_ce,
  output logic             table_we,
  output logic [7:0]       table_addr,
  output logic [33:0]      table_wdata,
  input  logic [135:0]     table_window,
  output logic             overflow_set,
  output logic [7:0]       overflow_row,
  output logic             pending,
  output logic             inflight,

  // COORDINATE LIST
  output logic             list_we,
  output logic [9:0]       list_entry,
  output logic [32:0]      list_wdata
);

  localparam int QW = $clog2(INS_DEPTH);
  localparam int QC = $clog2(INS_DEPTH + 1);
  localparam logic [QW-1:0] QLAST = QW'(INS_DEPTH - 1);

  function automatic logic [QW-1:0] queue_next(input logic [QW-1:0] slot);
    return (slot == QLAST) ? '0 : slot + 1'b1;
  endfunction

  // INSERT QUEUE
  // An entry stays in the queue until its decision, so a continuing head can be issued again.
  logic [20:0]   queue_coord [INS_DEPTH];
  logic [11:0]   queue_index [INS_DEPTH];
  logic [7:0]    queue_window [INS_DEPTH];
  logic [QW-1:0] queue_wr;
  logic [QW-1:0] queue_head;
  logic [QC-1:0] queue_count;
  logic [QW-1:0] queue_issue;    // next entry to read
  logic [QC-1:0] queue_waiting;  // entries not yet read

  logic [7:0]    issue_window;
  logic          issue;
  logic          hazard;

  assign issue_window = queue_window[queue_issue];

  // PIPELINE STATE
  logic          s_valid;
  logic [7:0]    s_window;
  logic [20:0]   s_coord;
  logic [11:0]   s_index;
  logic          d_valid;
  logic [7:0]    d_window;
  logic [20:0]   d_coord;
  logic [11:0]   d_index;
  logic          w_valid;
  logic [1:0]    w_bank;
  logic [7:0]    w_addr;
  logic [32:0]   w_data;
  logic [9:0]    w_entry;

  // ISSUE
  // Hold a read while an older insert to the same window is undecided, and while the write port is busy.
  assign hazard = (s_valid & (s_window == issue_window)) | (d_valid & (d_window == issue_window));
  assign issue = (queue_waiting != '0) & ~table_hold & ~w_valid & ~hazard;

  // DECISION
  // The entry in the decision stage is always the queue head, and it carries its own copy of the key.
  logic [3:0]  slot_valid;
  logic [3:0]  slot_match;
  logic [1:0]  first_empty;
  logic        list_full;
  logic        decide_drop;
  logic        decide_dup;
  logic        decide_write;
  logic        decide_next;
  logic        pop;

  assign list_full = list_count == 11'(LIST_ENTRIES);

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      slot_valid[j] = table_window[34*j + 33];
      slot_match[j] = table_window[34*j + 33] & (table_window[34*j + 12 +: 21] == d_coord);
    end
  end

  always_comb begin
    first_empty = 2'd3;
    for (int j = 2; j >= 0; j--) begin
      if (!slot_valid[j]) begin
        first_empty = 2'(j);
      end
    end
  end

  assign decide_drop = d_valid & list_full;
  assign decide_dup = d_valid & ~list_full & (|slot_match);
  assign decide_write = d_valid & ~list_full & ~(|slot_match) & ~(&slot_valid);
  assign decide_next = d_valid & ~list_full & ~(|slot_match) & (&slot_valid);
  assign pop = decide_drop | decide_dup | decide_write;

  // QUEUE POINTERS
  // A head that moves on to the next window squashes every younger read, which then issue again.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_wr <= '0;
      queue_head <= '0;
      queue_count <= '0;
      queue_issue <= '0;
      queue_waiting <= '0;
    end else begin
      if (ins_valid) begin
        queue_wr <= queue_next(queue_wr);
      end
      if (pop) begin
        queue_head <= queue_next(queue_head);
      end
      if (ins_valid & ~pop) begin
        queue_count <= queue_count + 1'b1;
      end else if (pop & ~ins_valid) begin
        queue_count <= queue_count - 1'b1;
      end
      if (decide_next) begin
        queue_issue <= queue_head;
        queue_waiting <= queue_count + QC'(ins_valid);
      end else begin
        if (issue) begin
          queue_issue <= queue_next(queue_issue);
        end
        if (ins_valid & ~issue) begin
          queue_waiting <= queue_waiting + 1'b1;
        end else if (issue & ~ins_valid) begin
          queue_waiting <= queue_waiting - 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ins_valid) begin
      queue_coord[queue_wr] <= ins_coord;
      queue_index[queue_wr] <= ins_index;
      queue_window[queue_wr] <= ins_window;
    end
    if (decide_next) begin
      queue_window[queue_head] <= queue_window[queue_head] + 8'd1;
    end
  end

  // READ STAGES
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s_valid <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      s_valid <= issue & ~decide_next;
      d_valid <= s_valid & ~decide_next;
    end
  end

  always_ff @(posedge clk) begin
    s_window <= issue_window;
    s_coord <= queue_coord[queue_issue];
    s_index <= queue_index[queue_issue];
    d_window <= s_window;
    d_coord <= s_coord;
    d_index <= s_index;
  end

  // WRITE STAGE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= decide_write;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_write) begin
      w_bank <= first_empty;
      w_addr <= d_window;
      w_data <= {d_coord, d_index};
      w_entry <= list_count[9:0];
    end
  end

  // LIST COUNT AND STATUS
  logic ingest_seen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      list_count <= '0;
      ingest_seen <= 1'b0;
      insert_done <= 1'b0;
      ins_credit <= 1'b0;
      dup <= 1'b0;
      drop <= 1'b0;
    end else begin
      if (clear) begin
        list_count <= '0;
      end else if (decide_write) begin
        list_count <= list_count + 11'd1;
      end
      if (clear) begin
        ingest_seen <= 1'b0;
      end else if (ingest_end) begin
        ingest_seen <= 1'b1;
      end
      insert_done <= ingest_seen & ~clear & (queue_count == '0) & ~w_valid;
      ins_credit <= pop;
      dup <= decide_dup;
      drop <= decide_drop;
    end
  end

  // TABLE AND LIST PORTS
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      table_ce[b] = issue | (w_valid & (w_bank == 2'(b)));
    end
  end

  assign table_we = w_valid;
  assign table_addr = w_valid ? w_addr : issue_window;
  assign table_wdata = {1'b1, w_data};
  assign overflow_set = decide_next;
  assign overflow_row = d_window;

  assign list_we = w_valid;
  assign list_entry = w_entry;
  assign list_wdata = w_data;

  assign pending = (queue_count != '0) | w_valid;
  assign inflight = s_valid | d_valid | w_valid;

endmodule
