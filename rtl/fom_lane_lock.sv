module fom_lane_lock
  import fom_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // shim instance
  input  logic [1:0]   shim_valid,
  input  logic [131:0] shim_block,

  // classified blocks, one cycle after the boundary registers
  output logic [1:0]   block_valid,
  output logic [131:0] block_data,
  output logic [1:0]   block_overhead,
  output logic [1:0]   block_locked,
  output logic [2:0]   overhead_frame,
  output logic [4:0]   overhead_multiframe,

  // lock status
  output logic         locked,
  output logic         oh_pulse,
  output logic [7:0]   oh_position,
  output logic         frame_lock,
  output logic         multiframe_lock,
  output logic [2:0]   frame_position,
  output logic [4:0]   multiframe_position
);

  localparam logic [14:0] LAST_INDEX = 15'(PERIOD_BLOCKS - 1);
  localparam logic [1:0] HUNT = 2'd0;
  localparam logic [1:0] CHECK = 2'd1;
  localparam logic [1:0] LOCK = 2'd2;

  logic [1:0]   input_valid;
  logic [131:0] input_block;

  logic [1:0]   state;
  logic [14:0]  index;
  logic [2:0]   frame;
  logic [4:0]   multiframe;
  logic         multiframe_locked;
  logic         missed;
  logic         last_omf;
  logic         last_omf_known;

  logic [1:0]   state_next;
  logic [14:0]  index_next;
  logic [2:0]   frame_next;
  logic [4:0]   multiframe_next;
  logic         multiframe_locked_next;
  logic         missed_next;
  logic         last_omf_next;
  logic         last_omf_known_next;
  logic [1:0]   overhead;
  logic [1:0]   locked_at;
  logic [1:0]   hunt_start;
  logic [1:0]   index_zero;
  logic [14:0]  index_plus1;
  logic [14:0]  index_plus2;

  // boundary registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= '0;
    end else begin
      input_valid <= shim_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_block <= shim_block;
  end

  // period index of each block position, before the state changes
  assign index_plus1 = (index == LAST_INDEX) ? 15'd0 : index + 15'd1;
  assign index_plus2 = (index == LAST_INDEX) ? 15'd1 : (index == LAST_INDEX - 15'd1) ? 15'd0 : index + 15'd2;
  assign index_zero[0] = index == 15'd0;
  assign index_zero[1] = (state != HUNT) && (input_valid[0] ? index == LAST_INDEX : index == 15'd0);

  // positions are taken in order, position 0 first
  always_comb begin
    state_next = state;
    frame_next = frame;
    multiframe_next = multiframe;
    multiframe_locked_next = multiframe_locked;
    missed_next = missed;
    last_omf_next = last_omf;
    last_omf_known_next = last_omf_known;
    overhead = '0;
    locked_at = '0;
    hunt_start = '0;

    for (int p = 0; p < 2; p++) begin
      logic [65:0] block;
      logic        start;
      logic        omf;

      block = input_block[66*p +: 66];
      start = (block[65:64] == 2'b10) && (block[7:0] == 8'h4B) && (block[35:32] == 4'h5);
      omf = block[9];

      if (input_valid[p]) begin
        case (state_next)
          HUNT: begin
            if (start) begin
              state_next = CHECK;
              hunt_start[p] = 1'b1;
              frame_next = 3'd0;
              last_omf_next = omf;
              last_omf_known_next = 1'b1;
            end
          end

          CHECK: begin
            if (index_zero[p]) begin
              frame_next = frame + 3'd1;
              if (frame == 3'd7) begin
                if (start) begin
                  state_next = LOCK;
                  overhead[p] = 1'b1;
                  missed_next = 1'b0;
                  multiframe_locked_next = omf != last_omf_next;
                  multiframe_next = {omf, 4'd0};
                  last_omf_next = omf;
                end else begin
                  state_next = HUNT;
                end
              end
            end
          end

          default: begin
            if (index_zero[p]) begin
              overhead[p] = 1'b1;
              frame_next = frame + 3'd1;
              if (frame == 3'd7) begin
                multiframe_next = multiframe + 5'd1;
                if (start) begin
                  missed_next = 1'b0;
                  last_omf_next = omf;
                  last_omf_known_next = 1'b1;
                  if (multiframe_locked) begin
                    // an omf against the count is no reference for the next change
                    if (omf != multiframe_next[4]) begin
                      multiframe_locked_next = 1'b0;
                      last_omf_known_next = 1'b0;
                    end
                  end else if (last_omf_known && (omf != last_omf)) begin
                    multiframe_locked_next = 1'b1;
                    multiframe_next = {omf, 4'd0};
                  end
                end else begin
                  last_omf_known_next = 1'b0;
                  if (missed) begin
                    state_next = HUNT;
                    overhead[p] = 1'b0;
                    multiframe_locked_next = 1'b0;
                  end else begin
                    missed_next = 1'b1;
                  end
                end
              end
            end
          end
        endcase
        locked_at[p] = (state_next == LOCK) && multiframe_locked_next;
      end
    end

    if (state_next != LOCK) begin
      multiframe_locked_next = 1'b0;
    end
  end

  always_comb begin
    if (hunt_start[1]) begin
      index_next = 15'd1;
    end else if (hunt_start[0]) begin
      index_next = input_valid[1] ? 15'd2 : 15'd1;
    end else begin
      case (input_valid)
        2'b00: index_next = index;
        2'b11: index_next = index_plus2;
        default: index_next = index_plus1;
      endcase
    end
  end

  // lock state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HUNT;
      index <= '0;
      frame <= '0;
      multiframe <= '0;
      multiframe_locked <= 1'b0;
      missed <= 1'b0;
      last_omf <= 1'b0;
      last_omf_known <= 1'b0;
    end else begin
      state <= state_next;
      index <= index_next;
      frame <= frame_next;
      multiframe <= multiframe_next;
      multiframe_locked <= multiframe_locked_next;
      missed <= missed_next;
      last_omf <= last_omf_next;
      last_omf_known <= last_omf_known_next;
    end
  end

  // classified blocks and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= '0;
      block_overhead <= '0;
      block_locked <= '0;
      locked <= 1'b0;
      oh_pulse <= 1'b0;
      oh_position <= '0;
    end else begin
      block_valid <= input_valid;
      block_overhead <= overhead;
      block_locked <= locked_at;
      locked <= (state_next == LOCK) && multiframe_locked_next;
      oh_pulse <= |(overhead & locked_at);
      if (|(overhead & locked_at)) begin
        oh_position <= {multiframe_next, frame_next};
      end
    end
  end

  always_ff @(posedge clk) begin
    block_data <= input_block;
    overhead_frame <= frame_next;
    overhead_multiframe <= multiframe_next;
  end

  assign frame_lock = state == LOCK;
  assign multiframe_lock = multiframe_locked;
  assign frame_position = frame;
  assign multiframe_position = multiframe;

endmodule
