// RGMII transmit clock domain: client words to GMII bytes and DDR nibbles.
module fap_rgmii_tx
  import fap_pkg::*;
(
  input  logic        clk,                 // rgmii_tx, 125 MHz
  input  logic        rst_n,

  input  logic        fifo_rd_valid,
  input  logic [37:0] fifo_rd_data,        // {lane 0 idle, lane 0 start, ctrl, data}
  output logic        fifo_rd_en,
  input  logic        fifo_rd_flush,

  output logic [3:0]  txd_rise,
  output logic [3:0]  txd_fall,
  output logic        tx_ctl_rise,
  output logic        tx_ctl_fall,

  output logic        event_frame,
  output logic        event_underrun
);

  localparam logic [7:0] PREAMBLE = 8'h55;

  // WORD REGISTER
  // The word shifts down one lane per clock, with its control characters decoded on load, so the
  // current symbol is always lane 0.
  logic        have_word;
  logic [1:0]  lane;
  logic [31:0] data;
  logic [3:0]  is_control, is_start, is_term, is_idle;
  logic        load;

  // LOCAL QUEUE
  // Words are taken from the crossing FIFO as soon as they arrive. A frame's start word leaves the queue
  // only when three more words stand behind it, because the words cross from the core clock one by one
  // and a frame must never run dry once it has begun. The core side writes faster than the line drains,
  // so three words are enough for the rest of the frame.
  localparam int         QUEUE_WORDS = 4;
  localparam logic [3:0] GAP_SKIP    = 4'd10;    // idle clocks counted before the 12th gap byte

  logic [35:0]            queue [QUEUE_WORDS];
  logic [QUEUE_WORDS-1:0] queue_start;          // entry holds a start word
  logic [QUEUE_WORDS-1:0] queue_idle;           // entry's lane 0 holds an idle character
  logic [QUEUE_WORDS-1:0] queue_fill;           // bit k: more than k words held
  logic                   queue_push, queue_pop;
  logic [35:0]            head;
  logic                   fifo_start, fifo_idle;
  logic                   slot_ready;           // the word register can load now, or skip its idle lane
  logic [3:0]             gap_bytes;
  logic                   gap_full;             // gap_bytes has reached GAP_SKIP

  assign head       = queue[0];
  assign fifo_start = fifo_rd_data[36];
  assign fifo_idle  = fifo_rd_data[37];
  assign load       = queue_fill[0] && slot_ready && !(queue_start[0] && !queue_fill[QUEUE_WORDS-1]);
  assign queue_pop  = load;
  assign queue_push = fifo_rd_valid && fifo_rd_en;

  // A full queue always has a word to load, so a read needs only a free slot then.
  assign fifo_rd_en = !queue_fill[QUEUE_WORDS-1] || slot_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      queue_fill <= '0;
    else if (fifo_rd_flush)
      queue_fill <= '0;
    else if (queue_push && !queue_pop)
      queue_fill <= {queue_fill[QUEUE_WORDS-2:0], 1'b1};
    else if (queue_pop && !queue_push)
      queue_fill <= {1'b0, queue_fill[QUEUE_WORDS-1:1]};
  end

  // Every empty entry loads the FIFO output whether or not a word is there, and on a pop each entry takes the
  // one above it if that one holds a word. Only queue_fill says which entries hold words, so neither the FIFO's
  // valid nor the fill position reaches the data enables, and the select is one LUT behind the pop.
  logic [QUEUE_WORDS-1:0] shift_in;

  assign shift_in = {1'b0, queue_fill[QUEUE_WORDS-1:1]};

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_WORDS; i++) begin
      if (queue_pop && shift_in[i]) begin
        queue[i]       <= queue[i + 1];
        queue_start[i] <= queue_start[i + 1];
        queue_idle[i]  <= queue_idle[i + 1];
      end else if (queue_pop || !queue_fill[i]) begin
        queue[i]       <= fifo_rd_data[35:0];
        queue_start[i] <= fifo_start;
        queue_idle[i]  <= fifo_idle;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_word  <= 1'b0;
      lane       <= 2'd0;
      data       <= '0;
      is_control <= '0;
      is_start   <= '0;
      is_term    <= '0;
      is_idle    <= '0;
    end else if (load) begin
      have_word  <= 1'b1;
      lane       <= 2'd0;
      data       <= head[31:0];
      is_control <= head[35:32];
      for (int i = 0; i < 4; i++) begin
        is_start[i] <= head[32 + i] && head[8*i +: 8] == XGMII_START;
        is_term[i]  <= head[32 + i] && head[8*i +: 8] == XGMII_TERM;
        is_idle[i]  <= head[32 + i] && head[8*i +: 8] != XGMII_START && head[8*i +: 8] != XGMII_TERM;
      end
    end else if (have_word) begin
      have_word  <= lane != 2'd3;
      lane       <= lane + 1'b1;
      data       <= data >> 8;
      is_control <= is_control >> 1;
      is_start   <= is_start >> 1;
      is_term    <= is_term >> 1;
      is_idle    <= is_idle >> 1;
    end
  end

  // SYMBOL TO GMII
  // The start character becomes the first preamble byte. A frame that runs dry is cut with one error
  // byte, and data outside a frame is never sent, so the rest of that frame is discarded.
  logic       in_frame;
  logic       gmii_en, gmii_er;
  logic [7:0] gmii_byte;
  logic       ends_frame, underrun;

  always_comb begin
    gmii_en    = 1'b0;
    gmii_er    = 1'b0;
    gmii_byte  = 8'h00;
    ends_frame = 1'b0;
    underrun   = 1'b0;
    if (!have_word) begin
      if (in_frame) begin
        gmii_en  = 1'b1;
        gmii_er  = 1'b1;
        underrun = !fifo_rd_flush;
      end
    end else if (is_start[0]) begin
      gmii_en   = 1'b1;
      gmii_byte = PREAMBLE;
    end else if (is_term[0]) begin
      ends_frame = in_frame;
    end else if (is_control[0]) begin
      gmii_en = in_frame;
      gmii_er = in_frame;
    end else begin
      gmii_en   = in_frame;
      gmii_byte = data[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_frame <= 1'b0;
    else if (!have_word)
      in_frame <= 1'b0;
    else if (is_start[0])
      in_frame <= 1'b1;
    else if (is_term[0])
      in_frame <= 1'b0;
  end

  // GAP
  // Client words start every frame in lane 0, so the gap they carry is 12 to 15 bytes. Idle bytes beyond
  // the 12th are dropped while a word waits, which keeps a stream of short frames at line rate.
  logic gap_full_next, in_frame_next, have_word_next, idle_next;

  assign gap_full_next  = !in_frame && (gap_full || (!gmii_en && gap_bytes == GAP_SKIP - 4'd1));
  assign in_frame_next  = have_word && (is_start[0] || (in_frame && !is_term[0]));
  assign have_word_next = load || (have_word && lane != 2'd3);
  assign idle_next      = load ? queue_idle[0] : is_idle[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_bytes <= GAP_SKIP;
      gap_full  <= 1'b1;
    end else begin
      gap_full <= gap_full_next;
      if (in_frame)                    gap_bytes <= '0;
      else if (!gmii_en && !gap_full)  gap_bytes <= gap_bytes + 1'b1;
    end
  end

  // The slot is free at the end of a word, or in an idle lane between frames once the gap is complete.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) slot_ready <= 1'b1;
    else        slot_ready <= !have_word_next || (!load && lane == 2'd2) ||
                              (!in_frame_next && idle_next && gap_full_next);
  end

  // DDR OUTPUT REGISTERS
  // No reset here. The logic above presents idle while in reset, and these registers take it on the next
  // clock, so a reset that asserts at any time reaches the pin cells only through a clocked stage.
  always_ff @(posedge clk) begin
    txd_rise    <= gmii_byte[3:0];
    txd_fall    <= gmii_byte[7:4];
    tx_ctl_rise <= gmii_en;
    tx_ctl_fall <= gmii_en ^ gmii_er;
  end

  assign event_frame    = ends_frame;
  assign event_underrun = underrun;

endmodule
