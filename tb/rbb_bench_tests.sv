// Test scenarios of the rulebook builder testbench, one per +test value.
package rbb_bench_tests;
  import rbb_bench_pkg::*;

  class bench_tests extends bench_env;

    function new(virtual rbb_bench_if bus);
      super.new(bus);
    endfunction

    // FULL TILES
    task test_full_tile(string name);
      tile_run run;
      logic [31:0] status;
      longint tile_cycles;
      real queries_per_cycle;
      bit in_target;

      start_bench();
      ready_mode = READY_ALWAYS;
      gap_percent = 0;
      run = queue_tile(name);
      wait_offset(run, 2);
      if (run.done_cycle < 0) begin
        read_status(status);
        if (!status[STATUS_BUSY]) report_error($sformatf("STATUS 0x%08h shows no BUSY during a tile", status));
      end
      wait_done(run);
      settle();
      check_registers({"after tile ", name});
      measure_tile(run, tile_cycles, queries_per_cycle, in_target);
      print_figures(run, tile_cycles, queries_per_cycle, in_target);
    endtask

    // WINDOW TWINS
    // The second tile is the first moved by a coordinate step that no neighbour step carries into
    // and that the hash turns into 128 windows. Each voxel keeps its slice and index, each window its
    // slots under another number, and each query the windows that it reads. Each tile follows a core
    // reset, so the two must match cycle for cycle. An overflow bit that reads as set on a full
    // window that no insert passed lets the misses homed on or below it read on in one of the two.
    task compare_twins(string first, string second);
      string names[2];
      tile_run run[2];
      logic [31:0] query_cycles[2];
      longint first_offset[2];

      names = '{first, second};
      for (int i = 0; i < 2; i++) begin
        off_clk_edge();
        assert_core_reset();
        #(min_core_reset_ns() * 1ns);
        run[i] = queue_tile(names[i]);
        off_clk_edge();
        bus.rst_n = 1'b1;
        after_core_reset({"before tile ", names[i]});
        wait_done(run[i]);
        settle();
        check_registers({"after tile ", names[i]});
        read_register(REG_QUERY_CYCLES, query_cycles[i]);
      end

      $display("INFO tiles %s and %s: %0d and %0d cycles, QUERY_CYCLES %0d and %0d", first, second,
               run[0].cycles(), run[1].cycles(), query_cycles[0], query_cycles[1]);
      if (run[0].cycles() != run[1].cycles() || query_cycles[0] != query_cycles[1]) begin
        report_error($sformatf("tiles %s and %s read the same windows but take %0d and %0d cycles (QUERY_CYCLES %0d and %0d)",
                               first, second, run[0].cycles(), run[1].cycles(), query_cycles[0], query_cycles[1]));
      end
      for (int k = 0; k < OFFSET_COUNT; k++) begin
        for (int i = 0; i < 2; i++) first_offset[i] = run[i].offset_cycle[k] - run[i].first_cycle;
        if (first_offset[0] != first_offset[1]) begin
          report_error($sformatf("offset %0d of tiles %s and %s ends %0d and %0d cycles after the first voxel",
                                 k, first, second, first_offset[0], first_offset[1]));
          break;
        end
      end
    endtask

    task test_lowhit();
      tile_run run;
      longint tile_cycles;
      real queries_per_cycle;
      bit in_target;

      test_full_tile("lowhit");

      // a full tile whose heaviest list is over the stated load
      run = queue_tile("heavy");
      wait_done(run);
      settle();
      check_registers("after the heavy tile");
      measure_tile(run, tile_cycles, queries_per_cycle, in_target);
      if (in_target) report_error("the heavy tile is within the stated load");
      print_figures(run, tile_cycles, queries_per_cycle, in_target);

      compare_twins("full_windows_a", "full_windows_b");
    endtask

    task test_planar();
      tile_run run;
      tile_run long_run;
      longint tile_cycles;
      real queries_per_cycle;
      bit in_target;

      start_bench();
      ready_mode = READY_ALWAYS;
      gap_percent = 0;
      for (int i = 0; i < 2; i++) begin
        run = queue_tile(i == 0 ? "wall_xz" : "wall_yz");
        wait_done(run);
        settle();
        check_registers({"after tile ", run.tc.name});
        measure_tile(run, tile_cycles, queries_per_cycle, in_target);
      end

      // the plane is closed by its 4,096th voxel, and the next voxel starts a tile
      long_run = queue_tile("flat_xy", 1'b1);
      run = queue_tile("one");
      wait_done(run);
      settle();
      check_registers("after the long tile and a one-voxel tile");
      $display("INFO tile flat_xy (long): %0d cycles", long_run.cycles());
      if (long_run.cycles() > FULL_TILE_CYCLES) begin
        report_error($sformatf("tile flat_xy takes %0d cycles, over the target of %0d", long_run.cycles(), FULL_TILE_CYCLES));
      end
      clear_and_check(CLEAR_LONG, "after clearing LONG");
    endtask

    // SMALL TILES
    function string small_tile(int i);
      case (i)
        0:       return "empty";
        1:       return "edges";
        2:       return "duplicates";
        3:       return "two_voxel_r2";
        4:       return "remote_last";
        default: return "one";
      endcase
    endfunction

    task test_small();
      tile_run run;

      // tile-last on the first voxel after reset
      start_bench("one");
      settle();
      check_registers("after a one-voxel tile at the release");

      gap_percent = 30;
      ready_mode = READY_RANDOM;
      ready_percent = 50;
      for (int i = 0; i < 6; i++) begin
        run_tile(small_tile(i));
        settle();
        check_registers({"after tile ", small_tile(i)});
      end

      // back to back, each tile queued behind the last
      gap_percent = 60;
      ready_mode = READY_BURSTS;
      for (int i = 0; i < 6; i++) void'(queue_tile(small_tile(i)));
      settle();
      check_registers("after the small tiles back to back");

      gap_percent = 0;
      ready_mode = READY_ALWAYS;
      void'(queue_tile("two_voxel_r2"));
      void'(queue_tile("one"));
      void'(queue_tile("remote_last"));
      settle();
      check_registers("after short tiles at full rate");

      // one slice's insert queue fills, so vox_ready must fall
      run = queue_tile("burst");
      wait_done(run);
      settle();
      check_registers("after a burst to one slice");
      if (run.ingest_stalls == 0) begin
        report_error("vox_ready never fell while 32 voxels of one slice arrived back to back");
      end
      $display("INFO tile burst: vox_ready low for %0d cycles of its ingest", run.ingest_stalls);

      // window pairs one address bit apart, written back to back in every slice
      run_tile("address_bits");
      settle();
      check_registers("after window pairs one address bit apart");
    endtask

    // BACK-PRESSURE ACROSS A TILE BOUNDARY
    // Holds rb_ready low from offset 24 of tile first while tile second is queued behind it.
    task stall_across_boundary(string first, string second, int stall_cycles);
      tile_run a;
      tile_run b;
      a = queue_tile(first);
      wait_offset(a, OFFSET_COUNT - 2);
      ready_mode = READY_LOW;
      b = queue_tile(second);
      wait_clk(stall_cycles);
      $display("INFO stall of %0d cycles at offset %0d of %s: %0d of %0d voxels of %s taken in",
               stall_cycles, check_offset, first, b.last_cycle >= 0 ? b.tc.voxels : send_index, b.tc.voxels, second);
      if (a.done_cycle >= 0) report_error($sformatf("tile %s completed while rb_ready was held low", first));
      ready_mode = READY_BURSTS;
      wait_done(b);
    endtask

    task test_overflow();
      tile_run chain[3];

      start_bench();
      ready_mode = READY_BURSTS;
      gap_percent = 10;

      // the overflow tile is split, the one-voxel tile taken in behind its stalled drain is not
      stall_across_boundary("overflow", "one", 2500);
      settle();
      check_registers("after the overflow tile and a one-voxel tile");
      clear_twice(CLEAR_OVERFLOW, CLEAR_COUNTERS, "after clearing OVERFLOW and the counters");
      clear_and_check(CLEAR_SPLIT, "after clearing SPLIT");

      // tile chains behind stalls
      // Each tile is taken in while the one before it waits for rb_ready, and TILE_CYCLES of the
      // last tile spans the end of the one before. The two chains end on an odd and an even tile.
      for (int round = 0; round < 2; round++) begin
        ready_mode = READY_ALWAYS;
        chain[0] = queue_tile("remote_last");
        for (int i = 1; i < 3; i++) begin
          wait_offset(chain[i - 1], OFFSET_COUNT - 2);
          ready_mode = READY_LOW;
          chain[i] = queue_tile(i == 1 ? "duplicates" : "two_voxel_r2");
          wait_clk(500);
          if (chain[i].last_cycle < 0) report_error($sformatf("tile %0d of a chain was not taken in during the stall", i));
          ready_mode = READY_ALWAYS;
        end
        wait_done(chain[2]);
        settle();
        check_registers("after a chain of tiles, each behind a stall");
      end
    endtask

    task test_shared();
      start_bench();

      // back to back on shared coordinates, both store halves wrapping, rb_ready low across the boundary
      ready_mode = READY_RANDOM;
      ready_percent = 60;
      gap_percent = 5;
      stall_across_boundary("shared_first", "shared_second", 3000);
      settle();
      check_registers("after two tiles on shared coordinates");

      // long back-pressure
      ready_mode = READY_RANDOM;
      ready_percent = 15;
      gap_percent = 20;
      run_tile("random_3");
      settle();
      check_registers("after a tile under heavy back-pressure");
    endtask

    // REGISTERS
    task test_apb();
      logic [31:0] status;
      logic [11:0] unmapped[6];
      logic [11:0] unaligned[8];
      logic [11:0] read_only[9];
      logic [31:0] old_value[9];
      logic [31:0] patterns[5];

      unmapped = '{12'h02C, 12'h030, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
      unaligned = '{12'h001, 12'h002, 12'h003, 12'h006, 12'h00B, 12'h029, 12'h02A, 12'h02B};
      read_only = '{REG_ID, REG_STATUS, REG_TILES, REG_DUPLICATES, REG_DROPS, REG_TILE_CYCLES,
                    REG_QUERY_CYCLES, REG_LOAD, REG_PAIRS};
      patterns = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0001, 32'h8000_0000};

      // APB out of reset with the core still in reset; an ID read in the first cycle after the release
      wait_pclk(RESET_PCLK + 4);
      off_pclk_edge(3.1);
      bus.presetn = 1'b1;
      expect_register(REG_ID, ID_VALUE, "in the first cycle after presetn");
      expect_register(REG_SCRATCH, '0, "after presetn");
      read_status(status);
      if (status != 32'h8000_0000) report_error($sformatf("STATUS reads 0x%08h in core reset, expected 0x80000000", status));
      expect_register(REG_TILES, '0, "in core reset");
      expect_register(REG_LOAD, '0, "in core reset");
      write_register(REG_CLEAR, 32'h0000_0107, 1'b1);
      write_register(REG_SCRATCH, 32'hCAFE_F00D);
      expect_register(REG_SCRATCH, 32'hCAFE_F00D, "written in core reset");

      off_clk_edge();
      bus.rst_n = 1'b1;
      wait_valid(2 * SNAPSHOT_PCLK, "after the release of rst_n");

      // reset values
      expect_register(REG_ID, ID_VALUE, "");
      expect_register(REG_CLEAR, '0, "(CLEAR reads 0)");
      check_registers("after reset");
      expect_register(REG_SCRATCH, 32'hCAFE_F00D, "after the core reset ends");
      foreach (patterns[i]) begin
        write_register(REG_SCRATCH, patterns[i]);
        expect_register(REG_SCRATCH, patterns[i], "after a write");
      end

      // unmapped, unaligned and read-only accesses
      foreach (unmapped[i]) expect_error_read(unmapped[i]);
      foreach (unaligned[i]) expect_error_read(unaligned[i]);
      write_register(REG_SCRATCH, 32'h1234_5678);
      foreach (unmapped[i]) write_register(unmapped[i], 32'hFFFF_FFFF, 1'b1);
      foreach (unaligned[i]) write_register(unaligned[i], 32'hFFFF_FFFF, 1'b1);
      expect_register(REG_SCRATCH, 32'h1234_5678, "after writes with pslverr");

      ready_mode = READY_ALWAYS;
      run_tile("duplicates");
      settle();
      check_registers("after a tile with duplicates");
      foreach (read_only[i]) read_register(read_only[i], old_value[i]);
      foreach (read_only[i]) write_register(read_only[i], ~old_value[i], 1'b1);
      write_register(12'h009, 32'h0000_0107, 1'b1);
      write_register(12'h00A, 32'h0000_0107, 1'b1);
      wait_pclk(CLEAR_ACT_PCLK + SNAPSHOT_PCLK + 2);
      foreach (read_only[i]) begin
        if (read_only[i] != REG_STATUS) expect_register(read_only[i], old_value[i], "after writes with pslverr");
      end
      check_registers("after writes with pslverr");

      // CLEAR of bits already clear, then of the counters
      clear_and_check(CLEAR_SPLIT | CLEAR_OVERFLOW | CLEAR_LONG, "after clearing the sticky bits");
      run_tile("duplicates");
      settle();
      clear_and_check(CLEAR_COUNTERS, "after clearing the counters");
      run_tile("duplicates");
      run_tile("duplicates");
      settle();
      check_registers("after two more tiles with duplicates");
      clear_twice(CLEAR_COUNTERS, CLEAR_COUNTERS, "after two CLEAR writes back to back");

      // BUSY while a tile is held up
      ready_mode = READY_RANDOM;
      ready_percent = 5;
      void'(queue_tile("middle"));
      wait_clk(3000);
      read_status(status);
      if (!status[STATUS_BUSY]) report_error($sformatf("STATUS 0x%08h shows no BUSY during a tile", status));
      expect_register(REG_TILES, exp_tiles[31:0], "during a tile");
      ready_mode = READY_ALWAYS;
      settle();
      check_registers("after a slow tile");
    endtask

    // RESETS IN TRAFFIC
    task test_resets();
      tile_run run;
      logic [31:0] status;
      logic [31:0] rdata;
      logic error;
      int waits;
      real skew_ns;

      start_bench();
      ready_mode = READY_RANDOM;
      ready_percent = 70;
      gap_percent = 10;

      // rst_n during ingest
      run = queue_tile("middle");
      while (!(send_queue.size() != 0 && send_queue[0] == run && send_index >= 600)) @(posedge bus.clk);
      #(0.27ns);
      assert_core_reset();
      wait_pclk(RESET_PCLK);
      read_status(status);
      if (status != 32'h8000_0000) report_error($sformatf("STATUS reads 0x%08h in core reset, expected 0x80000000", status));
      expect_register(REG_TILES, '0, "in core reset");
      write_register(REG_CLEAR, CLEAR_COUNTERS, 1'b1);
      expect_register(REG_ID, ID_VALUE, "in core reset");
      void'(queue_tile("duplicates"));
      off_clk_edge();
      bus.rst_n = 1'b1;
      after_core_reset("after rst_n during ingest");
      settle();
      check_registers("after rst_n during ingest and a new tile");

      // rst_n at its minimum length during the query and drain phase
      run = queue_tile("middle");
      wait_offset(run, 10);
      #(0.41ns);
      assert_core_reset();
      #(min_core_reset_ns() * 1ns / 2.0);
      void'(queue_tile("two_voxel_r2"));
      #(min_core_reset_ns() * 1ns / 2.0);
      bus.rst_n = 1'b1;
      after_core_reset("after rst_n during the drain");
      settle();
      check_registers("after rst_n during the drain and a new tile");

      // presetn during a CLEAR write that waits, with a tile running through
      write_register(REG_SCRATCH, 32'h0BAD_CAFE);
      run = queue_tile("middle");
      wait_offset(run, 3);
      apb_post(1'b1, REG_CLEAR, CLEAR_COUNTERS);
      apb_post(1'b1, REG_CLEAR, CLEAR_COUNTERS);
      apb_collect(1'b1, REG_CLEAR, rdata, error, waits);
      #(1.7ns);
      apb_reset(RESET_PCLK * PCLK_PERIOD_NS);
      apb_post(1'b0, REG_ID, '0);
      apb_collect(1'b1, REG_CLEAR, rdata, error, waits);
      $display("INFO CLEAR write cut by presetn: pslverr %0b after %0d wait states", error, waits);
      apb_collect(1'b0, REG_ID, rdata, error, waits);
      if (error || rdata != ID_VALUE) begin
        report_error($sformatf("ID reads 0x%08h (pslverr %0b) in the first cycle after presetn", rdata, error));
      end
      wait_valid(SNAPSHOT_PCLK, "after presetn during a CLEAR write");
      expect_register(REG_SCRATCH, '0, "after presetn");
      expect_cleared(CLEAR_COUNTERS);
      settle();
      check_registers("after presetn during a tile");

      // an access started while presetn is low waits for the release
      write_register(REG_SCRATCH, 32'h600D_F00D);
      off_pclk_edge(4.4);
      bus.presetn = 1'b0;
      wait_pclk(1);
      apb_post(1'b0, REG_ID, '0);
      #((RESET_PCLK * PCLK_PERIOD_NS - 10.0) * 1ns);
      bus.presetn = 1'b1;
      apb_collect(1'b0, REG_ID, rdata, error, waits);
      if (error || rdata != ID_VALUE) report_error($sformatf("ID read during presetn returns 0x%08h, pslverr %0b", rdata, error));
      wait_valid(SNAPSHOT_PCLK, "after presetn with an access waiting");
      expect_register(REG_SCRATCH, '0, "after presetn");

      // both resets at their minimum length, together, at random points in a tile
      for (int i = 0; i < 3; i++) begin
        run = queue_tile("middle");
        wait_clk($urandom_range(4000, 100));
        #(0.13ns);
        skew_ns = 0.37 * $urandom_range(30);
        fork
          core_reset(min_core_reset_ns());
          begin
            #(skew_ns * 1ns);
            apb_reset(RESET_PCLK * PCLK_PERIOD_NS);
          end
          begin
            #(10ns);
            void'(queue_tile("one"));
          end
        join
        wait_valid(2 * SNAPSHOT_PCLK, "after both resets");
        settle();
        check_registers("after both resets and a one-voxel tile");
      end

      // each reset alone at its minimum length at a random point in a tile
      run = queue_tile("middle");
      wait_clk($urandom_range(3000, 100));
      #(0.21ns);
      apb_reset(RESET_PCLK * PCLK_PERIOD_NS);
      wait_valid(SNAPSHOT_PCLK + 1, "after presetn alone");
      settle();
      check_registers("after presetn alone in a tile");

      run = queue_tile("middle");
      wait_clk($urandom_range(3000, 100));
      #(0.33ns);
      assert_core_reset();
      #(min_core_reset_ns() * 1ns / 2.0);
      void'(queue_tile("remote_last"));
      #(min_core_reset_ns() * 1ns / 2.0);
      bus.rst_n = 1'b1;
      after_core_reset("after rst_n alone");
      settle();
      check_registers("after rst_n alone in a tile and a new tile");
    endtask

    // RESETS ACROSS A CLEAR HANDSHAKE
    // Each reset falls at a point from the CLEAR write's setup phase to past the end of its
    // handshake, 6.1 ns further on each step, so every pclk cycle of the crossing is cut
    // at a different phase. The snapshots that run all the while are cut as well.
    task test_reset_sweep();
      logic [31:0] value;
      logic [31:0] rdata;
      logic error;
      logic clear_error;
      int waits;
      longint held;
      string outcome;

      start_bench();
      ready_mode = READY_ALWAYS;
      gap_percent = 0;

      for (int step = 0; step < 12; step++) begin
        if (exp_duplicates == 0) begin
          run_tile("duplicates");
          settle();
        end
        held = exp_duplicates;
        write_register(REG_SCRATCH, 32'h5EED_0000 + step);
        off_pclk_edge(0.2);
        apb_post(1'b1, REG_CLEAR, CLEAR_COUNTERS);
        fork
          begin
            #((0.4 + 6.1 * step) * 1ns);
            apb_reset(RESET_PCLK * PCLK_PERIOD_NS);
            apb_post(1'b0, REG_ID, '0);
          end
          apb_collect(1'b1, REG_CLEAR, rdata, clear_error, waits);
        join
        apb_collect(1'b0, REG_ID, rdata, error, waits);
        if (error || rdata != ID_VALUE) begin
          report_error($sformatf("ID reads 0x%08h (pslverr %0b) in the first cycle after presetn", rdata, error));
        end
        wait_valid(SNAPSHOT_PCLK + 2, $sformatf("after presetn at step %0d of a CLEAR", step));
        expect_register(REG_SCRATCH, '0, "after presetn");
        wait_pclk(CLEAR_ACT_PCLK + SNAPSHOT_PCLK + 2);
        read_register(REG_DUPLICATES, value);
        if (value != 0 && longint'(value) != held || clear_error && longint'(value) != held) begin
          report_error($sformatf("DUPLICATES reads %0d after a CLEAR (pslverr %0b) cut by presetn at step %0d, before it %0d",
                                 value, clear_error, step, held));
        end
        outcome = value == 0 ? "acted" : "was lost";
        $display("INFO presetn %0.1f ns after a CLEAR write was posted: pslverr %0b, the CLEAR %s",
                 0.4 + 6.1 * step, clear_error, outcome);
        exp_duplicates = longint'(value);
        exp_drops = 0;
        check_registers("after presetn during a CLEAR");
        if (exp_duplicates != 0) clear_and_check(CLEAR_COUNTERS, "after a CLEAR that follows presetn");
      end

      for (int step = 0; step < 12; step++) begin
        if (step % 2 == 1) begin
          run_tile("duplicates");
          settle();
        end
        off_pclk_edge(0.2);
        apb_post(1'b1, REG_CLEAR, CLEAR_COUNTERS);
        fork
          begin
            #((0.4 + 6.1 * step) * 1ns);
            assert_core_reset();
            #(min_core_reset_ns() * 1ns / 2.0);
            if (step % 2 == 0) void'(queue_tile("duplicates"));
            #(min_core_reset_ns() * 1ns / 2.0);
            if (step % 3 == 1) apb_reset(RESET_PCLK * PCLK_PERIOD_NS);
            bus.rst_n = 1'b1;
          end
          apb_collect(1'b1, REG_CLEAR, rdata, clear_error, waits);
        join
        $display("INFO rst_n %0.1f ns after a CLEAR write was posted: pslverr %0b", 0.4 + 6.1 * step, clear_error);
        after_core_reset($sformatf("after rst_n at step %0d of a CLEAR", step), step % 3 == 1);
        settle();
        check_registers("after rst_n during a CLEAR");
        if (exp_duplicates != 0) clear_and_check(CLEAR_COUNTERS, "after a CLEAR that follows rst_n");
      end
      run_tile("remote_last");
      settle();
      check_registers("after the sweep");
    endtask

    // RANDOM TRAFFIC
    // Random blobs back to back under random gaps and back-pressure, with register reads
    // and presetn pulses in the middle of the traffic.
    task test_random();
      logic [31:0] status;
      logic [31:0] scratch;

      start_bench();
      scratch = '0;
      for (int round = 0; round < 8; round++) begin
        gap_percent = $urandom_range(50);
        ready_mode = $urandom_range(READY_BURSTS);
        if (ready_mode == READY_LOW) ready_mode = READY_ALWAYS;
        ready_percent = $urandom_range(90, 10);
        for (int i = $urandom_range(3, 1); i > 0; i--) begin
          void'(queue_tile($sformatf("random_%0d", $urandom_range(5))));
        end
        for (int i = $urandom_range(6, 2); i > 0; i--) begin
          wait_pclk($urandom_range(40, 1));
          read_status(status);
          if (!status[STATUS_VALID]) report_error($sformatf("STATUS 0x%08h without VALID in traffic", status));
          scratch = $urandom;
          write_register(REG_SCRATCH, scratch);
          expect_register(REG_SCRATCH, scratch, "in traffic");
        end
        if (round % 3 == 2) begin
          off_pclk_edge(0.1 * $urandom_range(95, 5));
          apb_reset(RESET_PCLK * PCLK_PERIOD_NS);
          wait_valid(SNAPSHOT_PCLK + 1, "after presetn in traffic");
          expect_register(REG_SCRATCH, '0, "after presetn in traffic");
        end
      end
      settle();
      check_registers("after random traffic");
    endtask

    // TEST MODE
    // scan_mode is 1 and scan_en 0 from time 0. The block runs its APB side on clk and takes
    // both resets straight from the pins, so each reset acts at the first clk edge.
    task test_test_mode();
      tile_run run;
      logic [31:0] status;

      // APB out of reset with the core still in reset
      wait_clk(CORE_RESET_CYCLES);
      off_clk_edge();
      bus.presetn = 1'b1;
      expect_register(REG_ID, ID_VALUE, "in the first cycle after presetn in test mode");
      read_status(status);
      if (status != 32'h8000_0000) report_error($sformatf("STATUS reads 0x%08h in core reset, expected 0x80000000", status));
      write_register(REG_SCRATCH, 32'hC3A5_5A3C);
      expect_register(REG_SCRATCH, 32'hC3A5_5A3C, "in test mode");

      off_clk_edge();
      bus.rst_n = 1'b1;
      wait_valid(2 * SNAPSHOT_PCLK, "after the release of rst_n in test mode");
      check_registers("after reset in test mode");

      // tiles under back-pressure, then CLEAR
      gap_percent = 20;
      ready_mode = READY_RANDOM;
      ready_percent = 60;
      run_tile("duplicates");
      run_tile("remote_last");
      settle();
      check_registers("after two tiles in test mode");
      clear_twice(CLEAR_COUNTERS, CLEAR_SPLIT, "after two CLEAR writes in test mode");

      // both resets at their minimum length in the middle of a tile
      run = queue_tile("middle");
      wait_offset(run, 4);
      off_clk_edge();
      fork
        core_reset(CORE_RESET_CYCLES * clk_period_ns);
        apb_reset(RESET_PCLK * clk_period_ns);
      join
      after_core_reset("after both resets in test mode", 1'b1);
      expect_register(REG_SCRATCH, '0, "after presetn in test mode");
      run_tile("two_voxel_r2");
      settle();
      check_registers("after both resets and a tile in test mode");

      // presetn alone, with a tile running through
      run = queue_tile("duplicates");
      wait_offset(run, 2);
      off_clk_edge();
      apb_reset(RESET_PCLK * clk_period_ns);
      wait_valid(SNAPSHOT_PCLK + 1, "after presetn alone in test mode");
      wait_done(run);
      settle();
      check_registers("after presetn alone in test mode");
    endtask

    // DISPATCH
    task run();
      case (test)
        "workload":    test_full_tile("workload");
        "lowhit":      test_lowhit();
        "planar":      test_planar();
        "small":       test_small();
        "overflow":    test_overflow();
        "shared":      test_shared();
        "apb":         test_apb();
        "resets":      test_resets();
        "reset_sweep": test_reset_sweep();
        "random":      test_random();
        TEST_MODE_RUN: test_test_mode();
        default:       report_error($sformatf("unknown test %s", test));
      endcase
      finish_bench();
    endtask
  endclass

endpackage
