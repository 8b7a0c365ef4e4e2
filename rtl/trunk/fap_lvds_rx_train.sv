// Receive link training: word slip, eye scan, deskew, period lock and link monitoring.
module fap_lvds_rx_train (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [17:0] marker_raw,
  input  logic [17:0] marker_aligned,
  input  logic        block_checked,      // a non-marker block was checked
  input  logic        block_failed,       // with block_checked: the block is bad
  input  logic        retrain_request,

  // input delays and deserializers
  output logic [17:0] delay_move,
  output logic [17:0] delay_load,
  output logic [17:0] bitslip,
  output logic [17:0] deskew,             // lanes delayed by one word

  // period position of the deskewed words
  output logic [7:0]  group,
  output logic [3:0]  step,
  output logic        tail,

  output logic        up,
  output logic        datapath_enable,    // blocks are checked
  output logic        training_start,     // one cycle per start of training
  output logic        markers_missed,     // one cycle per period with a lane's marker missing

  // status
  output logic [3:0]  state_code,
  output logic [1:0]  attempt,
  output logic [17:0] lane_seen,
  output logic [3:0]  eye_first [18],
  output logic [3:0]  eye_last [18],
  output logic [2:0]  slips [18]
);

  import fap_lvds_pkg::*;

  localparam int SCAN_STEP  = 8;         // taps between eye scan points, 16 points
  localparam int SWEEP_STEP = 4;         // taps per sweep step when centring
  localparam int NUDGE_STEP = 32;        // taps, about half a bit time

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

  typedef enum logic [3:0] {
    ST_SETTLE  = 4'd0,
    ST_LOAD    = 4'd1,
    ST_START   = 4'd2,
    ST_ACQUIRE = 4'd3,
    ST_SLIP    = 4'd4,
    ST_SCAN    = 4'd5,
    ST_CENTRE  = 4'd6,
    ST_ALIGN   = 4'd7,
    ST_LOCK    = 4'd8,
    ST_VERIFY  = 4'd9,
    ST_UP      = 4'd10
  } state_e;

  state_e state;

  // PERIOD POSITION
  // The deskewed marker's last word is at period word 2. Before lock the counter is placed so
  // that markers fall in a window around word 24 (words 20 to 28), and actions are taken at
  // word 36.
  logic       period_load;
  logic [7:0] period_load_group;
  logic [3:0] period_load_step;
  logic       at_window, at_action, at_marker;

  fap_lvds_period u_period (
    .clk, .rst_n, .load(period_load), .load_group(period_load_group), .load_step(period_load_step),
    .group, .step, .tail
  );

  assign at_window = group == 8'd1 && step >= 4'd5 && step <= 4'd13;
  assign at_action = group == 8'd2 && step == 4'd6;
  assign at_marker = group == 8'd0 && step == 4'd3;     // word 2, seen through a register

  // DELAY MOVES
  // A command optionally loads every lane's delay to tap 0, then sends count moves to the chosen
  // lanes. Each move is one cycle high and one cycle low.
  logic             move_start, move_reload;
  logic [6:0]       move_count;
  logic [LANES-1:0] move_enable;
  logic [1:0]       load_left;
  logic [6:0]       moves_left;
  logic             move_high;
  logic [LANES-1:0] move_lanes;
  logic             move_busy;

  assign move_busy = load_left != '0 || moves_left != '0 || move_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_left  <= '0;
      moves_left <= '0;
      move_high  <= 1'b0;
      move_lanes <= '0;
      delay_move <= '0;
      delay_load <= '0;
    end else if (move_start) begin
      load_left  <= move_reload ? 2'd3 : 2'd0;
      moves_left <= move_count;
      move_high  <= 1'b0;
      move_lanes <= move_enable;
      delay_move <= '0;
      delay_load <= move_reload ? '1 : '0;
    end else if (load_left != '0) begin
      load_left <= load_left - 2'd1;
      if (load_left == 2'd2) delay_load <= '0;
    end else if (move_high) begin
      move_high  <= 1'b0;
      moves_left <= moves_left - 7'd1;
      delay_move <= '0;
    end else if (moves_left != '0) begin
      move_high  <= 1'b1;
      delay_move <= move_lanes;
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
  logic             coincidence;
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

  // The coincidence is registered, so it refers to the cycle before.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) coincidence <= 1'b0;
    else        coincidence <= two_or_more(marker_raw);
  end

  // The aligned markers are registered, so they are looked at one word after word 2.
  logic [LANES-1:0] aligned;
  logic             all_aligned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned     <= '0;
      all_aligned <= 1'b0;
    end else begin
      aligned     <= marker_aligned;
      all_aligned <= &marker_aligned;
    end
  end

  assign missing = ~aligned;

  always_comb begin
    for (int i = 0; i < LANES; i++) lost[i] = misses[i] == 2'd3 && missing[i];
  end

  // REDUCTIONS AT THE ACTION POINT
  // The action point reads whether every lane has found its marker. found changes only in the window, at the
  // action point itself and on a state change that clears it while it is already zero, and the window ends
  // eight cycles before the action point, so a copy one cycle late holds the same value there. It takes two
  // LUT levels off the path from found to the move commands.
  logic all_found, all_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      all_found <= 1'b0;
      all_seen  <= 1'b0;
    end else begin
      all_found <= &found;
      all_seen  <= &(lane_seen | found);
    end
  end

`ifndef SYNTHESIS
  // The check uses the reset as a clocked disable, which lint reports as a mixed reset.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n)
                   !at_action || (all_found == &found && all_seen == &(lane_seen | found)))
    else $error("lane training: late found reduction differs at the action point");
  /* verilator lint_on SYNCASYNCNET */
`endif

  // STATE MACHINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= ST_SETTLE;
      attempt       <= '0;
      periods       <= '0;
      nudges        <= '0;
      scan_index    <= '0;
      verify_second <= 1'b0;
      failures      <= '0;
      found         <= '0;
      lane_seen     <= '0;
      sweep_active  <= 1'b0;
      sweep_index   <= '0;
      spread        <= '0;
      deskew        <= '0;
      bitslip       <= '0;
      markers_missed <= 1'b0;
      for (int i = 0; i < LANES; i++) begin
        eye_first[i] <= '0;
        eye_last[i]  <= '0;
        slips[i]     <= '0;
        misses[i]    <= '0;
      end
    end else begin
      bitslip        <= '0;
      markers_missed <= 1'b0;

      if (block_checked && block_failed && failures != 5'd31) failures <= failures + 5'd1;

      for (int i = 0; i < LANES; i++) begin
        if (bitslip[i]) slips[i] <= slips[i] == 3'd6 ? 3'd0 : slips[i] + 3'd1;
      end

      case (state)
        ST_SETTLE: begin
          periods <= periods + 4'd1;
          if (periods == 4'd15) state <= ST_LOAD;
        end

        ST_LOAD: begin
          found     <= '0;
          lane_seen <= '0;
          periods   <= '0;
          nudges    <= '0;
          deskew  <= '0;
          for (int i = 0; i < LANES; i++) misses[i] <= '0;
          state <= ST_START;
        end

        ST_START: begin
          if (!move_busy) state <= ST_ACQUIRE;
        end

        // All lanes slip together until two of them show their marker in one cycle, which
        // places the window.
        ST_ACQUIRE: begin
          if (coincidence) begin
            periods <= '0;
            found   <= '0;
            state   <= ST_SLIP;
          end else if (at_action) begin
            periods <= periods + 4'd1;
            bitslip <= '1;
          end
        end

        // Lanes without their marker in the window slip by one word position per period. The
        // first action point after the window was placed sees an incomplete window. A lane that
        // has tried all seven positions samples near a bit edge, so its delay moves by half a
        // bit time and the search starts again.
        ST_SLIP: begin
          if (at_window) found <= found | marker_raw;
          if (at_action) begin
            found   <= '0;
            periods <= periods + 4'd1;
            if (periods != '0) begin
              if (all_found) begin
                scan_index <= '0;
                state      <= ST_SCAN;
              end else if (periods == 4'd8) begin
                nudges  <= nudges + 2'd1;
                periods <= 4'd1;
              end else begin
                bitslip <= ~found;
              end
            end
          end
        end

        // One eye point per period, taps 0 to 120.
        ST_SCAN: begin
          if (at_window) found <= found | marker_raw;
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
            if (scan_index == 4'd15) begin
              sweep_index  <= '0;
              sweep_active <= 1'b1;
              state        <= ST_CENTRE;
            end
          end
        end

        ST_CENTRE: begin
          if (move_start) begin
            sweep_index <= sweep_index + 5'd1;
            if (sweep_index == 5'd31) sweep_active <= 1'b0;
          end
          if (!sweep_active && !move_busy) begin
            found  <= '0;
            deskew <= '0;
            spread <= '0;
            state  <= ST_ALIGN;
          end
        end

        // Lanes whose marker came a word before the last lane's are delayed by one word. The
        // deskew range covers 6 bit times of lane-to-lane spread: 4 from the cable and up to 2
        // from different delay taps.
        ST_ALIGN: begin
          if (at_window) begin
            found <= found | marker_raw;
            if (|found && !(&found)) begin
              deskew <= deskew | found;
              if (spread != 2'd3) spread <= spread + 2'd1;
            end
          end
          if (at_action) state <= ST_LOCK;
        end

        // The aligned markers of all lanes fix period word 2.
        ST_LOCK: begin
          if (all_aligned) begin
            verify_second <= 1'b0;
            state         <= ST_VERIFY;
          end
        end

        // The key is right from the first marker after lock; the period that follows it must
        // pass the same tests as a running link.
        ST_VERIFY: begin
          if (at_marker) begin
            failures      <= '0;
            verify_second <= 1'b1;
            if (verify_second) state <= ST_UP;
          end
        end

        default: begin
          if (at_marker) begin
            failures       <= '0;
            markers_missed <= |missing;
            for (int i = 0; i < LANES; i++) begin
              misses[i] <= missing[i] ? (misses[i] == 2'd3 ? 2'd3 : misses[i] + 2'd1) : 2'd0;
            end
          end
        end
      endcase

      if (retry) begin
        attempt <= attempt + 2'd1;
        state   <= ST_LOAD;
      end else if (retrain_request && state != ST_SETTLE) begin
        state <= ST_LOAD;
      end else if (state == ST_UP &&
                   ((at_marker && |lost) || (block_checked && block_failed && failures >= 5'd15))) begin
        state <= ST_LOAD;
      end
    end
  end

  // FAILED ATTEMPTS
  always_comb begin
    retry = 1'b0;
    case (state)
      ST_ACQUIRE: retry = at_action && !coincidence && periods == 4'd7;
      ST_SLIP:    retry = at_action && periods == 4'd8 && !all_found && nudges == 2'd2;
      ST_SCAN:    retry = at_action && scan_index == 4'd15 && !all_seen;
      ST_ALIGN:   retry = at_action && !(all_found && spread < 2'd2);
      ST_LOCK:    retry = at_action && !all_aligned;
      ST_VERIFY:  retry = at_marker && (!all_aligned ||
                                        (verify_second && failures >= 5'd16));
      default:    retry = 1'b0;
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
    end else if (state == ST_ACQUIRE && coincidence) begin
      period_load       = 1'b1;
      period_load_group = 8'd1;
      period_load_step  = 4'd11;
    end else if (state == ST_LOCK && all_aligned) begin
      period_load       = 1'b1;
      period_load_step  = 4'd4;
    end
  end

  // MOVE COMMANDS
  always_comb begin
    move_start  = 1'b0;
    move_reload = 1'b0;
    move_count  = '0;
    move_enable = '1;
    case (state)
      ST_LOAD: begin
        move_start  = 1'b1;
        move_reload = 1'b1;
        move_count  = start_tap(attempt);
      end
      ST_SLIP: begin
        move_start  = at_action && periods != '0 && (all_found || periods == 4'd8);
        move_reload = all_found;
        move_count  = all_found ? 7'd0 : 7'(NUDGE_STEP);
        move_enable = ~found;
      end
      ST_SCAN: begin
        move_start  = at_action;
        move_count  = scan_index == 4'd15 ? 7'd0 : 7'(SCAN_STEP);
        move_reload = scan_index == 4'd15;
      end
      ST_CENTRE: begin
        move_start  = sweep_active && !move_busy;
        move_count  = 7'(SWEEP_STEP);
        move_enable = sweep_lanes;
      end
      default: ;
    endcase
    if (retry) move_start = 1'b0;
  end

  // OUTPUTS
  assign up              = state == ST_UP;
  assign datapath_enable = state == ST_VERIFY || state == ST_UP;
  assign training_start  = state == ST_LOAD;
  assign state_code      = state;

endmodule
