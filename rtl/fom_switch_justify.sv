module fom_switch_justify
  import fom_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // group configuration and write progress
  input  logic [23:0] instance_group,
  input  logic [7:0]  instance_member,
  input  logic [7:0]  group_run,
  input  logic [63:0] write_round,

  // round timing
  input  logic        round_start,
  input  logic        phase_set,
  input  logic        swap_apply,
  input  logic        swap_next,

  // per-instance mode, two bits each: 00 not running, 01 read, 10 skipped, 11 read before a page change
  output logic [15:0] mode_next,
  output logic [15:0] round_mode,
  output logic [7:0]  group_skip,

  // every group that reads at this boundary has read a round of the active page before
  output logic        swap_ready
);

  localparam logic [1:0] MODE_IDLE = 2'b00;
  localparam logic [1:0] MODE_READ = 2'b01;
  localparam logic [1:0] MODE_SKIP = 2'b10;
  localparam logic [1:0] MODE_LAST = 2'b11;

  logic [2:0] group_q [INSTANCES];
  logic [7:0] member_q;
  logic [7:0] run_q;
  logic [7:0] write_round_q [INSTANCES];

  logic [7:0] read_round_q [GROUPS];
  logic [7:0] instance_ready_q;
  logic [7:0] group_ready_q;
  logic [7:0] page_read_q;
  logic       force_skip_q;
  logic       skip_all;
  logic [1:0] group_mode [GROUPS];

  // input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      member_q <= '0;
      run_q <= '0;
      for (int i = 0; i < INSTANCES; i++) begin
        group_q[i] <= '0;
        write_round_q[i] <= '0;
      end
    end else begin
      member_q <= instance_member;
      run_q <= group_run;
      for (int i = 0; i < INSTANCES; i++) begin
        group_q[i] <= instance_group[3*i +: 3];
        write_round_q[i] <= write_round[8*i +: 8];
      end
    end
  end

  // readiness, two rounds written ahead of the read round
  // Both stages lag the read round by two cycles, which the twelve cycles between round starts cover.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      instance_ready_q <= '0;
      group_ready_q <= '0;
    end else begin
      for (int i = 0; i < INSTANCES; i++) begin
        logic [7:0] ahead;
        ahead = write_round_q[i] - read_round_q[group_q[i]];
        instance_ready_q[i] <= (ahead >= 8'd2) & !ahead[7];
      end
      for (int g = 0; g < GROUPS; g++) begin
        logic ready;
        ready = 1'b1;
        for (int i = 0; i < INSTANCES; i++) begin
          if (member_q[i] && group_q[i] == 3'(g) && !instance_ready_q[i]) begin
            ready = 1'b0;
          end
        end
        group_ready_q[g] <= ready;
      end
    end
  end

  // round decision per group
  assign skip_all = force_skip_q;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      if (!run_q[g]) begin
        group_mode[g] = MODE_IDLE;
      end else if (skip_all || !group_ready_q[g]) begin
        group_mode[g] = MODE_SKIP;
      end else begin
        group_mode[g] = MODE_READ;
      end
    end
  end

  // A lane learns which slots the page reads from its pops, so a group needs one whole read round on the active page
  // before it can take the next one without a skipped round. A strobe error cuts the running round, so it clears
  // the record.
  always_comb begin
    swap_ready = 1'b1;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_mode[g] == MODE_READ && !page_read_q[g]) begin
        swap_ready = 1'b0;
      end
    end
  end

  always_comb begin
    mode_next = round_mode;
    if (round_start) begin
      for (int i = 0; i < INSTANCES; i++) begin
        if (member_q[i] && swap_next && group_mode[group_q[i]] == MODE_READ) begin
          mode_next[2*i +: 2] = MODE_LAST;
        end else if (member_q[i]) begin
          mode_next[2*i +: 2] = group_mode[group_q[i]];
        end else begin
          mode_next[2*i +: 2] = MODE_IDLE;
        end
      end
    end
  end

  // read rounds and skip pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      force_skip_q <= 1'b0;
      round_mode <= '0;
      group_skip <= '0;
      page_read_q <= '0;
      for (int g = 0; g < GROUPS; g++) begin
        read_round_q[g] <= '0;
      end
    end else begin
      round_mode <= mode_next;

      if (phase_set) begin
        force_skip_q <= 1'b1;
      end else if (round_start) begin
        force_skip_q <= 1'b0;
      end

      for (int g = 0; g < GROUPS; g++) begin
        group_skip[g] <= round_start & (group_mode[g] == MODE_SKIP);
        if (!run_q[g] || phase_set || (swap_apply && !round_start)) begin
          page_read_q[g] <= 1'b0;
        end else if (round_start && swap_apply) begin
          page_read_q[g] <= group_mode[g] == MODE_READ;
        end else if (round_start && group_mode[g] == MODE_READ) begin
          page_read_q[g] <= 1'b1;
        end
        if (!run_q[g]) begin
          read_round_q[g] <= '0;
        end else if (round_start && group_mode[g] == MODE_READ) begin
          read_round_q[g] <= read_round_q[g] + 8'd1;
        end
      end
    end
  end

endmodule
