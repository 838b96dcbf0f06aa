// ============================================================================
// dpd_tb.sv  Self-checking top-level testbench of the predistorter
// ============================================================================

`timescale 1ns / 1ps

module dpd_tb;

  import dpd_model_pkg::*;
  import ahb_manager_pkg::*;
  import dpd_scoreboard_pkg::*;

  // ==========================================================================
  // Ports and instances
  // ==========================================================================

  logic         clk        = 1'b0;
  logic         rst_n      = 1'b0;
  logic [271:0] smp_data   = '0;
  logic         smp_valid  = 1'b0;
  logic [255:0] dac_code;

  logic         HCLK       = 1'b0;
  logic         HRESETn    = 1'b0;
  logic         HSEL;
  logic [31:0]  HADDR;
  logic [1:0]   HTRANS;
  logic         HWRITE;
  logic [2:0]   HSIZE;
  logic [2:0]   HBURST;
  logic [3:0]   HPROT;
  logic [31:0]  HWDATA;
  logic         HREADY;
  logic [31:0]  HRDATA;
  logic         HREADYOUT;
  logic         HRESP;

  logic [17:0]  scan_out;

  // Test inputs are tied to constants so that the simulator folds the scan
  // logic away, which makes the runs several times faster.
  dpd dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_data  (smp_data),
    .smp_valid (smp_valid),
    .dac_code  (dac_code),
    .HCLK      (HCLK),
    .HRESETn   (HRESETn),
    .HSEL      (HSEL),
    .HADDR     (HADDR),
    .HTRANS    (HTRANS),
    .HWRITE    (HWRITE),
    .HSIZE     (HSIZE),
    .HBURST    (HBURST),
    .HPROT     (HPROT),
    .HWDATA    (HWDATA),
    .HREADY    (HREADY),
    .HRDATA    (HRDATA),
    .HREADYOUT (HREADYOUT),
    .HRESP     (HRESP),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (18'h0),
    .scan_out  (scan_out)
  );

  // The bench stands in for the interconnect of a single slave
  assign HREADY = HREADYOUT;

  ahb_manager manager (
    .HCLK    (HCLK),
    .HRESETn (HRESETn),
    .HSEL    (HSEL),
    .HADDR   (HADDR),
    .HTRANS  (HTRANS),
    .HWRITE  (HWRITE),
    .HSIZE   (HSIZE),
    .HBURST  (HBURST),
    .HPROT   (HPROT),
    .HWDATA  (HWDATA),
    .HREADY  (HREADY),
    .HRDATA  (HRDATA),
    .HRESP   (HRESP)
  );

  // ==========================================================================
  // Clocks and stream
  // ==========================================================================

  localparam int  MAX_ERRORS  = 40;
  localparam real WATCHDOG_NS = 400000.0;

  string         test_name      = "workload";
  int            seed           = 1;
  real           clk_period_ns  = 0.889;
  real           clk_high_ns;
  real           hclk_period_ns = 2.0;
  real           hclk_offset_ns;
  int            fabric_reset_cycles;
  dpd_scoreboard sb;
  transfer_t     results [$];

  always @(posedge clk) begin
    sb.rising_edge(rst_n);
  end

  // Inputs are driven and outputs read half a cycle from the rising edge
  always @(negedge clk) begin
    slot_t slot;
    slot      = sb.falling_edge(dac_code);
    smp_data  = slot.samples;
    smp_valid = slot.valid;
    if (sb.error_count >= MAX_ERRORS) begin
      $display("stopping after %0d errors", sb.error_count);
      finish_run();
    end
  end

  // While HRESETn is low the slave drives HREADYOUT high, HRESP OKAY and
  // HRDATA zero (Aubagne-DPD Interface, section 5). Read at the falling edge
  // after each rising edge that saw HRESETn low, in every run.
  logic fabric_reset_edge = 1'b0;

  always @(posedge HCLK) begin
    fabric_reset_edge <= !HRESETn;
  end

  always @(negedge HCLK) begin
    if (fabric_reset_edge && (HREADYOUT !== 1'b1 || HRESP !== 1'b0 || HRDATA !== 32'h0)) begin
      sb.fail($sformatf("in fabric reset: HREADYOUT %b HRESP %b HRDATA 0x%08h, expected 1, 0, 0",
                        HREADYOUT, HRESP, HRDATA));
    end
  end

  task automatic finish_run();
    $display("bench %s seed %0d: %0d slots checked, %0d codes, %0d transfers, %0d errors",
             test_name, seed, sb.slots_checked, sb.codes_compared, sb.transfer_count,
             sb.error_count);
    if (sb.config_writes > 0) begin
      $display("%0d CONFIG writes, %0.1f wait states each", sb.config_writes,
               real'(sb.config_write_waits) / real'(sb.config_writes));
    end
    if (sb.error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic idle_hclk(int cycles);
    repeat (cycles) @(negedge HCLK);
  endtask

  task automatic idle_clk(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // ==========================================================================
  // Bus sequences
  // ==========================================================================

  function automatic void queue_transfer(transfer_t transfer);
    manager.pending.push_back(transfer);
  endfunction

  task automatic run_manager(logic at_once);
    manager.run(at_once);
    results = manager.done;
  endtask

  // Runs the queued transfers back to back and checks each in order
  task automatic run_queue(string name, logic at_once = 1'b0);
    foreach (manager.pending[i]) begin
      if (manager.pending[i].write && decode(manager.pending[i].address).kind == KIND_CONTROL &&
          !sb.fabric_error(manager.pending[i])) begin
        sb.open_window(manager.pending[i].wdata[0]);
      end
    end
    run_manager(at_once);
    foreach (results[i]) begin
      sb.settle_transfer(results[i], $sformatf("%s[%0d]", name, i), 1'b0, manager.hung);
    end
    sb.close_window();
  endtask

  task automatic write_word(logic [31:0] address, logic [31:0] data, string name);
    queue_transfer(write_of(address, data));
    run_queue(name);
  endtask

  task automatic read_word(logic [31:0] address, string name);
    queue_transfer(read_of(address));
    run_queue(name);
  endtask

  task automatic set_bypass(logic value);
    write_word(32'h4, {31'h0, value}, value ? "set bypass" : "clear bypass");
  endtask

  // Waits out the bypass settle count and the STATUS synchronizers
  task automatic wait_settled();
    idle_clk(LATENCY + 2);
    idle_hclk(4);
  endtask

  task automatic check_status(logic core_reset, logic settled, string name);
    read_word(32'h0, name);
    if (results.size() == 1 && results[0].done && !results[0].error &&
        results[0].rdata[1:0] !== {settled, core_reset}) begin
      sb.fail($sformatf("%s: STATUS 0x%08h, expected CORE_RESET %0d SETTLED %0d", name,
                        results[0].rdata, core_reset, settled));
    end
  endtask

  task automatic load_lanes(logic full);
    for (int lane = 0; lane < LANES; lane++) begin
      sb.lane_load(lane, full);
      foreach (sb.load_queue[i]) begin
        queue_transfer(sb.load_queue[i]);
      end
      run_queue($sformatf("load lane %0d", lane));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset_pulse(real length_ns);
    rst_n = 1'b0;
    sb.core_reset();
    #(length_ns);
    rst_n = 1'b1;
  endtask

  // Ends on the falling edge that releases it, so a transfer can follow at once
  task automatic fabric_reset_pulse();
    @(negedge HCLK);
    HRESETn = 1'b0;
    idle_hclk(fabric_reset_cycles);
    HRESETn = 1'b1;
  endtask

  // Both resets at their minimum lengths, from whatever state the run is in
  task automatic both_resets();
    fork
      core_reset_pulse(12.0 * clk_period_ns);
      fabric_reset_pulse();
    join
    idle_clk(LATENCY + 4);
    wait_settled();
  endtask

  task automatic read_back(logic [31:0] address);
    queue_transfer(read_of(address));
    run_manager(1'b0);
  endtask

  // Core reset at a chosen delay after the slave took the access
  task automatic core_reset_during(transfer_t transfer, real delay_ns, string name);
    int          accepted;
    logic [31:0] old_value;

    old_value = sb.config_value(transfer.address);
    accepted  = manager.accepted_count;
    queue_transfer(transfer);
    fork
      run_manager(1'b0);
      begin
        wait (manager.accepted_count != accepted);
        #(delay_ns);
        core_reset_pulse(12.0 * clk_period_ns);
      end
    join
    sb.settle_transfer(results[0], name, 1'b1, manager.hung);
    wait_settled();
    if (transfer.write) begin
      read_back(transfer.address);
      sb.resolve_config(results[0], old_value, sb.stored_value(transfer.address, transfer.wdata),
                        name, manager.hung);
    end
    write_word(transfer.address, sb.random_word(), {name, ", next write"});
    read_word(transfer.address, {name, ", next read"});
  endtask

  // Core reset falling offset_ns (up to zero) from the address phase, so that
  // the slave sees it while taking the access or just after. The engine is in
  // reset before any request can reach it, so the access must get ERROR and
  // leave the word as it was.
  task automatic core_reset_before_take(transfer_t transfer, real offset_ns, string name);
    @(negedge HCLK);
    queue_transfer(transfer);
    fork
      begin
        idle_hclk(4);
        run_manager(1'b1);
      end
      begin
        #(4.5 * hclk_period_ns + offset_ns);
        core_reset_pulse(12.0 * clk_period_ns);
      end
    join
    sb.check_protocol(results[0], name, manager.hung);
    if (!results[0].done || !results[0].error) begin
      sb.fail({name, ": not answered with ERROR"});
    end
    wait_settled();
    if (transfer.write) begin
      read_word(transfer.address, {name, ", read-back"});
    end
    write_word(transfer.address, sb.random_word(), {name, ", next write"});
    read_word(transfer.address, {name, ", next read"});
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // A quarter of the table and weight entries of every lane, and one SRAM
  // word. The first index steps with the partition and the lane, and each
  // partition reads every table index in one of its four lanes.
  task automatic read_back_sample();
    int first;
    int region;
    int clamp_entries[2] = '{0, DEPTH - 1};
    for (int lane = 0; lane < LANES; lane++) begin
      first  = (lane / 4 - lane % 4 + 4) % 4;
      region = sb.random_range(0, 63);
      queue_transfer(read_of(config_address(lane, TARGET_SRAM0 + lane % 2, region)));
      for (int i = first; i < DEPTH; i += 4) begin
        queue_transfer(read_of(config_address(lane, TARGET_TABLE0, i)));
        queue_transfer(read_of(config_address(lane, TARGET_TABLE1, i)));
      end
      for (int i = first; i < 6; i += 4) begin
        queue_transfer(read_of(config_address(lane, TARGET_WEIGHTS, i)));
      end

      // Clamp entries, used whenever the index saturates
      foreach (clamp_entries[e]) begin
        if (clamp_entries[e] % 4 != first) begin
          queue_transfer(read_of(config_address(lane, TARGET_TABLE0, clamp_entries[e])));
          queue_transfer(read_of(config_address(lane, TARGET_TABLE1, clamp_entries[e])));
        end
      end
      run_queue($sformatf("read-back lane %0d", lane));
    end
  endtask

  // Every recurrent and output weight is rewritten as its complement, and the
  // slots after it use each weight bit of each lane at its other value.
  task automatic invert_weights();
    logic [31:0] address;
    int clamp_entries[2] = '{0, DEPTH - 1};
    set_bypass(1'b1);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < 6; i++) begin
        address = config_address(lane, TARGET_WEIGHTS, i);
        queue_transfer(write_of(address, ~sb.config_value(address) & 32'hff));
      end

      // Clamp entries too, then read back, so each of their bits is seen at both values
      foreach (clamp_entries[e]) begin
        for (int target = TARGET_TABLE0; target <= TARGET_TABLE1; target++) begin
          address = config_address(lane, target, clamp_entries[e]);
          queue_transfer(write_of(address, ~sb.config_value(address) & 32'hff));
          queue_transfer(read_of(address));
        end
      end
    end
    run_queue("inverted weights and clamp entries");
    set_bypass(1'b0);
  endtask

  task automatic run_workload();
    sb.valid_percent = 95;
    load_lanes(1'b1);
    check_status(1'b0, 1'b1, "STATUS after load");
    read_back_sample();
    set_bypass(1'b0);
    idle_clk(LATENCY + CHECK_DELAY);

    sb.valid_percent = 100;
    sb.measure       = 1'b1;
    idle_clk(1500);
    sb.measure       = 1'b0;
    sb.valid_percent = 90;
    idle_clk(LATENCY + CHECK_DELAY + 4);
    sb.report_figures();

    invert_weights();
    idle_clk(400);
  endtask

  task automatic run_bypass();
    logic value;
    sb.valid_percent = 92;
    load_lanes(1'b0);
    set_bypass(1'b0);
    idle_hclk(4);
    check_status(1'b0, 1'b0, "STATUS with bypass clear");
    value = 1'b0;
    for (int turn = 0; turn < 16; turn++) begin
      idle_clk(sb.random_range(5, 60));
      value = !value;
      set_bypass(value);
      if (value && turn % 4 == 0) begin
        check_status(1'b0, 1'b0, "STATUS as bypass is set");
        wait_settled();
        check_status(1'b0, 1'b1, "STATUS in settled bypass");
      end
    end

    // Weights that every corrected slot uses, loaded right after bypass is set
    for (int turn = 0; turn < 6; turn++) begin
      set_bypass(1'b0);
      idle_clk(sb.random_range(20, 40));
      queue_transfer(write_of(32'h4, 32'h1));
      queue_transfer(write_of(config_address(0, TARGET_WEIGHTS, WEIGHT_V0 + turn % 2),
                              sb.random_byte_word()));
      queue_transfer(write_of(config_address(31, TARGET_TABLE0, sb.random_range(0, DEPTH - 1)),
                              sb.random_byte_word()));
      run_queue("bypass then weight");
    end
    set_bypass(1'b0);

    // Gaps of one cycle and longer bursts with the correction on
    for (int burst = 1; burst <= 9; burst += 2) begin
      idle_clk(sb.random_range(4, 20));
      sb.valid_percent = 100;
      sb.gap_remaining = burst;
      idle_clk(burst + 2);
    end
    sb.valid_percent = 80;
    idle_clk(200);
  endtask

  task automatic run_loads();
    logic [31:0] address;
    logic [31:0] first;
    logic [31:0] refused_address;
    int          refused_lane;
    int          loaded_lanes [4]   = '{0, 13, 18, 31};
    int          loaded_regions [6] = '{0, 7, 31, 32, 56, 63};
    transfer_t   transfer;

    sb.valid_percent = 95;
    read_word(32'h4, "CONTROL after reset");
    check_status(1'b0, 1'b1, "STATUS in settled bypass");
    write_word(32'h0, 32'hffff_ffff, "STATUS write");
    check_status(1'b0, 1'b1, "STATUS after write");
    load_lanes(1'b0);

    // Idle, busy and deselected transfers
    transfer       = read_of(32'h4);
    transfer.trans = TRANS_IDLE;
    queue_transfer(transfer);
    transfer.trans = TRANS_BUSY;
    queue_transfer(transfer);
    transfer.trans  = TRANS_NONSEQ;
    transfer.select = 1'b0;
    queue_transfer(transfer);
    run_queue("idle busy deselected");

    // Loads with bypass clear are refused and change nothing
    set_bypass(1'b0);
    idle_hclk(4);
    check_status(1'b0, 1'b0, "STATUS with bypass clear");
    // An SRAM word has no value until it is loaded, so the refused load goes to
    // a word that the partial load above has written.
    refused_lane    = loaded_lanes[sb.random_range(0, 3)];
    refused_address = config_address(refused_lane, TARGET_SRAM0,
                                     loaded_regions[sb.random_range(0, 5)]);
    first           = sb.config_value(refused_address);
    write_word(refused_address, ~first, "load with bypass clear");
    read_word(refused_address, "read with bypass clear");
    write_word(config_address(refused_lane, TARGET_WEIGHTS, 2), 32'h55, "weight with bypass clear");

    // Setting bypass and then a load back to back, over many clock phases
    for (int turn = 0; turn < 14; turn++) begin
      address = sb.random_loaded_address(sb.random_range(0, 4));
      queue_transfer(write_of(32'h4, 32'h1));
      queue_transfer(write_of(address, sb.random_word()));
      queue_transfer(read_of(32'h0));
      queue_transfer(read_of(address));
      run_queue($sformatf("bypass then load %0d", turn));

      // A load that came before bypass settled was held until it did, so
      // STATUS read straight after it shows SETTLED. The load comes that
      // early only with an HCLK much faster than its nominal 2.0 ns.
      if (results.size() == 4 && results[2].done && !results[2].error &&
          results[2].rdata[1:0] !== 2'b10) begin
        sb.fail($sformatf("bypass then load %0d: STATUS 0x%08h after the load, expected SETTLED",
                          turn, results[2].rdata));
      end
      if (turn < 13) begin
        idle_hclk(sb.random_range(0, 3));
        set_bypass(1'b0);
        idle_clk(sb.random_range(0, 5));
      end
    end
    read_word(refused_address, "read-back of the refused load");
    read_word(config_address(refused_lane, TARGET_WEIGHTS, 2), "read-back of the refused weight");

    // Every target kind, written and read back to back
    for (int kind = 0; kind < 5; kind++) begin
      address = sb.random_loaded_address(kind);
      queue_transfer(write_of(address, 32'hffff_ff00 | sb.random_word()));
      queue_transfer(read_of(address));
      queue_transfer(write_of(address, sb.random_word()));
      queue_transfer(read_of(address));
      run_queue($sformatf("target %0d", kind));
    end
    read_word(32'hfffe_0004, "CONTROL through high address bits");

    // Refused transfers: sizes, alignment and unmapped addresses
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        transfer      = write_of(config_address(13, TARGET_TABLE1, 3), 32'h12);
        transfer.size = 3'(size);
        queue_transfer(transfer);
        transfer      = read_of(32'h4);
        transfer.size = 3'(size);
        queue_transfer(transfer);
      end
    end
    run_queue("wrong size");
    queue_transfer(write_of(32'h6, 32'h0));
    queue_transfer(read_of(config_address(6, TARGET_SRAM0, 1) | 32'h1));
    queue_transfer(write_of(config_address(6, TARGET_SRAM0, 1) | 32'h3, 32'h0));
    queue_transfer(write_of(32'h8, 32'h0));
    queue_transfer(read_of(32'hfffc));
    queue_transfer(write_of(config_address(7, 5, 0), 32'h1));
    queue_transfer(read_of(config_address(7, 7, 63)));
    queue_transfer(write_of(config_address(7, TARGET_WEIGHTS, 6), 32'h1));
    queue_transfer(read_of(config_address(7, TARGET_WEIGHTS, 63)));
    if (DEPTH < 64) begin
      queue_transfer(write_of(config_address(7, TARGET_TABLE0, DEPTH), 32'h1));
      queue_transfer(read_of(config_address(7, TARGET_TABLE1, 63)));
    end
    run_queue("unmapped");
    read_word(32'h4, "CONTROL after refused transfers");
    read_word(config_address(13, TARGET_TABLE1, 3), "table after refused write");
    read_word(config_address(7, TARGET_WEIGHTS, 5), "weight after unmapped write");

    // Correction on with whatever the loads left
    set_bypass(1'b0);
    idle_clk(200);
  endtask

  task automatic run_extremes();
    sb.valid_percent   = 97;
    sb.extreme_percent = 40;
    load_lanes(1'b0);
    set_bypass(1'b0);
    idle_clk(1200);
    if (sb.reached_high == 0 || sb.reached_low == 0 || sb.reached_top == 0 ||
        sb.reached_bottom == 0) begin
      sb.fail("an extreme of the output or the table index was never reached");
    end
    $display("extremes reached: high %0d low %0d top index %0d bottom index %0d",
             sb.reached_high, sb.reached_low, sb.reached_top, sb.reached_bottom);
  endtask

  task automatic run_resets();
    logic [31:0] address;
    logic [31:0] value;
    logic [31:0] old_value;
    int          accepted;
    int          span;
    int          reached;
    transfer_t   transfer;
    transfer_t   cut;

    sb.valid_percent = 94;
    load_lanes(1'b0);
    set_bypass(1'b0);
    idle_clk(60);

    // Core reset alone in traffic, at its minimum length
    core_reset_pulse(12.0 * clk_period_ns);
    idle_clk(LATENCY + 6);
    read_word(32'h4, "CONTROL after core reset");
    wait_settled();
    check_status(1'b0, 1'b1, "STATUS after core reset");
    set_bypass(1'b0);
    idle_clk(60);

    // A long core reset: STATUS answers, the core side refuses
    fork
      core_reset_pulse(60.0 * clk_period_ns);
      begin
        idle_hclk(5);
        check_status(1'b1, 1'b0, "STATUS in core reset");
        queue_transfer(read_of(32'h4));
        queue_transfer(write_of(config_address(0, TARGET_SRAM0, 3), 32'h1234));
        run_manager(1'b0);
        foreach (results[i]) begin
          sb.check_protocol(results[i], "access in core reset", manager.hung);
          if (!results[i].error) begin
            sb.fail("access in core reset was answered OKAY");
          end
        end
      end
    join

    // Accesses from the first HCLK cycle after the core reset ends
    for (int turn = 0; turn < 3; turn++) begin
      address = config_address(turn == 1 ? 13 : 0, TARGET_TABLE0, sb.random_range(0, DEPTH - 1));
      value   = sb.random_word() & 32'hff;
      fork
        core_reset_pulse((12.0 + turn * 3.1) * clk_period_ns);
        begin
          @(posedge rst_n);
          @(negedge HCLK);
          for (int attempt = 0; attempt < 12; attempt++) begin
            queue_transfer(write_of(address, value));
            queue_transfer(read_of(32'h4));
          end
          run_manager(1'b1);
          foreach (results[i]) begin
            sb.settle_transfer(results[i], "access after core reset", 1'b1, manager.hung);
          end
          if (results[results.size() - 1].error || results[results.size() - 2].error) begin
            sb.fail("accesses are still refused 12 transfers after the core reset");
          end
        end
      join
      read_word(address, "first write after core reset");
    end

    // Core reset during each handshake cycle of a write and a read
    wait_settled();
    for (int step = 0; step < 16; step++) begin
      address = config_address(sb.lane_loaded(step) ? step : 0, TARGET_TABLE1,
                               sb.random_range(0, DEPTH - 1));
      core_reset_during(write_of(address, sb.random_word()), step * clk_period_ns + 0.05,
                        $sformatf("core reset in write, step %0d", step));
      core_reset_during(read_of(address), step * clk_period_ns + 0.05,
                        $sformatf("core reset in read, step %0d", step));
    end

    // Core reset seen between taking an access and raising req
    for (int step = 0; step < 7; step++) begin
      address = sb.random_loaded_address(TARGET_TABLE1);
      core_reset_before_take(write_of(address, sb.random_word()),
                             -(0.25 + 0.5 * step) * hclk_period_ns,
                             $sformatf("core reset before write, step %0d", step));
      core_reset_before_take(read_of(address), -(0.25 + 0.5 * step) * hclk_period_ns,
                             $sformatf("core reset before read, step %0d", step));
    end

    // Core reset while CONTROL is cleared: the reset sets bypass either way
    for (int step = 0; step < 8; step++) begin
      set_bypass(1'b1);
      accepted = manager.accepted_count;
      queue_transfer(write_of(32'h4, 32'h0));
      sb.open_window(1'b0);
      fork
        run_manager(1'b0);
        begin
          wait (manager.accepted_count != accepted);
          #(step * 1.5 * clk_period_ns + 0.05);
          core_reset_pulse(12.0 * clk_period_ns);
        end
      join
      sb.check_protocol(results[0], "CONTROL write cut by core reset", manager.hung);
      wait_settled();
      read_word(32'h4, "CONTROL after core reset in write");
    end
    set_bypass(1'b0);
    idle_clk(60);

    // Fabric reset alone in traffic leaves the codes and CONTROL alone
    fabric_reset_pulse();
    queue_transfer(read_of(32'h4));
    run_queue("CONTROL in the first cycle after fabric reset", 1'b1);
    idle_clk(40);

    // Fabric reset during a write that sets bypass
    for (int step = 0; step < 4; step++) begin
      accepted = manager.accepted_count;
      queue_transfer(write_of(32'h4, 32'h1));
      sb.open_window(1'b1);
      fork
        run_manager(1'b0);
        begin
          wait (manager.accepted_count != accepted);
          idle_hclk(step);
          fabric_reset_pulse();
        end
      join
      sb.check_protocol(results[0], "CONTROL write cut by fabric reset", manager.hung);
      idle_hclk(2);
      read_back(32'h4);
      sb.resolve_control(results[0], "CONTROL after fabric reset in write", manager.hung);
      idle_clk(40);
      set_bypass(1'b0);
      idle_clk(30);
    end

    // Fabric reset during a write that clears bypass, up to just past its end
    set_bypass(1'b1);
    span    = results[0].waits + 2;
    reached = 0;
    for (int step = 0; step < span; step++) begin
      set_bypass(1'b1);
      accepted = manager.accepted_count;
      queue_transfer(write_of(32'h4, 32'h0));
      sb.open_window(1'b0);
      fork
        run_manager(1'b0);
        begin
          wait (manager.accepted_count != accepted);
          idle_hclk(step);
          fabric_reset_pulse();
        end
      join
      cut = results[0];
      sb.check_protocol(cut, "CONTROL clear cut by fabric reset", manager.hung);
      idle_hclk(2);
      read_back(32'h4);
      sb.resolve_control(results[0], "CONTROL after fabric reset in clear", manager.hung);
      if (cut.done && !cut.error && sb.bypass_value) begin
        sb.fail($sformatf("CONTROL clear completed before fabric reset, step %0d, but reads 1",
                          step));
      end
      if (cut.aborted && !sb.bypass_value) begin
        reached++;
      end
      idle_clk(40);
    end
    $display("CONTROL clear cut by fabric reset: %0d of %0d steps reached the engine", reached,
             span);
    if (reached == 0) begin
      sb.fail("no CONTROL clear cut by fabric reset had reached the engine");
    end

    // Fabric reset while load A is in flight, then write B at once. The
    // reset starts 1 to 13 core cycles after the bus takes A, so at a fast
    // HCLK some steps find A held in the engine until bypass settles.
    span    = int'($ceil(13.0 * clk_period_ns / hclk_period_ns));
    reached = 0;
    for (int step = 0; step < span; step++) begin
      address   = config_address(0, TARGET_SRAM1, 7);
      old_value = sb.config_value(address);
      value     = sb.random_word() & 32'h1f_ffff;
      accepted  = manager.accepted_count;
      queue_transfer(write_of(32'h4, 32'h1));
      queue_transfer(write_of(address, value));
      sb.open_window(1'b1);
      fork
        begin
          run_manager(1'b0);
          cut = results[1];
          foreach (results[i]) begin
            sb.settle_transfer(results[i], "bypass and load A before fabric reset", 1'b0,
                               manager.hung);
          end
        end
        begin
          wait (manager.accepted_count == accepted + 2);
          idle_hclk(1 + step);
          fabric_reset_pulse();
          transfer = write_of(config_address(31, TARGET_SRAM0, 63), sb.random_word());
          queue_transfer(transfer);
          queue_transfer(read_of(transfer.address));
          run_manager(1'b1);
          sb.check_protocol(results[0], "write B after fabric reset", manager.hung);
          if (!results[0].done || results[0].error) begin
            sb.fail("write B after fabric reset was not executed");
          end else begin
            sb.write_config(31, TARGET_SRAM0, 63, transfer.wdata);
          end
          sb.settle_transfer(results[1], "read B after fabric reset", 1'b0, manager.hung);
        end
      join
      read_back(address);
      sb.resolve_config(results[0], old_value, value, "load A cut by fabric reset", manager.hung);
      if (cut.aborted && results[0].rdata === value && value !== old_value) begin
        reached++;
      end
      read_back(32'h4);
      sb.resolve_control(results[0], "CONTROL after load A", manager.hung);
      set_bypass(1'b0);
      idle_clk(40);
    end
    $display("load A cut by fabric reset: %0d of %0d steps reached the engine", reached, span);
    if (reached == 0) begin
      sb.fail("no load A cut by fabric reset had reached the engine");
    end

    // Both resets at their minimum lengths in traffic
    idle_clk(sb.random_range(10, 40));
    both_resets();
    read_word(32'h4, "CONTROL after both resets");
    set_bypass(1'b0);
    idle_clk(80);
  endtask

  // ==========================================================================
  // Sequence of a run
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    $timeformat(-9, 3, " ns", 0);
    sb             = new(seed);
    sb.light_load  = (test_name != "workload");
    clk_high_ns    = $floor(clk_period_ns * 500.0 + 0.5) / 1000.0;
    void'($value$plusargs("hclk_ns=%f", hclk_period_ns));
    hclk_offset_ns = real'(sb.random_range(1, int'(hclk_period_ns * 1000.0) - 1)) / 1000.0;
    $display("bench %s seed %0d clk %0.3f ns HCLK %0.3f ns offset %0.3f ns", test_name, seed,
             clk_period_ns, hclk_period_ns, hclk_offset_ns);

    // A faster HCLK still gets the 10 ns of fabric reset, because five of its
    // cycles would end before busy of a taken access reaches the slave.
    fabric_reset_cycles = 5;
    while (fabric_reset_cycles * hclk_period_ns < 9.999) begin
      fabric_reset_cycles++;
    end

    fork
      forever begin
        #(clk_period_ns - clk_high_ns);
        clk = 1'b1;
        #(clk_high_ns);
        clk = 1'b0;
      end
      begin
        #(hclk_offset_ns);
        forever begin
          HCLK = 1'b1;
          #(hclk_period_ns / 2.0);
          HCLK = 1'b0;
          #(hclk_period_ns / 2.0);
        end
      end
      begin
        #(WATCHDOG_NS);
        $display("watchdog: run %s still going at %t", test_name, $realtime);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    both_resets();
    case (test_name)
      "workload": run_workload();
      "bypass":   run_bypass();
      "loads":    run_loads();
      "resets":   run_resets();
      "extremes": run_extremes();
      default:    sb.fail({"unknown test ", test_name});
    endcase

    sb.valid_percent = 90;
    idle_clk(LATENCY + CHECK_DELAY + 4);
    finish_run();
  end

endmodule
