module fom_lane_queue #(
  parameter int QUEUE_DEPTH = fom_pkg::QUEUE_DEPTH,
  parameter int BANK_SLOTS = 5,
  parameter int INDEX_BITS = 3,
  parameter int RING_BITS = $clog2(QUEUE_DEPTH)
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // write register of this bank
  input  logic                             write,
  input  logic [6:0]                       write_address,
  input  logic [63:0]                      write_data,
  input  logic                             write_sync,
  input  logic [INDEX_BITS-1:0]            write_index,
  input  logic [RING_BITS-1:0]             write_ring,
  input  logic [7:0]                       write_round,

  // read state of the instance
  input  logic                             arm,
  input  logic                             increment,
  input  logic                             skip,
  input  logic                             preload,
  input  logic [7:0]                       read_round,
  input  logic [RING_BITS-1:0]             read_ring,
  input  logic [RING_BITS-1:0]             read_ring_next,

  // heads of the bank's slots
  input  logic [BANK_SLOTS-1:0]            pop,
  output logic [BANK_SLOTS-1:0]            ready,
  output logic [BANK_SLOTS-1:0][64:0]      head
);

  logic [BANK_SLOTS-1:0]            pending;
  logic [BANK_SLOTS-1:0]            loaded;
  logic [BANK_SLOTS-1:0]            ahead;
  logic [BANK_SLOTS-1:0]            used;
  logic [BANK_SLOTS-1:0]            unused;
  logic [BANK_SLOTS-1:0]            preload_start;
  logic [BANK_SLOTS-1:0]            waiting;
  logic [BANK_SLOTS-1:0]            preload_pick;
  logic [BANK_SLOTS-1:0]            chosen;
  logic [BANK_SLOTS-1:0]            refresh;
  logic [BANK_SLOTS-1:0]            in_flight;
  logic [BANK_SLOTS-1:0]            skip_request;
  logic [BANK_SLOTS-1:0]            request;
  logic [BANK_SLOTS-1:0]            picked;
  logic [BANK_SLOTS-1:0]            landed;
  logic [BANK_SLOTS*BANK_SLOTS-1:0] older;

  logic                             pick_valid;
  logic [INDEX_BITS-1:0]            pick_index;
  logic [RING_BITS-1:0]             pick_ring;

  logic                             read_valid;
  logic [INDEX_BITS-1:0]            read_index;
  logic [RING_BITS-1:0]             read_ring_held;
  logic [6:0]                       read_address;
  logic                             land_valid;
  logic [INDEX_BITS-1:0]            land_index;
  logic                             land_sync;
  logic [63:0]                      read_data;

  logic                             sync_clk;
  logic [BANK_SLOTS*QUEUE_DEPTH-1:0] sync_bits;
  logic                             sync_selected;
  logic [BANK_SLOTS-1:0]            head_clk;

  // payload store
  fom_sram_1r1w #(
    .WORDS(128),
    .BITS (64)
  ) u_sram (
    .write_clk    (clk),
    .write_enable (write),
    .write_address(write_address),
    .write_data   (write_data),
    .write_mask   ({64{1'b1}}),
    .read_clk     (clk),
    .read_enable  (read_valid),
    .read_address (read_address),
    .read_data    (read_data)
  );

  // A write of the round that a head is waiting for reloads it, so the heads follow the queue while an instance
  // starts. Later writes run at least two rounds ahead of the reads and never match.
  for (genvar i = 0; i < BANK_SLOTS; i++) begin : g_refresh
    assign refresh[i] = write && (write_index == INDEX_BITS'(i)) && ((write_round - read_round) == {7'd0, ahead[i]});
  end

  // A skipped round reloads only the heads that do not already hold, or wait for, the block of the read round,
  // so that a swap leaves the bank free for the slots that the old page did not read.
  for (genvar i = 0; i < BANK_SLOTS; i++) begin : g_skip
    assign in_flight[i] = (read_valid && (read_index == INDEX_BITS'(i))) || (land_valid && (land_index == INDEX_BITS'(i)));
    assign skip_request[i] = skip && !(increment ? ahead[i] : (loaded[i] || pending[i] || in_flight[i]));
  end

  // Before a page change the heads of the slots that the page does not read are loaded with the next round, so
  // that the new page can read any slot in its first round. The page read the same slots in its last read round,
  // which ahead shows at an increment and used after skipped rounds.
  assign unused = increment ? ~ahead : ~used;
  assign preload_start = {BANK_SLOTS{preload}} & unused & ~pop;

  assign request = pop | skip_request | refresh;

  // Oldest request first, lower index first among requests of one cycle. Four pops a cycle may hit one bank, and
  // a fixed priority would then leave a slot read early in the round waiting past its next read.
  always_ff @(posedge clk) begin
    for (int i = 0; i < BANK_SLOTS; i++) begin
      for (int j = 0; j < BANK_SLOTS; j++) begin
        if ((j > i) && (request[i] || request[j])) begin
          older[i * BANK_SLOTS + j] <= request[j];
        end
      end
    end
  end

  always_comb begin
    picked = pending;
    for (int i = 0; i < BANK_SLOTS; i++) begin
      for (int j = 0; j < BANK_SLOTS; j++) begin
        if ((j < i) && pending[j] && older[j * BANK_SLOTS + i]) begin
          picked[i] = 1'b0;
        end
        if ((j > i) && pending[j] && !older[i * BANK_SLOTS + j]) begin
          picked[i] = 1'b0;
        end
      end
    end
  end

  // preloads take only the cycles in which no request waits, so they never delay the reload of a read head
  always_comb begin
    preload_pick = '0;
    for (int i = BANK_SLOTS - 1; i >= 0; i--) begin
      if (waiting[i]) begin
        preload_pick = '0;
        preload_pick[i] = !(|pending);
      end
    end
  end

  assign chosen = picked | preload_pick;

  always_comb begin
    pick_index = '0;
    pick_ring = read_ring;
    for (int i = 0; i < BANK_SLOTS; i++) begin
      if (chosen[i]) begin
        pick_index = pick_index | INDEX_BITS'(i);
        pick_ring = ahead[i] ? read_ring_next : read_ring;
      end
    end
  end

  // the address adder sits after the pick register, in front of the sram's 50 ps setup
  always_comb begin
    read_address = '0;
    for (int i = 0; i < BANK_SLOTS; i++) begin
      if (read_index == INDEX_BITS'(i)) begin
        read_address = 7'(i * QUEUE_DEPTH);
      end
    end
    read_address = read_address + 7'(read_ring_held);
  end

  assign pick_valid = |chosen;

  // A landing sets loaded only if no newer request for the slot is waiting or in flight.
  for (genvar i = 0; i < BANK_SLOTS; i++) begin : g_land
    assign landed[i] = land_valid && (land_index == INDEX_BITS'(i)) && !pending[i] && !waiting[i]
                       && !(read_valid && (read_index == INDEX_BITS'(i)));
  end

  // slot state
  always_ff @(posedge clk) begin
    if (!rst_n || !arm) begin
      pending <= '0;
      loaded <= '0;
      ahead <= '0;
      used <= '0;
      waiting <= '0;
    end else begin
      pending <= request | (pending & ~picked);
      loaded <= (loaded | landed) & ~request & ~preload_start & ~({BANK_SLOTS{increment}} & ~ahead);
      ahead <= pop | preload_start | (ahead & ~{BANK_SLOTS{increment}});
      waiting <= (waiting | preload_start) & ~preload_pick & ~pop;
      if (increment) begin
        used <= ahead;
      end
    end
  end

  assign ready = loaded & (ahead | ~{BANK_SLOTS{increment}});

`ifndef SYNTHESIS
  // no slot is read while its own reload waits, is picked or lands
  // The check starts once rst_n has been low, because the held reset that drives it powers up at any value.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < BANK_SLOTS; i++) begin
      if (reset_seen && rst_n && arm && pop[i]) begin
        head_filled_before_read: assert (!pending[i] && !waiting[i] && !in_flight[i]);
      end
    end
  end
`endif

  // read pipeline: address, then sync bit beside the sram output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      land_valid <= 1'b0;
    end else begin
      read_valid <= pick_valid;
      land_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      read_index <= pick_index;
      read_ring_held <= pick_ring;
    end
  end

  always_comb begin
    sync_selected = 1'b0;
    for (int i = 0; i < BANK_SLOTS; i++) begin
      for (int r = 0; r < QUEUE_DEPTH; r++) begin
        if ((read_index == INDEX_BITS'(i)) && (read_ring_held == RING_BITS'(r))) begin
          sync_selected = sync_bits[i * QUEUE_DEPTH + r];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    land_index <= read_index;
    land_sync <= sync_selected;
  end

  // sync bits, gated with the bank's writes
  fom_clock_gate u_sync_gate (
    .clk        (clk),
    .enable     (write || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (sync_clk)
  );

  always_ff @(posedge sync_clk) begin
    for (int i = 0; i < BANK_SLOTS; i++) begin
      for (int r = 0; r < QUEUE_DEPTH; r++) begin
        if (write && (write_index == INDEX_BITS'(i)) && (write_ring == RING_BITS'(r))) begin
          sync_bits[i * QUEUE_DEPTH + r] <= write_sync;
        end
      end
    end
  end

  // heads load straight from the sram output, one gated group per slot
  for (genvar i = 0; i < BANK_SLOTS; i++) begin : g_head
    fom_clock_gate u_gate (
      .clk        (clk),
      .enable     ((land_valid && (land_index == INDEX_BITS'(i))) || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (head_clk[i])
    );

    logic [64:0] entry;

    always_ff @(posedge head_clk[i]) begin
      entry <= {land_sync, read_data};
    end

    assign head[i] = entry;
  end

endmodule
