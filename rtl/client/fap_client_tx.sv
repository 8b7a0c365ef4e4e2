// Client transmit MAC: downlink buffer words to 32-bit client words with preamble and gap.
module fap_client_tx (
  input  logic         clk,
  input  logic         rst_n,
  // buffer words, one cycle after a grant made while word_room was high
  input  logic         word_load,
  input  logic [255:0] word_data,
  input  logic         word_eof,
  input  logic [4:0]   word_last,
  input  logic         word_error,      // uncorrectable word, sent as error characters
  output logic         word_room,
  // client transmit word
  output logic         tx_valid,
  output logic [31:0]  tx_data,
  output logic [3:0]   tx_ctrl,
  input  logic         tx_ready,
  // one pulse per frame
  output logic         sent_valid,
  output logic [10:0]  sent_bytes
);

  import fap_pkg::*;

  // CLOCK GATE SIGNALS
  logic gated_clk;
  logic clock_on;

  typedef enum logic [1:0] {
    IDLE,
    PREAMBLE,
    DATA,
    GAP
  } phase_e;

  typedef struct packed {
    logic [3:0]  ctrl;
    logic [31:0] data;
  } lane_t;

  // WORD STORE
  // A is the landing register and H the word being sent. The reader asks for a word only while A is
  // free or leaving, so a word in flight always finds A free.
  logic         a_valid, h_valid;
  logic [255:0] a_data, h_data;
  logic         a_eof, h_eof;
  logic [4:0]   a_last, h_last;
  logic         a_error, h_error;
  logic [2:0]   h_lane;
  logic [2:0]   a_lanes, h_lanes;  // index of the last lane in the word
  logic         h_final;           // h_lane is the last lane of H

  // LANE QUEUE
  // Two lanes: O drives the outputs and S holds the next one. The generator only looks at the
  // registered fill level, so nothing depends combinationally on tx_ready.
  // Lanes leave as fast as the bridge takes them, and its FIFO full flag sets the rate. Four words in
  // five cycles is too slow, because the bridge drops idle bytes beyond the 12-byte gap and a 65-byte
  // frame then needs 22 words in 26.6 cycles.
  logic  o_valid, s_valid;
  lane_t o_lane, s_lane;
  logic  generate_lane;
  lane_t lane;
  logic  pop;

  assign tx_valid = o_valid;
  assign tx_data  = o_lane.data;
  assign tx_ctrl  = o_lane.ctrl;
  assign pop      = tx_valid && tx_ready;

  // LANE SOURCE
  phase_e     phase;
  logic [1:0] gap_left;
  logic       gap_term;
  logic [5:0] frame_words;

  logic         source_valid;
  logic [31:0]  source_data;
  logic         source_eof;
  logic [4:0]   source_last;
  logic         source_error;
  logic         lane_final;        // last lane of the word
  logic         frame_final;       // last lane of the frame
  logic [2:0]   lane_bytes;

  always_comb begin
    source_valid = h_valid || a_valid;
    source_data  = h_valid ? h_data[32*h_lane +: 32] : a_data[31:0];
    source_eof   = h_valid ? h_eof   : a_eof;
    source_last  = h_valid ? h_last  : a_last;
    source_error = h_valid ? h_error : a_error;
    lane_final   = h_valid ? h_final : a_lanes == 3'd0;
    frame_final  = source_eof && lane_final;
    lane_bytes   = frame_final ? 3'(source_last[1:0]) + 3'd1 : 3'd4;
  end

  // LANE GENERATOR
  logic        emit_data;
  logic        frame_ready;
  logic [31:0] lane_data;
  logic [3:0]  lane_ctrl;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (3'(j) < lane_bytes) begin
        lane_data[8*j +: 8] = source_error ? XGMII_ERROR : source_data[8*j +: 8];
        lane_ctrl[j]        = source_error;
      end else begin
        lane_data[8*j +: 8] = (3'(j) == lane_bytes) ? XGMII_TERM : XGMII_IDLE;
        lane_ctrl[j]        = 1'b1;
      end
    end
  end

  // A frame starts as soon as its first word is here. The next word is then already requested, and
  // the reader serves a port within seven other grants and delivers two cycles later, before the
  // preamble and the eight lanes of the first word are out. Waiting for both words cost a fetch per
  // frame.
  always_comb begin
    frame_ready   = h_valid || a_valid;
    emit_data     = phase == DATA && !s_valid && source_valid;
    generate_lane = 1'b0;
    lane          = '0;

    case (phase)
      IDLE: if (!s_valid && frame_ready) begin
        generate_lane = 1'b1;
        lane          = {4'b0001, 8'h55, 8'h55, 8'h55, XGMII_START};
      end
      PREAMBLE: if (!s_valid) begin
        generate_lane = 1'b1;
        lane          = {4'b0000, 8'hD5, 8'h55, 8'h55, 8'h55};
      end
      DATA: if (emit_data) begin
        generate_lane = 1'b1;
        lane          = {lane_ctrl, lane_data};
      end
      GAP: if (!s_valid) begin
        generate_lane = 1'b1;
        lane          = {4'b1111, gap_term ? {XGMII_IDLE, XGMII_IDLE, XGMII_IDLE, XGMII_TERM}
                                           : {4{XGMII_IDLE}}};
      end
    endcase
  end

  // After the last data byte the gap is /T/ and idles up to the end of that lane, then three more
  // lanes. That is at least 12 bytes whatever the lane holds, and exactly 12 for a full lane.
  phase_e phase_next;

  always_comb begin
    phase_next = phase;
    case (phase)
      IDLE:     if (generate_lane) phase_next = PREAMBLE;
      PREAMBLE: if (generate_lane) phase_next = DATA;
      DATA:     if (emit_data && frame_final) phase_next = GAP;
      GAP:      if (generate_lane && gap_left == 2'd1) phase_next = IDLE;
    endcase
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase       <= IDLE;
      gap_left    <= '0;
      gap_term    <= 1'b0;
      frame_words <= '0;
    end else if (clock_on) begin
      phase <= phase_next;
      case (phase)
        IDLE: if (generate_lane) frame_words <= '0;
        DATA: if (emit_data) begin
          if (lane_final && !source_eof) frame_words <= frame_words + 1'b1;
          if (frame_final) begin
            gap_left <= 2'd3;
            gap_term <= lane_bytes == 3'd4;
          end
        end
        GAP: if (generate_lane) begin
          gap_term <= 1'b0;
          gap_left <= gap_left - 1'b1;
        end
        default: ;
      endcase
    end
  end

  assign sent_valid = emit_data && frame_final;
  assign sent_bytes = {frame_words, 5'd0} + 11'(source_last) + 11'd1;

  // WORD MOVES
  logic       bypass;        // H is empty, so lane 0 comes straight from A
  logic       h_free;
  logic       a_to_h;
  logic       a_leaving;
  logic       a_valid_next, h_valid_next, h_final_next;
  logic [2:0] a_lanes_next, h_lane_next, h_lanes_next;

  always_comb begin
    bypass    = emit_data && !h_valid;
    h_free    = !h_valid || (emit_data && lane_final);
    a_to_h    = a_valid && h_free && !(bypass && lane_final);
    a_leaving = a_valid && (a_to_h || bypass);

    a_valid_next = word_load || (a_valid && !a_leaving);
    a_lanes_next = !word_load ? a_lanes : word_eof ? word_last[4:2] : 3'd7;

    h_valid_next = h_valid;
    h_lane_next  = h_lane;
    h_lanes_next = h_lanes;
    h_final_next = h_final;
    if (a_to_h) begin
      h_valid_next = 1'b1;
      h_lane_next  = bypass ? 3'd1 : 3'd0;
      h_lanes_next = a_lanes;
      h_final_next = a_lanes == (bypass ? 3'd1 : 3'd0);
    end else if (h_free) begin
      h_valid_next = 1'b0;
    end else if (emit_data) begin
      h_lane_next  = h_lane + 1'b1;
      h_final_next = h_lane + 1'b1 == h_lanes;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_lanes <= '0;
      h_valid <= 1'b0;
      h_lane  <= '0;
      h_lanes <= '0;
      h_final <= 1'b0;
    end else if (clock_on) begin
      a_valid <= a_valid_next;
      a_lanes <= a_lanes_next;
      h_valid <= h_valid_next;
      h_lane  <= h_lane_next;
      h_lanes <= h_lanes_next;
      h_final <= h_final_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (clock_on && word_load) begin
      a_data  <= word_data;
      a_eof   <= word_eof;
      a_last  <= word_last;
      a_error <= word_error;
    end
    if (clock_on && a_to_h) begin
      h_data  <= a_data;
      h_eof   <= a_eof;
      h_last  <= a_last;
      h_error <= a_error;
    end
  end

  // LANE QUEUE UPDATE
  logic s_valid_next;

  assign s_valid_next = (!o_valid || pop) ? 1'b0 : s_valid || generate_lane;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      o_valid <= 1'b0;
      s_valid <= 1'b0;
      o_lane  <= '0;
      s_lane  <= '0;
    end else if (clock_on) begin
      s_valid <= s_valid_next;
      if (!o_valid || pop) begin
        if (s_valid) begin
          o_lane <= s_lane;
        end else if (generate_lane) begin
          o_lane <= lane;
        end
        o_valid <= s_valid || generate_lane;
      end else if (generate_lane) begin
        s_lane <= lane;
      end
    end
  end

  // ROOM FOR A WORD
  // A word may be requested while A is empty or leaving, which depends on registers only. The flag is
  // computed from their next values and registered, so the reader's arbiter sees a flop and not the
  // lane logic of eight transmitters spread over the device.
  function automatic logic room_of(input logic a_full, input logic h_full, input phase_e state,
                                   input logic s_full, input logic h_ends);
    room_of = !a_full || !h_full || (state == DATA && !s_full && h_ends);
  endfunction

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)        word_room <= 1'b1;
    else if (clock_on) word_room <= room_of(a_valid_next, h_valid_next, phase_next, s_valid_next, h_final_next);
  end

  // CLOCK GATE
  // The transmitter runs from the word that the reader delivers until the gap after the last frame is out.
  logic clock_request;

  assign clock_request = word_load || a_valid || h_valid || phase != IDLE || o_valid || s_valid;

  fap_clock_gate u_gate (.clk, .enable(clock_request), .test_enable(1'b0), .gated_clk, .clock_on);

`ifndef SYNTHESIS
  // The check uses the reset as a clocked disable, which lint reports as a mixed reset.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) !(phase == DATA && !s_valid) || source_valid)
    else $error("client transmit frame ran dry");
  assert property (@(posedge clk) disable iff (!rst_n) word_room == (!a_valid || a_leaving))
    else $error("client transmit room flag differs from the word store");
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
