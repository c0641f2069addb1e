module fom_tb_framer
  import fom_tb_pkg::*;
(
  input  logic          clk,
  input  logic          check,
  output logic          odu_mfs,
  input  logic [15:0]   odu_valid,
  input  logic [1055:0] odu_block
);

  longint next_strobe;
  int schedule_cycle;
  bit phase_known;
  int expected_column;
  longint round_start;
  longint previous_round_start;
  logic [15:0] round_valid [10];
  logic [1055:0] round_block [10];
  bit group_resync [GROUPS];
  bit dump_started;
  bit skip_reported [GROUPS];
  longint phase_cycle;
  longint strobe_at;

  initial begin
    odu_mfs = 1'b0;
    next_strobe = 37;
    phase_known = 1'b0;
    expected_column = 0;
    dump_started = 1'b0;
    schedule_cycle = 0;
    phase_cycle = 0;
    strobe_at = -1;
    round_start = 0;
    previous_round_start = 0;
    for (int group = 0; group < GROUPS; group++) begin
      group_resync[group] = 1'b0;
      skip_reported[group] = 1'b0;
    end
  end

  // strobe every 128 cycles; a misplaced one comes 77 cycles after the previous
  always @(posedge clk) begin
    if (strobe_misplace) begin
      strobe_misplace = 1'b0;
      next_strobe = next_strobe - 128 + 77;
      if (next_strobe <= cycle) begin
        next_strobe = next_strobe + 128;
      end
    end

    // a strobe placed by a test, from which the period runs on
    if (cycle == strobe_at) begin
      next_strobe = strobe_at;
      strobe_at = -1;
    end

    if (cycle == next_strobe) begin
      odu_mfs <= 1'b1;
      next_strobe = next_strobe + 128;
    end else begin
      odu_mfs <= 1'b0;
    end
  end

  function automatic bit member_of(int stream, int group);
    return instance_member[stream] && instance_group[stream] == group;
  endfunction

  // a skip is justified while some member has not long completed the round two ahead of the read round
  function automatic bit skip_justified(int group, int seq, longint start);
    for (int stream = 0; stream < INSTANCES; stream++) begin
      if (member_of(stream, group)) begin
        if (fed_seq[stream][(seq + 2) & 4095] != seq + 2 || fed_cycle[stream][(seq + 2) & 4095] > start - SKIP_MARGIN) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // cycles from the feed of the last block of round seq + ahead, over all members, to the round at the port
  function automatic longint slack(int group, int seq, int ahead, longint start);
    longint latest;
    latest = -(64'sd1 << 40);
    for (int stream = 0; stream < INSTANCES; stream++) begin
      if (member_of(stream, group)) begin
        if (fed_seq[stream][(seq + ahead) & 4095] != seq + ahead) begin
          return -(64'sd1 << 40);
        end
        if (fed_cycle[stream][(seq + ahead) & 4095] > latest) begin
          latest = fed_cycle[stream][(seq + ahead) & 4095];
        end
      end
    end
    return start - latest;
  endfunction

  // TS of a group that are mapped but invalid in the round just taken
  function automatic string missing_ts(int group);
    string text;
    logic [8:0] value;
    text = "";
    for (int column = 0; column < 10; column++) begin
      for (int position = 0; position < 16; position++) begin
        value = port_page >= 0 ? page[port_page][column + 10 * position] : 9'h0;
        if (value[8] && member_of(entry_instance(value), group) && !round_valid[column][position]) begin
          text = {text, $sformatf(" %0d", column + 10 * position)};
        end
      end
    end
    return text;
  endfunction

  // whole rounds each member has fed from seq on, as a measure of its queue fill
  function automatic string fills(int group, int seq);
    string text;
    int count;
    text = "";
    for (int stream = 0; stream < INSTANCES; stream++) begin
      if (member_of(stream, group)) begin
        count = 0;
        while (count < 64 && fed_seq[stream][(seq + count) & 4095] == seq + count) begin
          count++;
        end
        text = {text, $sformatf(" instance %0d %0d", stream, count)};
      end
    end
    return text;
  endfunction

  task automatic read_justified(int group, int seq, longint start);
    for (int stream = 0; stream < INSTANCES; stream++) begin
      if (member_of(stream, group)) begin
        if (fed_seq[stream][(seq + 1) & 4095] != seq + 1 || fed_cycle[stream][(seq + 1) & 4095] > start - READ_MARGIN) begin
          fail($sformatf("group %0d read round %0d at cycle %0d before instance %0d completed round %0d", group, seq,
                         start, stream, seq + 1));
        end
      end
    end
    for (int ahead = 1; ahead <= 2; ahead++) begin
      if (slack(group, seq, ahead, start) < delivered_slack_min[group][ahead - 1]) begin
        delivered_slack_min[group][ahead - 1] = slack(group, seq, ahead, start);
      end
    end
  endtask

  // every valid TS of the round just taken carries the instance and slot that the page maps to it
  function automatic bit round_follows(int index);
    logic [8:0] value;
    logic [65:0] block;
    for (int column = 0; column < 10; column++) begin
      for (int position = 0; position < 16; position++) begin
        if (round_valid[column][position]) begin
          value = index >= 0 ? page[index][column + 10 * position] : 9'h0;
          block = round_block[column][66 * position +: 66];
          if (!value[8] || int'(block[7:5]) != entry_instance(value) || int'(block[4:0]) != int'(value[4:0])) begin
            return 1'b0;
          end
        end
      end
    end
    return 1'b1;
  endfunction

  // TS that the page maps valid but the round leaves invalid, in groups that delivered in the round
  function automatic int round_missing(int index);
    logic [8:0] value;
    int count;
    bit group_active [GROUPS];
    count = 0;
    foreach (group_active[group]) begin
      group_active[group] = 1'b0;
    end
    for (int column = 0; column < 10; column++) begin
      for (int position = 0; position < 16; position++) begin
        value = index >= 0 ? page[index][column + 10 * position] : 9'h0;
        if (round_valid[column][position] && value[8] && instance_member[entry_instance(value)]) begin
          group_active[instance_group[entry_instance(value)]] = 1'b1;
        end
      end
    end
    for (int column = 0; column < 10; column++) begin
      for (int position = 0; position < 16; position++) begin
        value = index >= 0 ? page[index][column + 10 * position] : 9'h0;
        if (!round_valid[column][position] && value[8] && instance_member[entry_instance(value)]
            && group_active[instance_group[entry_instance(value)]]) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  task automatic evaluate_round();
    int total [GROUPS];
    int delivered [GROUPS];
    int seq [GROUPS];
    int running;
    int skipped;
    int round_blocks;
    bit round_skipped;
    string line;
    line = "";
    round_blocks = 0;
    round_skipped = 1'b0;
    for (int group = 0; group < GROUPS; group++) begin
      total[group] = 0;
      delivered[group] = 0;
      seq[group] = -1;
    end

    // a swap takes effect at a boundary without losing a round, so the port changes page at the first round that
    // follows the new page; a round that follows both pages goes to the one it leaves fewer TS invalid in
    if (swap_pending) begin
      if (round_follows(swap_new_page)
          && (!round_follows(port_page) || round_missing(port_page) > round_missing(swap_new_page))) begin
        port_page = swap_new_page;
        swap_pending = 1'b0;
        swap_announce_round = previous_round_start;
      end else if (cycle > swap_deadline) begin
        port_page = swap_new_page;
        swap_pending = 1'b0;
      end
    end

    // every TS against the page at the port
    for (int column = 0; column < 10; column++) begin
      for (int position = 0; position < 16; position++) begin
        int ts;
        logic [8:0] value;
        logic [65:0] block;
        bit block_valid;
        int stream;
        int group;
        ts = column + 10 * position;
        value = port_page >= 0 ? page[port_page][ts] : 9'h0;
        block_valid = round_valid[column][position];
        block = round_block[column][66 * position +: 66];
        if (block_valid) begin
          round_blocks++;
        end
        stream = entry_instance(value);
        if (!value[8] || !instance_member[stream]) begin
          if (block_valid) begin
            fail($sformatf("TS %0d is valid at cycle %0d but its map entry 0x%03h serves no group", ts,
                           round_start + column, value));
          end
          if (dump_rounds > 0) begin
            line = {line, " -"};
          end
          continue;
        end
        group = instance_group[stream];
        total[group]++;
        if (!block_valid) begin
          if (dump_rounds > 0) begin
            line = {line, " -"};
          end
          continue;
        end
        delivered[group]++;
        if (dump_rounds > 0) begin
          line = {line, $sformatf(" %0d.%0d.%0d", block[7:5], block[4:0], block[31:8])};
        end
        if (int'(block[7:5]) != stream || int'(block[4:0]) != int'(value[4:0])) begin
          fail($sformatf("TS %0d at cycle %0d carries instance %0d slot %0d, map says instance %0d slot %0d", ts,
                         round_start + column, block[7:5], block[4:0], stream, value[4:0]));
          continue;
        end
        if (block !== data_block(stream, int'(value[4:0]), int'(block[31:8]))) begin
          fail($sformatf("TS %0d at cycle %0d: block 0x%017h is corrupt", ts, round_start + column, block));
          continue;
        end
        if (seq[group] < 0) begin
          seq[group] = int'(block[31:8]);
        end else if (seq[group] != int'(block[31:8])) begin
          fail($sformatf("group %0d misaligned at cycle %0d: TS %0d carries round %0d, others round %0d", group,
                         round_start + column, ts, block[31:8], seq[group]));
        end
      end
    end
    if (dump_rounds > 0 && (round_blocks > 0 || dump_started)) begin
      $display("ROUND %0d%s", round_start, line);
      dump_started = 1'b1;
      dump_rounds--;
    end

    // group by group
    running = 0;
    skipped = 0;
    for (int group = 0; group < GROUPS; group++) begin
      if (total[group] == 0) begin
        continue;
      end
      if (group_expect[group] == EXPECT_NONE) begin
        if (delivered[group] > 0) begin
          fail($sformatf("group %0d delivers %0d blocks at cycle %0d but must not run", group, delivered[group],
                         round_start));
        end
        continue;
      end
      if (group_started[group]) begin
        running++;
      end
      if (delivered[group] == total[group]) begin
        group_delivered[group]++;
        if (!group_started[group]) begin
          group_started[group] = 1'b1;
          if (!group_resync[group] && seq[group] % ROUNDS_PER_PERIOD != 0) begin
            fail($sformatf("group %0d starts with round %0d, which does not follow an overhead block", group,
                           seq[group]));
          end
          if (!group_resync[group] && group_start_period[group] >= 0
              && seq[group] != group_start_period[group] * ROUNDS_PER_PERIOD) begin
            fail($sformatf("group %0d starts with round %0d, expected the first round of period %0d", group,
                           seq[group], group_start_period[group]));
          end

          // the round before the first read was waited for, so the skip rule must hold for it too
          if (group_expect[group] == EXPECT_RUN && !group_resync[group]) begin
            skips_checked[group]++;
            for (int ahead = 1; ahead <= 2; ahead++) begin
              if (slack(group, seq[group], ahead, previous_round_start) > skipped_slack_max[group][ahead - 1]) begin
                skipped_slack_max[group][ahead - 1] = slack(group, seq[group], ahead, previous_round_start);
              end
            end
            $display("group %0d starts with round %0d at cycle %0d, %0d cycles after its members completed the next round",
                     group, seq[group], round_start, slack(group, seq[group], 1, round_start));
          end
          group_resync[group] = 1'b0;
        end else if (seq[group] != group_next_seq[group]) begin
          fail($sformatf("group %0d delivers round %0d at cycle %0d, expected round %0d", group, seq[group],
                         round_start, group_next_seq[group]));
        end
        read_justified(group, seq[group], round_start);
        group_next_seq[group] = seq[group] + 1;
      end else if (delivered[group] == 0) begin
        if (group_started[group]) begin
          round_skipped = 1'b1;
          skipped++;
          skip_time[group].push_back(round_start);
          if (group_expect[group] == EXPECT_RUN) begin
            if (!skip_justified(group, group_next_seq[group], round_start) && !skip_reported[group]) begin
              skip_reported[group] = 1'b1;
              fail($sformatf("group %0d skipped round %0d at cycle %0d although every member had completed two rounds ahead",
                             group, group_next_seq[group], round_start));
            end
            skips_checked[group]++;
            for (int ahead = 1; ahead <= 2; ahead++) begin
              if (slack(group, group_next_seq[group], ahead, round_start) > skipped_slack_max[group][ahead - 1]) begin
                skipped_slack_max[group][ahead - 1] = slack(group, group_next_seq[group], ahead, round_start);
              end
            end
          end
        end
      end else if (group_expect[group] != EXPECT_STOP) begin
        round_skipped = 1'b1;
        fail($sformatf("group %0d delivers %0d of its %0d TS at cycle %0d (underrun or loss), invalid TS%s; rounds fed from round %0d:%s",
                       group, delivered[group], total[group], round_start, missing_ts(group), group_next_seq[group],
                       fills(group, group_next_seq[group])));

        // the round still counts as read, so that the next one is checked against it
        if (group_started[group]) begin
          group_next_seq[group] = seq[group] + 1;
        end
      end
    end

    // a refused swap or a bus reset must not skip a round of every running group
    if (refused_window && running >= 2 && skipped == running) begin
      fail($sformatf("every running group skipped the round at cycle %0d while the running page had to stay", round_start));
    end

    // figure window: the longest run of rounds without a skip
    if (measure) begin
      if (round_skipped) begin
        measure_run_start = -1;
        measure_rounds = 0;
        measure_blocks = 0;
      end else begin
        if (measure_rounds == 0) begin
          measure_run_start = round_start;
          measure_blocks = 0;
        end
        measure_rounds++;
        measure_blocks += round_blocks;
        if (measure_rounds > measure_best_rounds) begin
          measure_best_rounds = measure_rounds;
          measure_best_blocks = measure_blocks;
          measure_best_start = measure_run_start;
          measure_best_end = round_start + 10;
        end
      end
    end
  endtask

  // port checks on the values of the cycle that just ended
  always @(posedge clk) begin
    int column;
    if (odu_mfs) begin
      if (phase_known && schedule_cycle != 127) begin
        strobe_error_cycle = cycle;
        strobe_invalid_check = 1'b1;
        expected_column = 10;
        // only a running group starts again with a round that follows no overhead block
        for (int group = 0; group < GROUPS; group++) begin
          if (group_started[group]) begin
            group_started[group] = 1'b0;
            group_resync[group] = 1'b1;
          end
          if (group_start_deadline[group] < cycle + 512) begin
            group_start_deadline[group] = cycle + 512;
          end
        end
      end
      schedule_cycle = 0;
      phase_known = 1'b1;
      phase_cycle = cycle;
    end else if (phase_known) begin
      schedule_cycle = (schedule_cycle + 1) % 128;
    end
    // the strobe passes an input register and the blocks an output register, so two cycles are already on their way
    if (strobe_invalid_check && cycle >= strobe_error_cycle + 2 && cycle < strobe_error_cycle + 128
        && odu_valid != 16'h0 && check) begin
      fail($sformatf("odu_valid 0x%04h at cycle %0d, within the period after a strobe error", odu_valid, cycle));
    end
    column = phase_known ? schedule_column(schedule_cycle) : -1;
    if (check && phase_known) begin
      if (column < 0) begin
        if (odu_valid != 16'h0) begin
          fail($sformatf("odu_valid 0x%04h in idle cycle %0d of the schedule", odu_valid, schedule_cycle));
        end
      end else begin
        if (column == 0 && !(strobe_invalid_check && cycle < strobe_error_cycle + 128)) begin
          previous_round_start = round_start;
          round_start = cycle;
          expected_column = 0;
        end
        if (column == expected_column) begin
          round_valid[column] = odu_valid;
          round_block[column] = odu_block;
          expected_column++;
          if (column == 9) begin
            evaluate_round();
          end
        end
      end
      for (int group = 0; group < GROUPS; group++) begin
        if (group_expect[group] == EXPECT_RUN && !group_started[group] && cycle > group_start_deadline[group]) begin
          fail($sformatf("group %0d has not started by cycle %0d", group, group_start_deadline[group]));
          group_start_deadline[group] = 64'h7FFF_FFFF_FFFF_FFFF;
        end
      end
    end else if (check && odu_valid != 16'h0) begin
      fail($sformatf("odu_valid 0x%04h at cycle %0d before the first strobe", odu_valid, cycle));
    end
    if (!check) begin
      expected_column = 10;
    end
  end

endmodule
