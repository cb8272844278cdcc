// Crossbar from the eight query generators to the eight probe queues, with virtual output queues.
module rbb_xbar
  import rbb_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [7:0]       qo_valid,
  input  logic [7:0]       qo_marker,
  input  logic [7:0][2:0]  qo_dest,
  input  logic [7:0][37:0] qo_data,
  output logic [7:0][7:0]  qo_credit,    // [input][owner]

  output logic [7:0]       qi_valid,
  output logic [7:0]       qi_marker,
  output logic [7:0][37:0] qi_data,
  input  logic [7:0]       qi_credit
);

  localparam int PTR_W       = $clog2(VOQ_DEPTH);
  localparam int WORD_W      = 34;                  // {marker, neighbour coordinate, source index}
  localparam int CREDIT_W    = $clog2(PQ_DEPTH + 1);
  localparam int LAST_OFFSET = 25;

  // A pointer is {lap, slot}. The slot wraps at VOQ_DEPTH and flips the lap bit,
  // which tells a full queue from an empty one at any depth.
  function automatic logic [PTR_W:0] ptr_next(input logic [PTR_W:0] ptr);
    return (ptr[PTR_W-1:0] == PTR_W'(VOQ_DEPTH - 1)) ? {~ptr[PTR_W], PTR_W'(0)} : ptr + 1'b1;
  endfunction

  // Queue entries drop the offset field: the head of every eligible queue
  // belongs to the offset that its output is serving.
  logic [WORD_W-1:0] arriving [8];

  for (genvar i = 0; i < 8; i++) begin : g_arriving
    assign arriving[i] = {qo_marker[i], qo_data[i][37:5]};
  end

  for (genvar o = 0; o < 8; o++) begin : g_output
    wire  [7:0]          head_valid;     // by input
    wire  [7:0]          head_marker;
    wire  [WORD_W-1:0]   queue_word [8]; // granted head of each input, else 0
    logic [7:0]          grant;
    logic [7:0]          passed;         // inputs whose marker of the current offset has gone
    logic [4:0]          offset;
    logic [7:0]          above;          // round-robin priority: inputs above the last grant
    logic [CREDIT_W-1:0] credits;
    logic [CREDIT_W-1:0] credits_next;
    logic                has_credit;
    logic                credit_return;
    logic                seven_passed;
    logic                closing;        // the last marker of the offset leaves now
    logic [7:0]          request;
    logic [7:0]          masked;
    logic [7:0]          candidates;
    logic                granted;
    logic [WORD_W-1:0]   word;

    // VIRTUAL OUTPUT QUEUES
    for (genvar i = 0; i < 8; i++) begin : g_queue
      logic                 queue_write;
      logic [PTR_W:0]       write_ptr;
      logic [PTR_W:0]       read_ptr;
      logic [PTR_W:0]       write_ptr_next;
      logic [PTR_W:0]       read_ptr_next;
      logic                 not_empty;
      logic                 credit_pulse;
      wire  [WORD_W-1:0]    slot_term [VOQ_DEPTH];
      wire  [VOQ_DEPTH-1:0] slot_marker;
      logic [WORD_W-1:0]    head_word;

      assign queue_write    = qo_valid[i] & (qo_marker[i] | (qo_dest[i] == 3'(o)));
      assign write_ptr_next = queue_write ? ptr_next(write_ptr) : write_ptr;
      assign read_ptr_next  = grant[i] ? ptr_next(read_ptr) : read_ptr;

      // The empty flag is registered to keep the pointer compare out of the arbitration.
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          write_ptr    <= '0;
          read_ptr     <= '0;
          not_empty    <= 1'b0;
          credit_pulse <= 1'b0;
        end else begin
          write_ptr    <= write_ptr_next;
          read_ptr     <= read_ptr_next;
          not_empty    <= (write_ptr_next != read_ptr_next);
          credit_pulse <= grant[i];
        end
      end

      assign head_valid[i]   = not_empty;
      assign qo_credit[i][o] = credit_pulse;

      // Slots load straight from the pins, each behind its own clock gate.
      for (genvar j = 0; j < VOQ_DEPTH; j++) begin : g_slot
        logic              slot_clk;
        logic              at_head;
        logic [WORD_W-1:0] stored;

        rbb_clock_gate u_gate (
          .clk         (clk),
          .enable      (queue_write & (write_ptr[PTR_W-1:0] == PTR_W'(j))),
          .test_enable (scan_en),
          .reset_n     (rst_n),
          .gated_clk   (slot_clk)
        );

        always_ff @(posedge slot_clk)
          stored <= arriving[i];

        assign at_head        = (read_ptr[PTR_W-1:0] == PTR_W'(j));
        assign slot_marker[j] = at_head & stored[WORD_W-1];
        assign slot_term[j]   = {WORD_W{grant[i] & at_head}} & stored;
      end

      always_comb begin
        head_word = '0;
        for (int j = 0; j < VOQ_DEPTH; j++)
          head_word |= slot_term[j];
      end

      assign queue_word[i]  = head_word;
      assign head_marker[i] = |slot_marker;
    end

    // ARBITRATION
    assign request    = head_valid & ~passed & {8{has_credit}};
    assign masked     = request & above;
    assign candidates = (masked != '0) ? masked : request;
    assign grant      = candidates & ~(candidates - 8'd1);
    assign granted    = (request != '0);

    always_comb begin
      word = '0;
      for (int i = 0; i < 8; i++)
        word |= queue_word[i];
    end

    // With seven markers passed only one input can request, so the closing
    // marker is known without waiting for the arbiter.
    assign seven_passed = (~passed != '0) & ((~passed & (~passed - 8'd1)) == '0);
    assign closing      = seven_passed & ((request & head_marker) != '0);

    always_ff @(posedge clk) begin
      if (!rst_n)
        above <= '0;
      else if (granted)
        above <= ~((grant << 1) - 8'd1);
    end

    // Offset barrier
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        passed <= '0;
        offset <= '0;
      end else if (closing) begin
        passed <= '0;
        offset <= (offset == 5'(LAST_OFFSET)) ? 5'd0 : offset + 5'd1;
      end else begin
        passed <= passed | (grant & head_marker);
      end
    end

    // Probe queue credits
    assign credits_next = credits - CREDIT_W'(granted) + CREDIT_W'(credit_return);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_return <= 1'b0;
        credits       <= CREDIT_W'(PQ_DEPTH);
        has_credit    <= 1'b1;
      end else begin
        credit_return <= qi_credit[o];
        credits       <= credits_next;
        has_credit    <= (credits_next != '0);
      end
    end

    // OUTPUT REGISTER
    logic        valid_out;
    logic        marker_out;
    logic [37:0] data_out;
    logic        data_clk;

    always_ff @(posedge clk) begin
      if (!rst_n)
        valid_out <= 1'b0;
      else
        valid_out <= granted;
    end

    rbb_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (granted),
      .test_enable (scan_en),
      .reset_n     (rst_n),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      marker_out <= word[WORD_W-1];
      data_out   <= {word[WORD_W-2:0], offset};
    end

    assign qi_valid[o]  = valid_out;
    assign qi_marker[o] = marker_out;
    assign qi_data[o]   = data_out;
  end

endmodule
