module fom_tb;
  import fom_tb_pkg::*;

  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  logic [1:0] shim_valid [INSTANCES];
  logic [131:0] shim_block [INSTANCES];
  logic odu_mfs;
  logic [15:0] odu_valid;
  logic [1055:0] odu_block;
  logic hsel;
  logic [31:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [2:0] hburst;
  logic [3:0] hprot;
  logic [31:0] hwdata;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic irq;
  logic [21:0] scan_out;
  logic test_mode;
  logic port_check;

  real period_ns;
  string test;
  int swaps;
  longint watchdog_cycles;
  int active_page;
  int tolerance;

  // the following pair of the swap cases lags the leading pair by a multiple of the schedule's period and of hclk's
  localparam longint FOLLOW_DELAY = 640 * 14;
  localparam longint CALIBRATION_PERIOD = 640 * 2;
  localparam int CALIBRATION_SWAPS = 5;

  fom_top dut (
    .shim0_valid (shim_valid[0]),
    .shim0_block (shim_block[0]),
    .shim1_valid (shim_valid[1]),
    .shim1_block (shim_block[1]),
    .shim2_valid (shim_valid[2]),
    .shim2_block (shim_block[2]),
    .shim3_valid (shim_valid[3]),
    .shim3_block (shim_block[3]),
    .shim4_valid (shim_valid[4]),
    .shim4_block (shim_block[4]),
    .shim5_valid (shim_valid[5]),
    .shim5_block (shim_block[5]),
    .shim6_valid (shim_valid[6]),
    .shim6_block (shim_block[6]),
    .shim7_valid (shim_valid[7]),
    .shim7_block (shim_block[7]),
    .odu_mfs     (odu_mfs),
    .odu_valid   (odu_valid),
    .odu_block   (odu_block),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hburst      (hburst),
    .hprot       (hprot),
    .hwdata      (hwdata),
    .hready      (hreadyout),
    .hreadyout   (hreadyout),
    .hrdata      (hrdata),
    .hresp       (hresp),
    .irq         (irq),
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (1'b0),
    .scan_in     (22'h0),
    .scan_out    (scan_out)
  );

  for (genvar n = 0; n < INSTANCES; n++) begin : g_source
    fom_tb_source u_source (
      .clk      (clk),
      .stream (n),
      .valid    (shim_valid[n]),
      .block    (shim_block[n])
    );
  end

  fom_tb_ahb u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hwdata    (hwdata),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp)
  );

  fom_tb_framer u_framer (
    .clk       (clk),
    .check     (port_check),
    .odu_mfs   (odu_mfs),
    .odu_valid (odu_valid),
    .odu_block (odu_block)
  );

  // Internal levels that time the reset cases of test reset_swap. They exist in the RTL alone, so the netlist runs
  // build without them.
`ifdef FOM_RTL_PROBES
  wire probe_swap_waiting = dut.u_switch.swap_waiting;
  wire probe_swap_done = dut.swap_done;
  wire probe_acknowledge = dut.u_bridge.acknowledge;
  wire probe_bridge_reset_n = dut.u_bridge.core_reset_n;
`else
  wire probe_swap_waiting = 1'b0;
  wire probe_swap_done = 1'b0;
  wire probe_acknowledge = 1'b0;
  wire probe_bridge_reset_n = 1'b1;
`endif

  // clocks; hclk is asynchronous and starts 0.3 ns late
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    hclk = 1'b0;
    #0.3;
    forever begin
      #1.25;
      hclk = ~hclk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running at cycle %0d", test, cycle));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // register access
  task automatic reg_write(int address, logic [31:0] data);
    bit error;
    int waits;
    u_ahb.write(32'(address), data, error, waits);
    if (error) begin
      fail($sformatf("write of 0x%08h to 0x%03h got an ERROR response", data, address));
    end
  endtask

  task automatic reg_read(int address, output logic [31:0] data);
    bit error;
    int waits;
    u_ahb.read(32'(address), data, error, waits);
    if (error) begin
      fail($sformatf("read of 0x%03h got an ERROR response", address));
    end
  endtask

  task automatic reg_expect(int address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data,
                     expected, mask));
    end
  endtask

  function automatic int lane_register(int stream, int index);
    return ADDRESS_LANE_STATUS + 'h200 * (stream / 2) + 'h100 * (stream % 2) + 4 * index;
  endfunction

  task automatic wait_cycles(longint count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_hclk(int count);
    repeat (count) @(posedge hclk);
  endtask

  // writes the bench's copy of a page into the inactive page, back to back
  task automatic write_page(int index);
    for (int ts = 0; ts < TS_COUNT; ts++) begin
      u_ahb.list_write[ts] = 1'b1;
      u_ahb.list_address[ts] = 32'(ADDRESS_MAP + 4 * ts);
      u_ahb.list_wdata[ts] = {23'h0, page[index][ts]};
      u_ahb.list_size[ts] = 3'd2;
    end
    u_ahb.run(TS_COUNT);
    for (int ts = 0; ts < TS_COUNT; ts++) begin
      if (u_ahb.list_error[ts] || u_ahb.list_waits[ts] != 0) begin
        fail($sformatf("map write of TS %0d: error %0d, %0d wait states", ts, u_ahb.list_error[ts],
                       u_ahb.list_waits[ts]));
      end
    end
  endtask

  function automatic int inactive_page();
    return active_page < 0 ? 0 : 1 - active_page;
  endfunction

  // a swap that must pass; a page that moves a slot too far is first refused, then taken through a page without
  // the moved slots
  task automatic swap_pass();
    int target;
    target = inactive_page();
    if (page_rules(target, active_page) == 3'b100) begin
      logic [8:0] final_page [TS_COUNT];
      logic [8:0] value;
      int running_cycle [INSTANCES][32];
      $display("page %0d moves a slot more than two output cycles earlier: refused, then taken through a page without those slots", target);
      swap_refuse(3'b100);
      final_page = page[target];
      foreach (running_cycle[i, j]) begin
        running_cycle[i][j] = -1;
      end
      for (int ts = 0; ts < TS_COUNT; ts++) begin
        value = page[active_page][ts];
        if (value[8]) begin
          running_cycle[entry_instance(value)][value[4:0]] = ts % 10;
        end
      end
      for (int ts = 0; ts < TS_COUNT; ts++) begin
        value = page[target][ts];
        if (value[8] && running_cycle[entry_instance(value)][value[4:0]] > ts % 10 + 2) begin
          page[target][ts] = 9'h0;
        end
      end
      write_page(target);
      swap_take(target);
      target = inactive_page();
      page[target] = final_page;
      write_page(target);
    end
    swap_take(target);
  endtask

  // one SWAP write of a page within the rules, with the registers after it
  task automatic swap_take(int target);
    bit error;
    int waits;
    if (page_rules(target, active_page) != 3'b000) begin
      fail($sformatf("bench: page %0d breaks the page rules (0x%0h)", target, page_rules(target, active_page)));
    end
    swap_new_page = target;
    swap_deadline = 64'h7FFF_FFFF_FFFF_FFFF;
    swap_pending = 1'b1;
    u_ahb.write(ADDRESS_SWAP, 32'h1, error, waits);
    if (error) begin
      fail("a swap of a valid page got an ERROR response");
      swap_pending = 1'b0;
      return;
    end
    swap_deadline = cycle + 64;
    active_page = target;
    reg_expect(ADDRESS_STATUS, 32'h6, {29'h0, 1'(target), 1'b1, 1'b0}, "STATUS after a swap");
    reg_expect(ADDRESS_PAGE_STATUS, 32'hF3, {27'h0, 1'b0, 2'h0, 1'(target), 1'b1}, "PAGE_STATUS after a swap");
    reg_expect(ADDRESS_IRQ_STATUS, 32'h1 << IRQ_SWAP_DONE, 32'h1 << IRQ_SWAP_DONE, "swap_done after a swap");
    reg_write(ADDRESS_IRQ_STATUS, 32'h1 << IRQ_SWAP_DONE);
  endtask

  // a swap that must be refused, with the traffic on the running page unchanged
  task automatic swap_refuse(logic [2:0] reason);
    bit error;
    int waits;
    if (page_rules(inactive_page(), active_page) != reason) begin
      fail($sformatf("bench: page %0d breaks rules 0x%0h, not 0x%0h", inactive_page(), page_rules(inactive_page(), active_page), reason));
    end
    refused_window = 1'b1;
    u_ahb.write(ADDRESS_SWAP, 32'h1, error, waits);
    if (error) begin
      fail("a refused swap got an ERROR response");
    end
    reg_expect(ADDRESS_PAGE_STATUS, 32'hF3, {24'h0, reason, 1'b1, 2'h0, 1'(active_page), 1'b1},
               "PAGE_STATUS after a refused swap");
    reg_expect(ADDRESS_IRQ_STATUS, 32'h3 << IRQ_SWAP_DONE, 32'h1 << IRQ_SWAP_REFUSED, "swap_refused after a refusal");
    reg_write(ADDRESS_IRQ_STATUS, 32'h1 << IRQ_SWAP_REFUSED);
    wait_cycles(64);
    refused_window = 1'b0;
  endtask

  task automatic configure_groups(int groups [INSTANCES]);
    for (int stream = 0; stream < INSTANCES; stream++) begin
      instance_member[stream] = groups[stream] >= 0;
      instance_group[stream] = groups[stream] >= 0 ? groups[stream] : 0;
      reg_write(ADDRESS_INSTANCE_CONFIG + 4 * stream,
                {27'h0, 1'(groups[stream] >= 0), 1'b0, 3'(instance_group[stream])});
    end
    for (int stream = 0; stream < INSTANCES; stream++) begin
      reg_expect(ADDRESS_INSTANCE_CONFIG + 4 * stream, 32'h17,
                 {27'h0, 1'(groups[stream] >= 0), 1'b0, 3'(instance_group[stream])}, "INSTANCE_CONFIG");
    end
  endtask

  task automatic arm(int group, int period, longint deadline);
    group_started[group] = 1'b0;
    group_start_period[group] = period;
    group_start_deadline[group] = deadline;
    group_expect[group] = EXPECT_RUN;
    reg_write(ADDRESS_GROUP_CONTROL + 4 * group, 32'h1);
  endtask

  // one instance: content from index first, fed from cycle start at two blocks per cycle until
  // fast_until, then at numerator / denominator blocks per cycle
  task automatic setup_source(int stream, longint start, longint first, longint fast_until, longint numerator,
                              longint denominator);
    source_start[stream] = start;
    source_block[stream] = first;
    source_first[stream] = first;
    source_fast_until[stream] = fast_until;
    source_pause_from[stream] = 0;
    source_pause_until[stream] = 0;
    source_numerator[stream] = numerator;
    source_denominator[stream] = denominator;
    source_crc_corrupt_frame[stream] = -1;
    source_missed_start_frame[stream] = -1;
    source_omf_error_frame[stream] = -1;
    source_omf_line_error_frame[stream] = -1;
    source_hold_index[stream] = -1;
    source_release[stream] = 0;
    overhead_period[stream] = -1;
    for (int k = 0; k < 4096; k++) begin
      fed_seq[stream][k] = -1;
    end
    source_enable[stream] = 1'b1;
  endtask

  // all eight streams from frame 31 of a multiframe, each delayed by its own cycles; the feed drops to the rate
  // given 2000 blocks ahead of the overhead block of period target. A stream that starts an odd number of blocks
  // ahead of its first frame start shows it in position 1, otherwise in position 0.
  task automatic setup_streams(longint start, longint multiframe, int delays [INSTANCES], longint lag [INSTANCES],
                               int ahead [INSTANCES], longint target, longint numerator, longint denominator);
    longint origin;
    for (int stream = 0; stream < INSTANCES; stream++) begin
      origin = period_start(multiframe, 31, 0) - ahead[stream];
      setup_source(stream, start + delays[stream], origin - lag[stream] * PERIOD_BLOCKS,
                   start + delays[stream] + (target * PERIOD_BLOCKS - 2000 - origin) / 2, numerator, denominator);
    end
  endtask

  task automatic reset_all();
    rst_n = 1'b0;
    hresetn = 1'b0;
    port_check = 1'b0;
    wait_cycles(40);
    #0.2;
    rst_n = 1'b1;
    hresetn = 1'b1;
    wait_cycles(4);
    port_check = 1'b1;
  endtask

  task automatic clear_groups();
    for (int group = 0; group < GROUPS; group++) begin
      group_expect[group] = EXPECT_NONE;
      group_started[group] = 1'b0;
      group_next_seq[group] = 0;
      group_delivered[group] = 0;
      group_start_deadline[group] = 64'h7FFF_FFFF_FFFF_FFFF;
      group_start_period[group] = -1;
      skip_time[group].delete();
      skips_checked[group] = 0;
      for (int ahead = 0; ahead < 2; ahead++) begin
        delivered_slack_min[group][ahead] = 64'h7FFF_FFFF_FFFF_FFFF;
        skipped_slack_max[group][ahead] = -(64'sd1 << 50);
      end
    end
  endtask

  // frame of the confirming frame start, one frame after the first frame start
  function automatic longint lock_frame(int stream);
    longint frame_blocks;
    frame_blocks = FRAME_PERIODS * PERIOD_BLOCKS;
    return (source_first[stream] + frame_blocks - 1) / frame_blocks + 1;
  endfunction

  // lock comes one overhead frame after the first frame start, at the confirming frame start
  task automatic check_lock(longint confirm [INSTANCES], logic [7:0] mask);
    logic [31:0] data;
    longint issued_cycle;
    bit locked [INSTANCES];
    bit all_locked;
    longint earliest;
    earliest = 64'h7FFF_FFFF_FFFF_FFFF;
    for (int stream = 0; stream < INSTANCES; stream++) begin
      locked[stream] = !mask[stream];
      if (mask[stream] && confirm[stream] < earliest) begin
        earliest = confirm[stream];
      end
    end
    wait_until(earliest - 300);
    all_locked = 1'b0;
    while (!all_locked) begin
      all_locked = 1'b1;
      for (int stream = 0; stream < INSTANCES; stream++) begin
        if (locked[stream]) begin
          continue;
        end
        issued_cycle = cycle;
        reg_read(lane_register(stream, 0), data);
        if (data[1:0] == 2'b11) begin
          locked[stream] = 1'b1;
          if (cycle < confirm[stream]) begin
            fail($sformatf("instance %0d locked at cycle %0d, before its confirming frame start at %0d", stream,
                           cycle, confirm[stream]));
          end
          if (data[12:8] != 5'(lock_frame(stream) % MULTIFRAME_FRAMES) || data[18:16] != 3'd0) begin
            fail($sformatf("instance %0d LOCK 0x%08h: expected multiframe position %0d and frame position 0",
                           stream, data, lock_frame(stream) % MULTIFRAME_FRAMES));
          end
        end else begin
          all_locked = 1'b0;
          if (issued_cycle > confirm[stream] + 300) begin
            fail($sformatf("instance %0d not locked at cycle %0d (LOCK 0x%08h), confirming frame start at %0d",
                           stream, issued_cycle, data, confirm[stream]));
            locked[stream] = 1'b1;
          end
        end
      end
    end
  endtask

  // cycle at which a block index of an instance is fed during the fast phase
  function automatic longint fast_cycle(int stream, longint index);
    return source_start[stream] + (index - source_first[stream]) / 2;
  endfunction

  task automatic wait_core_ready();
    logic [31:0] data;
    int polls;
    polls = 0;
    data = 32'h0;
    while (data[0] != 1'b1 && polls < 40) begin
      reg_read(ADDRESS_STATUS, data);
      polls++;
    end
    if (data[0] != 1'b1) begin
      fail("core_ready stays low after the core reset");
    end
  endtask

  task automatic bring_up(int groups [INSTANCES]);
    reset_all();
    reg_expect(ADDRESS_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    wait_core_ready();
    reg_expect(ADDRESS_STATUS, 32'h7, 32'h1, "STATUS after reset");
    reg_expect(ADDRESS_PAGE_STATUS, 32'h73, 32'h0, "PAGE_STATUS after reset");
    reg_write(ADDRESS_IRQ_ENABLE, 32'h3F);
    configure_groups(groups);
    write_page(0);
    swap_pass();
  endtask

  function automatic longint confirm_cycle(int stream);
    longint frame_blocks;
    longint first_start;
    frame_blocks = FRAME_PERIODS * PERIOD_BLOCKS;
    first_start = ((source_first[stream] + frame_blocks - 1) / frame_blocks) * frame_blocks;
    return fast_cycle(stream, first_start + frame_blocks);
  endfunction

  task automatic lock_all(logic [7:0] mask);
    longint confirm [INSTANCES];
    for (int stream = 0; stream < INSTANCES; stream++) begin
      confirm[stream] = confirm_cycle(stream);
    end
    check_lock(confirm, mask);
  endtask

  // lane counters at the end of a test, OVERFLOWS as the overfilling tests counted them
  task automatic end_checks(int crc_instance, logic [7:0] lost_mask = 8'h00, logic [7:0] underrun_mask = 8'hFF);
    for (int stream = 0; stream < INSTANCES; stream++) begin
      reg_expect(lane_register(stream, 1), 32'hFFFF, stream == crc_instance ? 1 : 0, "CRC_ERRORS");
      if (underrun_mask[stream]) begin
        reg_expect(lane_register(stream, 2), 32'hFFFF, 0, "UNDERRUNS");
      end
      reg_expect(lane_register(stream, 3), 32'hFFFF, overflows_expected[stream], "OVERFLOWS");
      reg_expect(lane_register(stream, 4), 32'hFFFF, 32'(lost_mask[stream]), "LOCK_LOSSES");
    end
  endtask

  // The only frame captured is the frame of lock, at multiframe position 0 or 16, so only that calendar slot holds
  // clients. A corrupt CRC there stores nothing. Slots 0 to slots - 1 are read, and the captured one.
  task automatic calendar_checks(int crc_instance, logic [7:0] mask = 8'hFF, int slots = SLOTS);
    logic [31:0] expected;
    int captured;
    for (int stream = 0; stream < INSTANCES; stream++) begin
      if (!mask[stream]) begin
        continue;
      end
      captured = int'(lock_frame(stream) % MULTIFRAME_FRAMES);
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot >= slots && slot != captured) begin
          continue;
        end
        expected = 32'h0;
        if (slot == captured && stream != crc_instance) begin
          expected = {client_b(stream, slot), client_a(stream, slot)};
        end
        reg_expect(lane_register(stream, 32 + slot), 32'hFFFF_FFFF, expected,
                   $sformatf("CALENDAR[%0d] of instance %0d", slot, stream));
      end
      if (stream == crc_instance) begin
        reg_expect(lane_register(stream, 0), 32'h4, 32'h0, "C after a CRC error");
      end else begin
        reg_expect(lane_register(stream, 0), 32'h4, {29'h0, calendar_in_use(stream, lock_frame(stream)), 2'h0}, "C");
      end
    end
  endtask

  // until every stream in mask has fed the overhead block of the period
  task automatic wait_period(longint period, logic [7:0] mask);
    bit reached;
    reached = 1'b0;
    while (!reached) begin
      @(posedge clk);
      reached = 1'b1;
      for (int stream = 0; stream < INSTANCES; stream++) begin
        if (mask[stream] && overhead_period[stream] < period) begin
          reached = 1'b0;
        end
      end
    end
  endtask

  task automatic wait_started(int group);
    while (!group_started[group]) begin
      @(posedge clk);
    end
  endtask

  // skipped rounds seen at the port against GROUP_STATUS, over a window whose ends are clear of any skip
  task automatic check_skip_count(int group, longint from_cycle, int from_count, longint to_cycle, int to_count);
    int seen;
    seen = 0;
    foreach (skip_time[group][k]) begin
      if (skip_time[group][k] > from_cycle - 64 && skip_time[group][k] < from_cycle + 64) begin
        return;
      end
      if (skip_time[group][k] > to_cycle - 64 && skip_time[group][k] < to_cycle + 64) begin
        return;
      end
      if (skip_time[group][k] > from_cycle && skip_time[group][k] <= to_cycle) begin
        seen++;
      end
    end
    if (((to_count - from_count) & 'hFFFF) != seen) begin
      fail($sformatf("group %0d counted %0d skipped rounds between cycles %0d and %0d, the port showed %0d", group,
                     (to_count - from_count) & 'hFFFF, from_cycle, to_cycle, seen));
    end
  endtask

  task automatic read_skips(int group, output int count, output longint at_cycle);
    logic [31:0] data;
    longint issued;
    issued = cycle;
    reg_read(ADDRESS_GROUP_STATUS + 4 * group, data);
    at_cycle = (issued + cycle) / 2;
    count = int'(data[31:16]);
  endtask

  // state after a failure, for the report
  task automatic diagnostics();
    logic [31:0] data;
    for (int group = 0; group < GROUPS; group++) begin
      reg_read(ADDRESS_GROUP_STATUS + 4 * group, data);
      $display("GROUP_STATUS[%0d] 0x%08h", group, data);
    end
    for (int stream = 0; stream < INSTANCES; stream++) begin
      $write("instance %0d:", stream);
      for (int index = 0; index < 5; index++) begin
        reg_read(lane_register(stream, index), data);
        $write(" 0x%08h", data);
      end
      $display(" (LOCK, CRC_ERRORS, UNDERRUNS, OVERFLOWS, LOCK_LOSSES)");
    end
    reg_read(ADDRESS_IRQ_STATUS, data);
    $display("IRQ_STATUS 0x%08h", data);
  endtask

  task automatic check_irq(logic expected, string what);
    wait_hclk(16);
    if (irq !== expected) begin
      fail($sformatf("irq is %b, expected %b %s", irq, expected, what));
    end
  endtask

  task automatic expect_status(int group, int state, logic [2:0] sticky, string what);
    reg_expect(ADDRESS_GROUP_STATUS + 4 * group, 32'h73, {25'h0, sticky, 2'h0, 2'(state)}, what);
  endtask

  task automatic arm_all(logic [7:0] mask, int period);
    longint latest;
    latest = 0;
    for (int stream = 0; stream < INSTANCES; stream++) begin
      if (source_fast_until[stream] > latest) begin
        latest = source_fast_until[stream];
      end
    end
    wait_until(latest + 50);
    for (int group = 0; group < GROUPS; group++) begin
      if (mask[group]) begin
        arm(group, period, latest + 1280 + 700);
      end
    end
    for (int group = 0; group < GROUPS; group++) begin
      if (mask[group]) begin
        wait_started(group);
      end
    end
  endtask

  task automatic wait_rounds(int rounds);
    wait_cycles((longint'(rounds) * 128) / 10);
  endtask

  // every running group delivers the window's rounds, less at most one skip of rate adaptation
  task automatic full_rate(int rounds, string what);
    int skipped [GROUPS];
    int delivered [GROUPS];
    for (int group = 0; group < GROUPS; group++) begin
      skipped[group] = skip_time[group].size();
      delivered[group] = group_delivered[group];
    end
    wait_rounds(rounds);
    for (int group = 0; group < GROUPS; group++) begin
      if (group_expect[group] != EXPECT_RUN) begin
        continue;
      end
      if (skip_time[group].size() - skipped[group] > 1) begin
        fail($sformatf("group %0d skipped %0d rounds %s", group, skip_time[group].size() - skipped[group], what));
      end
      if (group_delivered[group] - delivered[group] < rounds - 3) begin
        fail($sformatf("group %0d delivered %0d of %0d rounds %s", group, group_delivered[group] - delivered[group],
                       rounds, what));
      end
    end
  endtask

  // skipped rounds must be told apart from read rounds by the completion of the rounds ahead
  task automatic check_skip_rule();
    for (int group = 0; group < GROUPS; group++) begin
      if (skips_checked[group] == 0) begin
        continue;
      end
      $display("group %0d: %0d skips or waits; slack of round+1 read >= %0d, skipped <= %0d; of round+2 read >= %0d, skipped <= %0d",
               group, skips_checked[group], delivered_slack_min[group][0], skipped_slack_max[group][0],
               delivered_slack_min[group][1], skipped_slack_max[group][1]);
      if (skipped_slack_max[group][0] >= delivered_slack_min[group][0]
          && skipped_slack_max[group][1] >= delivered_slack_min[group][1]) begin
        fail($sformatf("group %0d skipped or waited for rounds that were as complete as rounds it read", group));
      end
    end
  endtask

  task automatic sensor_conversion(bit voltage, logic [11:0] expected);
    logic [31:0] data;
    int polls;
    reg_write(ADDRESS_SENSOR_CONTROL, {29'h0, voltage, 1'b1, 1'b1});
    reg_expect(ADDRESS_SENSOR_RESULT, 32'h3_0000, 32'h2_0000, "SENSOR_RESULT right after a start");
    reg_expect(ADDRESS_SENSOR_CONTROL, 32'h7, {29'h0, voltage, 1'b0, 1'b1}, "SENSOR_CONTROL during a conversion");
    polls = 0;
    data = 32'h0;
    while (data[16] != 1'b1 && polls < 200) begin
      reg_read(ADDRESS_SENSOR_RESULT, data);
      polls++;
    end
    if (data[17:16] != 2'b01 || data[11:0] != expected) begin
      fail($sformatf("SENSOR_RESULT 0x%08h, expected code 0x%03h with valid set", data, expected));
    end
    reg_expect(ADDRESS_IRQ_STATUS, 32'h1 << IRQ_SENSOR_DONE, 32'h1 << IRQ_SENSOR_DONE, "sensor_done");
    check_irq(1'b1, "with sensor_done pending");
  endtask

  task automatic register_checks();
    logic [31:0] data;
    bit error;
    int waits;
    int conversions;

    // decoding, sizes, idle transfers
    reg_expect('h0F0, 32'hFFFF_FFFF, 32'h0, "unmapped address");
    reg_write('h0F0, 32'hFFFF_FFFF);
    reg_expect('h0F0, 32'hFFFF_FFFF, 32'h0, "unmapped address after a write");
    reg_expect(ADDRESS_MAP + 4 * 3, 32'hFFFF_FFFF, 32'h0, "MAP read");
    u_ahb.list_write[0] = 1'b0;
    u_ahb.list_address[0] = ADDRESS_ID;
    u_ahb.list_size[0] = 3'd0;
    u_ahb.run(1);
    if (!u_ahb.list_error[0]) begin
      fail("a byte read of ID got no ERROR response");
    end
    u_ahb.list_write[0] = 1'b1;
    u_ahb.list_address[0] = ADDRESS_IRQ_ENABLE;
    u_ahb.list_wdata[0] = 32'h0;
    u_ahb.list_size[0] = 3'd1;
    u_ahb.run(1);
    if (!u_ahb.list_error[0]) begin
      fail("a halfword write of IRQ_ENABLE got no ERROR response");
    end
    reg_expect(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h3F, "IRQ_ENABLE after a refused halfword write");
    u_ahb.read(ADDRESS_ID, data, error, waits);
    if (waits != 0) begin
      fail($sformatf("ID read took %0d wait states", waits));
    end
    u_ahb.idle_transfer(1'b0);
    u_ahb.idle_transfer(1'b1);

    // conversions against the sensor model
    sensor_conversion(1'b0, fom_tvsensor_pkg::temperature_code);
    reg_write(ADDRESS_IRQ_STATUS, 32'h1 << IRQ_SENSOR_DONE);
    check_irq(1'b0, "after sensor_done was cleared");
    sensor_conversion(1'b1, fom_tvsensor_pkg::voltage_code);
    reg_write(ADDRESS_IRQ_STATUS, 32'h1 << IRQ_SENSOR_DONE);
    sensor_abort_checks();

    // start without enable converts nothing
    conversions = fom_tvsensor_pkg::conversions;
    fom_tvsensor_pkg::temperature_code = 12'h3C1;
    reg_write(ADDRESS_SENSOR_CONTROL, 32'h2);
    wait_cycles(300);
    if (fom_tvsensor_pkg::conversions != conversions) begin
      fail("a start with the sensor disabled started a conversion");
    end
    reg_expect(ADDRESS_SENSOR_RESULT, 32'h2_0FFF, {20'h0, fom_tvsensor_pkg::voltage_code},
               "SENSOR_RESULT after a start without enable");
    reg_expect(ADDRESS_IRQ_STATUS, 32'h1 << IRQ_SENSOR_DONE, 32'h0, "sensor_done after a start without enable");
    sensor_conversion(1'b0, 12'h3C1);
    reg_write(ADDRESS_IRQ_STATUS, 32'h1 << IRQ_SENSOR_DONE);
    sensor_busy_start();
    sensor_abort_sweep();
    fom_tvsensor_pkg::temperature_code = 12'h3C1;
    sensor_conversion(1'b0, 12'h3C1);
  endtask

  // clearing enable right behind a start, at four phases of the sensor clock, aborts without sensor_done
  task automatic sensor_abort_checks();
    int conversions;
    fom_tvsensor_pkg::conversion_sclk = 20;
    for (int gap = 0; gap < 4; gap++) begin
      conversions = fom_tvsensor_pkg::conversions;
      u_ahb.list_write[0] = 1'b1;
      u_ahb.list_address[0] = ADDRESS_SENSOR_CONTROL;
      u_ahb.list_wdata[0] = 32'h3;
      u_ahb.list_size[0] = 3'd2;
      u_ahb.list_write[1] = 1'b1;
      u_ahb.list_address[1] = ADDRESS_SENSOR_CONTROL;
      u_ahb.list_wdata[1] = 32'h0;
      u_ahb.list_size[1] = 3'd2;
      wait_cycles(3 * gap);
      u_ahb.run(2);
      if (u_ahb.list_error[0] || u_ahb.list_error[1]) begin
        fail("a sensor start and abort got an ERROR response");
      end
      wait_cycles(300);
      reg_expect(ADDRESS_SENSOR_RESULT, 32'h3_0000, 32'h0, "SENSOR_RESULT after an aborted conversion");
      reg_expect(ADDRESS_SENSOR_CONTROL, 32'h7, 32'h0, "SENSOR_CONTROL after an aborted conversion");
      reg_expect(ADDRESS_IRQ_STATUS, 32'h1 << IRQ_SENSOR_DONE, 32'h0, "sensor_done after an aborted conversion");
      if (fom_tvsensor_pkg::conversions > conversions + 1) begin
        fail("an aborted conversion started the sensor twice");
      end
    end
    fom_tvsensor_pkg::conversion_sclk = 6;
  endtask

  // a second start while the first conversion is busy, with the other select, is ignored
  task automatic sensor_busy_start();
    int conversions;
    logic [31:0] data;
    int polls;
    conversions = fom_tvsensor_pkg::conversions;
    fom_tvsensor_pkg::temperature_code = 12'h2B7;
    for (int k = 0; k < 2; k++) begin
      u_ahb.list_write[k] = 1'b1;
      u_ahb.list_address[k] = ADDRESS_SENSOR_CONTROL;
      u_ahb.list_wdata[k] = k == 0 ? 32'h3 : 32'h7;
      u_ahb.list_size[k] = 3'd2;
    end
    u_ahb.run(2);
    polls = 0;
    data = 32'h0;
    while (data[16] != 1'b1 && polls < 200) begin
      reg_read(ADDRESS_SENSOR_RESULT, data);
      polls++;
    end
    wait_cycles(200);
    reg_read(ADDRESS_SENSOR_RESULT, data);
    if (data[17:16] != 2'b01 || data[11:0] != 12'h2B7 || fom_tvsensor_pkg::conversions != conversions + 1) begin
      fail($sformatf("a start while busy: SENSOR_RESULT 0x%08h, %0d conversions, expected the temperature code 0x2B7 of one",
                     data, fom_tvsensor_pkg::conversions - conversions));
    end
    reg_write(ADDRESS_IRQ_STATUS, 32'h1 << IRQ_SENSOR_DONE);
  endtask

  // enable cleared at gaps that straddle the end of the conversion; either outcome is allowed, but valid, the code
  // and sensor_done must agree
  task automatic sensor_abort_sweep();
    logic [31:0] result;
    logic [31:0] status;
    logic [11:0] previous;
    int ended;
    int aborted;
    ended = 0;
    aborted = 0;
    fom_tvsensor_pkg::conversion_sclk = 6;
    for (int gap = 0; gap < 24; gap++) begin
      reg_read(ADDRESS_SENSOR_RESULT, result);
      previous = result[11:0];
      fom_tvsensor_pkg::temperature_code = 12'h100 + 12'(gap);
      reg_write(ADDRESS_SENSOR_CONTROL, 32'h3);
      wait_cycles(4 * gap);
      reg_write(ADDRESS_SENSOR_CONTROL, 32'h0);
      wait_cycles(200);
      reg_read(ADDRESS_SENSOR_RESULT, result);
      reg_read(ADDRESS_IRQ_STATUS, status);
      if (result[17] || result[16] != status[IRQ_SENSOR_DONE]
          || result[11:0] != (result[16] ? fom_tvsensor_pkg::temperature_code : previous)) begin
        fail($sformatf("enable cleared %0d cycles after a start: SENSOR_RESULT 0x%08h, IRQ_STATUS 0x%08h, code before 0x%03h",
                       4 * gap, result, status, previous));
      end
      if (result[16]) begin
        ended++;
      end else begin
        aborted++;
      end
      reg_write(ADDRESS_IRQ_STATUS, 32'h1 << IRQ_SENSOR_DONE);
    end
    $display("enable cleared behind a start at 24 gaps: %0d conversions ended, %0d aborted", ended, aborted);
    if (ended == 0 || aborted == 0) begin
      fail("bench: the gaps do not straddle the end of a conversion");
    end
  endtask

  // writes above TS 159 are ignored and reach no other entry
  task automatic unmapped_map_writes();
    for (int ts = 160; ts < 256; ts++) begin
      u_ahb.list_write[ts - 160] = 1'b1;
      u_ahb.list_address[ts - 160] = 32'(ADDRESS_MAP + 4 * ts);
      u_ahb.list_wdata[ts - 160] = {23'h0, entry(ts % INSTANCES, 5)};
      u_ahb.list_size[ts - 160] = 3'd2;
    end
    u_ahb.run(96);
    for (int k = 0; k < 96; k++) begin
      if (u_ahb.list_error[k]) begin
        fail($sformatf("write to MAP[%0d] got an ERROR response", 160 + k));
      end
    end
    reg_expect(ADDRESS_MAP + 4 * 200, 32'hFFFF_FFFF, 32'h0, "MAP[200] read");
  endtask

  // registers 5 to 31 and 52 to 63 of an instance read as zero while its others do not
  task automatic unused_lane_registers(int stream);
    for (int index = 5; index < 64; index++) begin
      if (index < 32 || index >= 32 + SLOTS) begin
        reg_expect(lane_register(stream, index), 32'hFFFF_FFFF, 32'h0, $sformatf("LANE_STATUS register %0d", index));
      end
    end
  endtask

  // hresetn alone while a core-domain write waits; sensor_done is pending and enabled
  task automatic bus_reset_during_access();
    logic [31:0] data;
    u_ahb.list_write[0] = 1'b1;
    u_ahb.list_address[0] = ADDRESS_IRQ_ENABLE;
    u_ahb.list_wdata[0] = 32'h15;
    u_ahb.list_size[0] = 3'd2;
    fork
      u_ahb.run(1);
      begin
        wait_hclk(3);
        #0.1;
        hresetn = 1'b0;
      end
    join
    wait_hclk(6);
    if (irq !== 1'b0) begin
      fail("irq stays high while hresetn is low");
    end
    wait_hclk(4);

    // first cycle after the reset: a core-domain read, then ID
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    u_ahb.list_write[0] = 1'b0;
    u_ahb.list_address[0] = ADDRESS_IRQ_ENABLE;
    u_ahb.list_size[0] = 3'd2;
    u_ahb.list_write[1] = 1'b0;
    u_ahb.list_address[1] = ADDRESS_ID;
    u_ahb.list_size[1] = 3'd2;
    u_ahb.start_now = 1'b1;
    u_ahb.run(2);
    if (!u_ahb.list_error[0] && u_ahb.list_rdata[0] != 32'h3F && u_ahb.list_rdata[0] != 32'h15) begin
      fail($sformatf("IRQ_ENABLE read in the first cycle after hresetn: 0x%08h", u_ahb.list_rdata[0]));
    end
    if (u_ahb.list_error[1] || u_ahb.list_rdata[1] != ID_VALUE) begin
      fail($sformatf("ID read after hresetn: 0x%08h, error %0d", u_ahb.list_rdata[1], u_ahb.list_error[1]));
    end
    $display("first core-domain read after hresetn: %s", u_ahb.list_error[0] ? "ERROR" : "OKAY");
    wait_core_ready();
    reg_expect(ADDRESS_STATUS, 32'h7, 32'h3, "STATUS after hresetn");
    reg_read(ADDRESS_IRQ_ENABLE, data);
    if (data != 32'h3F && data != 32'h15) begin
      fail($sformatf("IRQ_ENABLE 0x%08h after a write cut by hresetn", data));
    end
    check_irq(1'b1, "after hresetn with sensor_done pending");
    reg_write(ADDRESS_IRQ_ENABLE, 32'h3F);
    reg_expect(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h3F, "IRQ_ENABLE written after hresetn");
    reg_write(ADDRESS_IRQ_STATUS, 32'h1 << IRQ_SENSOR_DONE);
    check_irq(1'b0, "after sensor_done was cleared");
  endtask

  // hresetn alone in mid-traffic, then a map write and a swap in its first cycle
  task automatic bus_reset_mid_traffic();
    int target;
    target = inactive_page();
    page[target] = page[active_page];
    for (int position = 0; position < 16; position++) begin
      page[target][10 * position + 7] = page[active_page][10 * position + 9];
      page[target][10 * position + 9] = page[active_page][10 * position + 7];
    end
    write_page(target);
    if (page_rules(target, active_page) != 3'b000) begin
      fail("bench: the page for the first-cycle swap after hresetn breaks the page rules");
    end
    sensor_conversion(1'b1, fom_tvsensor_pkg::voltage_code);
    refused_window = 1'b1;
    @(posedge hclk);
    #0.1;
    hresetn = 1'b0;
    wait_hclk(6);
    if (irq !== 1'b0) begin
      fail("irq stays high while hresetn is low in mid-traffic");
    end
    wait_hclk(6);
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    u_ahb.list_write[0] = 1'b1;
    u_ahb.list_address[0] = ADDRESS_MAP + 4 * 33;
    u_ahb.list_wdata[0] = 32'h0;
    u_ahb.list_size[0] = 3'd2;
    u_ahb.list_write[1] = 1'b1;
    u_ahb.list_address[1] = ADDRESS_SWAP;
    u_ahb.list_wdata[1] = 32'h1;
    u_ahb.list_size[1] = 3'd2;
    swap_new_page = target;
    swap_deadline = 64'h7FFF_FFFF_FFFF_FFFF;
    swap_pending = 1'b1;
    u_ahb.start_now = 1'b1;
    u_ahb.completed = 0;

    // the map write completes before the swap can take effect, so the bench's page follows it at once
    fork
      u_ahb.run(2);
      begin
        wait (u_ahb.completed >= 1);
        if (!u_ahb.list_error[0]) begin
          page[target][33] = 9'h0;
        end
      end
    join
    $display("first cycle after hresetn: map write %s, swap %s", u_ahb.list_error[0] ? "ERROR" : "OKAY",
             u_ahb.list_error[1] ? "ERROR" : "OKAY");
    if (u_ahb.list_error[1]) begin
      swap_pending = 1'b0;
    end else begin
      swap_deadline = cycle + 64;
      active_page = target;
    end
    wait_core_ready();
    reg_expect(ADDRESS_PAGE_STATUS, 32'h3, {30'h0, 1'(active_page), 1'b1}, "PAGE_STATUS after the first-cycle swap");
    reg_expect(ADDRESS_STATUS, 32'h7, {29'h0, 1'(active_page), 2'b11}, "STATUS after the first-cycle swap");
    wait_cycles(64);
    refused_window = 1'b0;
    check_irq(1'b1, "after hresetn in mid-traffic with sensor_done pending");
    reg_write(ADDRESS_IRQ_STATUS, 32'h3F);
  endtask

  // R1, S1, S2, S4 and R6 on the running traffic
  task automatic page_checks();
    logic [8:0] saved;
    int target;

    // a contiguous 200G map at full rate
    target = inactive_page();
    map_contiguous(target);
    write_page(target);
    unmapped_map_writes();
    swap_pass();
    wait_rounds(10);
    full_rate(200, "on the contiguous map");

    // five TS of lane 0 in output cycle 0
    target = inactive_page();
    page[target] = page[active_page];
    saved = page[target][40];
    page[target][40] = page[target][1];
    page[target][1] = saved;
    write_page(target);
    swap_refuse(3'b001);
    check_irq(1'b0, "after swap_refused was cleared");

    // one calendar slot in two TS
    page[target] = page[active_page];
    page[target][5] = page[active_page][15];
    write_page(target);
    swap_refuse(3'b010);

    // a slot number above 19
    page[target] = page[active_page];
    page[target][5] = entry(0, 21);
    write_page(target);
    swap_refuse(3'b010);
    full_rate(20, "after the refused swaps");

    // output cycle 9 moves to output cycle 0, which its heads cannot follow
    page[target] = page[active_page];
    for (int position = 0; position < 16; position++) begin
      page[target][10 * position] = page[active_page][10 * position + 9];
      page[target][10 * position + 9] = page[active_page][10 * position];
    end
    write_page(target);
    swap_refuse(3'b100);

    // output cycle 9 moves to output cycle 7, and a map write follows the swap back to back
    page[target] = page[active_page];
    for (int position = 0; position < 16; position++) begin
      page[target][10 * position + 7] = page[active_page][10 * position + 9];
      page[target][10 * position + 9] = page[active_page][10 * position + 7];
    end
    write_page(target);
    if (page_rules(target, active_page) != 3'b000) begin
      fail("bench: the page for cycle 9 to cycle 7 breaks the page rules");
    end
    u_ahb.list_write[0] = 1'b1;
    u_ahb.list_address[0] = ADDRESS_SWAP;
    u_ahb.list_wdata[0] = 32'h1;
    u_ahb.list_size[0] = 3'd2;
    u_ahb.list_write[1] = 1'b1;
    u_ahb.list_address[1] = ADDRESS_MAP + 4 * 77;
    u_ahb.list_wdata[1] = 32'h0;
    u_ahb.list_size[1] = 3'd2;
    swap_new_page = target;
    swap_deadline = 64'h7FFF_FFFF_FFFF_FFFF;
    swap_pending = 1'b1;
    u_ahb.run(2);
    swap_deadline = cycle + 64;
    active_page = target;
    if (u_ahb.list_error[0] || u_ahb.list_error[1]) begin
      fail($sformatf("swap and map write back to back: ERROR responses %b %b", u_ahb.list_error[0],
                     u_ahb.list_error[1]));
    end
    if (u_ahb.list_waits[0] == 0) begin
      fail("the SWAP write completed with no wait states");
    end
    if (u_ahb.list_address_waits[1] == 0) begin
      fail("the map write issued during a swap was not held");
    end
    reg_expect(ADDRESS_STATUS, 32'h6, {29'h0, 1'(target), 2'b10}, "STATUS after the swap with a held map write");
    reg_expect(ADDRESS_PAGE_STATUS, 32'hF3, {30'h0, 1'(target), 1'b1}, "PAGE_STATUS after the swap with a held map write");
    reg_write(ADDRESS_IRQ_STATUS, 32'h1 << IRQ_SWAP_DONE);
    while (swap_pending) begin
      @(posedge clk);
    end

    // the held write landed in the page now inactive; TS 63 is cleared too, so instance 3 maps 18 of 20 slots
    page[1 - target][77] = 9'h0;
    wait_rounds(10);
    full_rate(100, "after the swap from cycle 9 to cycle 7");
    page[1 - target][63] = 9'h0;
    reg_write(ADDRESS_MAP + 4 * 63, 32'h0);
    swap_pass();
    wait_rounds(10);
    full_rate(300, "with 18 of the 20 slots of instance 3 mapped");
  endtask

  // a strobe in another cycle than predicted
  task automatic strobe_error_check();
    strobe_misplace = 1'b1;
    wait_cycles(400);
    reg_expect(ADDRESS_IRQ_STATUS, 32'h1 << IRQ_STROBE_ERROR, 32'h1 << IRQ_STROBE_ERROR, "strobe_error");
    reg_write(ADDRESS_IRQ_STATUS, 32'h1 << IRQ_STROBE_ERROR);
    wait_cycles(300);
    for (int group = 0; group < GROUPS; group++) begin
      if (group_expect[group] == EXPECT_RUN && !group_started[group]) begin
        fail($sformatf("group %0d delivers nothing two periods after a strobe error", group));
      end
    end
  endtask

  // feeding one member at two blocks per cycle overfills its queues and stops its group
  task automatic overflow_stop(int group, int stream);
    logic [31:0] data;
    longint deadline;
    group_expect[group] = EXPECT_STOP;
    source_fast_until[stream] = 64'h7FFF_FFFF_FFFF_FFFF;
    deadline = cycle + 4000;
    data = 32'h0;
    while (data[1:0] != 2'(GROUP_STOPPED) && cycle < deadline) begin
      reg_read(ADDRESS_GROUP_STATUS + 4 * group, data);
    end
    if (data[1:0] != 2'(GROUP_STOPPED) || data[5] != 1'b1 || data[6] != 1'b0) begin
      fail($sformatf("GROUP_STATUS[%0d] 0x%08h after the queues of instance %0d overfilled", group, data, stream));
    end
    wait_cycles(40);
    group_expect[group] = EXPECT_NONE;
    reg_expect(ADDRESS_GROUP_CONTROL + 4 * group, 32'h1, 32'h0, "arm after the group stopped");
    reg_expect(ADDRESS_IRQ_STATUS, 32'h1 << IRQ_GROUP_STOPPED, 32'h1 << IRQ_GROUP_STOPPED, "group_stopped");
    overflows_expected[stream]++;
    reg_expect(lane_register(stream, 3), 32'hFFFF, overflows_expected[stream], "OVERFLOWS after one overfill");
    reg_write(ADDRESS_IRQ_STATUS, 32'h1 << IRQ_GROUP_STOPPED);
    wait_rounds(30);
  endtask

  // every slot advances whether or not the map reads it, so a page that reads slots the running page left unread
  // must deliver them in their round at once; slots 0-3, 8-11, 16-19 and then 4-7, 12-15 go unread. The swap back
  // meets the single-member group 6 while a pause of its member makes it skip.
  task automatic unread_slot_checks();
    int full;
    int target;
    for (int half = 0; half < 2; half++) begin
      full = active_page;
      target = inactive_page();
      page[target] = page[full];
      for (int ts = 0; ts < TS_COUNT; ts++) begin
        if (page[target][ts][8] && (page[target][ts][4:0] / 4) % 2 == half) begin
          page[target][ts] = 9'h0;
        end
      end
      write_page(target);
      swap_pass();
      wait_rounds(10);
      full_rate(20, "with half the slots unread");

      // instance 6 pauses, so its group skips rounds and the swap back falls on a skipped round after another
      source_pause_from[6] = cycle;
      source_pause_until[6] = cycle + 300;
      swap_pass();
      wait_until(source_pause_until[6]);
      wait_rounds(10);
      full_rate(20, "after the unread slots were mapped again");
    end
  endtask

  // hresetn alone while a swap runs in the core domain; a map write in its first cycle waits for the swap and lands
  // in the page that the swap leaves inactive
  task automatic bus_reset_during_swap();
    logic [31:0] data;
    bit error;
    int waits;
    int target;
    int changed;
    target = inactive_page();
    page[target] = page[active_page];
    for (int position = 0; position < 16; position++) begin
      page[target][10 * position + 2] = page[active_page][10 * position + 4];
      page[target][10 * position + 4] = page[active_page][10 * position + 2];
    end
    write_page(target);
    if (page_rules(target, active_page) != 3'b000) begin
      fail("bench: the page for cycles 2 and 4 exchanged breaks the page rules");
    end
    changed = 42;
    if (!page[target][changed][8] || !page[1 - target][changed][8]) begin
      fail("bench: TS 42 is not mapped on both pages");
    end

    // the SWAP write is cut by hresetn once the request has crossed
    swap_new_page = target;
    swap_deadline = 64'h7FFF_FFFF_FFFF_FFFF;
    swap_pending = 1'b1;
    fork
      u_ahb.write(ADDRESS_SWAP, 32'h1, error, waits);
      begin
        wait_hclk(8);
        #0.1;
        hresetn = 1'b0;
      end
    join
    wait_hclk(3);
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    u_ahb.list_write[0] = 1'b1;
    u_ahb.list_address[0] = ADDRESS_MAP + 4 * changed;
    u_ahb.list_wdata[0] = 32'h0;
    u_ahb.list_size[0] = 3'd2;
    u_ahb.start_now = 1'b1;
    u_ahb.run(1);
    $display("map write in the first cycle after hresetn during a swap: %s after %0d wait states",
             u_ahb.list_error[0] ? "ERROR" : "OKAY", u_ahb.list_waits[0] + u_ahb.list_address_waits[0]);
    if (u_ahb.list_error[0]) begin
      fail("a map write after hresetn alone got an ERROR response");
    end

    // the forgotten swap may have taken effect; the map write follows it in either case
    reg_read(ADDRESS_STATUS, data);
    if (data[2:1] == {1'(target), 1'b1}) begin
      active_page = target;
      page[1 - target][changed] = 9'h0;
      swap_deadline = cycle + 64;
      while (swap_pending) begin
        @(posedge clk);
      end
      reg_expect(ADDRESS_PAGE_STATUS, 32'h3, {30'h0, 1'(target), 1'b1}, "PAGE_STATUS after a swap cut by hresetn");
    end else begin
      $display("the swap cut by hresetn did not take effect");
      swap_pending = 1'b0;
      page[target][changed] = 9'h0;
      reg_expect(ADDRESS_PAGE_STATUS, 32'h3, {30'h0, 1'(active_page), 1'b1}, "PAGE_STATUS after a swap cut by hresetn");
    end
    reg_write(ADDRESS_IRQ_STATUS, 32'h1 << IRQ_SWAP_DONE);
    wait_rounds(20);

    // the page that now comes in carries the write
    swap_pass();
    wait_rounds(10);
    full_rate(30, "with the map write after hresetn");
  endtask

  // Every instance alone in the group of its number. Groups 4 and 5 are disarmed in mid-traffic, and every group
  // but the running group 6 starts with its member's next overhead block. Instance 7 returns to the nominal rate.
  task automatic single_member_groups();
    int groups [INSTANCES] = '{0, 1, 2, 3, 4, 5, 6, 7};
    source_fast_until[7] = cycle;
    source_numerator[7] = NOMINAL_NUMERATOR;
    source_denominator[7] = NOMINAL_DENOMINATOR;
    for (int group = 4; group < 6; group++) begin
      group_expect[group] = EXPECT_STOP;
      reg_write(ADDRESS_GROUP_CONTROL + 4 * group, 32'h0);
    end
    wait_cycles(40);
    for (int group = 4; group < 6; group++) begin
      group_expect[group] = EXPECT_NONE;
      expect_status(group, GROUP_IDLE, 3'b000, "a running group after arm was cleared");
    end
    configure_groups(groups);
    for (int group = 0; group < GROUPS; group++) begin
      if (group != 6) begin
        arm(group, int'(overhead_period[group]) + 1, cycle + 2 * PERIOD_BLOCKS / 3 + 2000);
      end
    end
    for (int group = 0; group < GROUPS; group++) begin
      wait_started(group);
    end
    wait_rounds(20);
    for (int group = 0; group < GROUPS; group++) begin
      expect_status(group, GROUP_RUNNING, 3'b000, "a group of one member");
    end
  endtask

  // frame 33: the members in lost show a wrong OMF, which ends their multiframe lock and stops their groups, and
  // the members in missed miss one frame start, which keeps their lock
  task automatic expect_lock_loss(logic [7:0] lost, logic [7:0] missed);
    for (int stream = 0; stream < INSTANCES; stream++) begin
      if (lost[stream]) begin
        source_omf_error_frame[stream] = 33;
      end
      if (missed[stream]) begin
        source_missed_start_frame[stream] = 33;
      end
    end
    wait_period(263, lost);
    for (int stream = 0; stream < INSTANCES; stream++) begin
      if (lost[stream]) begin
        group_expect[instance_group[stream]] = EXPECT_STOP;
      end
    end
  endtask

  task automatic lock_loss_checks(logic [7:0] lost, logic [7:0] missed);
    logic [31:0] data;
    longint deadline;
    int group;
    wait_period(264, 8'hFF);
    for (int stream = 0; stream < INSTANCES; stream++) begin
      if (!lost[stream]) begin
        continue;
      end
      group = instance_group[stream];
      deadline = cycle + 400;
      data = 32'h0;
      while (data[1:0] != 2'(GROUP_STOPPED) && cycle < deadline) begin
        reg_read(ADDRESS_GROUP_STATUS + 4 * group, data);
      end
      expect_status(group, GROUP_STOPPED, 3'b100, $sformatf("group %0d after its member lost multiframe lock", group));
      reg_expect(ADDRESS_GROUP_CONTROL + 4 * group, 32'h1, 32'h0, "arm after a member lost lock");
      reg_expect(lane_register(stream, 0), 32'h1B, 32'h01, "LOCK after a wrong OMF");
    end
    wait_cycles(40);
    for (int stream = 0; stream < INSTANCES; stream++) begin
      if (lost[stream]) begin
        group_expect[instance_group[stream]] = EXPECT_NONE;
      end
    end
    reg_expect(ADDRESS_IRQ_STATUS, 32'h3F, 32'h1 << IRQ_GROUP_STOPPED, "IRQ_STATUS after a lock loss");
    check_irq(1'b1, "with group_stopped pending");
    for (int stream = 0; stream < INSTANCES; stream++) begin
      if (!lost[stream]) begin
        reg_expect(lane_register(stream, 0), 32'h7_1F1B, {13'h0, 3'd0, 3'h0, 5'd1, 3'h0, 5'h1B},
                   missed[stream] ? "LOCK after one missed frame start" : "LOCK after frame start 33");
      end
    end
    full_rate(50, "after one missed frame start");
    for (int other = 0; other < GROUPS; other++) begin
      if (group_expect[other] == EXPECT_RUN) begin
        expect_status(other, GROUP_RUNNING, 3'b000, "after one missed frame start of its member");
      end
    end
    reg_write(ADDRESS_IRQ_STATUS, 32'h1 << IRQ_GROUP_STOPPED);
    check_irq(1'b0, "after group_stopped was cleared");
  endtask

  // the map of every TS, sustained, then rate adaptation at 200 ppm, the page rules, hresetn and the stops
  task automatic test_workload();
    int delays [INSTANCES] = '{0, 3, 0, 6, 2, 4, 10, 0};
    longint lag [INSTANCES] = '{default: 0};
    int groups [INSTANCES] = '{4, 4, 5, 5, 5, 5, 6, 7};
    int ahead [INSTANCES] = '{17, 18, 17, 18, 17, 18, 17, 18};
    int first_count [GROUPS];
    longint first_cycle [GROUPS];
    int last_count [GROUPS];
    longint last_cycle [GROUPS];
    int seen;
    real figure;
    watchdog_cycles = 205000;
    setup_streams(200, 0, delays, lag, ahead, 257, NOMINAL_NUMERATOR, NOMINAL_DENOMINATOR);
    source_crc_corrupt_frame[3] = 32;
    map_bank_stress(0, 11);
    bring_up(groups);
    register_checks();
    bus_reset_during_access();
    lock_all(8'hFF);
    arm_all(8'hF0, 257);

    // steady state, every TS mapped
    wait_rounds(20);
    measure = 1'b1;
    wait_rounds(500);
    measure = 1'b0;
    if (measure_best_rounds < 400) begin
      fail($sformatf("only %0d consecutive rounds without a skip", measure_best_rounds));
    end
    figure = real'(measure_best_blocks) / real'(measure_best_rounds * 10);
    $display("FIGURE blocks_per_cycle %0.3f", figure);
    $display("FIGURE steady_start_ns %0.1f", real'(measure_best_start) * period_ns);
    $display("FIGURE steady_end_ns %0.1f", real'(measure_best_end) * period_ns);

    // every instance 200 ppm below the nominal rate; the latest members of the four groups are spread over the
    // round, so at least one group reaches its skip within 2000 rounds. The skews stay small because every swap
    // below costs the earliest member one round of its queue.
    for (int stream = 0; stream < INSTANCES; stream++) begin
      source_numerator[stream] = NOMINAL_NUMERATOR * 4999;
      source_denominator[stream] = NOMINAL_DENOMINATOR * 5000;
    end
    wait_rounds(40);
    for (int group = 4; group < GROUPS; group++) begin
      read_skips(group, first_count[group], first_cycle[group]);
    end
    wait_rounds(2000);
    seen = 0;
    for (int group = 4; group < GROUPS; group++) begin
      read_skips(group, last_count[group], last_cycle[group]);
      check_skip_count(group, first_cycle[group], first_count[group], last_cycle[group], last_count[group]);
      foreach (skip_time[group][k]) begin
        if (skip_time[group][k] > first_cycle[group]) begin
          seen++;
        end
      end
    end
    $display("%0d rounds skipped in 2000 rounds at 200 ppm below the schedule", seen);
    if (seen == 0) begin
      fail("no round skipped in 2000 rounds at 200 ppm below the schedule");
    end

    // calendar slot 0, with the CRC error of instance 3
    calendar_checks(3);
    unused_lane_registers(3);

    page_checks();
    unread_slot_checks();
    bus_reset_during_swap();
    bus_reset_mid_traffic();
    wait_rounds(10);
    full_rate(100, "after hresetn");
    end_checks(3);
    for (int group = 0; group < GROUPS; group++) begin
      expect_status(group, group >= 4 ? GROUP_RUNNING : GROUP_IDLE, 3'b000, "GROUP_STATUS");
      if (group < 4) begin
        reg_expect(ADDRESS_GROUP_STATUS + 4 * group, 32'hFFFF_0000, 32'h0, "skipped rounds of a group that never ran");
      end
    end
    for (int stream = 0; stream < INSTANCES; stream++) begin
      reg_expect(lane_register(stream, 0), 32'h1B, 32'h1B, "LOCK of a running member");
    end
    check_skip_rule();
    strobe_error_check();
    overflow_stop(7, 7);
    single_member_groups();
    expect_lock_loss(8'h69, 8'h16);
    lock_loss_checks(8'h69, 8'h16);

    end_checks(3, 8'h69);
    test_mode_reset();
  endtask

  // In test mode the reset synchronizers pass rst_n straight through, so the switch's boundary register takes the
  // reset at the first clk edge and its port registers clear at the second, two cycles before the synchronizer
  // would have let the reset through. The sensor is disabled first, because test mode gives it the core clock.
  task automatic test_mode_reset();
    logic [15:0] previous;
    reg_write(ADDRESS_SENSOR_CONTROL, 32'h0);
    wait_cycles(20);
    previous = 16'hFFFF;
    while (!(previous == 16'h0 && odu_valid != 16'h0)) begin
      previous = odu_valid;
      @(posedge clk);
      #0.1;
    end
    port_check = 1'b0;
    #0.1;
    test_mode = 1'b1;
    rst_n = 1'b0;
    @(posedge clk);
    @(posedge clk);
    #0.1;
    if (odu_valid != 16'h0) begin
      fail($sformatf("odu_valid 0x%04h at the second clk edge after rst_n fell in test mode", odu_valid));
    end
    wait_cycles(4);
    if (odu_valid != 16'h0) begin
      fail($sformatf("odu_valid 0x%04h while rst_n is low in test mode", odu_valid));
    end
  endtask

  task automatic core_reset_registers();
    for (int group = 0; group < GROUPS; group++) begin
      reg_expect(ADDRESS_GROUP_STATUS + 4 * group, 32'hFFFF_FFFF, 32'h0, "GROUP_STATUS after a core reset");
      reg_expect(ADDRESS_GROUP_CONTROL + 4 * group, 32'hFFFF_FFFF, 32'h0, "GROUP_CONTROL after a core reset");
    end
    for (int stream = 0; stream < INSTANCES; stream++) begin
      reg_expect(ADDRESS_INSTANCE_CONFIG + 4 * stream, 32'hFFFF_FFFF, 32'h0, "INSTANCE_CONFIG after a core reset");
      reg_expect(lane_register(stream, 0), 32'h1B, 32'h0, "LOCK after a core reset");
      for (int index = 1; index < 5; index++) begin
        reg_expect(lane_register(stream, index), 32'hFFFF, 32'h0, "lane counter after a core reset");
      end
    end
    reg_expect(ADDRESS_IRQ_ENABLE, 32'h3F, 32'h0, "IRQ_ENABLE after a core reset");
    reg_expect(ADDRESS_IRQ_STATUS, 32'h3F, 32'h0, "IRQ_STATUS after a core reset");
    reg_expect(ADDRESS_PAGE_STATUS, 32'h73, 32'h0, "PAGE_STATUS after a core reset");
    reg_expect(ADDRESS_STATUS, 32'h7, 32'h1, "STATUS after a core reset");
    reg_expect(ADDRESS_SENSOR_RESULT, 32'h3_0000, 32'h0, "SENSOR_RESULT after a core reset");
  endtask

  // hresetn alone cuts a swap, and an access in its first cycle waits for the core side to finish the swap; a core
  // reset during that wait ends the access with an ERROR response
  task automatic held_access_core_reset(bit map_write);
    bit error;
    int waits;
    fork
      u_ahb.write(ADDRESS_SWAP, 32'h1, error, waits);
      begin
        wait_hclk(8);
        #0.1;
        hresetn = 1'b0;
      end
    join
    wait_hclk(3);
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    u_ahb.list_write[0] = map_write;
    u_ahb.list_address[0] = map_write ? ADDRESS_MAP : ADDRESS_IRQ_ENABLE;
    u_ahb.list_wdata[0] = 32'h0;
    u_ahb.list_size[0] = 3'd2;
    u_ahb.start_now = 1'b1;
    fork
      u_ahb.run(1);
      begin
        wait_hclk(6);
        @(posedge clk);
        #0.2;
        rst_n = 1'b0;
      end
    join
    if (!u_ahb.list_error[0] || u_ahb.list_waits[0] + u_ahb.list_address_waits[0] > 20) begin
      fail($sformatf("%s held behind a swap cut by hresetn, then a core reset: error %0d after %0d wait states",
                     map_write ? "map write" : "core register read", u_ahb.list_error[0],
                     u_ahb.list_waits[0] + u_ahb.list_address_waits[0]));
    end
    wait_cycles(20);
    rst_n = 1'b1;
    wait_core_ready();
    reg_expect(ADDRESS_PAGE_STATUS, 32'h73, 32'h0, "PAGE_STATUS after a core reset during a held access");
  endtask

  // rst_n alone in mid-traffic while a SWAP write waits, an access during the reset, a map write and a swap in its
  // first cycle
  task automatic core_reset_mid_traffic();
    logic [31:0] data;
    bit error;
    int waits;
    int target;

    // the outputs go invalid once the reset has passed its synchronizer, and the SWAP write ends with ERROR
    target = inactive_page();
    page[target] = page[active_page];
    write_page(target);
    fork
      u_ahb.write(ADDRESS_SWAP, 32'h1, error, waits);
      begin
        wait_hclk(20);
        @(posedge clk);
        #0.2;
        rst_n = 1'b0;
        port_check = 1'b0;
        clear_groups();
        port_page = -1;
        active_page = -1;
        for (int stream = 0; stream < INSTANCES; stream++) begin
          instance_member[stream] = 1'b0;
        end
        for (int edge_count = 1; edge_count <= 6; edge_count++) begin
          @(posedge clk);
          #0.1;
          if (edge_count >= 4 && odu_valid != 16'h0) begin
            fail($sformatf("odu_valid 0x%04h at the clk edge %0d after rst_n fell", odu_valid, edge_count));
          end
        end
        port_check = 1'b1;
      end
    join
    if (!error) begin
      fail("a SWAP write in progress at a core reset got no ERROR response");
    end

    // hclk registers answer, the core domain and the map get ERROR at once
    wait_hclk(12);
    u_ahb.read(ADDRESS_STATUS, data, error, waits);
    if (error || data[0] != 1'b0) begin
      fail($sformatf("STATUS during a core reset: 0x%08h, error %0d", data, error));
    end
    u_ahb.read(ADDRESS_GROUP_STATUS, data, error, waits);
    if (!error || waits > 2) begin
      fail($sformatf("core register read during a core reset: error %0d after %0d wait states", error, waits));
    end
    u_ahb.write(ADDRESS_MAP, 32'h100, error, waits);
    if (!error || waits > 2) begin
      fail($sformatf("map write during a core reset: error %0d after %0d wait states", error, waits));
    end
    wait_hclk(20);

    @(posedge hclk);
    #0.1;
    rst_n = 1'b1;
    u_ahb.list_write[0] = 1'b1;
    u_ahb.list_address[0] = ADDRESS_MAP;
    u_ahb.list_wdata[0] = 32'h100;
    u_ahb.list_size[0] = 3'd2;
    u_ahb.list_write[1] = 1'b1;
    u_ahb.list_address[1] = ADDRESS_SWAP;
    u_ahb.list_wdata[1] = 32'h1;
    u_ahb.list_size[1] = 3'd2;
    u_ahb.start_now = 1'b1;
    u_ahb.run(2);
    if (!u_ahb.list_error[0] || !u_ahb.list_error[1]) begin
      fail($sformatf("map write and swap in the first cycle after a core reset: ERROR responses %b %b",
                     u_ahb.list_error[0], u_ahb.list_error[1]));
    end
    wait_core_ready();
    core_reset_registers();
    check_irq(1'b0, "after a core reset");
    held_access_core_reset(1'b1);
    held_access_core_reset(1'b0);

    // page 0 again; with no group running every TS stays invalid
    write_page(0);
    swap_pass();
    wait_rounds(50);
  endtask

  // rst_n alone with every stream running. After it every stream restarts at a frame start held for the moment the
  // lanes leave reset: they take shim input from the fourth clk edge after rst_n rises, so the even instances, whose
  // frame start comes at the third edge, hunt for another frame, and the odd ones lock one frame later and run.
  task automatic core_reset_traffic();
    int groups [INSTANCES] = '{-1, 0, -1, 0, -1, 1, -1, 1};
    longint confirm [INSTANCES];
    longint rise;
    logic [31:0] data;
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    clear_groups();
    port_page = -1;
    active_page = -1;
    for (int stream = 0; stream < INSTANCES; stream++) begin
      instance_member[stream] = 1'b0;
      overflows_expected[stream] = 0;
    end
    wait_cycles(30);

    // streams restart at the frame start of frame 31 of multiframe 2, at two blocks per cycle
    @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    rise = cycle;
    for (int stream = 0; stream < INSTANCES; stream++) begin
      setup_source(stream, 0, period_start(2, 31, 0), 64'h7FFF_FFFF_FFFF_FFFF, NOMINAL_NUMERATOR,
                   NOMINAL_DENOMINATOR);
      source_hold_index[stream] = source_block[stream];
      source_release[stream] = rise + 1 + stream % 2;
      confirm[stream] = source_release[stream] + FRAME_PERIODS * PERIOD_BLOCKS / 2;
      source_fast_until[stream] = confirm[stream] + 200;
    end
    wait_core_ready();
    core_reset_registers();
    write_page(0);
    swap_pass();

    // the odd instances lock at their confirming frame start, the even ones are still hunting
    check_lock(confirm, 8'hAA);
    for (int stream = 0; stream < INSTANCES; stream += 2) begin
      reg_read(lane_register(stream, 0), data);
      if (data[1:0] != 2'b00) begin
        fail($sformatf("instance %0d, whose frame start came at the third clk edge after rst_n rose, LOCK 0x%08h",
                       stream, data));
      end
    end
    configure_groups(groups);
    wait_cycles(1000);
    arm(0, int'(overhead_period[1]) + 1, cycle + PERIOD_BLOCKS);
    arm(1, int'(overhead_period[5]) + 1, cycle + PERIOD_BLOCKS);
    wait_started(0);
    wait_started(1);
    wait_rounds(10);
    full_rate(50, "after a core reset");
    end_checks(-1, 8'h00, 8'hAA);
  endtask

  function automatic deskew_case_t deskew_case(int kind, int group, int first, int second, longint start);
    deskew_case_t item;
    item.kind = kind;
    item.group = group;
    item.first = first;
    item.second = second;
    item.start = start;
    return item;
  endfunction

  // cycles from the first member's overhead block to the second's; a position mismatch comes well inside the
  // tolerance, 100 cycles at the depth of 25
  function automatic longint case_skew(int kind);
    case (kind)
      CASE_LATE: return tolerance + 1;
      CASE_LATE_13: return tolerance + 13;
      CASE_POSITION: return tolerance * 2 / 5;
      CASE_POSITION_SAME: return 0;
      default: return tolerance;
    endcase
  endfunction

  // Each stream of mask holds in front of its next overhead block and is released at base plus its offset, then
  // feeds at the nominal rate. At two blocks per cycle it reaches the hold after half its remaining blocks.
  task automatic place_overheads(longint offset [INSTANCES], logic [7:0] mask, output longint base);
    longint reach [INSTANCES];
    @(posedge clk);
    #0.1;
    base = 0;
    for (int stream = 0; stream < INSTANCES; stream++) begin
      if (!mask[stream]) begin
        continue;
      end
      source_hold_index[stream] = (source_block[stream] + PERIOD_BLOCKS - 1) / PERIOD_BLOCKS * PERIOD_BLOCKS;
      reach[stream] = cycle + (source_hold_index[stream] - source_block[stream] + 1) / 2;
      if (reach[stream] - offset[stream] > base) begin
        base = reach[stream] - offset[stream];
      end
    end
    base += 16;
    for (int stream = 0; stream < INSTANCES; stream++) begin
      if (mask[stream]) begin
        source_release[stream] = base + offset[stream];
        source_fast_until[stream] = reach[stream];
      end
    end
  endtask

  task automatic expect_irq_event(int bit_index, string what);
    reg_expect(ADDRESS_IRQ_STATUS, 32'h1 << bit_index, 32'h1 << bit_index, what);
    reg_write(ADDRESS_IRQ_STATUS, 32'h1 << bit_index);
  endtask

  localparam int ACTION_REFUSED = 0;
  localparam int ACTION_REOPENED = 1;
  localparam int ACTION_ARM = 2;

  // The interrupt of a refusal is read and cleared before the next refusal can come, so that each is seen alone.
  task automatic deskew_action(deskew_case_t item, int action, longint latest);
    string what;
    what = $sformatf("group %0d, case %0d of instances %0d and %0d", item.group, item.kind, item.first, item.second);
    case (action)
      ACTION_REFUSED: begin
        expect_irq_event(IRQ_SKEW_ERROR, {"skew_error of ", what});
      end
      ACTION_REOPENED: begin
        expect_irq_event(IRQ_SKEW_ERROR, {"skew_error of the attempt that the late member of ", what, " opened"});
      end
      ACTION_ARM: begin
        arm(item.group, int'(source_hold_index[item.first] / PERIOD_BLOCKS) + 1, 64'h7FFF_FFFF_FFFF_FFFF);
      end
      default: fail("bench: unknown deskew action");
    endcase
    if (cycle > latest) begin
      fail($sformatf("bench: action %0d of %s ended at cycle %0d, after cycle %0d", action, what, cycle, latest));
    end
    if (action != ACTION_ARM) begin
      expect_status(item.group, GROUP_ARMING, 3'b001, {what, ", refused"});
    end
  endtask

  // One overhead period of deskew cases. Each case is a group of two members whose overhead blocks are placed at
  // exact cycles, and the streams then feed at the nominal rate. A group that starts must deliver its first round
  // from the common overhead block, and is then stopped by overfilling its earlier member, one group at a time.
  // Refused groups are disarmed afterwards unless last is set, which also keeps the nominal rate.
  task automatic deskew_event(deskew_case_t cases [$], bit last = 1'b0);
    int groups [INSTANCES];
    longint offset [INSTANCES];
    logic [7:0] mask;
    longint base;
    longint first_at;
    longint second_at;
    longint action_time [$];
    longint action_latest [$];
    int action_case [$];
    int action_kind [$];
    int order [$];
    int pick;
    int saved;
    deskew_case_t item;

    // members, places and arms
    for (int stream = 0; stream < INSTANCES; stream++) begin
      groups[stream] = instance_member[stream] && group_expect[instance_group[stream]] == EXPECT_RUN ?
                       instance_group[stream] : -1;
      offset[stream] = 0;
    end
    mask = 8'h00;
    foreach (cases[k]) begin
      groups[cases[k].first] = cases[k].group;
      groups[cases[k].second] = cases[k].group;
      offset[cases[k].first] = cases[k].start;
      offset[cases[k].second] = cases[k].start + case_skew(cases[k].kind);
      mask[cases[k].first] = 1'b1;
      mask[cases[k].second] = 1'b1;
    end
    configure_groups(groups);
    place_overheads(offset, mask, base);
    foreach (cases[k]) begin
      item = cases[k];
      if (item.kind == CASE_ACCEPT) begin
        arm(item.group, int'(source_hold_index[item.first] / PERIOD_BLOCKS), source_release[item.second] + 700);
      end else if (item.kind == CASE_RUN) begin
        group_start_deadline[item.group] = source_release[item.second] + 700;
      end else if (item.kind != CASE_ARM_BETWEEN) begin
        group_expect[item.group] = EXPECT_NONE;
        reg_write(ADDRESS_GROUP_CONTROL + 4 * item.group, 32'h1);
      end
      if (item.kind != CASE_ARM_BETWEEN && item.kind != CASE_RUN) begin
        expect_status(item.group, GROUP_ARMING, 3'b000, "a group armed for a deskew case");
      end
    end

    // refusals in time order
    foreach (cases[k]) begin
      first_at = base + cases[k].start;
      second_at = first_at + case_skew(cases[k].kind);
      case (cases[k].kind)
        CASE_LATE, CASE_LATE_13: begin
          action_time.push_back(second_at + 10);
          action_latest.push_back(second_at + tolerance - 4);
          action_kind.push_back(ACTION_REFUSED);
          action_case.push_back(k);
          action_time.push_back(second_at + tolerance + 20);
          action_latest.push_back(second_at + 4 * tolerance);
          action_kind.push_back(ACTION_REOPENED);
          action_case.push_back(k);
        end
        CASE_POSITION, CASE_POSITION_SAME: begin
          action_time.push_back(second_at + 10);
          action_latest.push_back(second_at + 4 * tolerance);
          action_kind.push_back(ACTION_REFUSED);
          action_case.push_back(k);
        end
        CASE_ARM_BETWEEN: begin
          action_time.push_back(first_at + tolerance / 4);
          action_latest.push_back(second_at - 10);
          action_kind.push_back(ACTION_ARM);
          action_case.push_back(k);
          action_time.push_back(second_at + tolerance + 20);
          action_latest.push_back(second_at + 4 * tolerance);
          action_kind.push_back(ACTION_REFUSED);
          action_case.push_back(k);
        end
        default: ;
      endcase
    end
    for (int k = 0; k < action_time.size(); k++) begin
      order.push_back(k);
    end
    for (int k = 0; k < order.size(); k++) begin
      pick = k;
      for (int j = k + 1; j < order.size(); j++) begin
        if (action_time[order[j]] < action_time[order[pick]]) begin
          pick = j;
        end
      end
      saved = order[k];
      order[k] = order[pick];
      order[pick] = saved;
    end
    foreach (order[k]) begin
      wait_until(action_time[order[k]]);
      deskew_action(cases[action_case[order[k]]], action_kind[order[k]], action_latest[order[k]]);
    end

    // every member came at its place
    wait_until(base + 4 * tolerance);
    for (int stream = 0; stream < INSTANCES; stream++) begin
      if (mask[stream] && (overhead_cycle[stream] != source_release[stream]
                           || overhead_period[stream] != source_hold_index[stream] / PERIOD_BLOCKS)) begin
        fail($sformatf("bench: instance %0d fed overhead block %0d at cycle %0d, placed at %0d of period %0d", stream,
                       overhead_period[stream], overhead_cycle[stream], source_release[stream],
                       source_hold_index[stream] / PERIOD_BLOCKS));
      end
    end

    // started groups, then stopped one at a time
    foreach (cases[k]) begin
      if (cases[k].kind == CASE_ACCEPT || cases[k].kind == CASE_RUN) begin
        wait_started(cases[k].group);
      end
    end
    foreach (cases[k]) begin
      item = cases[k];
      if (item.kind == CASE_ACCEPT) begin
        expect_status(item.group, GROUP_RUNNING, 3'b000, "a group started with its members at the tolerance");
        overflow_stop(item.group, item.first);
        reg_expect(lane_register(item.second, 3), 32'hFFFF, overflows_expected[item.second],
                   "OVERFLOWS of the later member of a group stopped by overflow");
        reg_write(ADDRESS_GROUP_CONTROL + 4 * item.group, 32'h0);
        expect_status(item.group, GROUP_STOPPED, 3'b010, "a group stopped by overflow after arm was written 0");
      end
    end
    reg_expect(ADDRESS_IRQ_STATUS, (32'h1 << IRQ_SKEW_ERROR) | (32'h1 << IRQ_GROUP_STOPPED), 32'h0,
               "skew_error and group_stopped after each was cleared");
    check_irq(1'b0, "after a period of deskew cases");
    if (last) begin
      return;
    end

    // a refused group keeps its sticky bit when disarmed and loses it when armed again
    foreach (cases[k]) begin
      item = cases[k];
      if (item.kind != CASE_ACCEPT && item.kind != CASE_ARM_BETWEEN) begin
        reg_write(ADDRESS_GROUP_CONTROL + 4 * item.group, 32'h0);
        expect_status(item.group, GROUP_IDLE, 3'b001, "a refused group after arm was written 0");
        reg_write(ADDRESS_GROUP_CONTROL + 4 * item.group, 32'h1);
        expect_status(item.group, GROUP_ARMING, 3'b000, "a refused group armed again");
        reg_write(ADDRESS_GROUP_CONTROL + 4 * item.group, 32'h0);
        expect_status(item.group, GROUP_IDLE, 3'b000, "a group disarmed after its deskew case");
      end
    end
    for (int stream = 0; stream < INSTANCES; stream++) begin
      if (mask[stream]) begin
        source_fast_until[stream] = 64'h7FFF_FFFF_FFFF_FFFF;
      end
    end
  endtask

  // Deskew of every group. Instances 0 to 3 carry the reference content, 4 and 5 lag it by 16 frames (the same
  // frame position in the other half of the multiframe), and 6 and 7 by one overhead period, so a pair from two
  // of these sets differs in position. Each group starts at the tolerance while members of other groups come in
  // its window, and is then stopped by overflow; it is refused one cycle past the tolerance, with a second refusal
  // for the attempt that its late member opens, and it is refused for a position mismatch. Group 7 repeats the arm
  // between two overhead blocks and runs at the tolerance; rst_n alone ends the run.
  task automatic test_deskew();
    int delays [INSTANCES] = '{default: 0};
    longint lag [INSTANCES] = '{0, 0, 0, 0, 128, 128, 1, 1};
    int groups [INSTANCES] = '{default: -1};
    int ahead [INSTANCES] = '{default: 18};
    longint spacing;
    deskew_case_t cases [$];
    watchdog_cycles = 340000;

    setup_streams(200, 0, delays, lag, ahead, 257, NOMINAL_NUMERATOR, NOMINAL_DENOMINATOR);

    // two blocks per cycle until the cases place the overhead blocks
    for (int stream = 0; stream < INSTANCES; stream++) begin
      source_fast_until[stream] = 64'h7FFF_FFFF_FFFF_FFFF;
    end
    map_rotated(0);
    bring_up(groups);
    lock_all(8'h3F);

    // the first period, before instances 6 and 7 lock
    cases = {deskew_case(CASE_ACCEPT, 0, 0, 1, 0), deskew_case(CASE_LATE, 7, 2, 3, tolerance / 2),
             deskew_case(CASE_ACCEPT, 1, 4, 5, tolerance)};
    deskew_event(cases);
    lock_all(8'hC0);

    cases = {deskew_case(CASE_ACCEPT, 2, 0, 1, 0), deskew_case(CASE_POSITION, 7, 2, 6, tolerance / 3),
             deskew_case(CASE_ACCEPT, 3, 4, 5, tolerance + 130),
             deskew_case(CASE_POSITION_SAME, 4, 3, 7, tolerance * 3 / 2 + 130)};
    deskew_event(cases);

    spacing = tolerance + 130;
    cases = {deskew_case(CASE_LATE, 3, 0, 1, 0), deskew_case(CASE_LATE, 0, 2, 3, spacing),
             deskew_case(CASE_LATE, 2, 4, 5, 2 * spacing), deskew_case(CASE_LATE, 1, 6, 7, 3 * spacing)};
    deskew_event(cases);

    cases = {deskew_case(CASE_LATE, 4, 0, 1, 0), deskew_case(CASE_LATE, 5, 2, 3, spacing),
             deskew_case(CASE_LATE, 6, 4, 5, 2 * spacing), deskew_case(CASE_LATE_13, 0, 6, 7, 3 * spacing)};
    deskew_event(cases);

    spacing = case_skew(CASE_POSITION) + 130;
    cases = {deskew_case(CASE_POSITION_SAME, 0, 0, 4, 0), deskew_case(CASE_POSITION, 1, 1, 5, spacing),
             deskew_case(CASE_POSITION_SAME, 2, 2, 6, 2 * spacing),
             deskew_case(CASE_POSITION, 3, 3, 7, 3 * spacing)};
    deskew_event(cases);

    cases = {deskew_case(CASE_ARM_BETWEEN, 7, 0, 1, 0), deskew_case(CASE_ACCEPT, 4, 2, 3, tolerance / 2),
             deskew_case(CASE_ACCEPT, 5, 4, 5, tolerance), deskew_case(CASE_ACCEPT, 6, 6, 7, tolerance * 3 / 2)};
    deskew_event(cases);

    // group 7 at the tolerance, running on
    cases = {deskew_case(CASE_RUN, 7, 0, 1, 0), deskew_case(CASE_POSITION_SAME, 5, 2, 4, tolerance / 3),
             deskew_case(CASE_POSITION, 6, 3, 6, tolerance / 3 + 150),
             deskew_case(CASE_POSITION_SAME, 3, 5, 7, tolerance / 3 + 280 + case_skew(CASE_POSITION))};
    deskew_event(cases, 1'b1);
    wait_rounds(20);
    expect_status(7, GROUP_RUNNING, 3'b001, "group 7 after an arm between its members' overhead blocks");
    for (int stream = 0; stream < INSTANCES; stream++) begin
      reg_expect(lane_register(stream, 0), 32'h1B, stream < 2 ? 32'h1B : 32'h0B, "LOCK with armed and running");
    end

    // writing arm again clears the sticky bits of a running group and nothing else
    reg_write(ADDRESS_GROUP_CONTROL + 4 * 7, 32'h1);
    expect_status(7, GROUP_RUNNING, 3'b000, "group 7 after arm was written 1 while it runs");

    // the pair at the tolerance runs without loss
    full_rate(400, "with a skew at the tolerance");
    end_checks(-1);
    check_skip_rule();
    calendar_checks(-1, 8'hFF, 1);
    core_reset_mid_traffic();
    core_reset_traffic();
  endtask

  // Four groups of two members, each pair exactly the tolerance apart and the pairs three cycles apart, so that the
  // latest members meet the round boundary at four phases; every TS is mapped and the streams feed at the nominal
  // rate, which the schedule matches, so a skipped round is never recovered. One swap, or two SWAP writes back to
  // back, must leave every group running without an overflow, a lost block or a misordered round.
  task automatic test_swap_skew(int swaps);
    int delays [INSTANCES] = '{default: 0};
    longint lag [INSTANCES] = '{default: 0};
    int groups [INSTANCES] = '{default: -1};
    int ahead [INSTANCES] = '{default: 18};
    int pairs [INSTANCES] = '{0, 0, 1, 1, 2, 2, 3, 3};
    longint offset [INSTANCES];
    longint base;
    int first;
    watchdog_cycles = 200000;
    setup_streams(200, 0, delays, lag, ahead, 257, NOMINAL_NUMERATOR, NOMINAL_DENOMINATOR);
    for (int stream = 0; stream < INSTANCES; stream++) begin
      source_fast_until[stream] = 64'h7FFF_FFFF_FFFF_FFFF;
    end
    map_rotated(0);
    bring_up(groups);
    lock_all(8'hFF);

    // members at 3G and 3G + tolerance cycles
    configure_groups(pairs);
    for (int stream = 0; stream < INSTANCES; stream++) begin
      offset[stream] = 3 * (stream / 2) + (stream % 2) * tolerance;
    end
    place_overheads(offset, 8'hFF, base);
    for (int group = 0; group < 4; group++) begin
      arm(group, int'(source_hold_index[2 * group] / PERIOD_BLOCKS), source_release[2 * group + 1] + 700);
    end
    for (int group = 0; group < 4; group++) begin
      wait_started(group);
    end
    for (int stream = 0; stream < INSTANCES; stream++) begin
      if (overhead_cycle[stream] != source_release[stream]) begin
        fail($sformatf("bench: instance %0d fed its overhead block at cycle %0d, placed at %0d", stream,
                       overhead_cycle[stream], source_release[stream]));
      end
    end
    wait_rounds(10);
    full_rate(100, "at the tolerance before a swap");

    // the page with output cycles 2 and 4 exchanged, then the first page again; either way a slot moves two output
    // cycles earlier, the most that the page rules allow
    first = inactive_page();
    page[first] = page[active_page];
    for (int position = 0; position < 16; position++) begin
      page[first][10 * position + 2] = page[active_page][10 * position + 4];
      page[first][10 * position + 4] = page[active_page][10 * position + 2];
    end
    write_page(first);
    if (page_rules(first, active_page) != 3'b000 || page_rules(active_page, first) != 3'b000) begin
      fail("bench: the pages for cycles 2 and 4 exchanged break the page rules");
    end
    if (swaps == 1) begin
      swap_pass();
    end else begin
      swap_back_to_back(first);
    end
    wait_rounds(10);
    full_rate(400, $sformatf("at the tolerance after %0d swaps", swaps));
    end_checks(-1);
    for (int group = 0; group < 4; group++) begin
      expect_status(group, GROUP_RUNNING, 3'b000, $sformatf("a group at the tolerance after %0d swaps", swaps));
    end
    reg_expect(ADDRESS_IRQ_STATUS, 32'h1 << IRQ_GROUP_STOPPED, 32'h0, "group_stopped after swaps at the tolerance");
    check_skip_rule();
  endtask

  // Two SWAP writes issued back to back: the second address phase waits behind the first, so the second page check
  // starts as soon as the first swap has taken effect. The second swap returns to the page that the first left.
  task automatic swap_back_to_back(int target);
    longint first_followed;
    longint second_completed;
    for (int k = 0; k < 2; k++) begin
      u_ahb.list_write[k] = 1'b1;
      u_ahb.list_address[k] = ADDRESS_SWAP;
      u_ahb.list_wdata[k] = 32'h1;
      u_ahb.list_size[k] = 3'd2;
    end
    swap_new_page = target;
    swap_deadline = 64'h7FFF_FFFF_FFFF_FFFF;
    swap_pending = 1'b1;
    u_ahb.completed = 0;
    first_followed = -1;
    second_completed = -1;
    fork
      u_ahb.run(2);
      begin
        wait (u_ahb.completed >= 1);
        swap_deadline = cycle + 64;
        while (swap_pending) begin
          @(posedge clk);
        end
        first_followed = cycle;
        swap_new_page = 1 - target;
        swap_deadline = 64'h7FFF_FFFF_FFFF_FFFF;
        swap_pending = 1'b1;
      end
      begin
        wait (u_ahb.completed >= 2);
        second_completed = cycle;
      end
    join

    // the second SWAP write is held until its own page check has run on the page that the first left inactive, so
    // it completes after the port follows the first page
    if (first_followed < 0 || second_completed <= first_followed) begin
      fail($sformatf("the second of two SWAP writes back to back completed at cycle %0d, the port followed the first page at cycle %0d",
                     second_completed, first_followed));
    end
    swap_deadline = cycle + 64;
    active_page = 1 - target;
    for (int k = 0; k < 2; k++) begin
      if (u_ahb.list_error[k] || u_ahb.list_waits[k] == 0) begin
        fail($sformatf("SWAP write %0d of two back to back: error %0d, %0d wait states", k, u_ahb.list_error[k],
                       u_ahb.list_waits[k]));
      end
    end
    $display("two SWAP writes back to back took %0d and %0d wait states", u_ahb.list_waits[0], u_ahb.list_waits[1]);
    while (swap_pending) begin
      @(posedge clk);
    end
    reg_expect(ADDRESS_PAGE_STATUS, 32'hF3, {30'h0, 1'(active_page), 1'b1}, "PAGE_STATUS after two swaps");
    reg_expect(ADDRESS_IRQ_STATUS, 32'h3 << IRQ_SWAP_DONE, 32'h1 << IRQ_SWAP_DONE, "swap_done after two swaps");
    reg_write(ADDRESS_IRQ_STATUS, 32'h1 << IRQ_SWAP_DONE);
  endtask

  // Page of the swap cases: instance 0 (group 0, with instance 2) on positions 0 and 1, instance 2 on positions 2
  // and 3 when with_second is set, the leading pair (instances 4 and 6) on positions 4, 5, 8 and 9, and the
  // following pair (instances 5 and 7) on positions 6, 7, 10 and 11 in output cycles 0 to 2, slots first to
  // first + 5. Output cycle C of a pair of positions carries slots 2C and 2C + 1.
  function automatic void swap_case_page(int index, bit with_second, int first);
    for (int ts = 0; ts < TS_COUNT; ts++) begin
      page[index][ts] = 9'h0;
    end
    for (int column = 0; column < 10; column++) begin
      for (int half = 0; half < 2; half++) begin
        page[index][column + 10 * half] = entry(0, 2 * column + half);
        if (with_second) begin
          page[index][column + 10 * (2 + half)] = entry(2, 2 * column + half);
        end
        page[index][column + 10 * (4 + half)] = entry(4, 2 * column + half);
        page[index][column + 10 * (8 + half)] = entry(6, 2 * column + half);
        if (column < 3) begin
          page[index][column + 10 * (6 + half)] = entry(5, first + 2 * column + half);
          page[index][column + 10 * (10 + half)] = entry(7, first + 2 * column + half);
        end
      end
    end
  endfunction

  // one SWAP write to the inactive page; announced is the start at the port of the round before the first round
  // that follows the new page
  task automatic timed_swap(output longint announced);
    bit error;
    int waits;
    int target;
    target = inactive_page();
    if (page_rules(target, active_page) != 3'b000) begin
      fail($sformatf("bench: page %0d breaks the page rules (0x%0h)", target, page_rules(target, active_page)));
    end
    swap_new_page = target;
    swap_deadline = 64'h7FFF_FFFF_FFFF_FFFF;
    swap_announce_round = -1;
    swap_pending = 1'b1;
    u_ahb.write(ADDRESS_SWAP, 32'h1, error, waits);
    if (error) begin
      fail("a swap of a valid page got an ERROR response");
    end
    swap_deadline = cycle + 64;
    active_page = target;
    while (swap_pending) begin
      @(posedge clk);
    end
    announced = swap_announce_round;
    reg_write(ADDRESS_IRQ_STATUS, 32'h1 << IRQ_SWAP_DONE);
  endtask

  // Group 1 leads and group 2 follows it by FOLLOW_DELAY cycles, with the same feed and members the same skew apart,
  // so group 2 skips its rounds FOLLOW_DELAY cycles after group 1. From the first skip of group 1 at a 13-cycle round,
  // swaps back and forth between the two pages of the following pair, each CALIBRATION_PERIOD cycles after the last
  // with the error of its announcing round taken off, bring the last announcing round onto the skip of group 2. The
  // new page then reads six slots of each follower that the old page left unread, in output cycles 0 to 2.
  task automatic skip_in_announcing_round();
    longint leader_skip;
    longint follower_skip;
    longint issue;
    longint announced;
    longint target;
    longint deadline;
    int seen;
    bit found;
    seen = skip_time[1].size();
    deadline = cycle + 6000 * 128 / 10;
    found = 1'b0;
    while (!found && cycle < deadline) begin
      @(posedge clk);
      if (skip_time[1].size() > seen) begin
        leader_skip = skip_time[1][seen];
        seen++;
        // rounds 0 and 5 of the period are 12 cycles long and never announce
        if ((leader_skip - u_framer.phase_cycle + 128 * 1024) % 128 % 64 == 0) begin
          $display("group 1 skips a 12-cycle round at cycle %0d", leader_skip);
        end else begin
          found = 1'b1;
        end
      end
    end
    if (!found) begin
      fail("no skip of group 1 at a 13-cycle round within 6000 rounds at 200 ppm below the nominal rate");
      return;
    end
    follower_skip = leader_skip + FOLLOW_DELAY;
    $display("group 1 skips the round at cycle %0d, so group 2 will skip the round at cycle %0d", leader_skip,
             follower_skip);

    issue = follower_skip - CALIBRATION_PERIOD * CALIBRATION_SWAPS - 1000;
    for (int m = CALIBRATION_SWAPS; m >= 0; m--) begin
      target = follower_skip - CALIBRATION_PERIOD * m;
      if (issue < cycle + 2) begin
        fail($sformatf("bench: swap %0d before the skip of group 2 is due at cycle %0d, now %0d", m, issue, cycle));
        return;
      end
      wait_until(issue);
      timed_swap(announced);
      $display("SWAP written at cycle %0d, announcing round at cycle %0d, aimed at %0d", issue, announced, target);
      if (announced < 0) begin
        fail("bench: the port never followed a swap of the following pair");
        return;
      end
      issue += CALIBRATION_PERIOD + target - announced;
    end
    if (announced != follower_skip) begin
      fail($sformatf("bench: the last announcing round began at cycle %0d, group 2 skips at %0d", announced,
                     follower_skip));
    end
    found = 1'b0;
    foreach (skip_time[2][k]) begin
      found |= skip_time[2][k] == follower_skip;
    end
    if (!found) begin
      fail($sformatf("bench: group 2 did not skip the round at cycle %0d as group 1 did %0d cycles before",
                     follower_skip, FOLLOW_DELAY));
    end else begin
      $display("group 2 skips the announcing round at cycle %0d", follower_skip);
    end
  endtask

  // hresetn alone for 20 ns while the page check runs, then a map write and a SWAP write in the first hclk cycle
  // after it. The forgotten swap takes effect, the map write waits for it and lands in the page it left inactive,
  // and the SWAP write then checks that page and swaps it back in.
  task automatic bus_reset_during_check(bit after_pass = 1'b0);
    int bus_reset_hclk;
    int old;
    int target;
    int changed;
    logic [31:0] data;
    if (!$value$plusargs("bus_reset_hclk=%d", bus_reset_hclk)) begin
      bus_reset_hclk = 2;
    end
    old = active_page;
    target = inactive_page();
    page[target] = page[old];
    for (int position = 0; position < 16; position++) begin
      page[target][10 * position + 2] = page[old][10 * position + 4];
      page[target][10 * position + 4] = page[old][10 * position + 2];
    end
    write_page(target);
    changed = 1;
    if (!page[target][changed][8] || page_rules(target, old) != 3'b000 || page_rules(old, target) != 3'b000) begin
      fail("bench: the pages of the bus reset during a page check");
    end

    swap_new_page = target;
    swap_deadline = 64'h7FFF_FFFF_FFFF_FFFF;
    swap_pending = 1'b1;
    refused_window = 1'b1;
    fork
      begin
        bit error;
        int waits;
        u_ahb.write(ADDRESS_SWAP, 32'h1, error, waits);
      end
      begin
        if (after_pass) begin
          // from the first hclk edge after the check passes, inside the wait for the boundary
          while (!probe_swap_waiting) begin
            @(posedge hclk);
          end
          #0.1;
          hresetn = 1'b0;
          wait_hclk(bus_reset_hclk);
          #0.1;
          hresetn = 1'b1;
          if (!probe_swap_waiting) begin
            fail("bench: the passed page was active before hresetn rose");
          end
        end else begin
          wait_hclk(8);
          #0.1;
          hresetn = 1'b0;
          wait_hclk(8);
          #0.1;
          hresetn = 1'b1;
        end
      end
    join
    for (int k = 0; k < 2; k++) begin
      u_ahb.list_write[k] = 1'b1;
      u_ahb.list_size[k] = 3'd2;
    end
    u_ahb.list_address[0] = ADDRESS_MAP + 4 * changed;
    u_ahb.list_wdata[0] = 32'h0;
    u_ahb.list_address[1] = ADDRESS_SWAP;
    u_ahb.list_wdata[1] = 32'h1;
    u_ahb.start_now = 1'b1;
    fork
      u_ahb.run(2);
      begin
        while (swap_pending) begin
          @(posedge clk);
        end
        page[old][changed] = 9'h0;
        swap_new_page = old;
        swap_deadline = 64'h7FFF_FFFF_FFFF_FFFF;
        swap_pending = 1'b1;
      end
    join
    $display("map write and SWAP in the first cycle after hresetn during a page check: %s after %0d wait states, %s after %0d",
             u_ahb.list_error[0] ? "ERROR" : "OKAY", u_ahb.list_waits[0] + u_ahb.list_address_waits[0],
             u_ahb.list_error[1] ? "ERROR" : "OKAY", u_ahb.list_waits[1] + u_ahb.list_address_waits[1]);
    if (u_ahb.list_error[0] || u_ahb.list_error[1] || u_ahb.list_waits[0] + u_ahb.list_address_waits[0] == 0) begin
      fail($sformatf("map write and SWAP after hresetn during a page check: errors %b %b, the map write held %0d cycles",
                     u_ahb.list_error[0], u_ahb.list_error[1], u_ahb.list_waits[0] + u_ahb.list_address_waits[0]));
    end
    swap_deadline = cycle + 64;
    while (swap_pending) begin
      @(posedge clk);
    end
    active_page = old;
    reg_expect(ADDRESS_STATUS, 32'h6, {29'h0, 1'(old), 2'b10}, "STATUS after a SWAP written after hresetn");
    reg_expect(ADDRESS_PAGE_STATUS, 32'hF3, {30'h0, 1'(old), 1'b1}, "PAGE_STATUS after a SWAP written after hresetn");
    reg_write(ADDRESS_IRQ_STATUS, 32'h1 << IRQ_SWAP_DONE);
    refused_window = 1'b0;
    wait_rounds(10);
    full_rate(30, "after the SWAP written after hresetn");
  endtask

  // rst_n alone while the page check of a SWAP runs. The write ends with ERROR and is not carried out later: after the
  // reset no page is active, and with the streams locked again and their groups running every TS stays invalid
  // until page 0 is written and swapped in.
  task automatic core_reset_during_check();
    int groups [INSTANCES] = '{-1, 0, -1, 0, -1, 1, -1, 1};
    longint confirm [INSTANCES];
    logic [31:0] data;
    bit error;
    int waits;
    int target;
    target = inactive_page();
    page[target] = page[active_page];
    write_page(target);
    fork
      u_ahb.write(ADDRESS_SWAP, 32'h1, error, waits);
      begin
        wait_hclk(8);
        @(posedge clk);
        #0.2;
        rst_n = 1'b0;
        port_check = 1'b0;
        clear_groups();
        port_page = -1;
        active_page = -1;
        for (int stream = 0; stream < INSTANCES; stream++) begin
          instance_member[stream] = 1'b0;
          overflows_expected[stream] = 0;
        end
        wait_cycles(6);
        port_check = 1'b1;
      end
    join
    if (!error) begin
      fail("a SWAP write during its page check at a core reset got no ERROR response");
    end
    wait_cycles(30);
    @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    wait_core_ready();
    reg_expect(ADDRESS_PAGE_STATUS, 32'hF3, 32'h0, "PAGE_STATUS after a core reset during a page check");
    reg_expect(ADDRESS_STATUS, 32'h7, 32'h1, "STATUS after a core reset during a page check");

    // the streams lock again, and groups 0 and 1 start and run with no page
    for (int stream = 0; stream < INSTANCES; stream++) begin
      setup_source(stream, cycle + 10, period_start(3, 31, 0) - 18, 64'h7FFF_FFFF_FFFF_FFFF, NOMINAL_NUMERATOR,
                   NOMINAL_DENOMINATOR);
      confirm[stream] = confirm_cycle(stream);
      source_fast_until[stream] = confirm[stream] + 200;
    end
    check_lock(confirm, 8'hFF);
    configure_groups(groups);
    wait_cycles(1000);
    for (int group = 0; group < 2; group++) begin
      arm(group, -1, 64'h7FFF_FFFF_FFFF_FFFF);
    end
    wait_cycles(PERIOD_BLOCKS);
    for (int group = 0; group < 2; group++) begin
      expect_status(group, GROUP_RUNNING, 3'b000, "a group running after a core reset with no page");
    end
    wait_rounds(30);
    reg_expect(ADDRESS_PAGE_STATUS, 32'hF3, 32'h0, "PAGE_STATUS with groups running after a core reset");
    reg_expect(ADDRESS_IRQ_STATUS, 32'h3 << IRQ_SWAP_DONE, 32'h0, "swap interrupts after a core reset");

    // page 0 again; its first rounds come in the middle of the groups' periods
    map_rotated(0);
    for (int group = 0; group < 2; group++) begin
      u_framer.group_resync[group] = 1'b1;
    end
    write_page(0);
    swap_pass();
    wait_rounds(10);
    full_rate(50, "after the first swap that followed a core reset during a page check");
    end_checks(-1);
  endtask

  // Swaps with members near the tolerance: group 0 of instances 0 and 2, whose page first reads none of instance 2's
  // slots; groups 1 and 2 at 200 ppm below the nominal rate, group 2 skipping the announcing round of a swap; then
  // hresetn alone during a page check.
  task automatic test_swap_cases();
    int delays [INSTANCES] = '{default: 0};
    longint lag [INSTANCES] = '{default: 0};
    int ahead [INSTANCES] = '{default: 18};
    int none [INSTANCES] = '{default: -1};
    int groups [INSTANCES] = '{0, -1, 0, -1, 1, 2, 1, 2};
    longint offset [INSTANCES];
    longint base;
    int skew;
    watchdog_cycles = 600000;
    skew = tolerance - 3;
    setup_streams(200, 0, delays, lag, ahead, 257, NOMINAL_NUMERATOR, NOMINAL_DENOMINATOR);
    for (int stream = 0; stream < INSTANCES; stream++) begin
      source_fast_until[stream] = 64'h7FFF_FFFF_FFFF_FFFF;
    end
    swap_case_page(0, 1'b0, 0);
    bring_up(none);
    lock_all(8'hFF);

    // members at offsets 0 and the skew, the following pair FOLLOW_DELAY cycles after the leading pair
    configure_groups(groups);
    for (int stream = 0; stream < INSTANCES; stream++) begin
      offset[stream] = 0;
      source_numerator[stream] = NOMINAL_NUMERATOR * 4999;
      source_denominator[stream] = NOMINAL_DENOMINATOR * 5000;
    end
    offset[2] = skew;
    offset[4] = 40;
    offset[6] = 40 + skew;
    offset[5] = 40 + FOLLOW_DELAY;
    offset[7] = 40 + FOLLOW_DELAY + skew;
    place_overheads(offset, 8'hF5, base);
    arm(0, int'(source_hold_index[0] / PERIOD_BLOCKS), source_release[2] + 700);
    arm(1, int'(source_hold_index[4] / PERIOD_BLOCKS), source_release[6] + 700);
    arm(2, int'(source_hold_index[5] / PERIOD_BLOCKS), source_release[7] + 700);
    for (int group = 0; group < 3; group++) begin
      wait_started(group);
    end

    // instance 2 is read by no page for three queue depths of rounds, then comes in
    wait_rounds(3 * fom_pkg::QUEUE_DEPTH);
    expect_status(0, GROUP_RUNNING, 3'b000, "group 0 with instance 2 unread");
    swap_case_page(1, 1'b1, 0);
    write_page(1);
    swap_pass();
    wait_rounds(10);
    full_rate(3 * fom_pkg::QUEUE_DEPTH, "after instance 2 came into the page");

    // the page that reads slots 10 to 15 of the following pair instead of 0 to 5
    swap_case_page(0, 1'b1, 10);
    write_page(0);
    skip_in_announcing_round();
    wait_rounds(10);
    full_rate(100, "after group 2 skipped the announcing round");
    for (int group = 0; group < 3; group++) begin
      expect_status(group, GROUP_RUNNING, 3'b000, "a group after the swap cases");
    end
    end_checks(-1);

    bus_reset_during_check();
  endtask

  // rst_n alone while page 1 runs. After it no page is active, the map writes land in page 0, and the next SWAP
  // checks and activates page 0, which differs from both pages before the reset, so the port shows where they landed.
  task automatic core_reset_page_one(int groups [INSTANCES]);
    longint confirm [INSTANCES];
    int target;
    target = inactive_page();
    page[target] = page[active_page];
    for (int position = 0; position < 16; position++) begin
      page[target][10 * position + 2] = page[active_page][10 * position + 4];
      page[target][10 * position + 4] = page[active_page][10 * position + 2];
    end
    write_page(target);
    swap_pass();
    if (active_page != 1) begin
      fail($sformatf("bench: page %0d runs before the core reset, not page 1", active_page));
    end
    wait_rounds(10);
    full_rate(20, "on page 1 before a core reset");

    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    port_check = 1'b0;
    clear_groups();
    port_page = -1;
    active_page = -1;
    for (int stream = 0; stream < INSTANCES; stream++) begin
      instance_member[stream] = 1'b0;
      overflows_expected[stream] = 0;
    end
    wait_cycles(6);
    port_check = 1'b1;
    wait_cycles(30);
    @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    wait_core_ready();
    reg_expect(ADDRESS_PAGE_STATUS, 32'hF3, 32'h0, "PAGE_STATUS after a core reset while page 1 runs");
    reg_expect(ADDRESS_STATUS, 32'h7, 32'h1, "STATUS after a core reset while page 1 runs");

    // the streams lock again and the groups run with no page
    for (int stream = 0; stream < INSTANCES; stream++) begin
      setup_source(stream, cycle + 10, period_start(3, 31, 0) - 18, 64'h7FFF_FFFF_FFFF_FFFF, NOMINAL_NUMERATOR,
                   NOMINAL_DENOMINATOR);
      confirm[stream] = confirm_cycle(stream);
      source_fast_until[stream] = confirm[stream] + 200;
    end
    check_lock(confirm, 8'hFF);
    configure_groups(groups);
    wait_cycles(1000);
    for (int group = 0; group < 2; group++) begin
      arm(group, -1, 64'h7FFF_FFFF_FFFF_FFFF);
    end
    wait_cycles(PERIOD_BLOCKS);
    for (int group = 0; group < 2; group++) begin
      expect_status(group, GROUP_RUNNING, 3'b000, "a group running after a core reset while page 1 ran");
    end
    wait_rounds(10);

    // page 1 with output cycles 1 and 3 exchanged, written with no page active
    page[0] = page[1];
    for (int position = 0; position < 16; position++) begin
      page[0][10 * position + 1] = page[1][10 * position + 3];
      page[0][10 * position + 3] = page[1][10 * position + 1];
    end
    for (int group = 0; group < 2; group++) begin
      u_framer.group_resync[group] = 1'b1;
    end
    write_page(0);
    swap_pass();
    reg_expect(ADDRESS_STATUS, 32'h6, 32'h2, "STATUS after the first SWAP that followed a core reset while page 1 ran");
    wait_rounds(10);
    full_rate(30, "on page 0 after a core reset while page 1 ran");
  endtask

  // rst_n for a number of clk cycles from just after an edge; the bench forgets the groups and the page, and the port
  // is checked again, every TS invalid, from the sixth cycle
  task automatic bench_core_reset(int cycles);
    #0.2;
    rst_n = 1'b0;
    port_check = 1'b0;
    clear_groups();
    port_page = -1;
    active_page = -1;
    for (int stream = 0; stream < INSTANCES; stream++) begin
      instance_member[stream] = 1'b0;
      overflows_expected[stream] = 0;
    end
    fork
      begin
        wait_cycles(cycles);
        #0.2;
        rst_n = 1'b1;
      end
      begin
        wait_cycles(6);
        port_check = 1'b1;
      end
    join
  endtask

  // A one-cycle rst_n pulse k clk cycles after swap_done, while the SWAP write waits for its acknowledge, which
  // rises ten cycles after swap_done. The write ends OKAY if the acknowledge rose before the reset reached the core
  // half of the bridge, and ERROR otherwise, at every hclk phase; no page is active after it either way.
  task automatic core_reset_at_acknowledge();
    int okay [16];
    int error_count [16];
    bit phases [16][5];
    int mismatches;
    for (int k = 0; k < 16; k++) begin
      okay[k] = 0;
      error_count[k] = 0;
      for (int phase = 0; phase < 5; phase++) begin
        phases[k][phase] = 1'b0;
      end
    end
    mismatches = 0;
    @(posedge clk);
    bench_core_reset(30);

    for (int trial = 0; trial < 40; trial++) begin
      int k;
      bit error;
      int waits;
      longint done_at;
      longint acknowledged_at;
      longint reached_at;
      bit expected_okay;
      k = 6 + trial % 8;
      wait_core_ready();
      done_at = -1;
      acknowledged_at = -1;
      reached_at = -1;
      expected_okay = 1'b0;
      fork
        u_ahb.write(ADDRESS_SWAP, 32'h1, error, waits);
        begin
          while (done_at < 0) begin
            @(negedge clk);
            if (probe_swap_done) begin
              done_at = cycle;
            end
          end
          while (cycle < done_at + k) begin
            @(posedge clk);
          end
          bench_core_reset(1);
        end
        begin
          while (reached_at < 0) begin
            @(negedge clk);
            if (probe_acknowledge && acknowledged_at < 0) begin
              acknowledged_at = cycle;
            end
            if (!probe_bridge_reset_n) begin
              reached_at = cycle;
              expected_okay = probe_acknowledge;
            end
          end
        end
      join
      if (acknowledged_at >= 0 && acknowledged_at - done_at != 10) begin
        fail($sformatf("the acknowledge of a SWAP rose %0d clk cycles after swap_done", acknowledged_at - done_at));
      end
      if (error == expected_okay) begin
        mismatches++;
        fail($sformatf("rst_n %0d cycles after swap_done, acknowledge %s, the reset at the bridge %0d cycles after swap_done: %s response",
                       k, acknowledged_at < 0 ? "not raised" : $sformatf("raised %0d cycles after swap_done", acknowledged_at - done_at),
                       reached_at - done_at, error ? "ERROR" : "OKAY"));
      end
      if (error) begin
        error_count[k]++;
      end else begin
        okay[k]++;
      end
      if (acknowledged_at >= 0) begin
        phases[k][int'(acknowledged_at % 5)] = 1'b1;
      end

      // core_ready may stay high for ten cycles after the reset, so it is polled once it has been low
      wait_cycles(60);
      wait_core_ready();
      reg_expect(ADDRESS_PAGE_STATUS, 32'hF3, 32'h0, $sformatf("PAGE_STATUS after rst_n %0d cycles after swap_done", k));
      reg_expect(ADDRESS_STATUS, 32'h6, 32'h0, $sformatf("STATUS after rst_n %0d cycles after swap_done", k));
      reg_write(ADDRESS_IRQ_STATUS, 32'h3 << IRQ_SWAP_DONE);
    end
    for (int k = 6; k < 14; k++) begin
      int count;
      count = 0;
      for (int phase = 0; phase < 5; phase++) begin
        count += int'(phases[k][phase]);
      end
      $display("rst_n %0d cycles after swap_done: %0d OKAY, %0d ERROR, acknowledge at %0d of 5 hclk phases", k,
               okay[k], error_count[k], count);
    end
    if (okay[13] == 0 || error_count[6] == 0) begin
      fail("bench: the resets around the acknowledge gave no OKAY or no ERROR");
    end
  endtask

  // rst_n while page 1 runs and the first SWAP after it, then rst_n around the acknowledge of a SWAP
  task automatic test_reset_swap();
    int delays [INSTANCES] = '{default: 0};
    longint lag [INSTANCES] = '{default: 0};
    int ahead [INSTANCES] = '{default: 18};
    int groups [INSTANCES] = '{0, 0, 1, 1, 2, 2, 3, 3};
    watchdog_cycles = 500000;
`ifndef FOM_RTL_PROBES
    fail("test reset_swap needs the bench built with FOM_RTL_PROBES");
    return;
`endif
    setup_streams(200, 0, delays, lag, ahead, 257, NOMINAL_NUMERATOR, NOMINAL_DENOMINATOR);
    map_rotated(0);
    bring_up(groups);
    lock_all(8'hFF);
    arm_all(8'h0F, 257);
    wait_rounds(20);
    core_reset_page_one(groups);
    core_reset_at_acknowledge();
  endtask

  // hresetn for bus_reset_hclk hclk cycles (2 unless given) from the first hclk edge after a check passes, with the
  // groups running, then a map write and a SWAP write in the first hclk cycle after it
  task automatic test_bus_reset_pass();
    int delays [INSTANCES] = '{default: 0};
    longint lag [INSTANCES] = '{default: 0};
    int ahead [INSTANCES] = '{default: 18};
    int groups [INSTANCES] = '{0, 0, 1, 1, 2, 2, 3, 3};
    watchdog_cycles = 300000;
`ifndef FOM_RTL_PROBES
    fail("test bus_reset_pass needs the bench built with FOM_RTL_PROBES");
    return;
`endif
    setup_streams(200, 0, delays, lag, ahead, 257, NOMINAL_NUMERATOR, NOMINAL_DENOMINATOR);
    map_rotated(0);
    bring_up(groups);
    lock_all(8'hFF);
    arm_all(8'h0F, 257);
    wait_rounds(20);
    bus_reset_during_check(1'b1);
  endtask

  // rst_n alone during a page check, with the groups of the swap cases running
  task automatic test_reset_check();
    int delays [INSTANCES] = '{default: 0};
    longint lag [INSTANCES] = '{default: 0};
    int ahead [INSTANCES] = '{default: 18};
    int groups [INSTANCES] = '{0, 0, 1, 1, 2, 2, 3, 3};
    watchdog_cycles = 300000;
    setup_streams(200, 0, delays, lag, ahead, 257, NOMINAL_NUMERATOR, NOMINAL_DENOMINATOR);
    map_rotated(0);
    bring_up(groups);
    lock_all(8'hFF);
    arm_all(8'h0F, 257);
    wait_rounds(20);
    core_reset_during_check();
  endtask

  // hresetn falls between two hclk edges and is sampled low at exactly edges rising edges, then list entries 0 to
  // count-1 run from the first cycle after it rises
  task automatic short_bus_reset(int edges, int count);
    @(posedge hclk);
    #0.1;
    hresetn = 1'b0;
    wait_hclk(edges);
    #0.1;
    hresetn = 1'b1;
    u_ahb.start_now = 1'b1;
    u_ahb.run(count);
  endtask

  // a map write in the first cycle after a short hresetn pulse lands in the inactive page, which the SWAP after it
  // brings to the port
  task automatic short_reset_map_write(int edges, int ts);
    int target;
    int held;
    int earlier_errors;
    logic [8:0] stored;
    target = inactive_page();
    page[target] = page[active_page];
    write_page(target);
    stored = page[target][ts];
    if (!stored[8]) begin
      fail($sformatf("bench: TS %0d is not mapped on the running page", ts));
    end

    refused_window = 1'b1;
    u_ahb.list_write[0] = 1'b1;
    u_ahb.list_address[0] = ADDRESS_MAP + 4 * ts;
    u_ahb.list_wdata[0] = 32'h0;
    u_ahb.list_size[0] = 3'd2;
    short_bus_reset(edges, 1);
    held = u_ahb.list_waits[0] + u_ahb.list_address_waits[0];
    $display("map write to TS %0d in the first cycle after a %0d-edge hresetn pulse: %s after %0d wait states", ts,
             edges, u_ahb.list_error[0] ? "ERROR" : "OKAY", held);
    if (u_ahb.completed != 1 || u_ahb.list_error[0]) begin
      fail($sformatf("map write in the first cycle after a %0d-edge hresetn pulse: completed %0d, error %0d", edges,
                     u_ahb.completed, u_ahb.list_error[0]));
    end

    // the port takes the new page once a round follows it, or 64 cycles after the SWAP write
    page[target][ts] = 9'h0;
    earlier_errors = errors;
    swap_take(target);
    while (swap_pending) begin
      @(posedge clk);
    end
    wait_rounds(4);
    if (errors != earlier_errors) begin
      fail($sformatf("TS %0d at the framer port after the SWAP does not follow the map write issued in the first cycle after a %0d-edge hresetn pulse",
                     ts, edges));

      // the bench follows the map as written, so that the later cases report on their own
      page[active_page][ts] = stored;
    end
    refused_window = 1'b0;
    full_rate(10, $sformatf("after the map write that followed a %0d-edge hresetn pulse", edges));
  endtask

  // a core-domain write in the first cycle after a short hresetn pulse is answered and takes effect; a bus that
  // hangs ends the test, because every later access would hang too
  task automatic short_reset_core_write(int edges, logic [31:0] value, output bit hung);
    int limit;
    hung = 1'b0;
    limit = u_ahb.wait_limit;
    u_ahb.wait_limit = 400;
    u_ahb.list_write[0] = 1'b1;
    u_ahb.list_address[0] = ADDRESS_IRQ_ENABLE;
    u_ahb.list_wdata[0] = value;
    u_ahb.list_size[0] = 3'd2;
    short_bus_reset(edges, 1);
    u_ahb.wait_limit = limit;
    if (u_ahb.completed != 1) begin
      fail($sformatf("IRQ_ENABLE write in the first cycle after a %0d-edge hresetn pulse is never answered: hreadyout stays low",
                     edges));
      hung = 1'b1;

      // a long hresetn frees the bus, so that the diagnostics can read
      @(posedge hclk);
      #0.1;
      hresetn = 1'b0;
      wait_hclk(8);
      #0.1;
      hresetn = 1'b1;
      wait_hclk(8);
      return;
    end
    $display("IRQ_ENABLE write in the first cycle after a %0d-edge hresetn pulse: %s after %0d wait states", edges,
             u_ahb.list_error[0] ? "ERROR" : "OKAY", u_ahb.list_waits[0]);
    if (u_ahb.list_error[0]) begin
      fail($sformatf("IRQ_ENABLE write in the first cycle after a %0d-edge hresetn pulse got an ERROR response",
                     edges));
    end
    reg_expect(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF, value,
               $sformatf("IRQ_ENABLE written in the first cycle after a %0d-edge hresetn pulse", edges));
    reg_write(ADDRESS_IRQ_ENABLE, 32'h3F);
  endtask

  // hresetn pulses of one, two and three sampled hclk edges with the groups running, each followed in its first
  // cycle by a map write and then a SWAP, then by IRQ_ENABLE writes
  task automatic test_bus_reset_short();
    int delays [INSTANCES] = '{default: 0};
    longint lag [INSTANCES] = '{default: 0};
    int ahead [INSTANCES] = '{default: 18};
    int groups [INSTANCES] = '{0, 0, 1, 1, 2, 2, 3, 3};
    bit hung;
    watchdog_cycles = 300000;
    setup_streams(200, 0, delays, lag, ahead, 257, NOMINAL_NUMERATOR, NOMINAL_DENOMINATOR);
    map_rotated(0);
    bring_up(groups);
    lock_all(8'hFF);
    arm_all(8'h0F, 257);
    wait_rounds(20);

    short_reset_map_write(1, 1);
    short_reset_map_write(2, 42);
    short_reset_map_write(3, 83);

    short_reset_core_write(2, 32'h15, hung);
    if (hung) begin
      return;
    end
    short_reset_core_write(1, 32'h2A, hung);
  endtask

  // Levels that time the strobe of test strobe_cut_swap, in the RTL alone like the probes above.
`ifdef FOM_RTL_PROBES
  wire probe_round_start = dut.u_switch.round_start;
  wire [6:0] probe_schedule_count = dut.u_switch.u_schedule.count_q;
  wire probe_phase_set = dut.u_switch.phase_set;
  wire [15:0] probe_mode_next = dut.u_switch.mode_next;
  wire probe_check_grant = dut.u_switch.check_read_grant;
  wire probe_swap_pending = dut.u_switch.u_sequencer.swap_pending_q;
`else
  wire probe_round_start = 1'b0;
  wire [6:0] probe_schedule_count = 7'd0;
  wire probe_phase_set = 1'b0;
  wire [15:0] probe_mode_next = 16'h0;
  wire probe_check_grant = 1'b0;
  wire probe_swap_pending = 1'b0;
`endif

  // map words that a page check reads, ten of the new page, seven to mark the running page, then ten and seven
  localparam int CHECK_WORDS = 34;

  // each lane reads its first instance, then its second, bank by bank (slot S in bank S mod banks) in output cycles
  // 0 to 9, four TS a cycle
  function automatic void map_banks_packed(int index);
    int banks;
    int order;
    banks = fom_pkg::banks_per_instance(fom_pkg::QUEUE_DEPTH);
    for (int lane = 0; lane < 4; lane++) begin
      order = 0;
      for (int member = 0; member < 2; member++) begin
        for (int bank = 0; bank < banks; bank++) begin
          for (int slot = bank; slot < SLOTS; slot += banks) begin
            page[index][order / 4 + 10 * (4 * lane + order % 4)] = entry(2 * lane + member, slot);
            order++;
          end
        end
      end
    end
  endfunction

  // every TS of page from, read the given output cycles earlier; cycles 0 and 1 wrap to the end of the round
  function automatic void map_earlier(int index, int from, int cycles);
    for (int ts = 0; ts < TS_COUNT; ts++) begin
      page[index][(ts % 10 + 10 - cycles) % 10 + 10 * (ts / 10)] = page[from][ts];
    end
  endfunction

  function automatic int schedule_round(int count);
    for (int round = 0; round < 10; round++) begin
      if (count == (128 * round) / 10) begin
        return round;
      end
    end
    return -1;
  endfunction

  function automatic bit any_member_mode(logic [15:0] modes, logic [1:0] mode);
    for (int stream = 0; stream < INSTANCES; stream++) begin
      if (instance_member[stream] && modes[2 * stream +: 2] == mode) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The strobe reaches the port offset cycles after the switch decides the round that follows the check's last map
  // read. It cuts that read round after its first output cycles, every group skips round 2 of the new period, and the
  // check passes before round 3 is decided, so the passed page waits for its announcement with the group's last read
  // round cut. That round does not tell the lanes which slots the page leaves unread, so round 3 must not announce.
  task automatic cut_strobe(int offset);
    int grants;
    longint decided;
    logic [15:0] cut_modes;
    longint boundary [4];
    logic [15:0] modes [4];
    bit pending [4];
    int round [4];
    longint applied;
    int applied_round;
    grants = 0;
    while (grants < CHECK_WORDS) begin
      @(negedge clk);
      grants += int'(probe_check_grant);
    end

    // the strobe
    do begin
      @(negedge clk);
    end while (!probe_round_start);
    decided = cycle;
    cut_modes = probe_mode_next;
    u_framer.strobe_at = decided + offset - 1;
    $display("page check ends, round %0d decided at cycle %0d, strobe at the port %0d cycles later",
             schedule_round(int'(probe_schedule_count)), decided, offset);
    if (!any_member_mode(cut_modes, 2'b01)) begin
      fail($sformatf("bench: no group reads the round decided at cycle %0d, which the strobe cuts", decided));
    end
    do begin
      @(negedge clk);
    end while (!probe_phase_set);
    if (cycle != decided + offset + 1) begin
      fail($sformatf("bench: the strobe set the phase at cycle %0d, expected %0d", cycle, decided + offset + 1));
    end

    // rounds 2 to 5 of the new period
    applied = -1;
    for (int k = 0; k < 4; k++) begin
      do begin
        @(negedge clk);
        if (probe_swap_done && applied < 0) begin
          applied = cycle - 1;
        end
      end while (!probe_round_start);
      boundary[k] = cycle;
      modes[k] = probe_mode_next;
      pending[k] = probe_swap_pending;
      round[k] = schedule_round(int'(probe_schedule_count));
    end
    wait_cycles(2);
    if (probe_swap_done && applied < 0) begin
      applied = cycle - 1;
    end
    applied_round = -1;
    for (int k = 0; k < 4; k++) begin
      if (applied == boundary[k]) begin
        applied_round = round[k];
      end
    end
    $display("rounds 2 to 4 of the new period have modes 0x%04h, 0x%04h and 0x%04h, and the page applies at round %0d",
             modes[0], modes[1], modes[2], applied_round);

    // the case as built
    if (round[0] != 2 || any_member_mode(modes[0], 2'b01) || any_member_mode(modes[0], 2'b11)) begin
      fail($sformatf("bench: round %0d, the first after the strobe, has modes 0x%04h", round[0], modes[0]));
    end
    if (pending[0] || !pending[1]) begin
      fail($sformatf("bench: the page check did not pass between the decisions of rounds 2 and 3 (waiting %0d, %0d)",
                     pending[0], pending[1]));
    end

    if (any_member_mode(modes[1], 2'b11)) begin
      fail($sformatf("round 3 of the new period announces the page (modes 0x%04h), although the last read round was cut by the strobe",
                     modes[1]));
    end
    if (applied_round < 0) begin
      fail("the page does not apply by round 5 of the new period");
    end
  endtask

  // one SWAP to the page read two output cycles earlier, with the strobe of cut_strobe
  task automatic strobe_cut_swap(int offset);
    int target;
    logic [31:0] data;
    int underruns [INSTANCES];
    for (int stream = 0; stream < INSTANCES; stream++) begin
      reg_read(lane_register(stream, 2), data);
      underruns[stream] = int'(data[15:0]);
    end
    target = inactive_page();
    map_earlier(target, active_page, 2);
    write_page(target);
    fork
      swap_take(target);
      cut_strobe(offset);
    join
    reg_expect(ADDRESS_IRQ_STATUS, 32'h1 << IRQ_STROBE_ERROR, 32'h1 << IRQ_STROBE_ERROR, "strobe_error");
    reg_write(ADDRESS_IRQ_STATUS, 32'h1 << IRQ_STROBE_ERROR);
    for (int stream = 0; stream < INSTANCES; stream++) begin
      reg_read(lane_register(stream, 2), data);
      if (int'(data[15:0]) != underruns[stream]) begin
        fail($sformatf("instance %0d counts %0d underruns in the swap with the strobe %0d cycles after a round decision",
                       stream, int'(data[15:0]) - underruns[stream], offset));
      end
    end

    // the port carries the new page once the period after the strobe has passed
    wait_until(strobe_error_cycle + 128);
    wait_rounds(10);
    full_rate(20, $sformatf("after the swap with the strobe %0d cycles after a round decision", offset));
    if (swap_pending || port_page != target) begin
      fail($sformatf("the port does not follow page %0d after the swap with the strobe %0d cycles after a round decision",
                     target, offset));
    end
  endtask

  // Four groups of two members 40 cycles apart at 3/2 blocks a cycle, on a page that reads the slots of each
  // instance bank by bank. Three swaps to a page read two output cycles earlier, each with its page check ending
  // across an off-cycle strobe placed one, two or four cycles after a read round's decision.
  task automatic test_strobe_cut_swap();
    int delays [INSTANCES] = '{0, 12, 24, 36, 40, 52, 64, 76};
    longint lag [INSTANCES] = '{default: 0};
    int ahead [INSTANCES] = '{default: 18};
    int groups [INSTANCES] = '{0, 1, 2, 3, 0, 1, 2, 3};
    int offsets [3] = '{2, 1, 4};
    watchdog_cycles = 200000;
`ifndef FOM_RTL_PROBES
    fail("test strobe_cut_swap needs the bench built with FOM_RTL_PROBES");
    return;
`endif
    setup_streams(200, 0, delays, lag, ahead, 257, 3, 2);
    map_banks_packed(0);
    bring_up(groups);
    lock_all(8'hFF);
    arm_all(8'h0F, 257);
    wait_rounds(10);
    full_rate(20, "on the page read bank by bank");
    foreach (offsets[k]) begin
      strobe_cut_swap(offsets[k]);
    end
    end_checks(-1);
    for (int group = 0; group < 4; group++) begin
      expect_status(group, GROUP_RUNNING, 3'b000, "a group after the swaps across a strobe error");
    end
  endtask

  // Instances 0 to 2 feed the same content from frame 15 of a multiframe, so they take multiframe lock at position
  // 16. The frame start of frame 17 carries OMF 0 on instance 0, under a CRC of the bits sent, and on instance 1 as a
  // line error under the CRC of the correct bit. Every other frame start is correct, and instance 2 is the reference.
  // Multiframe lock must end at frame 17 and stay off through frame 18, and no calendar entry may hold the clients of
  // another slot. With +omf_relock the run goes on to frame 32, the next multiframe boundary, where the lock must come
  // back with the stream's position, and the three then start as one group. That takes about 1.4 million cycles,
  // because a multiframe is 32 frames of 81,844 cycles at two blocks per cycle.
  task automatic test_omf_error();
    int groups [INSTANCES] = '{0, 0, 0, -1, -1, -1, -1, -1};
    bit relock;
    longint first;
    longint last_period;
    longint last_frame;
    longint fed;
    longint frame;
    longint deadline;
    bit multiframe_locked;
    bit captured;
    int failed_frame [3];
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    relock = $test$plusargs("omf_relock");
    watchdog_cycles = relock ? 1600000 : 400000;
    first = period_start(0, 15, 0) - 18;
    for (int stream = 0; stream < 3; stream++) begin
      setup_source(stream, 200, first, 64'h7FFF_FFFF_FFFF_FFFF, NOMINAL_NUMERATOR, NOMINAL_DENOMINATOR);
      failed_frame[stream] = -1;
    end
    source_omf_error_frame[0] = 17;
    source_omf_line_error_frame[1] = 17;
    map_contiguous(0);
    bring_up(groups);
    lock_all(8'h07);

    // LOCK after every overhead block up to position 3 of the last frame, read before the next one
    last_frame = relock ? 32 : 18;
    last_period = period_start(0, int'(last_frame), 3) / PERIOD_BLOCKS;
    for (longint period = period_start(0, 16, 1) / PERIOD_BLOCKS; period <= last_period; period++) begin
      wait_period(period, 8'h07);
      wait_cycles(32);
      frame = period / FRAME_PERIODS;
      for (int stream = 0; stream < 3; stream++) begin
        fed = overhead_period[stream];
        reg_read(lane_register(stream, 0), data);
        if (overhead_period[stream] != fed || fed != period) begin
          fail($sformatf("bench: instance %0d fed overhead blocks %0d to %0d during a LOCK read after block %0d",
                         stream, fed, overhead_period[stream], period));
        end
        multiframe_locked = stream == 2 || frame == 16 || frame >= 32;
        if (multiframe_locked) begin
          expected = {13'h0, 3'(period % FRAME_PERIODS), 3'h0, 5'(frame % MULTIFRAME_FRAMES), 3'h0, 5'h03};
          mask = 32'h0007_1F1B;
        end else begin
          expected = 32'h1;
          mask = 32'h1B;
        end
        if ((data & mask) != expected && failed_frame[stream] != int'(frame)) begin
          failed_frame[stream] = int'(frame);
          fail($sformatf("instance %0d LOCK 0x%08h while the stream is at multiframe position %0d, frame position %0d: expected 0x%08h under mask 0x%08h",
                         stream, data, frame % MULTIFRAME_FRAMES, period % FRAME_PERIODS, expected, mask));
        end
      end
    end

    // captures: position 16, the reference up to the last frame, and position 0 after the relock
    for (int stream = 0; stream < 3; stream++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        captured = slot == 16 || (stream == 2 && slot > 16 && slot <= last_frame) || (relock && slot == 0);
        expected = captured ? {client_b(stream, slot), client_a(stream, slot)} : 32'h0;
        reg_expect(lane_register(stream, 32 + slot), 32'hFFFF_FFFF, expected,
                   $sformatf("CALENDAR[%0d] of instance %0d after a wrong OMF at multiframe position 17", slot, stream));
      end
      frame = relock ? 32 : stream == 2 ? last_frame : 16;
      reg_expect(lane_register(stream, 0), 32'h4, {29'h0, calendar_in_use(stream, frame), 2'h0},
                 "C of the last capture");
      reg_expect(lane_register(stream, 1), 32'hFFFF, 0, "CRC_ERRORS, as frame 17 comes without multiframe lock");
      reg_expect(lane_register(stream, 4), 32'hFFFF, stream < 2 ? 1 : 0, "LOCK_LOSSES after a wrong OMF");
    end
    reg_expect(ADDRESS_IRQ_STATUS, 32'h3F, 32'h0, "IRQ_STATUS before the group is armed");
    if (!relock) begin
      return;
    end

    // one group at the nominal rate, armed clear of an overhead block
    for (int stream = 0; stream < 3; stream++) begin
      source_fast_until[stream] = cycle;
    end
    wait_period(last_period + 1, 8'h07);
    wait_cycles(64);
    deadline = cycle + 2 * PERIOD_BLOCKS / 3 + 2000;
    arm(0, int'(last_period) + 2, deadline);
    while (!group_started[0] && cycle <= deadline) begin
      @(posedge clk);
    end
    wait_rounds(20);
    expect_status(0, GROUP_RUNNING, 3'b000, "a group whose members took multiframe lock again");
    reg_expect(ADDRESS_IRQ_STATUS, 32'h1 << IRQ_SKEW_ERROR, 32'h0, "skew_error of a group after the relock");
    for (int stream = 0; stream < 3; stream++) begin
      reg_expect(lane_register(stream, 0), 32'h1B, 32'h1B, "LOCK of a running member after the relock");
    end
    full_rate(50, "after the relock");
  endtask

  initial begin
    cycle = 0;
    errors = 0;
    test_mode = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    port_check = 1'b0;
    active_page = -1;
    port_page = -1;
    swap_pending = 1'b0;
    refused_window = 1'b0;
    strobe_misplace = 1'b0;
    strobe_invalid_check = 1'b0;
    measure = 1'b0;
    measure_rounds = 0;
    measure_blocks = 0;
    measure_best_start = 0;
    measure_best_end = 0;
    strobe_error_cycle = 0;
    measure_best_rounds = 0;
    measure_best_blocks = 0;
    if (!$value$plusargs("dump_rounds=%d", dump_rounds)) begin
      dump_rounds = 0;
    end
    tolerance = int'($floor(fom_pkg::QUEUE_DEPTH * 12.8 - 70.0));
    watchdog_cycles = 400000;
    for (int stream = 0; stream < INSTANCES; stream++) begin
      source_enable[stream] = 1'b0;
      source_crc_corrupt_frame[stream] = -1;
      overflows_expected[stream] = 0;
      instance_member[stream] = 1'b0;
      instance_group[stream] = 0;
    end
    clear_groups();
    if (!$value$plusargs("swaps=%d", swaps)) begin
      swaps = 1;
    end
    if (swaps < 1 || swaps > 2) begin
      fail($sformatf("bench: %0d SWAP writes, one or two are run", swaps));
      swaps = 1;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    $display("test %s, queue depth %0d, skew tolerance %0d cycles", test, fom_pkg::QUEUE_DEPTH, tolerance);
    case (test)
      "workload": test_workload();
      "deskew": test_deskew();
      "swap_skew": test_swap_skew(swaps);
      "swap_cases": test_swap_cases();
      "reset_check": test_reset_check();
      "reset_swap": test_reset_swap();
      "bus_reset_pass": test_bus_reset_pass();
      "bus_reset_short": test_bus_reset_short();
      "strobe_cut_swap": test_strobe_cut_swap();
      "omf_error": test_omf_error();
      default: fail($sformatf("unknown test %s", test));
    endcase
    wait_cycles(20);
    if (errors != 0) begin
      diagnostics();
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
