module fom_switch
  import fom_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          hclk,
  input  logic          hresetn,

  // map write port, hclk domain
  input  logic          map_write,
  input  logic          map_page,
  input  logic [7:0]    map_ts,
  input  logic [8:0]    map_entry,

  // page control, clk domain
  input  logic          swap_request,
  output logic          swap_done,
  output logic          swap_refused,
  output logic [2:0]    swap_reason,
  output logic          page_valid,
  output logic          active_page,

  // groups, clk domain
  input  logic [23:0]   instance_group,
  input  logic [7:0]    instance_member,
  input  logic [7:0]    group_run,
  output logic [7:0]    group_skip,

  // write progress from the lanes
  input  logic [63:0]   write_round,

  // request buses to the lanes
  output logic [15:0]   req_valid,
  output logic [15:0]   req_instance,
  output logic [79:0]   req_slot,
  output logic [3:0]    req_round_start,
  output logic [15:0]   req_round_mode,

  // read buses from the lanes
  input  logic [15:0]   rd_valid,
  input  logic [1055:0] rd_block,

  // framer
  input  logic          odu_mfs,
  output logic [15:0]   odu_valid,
  output logic [1055:0] odu_block,
  output logic          strobe_error,

  // scan
  input  logic          scan_en,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out
);

  logic         rst_held_n;
  logic         hreset_held_n;

  logic         phase_valid;
  logic         phase_set;
  logic         round_start;
  logic         round_long;
  logic         active;
  logic [3:0]   output_cycle;
  logic         output_enable;

  logic [15:0]  mode_next;
  logic [15:0]  round_mode;
  logic         swap_apply;
  logic         swap_next;
  logic         swap_ready;
  logic         swap_waiting;

  logic         check_busy;
  logic         check_pass;
  logic         check_read_request;
  logic         check_read_running;
  logic [3:0]   check_word;
  logic         check_read_grant;
  logic         check_data_valid;

  logic         read_enable;
  logic [4:0]   read_address;
  logic [143:0] read_word;
  logic         word_live;
  logic         word_round_start;
  logic         word_output_enable;
  logic [15:0]  word_mode;

  logic [15:0]  position_valid;
  logic [63:0]  position_source;

  // resets registered at the boundary
  always_ff @(posedge clk) begin
    rst_held_n <= rst_n;
  end

  always_ff @(posedge hclk) begin
    hreset_held_n <= hresetn;
  end

  // connection map
  fom_switch_map u_map (
    .clk         (clk),
    .hclk        (hclk),
    .hresetn     (hreset_held_n),
    .map_write   (map_write),
    .map_page    (map_page),
    .map_ts      (map_ts),
    .map_entry   (map_entry),
    .read_enable (read_enable),
    .read_address(read_address),
    .read_word   (read_word)
  );

  // framer schedule
  fom_switch_schedule u_schedule (
    .clk          (clk),
    .rst_n        (rst_held_n),
    .odu_mfs      (odu_mfs),
    .phase_valid  (phase_valid),
    .phase_set    (phase_set),
    .round_start  (round_start),
    .round_long   (round_long),
    .active       (active),
    .output_cycle (output_cycle),
    .output_enable(output_enable),
    .strobe_error (strobe_error)
  );

  // round modes per group
  fom_switch_justify u_justify (
    .clk            (clk),
    .rst_n          (rst_held_n),
    .instance_group (instance_group),
    .instance_member(instance_member),
    .group_run      (group_run),
    .write_round    (write_round),
    .round_start    (round_start),
    .phase_set      (phase_set),
    .swap_apply     (swap_apply),
    .swap_next      (swap_next),
    .mode_next      (mode_next),
    .round_mode     (round_mode),
    .group_skip     (group_skip),
    .swap_ready     (swap_ready)
  );

  // page state and map reads
  fom_switch_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (rst_held_n),
    .phase_valid       (phase_valid),
    .phase_set         (phase_set),
    .round_start       (round_start),
    .round_long        (round_long),
    .active            (active),
    .output_cycle      (output_cycle),
    .output_enable     (output_enable),
    .mode_next         (mode_next),
    .round_mode        (round_mode),
    .swap_ready        (swap_ready),
    .check_pass        (check_pass),
    .check_read_request(check_read_request),
    .check_read_running(check_read_running),
    .check_word        (check_word),
    .check_read_grant  (check_read_grant),
    .check_data_valid  (check_data_valid),
    .swap_apply        (swap_apply),
    .swap_next         (swap_next),
    .swap_waiting      (swap_waiting),
    .swap_done         (swap_done),
    .page_valid        (page_valid),
    .active_page       (active_page),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .word_live         (word_live),
    .word_round_start  (word_round_start),
    .word_output_enable(word_output_enable),
    .word_mode         (word_mode)
  );

  // page check
  fom_switch_check u_check (
    .clk            (clk),
    .rst_n          (rst_held_n),
    .scan_en        (scan_en),
    .swap_request   (swap_request),
    .swap_waiting   (swap_waiting),
    .page_valid     (page_valid),
    .read_request   (check_read_request),
    .read_running   (check_read_running),
    .read_word_index(check_word),
    .read_grant     (check_read_grant),
    .data_valid     (check_data_valid),
    .read_word      (read_word),
    .busy           (check_busy),
    .check_pass     (check_pass),
    .swap_refused   (swap_refused),
    .swap_reason    (swap_reason)
  );

`ifndef SYNTHESIS
  // no map write during a check or a passed page's wait
  // The check's state is sampled on hclk without a synchronizer, which only an assertion may do. It starts once both
  // held resets have been low, because they power up at any value.
  logic hreset_seen = 1'b0;
  logic reset_seen = 1'b0;
  always_ff @(posedge hclk) begin
    if (!hreset_held_n) begin
      hreset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_held_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (hreset_seen && reset_seen && hreset_held_n && rst_held_n && map_write) begin
      map_write_outside_swap: assert (!check_busy && !swap_waiting);
    end
  end
`endif

  // request lists
  // A strobe that sets a new phase drops the blocks in flight, so the port stays invalid until the new period.
  fom_switch_requests u_requests (
    .clk               (clk),
    .rst_n             (rst_held_n),
    .flush             (phase_set),
    .read_word         (read_word),
    .word_live         (word_live),
    .word_round_start  (word_round_start),
    .word_output_enable(word_output_enable),
    .word_mode         (word_mode),
    .req_valid         (req_valid),
    .req_instance      (req_instance),
    .req_slot          (req_slot),
    .req_round_start   (req_round_start),
    .req_round_mode    (req_round_mode),
    .position_valid    (position_valid),
    .position_source   (position_source)
  );

  // crossbar
  fom_switch_crossbar u_crossbar (
    .clk            (clk),
    .rst_n          (rst_held_n),
    .flush          (phase_set),
    .position_valid (position_valid),
    .position_source(position_source),
    .rd_valid       (rd_valid),
    .rd_block       (rd_block),
    .odu_valid      (odu_valid),
    .odu_block      (odu_block)
  );

  // chains are stitched after synthesis
  assign scan_out = '0;

endmodule
