// Destination table alone, with a lookup in every cycle while entries are written and read back.
module fap_trunk_rx_lookup_tb #(
  parameter bit CHECK = 1'b1
);

  localparam int ENTRIES      = 32;
  localparam int FIRST_SEEN   = 7;      // a lone command reaches lookups this many cycles after it
  localparam int BOUND        = 348;    // the latest any command may reach lookups
  localparam int CLEAR_CYCLES = 512;
  localparam int STRESS       = 40000;
  localparam int REPAIR_BOUND = 20;     // a failed lookup's words are rewritten in both copies by then

  typedef struct packed {
    int          written;
    logic [51:0] value;                 // {valid, port, address}
  } version_t;

  typedef struct packed {
    int          cycle;
    logic [47:0] key;
  } lookup_t;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        write_en = 1'b0, read_en = 1'b0;
  logic [4:0]  write_index = '0, read_index = '0;
  logic [51:0] write_entry = '0;
  logic [51:0] read_entry;
  logic        key_valid = 1'b0;
  logic [47:0] key = '0;
  logic        result_valid, result_hit, result_error, repair_event;
  logic [2:0]  result_port;
  logic [31:0] inject_status;

  always #5 clk = !clk;

  fap_trunk_rx_lookup #(.CHECK(CHECK)) u_dut (
    .clk, .rst_n,
    .write_en, .write_index, .write_entry, .read_en, .read_index, .read_entry,
    .key_valid, .key, .result_valid, .result_hit, .result_port, .result_error, .repair_event,
    .inject_arm(1'b0), .inject_data(18'd0), .inject_status
  );

  // MODEL
  // Each entry keeps every value it was given. A value may be seen from FIRST_SEEN cycles after its
  // command until BOUND cycles after the next command to the same entry.
  version_t history [ENTRIES][$];
  lookup_t  pending [$];
  int       cycle = 0;
  int       errors = 0;
  int       lookups = 0;
  int       read_pending = -1;
  int       released = 0;          // cycle in which the last reset ended

  // planted faults: a failed lookup is allowed only while one is in the slices
  bit          planted = 1'b0;
  int          failed_lookups = 0;
  int          repairs = 0;
  int          last_repair = -1;

  // the first lookup of the watched address that shows the watched port
  logic [47:0] watch_key = '1;
  logic [2:0]  watch_port = '0;
  int          watch_seen = -1;

  // the DUT samples what is driven now at the next edge
  always @(posedge clk) cycle <= cycle + 1;

  function automatic void forget_all(int when);
    for (int e = 0; e < ENTRIES; e++) begin
      history[e].delete();
      history[e].push_back('{written: when - 1000000, value: '0});
    end
  endfunction

  function automatic bit visible(int e, int i, int at);
    if (history[e][i].written + FIRST_SEEN > at) return 1'b0;
    if (i + 1 < history[e].size() && history[e][i + 1].written + BOUND <= at) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit holds_address(logic [51:0] value, logic [47:0] address);
    return value[51] && value[47:0] == address;
  endfunction

  // Some choice of visible values must give the result: the hit entry matches with its port and
  // every lower entry can miss, or every entry can miss.
  function automatic bit possible(logic [47:0] address, bit hit, logic [2:0] port, int at);
    for (int e = 0; e < ENTRIES; e++) begin
      bit can_miss = 1'b0;
      bit can_hit  = 1'b0;
      for (int i = 0; i < history[e].size(); i++) begin
        if (!visible(e, i, at)) continue;
        if (!holds_address(history[e][i].value, address)) can_miss = 1'b1;
        else if (hit && history[e][i].value[50:48] == port) can_hit = 1'b1;
      end
      if (can_hit) return 1'b1;
      if (!can_miss) return 1'b0;
    end
    return !hit;
  endfunction

  function automatic logic [51:0] newest(int e);
    return history[e][history[e].size() - 1].value;
  endfunction

  // RESULT CHECK
  lookup_t  done;

  always @(posedge clk) begin
    if (result_valid) begin
      if (pending.size() == 0) begin
        $display("FAIL result without a lookup in cycle %0d", cycle);
        errors++;
      end else begin
        done = pending.pop_front();
        lookups++;
        if (result_error) begin
          failed_lookups++;
          if (!planted || result_hit) begin
            $display("FAIL lookup of %012h in cycle %0d failed its check with %s", done.key, done.cycle,
                     planted ? "a hit" : "no fault planted");
            errors++;
          end
        end else begin
          if (watch_seen < 0 && done.key == watch_key && result_hit && result_port == watch_port)
            watch_seen = done.cycle;
          if (!possible(done.key, result_hit, result_port, done.cycle)) begin
            if (errors < 20)
              $display("FAIL lookup of %012h in cycle %0d: hit %0b port %0d fits no table state",
                       done.key, done.cycle, result_hit, result_port);
            errors++;
          end
        end
      end
    end
    if (repair_event) begin
      repairs++;
      last_repair = cycle;
    end
    if (read_pending >= 0) begin
      if (read_entry != newest(read_pending)) begin
        $display("FAIL read back of entry %0d gives %013h, expected %013h", read_pending, read_entry,
                 newest(read_pending));
        errors++;
      end
      read_pending = -1;
    end
    if (read_en) read_pending = int'(read_index);
  end

  // STIMULUS
  task automatic step();
    @(posedge clk);
  endtask

  task automatic drive_lookup(logic [47:0] address);
    key_valid <= 1'b1;
    key       <= address;
    pending.push_back('{cycle: cycle + 1, key: address});
  endtask

  task automatic drive_command(int e, logic [51:0] value);
    write_en    <= 1'b1;
    write_index <= 5'(e);
    write_entry <= value;
    history[e].push_back('{written: cycle + 1, value: value});
  endtask

  task automatic drive_read(int e);
    read_en    <= 1'b1;
    read_index <= 5'(e);
  endtask

  task automatic idle_inputs();
    write_en  <= 1'b0;
    read_en   <= 1'b0;
    key_valid <= 1'b0;
  endtask

  function automatic bit address_used(logic [47:0] address);
    for (int e = 0; e < ENTRIES; e++) if (holds_address(newest(e), address)) return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [47:0] fresh_address();
    logic [47:0] address;
    do address = {16'($urandom), 32'($urandom)} & 48'hFEFF_FFFF_FFFF; while (address_used(address));
    return address;
  endfunction

  // Bytes from a small set, so that entries share CAM words and every update is a real read-modify-write.
  function automatic logic [47:0] crowded_address();
    logic [7:0] choices [6] = '{8'h02, 8'hFA, 8'h0A, 8'h00, 8'h01, 8'h5C};
    logic [47:0] address;
    for (int b = 0; b < 6; b++) address[8*b +: 8] = ($urandom % 4 == 0) ? 8'($urandom) : choices[$urandom % 6];
    return address;
  endfunction

  // One command and lookups of its address in every cycle until the new port shows. With hold set, a
  // read-back in every fourth cycle holds the entry store as register accesses can.
  task automatic measure(int e, logic [51:0] value, bit hold, output int latency);
    int start;
    start      = cycle + 1;
    watch_key  = value[47:0];
    watch_port = value[50:48];
    watch_seen = -1;
    drive_command(e, value);
    drive_lookup(value[47:0]);
    step();
    for (int t = 1; watch_seen < 0 && t < BOUND + 40; t++) begin
      idle_inputs();
      if (hold && t % 4 == 0) drive_read($urandom % ENTRIES);
      drive_lookup(value[47:0]);
      step();
    end
    idle_inputs();
    repeat (4) step();
    latency    = watch_seen < 0 ? -1 : watch_seen - start;
    watch_key  = '1;
    watch_seen = -1;
  endtask

  // FAULTS
  // A bit of a stored slice word is flipped through the hierarchy, as an upset would.
  function automatic void flip(int s, logic [8:0] address, int bit_index);
    case (s)
      0: u_dut.g_slice[0].u_slice.memory[address][bit_index] ^= 1'b1;
      1: u_dut.g_slice[1].u_slice.memory[address][bit_index] ^= 1'b1;
      2: u_dut.g_slice[2].u_slice.memory[address][bit_index] ^= 1'b1;
      3: u_dut.g_slice[3].u_slice.memory[address][bit_index] ^= 1'b1;
      4: u_dut.g_slice[4].u_slice.memory[address][bit_index] ^= 1'b1;
      default: u_dut.g_slice[5].u_slice.memory[address][bit_index] ^= 1'b1;
    endcase
  endfunction

  function automatic logic [35:0] stored_word(int s, logic [8:0] address);
    case (s)
      0: return u_dut.g_slice[0].u_slice.memory[address];
      1: return u_dut.g_slice[1].u_slice.memory[address];
      2: return u_dut.g_slice[2].u_slice.memory[address];
      3: return u_dut.g_slice[3].u_slice.memory[address];
      4: return u_dut.g_slice[4].u_slice.memory[address];
      default: return u_dut.g_slice[5].u_slice.memory[address];
    endcase
  endfunction

  // Both copies of every word that a key reads must be equal and carry good parity.
  function automatic bit words_sound(logic [47:0] address);
    for (int s = 0; s < 6; s++) begin
      logic [35:0] word0, word1;
      word0 = stored_word(s, {1'b0, address[8*s +: 8]});
      word1 = stored_word(s, {1'b1, address[8*s +: 8]});
      if (word0 != word1) return 1'b0;
      for (int b = 0; b < 4; b++) if (^word0[8*b +: 8] != word0[32 + b]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Lookups of the key in every cycle from the planted fault until its words are sound again.
  task automatic expect_repair(string name, logic [47:0] address, int bound);
    int start, failures;
    start    = cycle;
    failures = failed_lookups;
    for (int t = 0; t < bound && !words_sound(address); t++) begin
      drive_lookup(address);
      step();
    end
    idle_inputs();

    // A lookup that failed during the repair asks for a second one, which must end before the next fault.
    repeat (2 * REPAIR_BOUND) step();
    planted = 1'b0;
    if (!words_sound(address)) begin
      $display("FAIL %s: words of %012h not rewritten within %0d cycles", name, address, bound);
      errors++;
    end else if (failed_lookups == failures) begin
      $display("FAIL %s: no lookup reported the planted fault", name);
      errors++;
    end else begin
      $display("%s: %0d failed lookups, words rewritten %0d cycles after the fault was planted", name,
               failed_lookups - failures, last_repair - start);
    end
  endtask

  task automatic settle(int e, logic [51:0] value);
    int ignored;
    measure(e, value, 1'b0, ignored);
    repeat (BOUND) step();
  endtask

  task automatic reset_dut();
    idle_inputs();
    rst_n <= 1'b0;
    repeat (3) step();
    pending.delete();
    forget_all(cycle);
    rst_n    <= 1'b1;
    released =  cycle + 1;
  endtask

  int          latency, worst_lone, worst_round;
  int          rounds, gap, pick, e;
  logic [51:0] value;

  initial begin
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 200;
    forget_all(0);
    reset_dut();
    repeat (CLEAR_CYCLES + 8) step();

    // LONE COMMANDS
    // Lookups run in every cycle, and each command must show exactly FIRST_SEEN cycles later.
    worst_lone = 0;
    for (int r = 0; r < rounds; r++) begin
      e     = $urandom % ENTRIES;
      value = {1'b1, 3'(newest(e)[50:48] + 3'd1 + 3'($urandom % 7)), fresh_address()};
      measure(e, value, 1'b0, latency);
      if (latency != FIRST_SEEN) begin
        $display("FAIL entry %0d reached lookups after %0d cycles, expected %0d", e, latency, FIRST_SEEN);
        errors++;
      end
      if (latency > worst_lone) worst_lone = latency;
      repeat (30) begin
        drive_lookup(fresh_address());
        step();
      end
    end
    $display("lone commands: %0d, every one seen after %0d cycles", rounds, worst_lone);

    // STRESS
    // A lookup in every cycle, commands and read-backs at the register bus rate, crowded addresses.
    gap = 0;
    for (int t = 0; t < STRESS; t++) begin
      pick = $urandom % 8;
      e    = $urandom % ENTRIES;
      idle_inputs();
      if (pick < 4)      drive_lookup(newest(e)[47:0]);
      else if (pick < 6) drive_lookup(history[e][history[e].size() > 1 ? history[e].size() - 2 : 0].value[47:0]);
      else               drive_lookup(crowded_address());
      if (gap == 0) begin
        int action = $urandom % 4;
        if (action == 0 || action == 1)
          drive_command($urandom % ENTRIES, {($urandom % 10 != 0), 3'($urandom), crowded_address()});
        else if (action == 2)
          drive_read($urandom % ENTRIES);
        gap = 3 + $urandom % 12;
      end else begin
        gap--;
      end
      step();
    end
    idle_inputs();
    for (int t = 0; t < BOUND + 8; t++) begin
      drive_lookup(newest(t % ENTRIES)[47:0]);
      step();
    end
    $display("stress: %0d cycles with a lookup in each", STRESS);

    // PLANTED FAULTS
    // Entry 5 holds the watched address and entry 2, a lower one with another port, a second address.
    // Without the check the first fault gives a miss and the second sends the frame to entry 2's port.
    begin
      logic [47:0] address, other_address;
      logic        copy;
      idle_inputs();
      step();
      for (int i = 0; i < ENTRIES; i++) begin
        drive_command(i, '0);
        step();
        idle_inputs();
        repeat (3) step();
      end
      repeat (BOUND + 8) step();
      address       = fresh_address();
      other_address = fresh_address();
      settle(2, {1'b1, 3'd6, other_address});
      settle(5, {1'b1, 3'd1, address});

      copy    = u_dut.active;
      planted = 1'b1;
      flip(0, {copy, address[7:0]}, 5);
      expect_repair("own bit cleared in the active copy", address, REPAIR_BOUND + 8);

      copy    = u_dut.active;
      planted = 1'b1;
      for (int s = 0; s < 6; s++) flip(s, {copy, address[8*s +: 8]}, 2);
      expect_repair("entry 2 set in every slice of the active copy", address, REPAIR_BOUND + 8);

      copy    = u_dut.active;
      planted = 1'b1;
      flip(1, {copy, address[15:8]}, 33);
      expect_repair("parity bit of the active copy", address, REPAIR_BOUND + 8);

      // A fault in the idle copy shows after the next update swaps the copies.
      copy    = u_dut.active;
      planted = 1'b1;
      flip(3, {!copy, address[31:24]}, 5);
      settle(9, {1'b1, 3'd3, fresh_address()});
      expect_repair("own bit cleared in the idle copy", address, REPAIR_BOUND + 8);

      if (repairs == 0 || failed_lookups == 0) begin
        $display("FAIL planted faults: %0d failed lookups, %0d repairs", failed_lookups, repairs);
        errors++;
      end
    end

    // FULL ROUND
    // After a reset, entries 1 to 31 are written during the clearing and entry 0 just after it, when the
    // search has passed it. Read-backs hold the entry store in one cycle of every four.
    worst_round = 0;
    for (int r = 0; r < 4; r++) begin
      reset_dut();
      for (int other = 1; other < ENTRIES; other++) begin
        drive_command(other, {1'b1, 3'($urandom), fresh_address()});
        step();
        idle_inputs();
        repeat (3) step();
      end
      while (cycle + 1 < released + CLEAR_CYCLES + 2 + r) begin
        drive_lookup(fresh_address());
        step();
      end
      measure(0, {1'b1, 3'd5, fresh_address()}, 1'b1, latency);
      $display("full round %0d: entry 0 reached lookups after %0d cycles", r, latency);
      if (latency < 0 || latency > BOUND) begin
        $display("FAIL entry 0 took more than %0d cycles", BOUND);
        errors++;
      end
      if (latency > worst_round) worst_round = latency;
    end

    idle_inputs();
    repeat (8) step();
    $display("lookups checked: %0d, worst lone %0d, worst full round %0d (bound %0d)", lookups, worst_lone,
             worst_round, BOUND);
    if (errors == 0) $display("PASS");
    else             $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
