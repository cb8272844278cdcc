// Self-checking testbench of the rulebook builder against the reference model's rulebooks.
module rbb_tb;
  import rbb_bench_pkg::*;
  import rbb_bench_tests::*;

  rbb_bench_if bus ();
  bench_tests env;

  // PORTS
  logic         vox_valid = 1'b0;
  logic         vox_ready;
  logic [23:0]  vox_data = '0;
  logic         rb_valid;
  logic         rb_ready = 1'b0;
  logic [127:0] rb_data;
  logic [511:0] ft_in = '0;
  logic [511:0] ft_out;
  logic [11:0]  paddr = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic [67:0]  scan_out;
  logic         pclk_pin;

  // In test mode the block takes its APB clock from clk, so the pclk pin is held low and
  // bus.pclk, which runs the APB master, follows clk.
  assign pclk_pin = bus.scan_mode ? 1'b0 : bus.pclk;

  rbb_top dut (
    .clk       (bus.clk),
    .rst_n     (bus.rst_n),
    .vox_valid (vox_valid),
    .vox_ready (vox_ready),
    .vox_data  (vox_data),
    .rb_valid  (rb_valid),
    .rb_ready  (rb_ready),
    .rb_data   (rb_data),
    .ft_in     (ft_in),
    .ft_out    (ft_out),
    .pclk      (pclk_pin),
    .presetn   (bus.presetn),
    .paddr     (paddr),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .scan_en   (1'b0),
    .scan_mode (bus.scan_mode),
    .scan_in   (68'd0),
    .scan_out  (scan_out)
  );

  // CLOCKS
  real clk_period_ns = 1.0;
  real pclk_phase_ns = 0.15;
  longint cycle_limit = 200000;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns * 0.5ns);
      bus.clk = ~bus.clk;
    end
  end

  // The phase keeps every pclk edge off the clk edges and differs from seed to seed.
  initial begin
    int unsigned phase_seed;
    string name;
    phase_seed = 1;
    name = "";
    void'($value$plusargs("seed=%d", phase_seed));
    void'($value$plusargs("test=%s", name));
    if (name == TEST_MODE_RUN) begin
      forever begin
        @(bus.clk);
        bus.pclk = bus.clk;
      end
    end
    pclk_phase_ns = 0.15 + 0.1 * (phase_seed % 45);
    #(pclk_phase_ns * 1ns);
    forever begin
      bus.pclk = ~bus.pclk;
      #(PCLK_PERIOD_NS * 0.5ns);
    end
  end

  // VOXEL SOURCE
  task automatic drive_voxels();
    if (!bus.rst_n) begin
      env.drop_cut_tiles();
      vox_valid <= 1'b0;
      return;
    end
    if (vox_valid && vox_ready) env.accept_voxel();
    if (vox_valid && !vox_ready) begin
      env.note_ingest_stall();
      return;
    end
    if (env.send_queue.size() != 0 && $urandom_range(99) >= env.gap_percent) begin
      vox_valid <= 1'b1;
      vox_data <= env.voxel_word();
    end else begin
      vox_valid <= 1'b0;
    end
  endtask

  // RULEBOOK SINK
  int burst_left = 0;
  bit burst_on = 1'b0;

  task automatic drive_ready();
    case (env.ready_mode)
      READY_ALWAYS: rb_ready <= 1'b1;
      READY_LOW:    rb_ready <= 1'b0;
      READY_RANDOM: rb_ready <= $urandom_range(99) < env.ready_percent;
      default: begin
        if (burst_left == 0) begin
          burst_on = !burst_on;
          burst_left = burst_on ? $urandom_range(64, 1) : $urandom_range(96, 1);
        end
        burst_left--;
        rb_ready <= burst_on;
      end
    endcase
  endtask

  // FEATURE BUS
  // ft_out must equal the ft_in that the edge four edges earlier sampled.
  logic [511:0] ft_history[4];
  int ft_edges = 0;
  int ft_mismatches = 0;

  task automatic drive_features();
    logic [511:0] next;
    if (ft_edges >= 4 && ft_out != ft_history[3]) begin
      ft_mismatches++;
      if (ft_mismatches <= 3) begin
        env.report_error($sformatf("ft_out differs from ft_in of four cycles before in %0d bits",
                                   $countones(ft_out ^ ft_history[3])));
      end
    end
    ft_history[3] = ft_history[2];
    ft_history[2] = ft_history[1];
    ft_history[1] = ft_history[0];
    ft_history[0] = ft_in;
    if (ft_edges < 4) ft_edges++;
    for (int i = 0; i < 16; i++) next[32 * i +: 32] = $urandom;
    ft_in <= next;
  endtask

  // CORE CLOCK EDGE
  always @(posedge bus.clk) begin
    env.cycle++;
    env.track_core_reset(bus.rst_n, vox_ready, rb_valid);
    drive_voxels();
    env.check_rulebook(bus.rst_n, rb_valid, rb_ready, rb_data);
    drive_ready();
    drive_features();
    env.check_watchdog(bus.rst_n, cycle_limit);
  end

  // APB MASTER
  localparam int APB_IDLE = 0;
  localparam int APB_SETUP = 1;
  localparam int APB_ACCESS = 2;

  int apb_state = APB_IDLE;
  int apb_waits = 0;
  bit apb_reset_seen = 1'b0;

  task automatic apb_start();
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= env.apb_req_write.pop_front();
    paddr <= env.apb_req_addr.pop_front();
    pwdata <= env.apb_req_data.pop_front();
    apb_state = APB_SETUP;
    apb_waits = 0;
    apb_reset_seen = !bus.presetn || env.pcycle - env.apb_release_pcycle <= 4;
  endtask

  always @(posedge bus.pclk) begin
    env.pcycle++;
    if (!bus.presetn) begin
      env.apb_reset_edges++;
      env.apb_release_pcycle = env.pcycle;
      apb_reset_seen = 1'b1;
      if (env.apb_reset_edges > env.reset_edges && pready) begin
        env.report_error($sformatf("pready is 1 at pclk edge %0d of presetn", env.apb_reset_edges));
      end
    end else begin
      env.apb_reset_edges = 0;
    end

    case (apb_state)
      APB_SETUP: begin
        penable <= 1'b1;
        apb_state = APB_ACCESS;
      end
      APB_ACCESS: begin
        if (pready) begin
          env.apb_rsp_data.push_back(prdata);
          env.apb_rsp_error.push_back(pslverr);
          env.apb_rsp_waits.push_back(apb_waits);
          env.apb_rsp_reset.push_back(apb_reset_seen);
          if (env.apb_req_addr.size() != 0) begin
            apb_start();
          end else begin
            psel <= 1'b0;
            penable <= 1'b0;
            apb_state = APB_IDLE;
          end
        end else begin
          apb_waits++;
        end
      end
      default: begin
        if (env.apb_req_addr.size() != 0) apb_start();
      end
    endcase
  end

  // MAIN
  initial begin
    int unsigned seed;
    env = new(bus);
    seed = 1;
    void'($value$plusargs("test=%s", env.test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", env.clk_period_ns));
    void'($urandom(seed));
    if (env.test == TEST_MODE_RUN) begin
      bus.scan_mode = 1'b1;
      env.reset_edges = 1;
    end
    case (env.test)
      "workload": cycle_limit = 40000;
      "lowhit":   cycle_limit = 120000;
      "planar":   cycle_limit = 60000;
      "overflow": cycle_limit = 80000;
      "shared":   cycle_limit = 80000;
      default:    cycle_limit = 200000;
    endcase
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    env.run();
  end

endmodule
