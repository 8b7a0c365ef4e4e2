// Queue manager for backhaul and midhaul: 64 KB shared buffer of linked two-word cells, one queue per client port.
module fap_queue_manager
  import fap_pkg::*;
#(
  parameter int CAP_RESET     = 768,     // words per queue, 24 KB
  parameter int AGE_RESET     = 39063,   // cycles a head may wait, 1 ms
  parameter int RESERVE_RESET = 512,     // words kept for midhaul
  parameter int YIELD_RESET   = 128,
  parameter int SPLIT_WAIT_RESET = 128    // cycles from enqueue to a due backhaul head
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [31:0]      now,

  input  logic             reg_phase,
  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [11:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic             reg_error,
  output logic [31:0]      reg_rdata,

  input  logic             qm_wr_valid,
  input  logic [2:0]       qm_wr_port,
  input  logic [269:0]     qm_wr_word,
  input  fap_desc_t        qm_wr_desc,
  output logic [7:0]       qm_accept,

  output logic [7:0]       qh_valid,
  output logic [5:0]       qh_words [8],
  output logic [10:0]      qh_order [8],
  output logic [7:0]       qh_midhaul,
  output logic [7:0]       qh_young,
  output logic [7:0]       qh_held,
  output logic [7:0]       qh_due,

  input  logic [7:0]       port_midhaul,
  output logic [7:0]       queue_idle,

  input  logic             qm_commit,
  input  logic             qm_commit_split,
  input  logic [2:0]       qm_mh_slot,
  input  logic [2:0]       qm_commit_port,
  output logic             qm_rd_valid,
  output logic [269:0]     qm_rd_word,
  output logic [31:0]      qm_rd_stamp,

  output logic             drop_valid,
  output logic [2:0]       drop_port,
  output logic [1:0]       drop_reason
);

  localparam int QUEUES          = PORTS;
  localparam int CELLS           = 1024;   // two words each
  localparam int RING_DEPTH      = 64;     // descriptors per queue
  localparam int FRAME_CELLS_MAX = (MAX_WORDS + 1) / 2;

  // qm_accept is computed about eight cycles after the uplink's start decision has reached the
  // reservation, so it keeps room for the frame to start, the frames started since (at most one long
  // frame and short ones of seven words in all) and their odd words.
  localparam int ACCEPT_CELLS = 2 * FRAME_CELLS_MAX + 8;
  localparam int ACCEPT_RING  = 4;

  localparam logic [1:0] DROP_CAP           = 2'd0;
  localparam logic [1:0] DROP_FULL          = 2'd1;
  localparam logic [1:0] DROP_UNPLACEABLE   = 2'd2;
  localparam logic [1:0] DROP_UNCORRECTABLE = 2'd3;

  typedef logic [9:0] cell_t;
  typedef logic [2:0] queue_t;

  typedef struct packed {
    cell_t       first;
    cell_t       last;
    logic [5:0]  words;
    logic [10:0] order;
    logic [31:0] stamp;
  } frame_t;

  // A ring entry keeps stamp bits 26:0, and the upper bits are taken from the current cycle when the frame
  // becomes the head, which is exact for frames younger than 2^27 cycles (3.4 s). The 64 bits fit a (72,64)
  // code.
  localparam int STAMP_BITS = 27;

  function automatic logic [31:0] full_stamp(input logic [STAMP_BITS-1:0] stamp, input logic [31:0] cycle);
    full_stamp = {cycle[31:STAMP_BITS] - 5'(stamp > cycle[STAMP_BITS-1:0]), stamp};
  endfunction

  typedef struct packed {
    cell_t                 first;
    cell_t                 last;
    logic [5:0]            words;
    logic [10:0]           order;
    logic [STAMP_BITS-1:0] stamp;
  } ring_t;

  typedef struct packed {
    cell_t      first;
    cell_t      last;
    logic [5:0] cells;
  } span_t;

  function automatic logic [5:0] cells_of(input logic [5:0] words);
    cells_of = (words + 6'd1) >> 1;
  endfunction


  // REGISTER FILE
  // A queue's cap is also kept in cells less the qm_accept margin.
  logic [11:0]        cap [QUEUES];
  logic signed [11:0] accept_limit [QUEUES];
  logic [19:0]        age_limit;
  logic [11:0]        midhaul_reserve;
  logic [19:0]        midhaul_age_limit;
  logic [9:0]         midhaul_yield;
  logic [11:0]        split_wait;

  // CLOCK GATE SIGNALS
  logic gated_clk;
  logic clock_on;

  // QUEUE CLASS
  logic [QUEUES-1:0] queue_midhaul;
  logic [10:0]       midhaul_cells;         // cells allocated to midhaul queues

  // MEMORIES
  // The data words sit in cells of two words. Each cell links to the next cell of its frame or of the
  // free list. The link memory is kept twice so that allocation and read-out each have a read port.
  // The data and the read-out links are kept once more for the head fetch port, which reads words 0 and 1
  // of the heads, so that a head can be read in while a frame streams out on the read-out port.
  logic         data_wr_en, data_rd_en, fetch_rd_en;
  logic [10:0]  data_wr_addr, data_rd_addr, fetch_rd_addr;
  logic [287:0] data_wr_data, data_rd_data, fetch_rd_data;

  fap_mem_sdp #(.DEPTH(2 * CELLS), .WIDTH(MEM_BITS)) u_data (
    .wr_clk(gated_clk), .wr_en(data_wr_en && clock_on), .wr_addr(data_wr_addr), .wr_data(data_wr_data),
    .rd_clk(gated_clk), .rd_en(data_rd_en && clock_on), .rd_addr(data_rd_addr), .rd_data(data_rd_data)
  );

  // The fetch copy takes each write a cycle late, so that its block RAMs, which sit apart from the queue manager,
  // do not lengthen the allocation path into the write address. A word is fetched only once its frame's descriptor
  // has reached the head registers, several cycles after the frame's last word.
  logic         fetch_wr_en;
  logic [10:0]  fetch_wr_addr;
  logic [287:0] fetch_wr_data;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_wr_en   <= 1'b0;
      fetch_wr_addr <= '0;
      fetch_wr_data <= '0;
    end else if (clock_on) begin
      fetch_wr_en   <= data_wr_en;
      fetch_wr_addr <= data_wr_addr;
      fetch_wr_data <= data_wr_data;
    end
  end

  fap_mem_sdp #(.DEPTH(2 * CELLS), .WIDTH(MEM_BITS)) u_data_fetch (
    .wr_clk(gated_clk), .wr_en(fetch_wr_en && clock_on), .wr_addr(fetch_wr_addr), .wr_data(fetch_wr_data),
    .rd_clk(gated_clk), .rd_en(fetch_rd_en && clock_on), .rd_addr(fetch_rd_addr), .rd_data(fetch_rd_data)
  );

  // Each link carries a (15,10) code.
  logic        link_wr_en, alloc_rd_en, chase_rd_en, fetch_chase_rd_en;
  cell_t       link_wr_addr, link_wr_data, alloc_rd_addr, chase_rd_addr, fetch_chase_rd_addr;
  logic [14:0] link_wr_code, alloc_rd_code, chase_rd_code, fetch_chase_rd_code;

  assign link_wr_code = {fap_ecc_pkg::encode10(link_wr_data), link_wr_data};

  fap_mem_sdp #(.DEPTH(CELLS), .WIDTH(15)) u_link_alloc (
    .wr_clk(gated_clk), .wr_en(link_wr_en && clock_on), .wr_addr(link_wr_addr), .wr_data(link_wr_code),
    .rd_clk(gated_clk), .rd_en(alloc_rd_en && clock_on), .rd_addr(alloc_rd_addr), .rd_data(alloc_rd_code)
  );

  fap_mem_sdp #(.DEPTH(CELLS), .WIDTH(15)) u_link_chase (
    .wr_clk(gated_clk), .wr_en(link_wr_en && clock_on), .wr_addr(link_wr_addr), .wr_data(link_wr_code),
    .rd_clk(gated_clk), .rd_en(chase_rd_en && clock_on), .rd_addr(chase_rd_addr), .rd_data(chase_rd_code)
  );

  fap_mem_sdp #(.DEPTH(CELLS), .WIDTH(15)) u_link_fetch (
    .wr_clk(gated_clk), .wr_en(link_wr_en && clock_on), .wr_addr(link_wr_addr), .wr_data(link_wr_code),
    .rd_clk(gated_clk), .rd_en(fetch_chase_rd_en && clock_on), .rd_addr(fetch_chase_rd_addr),
    .rd_data(fetch_chase_rd_code)
  );

  // Descriptor rings, one region of RING_DEPTH entries per queue.
  logic        ring_wr_en, ring_rd_en;
  logic [8:0]  ring_wr_addr, ring_rd_addr;
  frame_t      ring_wr_data;
  ring_t       ring_wr_stored;
  logic [71:0] ring_wr_code, ring_rd_code, ring_inject_mask, ring_inject_flips;

  assign ring_wr_stored = {ring_wr_data.first, ring_wr_data.last, ring_wr_data.words, ring_wr_data.order,
                           ring_wr_data.stamp[STAMP_BITS-1:0]};
  assign ring_wr_code   = {fap_ecc_pkg::encode64(ring_wr_stored), ring_wr_stored} ^ ring_inject_mask;

  fap_mem_sdp #(.DEPTH(QUEUES * RING_DEPTH), .WIDTH(72)) u_ring (
    .wr_clk(gated_clk), .wr_en(ring_wr_en && clock_on), .wr_addr(ring_wr_addr), .wr_data(ring_wr_code),
    .rd_clk(gated_clk), .rd_en(ring_rd_en && clock_on), .rd_addr(ring_rd_addr), .rd_data(ring_rd_code)
  );

  // Enqueue cycles, bits 19:0, beside the ring at the same address. The table has a shortened (72,64) code of
  // its own, and an uncorrectable entry only makes its head due.
  logic [27:0] enqueue_wr_code, enqueue_rd_code, enqueue_inject_mask;
  logic [19:0] enqueue_wr_cycle;

  assign enqueue_wr_cycle = now[19:0];
  assign enqueue_wr_code  = {fap_ecc_pkg::encode64(64'(enqueue_wr_cycle)), enqueue_wr_cycle} ^ enqueue_inject_mask;

  fap_mem_sdp #(.DEPTH(QUEUES * RING_DEPTH), .WIDTH(28)) u_enqueue (
    .wr_clk(gated_clk), .wr_en(ring_wr_en && clock_on), .wr_addr(ring_wr_addr), .wr_data(enqueue_wr_code),
    .rd_clk(gated_clk), .rd_en(ring_rd_en && clock_on), .rd_addr(ring_rd_addr), .rd_data(enqueue_rd_code)
  );

  // TABLE CHECKS
  // LINK_INJECT flips bits of a link as it is read, in the copy that bit 2 names, because a stored link is
  // read again only after the free list has turned over. The two read-out copies count as one, and the
  // read-out port takes the flips when both read in one cycle. RING_INJECT flips bits of a ring entry as
  // written, or of its enqueue cycle when bit 2 is set.
  logic        link_inject_write, ring_inject_write, link_inject_chase, ring_inject_enqueue;
  logic [14:0] link_inject_mask, alloc_mask, chase_mask, fetch_chase_mask;
  logic [31:0] link_inject_status, ring_inject_status;
  logic        alloc_read, chase_read, fetch_chase_read, ring_read;     // the read port shows a word read in the last cycle
  logic [11:0] alloc_checked, chase_checked, fetch_chase_checked;       // {uncorrectable, corrected, link}
  logic [65:0] ring_checked, enqueue_checked;
  cell_t       alloc_rd_data, chase_rd_data, fetch_chase_data;
  ring_t       ring_stored;
  logic        alloc_lost, chase_lost, fetch_chase_lost, ring_lost;
  logic        enqueue_lost, ring_read_corrected, ring_read_uncorrectable;

  fap_ecc_inject #(.WIDTH(15), .FLIP_BIT('{0, 3, 6, 9, 10, 11, 12, 14}), .FRAMED(1'b0)) u_link_inject (
    .clk, .rst_n, .arm(link_inject_write), .arm_data(reg_wdata[17:0]),
    .mem_write(link_inject_chase ? chase_rd_en || fetch_chase_rd_en : alloc_rd_en), .mem_first(1'b1),
    .mask(link_inject_mask), .status(link_inject_status)
  );

  fap_ecc_inject #(.WIDTH(72), .FLIP_BIT('{0, 21, 42, 63, 64, 66, 69, 71}), .FRAMED(1'b0)) u_ring_inject (
    .clk, .rst_n, .arm(ring_inject_write), .arm_data(reg_wdata[17:0]), .mem_write(ring_wr_en),
    .mem_first(1'b1), .mask(ring_inject_flips), .status(ring_inject_status)
  );

  // Enqueue table positions: cycle bits 0, 7, 13 and 19, check bits 0, 2, 5 and 7
  assign ring_inject_mask    = ring_inject_enqueue ? '0 : ring_inject_flips;
  assign enqueue_inject_mask = ring_inject_enqueue ?
                               {ring_inject_flips[71], 1'b0, ring_inject_flips[69], 2'b0, ring_inject_flips[66], 1'b0,
                                ring_inject_flips[64], ring_inject_flips[63], 5'b0, ring_inject_flips[42], 5'b0,
                                ring_inject_flips[21], 6'b0, ring_inject_flips[0]} : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                 link_inject_chase <= 1'b0;
    else if (link_inject_write) link_inject_chase <= reg_wdata[2];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                 ring_inject_enqueue <= 1'b0;
    else if (ring_inject_write) ring_inject_enqueue <= reg_wdata[2];
  end

  // The read flags are pending state of the gate, so a check event never outlives the cycle after its read.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_read       <= 1'b0;
      chase_read       <= 1'b0;
      fetch_chase_read <= 1'b0;
      ring_read        <= 1'b0;
      alloc_mask       <= '0;
      chase_mask       <= '0;
      fetch_chase_mask <= '0;
    end else if (clock_on) begin
      alloc_read       <= alloc_rd_en;
      chase_read       <= chase_rd_en;
      fetch_chase_read <= fetch_chase_rd_en;
      ring_read        <= ring_rd_en;
      if (alloc_rd_en)       alloc_mask       <= link_inject_chase ? '0 : link_inject_mask;
      if (chase_rd_en)       chase_mask       <= link_inject_chase ? link_inject_mask : '0;
      if (fetch_chase_rd_en) fetch_chase_mask <= link_inject_chase && !chase_rd_en ? link_inject_mask : '0;
    end
  end

  assign alloc_checked       = fap_ecc_pkg::correct10(alloc_rd_code ^ alloc_mask);
  assign chase_checked       = fap_ecc_pkg::correct10(chase_rd_code ^ chase_mask);
  assign fetch_chase_checked = fap_ecc_pkg::correct10(fetch_chase_rd_code ^ fetch_chase_mask);
  assign ring_checked        = fap_ecc_pkg::correct64(ring_rd_code);
  assign alloc_rd_data       = alloc_checked[9:0];
  assign chase_rd_data       = chase_checked[9:0];
  assign fetch_chase_data    = fetch_chase_checked[9:0];
  assign ring_stored         = ring_checked[63:0];
  assign alloc_lost          = alloc_read && alloc_checked[11];
  assign chase_lost          = chase_read && chase_checked[11];
  assign fetch_chase_lost    = fetch_chase_read && fetch_chase_checked[11];
  assign ring_lost           = ring_read && ring_checked[65];

  assign enqueue_checked = fap_ecc_pkg::correct64({enqueue_rd_code[27:20], 44'd0, enqueue_rd_code[19:0]});
  assign enqueue_lost    = ring_read && enqueue_checked[65];

  // An entry and its enqueue cycle count once, as uncorrectable if either is.
  assign ring_read_uncorrectable = ring_lost || enqueue_lost;
  assign ring_read_corrected     = ring_read && !ring_read_uncorrectable && (ring_checked[64] || enqueue_checked[64]);

  // REBUILD
  // An uncorrectable link or ring entry leaves the queues and the free list in doubt. The queue manager
  // then withdraws every head and refuses new frames, lets the frame on the trunk finish, drops every queued
  // frame as UNCORRECTABLE, one report every other cycle, and builds the free list again.
  typedef enum logic [1:0] { REBUILD_IDLE, REBUILD_FENCE, REBUILD_DROP, REBUILD_INIT } rebuild_e;

  rebuild_e   rebuild_state;
  logic       fenced, fence_settled, quiet, rebuild_clear, walk_drop, walk_gap;
  queue_t     walk_queue;
  logic [6:0] walk_left;
  logic [6:0] queue_frames [QUEUES];
  logic       late_valid;               // a discard waits one cycle for its drop report
  queue_t     late_queue;

  assign fenced = rebuild_state != REBUILD_IDLE;

  // WRITE INPUT
  // The uplink's transfer is registered once at the boundary. The cap and room checks of a first
  // word are made on the way in, one cycle before its cells are reserved. Cells freed in that cycle
  // are not counted, which can only refuse a frame that would just have fitted.
  logic        wr_valid, wr_cap_ok, wr_room_ok;
  queue_t      wr_queue;
  fap_word_t   wr_word;
  logic [5:0]  wr_words;
  logic [31:0] wr_stamp;
  logic [5:0]  incoming_cells;
  logic [6:0]  ring_count [QUEUES];
  logic [10:0] occupancy [QUEUES];        // cells allocated
  logic        init_done;
  logic [10:0] free_cells;                // unreserved

  assign incoming_cells = cells_of(qm_wr_desc.words);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid   <= 1'b0;
      wr_queue   <= '0;
      wr_word    <= '0;
      wr_words   <= '0;
      wr_stamp   <= '0;
      wr_cap_ok  <= 1'b0;
      wr_room_ok <= 1'b0;
    end else if (clock_on) begin
      wr_valid <= qm_wr_valid;
      wr_queue <= qm_wr_port;
      if (qm_wr_valid) wr_word <= qm_wr_word;
      if (qm_wr_valid && qm_wr_word[SOF_BIT]) begin
        wr_words   <= qm_wr_desc.words;
        wr_stamp   <= qm_wr_desc.stamp;
        wr_cap_ok  <= occupancy[qm_wr_port] + 11'(incoming_cells) <= {1'b0, cap[qm_wr_port][11:1]} &&
                      ring_count[qm_wr_port] < 7'(RING_DEPTH);
        wr_room_ok <= init_done && free_cells >= 11'(incoming_cells);
      end
    end
  end

  // FREE LIST STATE
  // Free cells form one linked list. A frame takes its cells from the head of the list in list
  // order, so its cells are already linked. A freed frame is appended at the tail with one link write.
  // The cells of the frame being stored are reserved at its first word.
  logic [10:0] init_count;
  cell_t       free_head, free_tail;
  logic [5:0]  reserved;
  logic        after_valid;
  cell_t       after_first;

  // ENQUEUE
  logic       in_active, in_store;        // a frame is arriving, its words are being stored
  queue_t     in_queue;
  cell_t      in_cell, in_first;
  logic       in_half;
  logic [5:0] in_words, in_count;
  logic [31:0] in_stamp;
  logic       resolve;                    // the free head follows from the last cell's link
  cell_t      resolved_head;

  logic [6:0]  ring_wr_ptr [QUEUES], ring_rd_ptr [QUEUES];
  logic [10:0] order_next;

  logic       sof, eof, accept_sof, store, new_cell, good_eof, bad_eof, lost_eof;
  logic [5:0] sof_cells;
  logic       cap_ok, room_ok;
  cell_t      cell_now, cell_later;
  logic       half_now;
  logic       enqueue_drop;
  logic [1:0] enqueue_reason;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) ring_count[q] = ring_wr_ptr[q] - ring_rd_ptr[q];
  end

  assign sof        = wr_valid && wr_word.sof;
  assign eof        = wr_valid && wr_word.eof;
  assign sof_cells  = cells_of(wr_words);
  assign cap_ok     = wr_cap_ok;
  assign room_ok    = wr_room_ok;
  assign accept_sof = sof && cap_ok && room_ok && !fenced;
  assign store      = wr_valid && (sof ? accept_sof : in_store) && !fenced;
  assign lost_eof   = wr_valid && eof && !sof && in_store && fenced;
  assign half_now   = sof ? 1'b0 : !in_half;
  assign new_cell   = !half_now;
  assign cell_later = in_half ? alloc_rd_data : in_cell;
  assign cell_now   = sof ? resolved_head : cell_later;
  assign good_eof   = store && eof && !wr_word.err;
  assign bad_eof    = store && eof && wr_word.err;

  always_comb begin
    enqueue_drop   = 1'b0;
    enqueue_reason = DROP_CAP;
    if (sof && !accept_sof) begin
      enqueue_drop   = 1'b1;
      enqueue_reason = fenced ? DROP_UNCORRECTABLE : cap_ok ? DROP_FULL : DROP_CAP;
    end else if (bad_eof || lost_eof) begin
      enqueue_drop   = 1'b1;
      enqueue_reason = DROP_UNCORRECTABLE;
    end
  end

  logic [287:0] encoded;

  fap_ecc_encode u_encode (.word(wr_word), .mem_word(encoded));

  // ECC INJECTION
  // ECC_INJECT arms one or two bit flips for the next shared buffer write. Only eight stored bits can
  // be flipped, two word bits and two check bits of each code, which keeps it to eight XOR gates.
  logic         inject_write;
  logic [287:0] inject_mask;
  logic [31:0]  inject_status;

  fap_ecc_inject u_inject (
    .clk, .rst_n, .arm(inject_write), .arm_data(reg_wdata[17:0]), .mem_write(data_wr_en),
    .mem_first(wr_word.sof), .mask(inject_mask), .status(inject_status)
  );

  assign data_wr_data = encoded ^ inject_mask;

  // A word whose cell came from a failed link is not written, because that cell can belong to a frame on the
  // trunk. The frame is dropped by the rebuild that the failure starts.
  assign data_wr_en    = store && !alloc_lost;
  assign data_wr_addr  = {cell_now, half_now};
  assign alloc_rd_en   = store && new_cell;
  assign alloc_rd_addr = cell_now;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_active <= 1'b0;
      in_store  <= 1'b0;
      in_queue  <= '0;
      in_cell   <= '0;
      in_first  <= '0;
      in_half   <= 1'b1;
      in_words  <= '0;
      in_count  <= '0;
      in_stamp  <= '0;
      resolve   <= 1'b0;
    end else if (clock_on) begin
      resolve <= good_eof;
      if (sof) begin
        in_active <= 1'b1;
        in_store  <= accept_sof;
        in_queue  <= wr_queue;
        in_words  <= wr_words;
        in_count  <= 6'd1;
        in_stamp  <= wr_stamp;
        in_first  <= resolved_head;
      end else if (wr_valid) begin
        in_count <= in_count + 1'b1;
        if (eof) begin
          in_active <= 1'b0;
          in_store  <= 1'b0;
        end
      end
      if (store) begin
        in_cell <= cell_now;
        in_half <= half_now;
      end
    end
  end

  assign ring_wr_en   = good_eof;
  assign ring_wr_addr = {in_queue, ring_wr_ptr[in_queue][5:0]};

  always_comb begin
    ring_wr_data       = '0;
    ring_wr_data.first = in_first;
    ring_wr_data.last  = cell_later;      // a frame has two words or more, so its last word is never its first
    ring_wr_data.words = in_words;
    ring_wr_data.order = order_next;
    ring_wr_data.stamp = in_stamp;
  end

  // HEADS
  // Each queue keeps its head and the frame after it in registers. A commit moves the next frame
  // into the head one cycle later, so the scheduler sees the new head two cycles after the commit,
  // before the trunk lets it commit again.
  logic [QUEUES-1:0] head_valid, head_ready, head_error, prefetching;
  cell_t             head_first [QUEUES], head_last [QUEUES];
  logic [5:0]        head_words [QUEUES];
  logic [10:0]       head_order [QUEUES];
  logic [31:0]       head_stamp [QUEUES];
  cell_t             head_second [QUEUES];      // cell of words 2 and 3
  logic [19:0]       head_since [QUEUES];
  logic [QUEUES-1:0] next_valid, next_pending;
  logic [QUEUES-1:0] next_move, head_load;
  logic [QUEUES-1:0] head_bank;                 // bank of the head's words 0 and 1
  logic [QUEUES-1:0] next_ready, next_error;    // a midhaul next frame's words are in the other bank
  cell_t             next_second [QUEUES];
  cell_t             next_first [QUEUES], next_last [QUEUES];
  logic [5:0]        next_words [QUEUES];
  logic [10:0]       next_order [QUEUES];
  logic [STAMP_BITS-1:0] next_stamp [QUEUES];

  // Commit, registered at the boundary: words arrive on qm_rd_word from the next cycle. The head of
  // the committed queue cannot change in between, so its first read address is registered with it.
  logic   commit_go, commit_long, commit_midhaul;
  logic   commit_slots;           // read out on qm_mh_slot, midhaul or split
  queue_t commit_queue;
  cell_t  commit_first, commit_second;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_go      <= 1'b0;
      commit_queue   <= '0;
      commit_long    <= 1'b0;
      commit_midhaul <= 1'b0;
      commit_slots   <= 1'b0;
      commit_first   <= '0;
      commit_second  <= '0;
    end else if (clock_on) begin
      commit_go      <= qm_commit;
      commit_queue   <= qm_commit_port;
      commit_long    <= head_words[qm_commit_port] > 6'd2;
      commit_midhaul <= queue_midhaul[qm_commit_port];
      commit_slots   <= queue_midhaul[qm_commit_port] || qm_commit_split;
      commit_first   <= head_first[qm_commit_port];
      commit_second  <= head_second[qm_commit_port];
    end
  end

  // AGE
  // One head is checked per cycle, so a head becomes stale between AGE_LIMIT and AGE_LIMIT+8 cycles
  // after it became the head.
  queue_t            age_scan;
  logic [QUEUES-1:0] stale;
  logic [19:0]       age, age_bound;

  assign age = now[19:0] - head_since[age_scan];
  assign age_bound = queue_midhaul[age_scan] ? midhaul_age_limit : age_limit;

  // DISCARD
  // A stale head is first withdrawn from qh_valid. A commit that the scheduler decided from the
  // previous cycle's heads still wins. Otherwise the head is discarded one cycle later, so a head is
  // never discarded while it is being committed.
  typedef enum logic [1:0] { DISCARD_IDLE, DISCARD_WITHDRAW, DISCARD_FREE } discard_e;

  discard_e          discard_state;
  queue_t            discard_queue;
  logic [QUEUES-1:0] withdrawn;
  logic              discard_now, discard_pick_valid;
  queue_t            discard_pick;

  always_comb begin
    discard_pick_valid = 1'b0;
    discard_pick       = '0;
    for (int q = QUEUES - 1; q >= 0; q--) begin
      if (stale[q] && !fenced && !(qm_commit && qm_commit_port == queue_t'(q)) &&
          !(commit_go && commit_queue == queue_t'(q))) begin
        discard_pick_valid = 1'b1;
        discard_pick       = queue_t'(q);
      end
    end
  end

  // SPLICE
  // Freed frames are appended to the free list one per cycle, commits first.
  logic   commit_free_valid, discard_free_valid;
  span_t  commit_free, discard_free;
  queue_t commit_free_queue, discard_free_queue;
  logic   splice, splice_from_commit;
  span_t  splice_span;
  queue_t splice_queue;

  assign splice             = commit_free_valid || discard_free_valid;
  assign splice_from_commit = commit_free_valid;
  assign splice_span        = splice_from_commit ? commit_free : discard_free;
  assign splice_queue       = splice_from_commit ? commit_free_queue : discard_free_queue;

  assign discard_now = discard_state == DISCARD_FREE && !discard_free_valid;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_state <= DISCARD_IDLE;
      discard_queue <= '0;
      withdrawn     <= '0;
    end else if (clock_on) begin
      case (discard_state)
        DISCARD_IDLE: if (discard_pick_valid) begin
          discard_state <= DISCARD_WITHDRAW;
          discard_queue <= discard_pick;
          withdrawn     <= QUEUES'(1) << discard_pick;
        end
        DISCARD_WITHDRAW: if (qm_commit && qm_commit_port == discard_queue) begin
          discard_state <= DISCARD_IDLE;
          withdrawn     <= '0;
        end else begin
          discard_state <= DISCARD_FREE;
        end
        default: if (discard_now) begin
          discard_state <= DISCARD_IDLE;
          withdrawn     <= '0;
        end
      endcase
    end
  end

  // READ PORTS
  // Commit reads come first and never wait. A frame committed in cycle t has its words 0 and 1 in
  // the head buffer. Word i >= 2 is read in cycle t+i-1 and corrected two cycles later, in t+i+1.
  // The next head's first two words are read right after, in t+w-1 and t+w, in time for a commit
  // in t+w+1, the earliest the trunk allows. Head words go through the fetch port. A backhaul head is
  // fetched only in cycles that the read-out port leaves free, which keeps the timing of release 1.0,
  // unless a midhaul frame waits. A midhaul frame is fetched in any cycle that the backhaul commit
  // sequence leaves the fetch port.
  typedef enum logic [1:0] { READ_NONE, READ_COMMIT, READ_PREFETCH, READ_MIDHAUL } read_e;

  typedef struct packed {
    read_e  kind;
    queue_t target;
    logic   word;           // prefetch word 0 or 1, or the last word of a midhaul frame
    logic   mark_ready;     // the head is ready once this word is in
    logic   bank;           // head buffer bank that takes a prefetched word
  } read_tag_t;

  function automatic read_tag_t read_tag(input read_e kind, input queue_t target, input logic word,
                                         input logic mark_ready, input logic bank = 1'b0);
    read_tag.kind       = kind;
    read_tag.target     = target;
    read_tag.word       = word;
    read_tag.mark_ready = mark_ready;
    read_tag.bank       = bank;
  endfunction

  logic       seq_active;
  logic [5:0] seq_data_left;
  logic       seq_half;
  cell_t      seq_cell;
  logic [1:0] seq_pf_left;
  cell_t      seq_pf_cell;
  queue_t     seq_queue;
  logic       seq_pf_link;

  logic       pf_active, pf_word, pf_link, pf_next, pf_link_next;
  logic       pf_last, pf_follow;     // word 1 is read this cycle, the frame behind a midhaul commit is read as a head
  queue_t     pf_queue;

  read_tag_t  tag_issue, tag_read, tag_data;
  read_tag_t  tag_fetch_issue, tag_fetch_read, tag_fetch_data;
  logic       port_busy, fetch_busy, pf_free;
  logic [QUEUES-1:0] pf_moving;       // the next frame moves up while the read-ahead reads it
  cell_t      pf_cell;

  logic [287:0] read_raw, fetch_raw;
  fap_word_t    read_word, fetch_word;
  logic         read_corrected, read_uncorrectable, fetch_corrected, fetch_uncorrectable;
  logic       pf_start_valid, pf_start_next;
  queue_t     pf_start;

  // A midhaul head waiting for its words goes ahead of every backhaul head. While one waits, a backhaul
  // commit leaves its queue's next head to the prefetch, so back-to-back backhaul cannot starve it.
  logic       midhaul_waiting, commit_follow;

  // Midhaul frames are read oldest first by their own enqueue order, each queue offering its head or, once
  // the head is in, the frame behind it, and backhaul heads only when no midhaul frame waits. The next frame
  // of an old head can be younger than another queue's head, which is then needed first. A next frame is read into the bank
  // that its head does not use, so that it is ready as soon as it moves up. A better choice can still
  // take the machine until word 0 of a midhaul frame is read.
  logic [QUEUES-1:0] head_wanted, next_wanted, midhaul_wanted;
  logic [10:0]       wanted_order [QUEUES];     // order of the frame that a queue would read
  logic              midhaul_pick_valid, midhaul_pick_next;
  queue_t            midhaul_pick;

  // A pick carries its order and its kind along the tree, so each level is one compare and a two-way choice.
  typedef struct packed {
    logic        valid;
    queue_t      index;
    logic [10:0] order;
    logic        next;      // the frame behind the head
  } pick_t;

  function automatic pick_t older_pick(input pick_t a, input pick_t b);
    if (!a.valid) return b;
    if (!b.valid) return a;
    return $signed(b.order - a.order) < 0 ? b : a;
  endfunction

  always_comb begin
    pick_t pair [4];
    pick_t quad [2];
    pick_t best;
    for (int q = 0; q < QUEUES; q++) begin
      head_wanted[q]    = head_valid[q] && !head_ready[q] && !prefetching[q] && !fenced;
      next_wanted[q]    = next_valid[q] && !next_ready[q] && queue_midhaul[q] && head_valid[q] && !head_load[q] &&
                          !(pf_active && pf_next && pf_word && pf_queue == queue_t'(q)) && !fenced;
      midhaul_wanted[q] = (head_wanted[q] && queue_midhaul[q]) || next_wanted[q];
      wanted_order[q]   = head_wanted[q] ? head_order[q] : next_order[q];
    end
    for (int k = 0; k < 4; k++)
      pair[k] = older_pick('{midhaul_wanted[2*k], queue_t'(2*k), wanted_order[2*k], !head_wanted[2*k]},
                           '{midhaul_wanted[2*k+1], queue_t'(2*k+1), wanted_order[2*k+1], !head_wanted[2*k+1]});
    for (int k = 0; k < 2; k++)
      quad[k] = older_pick(pair[2*k], pair[2*k+1]);
    best               = older_pick(quad[0], quad[1]);
    midhaul_pick_valid = best.valid;
    midhaul_pick       = best.index;
    midhaul_pick_next  = best.next;

    pf_start_valid = midhaul_pick_valid;
    pf_start_next  = midhaul_pick_next;
    pf_start       = midhaul_pick;
    for (int q = QUEUES - 1; q >= 0; q--) begin
      if (head_wanted[q] && !queue_midhaul[q] && !midhaul_pick_valid) begin
        pf_start_valid = 1'b1;
        pf_start_next  = 1'b0;
        pf_start       = queue_t'(q);
      end
    end
  end

  assign midhaul_waiting = (head_valid & ~head_ready & queue_midhaul) != '0;
  assign pf_cell         = pf_next ? next_first[pf_queue] : head_first[pf_queue];
  assign commit_follow   = next_valid[commit_queue] && !midhaul_waiting;

  // MIDHAUL READ-OUT
  // A committed midhaul frame leaves on the slots that qm_mh_slot announces. Slots t+2 and t+3 of a commit
  // in t are announced in t+1 and take their words from the head buffer. Every later slot is announced three
  // cycles ahead, so its word is read from memory in that cycle and is corrected just in time, words 0 and
  // 1 included. The frame ahead and the one behind never read in the same cycle, because a commit waits
  // until every word of the open frame has a slot at t+1 or earlier.
  logic       midhaul_start, midhaul_read, midhaul_chase, midhaul_last_out;
  logic       mh_open, mh_link_pending, mh_error, mh_buffer_next, mh_buffer_word, mh_buffer_last, mh_bank;
  queue_t     mh_queue;
  logic [5:0] mh_words, mh_assigned, midhaul_index, midhaul_next, midhaul_words;
  logic [1:0] midhaul_buffered;
  cell_t      mh_cell, mh_second, mh_link, midhaul_cell;

  assign midhaul_start = commit_go && commit_slots;
  assign midhaul_words = midhaul_start ? head_words[commit_queue] : mh_words;

  always_comb begin
    midhaul_buffered = '0;
    midhaul_index    = mh_assigned;
    midhaul_cell     = mh_cell;
    midhaul_read     = 1'b0;
    if (midhaul_start) begin
      midhaul_buffered = 2'(qm_mh_slot[0]) + 2'(qm_mh_slot[1]);
      midhaul_index    = 6'(midhaul_buffered);
      midhaul_cell     = midhaul_buffered[1] ? commit_second : commit_first;
      midhaul_read     = qm_mh_slot[2] && midhaul_index < midhaul_words;
    end else if (mh_open) begin
      midhaul_read     = qm_mh_slot[2] && mh_assigned < mh_words;
    end
  end

  assign midhaul_next = midhaul_index + 6'(midhaul_read);

  // Even words from 2 on also read the link to the cell after theirs.
  assign midhaul_chase    = midhaul_read && !midhaul_index[0] && midhaul_index[5:1] != '0;
  assign midhaul_last_out = (mh_buffer_next && mh_buffer_last) || (tag_data.kind == READ_MIDHAUL && tag_data.word);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      mh_open         <= 1'b0;
      mh_queue        <= '0;
      mh_words        <= '0;
      mh_assigned     <= '0;
      mh_cell         <= '0;
      mh_second       <= '0;
      mh_link         <= '0;
      mh_link_pending <= 1'b0;
      mh_error        <= 1'b0;
      mh_buffer_next  <= 1'b0;
      mh_buffer_word  <= 1'b0;
      mh_buffer_last  <= 1'b0;
      mh_bank         <= 1'b0;
    end else if (clock_on) begin
      mh_link_pending <= midhaul_chase;
      if (mh_link_pending) mh_link <= chase_rd_data;
      mh_buffer_next <= midhaul_start && qm_mh_slot[1];

      if (midhaul_start) begin
        mh_open        <= 1'b1;
        mh_queue       <= commit_queue;
        mh_bank        <= head_bank[commit_queue];
        mh_words       <= midhaul_words;
        mh_assigned    <= midhaul_next;
        mh_cell        <= midhaul_next > 6'd1 ? commit_second : commit_first;
        mh_second      <= commit_second;
        mh_error       <= head_error[commit_queue];
        mh_buffer_word <= qm_mh_slot[0];
        mh_buffer_last <= qm_mh_slot[0] && midhaul_words == 6'd2;
      end else begin
        if (midhaul_read) begin
          mh_assigned <= mh_assigned + 1'b1;
          if (midhaul_index[0]) mh_cell <= midhaul_index == 6'd1 ? mh_second :
                                           mh_link_pending ? chase_rd_data : mh_link;
        end
        if ((tag_read.kind == READ_MIDHAUL && chase_lost) ||
            (tag_data.kind == READ_MIDHAUL && read_uncorrectable)) mh_error <= 1'b1;
        if (midhaul_last_out) mh_open <= 1'b0;
      end
    end
  end

  always_comb begin
    data_rd_en          = 1'b0;
    data_rd_addr        = '0;
    chase_rd_en         = 1'b0;
    chase_rd_addr       = '0;
    tag_issue           = read_tag(READ_NONE, '0, 1'b0, 1'b0);
    fetch_rd_en         = 1'b0;
    fetch_rd_addr       = '0;
    fetch_chase_rd_en   = 1'b0;
    fetch_chase_rd_addr = '0;
    tag_fetch_issue     = read_tag(READ_NONE, '0, 1'b0, 1'b0);
    port_busy           = 1'b1;
    fetch_busy          = 1'b0;
    if (commit_go && !commit_slots) begin
      if (commit_long) begin
        data_rd_en    = 1'b1;
        data_rd_addr  = {commit_second, 1'b0};
        chase_rd_en   = 1'b1;
        chase_rd_addr = commit_second;
        tag_issue     = read_tag(READ_COMMIT, commit_queue, 1'b0, 1'b0);
      end else if (commit_follow) begin
        fetch_busy          = 1'b1;
        fetch_rd_en         = 1'b1;
        fetch_rd_addr       = {next_first[commit_queue], 1'b0};
        fetch_chase_rd_en   = 1'b1;
        fetch_chase_rd_addr = next_first[commit_queue];
        tag_fetch_issue     = read_tag(READ_PREFETCH, commit_queue, 1'b0, 1'b0, head_bank[commit_queue]);
      end
    end else if (midhaul_read) begin
      data_rd_en    = 1'b1;
      data_rd_addr  = {midhaul_cell, midhaul_index[0]};
      chase_rd_en   = midhaul_chase;
      chase_rd_addr = midhaul_cell;
      tag_issue     = read_tag(READ_MIDHAUL, midhaul_start ? commit_queue : mh_queue,
                               midhaul_index + 6'd1 == midhaul_words, 1'b0);
    end else if (seq_active) begin
      if (seq_data_left != '0) begin
        data_rd_en    = 1'b1;
        data_rd_addr  = {seq_cell, seq_half};
        chase_rd_en   = !seq_half;
        chase_rd_addr = seq_cell;
        tag_issue     = read_tag(READ_COMMIT, seq_queue, 1'b0, 1'b0);
      end else begin
        fetch_busy          = 1'b1;
        fetch_rd_en         = 1'b1;
        fetch_rd_addr       = {seq_pf_cell, seq_pf_left == 2'd1};
        fetch_chase_rd_en   = seq_pf_left == 2'd2;
        fetch_chase_rd_addr = seq_pf_cell;
        tag_fetch_issue     = read_tag(READ_PREFETCH, seq_queue, seq_pf_left == 2'd1, 1'b0, head_bank[seq_queue]);
      end
    end else begin
      port_busy = 1'b0;
    end

    // A backhaul head read under way finishes at once when a midhaul frame waits for the machine. Without midhaul
    // the read-out port reads no midhaul word, so leaving those reads out of the backhaul condition keeps the
    // release 1.0 timing and the slot compare off this path.
    pf_free = queue_midhaul[pf_queue] || midhaul_wanted != '0 ? !fetch_busy :
              !((commit_go && !commit_slots) || seq_active);
    if (pf_active && pf_free) begin
      fetch_rd_en         = 1'b1;
      fetch_rd_addr       = {pf_cell, pf_word};
      fetch_chase_rd_en   = !pf_word;
      fetch_chase_rd_addr = pf_cell;
      tag_fetch_issue     = read_tag(READ_PREFETCH, pf_queue, pf_word, pf_word && !pf_next,
                                     head_bank[pf_queue] ^ pf_next);
    end
  end

  // Commit sequence: words 2 onwards of the committed frame, then the new head's two words.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_active    <= 1'b0;
      seq_data_left <= '0;
      seq_half      <= 1'b0;
      seq_cell      <= '0;
      seq_pf_left   <= '0;
      seq_pf_cell   <= '0;
      seq_queue     <= '0;
      seq_pf_link   <= 1'b0;
    end else if (clock_on) begin
      seq_pf_link <= 1'b0;
      if (commit_go && !commit_slots) begin
        logic [5:0] data_left;
        logic [1:0] pf_left;
        data_left = head_words[commit_queue] - 6'd2;
        pf_left   = commit_follow ? 2'd2 : 2'd0;
        seq_queue   <= commit_queue;
        seq_pf_cell <= next_first[commit_queue];
        seq_cell    <= commit_second;
        seq_active  <= data_left > 6'd1 || pf_left != '0;
        if (data_left != '0) begin
          seq_data_left <= data_left - 1'b1;
          seq_half      <= 1'b1;
          seq_pf_left   <= pf_left;
        end else begin
          seq_data_left <= '0;
          seq_pf_left   <= pf_left == 2'd2 ? 2'd1 : 2'd0;
          seq_pf_link   <= pf_left == 2'd2;
        end
      end else if (seq_active) begin
        if (seq_data_left != '0) begin
          seq_data_left <= seq_data_left - 1'b1;
          seq_half      <= !seq_half;
          if (seq_half) seq_cell <= chase_rd_data;
          seq_active    <= seq_data_left > 6'd1 || seq_pf_left != '0;
        end else begin
          seq_pf_left <= seq_pf_left - 1'b1;
          seq_pf_link <= seq_pf_left == 2'd2;
          seq_active  <= seq_pf_left > 2'd1;
        end
      end
    end
  end

  // Prefetch of heads that did not come with a commit
  assign pf_last   = pf_active && pf_word && pf_free;
  assign pf_follow = midhaul_start && commit_midhaul && next_valid[commit_queue] && !next_ready[commit_queue] &&
                     !pf_moving[commit_queue] && !fenced;

  always_comb begin
    for (int q = 0; q < QUEUES; q++)
      pf_moving[q] = pf_active && pf_next && pf_queue == queue_t'(q) && next_move[q] && (pf_word || pf_free);
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pf_active    <= 1'b0;
      pf_word      <= 1'b0;
      pf_queue     <= '0;
      pf_next      <= 1'b0;
      pf_link      <= 1'b0;
      pf_link_next <= 1'b0;
      prefetching  <= '0;
    end else if (clock_on) begin
      pf_link <= 1'b0;
      // A backhaul head is marked when it is chosen, as in release 1.0, a midhaul frame when its word 0 is
      // read, so that a better choice can still take the machine.
      // A midhaul pick is taken in the cycle that reads word 1, so that no fetch cycle idles between two.
      // Backhaul heads keep the timing of release 1.0.
      if (!pf_active || (pf_last && (pf_follow || midhaul_pick_valid))) begin
        pf_active <= 1'b0;
        // The next frame behind a split frame waits as a backhaul head.
        if (pf_follow) begin
          pf_active <= 1'b1;
          pf_word   <= 1'b0;
          pf_queue  <= commit_queue;
          pf_next   <= 1'b0;
        end else if (pf_start_valid) begin
          pf_active <= 1'b1;
          pf_word   <= 1'b0;
          pf_queue  <= pf_start;
          pf_next   <= pf_start_next;
          if (!queue_midhaul[pf_start]) prefetching[pf_start] <= 1'b1;
        end
      end else if (pf_last) begin
        pf_active <= 1'b0;
      end else if (pf_next && next_move[pf_queue]) begin
        // The next frame moves up before both words are read. Its bank goes with it once word 0 is read,
        // and the rest is read as a head.
        pf_next <= 1'b0;
        if (pf_word || pf_free) prefetching[pf_queue] <= 1'b1;
        if (pf_free) begin
          pf_word      <= 1'b1;
          pf_link      <= 1'b1;
          pf_link_next <= 1'b0;
        end
      end else if (!pf_word && !pf_free && (pf_next || queue_midhaul[pf_queue]) && midhaul_pick_valid) begin
        pf_queue <= midhaul_pick;
        pf_next  <= midhaul_pick_next;
      end else if (pf_free) begin
        pf_word      <= 1'b1;
        pf_link      <= 1'b1;
        pf_link_next <= pf_next;
        if (!pf_next) prefetching[pf_queue] <= 1'b1;
      end
      if (tag_fetch_data.kind == READ_PREFETCH && tag_fetch_data.mark_ready) prefetching[tag_fetch_data.target] <= 1'b0;
    end
  end

  // READ DATA

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_read       <= read_tag(READ_NONE, '0, 1'b0, 1'b0);
      tag_data       <= read_tag(READ_NONE, '0, 1'b0, 1'b0);
      tag_fetch_read <= read_tag(READ_NONE, '0, 1'b0, 1'b0);
      tag_fetch_data <= read_tag(READ_NONE, '0, 1'b0, 1'b0);
      read_raw       <= '0;
      fetch_raw      <= '0;
    end else if (clock_on) begin
      tag_read       <= tag_issue;
      tag_data       <= tag_read;
      tag_fetch_read <= tag_fetch_issue;
      tag_fetch_data <= tag_fetch_read;
      read_raw       <= data_rd_data;
      fetch_raw      <= fetch_rd_data;
    end
  end

  fap_ecc_correct u_correct (
    .mem_word(read_raw), .word(read_word), .corrected(read_corrected), .uncorrectable(read_uncorrectable)
  );

  fap_ecc_correct u_fetch_correct (
    .mem_word(fetch_raw), .word(fetch_word), .corrected(fetch_corrected), .uncorrectable(fetch_uncorrectable)
  );

  // HEAD BUFFER
  // Words 0 and 1 of every head, corrected, in a register file read without a clock.
  // The second bank holds the next frame of a midhaul queue.
  fap_word_t  head_buffer [2 * QUEUES];
  fap_word_t  spare_buffer [2 * QUEUES];
  logic [3:0] buffer_rd_addr;
  logic       buffer_rd_bank, out_bank;
  fap_word_t  buffer_word;

  always_ff @(posedge gated_clk) begin
    if (clock_on && tag_fetch_data.kind == READ_PREFETCH && !tag_fetch_data.bank)
      head_buffer[{tag_fetch_data.target, tag_fetch_data.word}] <= fetch_word;
  end

  always_ff @(posedge gated_clk) begin
    if (clock_on && tag_fetch_data.kind == READ_PREFETCH && tag_fetch_data.bank)
      spare_buffer[{tag_fetch_data.target, tag_fetch_data.word}] <= fetch_word;
  end

  // READ-OUT
  logic       out_more, out_error, out_eof, out_second;
  logic [5:0] out_left;
  queue_t     out_queue;
  fap_word_t  out_word;

  assign buffer_rd_addr = commit_go      ? {commit_queue, 1'b0} :
                          mh_buffer_next ? {mh_queue, mh_buffer_word} : {out_queue, 1'b1};
  assign buffer_rd_bank = commit_go ? head_bank[commit_queue] : mh_buffer_next ? mh_bank : out_bank;
  assign buffer_word    = buffer_rd_bank ? spare_buffer[buffer_rd_addr] : head_buffer[buffer_rd_addr];
  assign qm_rd_valid    = (commit_go && (!commit_slots || qm_mh_slot[0])) || out_more || mh_buffer_next ||
                          tag_data.kind == READ_MIDHAUL;
  assign out_eof        = out_more && out_left == 6'd1;

  always_comb begin
    out_word = (commit_go || out_second || mh_buffer_next) ? buffer_word : read_word;
    if (out_eof) out_word.err = out_word.err || out_error || (!out_second && read_uncorrectable);
    if (midhaul_last_out)
      out_word.err = out_word.err || mh_error || (!mh_buffer_next && read_uncorrectable);
  end

  assign qm_rd_word  = out_word;
  assign qm_rd_stamp = head_stamp[commit_queue];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_more   <= 1'b0;
      out_left   <= '0;
      out_second <= 1'b0;
      out_queue  <= '0;
      out_bank   <= 1'b0;
      out_error  <= 1'b0;
    end else if (clock_on && commit_go && !commit_slots) begin
      out_more   <= 1'b1;
      out_left   <= head_words[commit_queue] - 6'd1;
      out_second <= 1'b1;
      out_queue  <= commit_queue;
      out_bank   <= head_bank[commit_queue];
      out_error  <= head_error[commit_queue];
    end else if (clock_on && out_more) begin
      out_left   <= out_left - 1'b1;
      out_more   <= out_left != 6'd1;
      out_second <= 1'b0;
      out_error  <= out_error || (!out_second && read_uncorrectable) || (chase_lost && tag_read.kind == READ_COMMIT);
    end
  end

  // QUEUE STATE
  // Ring reads fill the next-frame register. The queue just committed goes first, because its next
  // frame moves into the head at the end of this cycle. A midhaul queue reads its ring in the commit cycle
  // itself, so that the frame after the next one arrives as the next one moves up and can be read in before
  // the next one ends, even for a frame of three words.
  logic [QUEUES-1:0] fill_request;
  logic              fill_valid;
  queue_t            fill_queue;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      head_load[q] = (commit_go && commit_queue == queue_t'(q)) ||
                     (discard_now && discard_queue == queue_t'(q)) ||
                     (!head_valid[q] && next_valid[q]);
      next_move[q] = next_valid[q] && head_load[q];
      fill_request[q] = (!next_valid[q] || next_move[q] ||
                         (qm_commit && qm_commit_port == queue_t'(q) && queue_midhaul[q])) &&
                        !next_pending[q] && ring_count[q] != '0 && !fenced;
    end
    fill_valid = 1'b0;
    fill_queue = '0;
    for (int q = QUEUES - 1; q >= 0; q--) begin
      if (fill_request[q]) begin
        fill_valid = 1'b1;
        fill_queue = queue_t'(q);
      end
    end
    if (qm_commit && queue_midhaul[qm_commit_port] && fill_request[qm_commit_port]) fill_queue = qm_commit_port;
    if (commit_go && fill_request[commit_queue]) fill_queue = commit_queue;
  end

  // A midhaul next frame whose words are in, or are being read, takes its bank with it when it moves up. A
  // prefetch error goes to the frame that owns the bank after this cycle.
  logic [QUEUES-1:0] bank_flip, error_to_head, error_to_next;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      logic data_error, link_error;
      data_error       = tag_fetch_data.kind == READ_PREFETCH && tag_fetch_data.target == queue_t'(q) &&
                         fetch_uncorrectable;
      link_error       = tag_fetch_read.kind == READ_PREFETCH && tag_fetch_read.target == queue_t'(q) &&
                         fetch_chase_lost;
      bank_flip[q]     = head_load[q] && (next_ready[q] || pf_moving[q]);
      error_to_head[q] = (data_error && tag_fetch_data.bank == (head_bank[q] ^ bank_flip[q])) ||
                         (link_error && tag_fetch_read.bank == (head_bank[q] ^ bank_flip[q]));
      error_to_next[q] = (data_error || link_error) && !error_to_head[q];
    end
  end

  assign ring_rd_en   = fill_valid;
  assign ring_rd_addr = {fill_queue, ring_rd_ptr[fill_queue][5:0]};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid   <= '0;
      head_ready   <= '0;
      head_error   <= '0;
      head_bank    <= '0;
      next_valid   <= '0;
      next_ready   <= '0;
      next_error   <= '0;
      next_pending <= '0;
      order_next   <= '0;
      midhaul_cells <= '0;
      stale        <= '0;
      age_scan     <= '0;
      for (int q = 0; q < QUEUES; q++) begin
        head_first[q]  <= '0;
        head_last[q]   <= '0;
        head_words[q]  <= '0;
        head_order[q]  <= '0;
        head_stamp[q]  <= '0;
        head_second[q] <= '0;
        head_since[q]  <= '0;
        next_second[q] <= '0;
        next_first[q]  <= '0;
        next_last[q]   <= '0;
        next_words[q]  <= '0;
        next_order[q]  <= '0;
        next_stamp[q]  <= '0;
        ring_wr_ptr[q] <= '0;
        ring_rd_ptr[q] <= '0;
        occupancy[q]   <= '0;
      end
    end else if (clock_on) begin
      if (good_eof) order_next <= order_next + 1'b1;
      next_pending <= '0;
      if (fill_valid) next_pending[fill_queue] <= 1'b1;
      age_scan <= age_scan + 1'b1;

      for (int q = 0; q < QUEUES; q++) begin
        // Head
        if (head_load[q]) begin
          head_valid[q] <= next_valid[q];
          head_ready[q] <= (commit_go && commit_queue == queue_t'(q) && !commit_slots && commit_follow) ||
                           next_ready[q] || (pf_last && pf_next && pf_queue == queue_t'(q));
          head_error[q] <= bank_flip[q] && next_error[q];
          head_bank[q]  <= head_bank[q] ^ bank_flip[q];
          if (bank_flip[q]) head_second[q] <= pf_link && pf_link_next && pf_queue == queue_t'(q) ? fetch_chase_data :
                                              next_second[q];
          head_first[q] <= next_first[q];
          head_last[q]  <= next_last[q];
          head_words[q] <= next_words[q];
          head_order[q] <= next_order[q];
          head_stamp[q] <= full_stamp(next_stamp[q], now);
          head_since[q] <= now[19:0];
          stale[q]      <= 1'b0;
        end else if (age_scan == queue_t'(q) && head_valid[q] && head_ready[q] &&
                     age_bound != '0 && age >= age_bound) begin
          stale[q] <= 1'b1;
        end
        if (tag_fetch_data.kind == READ_PREFETCH && tag_fetch_data.target == queue_t'(q) && tag_fetch_data.mark_ready)
          head_ready[q] <= 1'b1;
        if (error_to_head[q]) head_error[q] <= 1'b1;
        // A midhaul head is offered, and a midhaul next frame marked ready, as soon as its word 1 is read,
        // because no commit can reach the head buffer before both words are in.
        if (pf_last && pf_queue == queue_t'(q) && queue_midhaul[q] && !pf_next)
          head_ready[q] <= 1'b1;
        if ((pf_link && !pf_link_next && pf_queue == queue_t'(q)) || (seq_pf_link && seq_queue == queue_t'(q)))
          head_second[q] <= fetch_chase_data;

        // Next frame's words
        if (next_pending[q] || next_move[q]) begin
          next_ready[q] <= 1'b0;
          next_error[q] <= 1'b0;
        end else begin
          if (pf_last && pf_next && pf_queue == queue_t'(q)) next_ready[q] <= 1'b1;
          if (error_to_next[q]) next_error[q] <= 1'b1;
        end
        if (pf_link && pf_link_next && pf_queue == queue_t'(q)) next_second[q] <= fetch_chase_data;

        // Next
        if (next_pending[q]) begin
          next_valid[q] <= 1'b1;
          next_first[q] <= ring_stored.first;
          next_last[q]  <= ring_stored.last;
          next_words[q] <= ring_stored.words;
          next_order[q] <= ring_stored.order;
          next_stamp[q] <= ring_stored.stamp;
        end else if (next_move[q]) begin
          next_valid[q] <= 1'b0;
        end

        // Ring
        if (good_eof && in_queue == queue_t'(q))     ring_wr_ptr[q] <= ring_wr_ptr[q] + 1'b1;
        if (fill_valid && fill_queue == queue_t'(q)) ring_rd_ptr[q] <= ring_rd_ptr[q] + 1'b1;

        // Occupancy
        occupancy[q] <= occupancy[q]
                        + ((accept_sof && wr_queue == queue_t'(q)) ? 11'(sof_cells) : 11'd0)
                        - ((bad_eof && in_queue == queue_t'(q)) ? 11'(reserved) : 11'd0)
                        - ((splice && splice_queue == queue_t'(q)) ? 11'(splice_span.cells) : 11'd0);
      end

      // A queue changes class only while it holds no cell, so one sum follows every midhaul queue.
      midhaul_cells <= midhaul_cells
                       + ((accept_sof && queue_midhaul[wr_queue]) ? 11'(sof_cells) : 11'd0)
                       - ((bad_eof && queue_midhaul[in_queue]) ? 11'(reserved) : 11'd0)
                       - ((splice && queue_midhaul[splice_queue]) ? 11'(splice_span.cells) : 11'd0);

      // Rebuild: every queue empty
      if (rebuild_clear) begin
        head_valid <= '0;
        head_ready <= '0;
        head_error <= '0;
        next_valid <= '0;
        next_ready <= '0;
        stale      <= '0;
        midhaul_cells <= '0;
        for (int q = 0; q < QUEUES; q++) begin
          ring_wr_ptr[q] <= '0;
          ring_rd_ptr[q] <= '0;
          occupancy[q]   <= '0;
        end
      end
    end
  end

  // FREED FRAMES
  // A committed frame's cells go back once its last word has been read.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_free_valid  <= 1'b0;
      commit_free        <= '0;
      commit_free_queue  <= '0;
      discard_free_valid <= 1'b0;
      discard_free       <= '0;
      discard_free_queue <= '0;
    end else if (clock_on) begin
      if (splice && splice_from_commit) commit_free_valid <= 1'b0;
      if (commit_go) begin
        commit_free       <= {head_first[commit_queue], head_last[commit_queue],
                              cells_of(head_words[commit_queue])};
        commit_free_queue <= commit_queue;
        if (commit_slots ? midhaul_next == midhaul_words : head_words[commit_queue] <= 6'd3)
          commit_free_valid <= 1'b1;
      end else if ((seq_active && seq_data_left == 6'd1) ||
                   (midhaul_read && midhaul_next == midhaul_words)) begin
        commit_free_valid <= 1'b1;
      end
      if (splice && !splice_from_commit) discard_free_valid <= 1'b0;
      if (discard_now) begin
        discard_free_valid <= 1'b1;
        discard_free       <= {head_first[discard_queue], head_last[discard_queue],
                               cells_of(head_words[discard_queue])};
        discard_free_queue <= discard_queue;
      end
    end
  end

  // REBUILD SEQUENCE
  always_comb begin
    for (int q = 0; q < QUEUES; q++) queue_frames[q] = ring_count[q] + 7'(next_valid[q]) + 7'(head_valid[q]);
  end

  // A commit decided from the heads of the cycle before the fence still arrives, so the queue manager waits
  // for it and for every read, splice and discard in flight before it counts the frames.
  assign quiet = fence_settled && !qm_commit && !commit_go && !seq_active && !out_more && !mh_open && !pf_active &&
                 tag_read.kind == READ_NONE && tag_data.kind == READ_NONE && tag_fetch_read.kind == READ_NONE &&
                 tag_fetch_data.kind == READ_NONE && discard_state == DISCARD_IDLE &&
                 !commit_free_valid && !discard_free_valid;

  assign walk_drop     = rebuild_state == REBUILD_DROP && walk_left != '0 && !walk_gap &&
                         !enqueue_drop && !late_valid && !discard_now;
  assign rebuild_clear = rebuild_state == REBUILD_DROP && walk_left == '0 && !walk_drop &&
                         walk_queue == queue_t'(QUEUES - 1);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      rebuild_state <= REBUILD_IDLE;
      fence_settled <= 1'b0;
      walk_queue    <= '0;
      walk_left     <= '0;
      walk_gap      <= 1'b0;
    end else if (clock_on) begin
      walk_gap <= walk_drop;
      case (rebuild_state)
        REBUILD_IDLE: begin
          fence_settled <= 1'b0;
          if (init_done && (alloc_lost || chase_lost || fetch_chase_lost || ring_lost)) rebuild_state <= REBUILD_FENCE;
        end
        REBUILD_FENCE: begin
          fence_settled <= 1'b1;
          if (quiet) begin
            rebuild_state <= REBUILD_DROP;
            walk_queue    <= '0;
            walk_left     <= queue_frames[0];
          end
        end
        REBUILD_DROP: begin
          if (walk_drop) begin
            walk_left <= walk_left - 1'b1;
          end else if (walk_left == '0) begin
            if (walk_queue == queue_t'(QUEUES - 1)) begin
              rebuild_state <= REBUILD_INIT;
            end else begin
              walk_queue <= walk_queue + 1'b1;
              walk_left  <= queue_frames[walk_queue + 1'b1];
            end
          end
        end
        default: if (init_done) rebuild_state <= REBUILD_IDLE;
      endcase
    end
  end

  // LIST UPDATE
  // The list holds the reserved cells of the frame being stored, then the unreserved ones. When a
  // frame is appended while no unreserved cell is left, the link after the reserved cells may be
  // read before it is written, so the appended frame's first cell is also kept in after_first.
  logic        list_empty, unreserved_zero;
  logic [10:0] free_base;

  // A first word may follow the last word of the frame before in the next cycle, so it takes the free head
  // as it is being resolved.
  always_comb begin
    resolved_head = free_head;
    if (resolve) begin
      if (after_valid)           resolved_head = after_first;
      else if (free_cells != '0) resolved_head = alloc_rd_data;
      else if (splice)           resolved_head = splice_span.first;
    end
  end

  assign list_empty      = free_cells == '0 && reserved == '0;
  assign unreserved_zero = accept_sof ? free_cells == 11'(sof_cells) : !bad_eof && free_cells == '0;
  assign free_base       = free_cells + (bad_eof ? 11'(reserved) : 11'd0)
                                      + (splice ? 11'(splice_span.cells) : 11'd0);

  assign link_wr_en   = !init_done || (splice && !list_empty);
  assign link_wr_addr = !init_done ? init_count[9:0] : free_tail;
  assign link_wr_data = !init_done ? init_count[9:0] + 1'b1 : splice_span.first;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      init_done   <= 1'b0;
      init_count  <= '0;
      free_head   <= '0;
      free_tail   <= cell_t'(CELLS - 1);
      free_cells  <= '0;
      reserved    <= '0;
      after_valid <= 1'b0;
      after_first <= '0;
    end else if (clock_on && rebuild_clear) begin
      init_done   <= 1'b0;
      init_count  <= '0;
      free_head   <= '0;
      free_tail   <= cell_t'(CELLS - 1);
      free_cells  <= '0;
      reserved    <= '0;
      after_valid <= 1'b0;
    end else if (clock_on && !init_done) begin
      init_count <= init_count + 1'b1;
      if (init_count == 11'(CELLS - 1)) begin
        init_done  <= 1'b1;
        free_cells <= 11'(CELLS);
      end
    end else if (clock_on) begin
      free_cells <= accept_sof ? free_base - 11'(sof_cells) : free_base;

      if (accept_sof)              reserved <= sof_cells;
      else if (bad_eof || resolve) reserved <= '0;

      if (splice) begin
        free_tail <= splice_span.last;
        if (list_empty) free_head <= splice_span.first;
      end

      if (resolve) begin
        after_valid <= 1'b0;
        free_head   <= resolved_head;
      end else if (bad_eof) begin
        after_valid <= 1'b0;
      end else if (splice && !list_empty && unreserved_zero && !after_valid) begin
        after_valid <= 1'b1;
        after_first <= splice_span.first;
      end
    end
  end

  // ACCEPT
  // Outside the gate, so that a cap written while the queue manager is stopped reaches qm_accept.
  // A backhaul queue also leaves the part of the midhaul reserve that midhaul does not hold. That
  // part is registered first and lags the free count by one cycle, which the margin covers.
  logic [10:0] backhaul_floor;
  logic [11:0] reserve_short;

  assign reserve_short = {1'b0, midhaul_reserve[11:1]} - {1'b0, midhaul_cells};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      qm_accept      <= '0;
      backhaul_floor <= 11'(ACCEPT_CELLS);
    end else begin
      backhaul_floor <= 11'(ACCEPT_CELLS) + ((queue_midhaul != '0 && !reserve_short[11]) ? reserve_short[10:0] : 11'd0);
      for (int q = 0; q < QUEUES; q++)
        qm_accept[q] <= init_done && !fenced &&
                        free_cells >= (queue_midhaul[q] ? 11'(ACCEPT_CELLS) : backhaul_floor) &&
                        $signed({1'b0, occupancy[q]}) <= accept_limit[q] &&
                        ring_count[q] <= 7'(RING_DEPTH - ACCEPT_RING);
    end
  end

  // CLASS AND IDLE
  // A queue takes its port's class only while idle, so cells charged to one class go back to it.
  logic [QUEUES-1:0] idle_now;

  always_comb begin
    for (int q = 0; q < QUEUES; q++)
      idle_now[q] = occupancy[q] == '0 && ring_count[q] == '0 && !head_valid[q] && !next_valid[q] &&
                    !next_pending[q] && !(in_store && in_queue == queue_t'(q)) &&
                    !(wr_valid && wr_queue == queue_t'(q)) && !(qm_wr_valid && qm_wr_port == queue_t'(q)) &&
                    !(qm_commit && qm_commit_port == queue_t'(q)) && !(commit_go && commit_queue == queue_t'(q)) &&
                    !(out_more && out_queue == queue_t'(q)) && !(mh_open && mh_queue == queue_t'(q));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_midhaul <= '0;
      queue_idle    <= '1;
    end else begin
      queue_idle <= idle_now;
      for (int q = 0; q < QUEUES; q++)
        if (idle_now[q]) queue_midhaul[q] <= port_midhaul[q];
    end
  end

  // YIELD FLAG
  // Ages are taken over the 27 stamp bits that a ring entry keeps, and the flag is computed for the head of
  // the next cycle, so that it always belongs to the head beside it on qh_valid.
  logic [QUEUES-1:0]     young, young_next;
  logic [STAMP_BITS-1:0] young_age [QUEUES];

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      young_age[q]  = now[STAMP_BITS-1:0] - (head_load[q] ? next_stamp[q] : head_stamp[q][STAMP_BITS-1:0]);
      young_next[q] = queue_midhaul[q] && young_age[q] < STAMP_BITS'(midhaul_yield);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)        young <= '0;
    else if (clock_on) young <= young_next;
  end

  assign qh_midhaul = queue_midhaul;

  // DUE FLAG
  // Like the yield flag, the flag is computed for the head of the next cycle. It is kept once set, so a head
  // that waits across the wrap of the 20 cycle bits stays due.
  logic [QUEUES-1:0][19:0] head_enqueue, next_enqueue;
  logic [QUEUES-1:0]       head_enqueue_lost, next_enqueue_lost;
  logic [QUEUES-1:0]       due, due_next;
  logic [19:0]             due_age [QUEUES];

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      due_age[q]  = now[19:0] - (head_load[q] ? next_enqueue[q] : head_enqueue[q]);
      due_next[q] = !queue_midhaul[q] && split_wait != '0 && !rebuild_clear &&
                    (head_load[q] ? next_valid[q] && (next_enqueue_lost[q] || due_age[q] >= 20'(split_wait)) :
                                    head_valid[q] && (due[q] || head_enqueue_lost[q] || due_age[q] >= 20'(split_wait)));
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_enqueue      <= '0;
      next_enqueue      <= '0;
      head_enqueue_lost <= '0;
      next_enqueue_lost <= '0;
      due               <= '0;
    end else if (clock_on) begin
      due <= due_next;
      for (int q = 0; q < QUEUES; q++) begin
        if (head_load[q]) begin
          head_enqueue[q]      <= next_enqueue[q];
          head_enqueue_lost[q] <= next_enqueue_lost[q];
        end
        if (next_pending[q]) begin
          next_enqueue[q]      <= enqueue_checked[19:0];
          next_enqueue_lost[q] <= enqueue_checked[65];
        end
      end
    end
  end

  // A write of 0 clears the flags in its own cycle, so qh_due is never high while the register reads 0.
  assign qh_due = split_wait != '0 ? due : '0;

  // HEAD OUTPUTS
  // In the cycle after a midhaul commit the committed head still fills the registers and is masked, so the
  // frame behind it is held from here unless it is young. Backhaul would otherwise see no midhaul head there.
  logic [QUEUES-1:0] held_behind;

  always_comb begin
    for (int q = 0; q < QUEUES; q++)
      held_behind[q] = commit_go && commit_midhaul && commit_queue == queue_t'(q) &&
                       (next_valid[q] ? !young_next[q] : next_pending[q] || ring_count[q] != '0);
  end

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      qh_valid[q] = head_valid[q] && head_ready[q] && !withdrawn[q] && !fenced &&
                    !(commit_go && commit_slots && commit_queue == queue_t'(q));
      qh_young[q] = young[q] && head_valid[q];
      qh_held[q]  = ((queue_midhaul[q] && head_valid[q] && !head_ready[q] && !young[q]) || held_behind[q]) && !fenced;
      qh_words[q] = head_words[q];
      qh_order[q] = head_order[q];
    end
  end

  // DROPS
  // Enqueue drops and discards rarely meet; when they do, the discard is reported one cycle later.

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_valid  <= 1'b0;
      drop_port   <= '0;
      drop_reason <= '0;
      late_valid  <= 1'b0;
      late_queue  <= '0;
    end else if (clock_on) begin
      drop_valid <= enqueue_drop || discard_now || late_valid || walk_drop;
      late_valid <= 1'b0;
      if (enqueue_drop) begin
        drop_port   <= sof ? wr_queue : in_queue;
        drop_reason <= enqueue_reason;
        if (discard_now || late_valid) begin
          late_valid <= 1'b1;
          late_queue <= late_valid ? late_queue : discard_queue;
        end
      end else if (late_valid) begin
        drop_port   <= late_queue;
        drop_reason <= DROP_UNPLACEABLE;
        if (discard_now) begin
          late_valid <= 1'b1;
          late_queue <= discard_queue;
        end
      end else if (discard_now) begin
        drop_port   <= discard_queue;
        drop_reason <= DROP_UNPLACEABLE;
      end else if (walk_drop) begin
        drop_port   <= walk_queue;
        drop_reason <= DROP_UNCORRECTABLE;
      end
    end
  end

  // COUNTERS
  // A request holds its bank's update scan for one cycle and comes at most once in four cycles. The
  // read counters can count in every cycle, so they and the frame counters sit in a bank of eight,
  // which updates each of them at least every 11 cycles. A drop is reported at most once per frame of
  // two words or more, and discards and rebuild reports are further apart, so a drop counter counts at
  // most every other cycle, with one more report when a frame is lost as a rebuild begins. A bank of 16
  // updates it at least every 22 cycles, in which it collects at most 12 of its 15 pending events.
  localparam int CNT_FRAMES_IN          = 0;
  localparam int CNT_FRAMES_OUT         = 1;
  localparam int CNT_CORRECTED          = 2;
  localparam int CNT_UNCORRECTABLE      = 3;
  localparam int CNT_LINK_CORRECTED     = 4;
  localparam int CNT_LINK_UNCORRECTABLE = 5;
  localparam int CNT_RING_CORRECTED     = 6;
  localparam int CNT_RING_UNCORRECTABLE = 7;

  logic [7:0]          traffic_event;
  logic [4*QUEUES-1:0] drop_event;
  logic                traffic_access, drop_low_access, drop_high_access;
  logic [31:0]         traffic_count, drop_low_count, drop_high_count;

  // Error events of the read ports
  // Two or three ports can find an error in one cycle, so the events beyond one wait in a carry.
  logic [1:0] error_sources [4];
  logic [1:0] error_carry [4];
  logic [2:0] error_sum [4];

  assign error_sources[0] = 2'(tag_data.kind != READ_NONE && read_corrected) +
                            2'(tag_fetch_data.kind != READ_NONE && fetch_corrected);
  assign error_sources[1] = 2'(tag_data.kind != READ_NONE && read_uncorrectable) +
                            2'(tag_fetch_data.kind != READ_NONE && fetch_uncorrectable);
  assign error_sources[2] = 2'(alloc_read && alloc_checked[10]) + 2'(chase_read && chase_checked[10]) +
                            2'(fetch_chase_read && fetch_chase_checked[10]);
  assign error_sources[3] = 2'(alloc_lost) + 2'(chase_lost) + 2'(fetch_chase_lost);

  always_comb begin
    for (int k = 0; k < 4; k++) error_sum[k] = 3'(error_sources[k]) + 3'(error_carry[k]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) error_carry[k] <= '0;
    end else begin
      for (int k = 0; k < 4; k++)
        error_carry[k] <= error_sum[k] > 3'd4 ? 2'd3 : error_sum[k] == '0 ? 2'd0 : 2'(error_sum[k] - 3'd1);
    end
  end

  always_comb begin
    traffic_event[CNT_FRAMES_IN]     = good_eof;
    traffic_event[CNT_FRAMES_OUT]    = commit_go;
    traffic_event[CNT_CORRECTED]     = error_sum[0] != '0;
    traffic_event[CNT_UNCORRECTABLE] = error_sum[1] != '0;
    traffic_event[CNT_LINK_CORRECTED]     = error_sum[2] != '0;
    traffic_event[CNT_LINK_UNCORRECTABLE] = error_sum[3] != '0;
    traffic_event[CNT_RING_CORRECTED]     = ring_read_corrected;
    traffic_event[CNT_RING_UNCORRECTABLE] = ring_read_uncorrectable;
    drop_event = '0;
    if (drop_valid) drop_event[{drop_port, drop_reason}] = 1'b1;
  end

  // 0x050 to 0x06C
  fap_counter_bank #(.COUNTERS(8)) u_traffic_counters (
    .clk, .rst_n, .event_in(traffic_event), .access(traffic_access), .clear(reg_write),
    .access_index(reg_addr[4:2] ^ 3'b100), .value(traffic_count)
  );

  // Queues 0 to 3 and 4 to 7, indexed by {queue, reason}
  fap_counter_bank #(.COUNTERS(2 * QUEUES)) u_drop_low_counters (
    .clk, .rst_n, .event_in(drop_event[2*QUEUES-1:0]), .access(drop_low_access), .clear(reg_write),
    .access_index(reg_addr[5:2]), .value(drop_low_count)
  );

  fap_counter_bank #(.COUNTERS(2 * QUEUES)) u_drop_high_counters (
    .clk, .rst_n, .event_in(drop_event[4*QUEUES-1:2*QUEUES]), .access(drop_high_access),
    .clear(reg_write), .access_index(reg_addr[5:2]), .value(drop_high_count)
  );

  // REGISTERS
  logic        access, known, writable, traffic_hit, drop_hit;
  logic [31:0] read_value;
  queue_t      status_queue, cap_queue;
  logic [6:0]  status_frames [QUEUES];

  assign access       = reg_req && reg_phase;
  assign status_queue = reg_addr[4:2] - 3'd4;
  assign cap_queue    = reg_addr[4:2] - 3'd4;
  assign traffic_hit  = reg_addr >= 12'h050 && reg_addr < 12'h070 && reg_addr[1:0] == 2'b00;
  assign drop_hit     = reg_addr >= 12'h100 && reg_addr < 12'h180 && reg_addr[1:0] == 2'b00;

  assign traffic_access   = access && traffic_hit;
  assign drop_low_access  = access && drop_hit && !reg_addr[6];
  assign drop_high_access = access && drop_hit && reg_addr[6];

  always_comb begin
    for (int q = 0; q < QUEUES; q++)
      status_frames[q] = ring_count[q] + 7'(next_valid[q]) + 7'(head_valid[q]) +
                         7'(in_store && in_queue == queue_t'(q));
  end

  always_comb begin
    known      = 1'b1;
    writable   = 1'b0;
    read_value = '0;
    if (reg_addr == 12'h000) begin
      read_value = {30'd0, fenced, init_done};
    end else if (reg_addr == 12'h004) begin
      read_value = {20'd0, free_cells, 1'b0};
    end else if (reg_addr == 12'h008) begin
      writable   = 1'b1;
      read_value = {12'd0, age_limit};
    end else if (reg_addr == 12'h00C) begin
      writable   = 1'b1;
      read_value = inject_status;
    end else if (reg_addr >= 12'h010 && reg_addr < 12'h030 && reg_addr[1:0] == 2'b00) begin
      writable   = 1'b1;
      read_value = {20'd0, cap[cap_queue]};
    end else if (reg_addr >= 12'h030 && reg_addr < 12'h050 && reg_addr[1:0] == 2'b00) begin
      read_value = {9'd0, status_frames[status_queue], 4'd0, occupancy[status_queue], 1'b0};
    end else if (reg_addr == 12'h070) begin
      writable   = 1'b1;
      read_value = link_inject_status | {29'd0, link_inject_chase, 2'd0};
    end else if (reg_addr == 12'h074) begin
      writable   = 1'b1;
      read_value = ring_inject_status | {29'd0, ring_inject_enqueue, 2'd0};
    end else if (reg_addr == 12'h078) begin
      writable   = 1'b1;
      read_value = {20'd0, midhaul_reserve};
    end else if (reg_addr == 12'h07C) begin
      writable   = 1'b1;
      read_value = {12'd0, midhaul_age_limit};
    end else if (reg_addr == 12'h080) begin
      writable   = 1'b1;
      read_value = {22'd0, midhaul_yield};
    end else if (reg_addr == 12'h084) begin
      read_value = {4'd0, midhaul_cells, 1'b0, queue_midhaul, queue_idle};
    end else if (reg_addr == 12'h088) begin
      writable   = 1'b1;
      read_value = {20'd0, split_wait};
    end else if (traffic_hit) begin
      writable   = 1'b1;
      read_value = traffic_count;
    end else if (drop_hit) begin
      writable   = 1'b1;
      read_value = reg_addr[6] ? drop_high_count : drop_low_count;
    end else begin
      known = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_limit         <= 20'(AGE_RESET);
      midhaul_reserve   <= 12'(RESERVE_RESET);
      midhaul_age_limit <= 20'(AGE_RESET);
      midhaul_yield     <= 10'(YIELD_RESET);
      split_wait        <= 12'(SPLIT_WAIT_RESET);
      for (int q = 0; q < QUEUES; q++) begin
        cap[q]          <= 12'(CAP_RESET);
        accept_limit[q] <= 12'(CAP_RESET / 2 - ACCEPT_CELLS);
      end
    end else if (access && reg_write) begin
      if (reg_addr == 12'h008) age_limit <= reg_wdata[19:0];
      if (reg_addr == 12'h078) midhaul_reserve <= reg_wdata[11:0];
      if (reg_addr == 12'h07C) midhaul_age_limit <= reg_wdata[19:0];
      if (reg_addr == 12'h080) midhaul_yield <= reg_wdata[9:0];
      if (reg_addr == 12'h088) split_wait <= reg_wdata[11:0];
      if (reg_addr >= 12'h010 && reg_addr < 12'h030 && reg_addr[1:0] == 2'b00) begin
        cap[cap_queue]          <= reg_wdata[11:0];
        accept_limit[cap_queue] <= $signed({1'b0, reg_wdata[11:1]}) - 12'(ACCEPT_CELLS);
      end
    end
  end

  assign inject_write      = access && reg_write && reg_addr == 12'h00C;
  assign link_inject_write = access && reg_write && reg_addr == 12'h070;
  assign ring_inject_write = access && reg_write && reg_addr == 12'h074;

  logic        pending;
  logic [31:0] rdata_hold;
  logic        error_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending    <= 1'b0;
      rdata_hold <= '0;
      error_hold <= 1'b0;
    end else if (access) begin
      pending    <= 1'b1;
      rdata_hold <= reg_write ? '0 : read_value;
      error_hold <= !known || (reg_write && !writable);
    end else if (reg_phase) begin
      pending <= 1'b0;
    end
  end

  assign reg_ack   = pending && reg_phase;
  assign reg_rdata = rdata_hold;
  assign reg_error = error_hold;

  // CLOCK GATE
  // The queue manager runs while a frame arrives, is stored or is read out, and until the drop report, the
  // free-list splice and the read pipeline behind the last of them have settled. The uplink's word enables
  // the clock in the cycle it arrives.
  logic clock_request;
  logic ring_busy;

  always_comb begin
    ring_busy = 1'b0;
    for (int q = 0; q < QUEUES; q++) ring_busy = ring_busy || ring_count[q] != '0;
  end

  assign clock_request = !init_done || qm_wr_valid || wr_valid || in_active || resolve || ring_busy ||
                         head_valid != '0 || next_valid != '0 || next_pending != '0 || prefetching != '0 ||
                         stale != '0 || commit_go || seq_active || seq_pf_link || pf_active || pf_link || fetch_wr_en ||
                         out_more || mh_open || mh_buffer_next || tag_read.kind != READ_NONE || tag_data.kind != READ_NONE ||
                         tag_fetch_read.kind != READ_NONE || tag_fetch_data.kind != READ_NONE || fetch_chase_read ||
                         commit_free_valid || discard_free_valid || discard_state != DISCARD_IDLE ||
                         drop_valid || late_valid || alloc_read || chase_read || ring_read ||
                         rebuild_state != REBUILD_IDLE || walk_gap;

  fap_clock_gate u_gate (.clk, .enable(clock_request), .test_enable(1'b0), .gated_clk, .clock_on);

  logic unused;
  assign unused = ^{now[31:20], qm_wr_desc.arrival, qm_wr_desc.class_, qm_wr_desc.bytes, qm_wr_desc.addr,
                    reg_wdata[31:20], read_word.check, fetch_word.check, tag_data.target, tag_data.mark_ready,
                    tag_data.bank, in_active, in_count, enqueue_checked[63:20]};

`ifndef SYNTHESIS
  // The checks use the reset as a clocked disable, which lint reports as a mixed reset.
  /* verilator lint_off SYNCASYNCNET */
  logic [11:0] allocated;

  always_comb begin
    allocated = '0;
    for (int q = 0; q < QUEUES; q++) allocated = allocated + 12'(occupancy[q]);
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   !init_done || (allocated + 12'(free_cells) == 12'(CELLS)))
    else $error("free list and queue occupancy disagree");
  assert property (@(posedge clk) disable iff (!rst_n)
                   !qm_commit || (head_valid[qm_commit_port] && head_ready[qm_commit_port]))
    else $error("commit of queue %0d without a ready head", qm_commit_port);
  assert property (@(posedge clk) disable iff (!rst_n)
                   !commit_go || (commit_second == head_second[commit_queue] &&
                                 commit_long == (head_words[commit_queue] > 6'd2)))
    else $error("head of queue %0d changed between commit and read-out", commit_queue);
  assert property (@(posedge clk) disable iff (!rst_n) !commit_go || !seq_active)
    else $error("commit while the previous read-out sequence runs");
  assert property (@(posedge clk) disable iff (!rst_n) !sof || !in_active)
    else $error("first word of a frame before the previous frame was closed");
  assert property (@(posedge clk) disable iff (!rst_n) !(wr_valid && !sof) || in_active)
    else $error("word outside a frame");
  assert property (@(posedge clk) disable iff (!rst_n) !(eof && !sof) || (in_count + 6'd1 == in_words))
    else $error("frame length differs from its descriptor");
  assert property (@(posedge clk) disable iff (!rst_n) !(late_valid && discard_now && enqueue_drop))
    else $error("drop report lost");
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(commit_go && commit_free_valid) || splice_from_commit)
    else $error("freed frame overwritten before it was appended");
  assert property (@(posedge clk) disable iff (!rst_n)
                   !qm_mh_slot[2] || (midhaul_start ? midhaul_index < midhaul_words : mh_open && mh_assigned < mh_words))
    else $error("midhaul slot announced with no word left to send");
  assert property (@(posedge clk) disable iff (!rst_n) !qm_commit || !mh_open || mh_assigned == mh_words)
    else $error("commit while a midhaul word still waits for its slot");
  assert property (@(posedge clk) disable iff (!rst_n) !(commit_go && mh_open))
    else $error("commit read-out while the midhaul frame ahead is still leaving");
  assert property (@(posedge clk) disable iff (!rst_n) !midhaul_read || (!seq_active && !out_more))
    else $error("midhaul read while a backhaul frame is read out");
  assert property (@(posedge clk) disable iff (!rst_n)
                   !fetch_rd_en || !((fetch_wr_en && fetch_wr_addr == fetch_rd_addr) ||
                                     (data_wr_en && data_wr_addr == fetch_rd_addr)))
    else $error("head fetch of word %0d before its write reached the fetch copy", fetch_rd_addr);
  assert property (@(posedge clk) disable iff (!rst_n) !(qm_commit && qm_commit_split && queue_midhaul[qm_commit_port]))
    else $error("split commit of midhaul queue %0d", qm_commit_port);
  assert property (@(posedge clk) disable iff (!rst_n) (qh_due & queue_midhaul) == '0 && (split_wait != '0 || qh_due == '0))
    else $error("qh_due for a midhaul head or with BACKHAUL_SPLIT_WAIT at 0");
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
