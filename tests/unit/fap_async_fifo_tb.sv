// Crossing FIFO alone under one-sided resets, with unrelated clocks and routed synchronizer skew.
`timescale 1ns/1ps
module fap_async_fifo_tb;
  parameter int DEPTH_LOG2 = 4;

  localparam int DEPTH       = 1 << DEPTH_LOG2;
  localparam int EPOCH_BITS  = 20;
  localparam int SERIAL_BITS = 28;
  localparam int WIDTH       = EPOCH_BITS + SERIAL_BITS + 8;

  typedef enum {IDLE, RANDOM, ALWAYS} mode_t;
  typedef enum {EMPTY, PART, FULL} fill_t;

  // SETTINGS
  int  seed            = 1;
  real wr_period       = 8.0;
  real rd_period       = 25.6;
  real pointer_delay   = 1.28;    // pointer nets into the first flop
  real handshake_delay = 1.78;    // request and acknowledge nets
  real bit_spread      = 0.04;    // per bit, on top of the net delay
  real window          = 0.15;    // either side of an input change
  real sweep_from      = -1.0;    // reset this long before the far edge
  real sweep_to        = 3.5;
  real sweep_step      = 0.05;
  int  both_per_fill   = 16;
  bit  configured      = 0;

  real wr_high, rd_high, slow_period;

  function automatic int draw(input int range);
    draw = $unsigned($random(seed)) % range;
  endfunction

  // SYNCHRONIZER MODEL BOOKKEEPING
  int pointer_syncs = 0, handshake_syncs = 0, unknown_syncs = 0;
  int pointer_random = 0, handshake_random = 0;

  // CLOCKS
  logic    wr_clk = 0, rd_clk = 0;
  realtime wr_next_edge = 0, rd_next_edge = 0;

  initial begin
    wait (configured);
    #(0.37 + draw(1000) / 100.0);
    forever begin
      wr_clk = 1;
      wr_next_edge = $realtime + wr_period;
      #(wr_high) wr_clk = 0;
      #(wr_period - wr_high);
    end
  end

  initial begin
    wait (configured);
    #(0.61 + draw(1000) / 100.0);
    forever begin
      rd_clk = 1;
      rd_next_edge = $realtime + rd_period;
      #(rd_high) rd_clk = 0;
      #(rd_period - rd_high);
    end
  end

  // DEVICE
  logic             wr_rst_n = 1, rd_rst_n = 1;
  logic             wr_en = 0, rd_en = 0;
  logic [WIDTH-1:0] wr_data = '0;
  logic             wr_ready, wr_flush, rd_valid, rd_flush;
  logic [WIDTH-1:0] rd_data;

  fap_async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (
    .wr_clk(wr_clk), .wr_rst_n(wr_rst_n), .wr_en(wr_en), .wr_data(wr_data), .wr_ready(wr_ready),
    .wr_flush(wr_flush), .rd_clk(rd_clk), .rd_rst_n(rd_rst_n), .rd_en(rd_en), .rd_valid(rd_valid),
    .rd_data(rd_data), .rd_flush(rd_flush)
  );

  // MISSES
  int    misses = 0;
  int    misses_of [string];
  string case_name = "start";

  // The first 40 misses are printed, and the first of each kind after them.
  task automatic miss(input string kind, input string text);
    misses++;
    if (misses <= 40 || !misses_of.exists(kind)) $display("MISS %0.3f ns %s: %s", $realtime, case_name, text);
    if (misses_of.exists(kind)) misses_of[kind]++;
    else                        misses_of[kind] = 1;
  endtask

  // WORDS
  function automatic logic [7:0] code(input logic [EPOCH_BITS-1:0] epoch, input logic [SERIAL_BITS-1:0] serial);
    code = 8'hA5 ^ serial[7:0] ^ serial[15:8] ^ serial[23:16] ^ 8'(serial[27:24]) ^ epoch[7:0] ^ epoch[15:8]
           ^ 8'(epoch[19:16]);
  endfunction

  function automatic logic [WIDTH-1:0] word(input int epoch, input int serial);
    word = {EPOCH_BITS'(epoch), SERIAL_BITS'(serial), code(EPOCH_BITS'(epoch), SERIAL_BITS'(serial))};
  endfunction

  function automatic int epoch_of(input logic [WIDTH-1:0] data);
    epoch_of = int'(data[WIDTH-1 -: EPOCH_BITS]);
  endfunction

  function automatic int serial_of(input logic [WIDTH-1:0] data);
    serial_of = int'(data[8 +: SERIAL_BITS]);
  endfunction

  function automatic string fill_name(input fill_t fill);
    fill_name = fill == EMPTY ? "empty" : fill == PART ? "part full" : "full";
  endfunction

  function automatic bit enable(input mode_t mode, input int budget);
    enable = budget != 0 && (mode == ALWAYS || (mode == RANDOM && draw(4) != 0));
  endfunction

  // WRITER
  // The writer's epoch steps at each writer edge where it sees wr_flush rise (its own reset included). The FIFO
  // drops words only behind such a flush, so a word may be skipped only by a word of a later epoch.
  mode_t            wr_mode = IDLE;
  int               wr_budget = -1;
  int               wr_epoch = 0;
  bit               wr_flush_before = 1;
  bit               wr_first_cycle = 0;
  int               next_serial = 1;
  int               accepted = 0;
  logic [WIDTH-1:0] accepted_word [$];   // by serial, from 1

  always @(posedge wr_clk) begin
    if (!wr_rst_n && wr_ready) miss("reset_ready", "wr_ready high while the write side is in reset");
    if (wr_flush && wr_ready)  miss("flush_ready", "wr_ready high with wr_flush");

    if (wr_rst_n && wr_en && wr_ready) begin
      if (wr_first_cycle) miss("first_write", "write accepted in the first cycle after the release");
      accepted_word.push_back(wr_data);
      next_serial++;
      accepted++;
      if (wr_budget > 0) wr_budget--;
    end

    if ((wr_flush || !wr_rst_n) && !wr_flush_before) wr_epoch++;
    wr_flush_before = wr_flush || !wr_rst_n;
    wr_first_cycle  = 0;

    wr_en   <= enable(wr_mode, wr_budget);
    wr_data <= word(wr_epoch, next_serial);
  end

  // RESET EPOCHS
  // At a reset of either side every word that the writer has accepted, or accepts before it sees the flush, is
  // dropped. Once the reader has seen rd_flush (or its own reset) after that reset, it may pop only later epochs.
  // A reset that lands while the writer already sees a flush belongs to that flush.
  int doom_epoch = -1;
  int required_epoch = 0;

  task automatic mark_reset();
    doom_epoch = wr_flush_before ? wr_epoch - 1 : wr_epoch;
  endtask

  // READER
  mode_t rd_mode = IDLE;
  bit    rd_first_cycle = 0;
  int    last_popped = 0;
  int    pops = 0;
  int    pops_since_mark = 0;

  task automatic check_pop(input logic [WIDTH-1:0] data);
    int epoch, serial;
    pops++;
    pops_since_mark++;
    if ($isunknown(data)) begin
      miss("unwritten", $sformatf("popped an entry that was never written (%h)", data));
      return;
    end
    epoch  = epoch_of(data);
    serial = serial_of(data);
    if (data[7:0] != code(EPOCH_BITS'(epoch), SERIAL_BITS'(serial)) || serial < 1 || serial >= accepted_word.size()
        || accepted_word[serial] !== data) begin
      miss("unaccepted", $sformatf("popped word %h, which the writer never accepted", data));
      return;
    end
    if (serial <= last_popped) begin
      miss("repeated", $sformatf("popped serial %0d of epoch %0d after serial %0d (twice or out of order)",
                                 serial, epoch, last_popped));
      return;
    end
    if (epoch < required_epoch)
      miss("stale", $sformatf("popped stale serial %0d of epoch %0d after a flush that drops epochs up to %0d",
                              serial, epoch, required_epoch - 1));
    for (int skipped = last_popped + 1; skipped < serial; skipped++)
      if (epoch_of(accepted_word[skipped]) == epoch) begin
        miss("lost", $sformatf("serial %0d of epoch %0d lost before serial %0d (overwritten or skipped)",
                               skipped, epoch, serial));
        break;
      end
    last_popped = serial;
  endtask

  always @(posedge rd_clk) begin
    if (!rd_rst_n && rd_valid) miss("reset_valid", "rd_valid high while the read side is in reset");
    if (rd_valid && rd_flush)  miss("valid_flush", "rd_valid and rd_flush high together");
    if ((rd_flush || !rd_rst_n) && required_epoch < doom_epoch + 1) required_epoch = doom_epoch + 1;

    if (rd_rst_n && rd_en && rd_valid) begin
      if (rd_first_cycle) miss("first_pop", "pop in the first cycle after the release");
      check_pop(rd_data);
    end
    rd_first_cycle = 0;

    rd_en <= enable(rd_mode, -1);
  end

  // SEQUENCING
  task automatic slow_cycles(input int count);
    #(count * slow_period);
  endtask

  task automatic drain();
    int quiet = 0;
    realtime limit;
    wr_mode = IDLE;
    rd_mode = ALWAYS;
    limit = $realtime + (4 * DEPTH + 64) * slow_period;
    while (quiet < 6) begin
      @(posedge rd_clk);
      quiet = rd_valid ? 0 : quiet + 1;
      if ($realtime > limit) begin
        miss("drain", "the FIFO did not drain");
        break;
      end
    end
    rd_mode = IDLE;
    slow_cycles(4);
  endtask

  task automatic write_words(input int count, input mode_t reader);
    realtime limit;
    if (count == 0) return;
    rd_mode   = reader;
    wr_budget = count;
    wr_mode   = ALWAYS;
    limit = $realtime + (count + 64) * slow_period;
    while (wr_budget > 0) begin
      @(posedge wr_clk);
      if ($realtime > limit) begin
        miss("refused", $sformatf("%0d of %0d words not accepted", wr_budget, count));
        break;
      end
    end
    wr_mode   = IDLE;
    wr_budget = -1;
  endtask

  // The writer offers two words more than the depth, and exactly two must stay refused.
  task automatic fill_up();
    wr_budget = DEPTH + 2;
    rd_mode   = IDLE;
    wr_mode   = ALWAYS;
    slow_cycles(DEPTH + 16);
    if (wr_budget != 2)
      miss("depth", $sformatf("an empty FIFO took %0d words, expected %0d", DEPTH + 2 - wr_budget, DEPTH));
    wr_mode   = IDLE;
    wr_budget = -1;
  endtask

  task automatic prepare(input fill_t fill, input int index);
    drain();
    write_words(index % (2 * DEPTH), ALWAYS);
    drain();
    case (fill)
      PART:    write_words(1 + index % (DEPTH - 1), IDLE);
      FULL:    fill_up();
      default: ;
    endcase
    slow_cycles(4);
  endtask

  task automatic wait_recovery(input int first_serial);
    realtime limit;
    limit = $realtime + 64 * slow_period;
    while (last_popped < first_serial) begin
      @(posedge rd_clk);
      if ($realtime > limit) begin
        miss("deadlock", "no word passed within 64 cycles of the slower clock after the release");
        break;
      end
    end
    wr_mode = RANDOM;
    rd_mode = RANDOM;
    slow_cycles(32);
  endtask

  // A reset that lands in the time step of its own clock edge races the bench's sampling of that edge, so it is
  // moved 3 ps later.
  function automatic realtime off_edge(input realtime target, input realtime next_edge, input real period);
    realtime edge_time;
    off_edge = target;
    for (edge_time = next_edge - period; edge_time < target + 0.01; edge_time += period)
      if (off_edge - edge_time > -0.002 && off_edge - edge_time < 0.002) off_edge = edge_time + 0.003;
  endfunction

  task automatic release_write(input int hold);
    repeat (hold) @(posedge wr_clk);
    #0.1 wr_rst_n = 1;
    wr_first_cycle = 1;
  endtask

  task automatic release_read(input int hold);
    repeat (hold) @(posedge rd_clk);
    #0.1 rd_rst_n = 1;
    rd_first_cycle = 1;
  endtask

  // ONE SIDE ALONE
  // The side in reset keeps offering transfers, which it must not get, and the far side keeps trying from the edge
  // before the reset.
  int between_arrivals [2];
  int near_arrival [2];
  int resets_done [2][3];

  task automatic reset_write(input fill_t fill, input real offset, input int index);
    realtime far_edge;
    int first;
    case_name = $sformatf("write reset, %s, %0.2f ns before a read edge", fill_name(fill), offset);
    prepare(fill, index);
    @(posedge rd_clk);
    rd_mode  = ALWAYS;
    far_edge = rd_next_edge;
    #(off_edge(far_edge - offset, wr_next_edge, wr_period) - $realtime);
    wr_rst_n = 0;
    mark_reset();
    wr_mode  = ALWAYS;
    count_arrivals(0, fill, offset);
    release_write(1 + index % 5);
    first = next_serial;
    wait_recovery(first);
  endtask

  task automatic reset_read(input fill_t fill, input real offset, input int index);
    realtime far_edge;
    int first;
    case_name = $sformatf("read reset, %s, %0.2f ns before a write edge", fill_name(fill), offset);
    prepare(fill, index);
    @(posedge wr_clk);
    wr_mode  = ALWAYS;
    far_edge = wr_next_edge;
    #(off_edge(far_edge - offset, rd_next_edge, rd_period) - $realtime);
    rd_rst_n = 0;
    mark_reset();
    rd_mode  = ALWAYS;
    count_arrivals(1, fill, offset);
    release_read(1 + index % 5);
    first = next_serial;
    wait_recovery(first);
  endtask

  task automatic count_arrivals(input int side, input fill_t fill, input real offset);
    resets_done[side][fill]++;
    if (fill != EMPTY) return;
    if (offset > pointer_delay && offset < handshake_delay) between_arrivals[side]++;
    if ((offset > pointer_delay - window && offset < pointer_delay + bit_spread + window)
        || (offset > handshake_delay - window && offset < handshake_delay + bit_spread + window))
      near_arrival[side]++;
  endtask

  // BOTH SIDES TOGETHER
  int both_done = 0;

  task automatic reset_both(input fill_t fill, input int index);
    realtime start;
    real     delta;
    int      first;
    delta = (draw(121) - 60) * 0.05;
    case_name = $sformatf("both reset, %s, read side %0.2f ns after the write side", fill_name(fill), delta);
    prepare(fill, index);
    @(posedge rd_clk);
    rd_mode = ALWAYS;
    wr_mode = ALWAYS;
    start = rd_next_edge - (sweep_from + draw(1000) * (sweep_to - sweep_from) / 1000.0);
    fork
      begin
        #(off_edge(start, wr_next_edge, wr_period) - $realtime);
        wr_rst_n = 0;
        mark_reset();
      end
      begin
        #(off_edge(start + delta, rd_next_edge, rd_period) - $realtime);
        rd_rst_n = 0;
        mark_reset();
      end
    join
    wr_mode = IDLE;
    pops_since_mark = 0;
    fork
      release_write(2 + draw(6));
      release_read(2 + draw(6));
    join
    wait_handshake();
    slow_cycles(8);
    if (pops_since_mark != 0)
      miss("not_empty", $sformatf("%0d words popped after both sides were reset", pops_since_mark));
    first = next_serial;
    fill_up();
    drain();
    if (last_popped != next_serial - 1 || next_serial - first != DEPTH)
      miss("both_order", $sformatf("serials %0d to %0d written after both resets, last popped %0d", first,
                                   next_serial - 1, last_popped));
    both_done++;
  endtask

  task automatic wait_handshake();
    realtime limit;
    limit = $realtime + 64 * slow_period;
    while (wr_flush || rd_flush) begin
      @(posedge rd_clk);
      if ($realtime > limit) begin
        miss("handshake", "the clear handshake did not end within 64 cycles of the slower clock");
        break;
      end
    end
  endtask

  // MAIN
  initial begin
    string sides [2];
    int index;
    int steps;

    sides = '{"write", "read"};
    index = 0;
    accepted_word.push_back('0);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("wr_period=%f", wr_period));
    void'($value$plusargs("rd_period=%f", rd_period));
    void'($value$plusargs("pointer_delay=%f", pointer_delay));
    void'($value$plusargs("handshake_delay=%f", handshake_delay));
    void'($value$plusargs("bit_spread=%f", bit_spread));
    void'($value$plusargs("window=%f", window));
    void'($value$plusargs("sweep_from=%f", sweep_from));
    void'($value$plusargs("sweep_to=%f", sweep_to));
    void'($value$plusargs("sweep_step=%f", sweep_step));
    void'($value$plusargs("both=%d", both_per_fill));

    // Whole picoseconds, so that the predicted next edge is the simulated one.
    wr_period   = $rtoi(wr_period * 1000.0 + 0.5) / 1000.0;
    rd_period   = $rtoi(rd_period * 1000.0 + 0.5) / 1000.0;
    wr_high     = $rtoi(wr_period * 500.0) / 1000.0;
    rd_high     = $rtoi(rd_period * 500.0) / 1000.0;
    slow_period = wr_period > rd_period ? wr_period : rd_period;
    steps       = $rtoi((sweep_to - sweep_from) / sweep_step + 0.5);

    $display("SETTINGS depth %0d, write clock %0.3f ns, read clock %0.3f ns, ", DEPTH, wr_period, rd_period,
             "pointer nets %0.2f ns, request and acknowledge nets %0.2f ns, ", pointer_delay, handshake_delay,
             "spread %0.2f ns, window %0.2f ns, seed %0d", bit_spread, window, seed);
    configured  = 1;

    // Both resets assert after time zero, so that every flop sees the edge.
    #0.01;
    wr_rst_n = 0;
    rd_rst_n = 0;

    #0.3;
    if (pointer_syncs != 2 || handshake_syncs != 2 || unknown_syncs != 0) begin
      $display("ERROR the cell has %0d pointer and %0d handshake synchronizers of the model and %0d others, ",
               pointer_syncs, handshake_syncs, unknown_syncs, "expected 2 and 2");
      $display("FAIL");
      $finish;
    end

    // First release of both sides, then traffic.
    case_name = "first release";
    repeat (3) @(posedge wr_clk);
    fork
      release_write(1);
      release_read(1);
    join
    wait_handshake();
    wr_mode = RANDOM;
    rd_mode = RANDOM;
    slow_cycles(200);

    for (int side = 0; side < 2; side++)
      for (int fill = EMPTY; fill <= FULL; fill++)
        for (int step = 0; step <= steps; step++) begin
          if (side == 0) reset_write(fill_t'(fill), sweep_from + step * sweep_step, index);
          else           reset_read(fill_t'(fill), sweep_from + step * sweep_step, index);
          index++;
        end

    for (int fill = EMPTY; fill <= FULL; fill++)
      for (int count = 0; count < both_per_fill; count++) begin
        reset_both(fill_t'(fill), index);
        index++;
      end

    case_name = "end";
    drain();

    for (int side = 0; side < 2; side++)
      $display("RESETS %s side alone: %0d with the FIFO empty, %0d part full and %0d full, ", sides[side],
               resets_done[side][EMPTY], resets_done[side][PART], resets_done[side][FULL],
               "each at %0d offsets from %0.2f ns after to %0.2f ns before a %s edge, ", steps + 1, -sweep_from,
               sweep_to, sides[1 - side],
               "%0d of them between the pointer and request net delays and %0d within the window of either",
               between_arrivals[side], near_arrival[side]);
    $display("RESETS both sides together: %0d", both_done);
    $display("SYNC first flop resolved at random: pointer nets %0d, request and acknowledge nets %0d",
             pointer_random, handshake_random);
    $display("WORDS %0d accepted, %0d popped, %0.3f ms simulated", accepted, pops, $realtime / 1.0e6);

    if (pointer_random == 0 || handshake_random == 0)
      miss("model", "the synchronizer model never resolved a sample at random");
    if (pops == 0) miss("no_pops", "no word popped");
    $display("MISSES %0d", misses);
    foreach (misses_of[kind]) $display("MISSES %s %0d", kind, misses_of[kind]);
    if (misses == 0) $display("PASS");
    else             $display("FAIL");
    $finish;
  end

  initial begin
    #(200.0e6);
    miss("time_limit", "simulation time limit");
    $display("FAIL");
    $finish;
  end

endmodule

// Bench model of the two-flop synchronizer. Each bit arrives after its routed delay, and the first flop takes the
// old or the new value at random when the input changes within the window around a clock edge.
module fap_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  bit               handshake;
  string            path;
  real              delay [WIDTH];
  logic [WIDTH-1:0] arrived;
  logic [WIDTH-1:0] current, previous;
  realtime          changed_at [WIDTH];
  realtime          sampled_at = -1.0e9;
  logic [WIDTH-1:0] meta, stable;

  function automatic bit named(input string name);
    named = 0;
    for (int start = 0; start + name.len() <= path.len(); start++)
      if (path.substr(start, start + name.len() - 1) == name) named = 1;
  endfunction

  initial begin
    for (int i = 0; i < WIDTH; i++) changed_at[i] = -1.0e9;
    path = $sformatf("%m");
    wait (fap_async_fifo_tb.configured);
    if (named("u_sync_at_rd") || named("u_sync_at_wr")) begin
      handshake = 1;
      fap_async_fifo_tb.handshake_syncs++;
    end else if (named("u_wr_pointer_at_rd") || named("u_rd_pointer_at_wr")) begin
      handshake = 0;
      fap_async_fifo_tb.pointer_syncs++;
    end else begin
      $display("ERROR synchronizer %s is none of the four of the cell", path);
      fap_async_fifo_tb.unknown_syncs++;
    end
    for (int i = 0; i < WIDTH; i++)
      delay[i] = (handshake ? fap_async_fifo_tb.handshake_delay : fap_async_fifo_tb.pointer_delay)
                 + fap_async_fifo_tb.draw(1000) * fap_async_fifo_tb.bit_spread / 1000.0;
  end

  // ROUTED DELAY
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    always @(d[i]) arrived[i] <= #(delay[i]) d[i];
  end

  // FLOPS
  // One process takes both the clock and the arriving bits, so that a change in the same time step as the edge
  // is seen in either order. A change just after the edge can still be caught by the first flop.
  logic clock_before = 1'b0;

  always @(clk or rst_n or arrived) begin
    for (int i = 0; i < WIDTH; i++)
      if (arrived[i] !== current[i]) begin
        previous[i]   = current[i];
        current[i]    = arrived[i];
        changed_at[i] = $realtime;
        if (rst_n && $realtime - sampled_at < fap_async_fifo_tb.window) begin
          if (fap_async_fifo_tb.draw(2) == 1) meta[i] <= current[i];
          if (handshake) fap_async_fifo_tb.handshake_random++;
          else           fap_async_fifo_tb.pointer_random++;
        end
      end

    if (!rst_n) begin
      meta   <= RESET_VALUE;
      stable <= RESET_VALUE;
    end else if (clk && !clock_before) begin
      stable <= meta;
      for (int i = 0; i < WIDTH; i++)
        if ($realtime - changed_at[i] < fap_async_fifo_tb.window) begin
          meta[i] <= fap_async_fifo_tb.draw(2) == 1 ? previous[i] : current[i];
          if (handshake) fap_async_fifo_tb.handshake_random++;
          else           fap_async_fifo_tb.pointer_random++;
        end else begin
          meta[i] <= current[i];
        end
      sampled_at = $realtime;
    end
    clock_before = clk;
  end

  assign q = stable;

endmodule
