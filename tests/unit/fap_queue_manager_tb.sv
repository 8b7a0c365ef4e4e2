// Queue manager alone between a behavioural uplink that stores, commits and places both classes.
`timescale 1ns/1ps
module fap_queue_manager_tb;
  import fap_pkg::*;

  // CLOCK, RESET AND TIME
  logic        clk = 0, rst_n = 0;
  logic [31:0] now = 0;
  int          cycle = 0;
  logic        reg_phase = 0;
  bit          release_compare = 0;

  always #12.8 clk = !clk;

  always @(posedge clk) begin
    cycle     <= cycle + 1;
    now       <= rst_n ? now + 1 : 32'd0;
    reg_phase <= (cycle % 4) == 3;
  end

  // DUT
  logic             reg_req = 0, reg_write = 0;
  logic [11:0]      reg_addr = 0;
  logic [31:0]      reg_wdata = 0;
  logic             reg_ack, reg_error;
  logic [31:0]      reg_rdata;
  logic             qm_wr_valid = 0;
  logic [2:0]       qm_wr_port = 0;
  logic [269:0]     qm_wr_word = '0;
  fap_desc_t        qm_wr_desc = '0;
  logic [7:0]       qm_accept;
  logic [7:0]       qh_valid, qh_midhaul, qh_young, qh_held, qh_due, queue_idle;
  logic [5:0]       qh_words [8];
  logic [10:0]      qh_order [8];
  logic [7:0]       port_midhaul = 0;
  logic             qm_commit = 0, qm_commit_split = 0;
  logic [2:0]       qm_commit_port = 0;
  logic [2:0]       qm_mh_slot = 0;
  logic             qm_rd_valid;
  logic [269:0]     qm_rd_word;
  logic [31:0]      qm_rd_stamp;
  logic             drop_valid;
  logic [2:0]       drop_port;
  logic [1:0]       drop_reason;

  fap_queue_manager dut (
    .clk, .rst_n, .now, .reg_phase, .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_error, .reg_rdata,
    .qm_wr_valid, .qm_wr_port, .qm_wr_word, .qm_wr_desc, .qm_accept, .qh_valid, .qh_words, .qh_order, .qh_midhaul,
    .qh_young, .qh_held, .qh_due, .port_midhaul, .queue_idle, .qm_commit, .qm_commit_port, .qm_commit_split, .qm_mh_slot,
    .qm_rd_valid, .qm_rd_word, .qm_rd_stamp, .drop_valid, .drop_port, .drop_reason
  );

  // RELEASE 1.0 REFERENCE
  // The queue manager of release 1.0 takes the same inputs in a run with no port set to midhaul, and every
  // output must agree in every cycle. In other runs it gets no frame.
  logic        ref_reg_ack, ref_reg_error, ref_rd_valid, ref_drop_valid;
  logic [31:0] ref_reg_rdata, ref_rd_stamp;
  logic [7:0]  ref_accept, ref_qh_valid;
  logic [5:0]  ref_qh_words [8];
  logic [10:0] ref_qh_order [8];
  logic [269:0] ref_rd_word;
  logic [2:0]  ref_drop_port;
  logic [1:0]  ref_drop_reason;

  fap_queue_manager_release u_release (
    .clk, .rst_n, .now, .reg_phase, .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack(ref_reg_ack),
    .reg_error(ref_reg_error), .reg_rdata(ref_reg_rdata), .qm_wr_valid(qm_wr_valid && release_compare), .qm_wr_port,
    .qm_wr_word, .qm_wr_desc, .qm_accept(ref_accept), .qh_valid(ref_qh_valid), .qh_words(ref_qh_words),
    .qh_order(ref_qh_order), .qm_commit(qm_commit && release_compare),
    .qm_commit_port, .qm_rd_valid(ref_rd_valid), .qm_rd_word(ref_rd_word), .qm_rd_stamp(ref_rd_stamp),
    .drop_valid(ref_drop_valid), .drop_port(ref_drop_port), .drop_reason(ref_drop_reason)
  );

  // SETTINGS
  int  seed = 1;
  int  front_percent = 40;       // fronthaul share of the trunk slots
  int  pause_percent = 10;       // read mux cycles lost to fronthaul in a transfer
  int  gap_most = 3;             // longest gap between two transfers
  int  frames_per_phase = 600;
  bit  first_only = 0;           // announce each slot once, with bits 0 and 1 only after a commit
  int  yield_cycles = 128;
  bit  rebuild_expected = 0;
  bit  premise_on = 0;           // the phase meets the assumptions of the midhaul delay bound
  bit  behind_check = 1;         // fail on an old frame behind a midhaul commit that is not held
  int  lost_limit = 8;           // lost cycles allowed per midhaul frame
  int  bound_cycles = 200000;
  int  abut_cycles = 100000;
  int  abut_bytes = 65;
  int  backlog_period = 10000;   // cycles between midhaul backlogs of the +bound runs
  int  split_percent = 0;        // due backhaul heads committed split
  int  split_wait = 128;         // BACKHAUL_SPLIT_WAIT as last written
  int  split_asked = 0;

  int  errors = 0, misses = 0, held_misses = 0;
  int  miss_lines = 30;          // misses printed

  function automatic string worst_text(input int worst);
    return worst == -1000000 ? "none" : $sformatf("%0d", worst);
  endfunction

  function automatic void miss(input string text);
    misses++;
    if (misses <= miss_lines) $display("MISS %0d: %s", cycle, text);
  endfunction

  function automatic void held_miss(input string text);
    held_misses++;
    miss(text);
  endfunction

  // REGISTER ACCESS
  // The bus is driven from a clocked block, so that the request lines up with reg_phase whatever order the
  // simulator resumes the caller in.
  bit          bus_request = 0, bus_wait = 0, bus_done = 0, bus_write = 0, bus_error = 0;
  logic [11:0] bus_addr = 0;
  logic [31:0] bus_data = 0, bus_value = 0;

  always @(posedge clk) begin
    reg_req <= 1'b0;
    if (bus_request && !bus_wait && (cycle % 4) == 3) begin
      reg_req   <= 1'b1;
      reg_write <= bus_write;
      reg_addr  <= bus_addr;
      reg_wdata <= bus_data;
      bus_wait  <= 1'b1;
    end else if (bus_wait && reg_ack && reg_phase) begin
      bus_value   <= reg_rdata;
      bus_error   <= reg_error;
      bus_wait    <= 1'b0;
      bus_request <= 1'b0;
      bus_done    <= 1'b1;
    end
  end

  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] value, output bit error);
    bus_write   = write;
    bus_addr    = addr;
    bus_data    = data;
    bus_done    = 1'b0;
    bus_request = 1'b1;
    wait (bus_done);
    value = bus_value;
    error = bus_error;
  endtask

  task automatic reg_write_check(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] value;
    bit          error;
    reg_access(1'b1, addr, data, value, error);
    if (error) miss($sformatf("write of 0x%03h refused", addr));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] value);
    bit error;
    reg_access(1'b0, addr, 32'd0, value, error);
    if (error) miss($sformatf("read of 0x%03h refused", addr));
  endtask

  // FRAMES
  typedef struct {
    int          port;
    int          serial;
    int          words;
    int          bytes;
    logic [31:0] stamp;
    int          stored;           // cycle of the last word at the boundary, -1 while in transfer
    int          enqueue;          // cycle in which the queue manager writes the last word
    int          flip_index;       // word that takes an injected flip, -1 for none
    logic [269:0] flip_mask;       // bits that leave the queue manager flipped
    bit          stomp;            // err expected on the last word
    bit          time_lost;        // its enqueue time reads back uncorrectable, so it is due at once
    int          ahead_queues;     // other queues holding a stored frame at its enqueue, -1 before it
  } frame_t;

  frame_t offered [8][$];          // waiting in the ingress buffer
  frame_t stored  [8][$];          // in the queue manager, oldest first
  int     serial = 0;
  int     sent [8];
  int     delivered = 0, delivered_midhaul = 0, dropped_stale = 0, dropped_rebuild = 0;

  function automatic fap_word_t frame_word(input frame_t frame, input int index);
    fap_word_t word;
    word      = '0;
    word.kind = KIND_DATA;
    word.sof  = index == 0;
    word.eof  = index == frame.words - 1;
    word.last = word.eof ? 5'((frame.bytes - 1) % 32) : 5'd31;
    word.data = {32'(frame.port), 32'(frame.serial), 32'(index), 32'(frame.stamp),
                 32'(frame.serial * 7919 + index * 104729), 32'(~frame.serial), 32'(index * 31 + frame.port), 32'hA5C3_0F96};
    return word;
  endfunction

  function automatic int random_bytes();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 40) return $urandom_range(64, 100);
    if (pick < 70) return $urandom_range(101, 600);
    if (pick < 85) return $urandom_range(601, 1400);
    return $urandom_range(1401, 1522);
  endfunction

  task automatic offer(input int port, input int bytes, input int age);
    frame_t frame;
    frame.port   = port;
    frame.serial = serial++;
    frame.bytes  = bytes;
    frame.words  = (bytes + 31) / 32;
    frame.stamp  = now - 32'(age);
    frame.stored  = -1;
    frame.enqueue = -1;
    frame.flip_index = -1;
    frame.flip_mask  = '0;
    frame.stomp      = 0;
    frame.time_lost  = 0;
    frame.ahead_queues = -1;
    offered[port].push_back(frame);
  endtask

  // A frame that takes the flips armed in ECC_INJECT. A double flip leaves the word as read and err on the last word.
  task automatic offer_flipped(input int port, input int bytes, input int index, input bit double_flip);
    offer(port, bytes, 10);
    offered[port][offered[port].size() - 1].flip_index = index;
    if (double_flip) begin
      offered[port][offered[port].size() - 1].flip_mask = (270'(1) << 134) | 270'(1);
      offered[port][offered[port].size() - 1].stomp     = 1;
    end
  endtask

  function automatic fap_word_t sent_word(input frame_t frame, input int index);
    fap_word_t word;
    word = frame_word(frame, index);
    if (index == frame.flip_index) word = word ^ frame.flip_mask;
    if (frame.stomp && index == frame.words - 1) word.err = 1'b1;
    return word;
  endfunction

  // TRANSFERS
  // One transfer at a time, midhaul ports first, then backhaul round robin, each only while qm_accept shows
  // room, with random pauses as fronthaul reads take the read mux.
  bit     transfer_active = 0, transfers_on = 1;
  frame_t transfer;
  int     transfer_index = 0, transfer_gap = 0, last_backhaul = 7;
  bit     flood_ports [8];

  always @(posedge clk) begin
    qm_wr_valid <= 1'b0;
    if (rst_n && !transfer_active && transfer_gap > 0) transfer_gap--;
    else if (rst_n && !transfer_active && transfers_on) begin
      int pick;
      pick = -1;
      for (int p = 0; p < 8; p++)
        if (pick < 0 && port_midhaul[p] && offered[p].size() != 0 && qm_accept[p]) pick = p;
      for (int k = 1; k <= 8 && pick < 0; k++) begin
        int p;
        p = (last_backhaul + k) % 8;
        if (!port_midhaul[p] && offered[p].size() != 0 && qm_accept[p]) begin
          pick          = p;
          last_backhaul = p;
        end
      end
      if (pick >= 0) begin
        transfer        = offered[pick].pop_front();
        transfer_active = 1;
        transfer_index  = 0;
      end
    end
    if (transfer_active && $urandom_range(0, 99) >= pause_percent) begin
      qm_wr_valid <= 1'b1;
      qm_wr_port  <= 3'(transfer.port);
      qm_wr_word  <= frame_word(transfer, transfer_index);
      if (transfer_index == 0) begin
        qm_wr_desc        <= '0;
        qm_wr_desc.words  <= 6'(transfer.words);
        qm_wr_desc.bytes  <= 11'(transfer.bytes);
        qm_wr_desc.stamp  <= transfer.stamp;
        qm_wr_desc.class_ <= port_midhaul[transfer.port] ? CLASS_MIDHAUL : CLASS_BACKHAUL;
      end
      if (transfer_index == transfer.words - 1) begin
        transfer_active = 0;
        transfer_gap    = $urandom_range(release_compare, gap_most);
        transfer.stored = cycle;
        transfer.enqueue = cycle + 2;   // on qm_wr_valid in the next cycle, written after the boundary register
        stored[transfer.port].push_back(transfer);
        sent[transfer.port]++;
      end else begin
        transfer_index++;
      end
    end
  end

  // TRUNK SLOTS
  // Fronthaul slots are drawn before the run in bursts of 2 to 48 words, so they never depend on
  // midhaul. A slot that carries a midhaul word records the word and the cycle of its commit.
  localparam int SLOTS = 1 << 19;

  bit     front [SLOTS];
  int     slot_commit [SLOTS];
  bit     slot_midhaul [SLOTS];

  // A run that outgrows the slot map would commit on slots it never drew
  always @(posedge clk) begin
    if (cycle == SLOTS - 1000) begin
      $display("FAIL the run outgrew the slot map of %0d cycles", SLOTS);
      $finish;
    end
  end

  task automatic draw_slots();
    int s;
    s = 0;
    while (s < SLOTS) begin
      if ($urandom_range(0, 99) < front_percent) begin
        int length;
        length = $urandom_range(2, 48);
        for (int i = 0; i < length && s < SLOTS; i++) front[s++] = 1;
      end else begin
        int length;
        length = $urandom_range(1, 48 * (100 - front_percent) / 100 + 1);
        for (int i = 0; i < length && s < SLOTS; i++) front[s++] = 0;
      end
    end
  endtask

  // SCHEDULER
  // Takes the heads of cycle t-1 at the edge that ends it and commits in t. The oldest valid midhaul head is committed,
  // unless it is young and a yield is drawn, or young while slot t+2 is fronthaul, when nothing is committed. No
  // backhaul frame is committed while a bit of qh_held was high. Backhaul frames are sent whole from t+1 with an idle
  // word after them, and a midhaul frame takes every free slot from t+2 on.
  logic [7:0]  view_valid = 0, view_midhaul = 0, view_young = 0, view_due = 0;
  logic [5:0]  view_words [8];
  logic [10:0] view_order [8];
  bit          view_held = 0;
  bit          commits_on = 1;
  bit          blocked [8];
  int          yield_percent = 30, backhaul_percent = 70;
  int          busy_until = 0;        // the next commit may come in this cycle
  int          last_commit [8], previous_commit [8];
  int          yields = 0, midhaul_commits = 0, backhaul_commits = 0, deferrals = 0, holds = 0;
  int          split_commits = 0, split_words = 0;
  int          flip_reads = 0;        // reads of flipped words committed since the last count check

  // Premises of the midhaul delay bound, for frames of queues that the scheduler serves. A backhaul commit in t
  // needs t < enqueue + MIDHAUL_YIELD for every stored midhaul frame, decisions taken in the cycle after a midhaul
  // commit included. A cycle in which a commit is allowed, no midhaul head is valid and a midhaul frame has been
  // stored for 12 cycles or more is lost, and at most lost_limit are lost between two midhaul commits.
  int          premise_commits = 0, backhaul_age_worst = -1000000;
  int          after_commit_commits = 0, after_commit_age_worst = -1000000;
  int          lost = 0, lost_total = 0, lost_worst = 0, lost_worst_cycle = 0;
  int          midhaul_commit_cycle = -10, midhaul_commit_queue = -1;
  bit          allowed_ring [4], midhaul_commit_ring [4];     // by decision cycle
  int          backhaul_misses = 0, no_head_misses = 0, lost_misses = 0;
  int          lost_shared = 0;            // lost cycles with old frames in two queues or more
  bit          abut_check = 0;

  // Abut rule, under +abut. A midhaul frame enqueued in e, while k other queues hold a stored frame, must be
  // shown for a commit in every allowed cycle t >= e + 10 + min(k, 7) whose slot t+2 is free. The frame behind a
  // commit in c shows only from c+2, so the commit allowed in c+2 after a two-word frame of its own queue is
  // excused. The fetch reads of backhaul commits can come first, each pair by two cycles (see ABUT RULE).
  localparam int READ_IN_CYCLES = 10;      // descriptor into the head 4, read-ahead 6
  localparam int RING_AHEAD_MOST = 7;
  int          abut_misses = 0;
  int          abut_frames = 0, abut_judged = 0, abut_slots_lost = 0, abut_excused = 0;   // this phase
  int          abut_excused_backhaul = 0, abut_backhaul_commits = 0, abut_fetch_pairs = 0;
  int          abut_judged_behind_pairs = 0;      // judged frames with a fetch pair ahead of their read
  int          abut_lead_least = 0, abut_lead_most = 0;
  int          abut_lost_start = 0;
  int          fetch_pair_start [$];              // first fetch read of each backhaul commit with a next frame
  int          last_backhaul_commit = -1, last_backhaul_queue = -1, last_backhaul_words = 0;

  function automatic int fetch_pairs_between(input int first, input int last);
    int pairs;
    pairs = 0;
    foreach (fetch_pair_start[i])
      if (fetch_pair_start[i] >= first && fetch_pair_start[i] <= last) pairs++;
    return pairs;
  endfunction

  // Pairs that can come before the read of the frame at the front of queue q for a commit in t
  function automatic int fetch_pairs_ahead(input int q, input int t);
    return fetch_pairs_between(stored[q][0].enqueue > previous_commit[q] ? stored[q][0].enqueue : previous_commit[q],
                               t - 2);
  endfunction

  function automatic int abut_lead(input frame_t frame);
    return READ_IN_CYCLES + (frame.ahead_queues > RING_AHEAD_MOST ? RING_AHEAD_MOST : frame.ahead_queues);
  endfunction

  // Expected read-out, by the cycle in which the word is on qm_rd_word
  bit          expect_valid [int];
  fap_word_t   expect_word [int];
  logic [31:0] expect_stamp [int];
  int          open_midhaul_end = 0;  // last slot of the latest midhaul frame
  int          split_end [8];         // last slot of the queue's latest split frame

  // Next-head delay after a midhaul commit, by frame length. A commit that follows the queue's previous
  // commit within 12 cycles leaves no time to read the frame after next ahead, so it is counted apart.
  bit          follow_pending [8], follow_close [8];
  int          follow_commit [8], follow_words [8];
  int          follow_worst [3];
  int          follow_count [3];
  int          follow_late = 0, close_worst = 0, close_count = 0;

  function automatic bit older(input logic [10:0] a, input logic [10:0] b);
    return $signed(11'(a - b)) < 0;
  endfunction

  always @(posedge clk) begin
    qm_commit       <= 1'b0;
    qm_commit_split <= 1'b0;
    if (rst_n) begin
      int t, best_midhaul, best_backhaul, pick;
      bit allowed, young, split;
      t = cycle + 1;                  // the cycle this decision drives
      view_valid   = qh_valid;
      view_midhaul = qh_midhaul;
      view_young   = qh_young;
      view_due     = qh_due;
      view_held    = qh_held != '0;
      for (int q = 0; q < 8; q++) begin
        view_words[q] = qh_words[q];
        view_order[q] = qh_order[q];
      end

      best_midhaul  = -1;
      best_backhaul = -1;
      for (int q = 0; q < 8; q++) begin
        if (view_valid[q] && !blocked[q]) begin
          if (view_midhaul[q]) begin
            if (best_midhaul < 0 || older(view_order[q], view_order[best_midhaul])) best_midhaul = q;
          end else begin
            if (best_backhaul < 0 || older(view_order[q], view_order[best_backhaul])) best_backhaul = q;
          end
        end
      end
      pick    = -1;
      allowed = commits_on && t >= busy_until && open_midhaul_end <= t + 1;
      young   = best_midhaul >= 0 && view_young[best_midhaul];
      if (allowed) begin
        if (best_midhaul >= 0 && young && front[t + 2]) begin
          deferrals++;
        end else if (best_midhaul >= 0) begin
          pick = best_midhaul;
          if (young && best_backhaul >= 0 && !view_held && $urandom_range(0, 99) < yield_percent) begin
            pick = best_backhaul;
            yields++;
          end
        end else if (best_backhaul >= 0 && !view_held && $urandom_range(0, 99) < backhaul_percent) begin
          pick = best_backhaul;
        end
        // A split needs the premises of a backhaul commit outside the yield, and only a due head is split.
        split = pick >= 0 && pick == best_backhaul && best_midhaul < 0 && view_due[pick] && split_percent > 0 &&
                $urandom_range(0, 99) < split_percent;
        if (view_held && best_backhaul >= 0 && (best_midhaul < 0 || young)) holds++;
      end

      if (!allowed) split = 0;
      allowed_ring[t % 4]        = allowed;
      midhaul_commit_ring[t % 4] = pick >= 0 && view_midhaul[pick];
      if (pick >= 0 && view_midhaul[pick]) begin
        midhaul_commit_cycle = t;
        midhaul_commit_queue = pick;
      end

      // ABUT RULE
      for (int q = 0; q < 8; q++) begin
        foreach (stored[q][i]) begin
          if (stored[q][i].enqueue == t) begin
            int holding;
            holding = 0;
            for (int r = 0; r < 8; r++)
              if (r != q && stored[r].size() != 0 && stored[r][0].enqueue < t) holding++;
            stored[q][i].ahead_queues = holding;
          end
        end
      end

      // A backhaul commit in b of w words reads the new head's words 0 and 1 in b+w-1 and b+w when a further frame
      // of its queue is stored (Uplink, Backhaul placement), and the fetch port serves that pair first. A frame is
      // shown for a commit in t if its word 1 is read by t-2, and it can be read only once it is enqueued (e) and
      // its descriptor has left the ring, which for the frame behind a commit in c happens at the commit before c.
      // Every pair that starts from the later of the two up to t-2 can hold the read back by two cycles, so the
      // slot is excused while t < max(e + lead, c + 3) + 2n for n such pairs. An earlier pair ends before the
      // frame can be picked.
      if (abut_check && allowed && !front[t + 2]) begin
        bit shown;
        int required, excused, excused_backhaul, late_queue;
        shown            = 0;
        required         = 0;
        excused          = 0;
        excused_backhaul = 0;
        late_queue       = -1;
        for (int q = 0; q < 8; q++)
          if (port_midhaul[q] && !blocked[q] && view_valid[q]) shown = 1;
        for (int q = 0; q < 8; q++) begin
          if (!shown && port_midhaul[q] && !blocked[q] && stored[q].size() != 0 && stored[q][0].ahead_queues >= 0 &&
              t - stored[q][0].enqueue >= abut_lead(stored[q][0])) begin
            int bound;
            bound = stored[q][0].enqueue + abut_lead(stored[q][0]);
            if (bound < last_commit[q] + 3) bound = last_commit[q] + 3;
            if (t < last_commit[q] + 3) begin
              excused++;
            end else if (t < bound + 2 * fetch_pairs_ahead(q, t)) begin
              excused_backhaul++;
            end else begin
              required++;
              if (late_queue < 0) late_queue = q;
            end
          end
        end
        if (required != 0) begin
          frame_t late;
          string  backhaul;
          late = stored[late_queue][0];
          abut_misses++;
          abut_slots_lost++;
          backhaul = last_backhaul_commit < 0 ? "" :
                     $sformatf("; %0d backhaul fetch pairs ahead of its read, last backhaul commit in cycle %0d of queue %0d with %0d words",
                               fetch_pairs_ahead(late_queue, t), last_backhaul_commit, last_backhaul_queue,
                               last_backhaul_words);
          miss($sformatf("slot %0d lost: frame %0d of queue %0d enqueued %0d cycles before with %0d other queues holding frames, no head shown%s",
                         t + 2, late.serial, late_queue, t - late.enqueue, late.ahead_queues, backhaul));
        end else if (excused != 0) begin
          abut_excused++;
        end else if (excused_backhaul != 0) begin
          abut_excused_backhaul++;
        end
      end

      // BACKHAUL COMMIT AGAINST THE YIELD WINDOW
      if (premise_on && pick >= 0 && !view_midhaul[pick]) begin
        bit after_commit;
        after_commit = t == midhaul_commit_cycle + 2;
        premise_commits++;
        if (after_commit) after_commit_commits++;
        for (int q = 0; q < 8; q++) begin
          if (port_midhaul[q] && !blocked[q] && stored[q].size() != 0 && stored[q][0].enqueue >= 0) begin
            int age;
            age = t - stored[q][0].enqueue;
            if (age > backhaul_age_worst) backhaul_age_worst = age;
            if (after_commit && q == midhaul_commit_queue && age > after_commit_age_worst) after_commit_age_worst = age;
            if (age >= yield_cycles) begin
              backhaul_misses++;
              miss($sformatf("backhaul commit of queue %0d, midhaul frame %0d of queue %0d enqueued %0d cycles before%s",
                             pick, stored[q][0].serial, q, age,
                             after_commit && q == midhaul_commit_queue ? ", decided in the cycle after its midhaul commit" : ""));
            end
          end
        end
      end

      if (pick >= 0) begin
        frame_t frame;
        if (rebuild_expected && stored[pick].size() == 0) begin
          miss($sformatf("commit of queue %0d during the rebuild with nothing stored", pick));
        end else if (stored[pick].size() == 0) begin
          miss($sformatf("head of queue %0d offered with no frame stored", pick));
        end else begin
          frame = stored[pick].pop_front();
          if (abut_check && view_midhaul[pick]) begin
            abut_frames++;
            if (frame.ahead_queues >= 0 && t - frame.enqueue >= abut_lead(frame)) begin
              if (abut_judged == 0 || t - frame.enqueue < abut_lead_least) abut_lead_least = t - frame.enqueue;
              if (abut_judged == 0 || t - frame.enqueue > abut_lead_most)  abut_lead_most  = t - frame.enqueue;
              abut_judged++;
              if (fetch_pairs_between(frame.enqueue > previous_commit[pick] ? frame.enqueue : previous_commit[pick],
                                      t - 2) != 0)
                abut_judged_behind_pairs++;
            end
          end
          if (abut_check && !view_midhaul[pick] && !split) begin
            abut_backhaul_commits++;
            last_backhaul_commit = t;
            last_backhaul_queue  = pick;
            last_backhaul_words  = frame.words;
            if (stored[pick].size() != 0 && stored[pick][0].enqueue <= t) begin
              abut_fetch_pairs++;
              fetch_pair_start.push_back(t + frame.words - 1);
              while (fetch_pair_start[0] < t - 4000) void'(fetch_pair_start.pop_front());
            end
          end
          if (view_words[pick] != 6'(frame.words))
            miss($sformatf("queue %0d head shows %0d words, frame %0d has %0d", pick, view_words[pick],
                           frame.serial, frame.words));
          if (view_midhaul[pick] != port_midhaul[pick]) miss($sformatf("queue %0d head class wrong", pick));
          qm_commit       <= 1'b1;
          qm_commit_port  <= 3'(pick);
          qm_commit_split <= split;
          follow_pending[pick] = 0;
          follow_close[pick]   = t - last_commit[pick] < 12;
          previous_commit[pick] = last_commit[pick];
          last_commit[pick]    = t;
          expect_stamp[t + 1] = frame.stamp;
          // A midhaul frame takes words 0 and 1 from the head buffer only for slots t+2 and t+3, and reads
          // them from memory again otherwise.
          if (frame.flip_index >= 2)
            flip_reads++;
          else if (frame.flip_index >= 0)
            flip_reads += 1 + int'((view_midhaul[pick] || split) &&
                                   frame.flip_index >= int'(!front[t + 2]) + int'(!front[t + 3]));
          if (view_midhaul[pick] || split) begin
            int s;
            s = t + 2;
            for (int j = 0; j < frame.words; j++) begin
              while (front[s]) s++;
              slot_midhaul[s] = 1;
              slot_commit[s]  = t;
              expect_valid[s - 1] = 1;
              expect_word[s - 1]  = sent_word(frame, j);
              s++;
            end
            open_midhaul_end = s - 1;
            busy_until       = t + 1;
            if (split) begin
              split_commits++;
              split_words += frame.words;
              split_end[pick] = s - 1;
            end else begin
              midhaul_commits++;
              if (stored[pick].size() != 0 && stored[pick][0].stored >= 0 && stored[pick][0].stored + 60 < t) begin
                follow_pending[pick] = 1;
                follow_commit[pick]  = t;
                follow_words[pick]   = frame.words;
              end
              if (frame.words > 3) delivered_midhaul++;
            end
          end else begin
            for (int i = 0; i < frame.words; i++) begin
              expect_valid[t + 1 + i] = 1;
              expect_word[t + 1 + i]  = sent_word(frame, i);
            end
            busy_until = t + frame.words + 1;
            backhaul_commits++;
          end
          delivered++;
        end
      end

      // Announcements for cycle t: slot t+k for bit k-1, never before the cycle after the commit
      for (int k = 1; k <= 3; k++) begin
        bit announce;
        announce = slot_midhaul[t + k] && t >= slot_commit[t + k] + 1;
        if (first_only && k < 3) announce = announce && t == slot_commit[t + k] + 1;
        qm_mh_slot[k - 1] <= announce;
      end
    end
  end

  // HEAD TRACE
  // +trace_from and +trace_to print the heads and the prefetch state of the midhaul queues 0 to 3 in each cycle of
  // the range, with the bench's stored frames (count, then serial and enqueue cycle of the first two).
  int trace_from = -1, trace_to = -1;

  always @(posedge clk) begin
    if (cycle >= trace_from && cycle <= trace_to) begin
      string frames;
      frames = "";
      for (int q = 0; q < 4; q++) begin
        frames = {frames, $sformatf(" q%0d:%0d", q, stored[q].size())};
        for (int i = 0; i < 2 && i < stored[q].size(); i++)
          frames = {frames, $sformatf(" s%0d/e%0d", stored[q][i].serial, stored[q][i].enqueue)};
      end
      $display("TRACE %0d commit %0b/%0d slot %b | head %b ready %b next %b next_ready %b pending %b qh_valid %b held %b young %b | pf %0b q%0d next %0b word %0b busy %0b seq %0b pick %0b/%0d/%0b commit_go %0b mh_open %0b |%s",
               cycle, qm_commit, qm_commit_port, qm_mh_slot, dut.head_valid[3:0], dut.head_ready[3:0],
               dut.next_valid[3:0], dut.next_ready[3:0], dut.next_pending[3:0], qh_valid[3:0], qh_held[3:0], qh_young[3:0], dut.pf_active,
               dut.pf_queue, dut.pf_next, dut.pf_word, dut.port_busy, dut.seq_active, dut.midhaul_pick_valid,
               dut.midhaul_pick, dut.midhaul_pick_next, dut.commit_go, dut.mh_open, frames);
    end
  end

  // PREFETCH ORDER
  // Midhaul frames are read in ahead of every backhaul head, so the read-ahead never picks a backhaul head while a
  // midhaul frame waits for its words. The check looks at the queue manager's pick: since the next pick is taken in
  // the cycle of word 1, a backhaul head read first costs the midhaul frame no more cycles than the losses the bound
  // allows, and the lost cycle count cannot tell them apart.
  int order_misses = 0;

  always @(posedge clk) begin
    if (rst_n && premise_on && dut.clock_on && dut.midhaul_pick_valid && dut.pf_start_valid &&
        !dut.queue_midhaul[dut.pf_start]) begin
      order_misses++;
      miss($sformatf("backhaul head %0d offered to the read-ahead while a midhaul frame waits", dut.pf_start));
    end
  end

  // LOST CYCLES
  // Cycle t is lost when a commit was allowed in it, no midhaul head of a served queue is valid in it and a
  // midhaul frame of a served queue has been stored for 12 cycles or more.
  always @(posedge clk) begin
    if (rst_n && premise_on) begin
      if (midhaul_commit_ring[cycle % 4]) begin
        if (lost > lost_worst) begin
          lost_worst       = lost;
          lost_worst_cycle = cycle;
        end
        if (lost > lost_limit) begin
          lost_misses++;
          miss($sformatf("%0d lost cycles before the midhaul commit in cycle %0d", lost, cycle));
        end
        lost = 0;
      end else if (allowed_ring[cycle % 4]) begin
        bit valid;
        int waiting;
        valid   = 0;
        waiting = 0;
        for (int q = 0; q < 8; q++) begin
          if (port_midhaul[q] && !blocked[q] && qh_valid[q]) valid = 1;
          if (port_midhaul[q] && !blocked[q] && stored[q].size() != 0 && stored[q][0].enqueue >= 0 &&
              cycle - stored[q][0].enqueue >= 12) waiting++;
        end
        if (!valid && waiting != 0) begin
          lost++;
          lost_total++;
        end
        if (!valid && waiting > 1) lost_shared++;
      end
    end
  end

  // READ-OUT CHECK
  int words_checked = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      bit want;
      want = expect_valid.exists(cycle);
      if (qm_rd_valid != want) begin
        miss($sformatf("qm_rd_valid %0b, expected %0b", qm_rd_valid, want));
      end else if (want) begin
        fap_word_t got, exp;
        got = qm_rd_word;
        exp = expect_word[cycle];
        if (got != exp)
          miss($sformatf("word port %0d frame %0d index %0d: got port %0d frame %0d index %0d, sof %0b eof %0b err %0b",
                         exp.data[255:224], exp.data[223:192], exp.data[191:160], got.data[255:224], got.data[223:192],
                         got.data[191:160], got.sof, got.eof, got.err));
        words_checked++;
      end
      if (expect_stamp.exists(cycle) && qm_rd_stamp != expect_stamp[cycle])
        miss($sformatf("qm_rd_stamp 0x%08h, expected 0x%08h", qm_rd_stamp, expect_stamp[cycle]));
      expect_valid.delete(cycle);
      expect_word.delete(cycle);
      expect_stamp.delete(cycle);
    end
  end

  // NEXT HEAD AFTER A MIDHAUL COMMIT
  always @(posedge clk) begin
    for (int q = 0; q < 8; q++) begin
      if (follow_pending[q] && cycle >= follow_commit[q] + 2 && qh_valid[q]) begin
        int delay, bin;
        delay = cycle - follow_commit[q];
        bin   = follow_words[q] == 2 ? 0 : follow_words[q] == 3 ? 1 : 2;
        if (follow_close[q]) begin
          if (delay > close_worst) close_worst = delay;
          close_count++;
        end else begin
          if (delay > follow_worst[bin]) follow_worst[bin] = delay;
          follow_count[bin]++;
          if (delay > 4) follow_late++;
        end
        follow_pending[q] = 0;
      end
    end
  end

  // FLAGS
  // qh_young of cycle c belongs to the head beside it and gives its age in cycle c-1. queue_idle may be
  // high only while no frame of the queue is in transfer, stored or on its way out, and must be high
  // once a queue has been empty for 12 cycles.
  //
  // The head of a queue is its oldest stored frame from the second cycle after the commit of the frame ahead.
  // qh_held may be high only for a midhaul head that has not yet been shown on qh_valid and whose qh_young is
  // low, and it must be high for such a head once 11 cycles have passed since its enqueue, by which time the
  // head is in its registers. A midhaul queue that shows nothing for its head (qh_valid, qh_held and qh_young
  // low) may do so for at most 11 cycles after the enqueue.
  //
  // In the cycle after a midhaul commit, qh_young still belongs to the committed head. qh_held must then be high
  // for a frame behind it that was enqueued before this cycle and is old by its stamp in this cycle, and low with
  // no such frame enqueued. A young frame behind may go either way, because the RTL also holds one that is still
  // in the descriptor ring, and for the head check it counts as shown.
  int empty_since [8], busy_since [8];
  int young_seen = 0, held_seen = 0, no_head_worst = 0, behind_held = 0, behind_young = 0;
  int behind_missed = 0, behind_missed_worst = 0;
  int shown_serial [8];

  always @(posedge clk) begin
    if (rst_n && cycle > 20 && !rebuild_expected) begin
      for (int q = 0; q < 8; q++) begin
        bit busy, young, shown;
        if (qh_valid[q] && stored[q].size() != 0 && cycle > last_commit[q] + 1) begin
          young = port_midhaul[q] && 27'(now - 32'd1 - stored[q][0].stamp) < 27'(yield_cycles);
          if (young) young_seen++;
          if (qh_young[q] != young)
            miss($sformatf("qh_young[%0d] %0b for frame %0d, stamp age %0d", q, qh_young[q], stored[q][0].serial,
                           now - 32'd1 - stored[q][0].stamp));
        end

        // Held flag and heads not shown
        if (qh_held[q]) held_seen++;
        if (qh_held[q] && qh_valid[q]) held_miss($sformatf("qh_held[%0d] and qh_valid[%0d] both high", q, q));
        if (stored[q].size() == 0 || cycle <= last_commit[q]) begin
          if (qh_held[q]) held_miss($sformatf("qh_held[%0d] high with no head being read in", q));
        end else begin
          frame_t head;
          bit     reading, old;
          head    = stored[q][0];
          reading = qh_midhaul[q] && shown_serial[q] != head.serial && !qh_valid[q];
          old     = 27'(now - 32'd1 - head.stamp) >= 27'(yield_cycles);
          if (cycle == last_commit[q] + 1) begin
            bit stored_behind, old_behind;
            stored_behind = port_midhaul[q] && head.enqueue >= 0 && cycle > head.enqueue;
            old_behind    = 27'(now - head.stamp) >= 27'(yield_cycles);
            if (qh_held[q]) behind_held++;
            if (stored_behind && !old_behind) behind_young++;
            if (qh_held[q] && !stored_behind)
              held_miss($sformatf("qh_held[%0d] high in the cycle after a commit, frame %0d behind not stored", q,
                                  head.serial));
            if (!qh_held[q] && stored_behind && old_behind) begin
              behind_missed++;
              if (cycle - head.enqueue > behind_missed_worst) behind_missed_worst = cycle - head.enqueue;
            end
            if (!qh_held[q] && stored_behind && old_behind && (behind_check || cycle - head.enqueue > 11))
              held_miss($sformatf("qh_held[%0d] low in the cycle after a commit, frame %0d behind enqueued %0d cycles before, stamp age %0d",
                                  q, head.serial, cycle - head.enqueue, now - head.stamp));
          end else begin
            if (qh_held[q] && !(reading && !qh_young[q] && old))
              held_miss($sformatf("qh_held[%0d] high for frame %0d (midhaul %0b, shown before %0b, qh_young %0b, stamp age %0d)",
                             q, head.serial, qh_midhaul[q], shown_serial[q] == head.serial, qh_young[q],
                             now - 32'd1 - head.stamp));
            if (!qh_held[q] && reading && !qh_young[q] && old && head.enqueue >= 0 && cycle > head.enqueue + 11)
              held_miss($sformatf("qh_held[%0d] low for frame %0d, not shown %0d cycles after its enqueue", q, head.serial,
                             cycle - head.enqueue));
          end
          if (cycle == last_commit[q] + 1) shown = qh_held[q] || 27'(now - head.stamp) < 27'(yield_cycles);
          else                             shown = qh_held[q] || qh_young[q];
          if (premise_on && reading && !shown && head.enqueue >= 0) begin
            int age;
            age = cycle - head.enqueue;
            if (age > no_head_worst) no_head_worst = age;
            if (age > 11) begin
              no_head_misses++;
              miss($sformatf("queue %0d shows no head %0d cycles after the enqueue of frame %0d%s", q, age, head.serial,
                             cycle == last_commit[q] + 1 ? ", in the cycle after a commit" : ""));
            end
          end
          if (qh_valid[q]) shown_serial[q] = head.serial;
        end
        if (qh_valid[q] && qh_midhaul[q] != port_midhaul[q]) miss($sformatf("qh_midhaul[%0d] wrong", q));
        busy = stored[q].size() != 0 || (transfer_active && transfer.port == q && transfer_index > 0) ||
               (qm_wr_valid && qm_wr_port == 3'(q));
        foreach (expect_word[c])
          if (int'(expect_word[c].data[255:224]) == q) busy = 1;
        if (!busy) busy_since[q] = cycle + 1;
        if (busy) empty_since[q] = cycle;
        if (queue_idle[q] && busy && cycle - busy_since[q] >= 2)
          miss($sformatf("queue_idle[%0d] high with a frame in the queue since cycle %0d", q, busy_since[q]));
        if (!queue_idle[q] && cycle - empty_since[q] > 12)
          miss($sformatf("queue_idle[%0d] low, queue empty since cycle %0d", q, empty_since[q]));
      end
    end
  end

  // DUE FLAGS
  // qh_due of cycle c belongs to the head of the queue from the second cycle after the commit ahead of it, and
  // must be high exactly while that head is a backhaul frame with c - 1 - e >= BACKHAUL_SPLIT_WAIT, sticky until
  // it leaves and cleared by a wait of 0. A head whose enqueue time reads back uncorrectable is due at once. A
  // late flag is a miss only once the head shows on qh_valid, because the bench cannot see when the head is
  // loaded. The cycles around a wait write and a discard are not compared.
  int  due_serial [8], due_rise [8], discard_cycle [8];
  bit  due_state [8];
  int  due_cycles = 0, due_rises = 0, due_exact = 0, due_lost_heads = 0, due_hidden = 0, due_misses = 0;
  int  wait_change = -100;
  bit  wait_pause = 0;
  int  split_open_cycles = 0;

  always @(posedge clk) begin
    if (rst_n && cycle > 20) begin
      for (int q = 0; q < 8; q++) begin
        bit known, expect_due;
        frame_t head;
        known = !rebuild_expected && !wait_pause && cycle - wait_change >= 4 && cycle >= discard_cycle[q] + 4 &&
                cycle >= last_commit[q] + 2;
        expect_due = 0;
        if (stored[q].size() != 0 && stored[q][0].enqueue >= 0 && cycle > stored[q][0].enqueue) begin
          head = stored[q][0];
          if (due_serial[q] != head.serial) begin
            due_serial[q] = head.serial;
            due_state[q]  = 0;
            due_rise[q]   = 0;
          end
          if (split_wait == 0 || port_midhaul[q])                           due_state[q] = 0;
          else if (head.time_lost && qh_valid[q])                           due_state[q] = 1;
          else if (27'(cycle - 1 - head.enqueue) >= 27'(split_wait))        due_state[q] = 1;
          expect_due = due_state[q];
          if (known && qh_due[q] && !expect_due && !(head.time_lost && !qh_valid[q])) begin
            due_misses++;
            miss($sformatf("qh_due[%0d] high for frame %0d, %0d cycles after its enqueue, wait %0d%s", q, head.serial,
                           cycle - head.enqueue, split_wait, port_midhaul[q] ? ", a midhaul queue" : ""));
          end
          if (known && !qh_due[q] && expect_due) begin
            if (qh_valid[q]) begin
              due_misses++;
              miss($sformatf("qh_due[%0d] low for frame %0d, %0d cycles after its enqueue, wait %0d%s", q,
                             head.serial, cycle - head.enqueue, split_wait, head.time_lost ? ", enqueue time lost" : ""));
            end else begin
              due_hidden++;
            end
          end
          // First rise of the flag for this head: at the end of the wait, or shown already due
          if (known && qh_due[q] && expect_due && due_rise[q] == 0) begin
            due_rise[q] = cycle;
            due_rises++;
            if (head.time_lost)                                due_lost_heads++;
            else if (cycle == head.enqueue + 1 + split_wait)   due_exact++;
          end
          if (known) due_cycles++;
        end else if (known && qh_due[q]) begin
          due_misses++;
          miss($sformatf("qh_due[%0d] high with no head", q));
        end
        if (split_end[q] > cycle && stored[q].size() == 0) split_open_cycles++;
      end
    end
  end

  // DROPS
  int drop_stale_port = -1;

  always @(posedge clk) begin
    if (rst_n && drop_valid) begin
      int p;
      p = drop_port;
      if (drop_reason == 2'd2) begin
        if (!blocked[p]) miss($sformatf("port %0d head discarded as stale while it was served", p));
        if (stored[p].size() == 0) miss($sformatf("stale drop on empty queue %0d", p));
        else void'(stored[p].pop_front());
        dropped_stale++;
        discard_cycle[p] = cycle;
      end else if (drop_reason == 2'd3 && rebuild_expected) begin
        dropped_rebuild++;
      end else begin
        miss($sformatf("port %0d frame dropped with reason %0d", p, drop_reason));
      end
    end
  end

  // RELEASE COMPARISON
  always @(posedge clk) begin
    if (rst_n && release_compare) begin
      bit same;
      same = qm_accept == ref_accept && qh_valid == ref_qh_valid && qm_rd_valid == ref_rd_valid &&
             drop_valid == ref_drop_valid && reg_ack == ref_reg_ack && qh_young == 8'd0 && qh_midhaul == 8'd0;
      for (int q = 0; q < 8; q++)
        same = same && qh_words[q] == ref_qh_words[q] && qh_order[q] == ref_qh_order[q];
      if (qm_rd_valid) same = same && qm_rd_word == ref_rd_word && qm_rd_stamp == ref_rd_stamp;
      if (drop_valid)  same = same && drop_port == ref_drop_port && drop_reason == ref_drop_reason;
      // Offsets 0x078 to 0x088 are new, and release 1.0 refuses them.
      if (reg_ack && !(reg_addr >= 12'h078 && reg_addr <= 12'h088))
        same = same && reg_error == ref_reg_error && reg_rdata == ref_reg_rdata;
      if (!same) miss("outputs differ from release 1.0");
    end
  end

  // PHASES

  task automatic wait_drained(input int limit);
    int start;
    start = cycle;
    while (cycle - start < limit) begin
      bit empty;
      empty = !transfer_active && expect_valid.size() == 0;
      for (int p = 0; p < 8; p++) empty = empty && offered[p].size() == 0 && stored[p].size() == 0;
      if (empty) break;
      @(posedge clk);
    end
    if (cycle - start >= limit) miss("traffic did not drain");
    repeat (20) @(posedge clk);
  endtask

  task automatic random_traffic(input int frames, input int spacing);
    for (int i = 0; i < frames; i++) begin
      int port, age;
      port = $urandom_range(0, 7);
      age  = $urandom_range(0, 99) < 50 ? $urandom_range(0, 60) : $urandom_range(60, 3000);
      offer(port, random_bytes(), age);
      repeat ($urandom_range(0, spacing)) @(posedge clk);
    end
  endtask

  // Backhaul ports 4 to 7 always have a frame waiting, and midhaul ports 0 to 3 offer frames at random at up to
  // their line rate, each with the stamp of a frame just received, so midhaul heads are young when they are stored.
  // Every backlog_period cycles one midhaul port instead stores a backlog of 12 old 64-byte frames behind a blocked
  // head, which then leaves back to back.
  task automatic bound_traffic(input int length);
    int start, next_offer [4], backlog_port, backlog_release;
    start           = cycle;
    backlog_port    = -1;
    backlog_release = 0;
    for (int p = 0; p < 4; p++) next_offer[p] = cycle + $urandom_range(0, 200);
    while (cycle - start < length) begin
      for (int p = 4; p < 8; p++)
        if (offered[p].size() < 2) offer(p, random_bytes(), 0);
      if (backlog_port < 0 && (cycle - start) % backlog_period == backlog_period / 2) begin
        backlog_port          = ((cycle - start) / backlog_period) % 4;
        backlog_release       = cycle + 400;
        blocked[backlog_port] = 1;
        for (int i = 0; i < 12; i++) offer(backlog_port, 64, 400);
      end else if (backlog_port >= 0 && cycle >= backlog_release) begin
        blocked[backlog_port] = 0;
        backlog_port          = -1;
      end
      for (int p = 0; p < 4; p++) begin
        if (cycle >= next_offer[p] && p != backlog_port) begin
          int bytes;
          bytes = random_bytes();
          offer(p, bytes, (bytes + 20) * 10 / 32);
          next_offer[p] = cycle + (bytes + 20) * 10 / 32 + ($urandom_range(0, 3) == 0 ? $urandom_range(0, 2000) : 0);
        end
      end
      @(posedge clk);
    end
  endtask

  // Every port midhaul with frames of one length at line rate, 65 bytes one every 26.56 cycles, the ports
  // started apart
  task automatic abut_traffic(input int length, input int bytes);
    int start, next_offer [8];
    start = cycle;
    for (int p = 0; p < 8; p++) next_offer[p] = 100 * (cycle + $urandom_range(0, 20));
    while (cycle - start < length) begin
      for (int p = 0; p < 8; p++) begin
        if (100 * cycle >= next_offer[p]) begin
          offer(p, bytes, (bytes + 20) * 10 / 32);
          next_offer[p] += (bytes + 20) * 1000 / 32;
        end
      end
      @(posedge clk);
    end
  endtask

  // Midhaul frames queue up behind blocked heads, then are served back to back from one queue, so every
  // commit has a stored next frame.
  task automatic midhaul_runs();
    for (int r = 0; r < 12; r++) begin
      int port, size;
      port = r % 4;
      size = r % 3 == 0 ? 64 : r % 3 == 1 ? 96 : random_bytes();
      blocked[port] = 1;
      for (int i = 0; i < 10; i++) offer(port, size, $urandom_range(0, 3000));
      repeat (400) @(posedge clk);
      blocked[port] = 0;
      wait_drained(20000);
    end
  endtask

  // PHASES OF THE ABUT RUN
  task automatic abut_phase_end(input string name, input int judged_least);
    $display("PHASE abut %s: %0d frames, %0d judged, %0d slots lost, %0d excused after a two-word frame of the same queue, %0d excused for backhaul fetch reads, judged frames committed %0d to %0d cycles after their enqueue, %0d lost cycles",
             name, abut_frames, abut_judged, abut_slots_lost, abut_excused, abut_excused_backhaul, abut_lead_least,
             abut_lead_most, lost_total - abut_lost_start);
    if (abut_backhaul_commits != 0)
      $display("PHASE abut %s: %0d backhaul commits, %0d with fetch reads of a next head, %0d judged frames with a fetch pair ahead of their read",
               name, abut_backhaul_commits, abut_fetch_pairs, abut_judged_behind_pairs);
    if (abut_judged < judged_least) miss($sformatf("phase %s judged %0d frames, fewer than %0d", name, abut_judged,
                                                   judged_least));
    abut_frames              = 0;
    abut_judged              = 0;
    abut_slots_lost          = 0;
    abut_excused             = 0;
    abut_excused_backhaul    = 0;
    abut_backhaul_commits    = 0;
    abut_fetch_pairs         = 0;
    abut_judged_behind_pairs = 0;
    abut_lost_start          = lost_total;
  endtask

  // Backhaul backlogs of the abut run: a third two-word frames, the rest 3 to 48 words
  function automatic int backhaul_bytes();
    int pick;
    pick = $urandom_range(0, 2);
    if (pick == 0) return 64;
    if (pick == 1) return $urandom_range(65, 600);
    return $urandom_range(601, 1522);
  endfunction

  // Every port has stored its offered frames or is refused room
  function automatic bit backlog_settled(input logic [7:0] ports);
    if (transfer_active && ports[transfer.port]) return 0;
    for (int p = 0; p < 8; p++)
      if (ports[p] && offered[p].size() != 0 && qm_accept[p]) return 0;
    return 1;
  endfunction

  // The frame waits until the read mux has taken it, so that frames are stored in the order drawn and not in the
  // bench's port order.
  task automatic offer_in_turn(input int port, input int bytes, input int age);
    offer(port, bytes, age);
    do @(posedge clk); while (offered[port].size() != 0);
  endtask

  function automatic bit any_enqueued(input logic [7:0] ports);
    for (int p = 0; p < 8; p++)
      if (ports[p] && stored[p].size() != 0 && cycle >= stored[p][0].enqueue) return 1;
    return 0;
  endfunction

  task automatic check_registers_at_rest(input logic [7:0] midhaul_ports);
    logic [31:0] value;
    reg_read(12'h084, value);
    if (value[7:0] != 8'hFF) miss($sformatf("MIDHAUL_STATUS idle 0x%02h at rest", value[7:0]));
    if (value[15:8] != midhaul_ports) miss($sformatf("MIDHAUL_STATUS classes 0x%02h", value[15:8]));
    if (value[27:16] != 0) miss($sformatf("MIDHAUL_STATUS words %0d at rest", value[27:16]));
    reg_read(12'h004, value);
    if (value[11:0] != 12'd2048) miss($sformatf("FREE_WORDS %0d at rest", value[11:0]));
  endtask

  // ERROR INJECTION
  // The buffer counters must have moved by exactly the reads of the flipped word, and the flips must be taken.
  int ecc_cases = 0, ecc_stomped = 0;

  task automatic ecc_check(input string name, input bit double_flip);
    logic [31:0] corrected, uncorrectable, status;
    reg_read(12'h058, corrected);
    reg_read(12'h05C, uncorrectable);
    reg_read(12'h00C, status);
    $display("ECC %s: CORRECTED %0d, UNCORRECTABLE %0d, %0d reads of the flipped word", name, corrected,
             uncorrectable, flip_reads);
    if (status[0]) miss($sformatf("%s: ECC_INJECT still armed", name));
    if (flip_reads == 0) miss($sformatf("%s: the flipped word was never committed", name));
    if (corrected != (double_flip ? 0 : flip_reads) || uncorrectable != (double_flip ? flip_reads : 0))
      miss($sformatf("%s: CORRECTED %0d and UNCORRECTABLE %0d after %0d reads of a %s flip", name, corrected,
                     uncorrectable, flip_reads, double_flip ? "double" : "single"));
    reg_write_check(12'h058, 32'd0);
    reg_write_check(12'h05C, 32'd0);
    flip_reads = 0;
    ecc_cases++;
    ecc_stomped += double_flip;
  endtask

  task automatic wait_stored(input int port);
    while (offered[port].size() != 0 || (transfer_active && transfer.port == port) ||
           (stored[port].size() != 0 && cycle <= stored[port][stored[port].size() - 1].enqueue))
      @(posedge clk);
    repeat (4) @(posedge clk);
  endtask

  // SPLIT BACKHAUL
  task automatic set_split_wait(input int value);
    wait_pause = 1;
    split_wait = value;
    reg_write_check(12'h088, 32'(value));
    wait_change = cycle;
    wait_pause  = 0;
  endtask

  task automatic wait_age(input int port, input int age);
    while (stored[port].size() == 0 || stored[port][0].enqueue < 0 || cycle - stored[port][0].enqueue < age)
      @(posedge clk);
  endtask

  // The flag of the head of a blocked queue must have risen in the given cycle.
  task automatic check_rise(input string name, input int port, input int expect_cycle);
    frame_t head;
    head = stored[port][0];
    $display("SPLIT %s: qh_due[%0d] rose %0d cycles after the enqueue, expected %0d", name, port,
             due_rise[port] - head.enqueue, expect_cycle - head.enqueue);
    if (due_serial[port] != head.serial || due_rise[port] != expect_cycle)
      miss($sformatf("%s: qh_due[%0d] rose in cycle %0d, expected %0d", name, port, due_rise[port], expect_cycle));
  endtask

  function automatic int midhaul_stored_words();
    int words;
    words = 0;
    for (int p = 0; p < 8; p++)
      if (port_midhaul[p]) foreach (stored[p][i]) words += 2 * ((stored[p][i].words + 1) / 2);
    return words;
  endfunction

  task automatic check_midhaul_words(input string name);
    logic [31:0] value;
    reg_read(12'h084, value);
    if (value[27:16] != 12'(midhaul_stored_words()))
      miss($sformatf("%s: MIDHAUL_STATUS shows %0d midhaul words, %0d stored", name, value[27:16],
                     midhaul_stored_words()));
  endtask

  task automatic wait_ports_drained(input logic [7:0] ports, input int limit);
    int start;
    bit busy;
    start = cycle;
    do begin
      @(posedge clk);
      busy = transfer_active || expect_valid.size() != 0;
      for (int p = 0; p < 8; p++) if (ports[p] && (offered[p].size() != 0 || stored[p].size() != 0)) busy = 1;
    end while (busy && cycle - start < limit);
    if (busy) miss("traffic of the released ports did not drain");
    repeat (20) @(posedge clk);
  endtask

  initial begin
    logic [31:0] value;
    int          phase_start;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("front=%d", front_percent));
    void'($value$plusargs("frames=%d", frames_per_phase));
    void'($value$plusargs("yield=%d", yield_percent));
    void'($value$plusargs("backhaul=%d", backhaul_percent));
    void'($value$plusargs("bound_cycles=%d", bound_cycles));
    void'($value$plusargs("backlog_period=%d", backlog_period));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    void'($value$plusargs("split=%d", split_percent));
    void'($value$plusargs("lost_limit=%d", lost_limit));
    void'($value$plusargs("abut_cycles=%d", abut_cycles));
    void'($value$plusargs("abut_bytes=%d", abut_bytes));
    split_asked = split_percent;
    void'($value$plusargs("miss_lines=%d", miss_lines));
    release_compare    = $test$plusargs("release");
    first_only         = $test$plusargs("first_only");
    behind_check       = !$test$plusargs("behind_info");
    void'($urandom(seed));
    draw_slots();
    for (int q = 0; q < 8; q++) begin
      follow_worst[q % 3] = 0;
      follow_count[q % 3] = 0;
      follow_pending[q]   = 0;
      blocked[q]     = 0;
      sent[q]        = 0;
      empty_since[q] = 0;
      busy_since[q]  = 0;
      last_commit[q]  = 0;
      previous_commit[q] = 0;
      shown_serial[q] = -1;
      due_serial[q]    = -1;
      due_state[q]     = 0;
      due_rise[q]      = 0;
      discard_cycle[q] = -100;
      split_end[q]     = 0;
    end

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;

    // Reset values and readiness
    reg_read(12'h078, value);
    if (value != 32'h200) miss($sformatf("MIDHAUL_RESERVE reset 0x%08h", value));
    reg_read(12'h07C, value);
    if (value != 32'h9897) miss($sformatf("MIDHAUL_AGE_LIMIT reset 0x%08h", value));
    reg_read(12'h080, value);
    if (value != 32'h80) miss($sformatf("MIDHAUL_YIELD reset 0x%08h", value));
    reg_read(12'h084, value);
    if (value != 32'hFF) miss($sformatf("MIDHAUL_STATUS reset 0x%08h", value));
    reg_read(12'h088, value);
    if (value != 32'h80) miss($sformatf("BACKHAUL_SPLIT_WAIT reset 0x%08h", value));
    do reg_read(12'h000, value); while (!value[0]);

    if ($test$plusargs("bound")) begin
      // Premises of the midhaul delay bound under saturated backhaul and fresh midhaul
      port_midhaul <= 8'h0F;
      repeat (4) @(posedge clk);
      premise_on  = 1;
      phase_start = cycle;
      bound_traffic(bound_cycles);
      wait_drained(200000);
      $display("PHASE bound: %0d frames, %0d midhaul and %0d backhaul commits, %0d yields, %0d deferrals, %0d words in %0d cycles, %0d young head cycles, %0d held cycles",
               delivered, midhaul_commits, backhaul_commits, yields, deferrals, words_checked, cycle - phase_start,
               young_seen, held_seen);
    end else if ($test$plusargs("abut")) begin
      // Eight ports at line rate, then a drained backlog on three ports
      port_midhaul <= 8'hFF;
      repeat (4) @(posedge clk);
      premise_on  = 1;
      abut_check  = 1;
      phase_start = cycle;
      abut_traffic(abut_cycles, abut_bytes);
      wait_drained(200000);
      for (int p = 0; p < 3; p++) begin
        blocked[p] = 1;
        for (int i = 0; i < 12; i++) offer(p, 1522, 400);
      end
      repeat (3000) @(posedge clk);
      for (int p = 0; p < 3; p++) blocked[p] = 0;
      wait_drained(200000);
      abut_phase_end("line rate and long backlog", 30);

      // Three-word frames of one queue with no other queue waiting
      for (int r = 0; r < 24; r++) begin
        int port;
        port          = r % 8;
        blocked[port] = 1;
        for (int i = 0; i < 50; i++) offer(port, 65, 400);
        wait_stored(port);
        blocked[port] = 0;
        wait_drained(20000);
      end
      abut_phase_end("one queue", 1000);

      // Rate-matched drain from three queues. With no fronthaul the read mux moves a word in every cycle and
      // starts the next transfer at once, as fast as the trunk sends, so each frame is stored while the frame
      // ahead streams out. The trunk is held 10 to 50 cycles after the first store of a round, which sets how
      // long before the end of the frame ahead the later frames of the round are stored.
      pause_percent = 0;
      gap_most      = 0;
      for (int r = 0; r < 40; r++) begin
        int ports [12], bytes [12], hold;
        for (int i = 0; i < 12; i++) begin
          ports[i] = $urandom_range(0, 2);
          bytes[i] = $urandom_range(0, 1) == 0 ? 1400 : 1522;
        end
        hold       = $urandom_range(10, 50);
        commits_on = 0;
        fork
          for (int i = 0; i < 12; i++) offer_in_turn(ports[i], bytes[i], 481);
          begin
            do @(posedge clk); while (!any_enqueued(8'h07));
            repeat (hold) @(posedge clk);
            commits_on = 1;
          end
        join
        wait_drained(20000);
      end
      pause_percent = 10;
      gap_most      = 3;
      abut_phase_end("rate-matched drain", 200);

      // Two-word frames of two to four queues in a random enqueue order. A frame may lose the slot after a frame
      // of its own queue only while no other queue shows a head.
      for (int r = 0; r < 30; r++) begin
        int queues, first;
        logic [7:0] ports;
        queues = $urandom_range(2, 4);
        first  = $urandom_range(0, 7);
        ports  = '0;
        for (int k = 0; k < queues; k++) ports[(first + k) % 8] = 1'b1;
        for (int p = 0; p < 8; p++) blocked[p] = ports[p];
        for (int i = 0; i < 40; i++) offer_in_turn((first + $urandom_range(0, queues - 1)) % 8, 64, 400);
        for (int p = 0; p < 8; p++) if (ports[p]) wait_stored(p);
        for (int p = 0; p < 8; p++) blocked[p] = 0;
        wait_drained(20000);
      end
      abut_phase_end("two-word frames", 1000);

      // Midhaul beside backhaul. Each round sets two to five ports to midhaul and stores a backlog of backhaul
      // frames of 2 to 48 words on the others, as far as qm_accept lets it, then offers midhaul frames while that
      // backlog is committed. A quarter of the midhaul frames are old, so qh_held stops backhaul while they are
      // read in. The young ones let backhaul be committed while they are read in, and the yield lets it go
      // ahead of them once they are valid.
      for (int r = 0; r < 60; r++) begin
        logic [7:0] midhaul_ports;
        int         midhaul_count;
        midhaul_ports = '0;
        midhaul_count = $urandom_range(2, 5);
        while ($countones(midhaul_ports) < midhaul_count) midhaul_ports[$urandom_range(0, 7)] = 1'b1;
        port_midhaul <= midhaul_ports;
        repeat (4) @(posedge clk);

        for (int p = 0; p < 8; p++) begin
          if (!midhaul_ports[p]) begin
            blocked[p] = 1;
            for (int i = 0; i < 12; i++) offer(p, backhaul_bytes(), 10);
          end
        end
        do @(posedge clk); while (!backlog_settled(~midhaul_ports));
        for (int p = 0; p < 8; p++) blocked[p] = 0;

        for (int i = 0; i < 60; i++) begin
          int port, bytes;
          do port = $urandom_range(0, 7); while (!midhaul_ports[port]);
          bytes = $urandom_range(0, 2) == 0 ? random_bytes() : $urandom_range(0, 1) == 0 ? 64 : 65;
          offer(port, bytes, $urandom_range(0, 3) == 0 ? $urandom_range(200, 600) : $urandom_range(10, 60));
          repeat ($urandom_range(0, 40)) @(posedge clk);
        end
        wait_drained(20000);
      end
      abut_phase_end("beside backhaul", 1000);
      $display("PHASE abut: %0d frames, %0d midhaul commits, %0d words in %0d cycles, lost cycles %0d (%0d with old frames in two queues or more), at most %0d before one commit",
               delivered, midhaul_commits, words_checked, cycle - phase_start, lost_total, lost_shared, lost_worst);
    end else if ($test$plusargs("ecc")) begin
      // Flips into the shared buffer, each in a quiet period with known frames, then mixed traffic
      port_midhaul <= 8'h0F;
      repeat (4) @(posedge clk);
      phase_start = cycle;
      reg_write_check(12'h058, 32'd0);
      reg_write_check(12'h05C, 32'd0);

      // Double flip in word 4 of a midhaul frame, read on its slots. The midhaul frame behind it in the same
      // queue and a backhaul frame must leave intact.
      reg_write_check(12'h00C, 32'h0000_4103);
      offer_flipped(0, 300, 4, 1);
      offer(0, 300, 10);
      wait_stored(0);
      offer(6, 300, 10);
      wait_drained(20000);
      ecc_check("midhaul word 4 double", 1);

      // Single flip in word 3 of a midhaul frame, corrected
      reg_write_check(12'h00C, 32'h0000_3041);
      offer_flipped(1, 300, 3, 0);
      wait_drained(20000);
      ecc_check("midhaul word 3 single", 0);

      // Double flip in word 1 of a midhaul frame, which the head prefetch reads
      reg_write_check(12'h00C, 32'h0000_1103);
      offer_flipped(3, 200, 1, 1);
      offer(3, 100, 10);
      wait_drained(20000);
      ecc_check("midhaul word 1 double", 1);

      // Double flip in word 0 of a backhaul head that is prefetched while a long midhaul frame leaves. The midhaul
      // frame must leave intact. It is old, so that it is committed when released and not deferred.
      begin
        int midhaul_last, valid_cycle, busy;
        blocked[2] = 1;
        offer(2, 1522, 1000);
        wait_stored(2);
        reg_write_check(12'h00C, 32'h0000_0103);

        // The read port is free under an open midhaul frame only in cycles whose slot three ahead is fronthaul,
        // so the frame is released where the slot map has fronthaul slots after the backhaul frame arrives.
        do begin
          busy = 0;
          @(posedge clk);
          for (int k = 20; k < 40; k++) busy += int'(front[cycle + k]);
        end while (busy < 4);
        blocked[2] = 0;
        do @(posedge clk); while (!(qm_commit && qm_commit_port == 3'd2));
        midhaul_last = open_midhaul_end;
        offer_flipped(4, 100, 0, 1);
        valid_cycle = cycle;
        while (!qh_valid[4] && cycle - valid_cycle < 500) @(posedge clk);
        valid_cycle = cycle;
        if (valid_cycle >= midhaul_last - 1)
          miss($sformatf("backhaul head valid in cycle %0d, after the last read of the midhaul frame (slot %0d)",
                         valid_cycle, midhaul_last));
        wait_drained(20000);
        ecc_check("backhaul word 0 double under an open midhaul frame", 1);
      end

      // Double flip in word 5 of a backhaul frame, with a midhaul frame offered behind it
      reg_write_check(12'h00C, 32'h0000_5103);
      offer_flipped(5, 400, 5, 1);
      wait_stored(5);
      offer(1, 400, 10);
      wait_drained(20000);
      ecc_check("backhaul word 5 double", 1);

      // Mixed traffic after the errors, with no counter moving
      premise_on = 1;
      random_traffic(frames_per_phase, 10);
      wait_drained(200000);
      reg_read(12'h058, value);
      if (value != 0) miss($sformatf("CORRECTED %0d with no flip armed", value));
      reg_read(12'h05C, value);
      if (value != 0) miss($sformatf("UNCORRECTABLE %0d with no flip armed", value));
      $display("PHASE ecc: %0d injections, %0d frames sent with err, %0d frames, %0d words in %0d cycles", ecc_cases,
               ecc_stomped, delivered, words_checked, cycle - phase_start);
    end else if ($test$plusargs("split_cases")) begin
      int commits_before;
      port_midhaul <= 8'h0F;
      repeat (4) @(posedge clk);
      phase_start = cycle;
      reg_write_check(12'h054, 32'd0);
      reg_write_check(12'h068, 32'd0);
      reg_write_check(12'h06C, 32'd0);
      commits_before = delivered;

      // Wait at its reset value, for a backhaul head and a midhaul head that are never committed
      blocked[5] = 1;
      blocked[1] = 1;
      offer(5, 300, 10);
      offer(1, 300, 10);
      wait_stored(5);
      wait_age(5, 160);
      check_rise("reset wait", 5, stored[5][0].enqueue + 129);

      // Raised to 300 before the head is due
      blocked[6] = 1;
      offer(6, 500, 10);
      wait_age(6, 50);
      set_split_wait(300);
      wait_age(6, 330);
      check_rise("wait raised to 300", 6, stored[6][0].enqueue + 301);

      // Lowered to 100 under a head of 150 cycles, which is due from the cycle after the write
      blocked[7] = 1;
      offer(7, 64, 10);
      wait_age(7, 150);
      set_split_wait(100);
      repeat (20) @(posedge clk);
      if (!qh_due[7]) miss("qh_due[7] low after the wait was lowered below the head's age");

      // Raised to 1000 over due heads, which stay due, and a head of 20 cycles, due at 1000
      blocked[4] = 1;
      offer(4, 200, 10);
      wait_age(4, 20);
      set_split_wait(1000);
      repeat (50) @(posedge clk);
      if (qh_due[7:5] != 3'b111) miss($sformatf("due heads cleared by a higher wait, qh_due %b", qh_due));
      wait_age(4, 1030);
      check_rise("wait raised to 1000", 4, stored[4][0].enqueue + 1001);

      // A wait of 0 clears every flag, and 128 sets them again at once
      set_split_wait(0);
      repeat (20) @(posedge clk);
      if (qh_due != 8'd0) miss($sformatf("qh_due %b after a wait of 0", qh_due));
      repeat (200) @(posedge clk);
      set_split_wait(128);
      repeat (20) @(posedge clk);
      if (qh_due != 8'hF0) miss($sformatf("qh_due %b after the wait of 128 was restored", qh_due));

      // Split read-out of the four heads and of a backlog behind each, with a midhaul frame held in queue 1.
      // The midhaul word count must never move for split frames.
      split_percent = 100;
      for (int p = 4; p < 8; p++)
        for (int i = 0; i < 5; i++) offer(p, i == 0 ? 1522 : i == 1 ? 64 : random_bytes(), 10);
      for (int p = 4; p < 8; p++) wait_stored(p);
      repeat (200) @(posedge clk);
      check_midhaul_words("backlog stored");
      for (int p = 4; p < 8; p++) blocked[p] = 0;
      do @(posedge clk); while (!(qm_commit && qm_commit_split));
      repeat (10) @(posedge clk);
      check_midhaul_words("split frame open");
      wait_ports_drained(8'hF0, 40000);
      check_midhaul_words("split frames drained");
      reg_read(12'h004, value);
      if (value[11:0] != 12'(2048 - midhaul_stored_words()))
        miss($sformatf("FREE_WORDS %0d with %0d midhaul words stored", value[11:0], midhaul_stored_words()));
      $display("SPLIT read-out: %0d split commits, %0d words, %0d cycles with a split frame open and its queue empty",
               split_commits, split_words, split_open_cycles);
      blocked[1] = 0;
      wait_drained(20000);
      check_registers_at_rest(8'h0F);

      // Mixed traffic with most due heads split, under a short wait
      set_split_wait(40);
      split_percent = 70;
      random_traffic(frames_per_phase, 10);
      wait_drained(200000);
      check_registers_at_rest(8'h0F);
      set_split_wait(128);
      split_percent = 100;

      // FRAMES_OUT counts every commit, whole or split
      reg_read(12'h054, value);
      if (int'(value) != delivered - commits_before)
        miss($sformatf("FRAMES_OUT %0d after %0d commits", value, delivered - commits_before));

      // Enqueue time table: a single flip is corrected and keeps the wait exact, a double flip is counted, makes
      // the head due at once and starts no rebuild
      reg_write_check(12'h068, 32'd0);
      reg_write_check(12'h06C, 32'd0);
      reg_write_check(12'h074, 32'h0000_0035);
      blocked[6] = 1;
      offer(6, 400, 10);
      wait_stored(6);
      wait_age(6, 160);
      check_rise("enqueue time with a corrected flip", 6, stored[6][0].enqueue + 129);
      reg_read(12'h068, value);
      if (value != 1) miss($sformatf("RING_CORRECTED %0d after a single flip in the enqueue time", value));
      reg_read(12'h06C, value);
      if (value != 0) miss($sformatf("RING_UNCORRECTABLE %0d after a single flip in the enqueue time", value));
      blocked[6] = 0;
      wait_drained(20000);

      set_split_wait(2000);
      reg_write_check(12'h074, 32'h0000_0107);
      blocked[7] = 1;
      offer(7, 400, 10);
      offered[7][offered[7].size() - 1].time_lost = 1;
      wait_stored(7);
      wait_age(7, 60);
      if (!qh_due[7]) miss("qh_due[7] low for a head whose enqueue time is uncorrectable");
      if (due_serial[7] == stored[7][0].serial && due_rise[7] > 0)
        $display("SPLIT enqueue time uncorrectable: qh_due[7] rose %0d cycles after the enqueue with a wait of 2000",
                 due_rise[7] - stored[7][0].enqueue);
      else
        $display("SPLIT enqueue time uncorrectable: qh_due[7] did not rise with a wait of 2000");
      reg_read(12'h06C, value);
      if (value != 1) miss($sformatf("RING_UNCORRECTABLE %0d after a double flip in the enqueue time", value));
      reg_read(12'h000, value);
      if (value[1] || !value[0]) miss($sformatf("STATUS 0x%08h after an uncorrectable enqueue time", value));
      blocked[7] = 0;
      wait_drained(20000);

      // Every queue as backhaul, each with a double flip in check bits only. The cycle then reads back exact, so
      // under the wait of 2000 nothing but the lost enqueue time can make these heads due. The flips in cycle bits
      // above can put the cycle read back ahead of the present, and its age then wraps past the wait.
      port_midhaul <= 8'h00;
      repeat (4) @(posedge clk);
      begin
        int    first_flip [8], second_flip [8], oldest;
        string rises;
        first_flip  = '{4, 4, 4, 5, 5, 6, 4, 6};
        second_flip = '{5, 6, 7, 6, 7, 7, 5, 7};
        rises       = "";
        for (int q = 0; q < 8; q++) begin
          reg_write_check(12'h06C, 32'd0);
          reg_write_check(12'h074, 32'h7 | (32'(first_flip[q]) << 4) | (32'(second_flip[q]) << 8));
          blocked[q] = 1;
          offer(q, 400, 10);
          offered[q][offered[q].size() - 1].time_lost = 1;
          wait_stored(q);
          wait_age(q, 60);
          if (!qh_due[q]) miss($sformatf("qh_due[%0d] low for a head whose enqueue time is uncorrectable", q));
          if (due_serial[q] != stored[q][0].serial || due_rise[q] == 0) rises = {rises, " none"};
          else rises = {rises, $sformatf(" %0d", due_rise[q] - stored[q][0].enqueue)};
          reg_read(12'h06C, value);
          if (value != 1)
            miss($sformatf("RING_UNCORRECTABLE %0d after a double flip in the enqueue time of queue %0d", value, q));
          reg_read(12'h000, value);
          if (value[1] || !value[0]) miss($sformatf("STATUS 0x%08h after an uncorrectable enqueue time in queue %0d",
                                                    value, q));
        end

        // A wait of 0 clears the flags, and the wait of 2000 sets them again at once from the stored loss
        oldest = cycle - stored[0][0].enqueue;
        set_split_wait(0);
        repeat (20) @(posedge clk);
        if (qh_due != 8'd0) miss($sformatf("qh_due %b after a wait of 0 over heads with lost enqueue times", qh_due));
        set_split_wait(2000);
        repeat (20) @(posedge clk);
        if (qh_due != 8'hFF)
          miss($sformatf("qh_due %b after the wait of 2000 was restored over heads with lost enqueue times", qh_due));
        if (oldest >= 1900) miss($sformatf("oldest head %0d cycles old, too close to the wait of 2000", oldest));
        $display("SPLIT enqueue time uncorrectable on every queue: qh_due rose%s cycles after the enqueue, oldest head %0d cycles with a wait of 2000",
                 rises, oldest);
        for (int q = 0; q < 8; q++) blocked[q] = 0;
        wait_drained(20000);
      end

      // A midhaul head is never due, even with its enqueue time lost
      port_midhaul <= 8'h0F;
      repeat (4) @(posedge clk);
      reg_write_check(12'h06C, 32'd0);
      reg_write_check(12'h074, 32'h0000_0547);
      blocked[0] = 1;
      offer(0, 400, 10);
      offered[0][offered[0].size() - 1].time_lost = 1;
      wait_stored(0);
      wait_age(0, 60);
      reg_read(12'h06C, value);
      $display("SPLIT enqueue time uncorrectable in a midhaul queue: qh_due[0] %b, qh_valid[0] %b, RING_UNCORRECTABLE %0d",
               qh_due[0], qh_valid[0], value);
      if (qh_due[0] || !qh_valid[0]) miss("midhaul head with a lost enqueue time shown due or not shown");
      if (value != 1) miss($sformatf("RING_UNCORRECTABLE %0d after a double flip in a midhaul enqueue time", value));
      blocked[0] = 0;
      wait_drained(20000);

      set_split_wait(128);
      reg_read(12'h000, value);
      if (value[1] || !value[0]) miss($sformatf("STATUS 0x%08h after the frame left", value));
      check_registers_at_rest(8'h0F);

      if (split_commits < 100 || due_exact < 5 || due_lost_heads != 9 || split_open_cycles < 50)
        miss("a split case the bench must reach was not reached");
      $display("PHASE split: %0d frames, %0d split, %0d midhaul and %0d backhaul commits, %0d words in %0d cycles",
               delivered, split_commits, midhaul_commits, backhaul_commits, words_checked, cycle - phase_start);
    end else if (release_compare) begin
      // Backhaul only, with a flood against the caps and the shared buffer
      phase_start = cycle;
      random_traffic(frames_per_phase, 12);
      wait_drained(200000);
      commits_on = 0;
      for (int i = 0; i < 60; i++) offer(4 + i % 4, 1522, 100);
      repeat (3000) @(posedge clk);
      commits_on = 1;
      wait_drained(100000);
      reg_write_check(12'h008, 32'd2500);
      blocked[6] = 1;
      for (int i = 0; i < 3; i++) offer(6, 200, 10);
      random_traffic(frames_per_phase / 4, 12);
      repeat (9000) @(posedge clk);
      blocked[6] = 0;
      wait_drained(100000);
      $display("PHASE release: %0d frames, %0d words compared in %0d cycles, %0d stale", delivered, words_checked,
               cycle - phase_start, dropped_stale);
    end else begin
      // Mixed classes: ports 0 to 3 midhaul
      port_midhaul <= 8'h0F;
      repeat (4) @(posedge clk);
      yield_cycles = 300;
      reg_write_check(12'h080, 32'd300);
      premise_on  = 1;
      phase_start = cycle;
      random_traffic(frames_per_phase, 10);
      wait_drained(200000);
      midhaul_runs();
      $display("PHASE mixed: %0d frames, %0d midhaul and %0d backhaul commits, %0d yields, %0d words in %0d cycles, %0d young head cycles",
               delivered, midhaul_commits, backhaul_commits, yields, words_checked, cycle - phase_start, young_seen);
      if (young_seen == 0) miss("no midhaul head was ever young");
      check_registers_at_rest(8'h0F);

      // Age limit of midhaul heads alone, outside the assumptions of the bound
      premise_on = 0;
      reg_write_check(12'h07C, 32'd3000);
      blocked[1] = 1;
      blocked[5] = 1;
      for (int i = 0; i < 3; i++) begin
        offer(1, 300, 10);
        offer(5, 300, 10);
      end
      repeat (11000) @(posedge clk);
      if (dropped_stale != 3) miss($sformatf("%0d midhaul heads discarded at MIDHAUL_AGE_LIMIT, expected 3", dropped_stale));
      blocked[1] = 0;
      blocked[5] = 0;
      wait_drained(20000);
      reg_write_check(12'h07C, 32'd39063);
      $display("PHASE age: %0d midhaul heads discarded with reason 2, backhaul heads kept", dropped_stale);

      // Reserve: backhaul floods while nothing is committed, then midhaul must still be taken whole
      premise_on = 1;
      begin
        int most, words, midhaul_words;
        commits_on = 0;
        for (int i = 0; i < 80; i++) offer(4 + i % 4, 1522, 100);
        most = 0;
        repeat (4000) begin
          @(posedge clk);
          words = 0;
          for (int p = 4; p < 8; p++)
            foreach (stored[p][i]) words += 2 * ((stored[p][i].words + 1) / 2);
          if (transfer_active && !port_midhaul[transfer.port]) words += 2 * ((transfer.words + 1) / 2);
          if (words > most) most = words;
        end
        if (most > 2048 - 112 - 512 + 48)
          miss($sformatf("backhaul took %0d words with the midhaul reserve of 512", most));
        for (int i = 0; i < 10; i++) offer(i % 2, 1522, 100);
        repeat (2000) @(posedge clk);
        midhaul_words = 0;
        for (int p = 0; p < 2; p++) begin
          if (offered[p].size() != 0) miss($sformatf("midhaul port %0d held back by a backhaul flood", p));
          foreach (stored[p][i]) midhaul_words += 2 * ((stored[p][i].words + 1) / 2);
        end
        reg_read(12'h084, value);
        if (value[27:16] != 12'(midhaul_words))
          miss($sformatf("MIDHAUL_STATUS shows %0d midhaul words, %0d stored", value[27:16], midhaul_words));
        commits_on = 1;
        wait_drained(100000);
        $display("PHASE reserve: backhaul held at most %0d words, %0d midhaul words taken during the flood", most,
                 midhaul_words);
      end

      // Rebuild while a long midhaul frame leaves: it is sent whole on its slots
      premise_on = 0;
      begin
        blocked[2] = 1;
        blocked[6] = 1;
        offer(2, 1522, 10);
        for (int i = 0; i < 6; i++) offer(6, 400, 10);
        repeat (300) @(posedge clk);
        blocked[2] = 0;
        wait (qm_commit && qm_commit_port == 3'd2);
        rebuild_expected = 1;
        // Flips at positions 0 and 1 of the next allocation link read make it uncorrectable
        reg_write_check(12'h070, 32'h0000_0103);
        offer(7, 1000, 10);
        wait (offered[7].size() == 0);
        transfers_on = 0;
        repeat (4000) @(posedge clk);
        do reg_read(12'h000, value); while (!value[0] || value[1]);
        if (expect_valid.size() != 0) miss("read-out still running after the rebuild");
        rebuild_expected = 0;
        blocked[6] = 0;
        for (int p = 0; p < 8; p++) stored[p].delete();
        transfers_on = 1;
        wait_drained(20000);
        $display("PHASE rebuild: %0d frames reported as lost, midhaul frame on the trunk sent whole", dropped_rebuild);
      end
    end

    $display("NEXT HEAD after a midhaul commit with its next frame stored: 2 words worst %0d of %0d, 3 words worst %0d of %0d, longer worst %0d of %0d, %0d later than 4 cycles; within 12 cycles of the queue's previous commit worst %0d of %0d",
             follow_worst[0], follow_count[0], follow_worst[1], follow_count[1], follow_worst[2], follow_count[2],
             follow_late, close_worst, close_count);
    $display("PREMISE backhaul commits %0d: worst cycles since the enqueue of a stored midhaul frame %s (below %0d); %0d decided in the cycle after a midhaul commit, worst for the frame behind it %s",
             premise_commits, worst_text(backhaul_age_worst), yield_cycles, after_commit_commits,
             worst_text(after_commit_age_worst));
    $display("PREMISE no head: at most %0d cycles after the enqueue (limit 11); cycles after a midhaul commit with qh_held %0d, with a young frame behind %0d, with an old frame behind not held %0d (at most %0d cycles after its enqueue)",
             no_head_worst, behind_held, behind_young, behind_missed, behind_missed_worst);
    $display("PREMISE misses: held %0d, backhaul commit %0d, no head %0d, lost %0d, abut %0d, order %0d", held_misses,
             backhaul_misses, no_head_misses, lost_misses, abut_misses, order_misses);
    $display("PREMISE lost cycles %0d: at most %0d between two midhaul commits (limit %0d, cycle %0d); %0d deferrals, %0d held cycles with a backhaul head",
             lost_total, lost_worst, lost_limit, lost_worst_cycle, deferrals, holds);
    if (split_asked > 0 && split_commits < 50) miss($sformatf("%0d split commits with +split=%0d", split_commits, split_asked));
    $display("DUE %0d head cycles compared, %0d rises (%0d at the end of the wait, %0d with the enqueue time lost), %0d cycles due but not yet shown, %0d misses; %0d split commits",
             due_cycles, due_rises, due_exact, due_lost_heads, due_hidden, due_misses, split_commits);
    $display("DONE %0d frames delivered, %0d words checked, %0d misses", delivered, words_checked, misses);
    if (misses == 0 && errors == 0 && words_checked > 1000) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL time-out");
    $finish;
  end

endmodule
