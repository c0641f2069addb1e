package fom_tb_pkg;

  // flexe geometry
  localparam int INSTANCES = 8;
  localparam int GROUPS = 8;
  localparam int SLOTS = 20;
  localparam int TS_COUNT = 160;
  localparam int PERIOD_BLOCKS = 20461;
  localparam int ROUNDS_PER_PERIOD = 1023;
  localparam int FRAME_PERIODS = 8;
  localparam int MULTIFRAME_FRAMES = 32;

  // nominal feed is 25 blocks in 16 cycles
  localparam longint NOMINAL_NUMERATOR = 25;
  localparam longint NOMINAL_DENOMINATOR = 16;

  // register map
  localparam logic [31:0] ID_VALUE = 32'h464F_4D01;
  localparam int ADDRESS_ID = 'h000;
  localparam int ADDRESS_STATUS = 'h004;
  localparam int ADDRESS_IRQ_STATUS = 'h010;
  localparam int ADDRESS_IRQ_ENABLE = 'h014;
  localparam int ADDRESS_SWAP = 'h018;
  localparam int ADDRESS_PAGE_STATUS = 'h01C;
  localparam int ADDRESS_SENSOR_CONTROL = 'h020;
  localparam int ADDRESS_SENSOR_RESULT = 'h024;
  localparam int ADDRESS_INSTANCE_CONFIG = 'h040;
  localparam int ADDRESS_GROUP_CONTROL = 'h080;
  localparam int ADDRESS_GROUP_STATUS = 'h0C0;
  localparam int ADDRESS_MAP = 'h400;
  localparam int ADDRESS_LANE_STATUS = 'h800;

  localparam int IRQ_SWAP_DONE = 0;
  localparam int IRQ_SWAP_REFUSED = 1;
  localparam int IRQ_GROUP_STOPPED = 2;
  localparam int IRQ_SKEW_ERROR = 3;
  localparam int IRQ_SENSOR_DONE = 4;
  localparam int IRQ_STROBE_ERROR = 5;

  localparam int GROUP_IDLE = 0;
  localparam int GROUP_ARMING = 1;
  localparam int GROUP_RUNNING = 2;
  localparam int GROUP_STOPPED = 3;

  // slack of a round at the port against the feed of the rounds ahead, for the skip rule
  longint delivered_slack_min [GROUPS][2];
  longint skipped_slack_max [GROUPS][2];
  int skips_checked [GROUPS];

  // a group may skip only while a member's round two ahead of the read round was fed this recently
  localparam int SKIP_MARGIN = 48;

  // a round may be read only when every member's next round was fed at least this early
  localparam int READ_MARGIN = 12;

  // expectation of the bench for each group
  localparam int EXPECT_NONE = 0;
  localparam int EXPECT_RUN = 1;
  localparam int EXPECT_STOP = 2;

  // deskew cases, each a group of two members placed by their overhead blocks
  localparam int CASE_ACCEPT = 0;
  localparam int CASE_LATE = 1;
  localparam int CASE_LATE_13 = 2;
  localparam int CASE_POSITION = 3;
  localparam int CASE_POSITION_SAME = 4;
  localparam int CASE_ARM_BETWEEN = 5;
  localparam int CASE_RUN = 6;

  // start is the cycle of the first member's overhead block within the period's cases
  typedef struct {
    int kind;
    int group;
    int first;
    int second;
    longint start;
  } deskew_case_t;

  // bench state; times in cycles of clk
  longint cycle;
  int errors;

  // sources
  bit source_enable [INSTANCES];
  longint source_start [INSTANCES];
  longint source_fast_until [INSTANCES];
  longint source_pause_from [INSTANCES];
  longint source_pause_until [INSTANCES];
  longint source_hold_index [INSTANCES];
  longint source_release [INSTANCES];
  longint source_numerator [INSTANCES];
  longint source_denominator [INSTANCES];
  longint source_block [INSTANCES];
  longint source_first [INSTANCES];
  int source_crc_corrupt_frame [INSTANCES];
  int source_missed_start_frame [INSTANCES];
  int source_omf_error_frame [INSTANCES];
  int source_omf_line_error_frame [INSTANCES];
  longint fed_cycle [INSTANCES][4096];
  int fed_seq [INSTANCES][4096];
  longint overhead_period [INSTANCES];
  longint overhead_cycle [INSTANCES];
  int overflows_expected [INSTANCES];

  // map pages as written, and the page the port is checked against
  logic [8:0] page [2][TS_COUNT];
  int port_page;
  bit swap_pending;
  int swap_new_page;
  longint swap_deadline;
  longint swap_announce_round;
  bit refused_window;

  // groups
  int instance_group [INSTANCES];
  bit instance_member [INSTANCES];
  int group_expect [GROUPS];
  longint group_start_deadline [GROUPS];
  int group_start_period [GROUPS];
  bit group_started [GROUPS];
  int group_next_seq [GROUPS];
  int group_delivered [GROUPS];
  longint skip_time [GROUPS][$];

  // framer
  bit strobe_misplace;
  longint strobe_error_cycle;
  bit strobe_invalid_check;

  // figure window
  bit measure;
  longint measure_rounds;
  longint measure_blocks;
  longint measure_best_rounds;
  longint measure_best_blocks;
  longint measure_run_start;
  longint measure_best_start;
  longint measure_best_end;
  int dump_rounds;

  // the run goes on after a failure, so that its later checks still report
  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    end else if (errors == 41) begin
      $display("BENCH FAIL at %0.1f ns: further failures are counted, not printed", $realtime);
    end
  endfunction

  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] x;
    x = value ^ 32'h9E37_79B9;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // data block: payload bits 7:0 instance and slot, 31:8 round, 63:32 a hash of both
  function automatic logic [65:0] data_block(int stream, int slot, int seq);
    logic [63:0] payload;
    logic [1:0] sync;
    payload[7:5] = stream[2:0];
    payload[4:0] = slot[4:0];
    payload[31:8] = seq[23:0];
    payload[63:32] = mix({stream[2:0], slot[4:0], seq[23:0]});
    // control blocks by a hash bit, so that the slots sharing a bank and a ring position differ
    sync = 2'b01;
    if (mix({stream[2:0], slot[4:0], seq[23:0]} ^ 32'hC3A5_0F1E) >= 32'h8000_0000 && payload[7:0] != 8'h4B) begin
      sync = 2'b10;
    end
    return {sync, payload};
  endfunction

  function automatic logic [15:0] client_a(int stream, int slot);
    return 16'h1000 + 16'(stream * 256 + slot);
  endfunction

  function automatic logic [15:0] client_b(int stream, int slot);
    return 16'h2000 + 16'(stream * 256 + 19 - slot);
  endfunction

  function automatic logic [15:0] crc16(logic [175:0] bits);
    logic [15:0] register;
    logic feedback;
    register = '0;
    for (int i = 0; i < 176; i++) begin
      feedback = register[15] ^ bits[i];
      register = register << 1;
      if (feedback) begin
        register = register ^ 16'h1021;
      end
    end
    return register;
  endfunction

  // C differs from bit 8 of the calendar A client and changes every frame
  function automatic logic calendar_in_use(int stream, longint frame);
    return stream[1] ^ frame[0];
  endfunction

  function automatic logic [63:0] overhead_payload(int stream, longint frame, int position);
    logic [63:0] payload;
    int multiframe_position;
    multiframe_position = int'(frame % MULTIFRAME_FRAMES);
    payload = {mix({8'(stream), 8'(position), frame[15:0]}), mix({frame[15:0], 8'(position), 8'(stream)} ^ 32'h5A5A_0000)};
    if (position == 0) begin
      payload[7:0] = 8'h4B;
      payload[8] = calendar_in_use(stream, frame);
      payload[9] = multiframe_position >= 16;
      payload[35:32] = 4'h5;
      if (source_omf_error_frame[stream] == int'(frame)) begin
        payload[9] = ~payload[9];
      end
      if (source_missed_start_frame[stream] == int'(frame)) begin
        payload[35:32] = 4'h6;
      end
    end
    if (position == 2) begin
      payload[15:0] = 16'h0;
      payload[31:16] = 16'h0;
      if (multiframe_position < SLOTS) begin
        payload[15:0] = client_a(stream, multiframe_position);
        payload[31:16] = client_b(stream, multiframe_position);
      end
    end
    return payload;
  endfunction

  function automatic logic [65:0] overhead_block(int stream, longint period);
    longint frame;
    int position;
    logic [63:0] payload;
    logic [175:0] covered;
    frame = period / FRAME_PERIODS;
    position = int'(period % FRAME_PERIODS);
    payload = overhead_payload(stream, frame, position);
    if (position == 0) begin
      // a line error, under the CRC of the bit as it was meant
      if (source_omf_line_error_frame[stream] == int'(frame)) begin
        payload[9] = ~payload[9];
      end
      return {2'b10, payload};
    end
    if (position == 2) begin
      covered = {payload[47:0], overhead_payload(stream, frame, 1), overhead_payload(stream, frame, 0)};
      payload[63:48] = crc16(covered);
      if (source_crc_corrupt_frame[stream] == int'(frame)) begin
        payload[48] = ~payload[48];
      end
    end
    return {2'b01, payload};
  endfunction

  // block at stream position index of an instance; period p starts at index p x 20461
  function automatic logic [65:0] stream_block(int stream, longint index);
    longint period;
    int offset;
    period = index / PERIOD_BLOCKS;
    offset = int'(index % PERIOD_BLOCKS);
    if (offset == 0) begin
      return overhead_block(stream, period);
    end
    return data_block(stream, (offset - 1) % SLOTS, int'(period) * ROUNDS_PER_PERIOD + (offset - 1) / SLOTS);
  endfunction

  function automatic longint period_start(longint multiframe, int frame, int position);
    return ((multiframe * MULTIFRAME_FRAMES + frame) * FRAME_PERIODS + position) * PERIOD_BLOCKS;
  endfunction

  function automatic logic [8:0] entry(int stream, int slot);
    return {1'b1, 2'(stream / 2), 1'(stream % 2), 5'(slot)};
  endfunction

  function automatic int entry_instance(logic [8:0] value);
    return int'(value[7:6]) * 2 + int'(value[5]);
  endfunction

  // page rules as the bench sees them: bit 0 lane overload, bit 1 duplicate or bad slot, bit 2 a slot read more than
  // two output cycles earlier than on the running page
  function automatic logic [2:0] page_rules(int index, int running = -1);
    logic [2:0] result;
    int running_cycle [INSTANCES][32];
    int lane_count [10][4];
    bit used [INSTANCES][32];
    logic [8:0] value;
    result = 3'b000;
    for (int stream = 0; stream < INSTANCES; stream++) begin
      for (int slot = 0; slot < 32; slot++) begin
        running_cycle[stream][slot] = -1;
      end
    end
    if (running >= 0 && running != index) begin
      for (int ts = 0; ts < TS_COUNT; ts++) begin
        value = page[running][ts];
        if (value[8]) begin
          running_cycle[entry_instance(value)][value[4:0]] = ts % 10;
        end
      end
    end
    for (int column = 0; column < 10; column++) begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_count[column][lane] = 0;
      end
    end
    for (int stream = 0; stream < INSTANCES; stream++) begin
      for (int slot = 0; slot < 32; slot++) begin
        used[stream][slot] = 1'b0;
      end
    end
    for (int ts = 0; ts < TS_COUNT; ts++) begin
      value = page[index][ts];
      if (!value[8]) begin
        continue;
      end
      if (value[4:0] > 5'd19 || used[entry_instance(value)][value[4:0]]) begin
        result[1] = 1'b1;
      end
      used[entry_instance(value)][value[4:0]] = 1'b1;
      if (running_cycle[entry_instance(value)][value[4:0]] > ts % 10 + 2) begin
        result[2] = 1'b1;
      end
      lane_count[ts % 10][value[7:6]]++;
      if (lane_count[ts % 10][value[7:6]] > 4) begin
        result[0] = 1'b1;
      end
    end
    return result;
  endfunction

  // round r of the schedule starts at cycle floor(128 r / 10)
  function automatic int schedule_column(int schedule_cycle);
    for (int round = 9; round >= 0; round--) begin
      if (schedule_cycle >= (128 * round) / 10) begin
        if (schedule_cycle - (128 * round) / 10 < 10) begin
          return schedule_cycle - (128 * round) / 10;
        end
        return -1;
      end
    end
    return -1;
  endfunction

  // contiguous map: instance N on TS 20N to 20N+19
  function automatic void map_contiguous(int index);
    for (int ts = 0; ts < TS_COUNT; ts++) begin
      page[index][ts] = entry(ts / SLOTS, ts % SLOTS);
    end
  endfunction

  // every TS mapped; in output cycle C lane L takes positions 4((L + C) mod 4) to 4((L + C) mod 4) + 3, so every lane
  // asks for each request rank at four different positions
  function automatic void map_rotated(int index);
    int order;
    int slot;
    for (int ts = 0; ts < TS_COUNT; ts++) begin
      int column;
      int position;
      int lane;
      column = ts % 10;
      position = ts / 10;
      lane = (position / 4 + 4 - column % 4) % 4;
      order = 4 * column + position % 4;
      slot = (7 * (order / 2) + 3) % SLOTS;
      page[index][ts] = entry(2 * lane + order % 2, slot);
    end
  endfunction

  // every TS mapped, four TS of each lane per output cycle on shuffled positions; the ten even slots of each lane's
  // stream 0 (a whole bank at depth 12) fall in output cycles 0 to 2
  function automatic void map_bank_stress(int index, int seed);
    int lane_of [16];
    int order [40];
    int count;
    int pick;
    int swap_value;
    int state;
    int lane_ts [4][40];
    int lane_count [4];
    state = seed;
    for (int lane = 0; lane < 4; lane++) begin
      lane_count[lane] = 0;
    end
    for (int column = 0; column < 10; column++) begin
      for (int position = 0; position < 16; position++) begin
        lane_of[position] = position / 4;
      end
      for (int position = 15; position > 0; position--) begin
        state = int'(mix(32'(state)));
        pick = int'($unsigned(state) % (position + 1));
        swap_value = lane_of[position];
        lane_of[position] = lane_of[pick];
        lane_of[pick] = swap_value;
      end
      for (int position = 0; position < 16; position++) begin
        lane_ts[lane_of[position]][lane_count[lane_of[position]]] = column + 10 * position;
        lane_count[lane_of[position]]++;
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      count = 0;
      for (int slot = 0; slot < SLOTS; slot += 2) begin
        order[count] = slot;
        count++;
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        order[count] = SLOTS + slot;
        count++;
      end
      for (int slot = 1; slot < SLOTS; slot += 2) begin
        order[count] = slot;
        count++;
      end
      for (int k = 39; k > 12; k--) begin
        state = int'(mix(32'(state)));
        pick = 12 + int'($unsigned(state) % (k - 11));
        swap_value = order[k];
        order[k] = order[pick];
        order[pick] = swap_value;
      end
      for (int k = 0; k < 40; k++) begin
        page[index][lane_ts[lane][k]] = entry(2 * lane + order[k] / SLOTS, order[k] % SLOTS);
      end
    end
  endfunction

endpackage
