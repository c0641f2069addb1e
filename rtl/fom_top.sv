module fom_top (
  // flexe shim
  input  logic [1:0]    shim0_valid,
  input  logic [131:0]  shim0_block,
  input  logic [1:0]    shim1_valid,
  input  logic [131:0]  shim1_block,
  input  logic [1:0]    shim2_valid,
  input  logic [131:0]  shim2_block,
  input  logic [1:0]    shim3_valid,
  input  logic [131:0]  shim3_block,
  input  logic [1:0]    shim4_valid,
  input  logic [131:0]  shim4_block,
  input  logic [1:0]    shim5_valid,
  input  logic [131:0]  shim5_block,
  input  logic [1:0]    shim6_valid,
  input  logic [131:0]  shim6_block,
  input  logic [1:0]    shim7_valid,
  input  logic [131:0]  shim7_block,

  // oducn framer
  input  logic          odu_mfs,
  output logic [15:0]   odu_valid,
  output logic [1055:0] odu_block,

  // ahb-lite
  input  logic          hclk,
  input  logic          hresetn,
  input  logic          hsel,
  input  logic [31:0]   haddr,
  input  logic [1:0]    htrans,
  input  logic          hwrite,
  input  logic [2:0]    hsize,
  input  logic [2:0]    hburst,
  input  logic [3:0]    hprot,
  input  logic [31:0]   hwdata,
  input  logic          hready,
  output logic          hreadyout,
  output logic [31:0]   hrdata,
  output logic          hresp,
  output logic          irq,

  // clock, reset and test
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [21:0]   scan_in,
  output logic [21:0]   scan_out
);

  logic               core_reset_n;
  logic               host_reset_n;
  logic [1:0]         host_reset_delay;
  logic               bridge_reset_n;

  // lane buses and status
  logic [3:0][1:0]    lane_arm;
  logic [3:0][1:0]    lane_run;
  logic [3:0][1:0]    lane_locked;
  logic [3:0][1:0]    lane_oh_pulse;
  logic [3:0][15:0]   lane_oh_position;
  logic [3:0][1:0]    lane_overflow;
  logic [3:0][15:0]   lane_write_round;
  logic [3:0][3:0]    lane_req_valid;
  logic [3:0][3:0]    lane_req_instance;
  logic [3:0][19:0]   lane_req_slot;
  logic [3:0]         lane_req_round_start;
  logic [3:0][3:0]    lane_req_round_mode;
  logic [3:0][3:0]    lane_rd_valid;
  logic [3:0][263:0]  lane_rd_block;
  logic [7:0]         lane_address;
  logic [3:0][31:0]   lane_rdata;

  logic [7:0]         status_locked;
  logic [7:0]         status_oh_pulse;
  logic [63:0]        status_oh_position;
  logic [7:0]         status_overflow;
  logic [63:0]        status_write_round;

  // switch buses
  logic [15:0]        switch_req_valid;
  logic [15:0]        switch_req_instance;
  logic [79:0]        switch_req_slot;
  logic [3:0]         switch_req_round_start;
  logic [15:0]        switch_req_round_mode;
  logic [15:0]        switch_rd_valid;
  logic [1055:0]      switch_rd_block;

  // map and page control
  logic               map_write;
  logic               map_page;
  logic [7:0]         map_ts;
  logic [8:0]         map_entry;
  logic               swap_request;
  logic               swap_done;
  logic               swap_refused;
  logic [2:0]         swap_reason;
  logic               page_valid;
  logic               active_page;
  logic               strobe_error;

  // groups
  logic [23:0]        instance_group;
  logic [7:0]         instance_member;
  logic [7:0]         group_write;
  logic [7:0]         group_armed;
  logic [7:0]         group_running;
  logic [7:0]         group_skip;
  logic [255:0]       group_status;
  logic [7:0]         group_stopped;
  logic [7:0]         group_skew_error;
  logic [7:0]         instance_armed;
  logic [7:0]         instance_running;

  // bridge
  logic               host_start;
  logic [11:2]        host_address;
  logic               host_write;
  logic [5:0]         host_wdata;
  logic               host_ready;
  logic               host_quiet;
  logic               host_done;
  logic               host_error;
  logic [31:0]        host_rdata;
  logic               core_ready;
  logic               host_page_valid;
  logic               host_active_page;
  logic               access_valid;
  logic [11:2]        access_address;
  logic               access_write;
  logic [5:0]         access_wdata;
  logic               access_done;
  logic [31:0]        access_rdata;
  logic               irq_level;

  // sensor
  logic               sensor_enable;
  logic               sensor_select;
  logic               sensor_start;
  logic [11:0]        sensor_code;
  logic               sensor_valid;
  logic               sensor_busy;
  logic               sensor_done;
  logic               sclk;
  logic               sensor_pin_enable;
  logic               sensor_pin_start;
  logic               sensor_pin_select;
  logic [11:0]        sensor_pin_code;
  logic               sensor_pin_done;

  // ignored inputs, because the window takes word accesses and the top's chains are inserted after synthesis
  logic               inputs_unused;

  assign inputs_unused = ^{haddr[31:12], haddr[1:0], htrans[0], hburst, hprot, hwdata[31:9], scan_in[21:20]};

  // reset synchronizers
  fom_reset_sync u_core_reset_sync (
    .clk      (clk),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_reset_n)
  );

  // hresetn is synchronous to hclk, so the bridge enters reset with the pin and leaves it two cycles after it. A pulse
  // of any width then resets the whole bridge before the slave hands it the next transfer, and the switch's map port,
  // a cycle later still, is out of reset before the bridge lets a map write through.
  always_ff @(posedge hclk) begin
    host_reset_delay <= {host_reset_delay[0], hresetn};
  end

  assign host_reset_n = test_mode ? hresetn : host_reset_delay[1];
  assign bridge_reset_n = test_mode ? hresetn : hresetn && &host_reset_delay;

  // lanes
  fom_lane u_lane0 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .in0_valid      (shim0_valid),
    .in0_block      (shim0_block),
    .in1_valid      (shim1_valid),
    .in1_block      (shim1_block),
    .arm            (lane_arm[0]),
    .run            (lane_run[0]),
    .locked         (lane_locked[0]),
    .oh_pulse       (lane_oh_pulse[0]),
    .oh_position    (lane_oh_position[0]),
    .overflow       (lane_overflow[0]),
    .write_round    (lane_write_round[0]),
    .req_valid      (lane_req_valid[0]),
    .req_instance   (lane_req_instance[0]),
    .req_slot       (lane_req_slot[0]),
    .req_round_start(lane_req_round_start[0]),
    .req_round_mode (lane_req_round_mode[0]),
    .rd_valid       (lane_rd_valid[0]),
    .rd_block       (lane_rd_block[0]),
    .reg_address    (lane_address),
    .reg_rdata      (lane_rdata[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  fom_lane u_lane1 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .in0_valid      (shim2_valid),
    .in0_block      (shim2_block),
    .in1_valid      (shim3_valid),
    .in1_block      (shim3_block),
    .arm            (lane_arm[1]),
    .run            (lane_run[1]),
    .locked         (lane_locked[1]),
    .oh_pulse       (lane_oh_pulse[1]),
    .oh_position    (lane_oh_position[1]),
    .overflow       (lane_overflow[1]),
    .write_round    (lane_write_round[1]),
    .req_valid      (lane_req_valid[1]),
    .req_instance   (lane_req_instance[1]),
    .req_slot       (lane_req_slot[1]),
    .req_round_start(lane_req_round_start[1]),
    .req_round_mode (lane_req_round_mode[1]),
    .rd_valid       (lane_rd_valid[1]),
    .rd_block       (lane_rd_block[1]),
    .reg_address    (lane_address),
    .reg_rdata      (lane_rdata[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  fom_lane u_lane2 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .in0_valid      (shim4_valid),
    .in0_block      (shim4_block),
    .in1_valid      (shim5_valid),
    .in1_block      (shim5_block),
    .arm            (lane_arm[2]),
    .run            (lane_run[2]),
    .locked         (lane_locked[2]),
    .oh_pulse       (lane_oh_pulse[2]),
    .oh_position    (lane_oh_position[2]),
    .overflow       (lane_overflow[2]),
    .write_round    (lane_write_round[2]),
    .req_valid      (lane_req_valid[2]),
    .req_instance   (lane_req_instance[2]),
    .req_slot       (lane_req_slot[2]),
    .req_round_start(lane_req_round_start[2]),
    .req_round_mode (lane_req_round_mode[2]),
    .rd_valid       (lane_rd_valid[2]),
    .rd_block       (lane_rd_block[2]),
    .reg_address    (lane_address),
    .reg_rdata      (lane_rdata[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  fom_lane u_lane3 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .in0_valid      (shim6_valid),
    .in0_block      (shim6_block),
    .in1_valid      (shim7_valid),
    .in1_block      (shim7_block),
    .arm            (lane_arm[3]),
    .run            (lane_run[3]),
    .locked         (lane_locked[3]),
    .oh_pulse       (lane_oh_pulse[3]),
    .oh_position    (lane_oh_position[3]),
    .overflow       (lane_overflow[3]),
    .write_round    (lane_write_round[3]),
    .req_valid      (lane_req_valid[3]),
    .req_instance   (lane_req_instance[3]),
    .req_slot       (lane_req_slot[3]),
    .req_round_start(lane_req_round_start[3]),
    .req_round_mode (lane_req_round_mode[3]),
    .rd_valid       (lane_rd_valid[3]),
    .rd_block       (lane_rd_block[3]),
    .reg_address    (lane_address),
    .reg_rdata      (lane_rdata[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  // lane status, registered once
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      status_locked <= '0;
      status_oh_pulse <= '0;
      status_oh_position <= '0;
      status_overflow <= '0;
      status_write_round <= '0;
    end else begin
      status_locked <= lane_locked;
      status_oh_pulse <= lane_oh_pulse;
      status_oh_position <= lane_oh_position;
      status_overflow <= lane_overflow;
      status_write_round <= lane_write_round;
    end
  end

  // stations on the request and read buses
  for (genvar lane = 0; lane < 4; lane++) begin : g_station
    fom_top_station #(
      .VALID_BITS(5),
      .DATA_BITS (28)
    ) u_request_station (
      .clk      (clk),
      .rst_n    (core_reset_n),
      .scan_en  (scan_en),
      .valid_in ({switch_req_round_start[lane], switch_req_valid[4*lane +: 4]}),
      .data_in  ({switch_req_round_mode[4*lane +: 4], switch_req_slot[20*lane +: 20], switch_req_instance[4*lane +: 4]}),
      .valid_out({lane_req_round_start[lane], lane_req_valid[lane]}),
      .data_out ({lane_req_round_mode[lane], lane_req_slot[lane], lane_req_instance[lane]})
    );

    fom_top_station #(
      .VALID_BITS(4),
      .DATA_BITS (264)
    ) u_read_station (
      .clk      (clk),
      .rst_n    (core_reset_n),
      .scan_en  (scan_en),
      .valid_in (lane_rd_valid[lane]),
      .data_in  (lane_rd_block[lane]),
      .valid_out(switch_rd_valid[4*lane +: 4]),
      .data_out (switch_rd_block[264*lane +: 264])
    );
  end

  // switch
  fom_switch u_switch (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .hclk           (hclk),
    .hresetn        (host_reset_n),
    .map_write      (map_write),
    .map_page       (map_page),
    .map_ts         (map_ts),
    .map_entry      (map_entry),
    .swap_request   (swap_request),
    .swap_done      (swap_done),
    .swap_refused   (swap_refused),
    .swap_reason    (swap_reason),
    .page_valid     (page_valid),
    .active_page    (active_page),
    .instance_group (instance_group),
    .instance_member(instance_member),
    .group_run      (group_running),
    .group_skip     (group_skip),
    .write_round    (status_write_round),
    .req_valid      (switch_req_valid),
    .req_instance   (switch_req_instance),
    .req_slot       (switch_req_slot),
    .req_round_start(switch_req_round_start),
    .req_round_mode (switch_req_round_mode),
    .rd_valid       (switch_rd_valid),
    .rd_block       (switch_rd_block),
    .odu_mfs        (odu_mfs),
    .odu_valid      (odu_valid),
    .odu_block      (odu_block),
    .strobe_error   (strobe_error),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16])
  );

  assign scan_out[21:20] = 2'b00;

  // ahb-lite slave and bridge
  // ahb-lite releases hresetn on an hclk edge, so the slave takes the pin and
  // serves a transfer in the first cycle after it
  fom_top_ahb u_ahb (
    .hclk            (hclk),
    .host_reset_n    (hresetn),
    .hsel            (hsel),
    .haddr           (haddr[11:2]),
    .transfer        (htrans[1]),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata[8:0]),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hrdata          (hrdata),
    .hresp           (hresp),
    .host_start      (host_start),
    .host_address    (host_address),
    .host_write      (host_write),
    .host_wdata      (host_wdata),
    .host_ready      (host_ready),
    .host_quiet      (host_quiet),
    .host_done       (host_done),
    .host_error      (host_error),
    .host_rdata      (host_rdata),
    .core_ready      (core_ready),
    .host_page_valid (host_page_valid),
    .host_active_page(host_active_page),
    .map_write       (map_write),
    .map_page        (map_page),
    .map_ts          (map_ts),
    .map_entry       (map_entry)
  );

  fom_top_bridge u_bridge (
    .hclk            (hclk),
    .host_reset_n    (bridge_reset_n),
    .host_start      (host_start),
    .host_address    (host_address),
    .host_write      (host_write),
    .host_wdata      (host_wdata),
    .host_ready      (host_ready),
    .host_quiet      (host_quiet),
    .host_done       (host_done),
    .host_error      (host_error),
    .host_rdata      (host_rdata),
    .core_ready      (core_ready),
    .host_page_valid (host_page_valid),
    .host_active_page(host_active_page),
    .irq             (irq),
    .clk             (clk),
    .core_reset_n    (core_reset_n),
    .access_valid    (access_valid),
    .access_address  (access_address),
    .access_write    (access_write),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .page_valid      (page_valid),
    .active_page     (active_page),
    .irq_level       (irq_level)
  );

  // core-domain registers
  fom_top_registers u_registers (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .access_valid    (access_valid),
    .access_address  (access_address),
    .access_write    (access_write),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .irq_level       (irq_level),
    .swap_request    (swap_request),
    .swap_done       (swap_done),
    .swap_refused    (swap_refused),
    .swap_reason     (swap_reason),
    .page_valid      (page_valid),
    .active_page     (active_page),
    .strobe_error    (strobe_error),
    .instance_group  (instance_group),
    .instance_member (instance_member),
    .group_write     (group_write),
    .group_arm       (group_armed),
    .group_status    (group_status),
    .group_stopped   (group_stopped),
    .group_skew_error(group_skew_error),
    .sensor_enable   (sensor_enable),
    .sensor_select   (sensor_select),
    .sensor_start    (sensor_start),
    .sensor_code     (sensor_code),
    .sensor_valid    (sensor_valid),
    .sensor_busy     (sensor_busy),
    .sensor_done     (sensor_done),
    .lane_address    (lane_address),
    .lane_rdata      (lane_rdata)
  );

  // deskew release per group
  for (genvar group = 0; group < 8; group++) begin : g_group
    logic [7:0] member;

    for (genvar index = 0; index < 8; index++) begin : g_member
      assign member[index] = instance_member[index] && instance_group[3*index +: 3] == 3'(group);
    end

    fom_top_deskew u_deskew (
      .clk             (clk),
      .rst_n           (core_reset_n),
      .member          (member),
      .locked          (status_locked),
      .oh_pulse        (status_oh_pulse),
      .oh_position     (status_oh_position),
      .overflow        (status_overflow),
      .group_skip      (group_skip[group]),
      .control_write   (group_write[group]),
      .control_arm     (access_wdata[0]),
      .armed           (group_armed[group]),
      .running         (group_running[group]),
      .status          (group_status[32*group +: 32]),
      .skew_error_event(group_skew_error[group]),
      .stopped_event   (group_stopped[group])
    );
  end

  // arm and run of each instance from its group
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      instance_armed[index] = instance_member[index] && group_armed[instance_group[3*index +: 3]];
      instance_running[index] = instance_member[index] && group_running[instance_group[3*index +: 3]];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      lane_arm <= '0;
      lane_run <= '0;
    end else begin
      lane_arm <= instance_armed;
      lane_run <= instance_running;
    end
  end

  // sensor
  fom_top_sensor u_sensor_sequencer (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .enable       (sensor_enable),
    .select       (sensor_select),
    .start_request(sensor_start),
    .code         (sensor_code),
    .valid        (sensor_valid),
    .busy         (sensor_busy),
    .done_event   (sensor_done),
    .sclk         (sclk),
    .sensor_enable(sensor_pin_enable),
    .sensor_start (sensor_pin_start),
    .sensor_select(sensor_pin_select),
    .sensor_code  (sensor_pin_code),
    .sensor_done  (sensor_pin_done)
  );

  fom_tvsensor u_sensor (
    .clk  (sclk),
    .en   (sensor_pin_enable),
    .start(sensor_pin_start),
    .sel  (sensor_pin_select),
    .code (sensor_pin_code),
    .done (sensor_pin_done)
  );

endmodule
