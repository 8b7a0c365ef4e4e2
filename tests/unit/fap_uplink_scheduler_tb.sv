// Trunk scheduler alone against a random fronthaul calendar and a model of the queue heads.
module fap_uplink_scheduler_tb;
  import fap_pkg::*;

  localparam int HORIZON  = HOLD_CYCLES - 1;
  localparam int MAX_RUN  = 48;                  // longest fronthaul run the calendar model makes
  localparam int IDLE_GAP = 1024;

  logic clk = 1'b0, rst_n = 1'b0;
  always #5 clk = !clk;

  // SCHEDULER
  // Every input is driven with a nonblocking assignment at the clock edge, so the scheduler and the
  // bench both see the values of the cycle that the edge ends.
  logic [HOLD_CYCLES-2:1] slot_map = '0;
  logic                   horizon_busy = 1'b0;
  logic [7:0]             qh_valid = '0, qh_midhaul = '0, qh_young = '0, qh_held = '0, qh_due = '0;
  logic [5:0]             qh_words [8];
  logic [10:0]            qh_order [8];
  logic                   qm_commit, qm_commit_split;
  logic [2:0]             qm_commit_port, qm_mh_slot;
  logic                   out_valid, out_sof, out_eof;
  logic [2:0]             out_port;
  logic [5:0]             out_words, out_gap;
  logic                   mh_valid, mh_sof, mh_eof, mh_stamp_valid, mh_split;
  logic [2:0]             mh_port;
  logic [5:0]             mh_words;
  logic [5:0]             gap;
  logic                   no_fit_event, yield_event, forced_idle_event;

  fap_uplink_scheduler dut (
    .clk, .rst_n, .slot_map, .horizon_busy, .qh_valid, .qh_words, .qh_order, .qh_midhaul, .qh_young, .qh_held,
    .qh_due, .qm_commit, .qm_commit_port, .qm_commit_split, .qm_mh_slot, .out_valid, .out_sof, .out_eof, .out_port,
    .out_words, .out_gap, .mh_valid, .mh_sof, .mh_eof, .mh_port, .mh_words, .mh_stamp_valid, .mh_split, .gap, .no_fit_event,
    .yield_event, .forced_idle_event
  );

  // SETTINGS
  int cycles      = 400000;
  int midhaul_set = 'h0F;        // queues set to midhaul
  int split_wait  = 128;         // BACKHAUL_SPLIT_WAIT of the phases that use the reset value
  bit directed    = 1'b0;        // +forced_idle: the forced idle cases in place of the random stimulus
  int errors      = 0;
  int now         = 0;           // the cycle whose outputs the edge samples

  task automatic error(input string text);
    errors++;
    if (errors <= 20 || directed) $display("ERROR cycle %0d: %s", now, text);
  endtask

  // FRONTHAUL CALENDAR
  // busy[k] is slot now+k. The load changes every 20,000 cycles, from none to frames of up to 48
  // words with a single free slot between them.
  bit busy [1:HORIZON];
  int fh_left = 0, fh_gap = 0, phase = 0;
  int gap_high [6] = '{0, 200, 40, 8, 2, 1};

  function automatic bit next_horizon();
    if (directed) return case_fronthaul(now + 1 + HORIZON);
    if (gap_high[phase] == 0) return 1'b0;
    if (fh_left > 0) begin
      fh_left--;
      if (fh_left == 0) fh_gap = 1 + $urandom % gap_high[phase];
      return 1'b1;
    end
    if (fh_gap > 0) begin
      fh_gap--;
      return 1'b0;
    end
    fh_left = $urandom_range(2, MAX_RUN) - 1;
    if (fh_left == 0) fh_gap = 1 + $urandom % gap_high[phase];
    return 1'b1;
  endfunction

  // Free slots from two cycles after the next cycle, to the first fronthaul slot or the horizon.
  function automatic int free_run();
    int run = 0;
    for (int k = 3; k <= HORIZON; k++) begin
      if (busy[k]) break;
      run++;
    end
    return run;
  endfunction

  // QUEUE HEADS
  // Frames carry their enqueue order and stamp. The next head is shown one to four cycles after the
  // commit of the frame ahead of it, and one midhaul head in four takes 6 to 16 cycles to be read in.
  // A midhaul head that is stored but not shown, and not young, drives qh_held.
  //
  // qh_due follows the queue manager's rule for the stored head, shown or not: high in cycle c once
  // c - 1 - e reaches the wait, held until the head leaves, and cleared by a wait of 0. The wait
  // changes every 30,000 cycles, and a head that is due stays due when it rises.
  typedef struct {
    int          id;
    int          words;
    logic [10:0] order;
    int          stamp;
    int          ready;
    int          enqueue;
  } frame_t;

  frame_t      queue [8][$];
  logic [10:0] order_next = '0;
  int          frame_id = 0;
  int          midhaul_rate = 30, backhaul_rate = 100;     // frames per 10,000 cycles and queue
  int          shown_id [8];                   // head on qh_valid in the sampled cycle
  int          view_id [8];                    // head the scheduler registered from the cycle before
  logic [7:0]  view_valid = '0, view_young = '0;
  bit          view_held = 1'b0;
  logic [7:0]  view_due = '0;
  int          wait_now = 128;
  int          waits [5];
  bit          due_flag [8];
  int          due_id [8];
  logic [5:0]  view_words [8];
  logic [10:0] view_order [8];

  function automatic bit older(input logic [10:0] a, input logic [10:0] b);
    return $signed(11'(a - b)) < 0;
  endfunction

  function automatic int read_in(input int q);
    if (directed) return now + 1;
    if (midhaul_set[q] && $urandom % 4 == 0) return now + $urandom_range(6, 16);
    return now + $urandom_range(2, 5);
  endfunction

  // TRUNK MODEL
  typedef struct {
    int id;
    int words;
    int port;
    int sent;
    int committed;
    int first_slot;              // slot of word 0 after a deferral, 0 if none is expected
    bit split;
  } open_t;

  open_t bh_frame, mh_frame;
  open_t mh_waiting [$];
  int    mh_committed = 0, mh_announced = 0, mh_sent = 0, last_mh_slot = 0, last_mh_end = -10;
  int    bh_idle = 0;                  // slot of the idle word after the last backhaul frame
  int    last_idle = 0, model_gap = 0;
  logic [2:0] announce_before = '0;
  bit    mh_commit_before = 1'b0, fh_before = 1'b0;

  // DEFERRAL
  // A young midhaul head deferred while slot t+2 is fronthaul must take, once committed, the first free
  // slot that a commit in the first deferred cycle would have given it. A forced idle slot in between
  // moves the words, so such a frame is not compared.
  int defer_id = -1, defer_slot = 0, defer_forced = 0;

  // COVERAGE
  int commits_mh = 0, commits_bh = 0, yields = 0, forced = 0, forced_events = 0, cuts = 0, abutting = 0;
  int longest_idle_gap = 0;
  int deferrals = 0, deferred_commits = 0, deferred_compared = 0, deferred_yields = 0, held_blocks = 0;
  int commits_split = 0, due_whole = 0, due_passed = 0, due_gap_zero = 0, due_midhaul = 0, due_held = 0;
  int due_yields = 0, split_cuts = 0, split_forced = 0, split_abutting = 0;

  function automatic int first_pending_commit();
    if (mh_frame.sent < mh_frame.words) return mh_frame.committed;
    if (mh_waiting.size() > 0) return mh_waiting[0].committed;
    return -1;
  endfunction

  function automatic bit pending_split();
    if (mh_frame.sent < mh_frame.words) return mh_frame.split;
    return mh_waiting.size() > 0 && mh_waiting[0].split;
  endfunction

  // FORCED IDLE CASES
  // Each case starts on an idle trunk with no fronthaul. Queue 0 fills every slot from the idle word in slot L
  // with kind 3 frames, so that a short midhaul frame of two or three words is committed in t = L + 1,020,
  // L + 1,021 or L + 1,022. Fronthaul may take slot t+4, or t+4 and t+5. The first slot from L + 1,024 on that
  // fronthaul leaves free must stay idle, the short frame's words take the other free slots from t+2 on, and the
  // next frame must start in the free slot right after them. The head shown for t+2 is another midhaul frame, a
  // due backhaul frame that does not fit the gap, or a backhaul frame that fits it. In the split cases fronthaul
  // also takes 20 slots from L + 1,030, so the due frame of 20 words fits no gap and goes split.
  //
  // A whole backhaul frame carries its own idle word, so when no forced_idle_event is pending at its commit it may
  // start in the first free slot after the short frame's words, even 1,024 or more cycles after the idle word.
  // That choice is open only where none of the short frame's words would take the forced slot.
  localparam int CASE_CYCLES = 1400;
  localparam int CASE_GAP    = 6;
  localparam int CASE_FH     = 20;

  typedef enum int {NEXT_MIDHAUL, NEXT_SPLIT, NEXT_WHOLE} next_kind_t;

  typedef struct {
    int         words;                         // short midhaul frame
    int         since;                         // cycles from the idle word to its commit
    int         near_fronthaul;                // fronthaul slots from t+4
    next_kind_t next;
  } case_t;

  case_t case_list [$];
  case_t this_case;
  string case_name;
  string next_names [3] = '{"midhaul", "split", "whole backhaul"};
  int    case_index = -1;
  int    fill_idle = -1;                       // slot L
  int    short_id = -1, short_commit = -1;
  int    next_id = -1, next_commit = -1, next_first = -1, expected_first = -1;
  int    forced_slot = -1;
  int    unforced_first = -1;                  // whole backhaul start with no slot forced, -1 if a word needs one
  int    case_forced = 0, case_events = 0;
  int    next_events = -1;                     // forced_idle_event count at the next frame's commit
  bit    forced_slot_idle = 1'b0;
  bit    forced_pending = 1'b0;                // a forced_idle_event whose idle slot has not gone out

  task automatic add_cases(input int words, input int since, input int near_fronthaul);
    for (int next = NEXT_MIDHAUL; next <= NEXT_WHOLE; next++)
      case_list.push_back('{words, since, near_fronthaul, next_kind_t'(next)});
  endtask

  function automatic bit case_fronthaul(input int slot);
    int first;
    if (case_index < 0 || fill_idle < 0) return 1'b0;
    first = fill_idle + this_case.since + 4;
    if (slot >= first && slot < first + this_case.near_fronthaul) return 1'b1;
    first = fill_idle + IDLE_GAP + CASE_GAP;
    return this_case.next == NEXT_SPLIT && slot >= first && slot < first + CASE_FH;
  endfunction

  function automatic frame_t case_frame(input int words, input int enqueue);
    frame_t frame;
    frame.id      = frame_id++;
    frame.words   = words;
    frame.order   = order_next++;
    frame.stamp   = now - 100000;
    frame.ready   = now + 1;
    frame.enqueue = enqueue;
    return frame;
  endfunction

  task automatic start_case();
    int    left;
    string fronthaul;
    case_index++;
    this_case = case_list[case_index];
    case (this_case.near_fronthaul)
      0:       fronthaul = "no fronthaul";
      1:       fronthaul = "fronthaul in t+4";
      default: fronthaul = "fronthaul in t+4 and t+5";
    endcase
    case_name        = $sformatf("%0d words at %0d, %s, then %s", this_case.words, this_case.since, fronthaul,
                                 next_names[this_case.next]);
    fill_idle        = -1;
    short_commit     = -1;
    next_id          = -1;
    next_commit      = -1;
    next_first       = -1;
    expected_first   = -1;
    forced_slot      = -1;
    unforced_first   = -1;
    case_forced      = 0;
    case_events      = 0;
    next_events      = -1;
    forced_slot_idle = 1'b0;
    forced_pending   = 1'b0;

    for (left = this_case.since + 1; left > 0; left -= MAX_RUN)
      queue[0].push_back(case_frame(left > MAX_RUN ? MAX_RUN : left, now));
    queue[0].push_back(case_frame(this_case.words, now));
    short_id = queue[0][$].id;
  endtask

  // The head for t+2 is stored at the short commit and shown in t+1. The split case's head carries an enqueue
  // cycle 1,000 cycles back, so it is due when shown.
  task automatic short_committed();
    int         k, placed;
    logic [4:0] seen, planned;
    short_commit = now;
    if (now - last_idle != this_case.since || fill_idle != last_idle)
      error($sformatf("case %s: short frame committed %0d cycles after the idle word in slot %0d, expected %0d after slot %0d",
                      case_name, now - last_idle, last_idle, this_case.since, fill_idle));
    seen    = '0;
    planned = '0;
    for (k = 2; k <= 6; k++) begin
      seen[k - 2]    = busy[k];
      planned[k - 2] = k >= 4 && k < 4 + this_case.near_fronthaul;
    end
    if (seen != planned)
      error($sformatf("case %s: fronthaul in slots t+6 to t+2 of the short commit %b, expected %b", case_name, seen,
                      planned));

    // Expected slots
    k = last_idle + IDLE_GAP - now;
    if (k < 2)       k = 2;
    if (k > HORIZON) k = HORIZON;
    while (busy[k] && k < HORIZON) k++;
    forced_slot = now + k;
    placed = 0;
    for (k = 2; (placed < this_case.words || busy[k] || now + k == forced_slot) && k < HORIZON; k++)
      if (!busy[k] && now + k != forced_slot) placed++;
    expected_first = now + k;

    placed = 0;
    for (k = 2; (placed < this_case.words || busy[k]) && k < HORIZON; k++)
      if (!busy[k]) placed++;
    unforced_first = now + k <= forced_slot ? now + k : -1;

    case (this_case.next)
      NEXT_MIDHAUL: queue[0].push_back(case_frame(10, now));
      NEXT_SPLIT:   queue[4].push_back(case_frame(20, now - 1000));
      NEXT_WHOLE:   queue[4].push_back(case_frame(10, now));
    endcase
    next_id = this_case.next == NEXT_MIDHAUL ? queue[0][$].id : queue[4][$].id;
  endtask

  task automatic end_case();
    bit unforced;
    unforced = this_case.next == NEXT_WHOLE && next_events == 0 && unforced_first >= 0;
    $display("case %s: short frame committed in cycle %0d, forced idle slot %0d, next frame committed in %0d from slot %0d (expected %0d); forced idle slots %0d, forced_idle_event %0d",
             case_name, short_commit, unforced ? -1 : forced_slot, next_commit, next_first,
             unforced ? unforced_first : expected_first, case_forced, case_events);
    if (short_commit < 0) error($sformatf("case %s: the short frame was not committed", case_name));
    if (next_commit < 0 || next_first < 0)
      error($sformatf("case %s: the frame after the short frame was not sent", case_name));
    if (!unforced && !forced_slot_idle)
      error($sformatf("case %s: slot %0d, the first free slot 1,024 cycles or more after the idle word, was not left idle",
                      case_name, forced_slot));
    if (next_first >= 0 && unforced && next_first != unforced_first)
      error($sformatf("case %s: the whole backhaul frame, committed with no forced slot pending, starts in slot %0d, not in slot %0d, the first free slot after the short frame's words",
                      case_name, next_first, unforced_first));
    else if (next_first >= 0 && !unforced && next_first != expected_first)
      error($sformatf("case %s: the frame after the short frame starts in slot %0d, not in slot %0d, the first free slot after its words and the forced idle slot",
                      case_name, next_first, expected_first));
    if (this_case.next == NEXT_WHOLE && next_first >= 0 && next_first != next_commit + 2)
      error($sformatf("case %s: the whole backhaul frame committed in cycle %0d starts in slot %0d", case_name,
                      next_commit, next_first));
    if (case_events != case_forced)
      error($sformatf("case %s: forced_idle_event %0d times for %0d forced idle slots", case_name, case_events, case_forced));
    if (bh_frame.sent != bh_frame.words || mh_frame.sent != mh_frame.words || mh_waiting.size() != 0)
      error($sformatf("case %s: a committed frame was not sent whole", case_name));
  endtask

  task automatic check_cycle();
    int  slot, pending;
    bit  fh, allowed, any_fit, any_mh, young, defer, held_fit;
    int  expect_port, oldest_mh, oldest_fit, oldest_bh;
    bit  oldest_due, expect_split, compare;
    logic [7:0] fits;

    slot = now + 1;
    fh   = busy[1];

    // ANNOUNCEMENTS
    // A bit is never withdrawn, and a bit for slot now+1 or now+2 appears only in the cycle after a
    // midhaul commit.
    if ((announce_before[2:1] & ~qm_mh_slot[1:0]) != '0) error("midhaul slot withdrawn");
    if (!mh_commit_before && (qm_mh_slot[1:0] & ~announce_before[2:1]) != '0) error("midhaul slot announced late");
    for (int k = 0; k < 3; k++) begin
      if (qm_mh_slot[k] && busy[k + 1]) error("midhaul slot announced on a fronthaul slot");
      if (qm_mh_slot[k] && now + 1 + k > last_mh_slot) begin
        last_mh_slot = now + 1 + k;
        mh_announced++;
      end
    end

    // SLOT SOURCES
    if (int'(fh) + int'(out_valid) + int'(mh_valid) > 1) error("two sources for one slot");
    if (mh_valid != qm_mh_slot[0]) error("midhaul word without its announcement");

    // FORCED IDLE SLOT
    // A backhaul word may take a slot 1,024 or more cycles after the idle word only while no forced slot is
    // pending, and the idle word after that frame is its own, not a forced one. Kind 3 words are checked below.
    if (directed && !fh && slot - last_idle >= IDLE_GAP) begin
      if (out_valid && forced_pending)
        error($sformatf("backhaul word in the forced idle slot, %0d slots after the last idle word", slot - last_idle));
      else if (!out_valid && !mh_valid && slot != bh_idle) begin
        case_forced++;
        if (slot == forced_slot) forced_slot_idle = 1'b1;
      end
    end

    if (fh) begin
      if (!fh_before && mh_frame.sent > 0 && mh_frame.sent < mh_frame.words) begin
        if (mh_frame.split) split_cuts++;
        else                cuts++;
      end
    end else if (out_valid) begin
      if (out_sof != (bh_frame.sent == 0)) error("backhaul start word out of place");
      if (out_eof != (bh_frame.sent + 1 == bh_frame.words)) error("backhaul end word out of place");
      if (out_port != 3'(bh_frame.port)) error("backhaul word of another queue");
      if (bh_frame.sent == 0 && bh_frame.id == next_id) next_first = slot;
      bh_frame.sent++;
      if (out_eof) bh_idle = slot + 1;
    end else if (mh_valid) begin
      if (mh_frame.sent == mh_frame.words) begin
        if (mh_waiting.size() == 0) begin
          error("midhaul word with no frame committed");
        end else begin
          mh_frame = mh_waiting.pop_front();
          if (slot == last_mh_end + 1 && mh_frame.split) split_abutting++;
          else if (slot == last_mh_end + 1)             abutting++;
        end
      end
      if (mh_frame.sent == 0 && mh_frame.id == next_id) next_first = slot;
      if (slot < mh_frame.committed + 2) error("midhaul word ahead of its commit lead");
      if (slot - last_idle >= IDLE_GAP && mh_frame.split)
        error($sformatf("split word %0d slots after the last idle word", slot - last_idle));
      else if (slot - last_idle >= IDLE_GAP)
        error($sformatf("midhaul word %0d slots after the last idle word", slot - last_idle));
      if (mh_frame.sent == 0 && mh_frame.first_slot != 0) begin
        if (slot != mh_frame.first_slot)
          error($sformatf("deferred midhaul frame starts in slot %0d, an earlier commit gave slot %0d", slot,
                          mh_frame.first_slot));
        deferred_compared++;
      end
      if (mh_sof != (mh_frame.sent == 0)) error("midhaul start word out of place");
      if (mh_eof != (mh_frame.sent + 1 == mh_frame.words)) error("midhaul end word out of place");
      if (mh_port != 3'(mh_frame.port)) error("midhaul word of another queue");
      if (mh_split != mh_frame.split) error($sformatf("mh_split %0d on a word of a %s frame", mh_split,
                                                      mh_frame.split ? "split" : "midhaul"));
      mh_frame.sent++;
      mh_sent++;
      if (mh_eof) last_mh_end = slot;
    end else begin
      // An idle slot while a committed midhaul word waits is allowed only as the forced idle word.
      pending = first_pending_commit();
      if (slot != bh_idle && pending >= 0 && slot >= pending + 2) begin
        if (slot - last_idle < IDLE_GAP && pending_split())
          error($sformatf("idle slot inside a split frame, %0d slots after the last idle word", slot - last_idle));
        else if (slot - last_idle < IDLE_GAP)
          error($sformatf("idle slot inside midhaul, %0d slots after the last idle word", slot - last_idle));
        if (pending_split()) split_forced++;
        forced++;
      end
      if (slot - last_idle > longest_idle_gap) longest_idle_gap = slot - last_idle;
      last_idle      = slot;
      forced_pending = 1'b0;
    end
    if (slot - last_idle > IDLE_GAP + MAX_RUN + 4 && slot - last_idle == IDLE_GAP + MAX_RUN + 5)
      error("no idle word within 1,076 slots");
    if (bh_idle == slot && (fh || out_valid || mh_valid)) error("backhaul frame without its idle word");
    if (forced_idle_event) forced_events++;

    // The slot that forced_idle_event chooses is at least one cycle past the one checked above.
    if (directed && forced_idle_event) begin
      case_events++;
      forced_pending = 1'b1;
    end

    // DECISION
    // The reference decision from the heads that the scheduler registered in the cycle before. Backhaul
    // waits while a held bit was high, and a young oldest midhaul head waits while the gap is zero.
    allowed = bh_idle <= now + 1 && bh_frame.sent == bh_frame.words && mh_announced == mh_committed &&
              last_mh_slot <= now + 1;
    fits       = '0;
    any_mh     = 1'b0;
    held_fit   = 1'b0;
    oldest_mh  = -1;
    oldest_fit = -1;
    oldest_bh  = -1;
    for (int q = 0; q < 8; q++) begin
      if (view_valid[q] && midhaul_set[q]) begin
        any_mh = 1'b1;
        if (oldest_mh < 0 || older(view_order[q], view_order[oldest_mh])) oldest_mh = q;
      end
      if (view_valid[q] && !midhaul_set[q] && (oldest_bh < 0 || older(view_order[q], view_order[oldest_bh])))
        oldest_bh = q;
      if (allowed && view_valid[q] && !midhaul_set[q] && int'(view_words[q]) + 1 <= int'(gap)) begin
        if (view_held) begin
          held_fit = 1'b1;
        end else begin
          fits[q] = 1'b1;
          if (oldest_fit < 0 || older(view_order[q], view_order[oldest_fit])) oldest_fit = q;
        end
      end
    end
    any_fit = fits != '0;
    young   = any_mh && view_young[oldest_mh];
    defer   = young && gap == '0;

    // A due oldest backhaul head goes next when no midhaul head is valid and no held bit was high,
    // whole if it fits and split otherwise, but not while slot t+2 is fronthaul. Younger heads that
    // fit wait behind it. Under the yield the oldest fitting head goes whole.
    oldest_due   = oldest_bh >= 0 && view_due[oldest_bh];
    expect_port  = -1;
    expect_split = 1'b0;
    if (allowed && any_mh && !(young && any_fit) && !defer) begin
      expect_port = oldest_mh;
    end else if (any_mh) begin
      if (any_fit) expect_port = oldest_fit;
    end else if (allowed && !view_held && oldest_due) begin
      if (int'(view_words[oldest_bh]) + 1 <= int'(gap)) begin
        expect_port = oldest_bh;
      end else if (gap != '0) begin
        expect_port  = oldest_bh;
        expect_split = 1'b1;
      end
    end else if (any_fit) begin
      expect_port = oldest_fit;
    end

    // In the forced idle cases the scheduler may hold back a commit while a forced slot is pending, from t+1 after
    // the short commit until slot t+2 is past that slot. The reference would send a fitting backhaul head onto it,
    // and no rule gives the cycle that takes it instead, so the trunk slots are checked in its place. A commit made
    // there is compared.
    compare = !(directed && forced_pending && short_commit >= 0 && now > short_commit && now + 2 <= forced_slot &&
                !qm_commit);
    if (compare && qm_commit != (expect_port >= 0))
      error($sformatf("commit %0d, expected %0d (allowed %0d, midhaul %0d, young %0d, gap %0d, held %0d, fit %b, due %b, oldest backhaul %0d)",
                      qm_commit, expect_port >= 0, allowed, any_mh, young, gap, view_held, fits, view_due, oldest_bh));
    else if (compare && qm_commit && int'(qm_commit_port) != expect_port)
      error($sformatf("commit of queue %0d, expected %0d (split %0d, due %b, oldest backhaul %0d, gap %0d)",
                      qm_commit_port, expect_port, expect_split, view_due, oldest_bh, gap));
    else if (compare && qm_commit_split != (qm_commit && expect_split))
      error($sformatf("qm_commit_split %0d, expected %0d (queue %0d, %0d words, gap %0d, due %b)", qm_commit_split,
                      qm_commit && expect_split, qm_commit_port, view_words[qm_commit_port], gap, view_due));
    if (qm_commit_split && !qm_commit) error("qm_commit_split without qm_commit");
    if (qm_commit && !midhaul_set[qm_commit_port] && view_held) error("backhaul commit while qh_held was high");
    if (qm_commit_split && any_mh) error("split commit while a midhaul head was valid");
    if (compare && yield_event != (qm_commit && any_mh && !midhaul_set[qm_commit_port])) error("yield event");
    if (compare && no_fit_event != (allowed && !view_held && gap != '0 && (view_valid & ~8'(midhaul_set)) != '0 &&
                                    !any_fit && !(qm_commit && (midhaul_set[qm_commit_port] || qm_commit_split))))
      error("no-fit event");

    if (allowed && oldest_due) begin
      if (any_mh) due_midhaul++;
      if (any_mh && expect_port >= 0 && !midhaul_set[expect_port]) due_yields++;
      if (!any_mh && view_held) due_held++;
      if (!any_mh && !view_held && gap == '0) due_gap_zero++;
      if (!any_mh && !view_held && expect_port >= 0 && !expect_split) due_whole++;
      if (!any_mh && !view_held && expect_split && any_fit) due_passed++;
    end
    if (gap != 6'(model_gap)) error($sformatf("gap %0d, expected %0d", gap, model_gap));
    if (yield_event) yields++;
    if (held_fit && !(allowed && any_mh && !young)) held_blocks++;

    // The first free slot from t+2 on, which a commit now would give word 0, kept from the first cycle
    // of a deferral of this head.
    if (allowed && any_mh && defer && view_id[oldest_mh] != defer_id) begin
      int k;
      k = 2;
      while (k < HORIZON && busy[k]) k++;
      defer_id     = view_id[oldest_mh];
      defer_slot   = now + k;
      defer_forced = forced_events;
    end
    if (allowed && any_mh && defer) deferrals++;

    // COMMIT
    if (qm_commit) begin
      frame_t frame;
      if (queue[qm_commit_port].size() == 0 || queue[qm_commit_port][0].id != view_id[qm_commit_port]) begin
        error("commit of a head the scheduler did not see");
      end else begin
        frame = queue[qm_commit_port].pop_front();
        if (queue[qm_commit_port].size() > 0) queue[qm_commit_port][0].ready = read_in(qm_commit_port);
        if (directed) begin
          if (fill_idle < 0) fill_idle = last_idle;
          if (frame.id == short_id) short_committed();
          if (frame.id == next_id) begin
            next_commit = now;
            next_events = case_events;
            if (qm_commit_split != (this_case.next == NEXT_SPLIT) ||
                midhaul_set[qm_commit_port] != (this_case.next == NEXT_MIDHAUL))
              error($sformatf("case %s: the frame after the short frame was committed with split %0d from queue %0d",
                              case_name, qm_commit_split, qm_commit_port));
          end
        end
        if (midhaul_set[qm_commit_port]) begin
          int first_slot;
          first_slot = 0;
          if (frame.id == defer_id) begin
            deferred_commits++;
            if (forced_events == defer_forced && !forced_idle_event) first_slot = defer_slot;
          end
          mh_waiting.push_back('{frame.id, frame.words, int'(qm_commit_port), 0, now, first_slot, 1'b0});
          mh_committed += frame.words;
          commits_mh++;
        end else if (qm_commit_split) begin
          mh_waiting.push_back('{frame.id, frame.words, int'(qm_commit_port), 0, now, 0, 1'b1});
          mh_committed += frame.words;
          commits_split++;
        end else begin
          if (defer_id >= 0) deferred_yields++;
          bh_frame = '{frame.id, frame.words, int'(qm_commit_port), 0, now, 0, 1'b0};
          commits_bh++;
        end
      end
      defer_id = -1;
    end
    mh_commit_before = qm_commit && (midhaul_set[qm_commit_port] || qm_commit_split);
    announce_before  = qm_mh_slot;
    fh_before        = fh;
  endtask

  // NEXT CYCLE
  // The view that the scheduler registers at this edge, new frames, the heads shown next and the
  // calendar one slot on.
  task automatic next_cycle();
    for (int q = 0; q < 8; q++) begin
      view_valid[q] = qh_valid[q];
      view_young[q] = qh_young[q];
      view_words[q] = qh_words[q];
      view_order[q] = qh_order[q];
      view_id[q]    = shown_id[q];
    end
    view_held = qh_held != '0;
    view_due  = qh_due;
    model_gap = free_run();

    if (directed && now % CASE_CYCLES == 0 && case_index >= 0) end_case();
    if (directed && now % CASE_CYCLES == 0 && case_index + 1 < case_list.size()) start_case();

    for (int q = 0; q < 8 && !directed; q++) begin
      if (queue[q].size() < 6 && $urandom % 10000 < (midhaul_set[q] ? midhaul_rate : backhaul_rate)) begin
        frame_t frame;
        frame.id    = frame_id++;
        frame.words = midhaul_set[q] ? $urandom_range(2, 48) : $urandom_range(2, 30);
        frame.order = order_next;
        frame.stamp = now - $urandom_range(0, 200);
        frame.ready = read_in(q);
        frame.enqueue = now;
        if (!midhaul_set[q] && $urandom % 4 == 0) frame.words = $urandom_range(31, 48);
        order_next++;
        queue[q].push_back(frame);
      end
    end

    for (int q = 0; q < 8; q++) begin
      bit stored, shown, young;
      stored = queue[q].size() > 0;
      shown  = stored && queue[q][0].ready <= now + 1;
      young  = stored && midhaul_set[q] && now + 1 - queue[q][0].stamp < 128;
      shown_id[q]    = shown ? queue[q][0].id : -1;
      qh_valid[q]   <= shown;
      qh_words[q]   <= shown ? 6'(queue[q][0].words) : 6'd0;
      qh_order[q]   <= shown ? queue[q][0].order : 11'd0;
      qh_young[q]   <= young;
      qh_held[q]    <= stored && midhaul_set[q] && !shown && !young;
      qh_midhaul[q] <= midhaul_set[q];

      if (!stored || due_id[q] != queue[q][0].id) due_flag[q] = 1'b0;
      if (stored) due_id[q] = queue[q][0].id;
      if (stored && !midhaul_set[q] && wait_now != 0 && now - queue[q][0].enqueue >= wait_now) due_flag[q] = 1'b1;
      if (wait_now == 0) due_flag[q] = 1'b0;
      qh_due[q] <= due_flag[q];
    end

    for (int k = 1; k < HORIZON; k++) busy[k] = busy[k + 1];
    busy[HORIZON] = next_horizon();
    for (int k = 1; k < HORIZON; k++) slot_map[k] <= busy[k];
    horizon_busy <= busy[HORIZON];

    if (!directed && (now + 1) % 30000 == 0) wait_now = waits[((now + 1) / 30000) % 5];
    if (!directed && (now + 1) % 20000 == 0) begin
      phase = ((now + 1) / 20000) % 6;
      midhaul_rate = ((now + 1) / 120000) % 2 == 0 ? 30 : 150;
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      check_cycle();
      next_cycle();
      now++;
    end
  end

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("midhaul=%h", midhaul_set));
    void'($value$plusargs("split_wait=%d", split_wait));
    if ($test$plusargs("forced_idle")) begin
      directed    = 1'b1;
      midhaul_set = 'h01;
      add_cases(2, 1020, 0);
      add_cases(2, 1020, 1);
      add_cases(2, 1020, 2);
      add_cases(2, 1021, 0);
      add_cases(3, 1021, 0);
      add_cases(2, 1022, 0);
      add_cases(3, 1022, 0);
      cycles = case_list.size() * CASE_CYCLES + 10;
    end
    if (split_wait != 0) waits = '{split_wait, 0, 40, split_wait, 400};
    else                 waits = '{0, 0, 0, 0, 0};
    wait_now = waits[0];
    for (int k = 1; k <= HORIZON; k++) busy[k] = 1'b0;
    for (int q = 0; q < 8; q++) begin
      qh_words[q] = '0;
      qh_order[q] = '0;
      shown_id[q] = -1;
      view_id[q]  = -1;
      due_flag[q] = 1'b0;
      due_id[q]   = -1;
    end
    bh_frame = '{-1, 0, 0, 0, 0, 0, 1'b0};
    mh_frame = '{-1, 0, 0, 0, 0, 0, 1'b0};
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (cycles + 1) @(posedge clk);
    $display("commits: midhaul %0d, backhaul %0d, yields %0d; forced idle %0d (%0d chosen), cuts %0d, abutting %0d",
             commits_mh, commits_bh, yields, forced, forced_events, cuts, abutting);
    $display("longest stretch without an idle word: %0d slots", longest_idle_gap);
    $display("deferral cycles %0d, deferred heads committed %0d (%0d slots compared), yields after a deferral %0d; backhaul fits held back %0d",
             deferrals, deferred_commits, deferred_compared, deferred_yields, held_blocks);
    $display("split commits %0d (%0d past a younger fitting head), due heads sent whole %0d; allowed cycles with the oldest backhaul head due: at gap zero %0d, with a midhaul head %0d (%0d yields), held %0d",
             commits_split, due_passed, due_whole, due_gap_zero, due_midhaul, due_yields, due_held);
    $display("split frames: cuts %0d, forced idle slots %0d, abutting %0d", split_cuts, split_forced, split_abutting);
    if (!directed && (forced_events < forced || forced_events > forced + 1))
      error("forced idle words and choices disagree");
    if (!directed && midhaul_set != 0 && (commits_mh < 100 || yields < 10 || forced < 3 || cuts < 100 ||
                                          abutting < 10 || deferred_compared < 20 || deferred_yields < 10 ||
                                          held_blocks < 50))
      error("a case the bench must reach was not reached");
    if (!directed && split_wait != 0 && (commits_split < 100 || due_passed < 20 || due_whole < 20 ||
                                         due_gap_zero < 20 || split_cuts < 50 ||
                                         (midhaul_set == 0 && split_forced < 1) ||
                                         (midhaul_set != 0 && (due_midhaul < 20 || due_yields < 5 ||
                                                               due_held < 20))))
      error("a split case the bench must reach was not reached");
    if (midhaul_set == 0 && commits_mh != 0) error("midhaul activity without midhaul");
    $display("errors %0d", errors);
    if (errors == 0) $display("PASS");
    else             $display("FAIL");
    $finish;
  end

endmodule
