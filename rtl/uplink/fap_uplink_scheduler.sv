// Trunk scheduler: gap-fit backhaul commits, and midhaul and split backhaul frames spread over the free slots.
module fap_uplink_scheduler
  import fap_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [HOLD_CYCLES-2:1] slot_map,
  input  logic                   horizon_busy,

  input  logic [PORTS-1:0]       qh_valid,
  input  logic [5:0]             qh_words [PORTS],
  input  logic [10:0]            qh_order [PORTS],
  input  logic [PORTS-1:0]       qh_midhaul,
  input  logic [PORTS-1:0]       qh_young,
  input  logic [PORTS-1:0]       qh_held,
  input  logic [PORTS-1:0]       qh_due,

  output logic                   qm_commit,
  output logic [2:0]             qm_commit_port,
  output logic                   qm_commit_split,
  output logic [2:0]             qm_mh_slot,

  output logic                   out_valid,     // qm_rd_word carries a committed backhaul word this cycle
  output logic                   out_sof,
  output logic                   out_eof,
  output logic [2:0]             out_port,
  output logic [5:0]             out_words,
  output logic [5:0]             out_gap,

  output logic                   mh_valid,      // qm_rd_word carries a kind 3 word for the next slot
  output logic                   mh_split,      // the open kind 3 frame is a split backhaul frame
  output logic                   mh_sof,
  output logic                   mh_eof,
  output logic [2:0]             mh_port,
  output logic [5:0]             mh_words,
  output logic                   mh_stamp_valid, // qm_rd_stamp belongs to the kind 3 frame just committed

  output logic [5:0]             gap,
  output logic                   no_fit_event,
  output logic                   yield_event,
  output logic                   forced_idle_event
);

  localparam int GAP_MAX = HOLD_CYCLES - 1 - COMMIT_LEAD;   // free slots from t+2 to the horizon
  localparam int GAP_LSB = COMMIT_LEAD + 1;                 // slot_map index of slot t+2 in cycle t-1

  // A kind 3 word never takes a slot 1,024 or more cycles after the last idle word. Slot c+k is decided
  // in cycle c, when since_idle counts from that idle word to slot c, so it is late once since_idle + k
  // reaches the limit.
  localparam int IDLE_LIMIT = 1024;

  // GAP
  // The gap used in cycle t is measured in cycle t-1 over slots t+2 to t+50. The last of these is the
  // horizon slot of cycle t-1, which already includes the strobes seen in t-1, so the first slot that
  // a later strobe can take, t+51, lies outside the window.
  logic [GAP_MAX-1:0] window;
  logic [5:0]         gap_next;

  assign window = {horizon_busy, slot_map[HOLD_CYCLES-2:GAP_LSB]};

  // Free slots up to the first busy one, found in groups of seven so the search is two levels deep.
  localparam int GROUP  = 7;
  localparam int GROUPS = GAP_MAX / GROUP;

  logic [GROUPS-1:0] group_busy;
  logic [2:0]        group_free [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_busy[g] = |window[GROUP*g +: GROUP];
      group_free[g] = 3'(GROUP);
      for (int j = GROUP - 1; j >= 0; j--)
        if (window[GROUP*g + j]) group_free[g] = 3'(j);
    end
    gap_next = 6'(GAP_MAX);
    for (int g = GROUPS - 1; g >= 0; g--)
      if (group_busy[g]) gap_next = 6'(GROUP * g) + 6'(group_free[g]);
  end

  // HEAD VIEW
  // Heads and their pairwise age order are registered from the queue manager's outputs of the
  // previous cycle. Frames are enqueued one at a time and fewer than 1024 are ever stored, so the
  // sign of the 11-bit difference of two order numbers is their enqueue order. older[q][p] marks
  // head p as older than head q.
  logic [PORTS-1:0] head_backhaul, head_midhaul, head_young, head_due;
  logic             held;           // an old midhaul head is still being read in
  logic [5:0]       head_words [PORTS];
  logic [PORTS-1:0] older [PORTS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_backhaul <= '0;
      head_midhaul  <= '0;
      head_young    <= '0;
      head_due      <= '0;
      held          <= 1'b0;
      for (int q = 0; q < PORTS; q++) begin
        head_words[q] <= '0;
        older[q]      <= '0;
      end
    end else begin
      head_backhaul <= qh_valid & ~qh_midhaul;
      head_midhaul  <= qh_valid & qh_midhaul;
      head_young    <= qh_young;
      head_due      <= qh_due & qh_valid & ~qh_midhaul;
      held          <= |qh_held;
      for (int q = 0; q < PORTS; q++) begin
        head_words[q] <= qh_words[q];
        for (int p = 0; p < PORTS; p++) begin
          if (p < q) begin
            older[q][p] <= $signed(qh_order[q] - qh_order[p]) >= 0;
            older[p][q] <= $signed(qh_order[q] - qh_order[p]) < 0;
          end
        end
        older[q][q] <= 1'b0;
      end
    end
  end

  // MIDHAUL SLOT STATE
  // announce[k-1] marks slot c+k as the next word's of the open midhaul frame. unplaced counts the
  // words of that frame that have no slot yet.
  logic [2:0] announce;
  logic [5:0] unplaced;
  logic       idle_due, idle_hold;
  logic [2:0] near_late;

  // DECISION
  // A commit needs the slots from t+2 on free of the open frame, backhaul or kind 3. The oldest
  // valid midhaul head goes first with no gap test, unless it is young and a backhaul head fits.
  // Backhaul also waits while a midhaul head that is no longer young has its first words read in,
  // because a backhaul frame let through that gap would delay it by a whole frame.
  // A young midhaul head is not committed while slot t+2 is fronthaul. Its first word would wait for the
  // next free slot anyway, and the commit would take that gap before a backhaul head could be fitted to it.
  logic             allow, allow_bh;
  logic [5:0]       block;
  logic [PORTS-1:0] room, fit, pick, mh_pick, oldest_pick;
  logic [5:0]       pick_words, mh_pick_words, oldest_words, open_words;
  logic [2:0]       pick_port, mh_pick_port, oldest_port, open_port;
  logic             any_midhaul, any_fit, young, yield_now, defer, mh_commit;
  logic             oldest_due, due_turn, oldest_fit, gap_open, split_commit, open_commit;

  // A slot forced idle after the last word of a two-word kind 3 frame is still pending when the next commit is
  // allowed, two cycles after that commit, and it is then slot t+2. No commit is made in that cycle, which costs
  // nothing because the slot is not free for either kind of frame.
  assign allow = allow_bh && unplaced == '0 && announce[2:1] == '0 && !idle_hold;

  always_comb begin
    pick_words    = '0;
    pick_port     = '0;
    mh_pick_words = '0;
    mh_pick_port  = '0;
    oldest_words  = '0;
    oldest_port   = '0;
    for (int q = 0; q < PORTS; q++) begin
      room[q] = head_words[q] < gap;
      fit[q] = allow && !held && head_backhaul[q] && room[q];
    end
    for (int q = 0; q < PORTS; q++) begin
      pick[q]        = fit[q] && !(|(fit & older[q]));
      mh_pick[q]     = head_midhaul[q] && !(|(head_midhaul & older[q]));
      oldest_pick[q] = head_backhaul[q] && !(|(head_backhaul & older[q]));
      if (pick[q]) begin
        pick_words = pick_words | head_words[q];
        pick_port  = pick_port | 3'(q);
      end
      if (mh_pick[q]) begin
        mh_pick_words = mh_pick_words | head_words[q];
        mh_pick_port  = mh_pick_port | 3'(q);
      end
      if (oldest_pick[q]) begin
        oldest_words = oldest_words | head_words[q];
        oldest_port  = oldest_port | 3'(q);
      end
    end
  end

  assign any_midhaul    = |head_midhaul;
  assign any_fit        = |fit;
  assign defer          = young && gap == '0;
  assign young          = |(mh_pick & head_young);
  assign yield_now      = young && any_fit;
  assign mh_commit      = allow && any_midhaul && !yield_now && !defer;

  // SPLIT PICK
  // O, the oldest valid backhaul head, and its due flag come from the head view alone, so due_turn
  // is ready before the gap compare ends. A due O that fits is also the gap-fit pick and goes whole.
  // One that does not fit holds back every younger head and goes split, except at gap zero.
  assign oldest_due   = |(oldest_pick & head_due);
  assign due_turn     = allow && !held && !any_midhaul && oldest_due;
  assign oldest_fit   = |(oldest_pick & room);
  assign gap_open     = gap != '0;
  assign split_commit = due_turn && gap_open && !oldest_fit;
  assign open_commit  = mh_commit || split_commit;
  assign open_words   = due_turn ? oldest_words : mh_pick_words;
  assign open_port    = due_turn ? oldest_port : mh_pick_port;

  assign qm_commit       = (due_turn ? gap_open : any_fit) || mh_commit;
  assign qm_commit_port  = (any_midhaul && !yield_now) ? mh_pick_port : due_turn ? oldest_port : pick_port;
  assign qm_commit_split = split_commit;

  assign no_fit_event = allow && !held && gap_open && (|head_backhaul) && !any_fit && !open_commit;
  assign yield_event  = yield_now;

  // TRUNK OCCUPANCY
  // After a backhaul commit of w words the next commit is allowed w+1 cycles later, when the slot two
  // cycles ahead follows the committed frame's idle word.
  logic bh_commit;

  assign bh_commit = qm_commit && !open_commit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap      <= '0;
      block    <= '0;
      allow_bh <= 1'b0;
    end else begin
      gap <= gap_next;
      if (bh_commit) begin
        block    <= pick_words;
        allow_bh <= 1'b0;
      end else begin
        block    <= block - 6'(block != '0);
        allow_bh <= block <= 6'd1;
      end
    end
  end

  // COMMITTED BACKHAUL FRAME
  // Word i of a frame committed in cycle t arrives on qm_rd_word in cycle t+1+i. out_gap keeps the gap
  // of the last backhaul commit, whole or split, until the next commit.
  logic [5:0] out_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_left  <= '0;
      out_sof   <= 1'b0;
      out_port  <= '0;
      out_words <= '0;
    end else if (bh_commit) begin
      out_left  <= pick_words;
      out_sof   <= 1'b1;
      out_port  <= pick_port;
      out_words <= pick_words;
    end else if (out_left != '0) begin
      out_left <= out_left - 1'b1;
      out_sof  <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                          out_gap <= '0;
    else if (bh_commit || split_commit) out_gap <= gap;
  end

  assign out_valid = out_left != '0;
  assign out_eof   = out_left == 6'd1;

  // IDLE SPACING
  // since_idle counts the cycles since trunk_tx_word last carried an idle word. A forced slot stays
  // pending until an idle word is sent. No slot is forced while the next slot is idle anyway, which
  // happens when a kind 3 frame is committed right after a backhaul frame's idle word.
  logic [10:0] since_idle;
  logic        next_idle, idle_pending;

  assign next_idle = !slot_map[1] && !out_valid && !announce[0];
  assign idle_hold = idle_pending && !next_idle;
  assign idle_due  = since_idle >= 11'(IDLE_LIMIT - 4) && !idle_pending && !next_idle;
  assign near_late = {since_idle >= 11'(IDLE_LIMIT - 4), since_idle >= 11'(IDLE_LIMIT - 3),
                      since_idle >= 11'(IDLE_LIMIT - 2)};

  // KIND 3 SLOTS
  // Midhaul and split backhaul frames are placed alike. A commit in t places the first words in the
  // free slots among t+2 to t+4, all announced in t+1.
  // After that one slot is placed per cycle, four cycles ahead, so every slot is announced three
  // cycles before it and never withdrawn. A slot left idle is the first free one at or past the limit.
  logic [2:0] near_free, near_forced, near_open, near_place;
  logic [1:0] near_count;
  logic       far_free, far_place;

  always_comb begin
    near_free   = ~slot_map[4:2];
    near_forced = near_free & near_late;
    near_forced = near_forced & ~(near_forced - 3'd1);
    near_open   = idle_due ? near_free & ~near_forced : near_free;
    near_place = near_open;
    if (near_open == 3'b111 && open_words == 6'd2) near_place = 3'b011;
    near_count = 2'(near_place[0]) + 2'(near_place[1]) + 2'(near_place[2]);
  end

  assign far_free  = unplaced != '0 && !slot_map[4];
  assign far_place = far_free && !idle_due;

  assign forced_idle_event = idle_due && (open_commit ? near_forced != '0 : far_free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      announce     <= '0;
      unplaced     <= '0;
      since_idle   <= '0;
      idle_pending <= 1'b0;
    end else begin
      if (open_commit) begin
        announce <= near_place;
        unplaced <= open_words - 6'(near_count);
      end else begin
        announce <= {far_place, announce[2:1]};
        unplaced <= unplaced - 6'(far_place);
      end
      since_idle <= next_idle ? '0 : since_idle + 11'(since_idle != '1);
      if (forced_idle_event) idle_pending <= 1'b1;
      else if (next_idle)    idle_pending <= 1'b0;
    end
  end

  assign qm_mh_slot = announce;

  // COMMITTED KIND 3 FRAME
  logic [5:0] mh_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mh_left        <= '0;
      mh_port        <= '0;
      mh_words       <= '0;
      mh_split       <= 1'b0;
      mh_stamp_valid <= 1'b0;
    end else begin
      mh_stamp_valid <= open_commit;
      if (open_commit) begin
        mh_left  <= open_words;
        mh_port  <= open_port;
        mh_words <= open_words;
        mh_split <= split_commit;
      end else if (announce[0]) begin
        mh_left <= mh_left - 1'b1;
      end
    end
  end

  assign mh_valid = announce[0];
  assign mh_sof   = mh_left == mh_words;
  assign mh_eof   = mh_left == 6'd1;

`ifndef SYNTHESIS
  // The checks use the reset as a clocked disable, which lint reports as a mixed reset.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(pick) && $onehot0(mh_pick))
    else $error("more than one queue picked");
  assert property (@(posedge clk) disable iff (!rst_n) !bh_commit || (pick_words + 6'd1 <= gap))
    else $error("commit of a frame that does not fit");
  assert property (@(posedge clk) disable iff (!rst_n) !qm_commit || (out_left == '0 && unplaced == '0))
    else $error("commit while a committed frame is still arriving");
  assert property (@(posedge clk) disable iff (!rst_n)
                   !qm_commit || ((open_commit ? open_words : pick_words) >= 6'd2))
    else $error("commit of a frame shorter than two words");
  assert property (@(posedge clk) disable iff (!rst_n) !(mh_commit && split_commit))
    else $error("midhaul and split commit in one cycle");
  assert property (@(posedge clk) disable iff (!rst_n) (head_due & ~head_backhaul) == '0)
    else $error("due flag on a head that is not a valid backhaul head");

  // SPLIT COMMITS
  // Only O, the oldest valid backhaul head, is split, only when it is due and does not fit, and never
  // at gap zero, under the yield, while a midhaul head is valid or after a held cycle. Whenever O is
  // due and no midhaul head is valid, a whole commit is O too.
  assert property (@(posedge clk) disable iff (!rst_n) !qm_commit_split || qm_commit)
    else $error("split flag without a commit");
  assert property (@(posedge clk) disable iff (!rst_n)
                   !split_commit || (!any_midhaul && !held && gap != '0 && !yield_now))
    else $error("split commit while a midhaul head is valid or held, or at gap zero");
  assert property (@(posedge clk) disable iff (!rst_n)
                   !split_commit || (head_backhaul[qm_commit_port] && head_due[qm_commit_port]
                                     && (head_backhaul & older[qm_commit_port]) == '0))
    else $error("split commit of a head other than the oldest due backhaul head");
  assert property (@(posedge clk) disable iff (!rst_n)
                   !split_commit || head_words[qm_commit_port] + 6'd1 > gap)
    else $error("split commit of a frame that fits the gap");
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(bh_commit && !any_midhaul && oldest_due) || qm_commit_port == oldest_port)
    else $error("younger backhaul head committed past a due oldest head");
  assert property (@(posedge clk) disable iff (!rst_n) !(due_turn && gap != '0) || qm_commit)
    else $error("due oldest head not committed in an allowed cycle with a gap");
  assert property (@(posedge clk) disable iff (!rst_n) !(out_valid && announce[0]))
    else $error("backhaul and midhaul word for one slot");
  assert property (@(posedge clk) disable iff (!rst_n) (announce & slot_map[3:1]) == '0)
    else $error("midhaul slot announced on a fronthaul slot");
  assert property (@(posedge clk) disable iff (!rst_n) !mh_valid || mh_left != '0)
    else $error("midhaul slot with no word left");
  assert property (@(posedge clk) disable iff (!rst_n) !mh_valid || since_idle <= 11'(IDLE_LIMIT - 2))
    else $error("kind 3 word 1,024 or more cycles after the last idle word");

  // A forced idle slot is sent within four cycles of its choice, and it is the slot that was chosen.
  logic [2:0] pending_age, forced_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_age <= '0;
      forced_in   <= '0;
    end else begin
      pending_age <= idle_pending ? pending_age + 3'(pending_age != '1) : '0;
      assert (pending_age <= 3'd4) else $error("forced idle slot not sent");
      if (forced_in == 3'd1) assert (next_idle) else $error("forced idle slot carries a word");
      if (forced_idle_event)
        forced_in <= !open_commit ? 3'd3 : near_forced[0] ? 3'd1 : near_forced[1] ? 3'd2 : 3'd3;
      else
        forced_in <= forced_in - 3'(forced_in != '0);
    end
  end
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
