// Queue manager alone with split backhaul commits, the due flag and the enqueue table code.
`timescale 1ns/1ps
module fap_queue_manager_split_tb;
  import fap_pkg::*;

  // CLOCK, RESET AND TIME
  logic        clk = 0, rst_n = 0;
  logic [31:0] now = 0, now_start = 0;
  int          cycle = 0;
  logic        reg_phase = 0;

  always #12.8 clk = !clk;

  always @(posedge clk) begin
    cycle     <= cycle + 1;
    now       <= rst_n ? now + 1 : now_start;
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
  logic [7:0]       port_midhaul = 8'h20;
  logic             qm_commit = 0, qm_commit_split = 0;
  logic [2:0]       qm_commit_port = 0;
  logic [2:0]       qm_mh_slot = 0;
  logic             qm_rd_valid;
  logic [269:0]     qm_rd_word;
  logic [31:0]      qm_rd_stamp;
  logic             drop_valid;
  logic [2:0]       drop_port;
  logic [1:0]       drop_reason;

  fap_queue_manager dut (.*);

  int misses = 0;

  function automatic void miss(input string text);
    misses++;
    if (misses <= 20) $display("MISS %0d %s", now, text);
  endfunction

  // REGISTER ACCESS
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
                            output logic [31:0] value);
    bus_write   = write;
    bus_addr    = addr;
    bus_data    = data;
    bus_done    = 1'b0;
    bus_request = 1'b1;
    wait (bus_done);
    value = bus_value;
    if (bus_error) miss($sformatf("access to 0x%03h refused", addr));
  endtask

  task automatic reg_set(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] value;
    reg_access(1'b1, addr, data, value);
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_access(1'b0, addr, 32'd0, value);
    if (value !== expected) miss($sformatf("%s reads 0x%08h, expected 0x%08h", name, value, expected));
    else $display("REG %s 0x%08h", name, value);
  endtask

  // FRAMES
  // Frames are stored one at a time, so their order numbers follow the bench's count of stored frames.
  typedef struct {
    int port;
    int serial;
    int words;
    int enqueue;                   // cycle in which the queue manager writes the last word
    bit enqueue_lost;              // its enqueue cycle was stored with a double flip
  } frame_t;

  frame_t by_order [2048];
  frame_t stored [8][$];
  int     serial = 0, frames_in = 0, frames_out = 0, splits = 0;
  bit     flip_next = 0;

  function automatic fap_word_t frame_word(input int port, input int serial_number, input int words, input int index);
    fap_word_t word;
    word      = '0;
    word.kind = KIND_DATA;
    word.sof  = index == 0;
    word.eof  = index == words - 1;
    word.last = word.eof ? 5'd7 : 5'd31;
    word.data = {32'(port), 32'(serial_number), 32'(index), 32'(words), 32'(serial_number * 7919 + index),
                 32'hA5C3_0F96, 32'(~serial_number), 32'(index * 31 + port)};
    return word;
  endfunction

  // The cycle of the last word on the input is taken in a clocked block, as the checks below take theirs. It is
  // written in the next cycle.
  int input_eof_cycle = 0;

  always @(posedge clk) if (qm_wr_valid && qm_wr_word[EOF_BIT]) input_eof_cycle <= int'(now);

  task automatic store(input int port, input int words);
    frame_t frame;
    wait (qm_accept[port]);
    frame.port    = port;
    frame.serial  = serial++;
    frame.words   = words;
    frame.enqueue = 0;
    frame.enqueue_lost = flip_next;
    flip_next = 0;
    for (int i = 0; i < words; i++) begin
      @(posedge clk);
      qm_wr_valid     <= 1'b1;
      qm_wr_port      <= 3'(port);
      qm_wr_word      <= frame_word(port, frame.serial, words, i);
      qm_wr_desc      <= '0;
      qm_wr_desc.words <= 6'(words);
      qm_wr_desc.stamp <= now;
      qm_wr_desc.class_ <= port_midhaul[port] ? CLASS_MIDHAUL : CLASS_BACKHAUL;
    end
    @(posedge clk);
    qm_wr_valid <= 1'b0;
    @(posedge clk);
    frame.enqueue = input_eof_cycle + 1;
    by_order[frames_in % 2048] = frame;
    stored[port].push_back(frame);
    frames_in++;
  endtask

  // DUE FLAG
  // Expected in cycle c for the frame in the head registers: a backhaul head with (c - 1 - e) mod 2^20 >= W,
  // W taken in cycle c - 1, kept while the same head stays, and low in every cycle in which W reads 0.
  logic [11:0] wait_before = 12'd128;
  logic [7:0]  due_before = '0, head_before = '0;
  logic [10:0] order_before [8];
  int          due_checks = 0, due_rises = 0, exact_rises = 0;

  always @(posedge clk) begin
    if (rst_n && dut.init_done && !dut.fenced) begin
      for (int q = 0; q < 8; q++) begin
        bit          expected;
        frame_t      frame;
        logic [19:0] age;
        frame    = by_order[dut.head_order[q]];
        age      = 20'(now) - 20'(1) - 20'(frame.enqueue);
        expected = dut.head_valid[q] && !port_midhaul[q] && wait_before != '0 && dut.split_wait != '0 &&
                   (frame.enqueue_lost || age >= 20'(wait_before) ||
                    (due_before[q] && head_before[q] && order_before[q] == dut.head_order[q]));
        if (qh_due[q] !== expected)
          miss($sformatf("qh_due[%0d] %b, expected %b (enqueue %0d, W %0d)", q, qh_due[q], expected,
                         frame.enqueue, wait_before));
        if (qh_due[q] && !due_before[q]) begin
          due_rises++;
          if (age == 20'(wait_before)) exact_rises++;
        end
        if (qh_due[q] && dut.head_valid[q] && qh_midhaul[q]) miss($sformatf("qh_due[%0d] for a midhaul head", q));
        due_checks++;
        order_before[q] = dut.head_order[q];
      end
      due_before  = qh_due;
      head_before = dut.head_valid;
      wait_before = dut.split_wait;
    end
  end

  // COMMITS AND READ-OUT
  // One frame in flight at a time. A split or midhaul frame takes slots drawn at random, as fronthaul would
  // leave them, and word j must be on qm_rd_word in the cycle before its slot.
  int      expect_cycle [$];         // cycles with a word on qm_rd_word
  int      expect_word [$];
  frame_t  flight;
  bit      in_flight = 0, slotted = 0, commits_on = 0;
  int      commit_cycle = 0, assigned = 0, last_cycle = 0;
  int      free_percent = 70;

  always @(posedge clk) begin
    qm_commit       <= 1'b0;
    qm_commit_split <= 1'b0;
    qm_mh_slot      <= '0;

    // Slots: t + 2 to t + 4 in t + 1, then t + 3 ahead in every later cycle
    if (in_flight && slotted) begin
      if (int'(now) == commit_cycle) begin
        logic [2:0] slots;
        slots = '0;
        for (int k = 0; k < 3; k++)
          if (assigned < flight.words && $urandom_range(0, 99) < free_percent) begin
            slots[k] = 1'b1;
            expect_cycle.push_back(int'(now) + 1 + k);
            expect_word.push_back(assigned++);
          end
        qm_mh_slot <= slots;
      end else if (int'(now) > commit_cycle && assigned < flight.words && $urandom_range(0, 99) < free_percent) begin
        qm_mh_slot <= 3'b100;
        expect_cycle.push_back(int'(now) + 3);
        expect_word.push_back(assigned++);
      end
    end

    // Read-out check
    if (in_flight && int'(now) > commit_cycle) begin
      bit want;
      want = expect_cycle.size() != 0 && expect_cycle[0] == int'(now);
      if (qm_rd_valid !== want) miss($sformatf("qm_rd_valid %b, expected %b", qm_rd_valid, want));
      if (want) begin
        fap_word_t expected;
        expected = frame_word(flight.port, flight.serial, flight.words, expect_word[0]);
        if (qm_rd_word !== expected)
          miss($sformatf("word %0d of frame %0d differs", expect_word[0], flight.serial));
        if (expect_word[0] == flight.words - 1) last_cycle = int'(now);
        void'(expect_cycle.pop_front());
        void'(expect_word.pop_front());
      end
      if (queue_idle[flight.port] && (last_cycle == 0 || int'(now) <= last_cycle))
        miss($sformatf("queue_idle of queue %0d high while its frame is read out", flight.port));
      if (dut.midhaul_cells != '0 && stored[5].size() == 0 && !port_midhaul[flight.port])
        miss("midhaul words counted for a backhaul frame");
      if (last_cycle != 0 && int'(now) >= last_cycle + 3) begin
        in_flight  = 0;
        last_cycle = 0;
      end
    end else if (qm_rd_valid && !in_flight) begin
      miss("qm_rd_valid with no frame in flight");
    end

    // Commit from the heads of this cycle, for the next
    if (commits_on && !in_flight) begin
      int pick;
      pick = -1;
      for (int k = 0; k < 8; k++) begin
        int q;
        q = (k + $urandom_range(0, 7)) % 8;
        if (pick < 0 && qh_valid[q] && stored[q].size() != 0 && $urandom_range(0, 99) < 30) pick = q;
      end
      if (pick >= 0) begin
        flight       = stored[pick].pop_front();
        slotted      = port_midhaul[pick] || $urandom_range(0, 1) == 1;
        in_flight    = 1;
        commit_cycle = int'(now) + 1;
        assigned     = 0;
        frames_out++;
        if (slotted && !port_midhaul[pick]) splits++;
        qm_commit       <= 1'b1;
        qm_commit_port  <= 3'(pick);
        qm_commit_split <= slotted && !port_midhaul[pick];
        if (!slotted)
          for (int i = 0; i < flight.words; i++) begin
            expect_cycle.push_back(commit_cycle + 1 + i);
            expect_word.push_back(i);
          end
      end
    end
  end

  // STIMULUS
  task automatic traffic(input int frames, input int spacing);
    repeat (frames) begin
      int port;
      port = $urandom_range(0, 7);
      if (port == 5 || $urandom_range(0, 3) == 0) port = $urandom_range(0, 3);
      store(port, $urandom_range(2, 48));
      repeat ($urandom_range(0, spacing)) @(posedge clk);
    end
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    commits_on = 1;
    while ((in_flight || stored[0].size() + stored[1].size() + stored[2].size() + stored[3].size() +
            stored[4].size() + stored[5].size() + stored[6].size() + stored[7].size() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) miss("queues not drained");
  endtask

  initial begin
    int seed;
    int waits [3] = '{5, 40, 300};
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("now_start=%d", now_start)) now_start = 0;
    void'($urandom(seed));
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    wait (dut.init_done);
    repeat (8) @(posedge clk);

    reg_expect(12'h088, 32'd128, "BACKHAUL_SPLIT_WAIT");
    reg_set(12'h088, 32'hFFFF_F0C8);
    reg_expect(12'h088, 32'h0000_00C8, "BACKHAUL_SPLIT_WAIT");

    // Heads held past the wait, then drained with splits; the midhaul queue 5 never shows due
    $display("PHASE wait 200");
    commits_on = 0;
    store(5, 4);
    traffic(12, 40);
    repeat (300) @(posedge clk);
    drain(20000);

    $display("PHASE wait 5, 40 and 300 under traffic");
    foreach (waits[i]) begin
      reg_set(12'h088, 32'(waits[i]));
      commits_on = 1;
      traffic(40, 60);
      drain(20000);
    end

    $display("PHASE wait cleared while heads wait");
    commits_on = 0;
    reg_set(12'h088, 32'd20);
    traffic(8, 5);
    repeat (60) @(posedge clk);
    if (qh_due == '0) miss("no head due before the clear");
    reg_set(12'h088, 32'd0);
    repeat (4) @(posedge clk);
    if (qh_due != '0) miss("qh_due high with BACKHAUL_SPLIT_WAIT at 0");
    reg_set(12'h088, 32'd100);
    drain(20000);

    // Enqueue table code
    $display("PHASE enqueue table flips");
    commits_on = 0;
    reg_set(12'h088, 32'd2000);
    reg_set(12'h06C, 32'd0);
    reg_set(12'h068, 32'd0);
    reg_set(12'h074, 32'h0000_0035);          // single flip of cycle bit 19 in the enqueue table
    reg_expect(12'h074, 32'h0000_0035, "RING_INJECT");
    store(1, 6);
    repeat (30) @(posedge clk);
    reg_set(12'h074, 32'h0000_0407);          // double flip, cycle bit 0 and check bit 0
    flip_next = 1;
    store(2, 9);
    repeat (30) @(posedge clk);
    if (!qh_due[2]) miss("head with an uncorrectable enqueue cycle is not due");
    if (qh_due[1]) miss("head with a corrected enqueue cycle is due early");
    reg_expect(12'h000, 32'h0000_0001, "STATUS");
    repeat (30) @(posedge clk);
    reg_expect(12'h068, 32'd1, "RING_CORRECTED");
    reg_expect(12'h06C, 32'd1, "RING_UNCORRECTABLE");
    reg_set(12'h074, 32'h0000_0103);          // double flip of the ring entry itself starts a rebuild
    store(3, 3);
    repeat (30) @(posedge clk);
    reg_expect(12'h06C, 32'd2, "RING_UNCORRECTABLE");
    wait (dut.init_done && !dut.fenced);
    for (int q = 0; q < 8; q++) stored[q].delete();
    repeat (8) @(posedge clk);
    reg_set(12'h074, 32'd0);
    reg_set(12'h088, 32'd64);
    reg_set(12'h054, 32'd0);
    frames_out = 0;

    $display("PHASE after the rebuild");
    traffic(30, 80);
    drain(20000);
    repeat (30) @(posedge clk);
    reg_expect(12'h054, 32'(frames_out), "FRAMES_OUT");

    // A head that waits longer than 2^20 cycles keeps its flag across the wrap of the stored cycle bits
    $display("PHASE head kept for 2^20 cycles");
    commits_on = 0;
    reg_set(12'h008, 32'd0);
    store(0, 5);
    repeat (200) @(posedge clk);
    if (!qh_due[0]) miss("head not due after 200 cycles");
    repeat (1 << 20) @(posedge clk);
    if (!qh_due[0]) miss("head no longer due after the wrap");
    drain(2000);

    $display("DONE %0d frames, %0d split, %0d due checks, %0d rises, %0d on the exact cycle, %0d misses",
             serial, splits, due_checks, due_rises, exact_rises, misses);
    if (exact_rises == 0) miss("no head became due while it was the head");
    if (misses == 0) $display("PASS");
    else             $display("FAIL");
    $finish;
  end

  initial begin
    #100ms;
    $display("MISS time-out");
    $display("FAIL");
    $finish;
  end

endmodule
