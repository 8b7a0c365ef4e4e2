// Uplink: ingress read mux, fronthaul calendar and hold line, trunk scheduler and trunk output.
module fap_uplink
  import fap_pkg::*;
#(
  parameter int READ_LEAD = 40   // cycles from a fronthaul word's ingress read to its trunk slot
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

  input  logic [7:0]       cmpl_valid,
  input  fap_desc_t        cmpl_desc [8],
  input  logic [7:0]       head_valid,
  input  fap_desc_t        head_desc [8],
  output logic [7:0]       head_pop,
  output logic [7:0]       buf_rd_en,
  output logic [8:0]       buf_rd_addr [8],
  input  logic [287:0]     buf_rd_data [8],

  output logic             qm_wr_valid,
  output logic [2:0]       qm_wr_port,
  output logic [269:0]     qm_wr_word,
  output fap_desc_t        qm_wr_desc,
  input  logic [7:0]       qm_accept,
  input  logic [7:0]       qh_valid,
  input  logic [5:0]       qh_words [8],
  input  logic [10:0]      qh_order [8],
  input  logic [7:0]       qh_midhaul,
  input  logic [7:0]       qh_young,
  input  logic [7:0]       qh_held,
  input  logic [7:0]       qh_due,
  output logic             qm_commit,
  output logic [2:0]       qm_commit_port,
  output logic             qm_commit_split,
  output logic [2:0]       qm_mh_slot,
  input  logic [7:0]       port_midhaul,
  input  logic             qm_rd_valid,
  input  logic [269:0]     qm_rd_word,
  input  logic [31:0]      qm_rd_stamp,

  output logic             trunk_tx_valid,
  output logic [269:0]     trunk_tx_word,
  output logic             trace_valid,
  output logic [63:0]      trace_record
);

  localparam int HOLD_DELAY = READ_LEAD - 6;   // hold line write to read, in cycles

  localparam logic [1:0] RECORD_SPLIT = 2'd3;  // record class of a backhaul frame sent split

  // FRONTHAUL CALENDAR
  logic [HOLD_CYCLES-2:1] slot_map;
  logic        horizon_busy;
  logic        cal_read, cal_sof, cal_eof;
  logic [2:0]  cal_port;
  logic [8:0]  cal_addr;
  logic [5:0]  cal_words;
  logic [4:0]  cal_last;
  logic [12:0] cal_stamp;
  logic        cal_bad;
  logic        cal_inject_write, cal_corrected, cal_uncorrectable;
  logic [31:0] cal_inject_status;
  logic [11:0] cal_backlog;
  logic [9:0]  cal_queued;
  logic        cal_overflow;

  fap_uplink_calendar #(.READ_LEAD(READ_LEAD)) u_calendar (
    .clk, .rst_n,
    .cmpl_valid, .cmpl_desc,
    .slot_map, .horizon_busy,
    .read_valid(cal_read), .read_port(cal_port), .read_addr(cal_addr), .read_sof(cal_sof),
    .read_eof(cal_eof), .read_words(cal_words), .read_last(cal_last), .read_stamp(cal_stamp),
    .read_bad(cal_bad),
    .inject_arm(cal_inject_write), .inject_data(reg_wdata[17:0]), .inject_status(cal_inject_status),
    .corrected_event(cal_corrected), .uncorrectable_event(cal_uncorrectable),
    .backlog(cal_backlog), .queued(cal_queued), .overflow_event(cal_overflow)
  );

  // READ MUX
  logic         fh_word_valid;
  logic [287:0] fh_mem_word;
  fap_word_t    qm_word;
  logic [7:0]   read_corrected, read_uncorrectable;

  fap_uplink_read_mux u_read_mux (
    .clk, .rst_n,
    .fh_read(cal_read), .fh_port(cal_port), .fh_addr(cal_addr), .fh_sof(cal_sof),
    .fh_eof(cal_eof), .fh_last(cal_last),
    .head_valid, .head_desc, .head_pop, .qm_accept, .port_midhaul,
    .buf_rd_en, .buf_rd_addr, .buf_rd_data,
    .fh_word_valid, .fh_mem_word,
    .qm_wr_valid, .qm_wr_port, .qm_wr_word(qm_word), .qm_wr_desc,
    .corrected_event(read_corrected), .uncorrectable_event(read_uncorrectable)
  );

  assign qm_wr_word = qm_word;

  // SCHEDULER
  logic       bh_slot, bh_sof, bh_eof;
  logic [2:0] bh_port;
  logic [5:0] bh_words, bh_gap, gap;
  logic       mh_slot, mh_sof, mh_eof, mh_split, mh_stamp_valid;
  logic [2:0] mh_port;
  logic [5:0] mh_words;
  logic       no_fit, yield, forced_idle;

  fap_uplink_scheduler u_scheduler (
    .clk, .rst_n,
    .slot_map, .horizon_busy,
    .qh_valid, .qh_words, .qh_order, .qh_midhaul, .qh_young, .qh_held, .qh_due,
    .qm_commit, .qm_commit_port, .qm_commit_split, .qm_mh_slot,
    .out_valid(bh_slot), .out_sof(bh_sof), .out_eof(bh_eof), .out_port(bh_port),
    .out_words(bh_words), .out_gap(bh_gap),
    .mh_valid(mh_slot), .mh_sof, .mh_eof, .mh_split, .mh_port, .mh_words, .mh_stamp_valid,
    .gap, .no_fit_event(no_fit), .yield_event(yield), .forced_idle_event(forced_idle)
  );

  // HOLD LINE
  // A circular delay line: the word written in cycle w is read in cycle w+HOLD_DELAY, registered,
  // corrected and placed on the trunk three cycles later, READ_LEAD cycles after its ingress read.
  logic [8:0]   hold_ptr;
  logic [287:0] hold_rd_data, hold_raw;
  fap_word_t    hold_word;
  logic         hold_corrected, hold_uncorrectable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_ptr <= '0;
      hold_raw <= '0;
    end else begin
      hold_ptr <= hold_ptr + 1'b1;
      hold_raw <= hold_rd_data;
    end
  end

  // HOLD LINE INJECTION
  // HOLD_INJECT flips one or two of eight stored bits in the next hold line write. The flips go on
  // after the check bits that the read mux derived, because a flip ahead of them would be encoded.
  logic         inject_write;
  logic [287:0] inject_mask, hold_wr_data;
  logic [31:0]  inject_status;

  fap_ecc_inject u_inject (
    .clk, .rst_n, .arm(inject_write), .arm_data(reg_wdata[17:0]), .mem_write(fh_word_valid),
    .mem_first(fh_mem_word[SOF_BIT]), .mask(inject_mask), .status(inject_status)
  );

  assign hold_wr_data = fh_mem_word ^ inject_mask;

  fap_mem_sdp #(.DEPTH(512), .WIDTH(MEM_BITS)) u_hold_line (
    .wr_clk(clk), .wr_en(fh_word_valid), .wr_addr(hold_ptr), .wr_data(hold_wr_data),
    .rd_clk(clk), .rd_en(1'b1), .rd_addr(hold_ptr - 9'(HOLD_DELAY)), .rd_data(hold_rd_data)
  );

  fap_ecc_correct u_hold_correct (
    .mem_word(hold_raw), .word(hold_word), .corrected(hold_corrected), .uncorrectable(hold_uncorrectable)
  );

  // EGRESS FRAMES
  // Each fronthaul frame leaves a record at its first read; the trunk output takes it at the first
  // slot of the frame and rebuilds the framing from it.
  typedef struct packed {
    logic        bad;          // calendar entry uncorrectable
    logic [2:0]  port;
    logic [5:0]  words;
    logic [4:0]  last;
    logic [12:0] stamp;
  } egress_t;

  egress_t    egress_fifo [32];
  egress_t    egress_head, fh_frame;
  logic [4:0] egress_wr, egress_rd;
  logic       egress_pop;

  always_ff @(posedge clk) begin
    if (cal_read && cal_sof)
      egress_fifo[egress_wr] <= {cal_bad, cal_port, cal_words, cal_last, cal_stamp};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      egress_wr <= '0;
      egress_rd <= '0;
    end else begin
      if (cal_read && cal_sof) egress_wr <= egress_wr + 1'b1;
      if (egress_pop)          egress_rd <= egress_rd + 1'b1;
    end
  end

  assign egress_head = egress_fifo[egress_rd];

  // TRUNK OUTPUT
  // The word for slot u is chosen in cycle u-1: the slot map says whether u is a fronthaul slot, and
  // the scheduler whether a committed backhaul or kind 3 word arrives on qm_rd_word. Midhaul and split
  // backhaul words both leave as kind 3.
  logic       fh_slot, fh_new, fh_eof, fh_error;
  logic [5:0] fh_left;
  egress_t    fh_info;
  logic       bh_error, mh_error;
  logic [31:0] bh_stamp, mh_stamp;
  fap_word_t  bh_word, next_word;
  logic       next_eof, next_err;

  assign fh_slot    = slot_map[1];
  assign fh_new     = fh_slot && fh_left == '0;
  assign egress_pop = fh_new;
  assign fh_info    = fh_new ? egress_head : fh_frame;
  assign fh_eof     = fh_slot && (fh_new ? fh_info.words == 6'd1 : fh_left == 6'd1);
  assign bh_word    = qm_rd_word;

  always_comb begin
    next_word = idle_word();
    next_eof  = 1'b0;
    next_err  = 1'b0;
    if (fh_slot) begin
      next_eof       = fh_eof;
      next_err       = fh_eof && (hold_word.err || hold_uncorrectable || fh_error || fh_info.bad);
      next_word      = hold_word;
      next_word.kind = KIND_DATA;
      next_word.sof  = fh_new;
      next_word.eof  = fh_eof;
      next_word.last = fh_eof ? fh_info.last : 5'd31;
      next_word.err  = next_err;
      next_word.check = '0;
    end else if (bh_slot) begin
      next_eof       = bh_eof;
      next_err       = bh_eof && (bh_word.err || bh_error);
      next_word      = bh_word;
      next_word.kind = KIND_DATA;
      next_word.sof  = bh_sof;
      next_word.eof  = bh_eof;
      next_word.last = bh_eof ? bh_word.last : 5'd31;
      next_word.err  = next_err;
      next_word.check = '0;
    end else if (mh_slot) begin
      next_eof       = mh_eof;
      next_err       = mh_eof && (bh_word.err || mh_error);
      next_word      = bh_word;
      next_word.kind = KIND_MIDHAUL;
      next_word.sof  = mh_sof;
      next_word.eof  = mh_eof;
      next_word.last = mh_eof ? bh_word.last : 5'd31;
      next_word.err  = next_err;
      next_word.check = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fh_left  <= '0;
      fh_frame <= '0;
      fh_error <= 1'b0;
      bh_error <= 1'b0;
      bh_stamp <= '0;
      mh_error <= 1'b0;
      mh_stamp <= '0;
    end else begin
      if (fh_slot) begin
        fh_left  <= fh_new ? fh_info.words - 1'b1 : fh_left - 1'b1;
        fh_error <= !fh_eof && (fh_error || hold_uncorrectable);
      end
      if (fh_new) fh_frame <= egress_head;
      if (bh_slot) bh_error <= !bh_eof && (bh_error || bh_word.err);
      if (bh_slot && bh_sof) bh_stamp <= qm_rd_stamp;
      if (mh_slot) mh_error <= !mh_eof && (mh_error || bh_word.err);
      if (mh_stamp_valid) mh_stamp <= qm_rd_stamp;
    end
  end

  // KIND 3 CUTS
  // A kind 3 frame is open from its first word to its last. Fronthaul frames that start in between
  // are counted, and their number goes into the frame's record.
  logic       mh_open, mh_cut;
  logic [5:0] mh_cuts;
  logic       mh_end, split_end;

  assign mh_cut    = fh_new && mh_open;
  assign mh_end    = !fh_slot && !bh_slot && mh_slot && mh_eof && !mh_split;
  assign split_end = !fh_slot && !bh_slot && mh_slot && mh_eof && mh_split;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mh_open <= 1'b0;
      mh_cuts <= '0;
    end else begin
      if (mh_slot) mh_open <= !mh_eof;
      if (mh_slot && mh_sof)              mh_cuts <= '0;
      else if (mh_cut && mh_cuts != '1)   mh_cuts <= mh_cuts + 1'b1;
    end
  end

  // TRACE RECORD
  // One record per frame, in the cycle its last word is on the trunk (see the trace record table).
  logic [31:0] egress_cycle, bh_offset, mh_offset;
  logic [12:0] fh_offset;
  logic [18:0] offset;
  logic [10:0] length;
  logic [63:0] record;

  assign egress_cycle = now + 32'd1;
  assign fh_offset    = egress_cycle[12:0] - fh_info.stamp;
  assign bh_offset    = egress_cycle - (bh_sof ? qm_rd_stamp : bh_stamp);
  assign mh_offset    = egress_cycle - mh_stamp;

  always_comb begin
    if (fh_slot) begin
      offset = 19'(fh_offset);
      length = {fh_info.words - 6'd1, fh_info.last} + 11'd1;
      record = {2'd0, CLASS_FRONTHAUL, fh_info.port, next_err, length, 6'd0, offset,
                egress_cycle[19:0]};
    end else if (bh_slot) begin
      offset = bh_offset[31:19] != '0 ? '1 : bh_offset[18:0];
      length = {bh_words - 6'd1, bh_word.last} + 11'd1;
      record = {2'd0, CLASS_BACKHAUL, bh_port, next_err, length, bh_gap, offset,
                egress_cycle[19:0]};
    end else begin
      offset = mh_offset[31:19] != '0 ? '1 : mh_offset[18:0];
      length = {mh_words - 6'd1, bh_word.last} + 11'd1;
      record = {2'd0, mh_split ? RECORD_SPLIT : CLASS_MIDHAUL, mh_port, next_err, length, mh_cuts, offset,
                egress_cycle[19:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trunk_tx_valid <= 1'b0;
      trunk_tx_word  <= idle_word();
      trace_valid    <= 1'b0;
      trace_record   <= '0;
    end else begin
      trunk_tx_valid <= 1'b1;
      trunk_tx_word  <= next_word;
      trace_valid    <= next_eof;
      if (next_eof) trace_record <= record;
    end
  end

  // COUNTERS
  // Three banks of eight counters, each of which can count in every cycle. A request holds its bank's
  // update scan for one cycle and comes at most once in four cycles, so every counter is updated at
  // least every 11 cycles and never collects more than its 15 pending events.
  typedef enum logic [2:0] {
    CNT_FH_FRAMES, CNT_BH_FRAMES, CNT_NO_FIT, CNT_IDLE_WORDS, CNT_STOMPED,
    CNT_HOLD_CORRECTED, CNT_HOLD_UNCORRECTABLE, CNT_CALENDAR_OVERFLOW
  } counter_e;

  logic [7:0]  trunk_event;
  logic        trunk_access, corrected_access, uncorrectable_access;
  logic [2:0]  trunk_index;
  logic [31:0] trunk_count, corrected_count, uncorrectable_count;

  always_comb begin
    trunk_event[CNT_FH_FRAMES]          = fh_eof;
    trunk_event[CNT_BH_FRAMES]          = (!fh_slot && bh_slot && bh_eof) || split_end;
    trunk_event[CNT_NO_FIT]             = no_fit;
    trunk_event[CNT_IDLE_WORDS]         = !fh_slot && !bh_slot && !mh_slot;
    trunk_event[CNT_STOMPED]            = next_eof && next_err;
    trunk_event[CNT_HOLD_CORRECTED]     = fh_slot && hold_corrected;
    trunk_event[CNT_HOLD_UNCORRECTABLE] = fh_slot && hold_uncorrectable;
    trunk_event[CNT_CALENDAR_OVERFLOW]  = cal_overflow;
  end

  fap_counter_bank #(.COUNTERS(8)) u_trunk_counters (
    .clk, .rst_n, .event_in(trunk_event), .access(trunk_access), .clear(reg_write),
    .access_index(trunk_index), .value(trunk_count)
  );

  fap_counter_bank #(.COUNTERS(PORTS)) u_corrected_counters (
    .clk, .rst_n, .event_in(read_corrected), .access(corrected_access), .clear(reg_write),
    .access_index(reg_addr[5:3]), .value(corrected_count)
  );

  fap_counter_bank #(.COUNTERS(PORTS)) u_uncorrectable_counters (
    .clk, .rst_n, .event_in(read_uncorrectable), .access(uncorrectable_access), .clear(reg_write),
    .access_index(reg_addr[5:3]), .value(uncorrectable_count)
  );

  logic [31:0] cal_corrected_count, cal_uncorrectable_count;
  logic        cal_corrected_clear, cal_uncorrectable_clear;

  // MIDHAUL COUNTERS
  // Offsets 0x090 to 0x0BC: MH_FRAMES, MH_CUTS, YIELDS, FORCED_IDLE, then MH_LATE_0 to MH_LATE_7. None
  // of them counts in two cycles in a row, so twelve counters in one bank cannot overflow their pending
  // count. The delay of a midhaul frame is registered at its last word and compared a cycle later.
  // Split backhaul frames share the kind 3 path but count in none of them.
  logic [15:0] midhaul_bound;
  logic        late_check;
  logic [2:0]  late_port;
  logic [31:0] late_delay;
  logic [11:0] midhaul_event;
  logic        midhaul_access;
  logic [3:0]  midhaul_index;
  logic [31:0] midhaul_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_check <= 1'b0;
      late_port  <= '0;
      late_delay <= '0;
    end else begin
      late_check <= mh_end;
      late_port  <= mh_port;
      late_delay <= mh_offset;
    end
  end

  always_comb begin
    midhaul_event    = '0;
    midhaul_event[0] = mh_end;
    midhaul_event[1] = mh_cut && !mh_split;
    midhaul_event[2] = yield;
    midhaul_event[3] = forced_idle;
    if (late_check && (late_delay[31:16] != '0 || late_delay[15:0] > midhaul_bound))
      midhaul_event[4 + late_port] = 1'b1;
  end

  fap_counter_bank #(.COUNTERS(12)) u_midhaul_counters (
    .clk, .rst_n, .event_in(midhaul_event), .access(midhaul_access), .clear(reg_write),
    .access_index(midhaul_index), .value(midhaul_count)
  );

  // SPLIT COUNTERS
  // SPLITS_0 to SPLITS_7 at 0x0C0 + 4p, counted at the last word of a split frame.
  logic [PORTS-1:0] split_event;
  logic             split_access;
  logic [31:0]      split_count;

  always_comb begin
    split_event          = '0;
    split_event[mh_port] = split_end;
  end

  fap_counter_bank #(.COUNTERS(PORTS)) u_split_counters (
    .clk, .rst_n, .event_in(split_event), .access(split_access), .clear(reg_write),
    .access_index(reg_addr[4:2]), .value(split_count)
  );

  fap_counter u_cal_corrected (
    .clk, .rst_n, .event_in(cal_corrected), .clear(cal_corrected_clear), .value(cal_corrected_count)
  );

  fap_counter u_cal_uncorrectable (
    .clk, .rst_n, .event_in(cal_uncorrectable), .clear(cal_uncorrectable_clear), .value(cal_uncorrectable_count)
  );

  // REGISTERS
  logic [31:0] last_commit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      last_commit <= '0;
    else if (bh_slot && bh_sof)
      last_commit <= {7'd0, 1'b0, 2'd0, bh_words, 5'd0, bh_port, 2'd0, bh_gap};
    else if (!fh_slot && mh_slot && mh_sof && mh_split)
      last_commit <= {7'd0, 1'b1, 2'd0, mh_words, 5'd0, mh_port, 2'd0, bh_gap};
  end

  logic        access, known, writable, inject_hit, trunk_hit, read_hit, calendar_hit, midhaul_hit, split_hit;
  logic [31:0] read_value;

  assign access     = reg_req && reg_phase;
  assign trunk_hit  = reg_addr >= 12'h010 && reg_addr < 12'h030 && reg_addr[1:0] == 2'b00;
  assign inject_hit = reg_addr == 12'h030;
  assign calendar_hit = reg_addr == 12'h034 || reg_addr == 12'h038 || reg_addr == 12'h03C;
  assign read_hit   = reg_addr >= 12'h040 && reg_addr < 12'h080 && reg_addr[1:0] == 2'b00;
  assign midhaul_hit = reg_addr >= 12'h090 && reg_addr < 12'h0C0 && reg_addr[1:0] == 2'b00;
  assign split_hit  = reg_addr >= 12'h0C0 && reg_addr < 12'h0E0 && reg_addr[1:0] == 2'b00;

  // Offsets 0x010 to 0x02C hold counters 0 to 7.
  assign trunk_index          = reg_addr[4:2] ^ 3'b100;
  assign trunk_access         = access && trunk_hit;
  assign corrected_access     = access && read_hit && !reg_addr[2];
  assign uncorrectable_access = access && read_hit && reg_addr[2];
  assign midhaul_access       = access && midhaul_hit;
  assign split_access         = access && split_hit;
  assign midhaul_index        = reg_addr[5:2] - 4'd4;

  always_comb begin
    known      = 1'b1;
    writable   = inject_hit || trunk_hit || read_hit || calendar_hit || midhaul_hit || split_hit ||
                 reg_addr == 12'h080;
    read_value = '0;
    case (reg_addr)
      12'h000: read_value = {8'd0, 8'(READ_LEAD), 4'd0, 4'(COMMIT_LEAD), 8'(HOLD_CYCLES)};
      12'h004: read_value = {6'd0, cal_queued, 4'd0, cal_backlog};
      12'h008: read_value = last_commit;
      12'h00C: read_value = {26'd0, gap};
      12'h030: read_value = inject_status;
      12'h034: read_value = cal_inject_status;
      12'h038: read_value = cal_corrected_count;
      12'h03C: read_value = cal_uncorrectable_count;
      12'h080: read_value = {16'd0, midhaul_bound};
      default: begin
        if (trunk_hit)        read_value = trunk_count;
        else if (read_hit)    read_value = reg_addr[2] ? uncorrectable_count : corrected_count;
        else if (midhaul_hit) read_value = midhaul_count;
        else if (split_hit)   read_value = split_count;
        else                  known = 1'b0;
      end
    endcase
  end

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                                          midhaul_bound <= 16'd1890;
    else if (access && reg_write && reg_addr == 12'h080) midhaul_bound <= reg_wdata[15:0];
  end

  assign reg_ack   = pending && reg_phase;
  assign reg_rdata = rdata_hold;
  assign reg_error = error_hold;

  assign inject_write            = access && reg_write && inject_hit;
  assign cal_inject_write        = access && reg_write && reg_addr == 12'h034;
  assign cal_corrected_clear     = access && reg_write && reg_addr == 12'h038;
  assign cal_uncorrectable_clear = access && reg_write && reg_addr == 12'h03C;

  logic unused;
  assign unused = ^{reg_wdata[31:18], reg_wdata[7], reg_wdata[3:2], qm_rd_valid, bh_word.check, hold_word.check};

`ifndef SYNTHESIS
  // REFERENCE CALENDAR
  // Every fronthaul frame must start exactly at max(arrival + HOLD_CYCLES, end of the previous
  // fronthaul frame), taken oldest first and lower port first within a cycle.
  logic [31:0] model_end;
  logic [31:0] model_slot [$];
  logic [2:0]  model_port [$];
  logic        was_bh_eof;
  logic        model_mh_open;
  logic [5:0]  model_mh_count;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      model_end  <= '0;
      was_bh_eof <= 1'b0;
      model_mh_open  <= 1'b0;
      model_mh_count <= '0;
      model_slot.delete();
      model_port.delete();
    end else begin
      logic [31:0] frame_end;
      frame_end = model_end;
      for (int p = 0; p < PORTS; p++) begin
        /* verilator lint_off UNUSEDSIGNAL */
        fap_desc_t desc;
        /* verilator lint_on UNUSEDSIGNAL */
        desc = cmpl_desc[p];
        if (cmpl_valid[p] && desc.class_ == CLASS_FRONTHAUL) begin
          logic [31:0] first;
          assert (desc.arrival == now - 32'd1)
            else $error("port %0d completion strobe not in the cycle after its arrival", p);
          first = desc.arrival + 32'(HOLD_CYCLES);
          if ($signed(frame_end - first) > 0) first = frame_end;
          model_slot.push_back(first);
          model_port.push_back(3'(p));
          frame_end = first + 32'(desc.words);
        end
      end
      model_end <= frame_end;

      if (fh_new) begin
        assert (model_slot.size() > 0) else $error("fronthaul frame on the trunk that the calendar never saw");
        if (model_slot.size() > 0) begin
          assert (model_slot[0] == egress_cycle && model_port[0] == fh_info.port)
            else $error("fronthaul frame of port %0d at slot %0d, expected port %0d at slot %0d",
                        fh_info.port, egress_cycle, model_port[0], model_slot[0]);
          void'(model_slot.pop_front());
          void'(model_port.pop_front());
        end
      end

      // TRUNK SLOTS
      // Kind 3 words take only slots that fronthaul and whole backhaul frames leave, and a whole
      // backhaul frame still ends with an idle word.
      assert (!(fh_slot && bh_slot)) else $error("fronthaul and backhaul on one trunk slot");
      assert (!(fh_slot && mh_slot)) else $error("fronthaul and kind 3 word on one trunk slot");
      assert (!(bh_slot && mh_slot)) else $error("backhaul and kind 3 word on one trunk slot");
      assert (!was_bh_eof || (!fh_slot && !bh_slot && !mh_slot))
        else $error("backhaul frame not followed by an idle word");
      assert ((bh_slot || mh_slot) == qm_rd_valid) else $error("queue manager read out of step with the commit");
      assert (!(bh_slot && mh_open)) else $error("backhaul word inside an open kind 3 frame");
      if (fh_slot && !hold_uncorrectable)
        assert (hold_word.sof == fh_new && hold_word.eof == fh_eof)
          else $error("hold line word out of step with its slot");
      if (bh_slot && bh_word.kind == KIND_DATA)
        assert (bh_word.sof == bh_sof && bh_word.eof == bh_eof)
          else $error("backhaul word out of step with its commit");

      // KIND 3 WORDS IN ORDER
      // Each midhaul or split frame leaves whole and in order: its words are counted from the start
      // word, and the queue manager's framing must agree with the count at both ends.
      if (mh_slot) begin
        assert (mh_sof == !model_mh_open) else $error("kind 3 word out of order: start %0d while open %0d",
                                                      mh_sof, model_mh_open);
        assert (model_mh_count + 6'd1 <= mh_words) else $error("kind 3 frame longer than committed");
        if (bh_word.kind == KIND_DATA)
          assert (bh_word.sof == mh_sof && bh_word.eof == mh_eof)
            else $error("kind 3 word out of step with its slot");
        model_mh_open  <= !mh_eof;
        model_mh_count <= mh_eof ? '0 : (mh_sof ? 6'd1 : model_mh_count + 6'd1);
        if (mh_eof)
          assert (model_mh_count + 6'd1 == mh_words) else $error("kind 3 frame ended after %0d of %0d words",
                                                                 model_mh_count + 6'd1, mh_words);
      end
      assert (!cal_overflow) else $error("fronthaul calendar overflow");
      was_bh_eof <= !fh_slot && bh_slot && bh_eof;
    end
  end
`endif

endmodule
