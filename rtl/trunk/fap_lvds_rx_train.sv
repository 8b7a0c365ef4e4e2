// Receive link training: word slip, eye scan, deskew, period lock and link monitoring.
module fap_lvds_rx_train (
  input  logic        clk,
  input  logic        reset,
  input  logic [17:0] marker_raw,
  input  logic [17:0] marker_aligned,
  input  logic        block_failed,       // one cycle per checked block that failed
  input  logic        retrain_request,

  // commands to the lanes
  output logic [17:0] move,
  output logic        load,
  output logic [17:0] slip,
  output logic [17:0] deskew,             // lanes delayed by one word
  output logic [57:0] key,                // descrambler key of the period word at the counter
  output logic        assemble,
  output logic [2:0]  offset,
  output logic        marker_block,

  output logic        up,
  output logic        datapath_enable,    // blocks are checked
  output logic        training_start,     // one cycle per start of training
  output logic        markers_missed,     // one cycle per period with a lane's marker missing

  // status
  output logic [3:0]  state_code,
  output logic [1:0]  attempt,
  output logic [17:0] lane_seen,
  output logic [3:0]  eye_first [18],
  output logic [3:0]  eye_last [18]
);

  import fap_lvds_pkg::*;

  localparam int SCAN_STEP     = 8;      // taps between eye scan points, 16 points
  localparam int SWEEP_STEP    = 4;      // taps per sweep step when centring
  localparam int NUDGE_STEP    = 32;     // taps, about half a bit time
  localparam int SETTLE_CYCLES = 8;      // after the last delay move, before markers are trusted
  localparam int SLIP_SHADOW   = 7;      // cycles after a slip in which a coincidence predates it

  // Start taps of successive attempts, so that a start in a bad spot is not repeated. They stay
  // near the middle of the range, so that the eye around them is seldom cut off by its ends.
  function automatic logic [6:0] start_tap(input logic [1:0] attempt_number);
    case (attempt_number)
      2'd0:    return 7'd64;
      2'd1:    return 7'd56;
      2'd2:    return 7'd72;
      default: return 7'd48;
    endcase
  endfunction

  // STATES
  // One-hot. The numbers in state_code are those of the TRAINING register.
  localparam int SETTLE  = 0;
  localparam int LOAD    = 1;
  localparam int START   = 2;
  localparam int ACQUIRE = 3;
  localparam int SLIP    = 4;
  localparam int SCAN    = 5;
  localparam int CENTRE  = 6;
  localparam int ALIGN   = 7;
  localparam int LOCK    = 8;
  localparam int VERIFY  = 9;
  localparam int UP      = 10;
  localparam int STATES  = 11;

  (* fsm_encoding = "none" *) logic [STATES-1:0] state;

  function automatic logic [STATES-1:0] one_hot(input int index);
    return STATES'(1) << index;
  endfunction

  // REGISTERED INPUTS
  logic [LANES-1:0] raw_in, aligned_in;
  logic             failed_in, retrain_in;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      raw_in     <= '0;
      aligned_in <= '0;
      failed_in  <= 1'b0;
      retrain_in <= 1'b0;
    end else begin
      raw_in     <= marker_raw;
      aligned_in <= marker_aligned;
      failed_in  <= block_failed;
      retrain_in <= retrain_request;
    end
  end

  logic coincidence, all_aligned;

  // PERIOD POSITION
  // The counter runs two words ahead of the lanes' deskewed words, because each command is
  // registered here and again at the lane. The deskewed marker's last word is at period word 2,
  // which is counter word 4, and the registered aligned markers are looked at in counter word 6.
  // Before lock the counter is placed so that raw markers reach raw_in around word 25 (window
  // words 21 to 29), and actions are taken at word 36.
  logic       period_load;
  logic [7:0] period_load_group;
  logic [3:0] period_load_step;
  logic [7:0] group;
  logic [3:0] step;
  logic       tail, last;

  assign tail = group == 8'(FULL_GROUPS);
  assign last = tail && step == 4'(TAIL_STEPS - 1);

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      group <= '0;
      step  <= '0;
    end else if (period_load) begin
      group <= period_load_group;
      step  <= period_load_step;
    end else if (last) begin
      group <= '0;
      step  <= '0;
    end else if (step == 4'(GROUP_STEPS - 1)) begin
      group <= group + 8'd1;
      step  <= '0;
    end else begin
      step <= step + 4'd1;
    end
  end

  // The points are decoded a word early and registered. A load by a failed attempt leads to LOAD,
  // which looks at none of them, and the other two loads clear them for one cycle.
  logic at_window, at_action, at_marker;
  logic placed;

  assign placed = (state[ACQUIRE] && coincidence) || (state[LOCK] && all_aligned);

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      at_window <= 1'b0;
      at_action <= 1'b0;
      at_marker <= 1'b0;
    end else begin
      at_window <= !placed && group == 8'd1 && step >= 4'd5 && step <= 4'd13;
      at_action <= !placed && group == 8'd2 && step == 4'd5;
      at_marker <= !placed && group == 8'd0 && step == 4'd5;
    end
  end

  // DATAPATH COMMANDS
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      key          <= SCRAMBLER_SEED;
      assemble     <= 1'b0;
      offset       <= '0;
      marker_block <= 1'b0;
    end else begin
      key          <= last ? SCRAMBLER_SEED : scrambler_next(key);
      offset       <= step[3:1] - 3'd1;
      assemble     <= !step[0] && step != '0 && step[3:1] - 3'd1 < (tail ? 3'(TAIL_BLOCKS) : 3'd7);
      marker_block <= group == '0 && step == 4'd2;
    end
  end

  // DELAY MOVES
  // A command optionally loads every lane's delay to tap 0, then sends count moves to the chosen
  // lanes. Each move is one cycle high and one cycle low. Commands are registered before the
  // mover takes them. The mover stays busy for SETTLE_CYCLES after its last move, which covers the
  // lane register, the deserializer and marker detection.
  logic             move_start, move_reload;
  logic [6:0]       move_count;
  logic [LANES-1:0] move_enable;
  logic             request, request_reload;
  logic [6:0]       request_count;
  logic [LANES-1:0] request_lanes;
  logic [1:0]       load_left;
  logic [6:0]       moves_left;
  logic             move_high;
  logic [LANES-1:0] move_lanes;
  logic [3:0]       settle_left;
  logic             move_busy;

  assign move_busy = request || load_left != '0 || moves_left != '0 || move_high || settle_left != '0;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      request        <= 1'b0;
      request_reload <= 1'b0;
      request_count  <= '0;
      request_lanes  <= '0;
    end else begin
      request        <= move_start;
      request_reload <= move_reload;
      request_count  <= move_count;
      request_lanes  <= move_enable;
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      load_left   <= '0;
      moves_left  <= '0;
      move_high   <= 1'b0;
      move_lanes  <= '0;
      settle_left <= '0;
      move        <= '0;
      load        <= 1'b0;
    end else if (request) begin
      load_left   <= request_reload ? 2'd3 : 2'd0;
      moves_left  <= request_count;
      move_high   <= 1'b0;
      move_lanes  <= request_lanes;
      settle_left <= 4'(SETTLE_CYCLES);
      move        <= '0;
      load        <= request_reload;
    end else if (load_left != '0) begin
      load_left <= load_left - 2'd1;
      if (load_left == 2'd2) load <= 1'b0;
    end else if (move_high) begin
      move_high  <= 1'b0;
      moves_left <= moves_left - 7'd1;
      move       <= '0;
    end else if (moves_left != '0) begin
      move_high <= 1'b1;
      move      <= move_lanes;
    end else if (settle_left != '0) begin
      settle_left <= settle_left - 4'd1;
    end
  end

  // CENTRING SWEEP
  // Starting from tap 0, lane i gets SWEEP_STEP moves for every sweep index below its first eye
  // point and again for every index below its last, which leaves it at 4 * (first + last).
  logic             sweep_active;
  logic [4:0]       sweep_index;
  logic [LANES-1:0] sweep_lanes;

  always_comb begin
    for (int i = 0; i < LANES; i++)
      sweep_lanes[i] = sweep_index[3:0] < (sweep_index[4] ? eye_last[i] : eye_first[i]);
  end

  // MARKER OBSERVATION
  logic [LANES-1:0] found;
  logic [3:0]       periods;
  logic [1:0]       nudges;
  logic [3:0]       scan_index;
  logic             verify_second;
  logic [4:0]       failures;
  logic [1:0]       misses [LANES];
  logic [1:0]       spread;
  logic             retry;
  logic [LANES-1:0] missing, lost;

  // Lanes are taken in groups of three, so the test is a shallow tree.
  function automatic logic two_or_more(input logic [17:0] lanes);
    logic [5:0] any, two;
    for (int g = 0; g < 6; g++) begin
      any[g] = |lanes[3*g +: 3];
      two[g] = (lanes[3*g] & lanes[3*g+1]) | (lanes[3*g] & lanes[3*g+2]) | (lanes[3*g+1] & lanes[3*g+2]);
    end
    return |two || ((any[0] | any[1] | any[2]) & (any[3] | any[4] | any[5])) ||
           (any[0] & (any[1] | any[2])) || (any[1] & any[2]) ||
           (any[3] & (any[4] | any[5])) || (any[4] & any[5]);
  endfunction

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      coincidence <= 1'b0;
      all_aligned <= 1'b0;
      missing     <= '0;
    end else begin
      coincidence <= two_or_more(raw_in);
      all_aligned <= &aligned_in;
      missing     <= ~aligned_in;
    end
  end

  // lost_any is taken a cycle early from the aligned markers. misses changes only at the marker
  // check, so at the marker check lost_any equals |lost.
  logic             lost_any, fifteen, sixteen;
  logic [LANES-1:0] lost_early;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lost[i]       = misses[i] == 2'd3 && missing[i];
      lost_early[i] = misses[i] == 2'd3 && !aligned_in[i];
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) lost_any <= 1'b0;
    else       lost_any <= |lost_early;
  end

  // REDUCTIONS AT THE ACTION POINT
  // found changes only in the window, at the action point itself and on a state change that
  // clears it while it is already zero, and the window ends seven cycles before the action point,
  // so a copy one cycle late holds the same value there.
  logic             all_found, all_seen, any_found;
  logic [LANES-1:0] found_late;
  logic             window_late;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      all_found   <= 1'b0;
      all_seen    <= 1'b0;
      any_found   <= 1'b0;
      found_late  <= '0;
      window_late <= 1'b0;
    end else begin
      all_found   <= &found;
      all_seen    <= &(lane_seen | found);
      any_found   <= |found;
      found_late  <= found;
      window_late <= at_window;
    end
  end

  // Outside SETTLE the period, scan and nudge counts change only at action points and on entry to
  // a state, at least eight cycles before the next action point, so their compares are registered
  // as well.
  logic periods_zero, periods_seven, periods_eight, scan_last, nudges_spent;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      periods_zero  <= 1'b0;
      periods_seven <= 1'b0;
      periods_eight <= 1'b0;
      scan_last     <= 1'b0;
      nudges_spent  <= 1'b0;
    end else begin
      periods_zero  <= periods == '0;
      periods_seven <= periods == 4'd7;
      periods_eight <= periods == 4'd8;
      scan_last     <= scan_index == 4'd15;
      nudges_spent  <= nudges == 2'd2;
    end
  end

`ifndef SYNTHESIS
  // The check uses the reset as a clocked disable, which lint reports as a mixed reset.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (reset)
                   !at_action || state[SETTLE] || (all_found == &found && all_seen == &(lane_seen | found) &&
                                  periods_zero == (periods == '0) && periods_seven == (periods == 4'd7) &&
                                  periods_eight == (periods == 4'd8) && scan_last == (scan_index == 4'd15) &&
                                  nudges_spent == (nudges == 2'd2)))
    else $error("lane training: a registered reduction or compare differs at the action point");

  assert property (@(posedge clk) disable iff (reset)
                   fifteen == (failures >= 5'd15) && sixteen == (failures >= 5'd16) &&
                   (!(at_marker && state[UP]) || lost_any == |lost))
    else $error("lane training: a failure flag or the lost-lane flag differs from its count");
  /* verilator lint_on SYNCASYNCNET */
`endif

  // SLIPS IN FLIGHT
  // A coincidence seen while an ACQUIRE slip of every lane is in its flop, or in the SLIP_SHADOW
  // cycles after, comes from words taken before that slip, so the lanes are one position past it.
  // Six more slips, 4 cycles apart, bring them back, because seven slips restore the word
  // boundary, and the window is placed as usual.
  logic [SLIP_SHADOW-1:0] slip_history;
  logic                   slip_shadow;
  logic [2:0]             slips_owed;
  logic [1:0]             owed_gap;

  assign slip_shadow = |slip_history || (state[ACQUIRE] && slip[0]);

  always_ff @(posedge clk or posedge reset) begin
    if (reset) slip_history <= '0;
    else       slip_history <= {slip_history[SLIP_SHADOW-2:0], state[ACQUIRE] && slip[0]};
  end

  // STATE ACTIONS
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      attempt        <= '0;
      periods        <= '0;
      nudges         <= '0;
      scan_index     <= '0;
      verify_second  <= 1'b0;
      failures       <= '0;
      fifteen        <= 1'b0;
      sixteen        <= 1'b0;
      found          <= '0;
      lane_seen      <= '0;
      sweep_active   <= 1'b0;
      sweep_index    <= '0;
      spread         <= '0;
      deskew         <= '0;
      slip           <= '0;
      slips_owed     <= '0;
      owed_gap       <= '0;
      markers_missed <= 1'b0;
      for (int i = 0; i < LANES; i++) begin
        eye_first[i] <= '0;
        eye_last[i]  <= '0;
        misses[i]    <= '0;
      end
    end else begin
      slip           <= '0;
      markers_missed <= 1'b0;

      // A failure in the cycle of the marker counts towards the new period. fifteen and sixteen
      // follow failures >= 15 and >= 16 without a compare.
      if (at_marker) begin
        failures <= {4'b0, failed_in};
        fifteen  <= 1'b0;
        sixteen  <= 1'b0;
      end else if (failed_in) begin
        if (failures != 5'd31) failures <= failures + 5'd1;
        if (failures == 5'd14) fifteen  <= 1'b1;
        if (fifteen)           sixteen  <= 1'b1;
      end

      unique case (1'b1)
        state[SETTLE]: begin
          periods <= periods + 4'd1;
        end

        state[LOAD]: begin
          found      <= '0;
          lane_seen  <= '0;
          periods    <= '0;
          nudges     <= '0;
          deskew     <= '0;
          slips_owed <= '0;
          for (int i = 0; i < LANES; i++) misses[i] <= '0;
        end

        // All lanes slip together until two of them show their marker in one cycle, which
        // places the window.
        state[ACQUIRE]: begin
          if (coincidence) begin
            periods    <= '0;
            found      <= '0;
            slips_owed <= slip_shadow ? 3'd6 : 3'd0;
            owed_gap   <= 2'd1;
          end else if (at_action) begin
            periods <= periods + 4'd1;
            slip    <= '1;
          end
        end

        // Lanes without their marker in the window slip by one word position per period. The
        // first action point after the window was placed sees an incomplete window. A lane that
        // has tried all seven positions samples near a bit edge, so its delay moves by half a
        // bit time and the search starts again.
        state[SLIP]: begin
          owed_gap <= slips_owed != '0 ? owed_gap + 2'd1 : 2'd0;
          if (slips_owed != '0 && owed_gap == '0) begin
            slip       <= '1;
            slips_owed <= slips_owed - 3'd1;
          end
          if (at_window) found <= found | raw_in;
          if (at_action) begin
            found   <= '0;
            periods <= periods + 4'd1;
            if (!periods_zero) begin
              if (all_found) begin
                scan_index <= '0;
              end else if (periods_eight) begin
                nudges  <= nudges + 2'd1;
                periods <= 4'd1;
              end else begin
                slip <= ~found;
              end
            end
          end
        end

        // One eye point per period, taps 0 to 120.
        state[SCAN]: begin
          if (at_window) found <= found | raw_in;
          if (at_action) begin
            found <= '0;
            for (int i = 0; i < LANES; i++) begin
              if (found[i]) begin
                if (!lane_seen[i]) eye_first[i] <= scan_index;
                eye_last[i]  <= scan_index;
                lane_seen[i] <= 1'b1;
              end
            end
            scan_index <= scan_index + 4'd1;
            if (scan_last) begin
              sweep_index  <= '0;
              sweep_active <= 1'b1;
            end
          end
        end

        state[CENTRE]: begin
          if (move_start) begin
            sweep_index <= sweep_index + 5'd1;
            if (sweep_index == 5'd31) sweep_active <= 1'b0;
          end
          if (!sweep_active && !move_busy) begin
            found  <= '0;
            spread <= '0;
          end
        end

        // Lanes whose marker came a word before the last lane's are delayed by one word. The
        // deskew range covers 6 bit times of lane-to-lane spread: 4 from the cable and up to 2
        // from different delay taps. The lanes seen so far are judged a cycle late, from copies.
        state[ALIGN]: begin
          if (at_window) found <= found | raw_in;
          if (window_late && any_found && !all_found) begin
            deskew <= deskew | found_late;
            if (spread != 2'd3) spread <= spread + 2'd1;
          end
        end

        // The aligned markers of all lanes fix period word 2.
        state[LOCK]: begin
          if (all_aligned) verify_second <= 1'b0;
        end

        // The key is right from the first marker after lock; the period that follows it must
        // pass the same tests as a running link.
        state[VERIFY]: begin
          if (at_marker) verify_second <= 1'b1;
        end

        default: begin
          if (at_marker) begin
            markers_missed <= |missing;
            for (int i = 0; i < LANES; i++) begin
              misses[i] <= missing[i] ? (misses[i] == 2'd3 ? 2'd3 : misses[i] + 2'd1) : 2'd0;
            end
          end
        end
      endcase

      if (retry) attempt <= attempt + 2'd1;
    end
  end

  // STATE REGISTER
  // Each state bit has its own next-state term, so no bit waits for the transition logic of the
  // others. A failed attempt, a retrain request and a lost link all lead to LOAD.
  logic [STATES-1:0] enter, leave, state_next;
  logic              restart, to_load;

  assign restart = (retrain_in && !state[SETTLE]) ||
                   (state[UP] && ((at_marker && lost_any) || (!at_marker && failed_in && fifteen)));
  assign to_load = retry || restart;

  always_comb begin
    enter = '0;
    leave = '0;
    leave[SETTLE]  = periods == 4'd15;
    leave[START]   = !move_busy;
    leave[ACQUIRE] = coincidence;
    leave[SLIP]    = at_action && !periods_zero && all_found;
    leave[SCAN]    = at_action && scan_last;
    leave[CENTRE]  = !sweep_active && !move_busy;
    leave[ALIGN]   = at_action;
    leave[LOCK]    = all_aligned;
    leave[VERIFY]  = at_marker && verify_second;
    enter[START]   = state[LOAD];
    for (int s = ACQUIRE; s <= UP; s++) enter[s] = state[s-1] && leave[s-1];

    for (int s = 0; s < STATES; s++) state_next[s] = !to_load && ((state[s] && !leave[s]) || enter[s]);
    state_next[LOAD] = to_load || (state[SETTLE] && leave[SETTLE]);
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) state <= one_hot(SETTLE);
    else       state <= state_next;
  end

  // FAILED ATTEMPTS
  always_comb begin
    retry = 1'b0;
    unique case (1'b1)
      state[ACQUIRE]: retry = at_action && !coincidence && periods_seven;
      state[SLIP]:    retry = at_action && periods_eight && !all_found && nudges_spent;
      state[SCAN]:    retry = at_action && scan_last && !all_seen;
      state[ALIGN]:   retry = at_action && !(all_found && spread < 2'd2);
      state[LOCK]:    retry = at_action && !all_aligned;
      state[VERIFY]:  retry = at_marker && (!all_aligned || (verify_second && sixteen));
      default:        retry = 1'b0;
    endcase
  end

  // PERIOD PLACEMENT
  // A failed attempt also moves the action point by half a period against the markers.
  always_comb begin
    period_load       = 1'b0;
    period_load_group = '0;
    period_load_step  = '0;
    if (retry) begin
      period_load       = 1'b1;
      period_load_group = 8'(FULL_GROUPS / 2);
    end else if (state[ACQUIRE] && coincidence) begin
      period_load       = 1'b1;
      period_load_group = 8'd1;
      period_load_step  = 4'd12;
    end else if (state[LOCK] && all_aligned) begin
      period_load       = 1'b1;
      period_load_step  = 4'd7;
    end
  end

  // MOVE COMMANDS
  always_comb begin
    move_start  = 1'b0;
    move_reload = 1'b0;
    move_count  = '0;
    move_enable = '1;
    unique case (1'b1)
      state[LOAD]: begin
        move_start  = 1'b1;
        move_reload = 1'b1;
        move_count  = start_tap(attempt);
      end
      state[SLIP]: begin
        move_start  = at_action && !periods_zero && (all_found || periods_eight);
        move_reload = all_found;
        move_count  = all_found ? 7'd0 : 7'(NUDGE_STEP);
        move_enable = ~found;
      end
      state[SCAN]: begin
        move_start  = at_action;
        move_count  = scan_last ? 7'd0 : 7'(SCAN_STEP);
        move_reload = scan_last;
      end
      state[CENTRE]: begin
        move_start  = sweep_active && !move_busy;
        move_count  = 7'(SWEEP_STEP);
        move_enable = sweep_lanes;
      end
      default: ;
    endcase
    if (retry) move_start = 1'b0;
  end

  // OUTPUTS
  assign up              = state[UP];
  assign datapath_enable = state[VERIFY] || state[UP];
  assign training_start  = state[LOAD];

  function automatic logic [3:0] encode(input logic [STATES-1:0] one_hot_state);
    logic [3:0] code;
    code = '0;
    for (int s = 0; s < STATES; s++) if (one_hot_state[s]) code = code | 4'(s);
    return code;
  endfunction

  always_ff @(posedge clk or posedge reset) begin
    if (reset) state_code <= '0;
    else       state_code <= encode(state);
  end

endmodule
