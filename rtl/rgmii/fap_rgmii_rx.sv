// RGMII receive clock domain: DDR nibbles to GMII bytes, in-band status, framing into client words.
module fap_rgmii_rx
  import fap_pkg::*;
(
  input  logic        clk,                 // rgmii_rx, 125 MHz from the PHY
  input  logic        rst_n,

  input  logic [3:0]  rxd_rise,
  input  logic [3:0]  rxd_fall,
  input  logic        rx_ctl_rise,
  input  logic        rx_ctl_fall,

  output logic        fifo_wr_en,
  output logic [35:0] fifo_wr_data,        // {ctrl, data}
  input  logic        fifo_wr_ready,
  input  logic        fifo_wr_flush,

  output logic        link,
  output logic [1:0]  speed,
  output logic        duplex,
  output logic        port_up,

  output logic        event_frame,
  output logic        event_rx_error,
  output logic        event_preamble,
  output logic        event_overflow,
  output logic        event_down
);

  localparam logic [1:0] SPEED_1000 = 2'b10;
  localparam logic [7:0] PREAMBLE   = 8'h55;
  localparam logic [7:0] SFD        = 8'hD5;

  localparam logic [35:0] START_WORD = {4'b0001, 32'h555555FB};
  localparam logic [35:0] SFD_WORD   = {4'b0000, 32'hD5555555};
  localparam logic [35:0] ABORT_WORD = {4'b1111, 32'h0707FDFE};
  localparam logic [35:0] IDLE_WORD  = {4'b1111, 32'h07070707};

  // GMII
  // Byte classes are decoded here, one stage ahead of the framing logic, for the 125 MHz timing.
  logic       gmii_dv, gmii_er;
  logic [7:0] gmii_byte;
  logic       gmii_preamble, gmii_sfd, gmii_status, gmii_bad;
  logic       gmii_take_sfd, gmii_take_preamble;       // RX_DV with SFD or preamble and no RX_ER

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gmii_dv       <= 1'b0;
      gmii_er       <= 1'b0;
      gmii_byte     <= '0;
      gmii_preamble <= 1'b0;
      gmii_sfd      <= 1'b0;
      gmii_status   <= 1'b0;
      gmii_bad      <= 1'b0;
      gmii_take_sfd      <= 1'b0;
      gmii_take_preamble <= 1'b0;
    end else begin
      gmii_dv       <= rx_ctl_rise;
      gmii_er       <= rx_ctl_rise ^ rx_ctl_fall;
      gmii_byte     <= {rxd_fall, rxd_rise};
      gmii_preamble <= {rxd_fall, rxd_rise} == PREAMBLE;
      gmii_sfd      <= {rxd_fall, rxd_rise} == SFD;
      gmii_status   <= !rx_ctl_rise && !rx_ctl_fall && rxd_rise == rxd_fall;
      gmii_bad      <= (rx_ctl_rise ^ rx_ctl_fall) ||
                       ({rxd_fall, rxd_rise} != PREAMBLE && {rxd_fall, rxd_rise} != SFD);
      gmii_take_sfd      <= rx_ctl_rise && rx_ctl_fall && {rxd_fall, rxd_rise} == SFD;
      gmii_take_preamble <= rx_ctl_rise && rx_ctl_fall && {rxd_fall, rxd_rise} == PREAMBLE;
    end
  end

  // IN-BAND STATUS
  // Between frames the PHY repeats link, speed and duplex on both edges. A nibble pair that differs is
  // not status and is ignored.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link   <= 1'b0;
      speed  <= 2'b00;
      duplex <= 1'b0;
    end else if (gmii_status) begin
      link   <= gmii_byte[0];
      speed  <= gmii_byte[2:1];
      duplex <= gmii_byte[3];
    end
  end

  // FRAMING STATE
  typedef enum logic [1:0] {
    MODE_GAP      = 2'd0,
    MODE_PREAMBLE = 2'd1,
    MODE_DATA     = 2'd2,
    MODE_DROP     = 2'd3
  } mode_e;

  mode_e       mode, mode_next;
  logic [1:0]  lane, lane_next;                        // symbols of the current word already taken
  logic [31:0] shift_data, shift_data_next;            // last symbols, newest in the top byte
  logic [3:0]  shift_ctrl, shift_ctrl_next;
  logic [35:0] end_word, end_word_next;                // terminate word if RX_DV falls next clock
  logic [2:0]  preamble_count, preamble_count_next;    // preamble symbols taken, start character included
  logic        sfd_pending, sfd_pending_next;          // SFD word follows a short preamble's start word
  logic        started, started_next;                  // a word of this frame is in the FIFO
  logic        abort_pending, abort_pending_next;      // that frame still needs its abort word
  logic        frame_error, frame_error_next;
  logic        up_next;
  logic        status_good;                            // link and 1000 Mb/s

  logic        write_request, write_abort, write_terminate;
  logic        frame_word;                             // the word chosen belongs to a frame
  logic        blocked;                                // lost or flushing, as one register
  logic [35:0] write_word;
  logic        lost_at_start;
  logic        lost, lost_started;                     // a frame word found the FIFO full last clock
  logic [7:0]  symbol;
  logic        flushing;                               // FIFO flush seen one clock late, for timing

  logic        stage_valid, stage_frame, stage_abort, stage_terminate, stage_error, stage_started;
  logic [35:0] stage_word;
  logic        write_accepted;

  assign symbol    = gmii_er ? XGMII_ERROR : gmii_byte;

  always_comb begin
    mode_next           = mode;
    lane_next           = lane;
    shift_data_next     = shift_data;
    shift_ctrl_next     = shift_ctrl;
    preamble_count_next = preamble_count;
    sfd_pending_next    = 1'b0;
    started_next        = started;
    abort_pending_next  = abort_pending;
    frame_error_next    = frame_error;
    up_next             = port_up;
    write_abort         = 1'b0;
    write_terminate     = 1'b0;
    event_preamble      = 1'b0;
    event_down          = 1'b0;
    lost_at_start       = 1'b0;

    // FIFO FULL OR FLUSHING
    // A frame word that finds the FIFO full is noticed one clock after its write, for the 125 MHz timing,
    // and so is a flush. That clock writes nothing, discards the word chosen in the clock before and ends
    // any frame in progress. A frame of which part went out is closed with an abort word, except after a
    // flush, because the core side then drops the partial frame on rx_flush.
    if (blocked) begin
      mode_next          = MODE_GAP;
      if (gmii_dv) mode_next = MODE_DROP;
      lane_next          = 2'd0;
      started_next       = 1'b0;
      abort_pending_next = !flushing && (abort_pending || lost_started);
    end else case (mode)
      MODE_GAP: begin
        lane_next = lane + 1'b1;
        if (gmii_dv) begin
          started_next     = 1'b0;
          frame_error_next = 1'b0;
          if (!port_up || abort_pending || flushing) begin
            mode_next     = MODE_DROP;
            event_down    = !port_up;
            lost_at_start = port_up && abort_pending && !flushing;
          end else if (gmii_bad) begin
            mode_next      = MODE_DROP;
            event_preamble = 1'b1;
          end else if (gmii_sfd) begin
            mode_next        = MODE_DATA;
            lane_next        = 2'd0;
            sfd_pending_next = 1'b1;
            started_next     = 1'b1;
          end else begin
            mode_next           = MODE_PREAMBLE;
            preamble_count_next = 3'd1;
          end
        end else if (abort_pending) begin
          write_abort = !stage_abort;
        end else if (lane == 2'd3) begin
          up_next = status_good;
        end
      end

      MODE_PREAMBLE: begin
        if (!gmii_dv || gmii_bad) begin
          mode_next          = MODE_GAP;
          if (gmii_dv) mode_next = MODE_DROP;
          lane_next          = 2'd0;
          event_preamble     = 1'b1;
          abort_pending_next = started;
        end else if (gmii_preamble) begin
          // Preamble beyond seven bytes is dropped, so the SFD word always holds the SFD in lane 3.
          if (preamble_count != 3'd7) preamble_count_next = preamble_count + 1'b1;
          if (preamble_count == 3'd3) started_next = 1'b1;
        end else begin
          mode_next    = MODE_DATA;
          lane_next    = 2'd0;
          started_next = 1'b1;
          if (preamble_count < 3'd4) sfd_pending_next = 1'b1;
        end
      end

      MODE_DATA: begin
        if (gmii_dv) begin
          shift_data_next  = {symbol, shift_data[31:8]};
          shift_ctrl_next  = {gmii_er, shift_ctrl[3:1]};
          lane_next        = lane + 1'b1;
          frame_error_next = frame_error || gmii_er;
        end else begin
          mode_next = MODE_GAP;
          lane_next = 2'd0;
          if (sfd_pending) begin
            abort_pending_next = 1'b1;
          end else begin
            // The terminate word goes out at once, so a terminate in lane 0 follows its data word by
            // one clock and the client sees the frame end in the next core cycle.
            write_terminate = 1'b1;
          end
        end
      end

      default: begin
        if (!gmii_dv) begin
          mode_next = MODE_GAP;
          lane_next = 2'd0;
        end
      end
    endcase
  end

  // WRITE REQUEST
  // The mode and lane conditions below are kept in registers of their own, each set from the current state
  // by its own short equation. Note that the mode is gap in the next clock exactly when RX_DV is low now.
  // While an abort word waits in the write stage, no other abort or idle word is chosen, so the abort is
  // never written twice and no idle word enters an open frame.
  logic in_gap, in_preamble, in_data;   // mode, one-hot
  logic gap_up;                         // gap with the port up
  logic gap_lane2_up, gap_lane3;        // gap at lane 2 with the port up, gap at lane 3
  logic data_lane2;
  logic preamble_three;                 // preamble, three symbols taken
  logic write_on_idle;                  // RX_DV low writes a word
  logic write_always;                   // a word is written whatever the symbol
  logic start_allowed, sfd_allowed;

  assign start_allowed = gap_up && !abort_pending;
  assign sfd_allowed   = in_preamble || start_allowed;

  assign write_request = !blocked && !(in_gap && abort_pending && stage_abort) && (
      (gmii_take_sfd && sfd_allowed) ||
      (gmii_take_preamble && preamble_three) ||
      (!gmii_dv && ((in_gap && abort_pending) || write_on_idle)) ||
      write_always);

  // A word written in a gap with RX_DV low is an abort or idle word, not part of a frame.
  assign frame_word = gmii_dv || !in_gap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_gap         <= 1'b1;
      in_preamble    <= 1'b0;
      in_data        <= 1'b0;
      gap_up         <= 1'b0;
      gap_lane2_up   <= 1'b0;
      gap_lane3      <= 1'b0;
      data_lane2     <= 1'b0;
      preamble_three <= 1'b0;
      write_on_idle  <= 1'b0;
      write_always   <= 1'b0;
      status_good    <= 1'b0;
    end else begin
      in_gap         <= !gmii_dv;
      in_preamble    <= !blocked && gmii_take_preamble && (in_preamble || start_allowed);
      in_data        <= !blocked && gmii_dv && (in_data || (gmii_take_sfd && sfd_allowed));
      gap_up         <= !gmii_dv && ((gap_lane3 && !blocked && !abort_pending) ? status_good : port_up);
      gap_lane2_up   <= !gmii_dv && !blocked && in_gap && lane == 2'd1 && port_up;
      gap_lane3      <= !gmii_dv && !blocked && in_gap && lane == 2'd2;
      data_lane2     <= gmii_dv && !blocked && in_data && lane == 2'd1;
      preamble_three <= !blocked && gmii_take_preamble && in_preamble && preamble_count == 3'd2;
      write_on_idle  <= !blocked && ((!gmii_dv && gap_lane2_up) || (gmii_dv && in_data) ||
                                     (gmii_take_sfd && sfd_allowed));
      write_always   <= !blocked && ((gmii_take_sfd && start_allowed) ||
                                     (gmii_take_sfd && in_preamble && !preamble_count[2]) ||
                                     (gmii_dv && data_lane2));
      if (gmii_status) status_good <= gmii_byte[0] && gmii_byte[2:1] == SPEED_1000;
    end
  end

  // WRITE DATA
  always_comb begin
    case (mode)
      MODE_GAP:      write_word = abort_pending ? ABORT_WORD : gmii_dv ? START_WORD : IDLE_WORD;
      MODE_PREAMBLE: write_word = (gmii_sfd && preamble_count >= 3'd4) ? SFD_WORD : START_WORD;
      MODE_DATA:     write_word = sfd_pending ? SFD_WORD :
                                  gmii_dv ? {gmii_er, shift_ctrl[3:1], symbol, shift_data[31:8]} : end_word;
      default:       write_word = IDLE_WORD;
    endcase
  end

  // TERMINATE WORD
  // Prepared one clock ahead from the open word. It is used only in data mode, where the next lane
  // follows from RX_DV alone, which keeps this path short.
  logic [1:0]  end_lane;
  logic [31:8] end_data;
  logic [3:1]  end_ctrl;

  assign end_lane = (mode == MODE_DATA && gmii_dv) ? lane + 1'b1 : 2'd0;
  assign end_data = {symbol, shift_data[31:16]};
  assign end_ctrl = {gmii_er, shift_ctrl[3:2]};

  always_comb begin
    case (end_lane)
      2'd0:    end_word_next = {4'b1111, 24'h070707, XGMII_TERM};
      2'd1:    end_word_next = {3'b111, end_ctrl[3],   16'h0707, XGMII_TERM, end_data[31:24]};
      2'd2:    end_word_next = {2'b11,  end_ctrl[3:2], 8'h07,    XGMII_TERM, end_data[31:16]};
      default: end_word_next = {1'b1,   end_ctrl[3:1],           XGMII_TERM, end_data[31:8]};
    endcase
  end

  // WRITE STAGE
  // The chosen word waits one clock in registers before it is written, so the FIFO pointer enable, which
  // already holds the full compare of the Gray pointers, sees only registers from this side. A word lost to a
  // full FIFO blocks the next clock, which drops the word staged behind it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid     <= 1'b0;
      stage_word      <= IDLE_WORD;
      stage_frame     <= 1'b0;
      stage_abort     <= 1'b0;
      stage_terminate <= 1'b0;
      stage_error     <= 1'b0;
      stage_started   <= 1'b0;
    end else begin
      stage_valid     <= write_request;
      stage_word      <= write_word;
      stage_frame     <= frame_word;
      stage_abort     <= write_abort;
      stage_terminate <= write_terminate;
      stage_error     <= frame_error;
      stage_started   <= started;
    end
  end

  assign fifo_wr_en     = stage_valid && !blocked;
  assign fifo_wr_data   = stage_word;
  assign write_accepted = fifo_wr_en && fifo_wr_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode           <= MODE_GAP;
      lane           <= 2'd0;
      shift_data     <= '0;
      shift_ctrl     <= '0;
      end_word       <= IDLE_WORD;
      preamble_count <= '0;
      sfd_pending    <= 1'b0;
      started        <= 1'b0;
      abort_pending  <= 1'b0;
      frame_error    <= 1'b0;
      port_up        <= 1'b0;
      lost           <= 1'b0;
      lost_started   <= 1'b0;
      flushing       <= 1'b1;
      blocked        <= 1'b1;
    end else begin
      mode           <= mode_next;
      lane           <= lane_next;
      shift_data     <= shift_data_next;
      shift_ctrl     <= shift_ctrl_next;
      end_word       <= end_word_next;
      preamble_count <= preamble_count_next;
      sfd_pending    <= sfd_pending_next;
      started        <= started_next;
      abort_pending  <= abort_pending_next && !(stage_abort && write_accepted);
      frame_error    <= frame_error_next;
      port_up        <= up_next;
      lost           <= fifo_wr_en && stage_frame && !fifo_wr_ready && !fifo_wr_flush;
      lost_started   <= stage_started;
      flushing       <= fifo_wr_flush;
      blocked        <= (fifo_wr_en && stage_frame && !fifo_wr_ready) || fifo_wr_flush;
    end
  end

  // EVENTS
  // Frame ends are counted one clock after their write, so that the FIFO ready, which comes late in the
  // clock, goes straight into a register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_frame    <= 1'b0;
      event_rx_error <= 1'b0;
    end else begin
      event_frame    <= stage_terminate && write_accepted;
      event_rx_error <= stage_terminate && write_accepted && stage_error;
    end
  end

  assign event_overflow = lost || lost_at_start;

`ifndef SYNTHESIS
  // FRAMING AT THE FIFO PORT
  // A frame is open from its accepted start word to its accepted terminate or abort word. The staged flags
  // and lost_started are made a clock or two before they are used, so each is checked here against what the
  // FIFO actually took.
  logic written_start, written_close, written_abort, written_idle, written_error;
  logic frame_open, frame_error_seen;

  assign written_start = fifo_wr_data == START_WORD;
  assign written_abort = fifo_wr_data == ABORT_WORD;
  assign written_idle  = fifo_wr_data == IDLE_WORD;

  always_comb begin
    written_close = 1'b0;
    written_error = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (fifo_wr_data[32 + i] && fifo_wr_data[8*i +: 8] == XGMII_TERM)  written_close = 1'b1;
      if (fifo_wr_data[32 + i] && fifo_wr_data[8*i +: 8] == XGMII_ERROR) written_error = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open       <= 1'b0;
      frame_error_seen <= 1'b0;
    end else if (fifo_wr_flush) begin
      frame_open       <= 1'b0;
      frame_error_seen <= 1'b0;
    end else if (write_accepted) begin
      frame_open       <= written_start || (frame_open && !written_close);
      frame_error_seen <= !written_start && frame_open && !written_close && (frame_error_seen || written_error);
    end
  end

  // The checks use the reset as a clocked disable, which lint reports as a mixed reset.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (in_gap != (mode == MODE_GAP))
        $error("fap_rgmii_rx: gap register differs from the mode");
      if ((write_abort || write_terminate) && !write_request)
        $error("fap_rgmii_rx: abort or terminate chosen without a write");
      if (write_accepted && written_start && frame_open)
        $error("fap_rgmii_rx: start word written into an open frame");
      if (write_accepted && !written_start && !written_idle && !frame_open)
        $error("fap_rgmii_rx: frame word written outside a frame");
      if (write_accepted && written_idle && frame_open)
        $error("fap_rgmii_rx: idle word written into an open frame");
      if (fifo_wr_en && stage_frame == (written_idle || stage_abort))
        $error("fap_rgmii_rx: staged frame flag differs from the word written");
      if (write_accepted && (stage_abort || stage_terminate) != written_close)
        $error("fap_rgmii_rx: staged end flags differ from the word written");
      if (write_accepted && stage_abort && !(written_abort && frame_open && abort_pending && !stage_terminate))
        $error("fap_rgmii_rx: abort word written with no cut frame open");
      if (write_accepted && stage_terminate && stage_error != (frame_error_seen || written_error))
        $error("fap_rgmii_rx: staged error flag differs from the frame written");
      if (blocked && lost && lost_started != frame_open)
        $error("fap_rgmii_rx: lost frame recorded as %0s", lost_started ? "started" : "not started");
    end
  end
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
