// Trunk receive unit alone, with midhaul frames cut by kind 1 frames and every midhaul outcome at the receiver.
module fap_trunk_rx_midhaul_tb;

  import fap_pkg::*;

  localparam int          MIX_FRAMES   = 1000;
  localparam int          QUIET_LIMIT  = 200000;  // cycles allowed for the client ports to drain
  localparam logic [1:0]  MIDHAUL_KIND = 2'd3;
  localparam logic [7:0]  FRONTHAUL    = 8'b0000_0011;
  localparam logic [7:0]  MIDHAUL      = 8'b0000_1100;
  localparam int          MISS_PORT    = 8;       // an address with no table entry

  // counter offsets
  localparam int RX_FRAMES         = 0;
  localparam int RX_FORWARDED      = 1;
  localparam int DROP_FCS          = 2;
  localparam int DROP_ERROR        = 3;
  localparam int DROP_RUNT         = 4;
  localparam int DROP_OVERSIZE     = 5;
  localparam int DROP_MISS         = 6;
  localparam int DROP_ABORT        = 7;
  localparam int RX_KIND3_FRAMES   = 12;
  localparam int DROP_KIND3_ABORT  = 13;
  localparam int DROP_KIND3_ORPHAN = 14;
  localparam int COUNTS            = 15;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_phase = 1'b0, reg_req = 1'b0, reg_write = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack, reg_error;
  logic [31:0]  reg_rdata;
  logic         rx_valid = 1'b0, rx_flush = 1'b0;
  logic [269:0] rx_word = '0;
  logic [7:0]   tx_valid;
  logic [31:0]  tx_data [8];
  logic [3:0]   tx_ctrl [8];
  logic [7:0]   tx_ready = '1;
  logic [7:0]   port_is_fronthaul = FRONTHAUL;
  logic [7:0]   port_is_midhaul = MIDHAUL;
  logic [7:0]   port_class_ready;

  always #5 clk = !clk;

  fap_trunk_rx u_dut (
    .clk, .rst_n, .now(32'd0),
    .reg_phase, .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_error, .reg_rdata,
    .rx_valid, .rx_word, .rx_flush,
    .tx_valid, .tx_data, .tx_ctrl, .tx_ready,
    .port_is_fronthaul, .port_is_midhaul, .port_class_ready
  );

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle     <= cycle + 1;
    reg_phase <= cycle % 4 == 2;
  end

  // FRAMES
  // A frame is known by its number. Its bytes follow from the number, its length and its destination,
  // and its FCS is computed once.
  int          frame_length [int];
  int          frame_port [int];       // destination, MISS_PORT for none
  logic [31:0] frame_fcs [int];
  int          frame_charge [int];     // pages the bench counts against the port until the frame is out
  int          next_id = 1;

  function automatic logic [47:0] port_address(int port);
    return {8'(port), 40'h00_00_00_00_02};
  endfunction

  function automatic logic [7:0] body_byte(int id, int i);
    logic [47:0] address;
    address = port_address(frame_port[id]);
    if (i < 6)   return address[8*i +: 8];
    if (i < 10)  return 8'(id >> (8 * (i - 6)));
    if (i < 12)  return 8'h0E;
    if (i == 12) return 8'h88;
    if (i == 13) return 8'hB5;
    return 8'(id * 29 + i * 7 + (i >> 5));
  endfunction

  function automatic logic [7:0] frame_byte(int id, int i);
    int body;
    body = frame_length[id] - 4;
    return i < body ? body_byte(id, i) : frame_fcs[id][8*(i - body) +: 8];
  endfunction

  function automatic logic [31:0] crc_step(logic [31:0] crc, logic [7:0] value);
    crc ^= 32'(value);
    for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    return crc;
  endfunction

  function automatic int words_of_frame(int id);
    return (frame_length[id] + 31) / 32;
  endfunction

  function automatic int pages_of_frame(int id);
    return (words_of_frame(id) + 7) / 8;
  endfunction

  function automatic int new_frame(int port, int length);
    int          id;
    logic [31:0] crc;
    id                = next_id++;
    frame_length[id]  = length;
    frame_port[id]    = port;
    frame_fcs[id]     = '0;
    crc = '1;
    for (int i = 0; i < length - 4; i++) crc = crc_step(crc, body_byte(id, i));
    frame_fcs[id]     = ~crc;
    frame_charge[id]  = 0;
    return id;
  endfunction

  function automatic int random_length();
    int pick;
    pick = $urandom % 10;
    if (pick < 3) return 64 + $urandom % 4;
    if (pick < 5) return 1400 + $urandom % 123;
    return 64 + $urandom % 1459;
  endfunction

  function automatic logic [269:0] frame_word(int id, int index, logic [1:0] kind);
    fap_word_t word;
    int        words;
    words     = words_of_frame(id);
    word      = '0;
    word.kind = kind_e'(kind);
    word.sof  = index == 0;
    word.eof  = index == words - 1;
    word.last = word.eof ? 5'((frame_length[id] - 1) % 32) : 5'd31;
    for (int b = 0; b < 32; b++)
      if (32 * index + b < frame_length[id]) word.data[8*b +: 8] = frame_byte(id, 32 * index + b);
    return {4'd0, word[265:0]};
  endfunction

  function automatic logic [269:0] stomp_word(logic [1:0] kind);
    fap_word_t word;
    word      = '0;
    word.kind = kind_e'(kind);
    word.eof  = 1'b1;
    word.err  = 1'b1;
    word.last = 5'd31;
    return {4'd0, word[265:0]};
  endfunction

  // TRUNK STIMULUS
  // Inputs change at the falling edge, so the DUT takes them at the rising edge that follows.
  task automatic step();
    @(negedge clk);
  endtask

  task automatic put(logic [269:0] word);
    rx_valid = 1'b1;
    rx_word  = word;
    step();
    rx_valid = 1'b0;
  endtask

  task automatic idle(int cycles = 1);
    rx_valid = 1'b0;
    repeat (cycles) step();
  endtask

  task automatic flush(int cycles);
    rx_flush = 1'b1;
    repeat (cycles) step();
    rx_flush = 1'b0;
  endtask

  // DELIVERY MODEL
  // A frame joins its port's queue at its end word, so the expected order per port is the order in which
  // the bench sends end words of frames that must pass.
  int expected [8][$];
  int outstanding [8];                 // pages the bench charges until the frame has left the port
  int delivered = 0;

  task automatic expect_frame(int id);
    expected[frame_port[id]].push_back(id);
  endtask

  task automatic charge(int id);
    frame_charge[id] = FRONTHAUL[frame_port[id]] ? pages_of_frame(id) : 6;
    outstanding[frame_port[id]] += frame_charge[id];
  endtask

  function automatic int shared_outstanding();
    int total = 0;
    for (int p = 0; p < 8; p++) if (!FRONTHAUL[p]) total += outstanding[p];
    return total;
  endfunction

  // Sends a kind 1 frame whole, with a few gaps inside, and its expectation.
  task automatic send_frame(int id, logic [1:0] kind = KIND_DATA, bit pass = 1'b1, int gaps = 0);
    for (int k = 0; k < words_of_frame(id); k++) begin
      if (k == words_of_frame(id) - 1 && pass) expect_frame(id);
      put(frame_word(id, k, kind));
      if (gaps > 0 && $urandom % 8 == 0) idle(1 + $urandom % gaps);
    end
  endtask

  task automatic send_words(int id, int from, int to, logic [1:0] kind = MIDHAUL_KIND, bit pass = 1'b1);
    for (int k = from; k <= to; k++) begin
      if (k == words_of_frame(id) - 1 && pass) expect_frame(id);
      put(frame_word(id, k, kind));
    end
  endtask

  // CLIENT TRANSMIT MONITOR
  // Each port's lanes are decoded back to frame bytes: /S/ and preamble, data, /T/.
  typedef enum logic [1:0] {LINE_IDLE, LINE_PREAMBLE, LINE_DATA} line_e;

  line_e      line [8];
  logic [7:0] received [8][1600];
  int         received_count [8];
  bit         received_error [8];

  task automatic frame_done(int p);
    int id;
    if (expected[p].size() == 0) begin
      $display("FAIL port %0d sent a frame of %0d bytes that no test expects in cycle %0d", p, received_count[p],
               cycle);
      errors++;
      return;
    end
    id = expected[p].pop_front();
    delivered++;
    outstanding[p] -= frame_charge[id];
    if (received_error[p] || received_count[p] != frame_length[id]) begin
      $display("FAIL port %0d frame %0d: %0d bytes%s, expected %0d", p, id, received_count[p],
               received_error[p] ? " with error characters" : "", frame_length[id]);
      errors++;
      return;
    end
    for (int i = 0; i < frame_length[id]; i++) begin
      if (received[p][i] != frame_byte(id, i)) begin
        $display("FAIL port %0d frame %0d: byte %0d is %02h, expected %02h", p, id, i, received[p][i],
                 frame_byte(id, i));
        errors++;
        return;
      end
    end
  endtask

  always @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (rst_n && tx_valid[p] && tx_ready[p]) begin
        case (line[p])
          LINE_IDLE:
            if (tx_ctrl[p][0] && tx_data[p][7:0] == XGMII_START) line[p] = LINE_PREAMBLE;
          LINE_PREAMBLE: begin
            line[p]           = LINE_DATA;
            received_count[p] = 0;
            received_error[p] = 1'b0;
          end
          default:
            for (int j = 0; j < 4; j++) begin
              if (line[p] == LINE_DATA) begin
                if (!tx_ctrl[p][j]) begin
                  if (received_count[p] < 1600) received[p][received_count[p]] = tx_data[p][8*j +: 8];
                  received_count[p]++;
                end else if (tx_data[p][8*j +: 8] == XGMII_TERM) begin
                  frame_done(p);
                  line[p] = LINE_IDLE;
                end else begin
                  received_error[p] = 1'b1;
                end
              end
            end
        endcase
      end
    end
  end

  // REGISTERS
  // The answer is taken at the falling edge too, where reg_ack and reg_rdata are settled.
  task automatic access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] value,
                        output logic failed);
    while (!reg_phase) @(negedge clk);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    @(negedge clk);
    reg_req = 1'b0;
    while (!reg_ack) @(negedge clk);
    value  = reg_rdata;
    failed = reg_error;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    logic        failed;
    access(1'b1, address, data, ignored, failed);
    if (failed) begin
      $display("FAIL write of %08h to %03h refused", data, address);
      errors++;
    end
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    logic failed;
    access(1'b0, address, 32'd0, value, failed);
    if (failed) begin
      $display("FAIL read of %03h refused", address);
      errors++;
    end
  endtask

  task automatic set_entry(int index, int port);
    logic [47:0] address;
    address = port_address(port);
    write_register(12'h010, {16'd0, address[7:0], address[15:8]});
    write_register(12'h014, {address[23:16], address[31:24], address[39:32], address[47:40]});
    write_register(12'h018, {23'd0, 1'b1, 5'd0, 3'(port)});
    write_register(12'h01C, {23'd0, 1'b1, 3'd0, 5'(index)});
  endtask

  // COUNTER STEPS
  int start_counts [COUNTS];
  int start_no_room [8];
  int want [COUNTS];
  int want_no_room [8];

  task automatic read_counts(output int counts [COUNTS], output int no_room [8]);
    logic [31:0] value;
    for (int c = 0; c < COUNTS; c++) begin
      read_register(12'(12'h100 + 4 * c), value);
      counts[c] = int'(value);
    end
    for (int p = 0; p < 8; p++) begin
      read_register(12'(12'h208 + 16 * p), value);
      no_room[p] = int'(value);
    end
  endtask

  task automatic begin_case();
    read_counts(start_counts, start_no_room);
    want         = '{default: 0};
    want_no_room = '{default: 0};
  endtask

  // Waits for every expected frame, then checks the counter steps and that every page came back.
  task automatic end_case(string name);
    int          end_counts [COUNTS];
    int          end_no_room [8];
    int          waited, left, case_errors;
    logic [31:0] value;
    case_errors = errors;
    waited = 0;
    do begin
      left = 0;
      for (int p = 0; p < 8; p++) left += expected[p].size();
      idle();
      waited++;
    end while (left != 0 && waited < QUIET_LIMIT);
    if (left != 0) begin
      $display("FAIL %s: %0d expected frames never left their port", name, left);
      errors++;
      for (int p = 0; p < 8; p++) expected[p].delete();
    end
    idle(200);

    read_counts(end_counts, end_no_room);
    for (int c = 0; c < COUNTS; c++) begin
      if (c == 8 || c == 9 || c == 10 || c == 11) continue;
      if (end_counts[c] - start_counts[c] != want[c]) begin
        $display("FAIL %s: counter 0x%03h stepped by %0d, expected %0d", name, 12'h100 + 4 * c,
                 end_counts[c] - start_counts[c], want[c]);
        errors++;
      end
    end
    for (int p = 0; p < 8; p++) begin
      if (end_no_room[p] - start_no_room[p] != want_no_room[p]) begin
        $display("FAIL %s: DROP_NO_ROOM of port %0d stepped by %0d, expected %0d", name, p,
                 end_no_room[p] - start_no_room[p], want_no_room[p]);
        errors++;
      end
    end

    read_register(12'h000, value);
    if (value[7:0] != 8'd128 || value[23:16] != 8'd0) begin
      $display("FAIL %s: POOL_STATUS %08h, %0d pages free and %0d charged to the shared pool", name, value,
               value[7:0], value[23:16]);
      errors++;
    end
    for (int p = 0; p < 8; p++) begin
      read_register(12'(12'h060 + 4 * p), value);
      if (value != 0) begin
        $display("FAIL %s: PORT_PAGES of port %0d is %0d", name, p, value);
        errors++;
      end
    end
    $display("%s: %s", name, errors == case_errors ? "pass" : "FAIL");
  endtask

  // RANDOM MIX
  // Midhaul frames are cut by kind 1 frames at random points, to their own port and to others. A frame
  // starts only while the bench's charge model leaves room, so every frame must pass.
  function automatic bit has_room(int port, int pages);
    if (FRONTHAUL[port]) return outstanding[port] + pages <= 10;
    return outstanding[port] + 6 <= 40 && shared_outstanding() + 6 <= 60;
  endfunction

  function automatic int random_port(bit midhaul);
    if (midhaul && $urandom % 10 < 7) return 2 + $urandom % 2;
    return $urandom % 8;
  endfunction

  bit stalls = 1'b0;

  // Client ports that stop taking lanes now and then, so the read side frees pages in bursts.
  always @(negedge clk) if (stalls) tx_ready = 8'($urandom) | 8'($urandom) | 8'($urandom);

  task automatic random_mix(int frames);
    int open_id, open_word, started, id, k1_frames, midhaul_frames, cuts, same_port;
    open_id        = 0;
    started        = 0;
    k1_frames      = 0;
    midhaul_frames = 0;
    cuts           = 0;
    same_port      = 0;
    stalls         = 1'b1;
    while (started < frames || open_id != 0) begin
      if (open_id != 0 && (started >= frames || $urandom % 100 < 45)) begin
        send_words(open_id, open_word, open_word);
        open_word++;
        if (open_word == words_of_frame(open_id)) open_id = 0;
      end else if (started < frames && $urandom % 100 < 35) begin
        bit midhaul;
        int port;
        midhaul = open_id == 0 && $urandom % 4 != 0;
        port    = (open_id != 0 && $urandom % 4 == 0) ? frame_port[open_id] : random_port(midhaul);
        id      = new_frame(port, random_length());
        if (!has_room(frame_port[id], pages_of_frame(id))) begin
          idle();
          continue;
        end
        charge(id);
        started++;
        if (midhaul) begin
          midhaul_frames++;
          open_id   = id;
          open_word = 0;
          send_words(id, 0, 0);
          open_word = 1;
          if (open_word == words_of_frame(id)) open_id = 0;
        end else begin
          k1_frames++;
          if (open_id != 0) cuts++;
          if (open_id != 0 && frame_port[id] == frame_port[open_id]) same_port++;
          send_frame(id, KIND_DATA, 1'b1, 3);
        end
      end else begin
        idle();
      end
    end
    stalls   = 1'b0;
    tx_ready = '1;
    want[RX_FRAMES]    = frames;
    want[RX_FORWARDED] = frames;
    want[RX_KIND3_FRAMES] = midhaul_frames;
    $display("mix: %0d kind 1 and %0d midhaul frames, %0d kind 1 frames inside a midhaul frame, %0d of them to its port",
             k1_frames, midhaul_frames, cuts, same_port);
  endtask

  // DIRECTED CASES
  int first, second, third, fourth;

  task automatic case_start_over_open();
    begin_case();
    first = new_frame(2, 1000);
    second = new_frame(3, 300);
    send_words(first, 0, 9);
    send_frame(second, MIDHAUL_KIND);
    want[RX_FRAMES] = 2; want[RX_FORWARDED] = 1; want[RX_KIND3_FRAMES] = 2; want[DROP_KIND3_ABORT] = 1;
    end_case("midhaul start over an open midhaul frame");

    begin_case();
    first = new_frame(2, 1000);
    second = new_frame(6, 200);
    third = new_frame(2, 128);
    send_words(first, 0, 12);
    send_frame(second);
    idle(3);
    send_frame(third, MIDHAUL_KIND);
    want[RX_FRAMES] = 3; want[RX_FORWARDED] = 2; want[RX_KIND3_FRAMES] = 2; want[DROP_KIND3_ABORT] = 1;
    end_case("midhaul start over a suspended midhaul frame");
  endtask

  // Kind 3 words with no midhaul frame open count once per run, and first run lasts until first midhaul start.
  task automatic case_orphans();
    begin_case();
    first = new_frame(2, 400);
    second = new_frame(5, 100);
    third = new_frame(3, 200);
    put(frame_word(first, 3, MIDHAUL_KIND));
    put(frame_word(first, 4, MIDHAUL_KIND));
    send_frame(second);
    put(frame_word(first, 5, MIDHAUL_KIND));
    send_frame(third, MIDHAUL_KIND);
    put(frame_word(first, 6, MIDHAUL_KIND));
    put(stomp_word(MIDHAUL_KIND));
    want[RX_FRAMES] = 2; want[RX_FORWARDED] = 2; want[RX_KIND3_FRAMES] = 1; want[DROP_KIND3_ORPHAN] = 2;
    end_case("orphan kind 3 words");
  endtask

  task automatic case_stomps();
    begin_case();
    first = new_frame(2, 900);
    send_words(first, 0, 10);
    put(stomp_word(MIDHAUL_KIND));
    want[RX_FRAMES] = 1; want[RX_KIND3_FRAMES] = 1; want[DROP_ERROR] = 1;
    end_case("kind 3 stomp on an open midhaul frame");

    begin_case();
    first = new_frame(3, 900);
    second = new_frame(0, 300);
    send_words(first, 0, 8);
    send_frame(second);
    put(stomp_word(MIDHAUL_KIND));
    want[RX_FRAMES] = 2; want[RX_FORWARDED] = 1; want[RX_KIND3_FRAMES] = 1; want[DROP_ERROR] = 1;
    end_case("kind 3 stomp on a suspended midhaul frame");

    // The words of the cut frame that follow are orphans, counted once.
    begin_case();
    first = new_frame(2, 1200);
    second = new_frame(1, 100);
    send_words(first, 0, 16);
    send_frame(second);
    put(stomp_word(KIND_DATA));
    send_words(first, 17, 20, MIDHAUL_KIND, 1'b0);
    want[RX_FRAMES] = 2; want[RX_FORWARDED] = 1; want[RX_KIND3_FRAMES] = 1; want[DROP_ERROR] = 1;
    want[DROP_KIND3_ORPHAN] = 1;
    end_case("kind 1 stomp outside a kind 1 frame ends the midhaul frame");

    begin_case();
    put(stomp_word(KIND_DATA));
    idle(2);
    put(stomp_word(KIND_DATA));
    end_case("kind 1 stomp with no frame open");

    // Inside first kind 1 frame the stomp ends that frame, and the suspended midhaul frame goes on.
    begin_case();
    first = new_frame(3, 700);
    second = new_frame(4, 600);
    send_words(first, 0, 5);
    send_words(second, 0, 9, KIND_DATA, 1'b0);
    put(stomp_word(KIND_DATA));
    send_words(first, 6, words_of_frame(first) - 1);
    want[RX_FRAMES] = 2; want[RX_FORWARDED] = 1; want[RX_KIND3_FRAMES] = 1; want[DROP_ERROR] = 1;
    end_case("kind 1 stomp inside a kind 1 frame");
  endtask

  task automatic case_flush();
    begin_case();
    first = new_frame(2, 1500);
    second = new_frame(5, 1500);
    third = new_frame(6, 200);
    fourth = new_frame(2, 200);
    send_words(first, 0, 20);
    send_words(second, 0, 30, KIND_DATA, 1'b0);
    flush(4);
    send_frame(third);
    send_frame(fourth, MIDHAUL_KIND);
    want[RX_FRAMES] = 4; want[RX_FORWARDED] = 2; want[RX_KIND3_FRAMES] = 2; want[DROP_ABORT] = 1;
    want[DROP_KIND3_ABORT] = 1;
    end_case("flush with both contexts open");

    // A flush of one cycle, with first kind 1 start in the next: the midhaul drop comes first cycle late.
    begin_case();
    first = new_frame(3, 1500);
    second = new_frame(7, 900);
    third = new_frame(7, 200);
    send_words(first, 0, 25);
    send_words(second, 0, 12, KIND_DATA, 1'b0);
    flush(1);
    send_frame(third);
    want[RX_FRAMES] = 3; want[RX_FORWARDED] = 1; want[RX_KIND3_FRAMES] = 1; want[DROP_ABORT] = 1;
    want[DROP_KIND3_ABORT] = 1;
    end_case("flush of one cycle with both contexts open");

    begin_case();
    first = new_frame(2, 1000);
    second = new_frame(4, 100);
    send_words(first, 0, 7);
    send_frame(second);
    flush(3);
    send_words(first, 8, 9, MIDHAUL_KIND, 1'b0);
    want[RX_FRAMES] = 2; want[RX_FORWARDED] = 1; want[RX_KIND3_FRAMES] = 1; want[DROP_KIND3_ABORT] = 1;
    want[DROP_KIND3_ORPHAN] = 1;
    end_case("flush with a suspended midhaul frame");
  endtask

  // Both frames pass, and the fronthaul frame that ends first leaves first.
  task automatic case_same_port();
    begin_case();
    first = new_frame(0, 1400);
    second = new_frame(0, 70);
    third = new_frame(0, 300);
    send_words(first, 0, 10);
    send_frame(second);
    send_words(first, 11, 30);
    send_frame(third);
    send_words(first, 31, words_of_frame(first) - 1);
    want[RX_FRAMES] = 3; want[RX_FORWARDED] = 3; want[RX_KIND3_FRAMES] = 1;
    end_case("fronthaul frames to the port of a suspended midhaul frame");

    begin_case();
    first = new_frame(2, 1522);
    second = new_frame(2, 64);
    send_words(first, 0, 0);
    send_frame(second);
    send_words(first, 1, words_of_frame(first) - 1);
    want[RX_FRAMES] = 2; want[RX_FORWARDED] = 2; want[RX_KIND3_FRAMES] = 1;
    end_case("kind 1 frame to the midhaul port of a suspended frame");
  endtask

  task automatic case_end_checks();
    begin_case();
    first = new_frame(2, 800);
    for (int k = 0; k < words_of_frame(first); k++) begin
      logic [269:0] word;
      word = frame_word(first, k, MIDHAUL_KIND);
      if (k == words_of_frame(first) - 1) word[ERR_BIT] = 1'b1;
      put(word);
      if (k == 5) send_frame(new_frame(5, 100));
    end
    want[RX_FRAMES] = 2; want[RX_FORWARDED] = 1; want[RX_KIND3_FRAMES] = 1; want[DROP_ERROR] = 1;
    end_case("error bit on a midhaul frame's last word");

    // The FCS state of each context is its own: first bad byte in the midhaul frame fails only that frame.
    begin_case();
    first = new_frame(3, 600);
    second = new_frame(3, 600);
    send_words(first, 0, 4);
    send_frame(second);
    for (int k = 5; k < words_of_frame(first); k++) begin
      logic [269:0] word;
      word = frame_word(first, k, MIDHAUL_KIND);
      if (k == 7) word[100] = !word[100];
      put(word);
    end
    want[RX_FRAMES] = 2; want[RX_FORWARDED] = 1; want[RX_KIND3_FRAMES] = 1; want[DROP_FCS] = 1;
    end_case("bad FCS of a midhaul frame");

    begin_case();
    first = new_frame(MISS_PORT, 500);
    second = new_frame(1, 500);
    send_words(first, 0, 3, MIDHAUL_KIND, 1'b0);
    send_frame(second);
    send_words(first, 4, words_of_frame(first) - 1, MIDHAUL_KIND, 1'b0);
    third = new_frame(2, 40);
    send_frame(third, MIDHAUL_KIND, 1'b0);
    want[RX_FRAMES] = 3; want[RX_FORWARDED] = 1; want[RX_KIND3_FRAMES] = 2; want[DROP_MISS] = 1;
    want[DROP_RUNT] = 1;
    end_case("midhaul frame with no table entry, and a runt");
  endtask

  // A midhaul first word and first kind 1 start in the next cycle, and the other way round, to other ports. The
  // receiver keeps the contexts apart even where first kind 3 word falls inside a kind 1 frame, which the far
  // uplink never sends.
  task automatic case_lookup_pairs();
    begin_case();
    for (int r = 0; r < 16; r++) begin
      first = new_frame(2 + r % 2, 64 + 97 * r);
      second = new_frame(4 + r % 4, 64 + 31 * r);
      if (r % 2 == 0) begin
        send_words(first, 0, 0);
        send_frame(second);
        send_words(first, 1, words_of_frame(first) - 1);
      end else begin
        send_words(second, 0, 0, KIND_DATA);
        send_words(first, 0, 0);
        send_words(second, 1, words_of_frame(second) - 1, KIND_DATA);
        send_words(first, 1, words_of_frame(first) - 1);
      end
      idle(300);
    end
    want[RX_FRAMES] = 32; want[RX_FORWARDED] = 32; want[RX_KIND3_FRAMES] = 16;
    end_case("lookups of a midhaul start and a kind 1 start in adjacent cycles");
  endtask

  // Starts over open frames while the pages of an earlier drop still go back to the free list.
  task automatic case_quick_aborts();
    begin_case();
    first = new_frame(2, 1000);
    second = new_frame(3, 1000);
    third = new_frame(2, 1000);
    fourth = new_frame(3, 300);
    send_words(first, 0, 20);
    send_words(second, 0, 0, MIDHAUL_KIND, 1'b0);
    send_words(third, 0, words_of_frame(third) - 1, MIDHAUL_KIND, 1'b0);
    idle(40);
    send_frame(fourth, MIDHAUL_KIND);
    want[RX_FRAMES] = 4; want[RX_FORWARDED] = 1; want[RX_KIND3_FRAMES] = 4; want[DROP_KIND3_ABORT] = 2;
    want_no_room[2] = 1;
    end_case("midhaul start refused while two drops return their pages");
  endtask

  // PAGE RETURN BANKS
  // Seen inside the unit, so that a case can show it reached a midhaul start with both banks busy. The select
  // keeps to the two banks of the design.
  int busy_starts = 0;
  int bank_cycles = 0;

  always @(posedge clk) begin
    if (rst_n && u_dut.u_write.u_midhaul.bank_free[1:0] != 2'b11) bank_cycles++;
    if (rst_n && u_dut.u_write.u_midhaul.start && !u_dut.u_write.u_midhaul.abort_now
        && u_dut.u_write.u_midhaul.bank_free[1:0] == 2'b00) busy_starts++;
  end

  function automatic logic [269:0] error_word(int id, int index);
    logic [269:0] word;
    word          = frame_word(id, index, MIDHAUL_KIND);
    word[ERR_BIT] = 1'b1;
    return word;
  endfunction

  task automatic check_busy_starts(string name, int starts, int cycles);
    idle(8);
    $display("%s: %0d midhaul start with both banks busy, pages in a bank for %0d cycles", name,
             busy_starts - starts, bank_cycles - cycles);
    if (busy_starts - starts != 1) begin
      $display("FAIL %s: %0d midhaul starts met both banks busy, expected 1", name, busy_starts - starts);
      errors++;
    end
  endtask

  // Two midhaul drops a few cycles apart fill both banks, and a midhaul start that ends no open frame comes
  // before they drain. It must be refused whole and leave every other frame intact.
  task automatic case_busy_banks();
    int starts, cycles;

    begin_case();
    starts = busy_starts;
    cycles = bank_cycles;
    first  = new_frame(2, 1522);
    second = new_frame(3, 64);
    third  = new_frame(2, 1522);
    fourth = new_frame(3, 300);
    for (int k = 0; k < words_of_frame(first); k++) begin
      logic [269:0] word;
      word = frame_word(first, k, MIDHAUL_KIND);
      if (k == 20) word[100] = !word[100];
      put(word);
    end
    put(frame_word(second, 0, MIDHAUL_KIND));
    put(error_word(second, 1));
    send_words(third, 0, 9, MIDHAUL_KIND, 1'b0);
    send_frame(new_frame(2, 200));
    send_words(third, 10, 30, MIDHAUL_KIND, 1'b0);
    send_frame(new_frame(0, 500));
    send_words(third, 31, words_of_frame(third) - 1, MIDHAUL_KIND, 1'b0);
    send_frame(fourth, MIDHAUL_KIND);
    want[RX_FRAMES] = 6; want[RX_FORWARDED] = 3; want[RX_KIND3_FRAMES] = 4; want[DROP_FCS] = 1;
    want[DROP_ERROR] = 1;
    want_no_room[2] = 1;
    check_busy_starts("FCS and error drops", starts, cycles);
    end_case("midhaul start refused after an FCS drop and an error drop");

    // In this one the refused frame ends with an error of its own, so a frame admitted by mistake would be
    // dropped into a bank that still drains.
    begin_case();
    starts = busy_starts;
    cycles = bank_cycles;
    first  = new_frame(3, 1522);
    second = new_frame(2, 600);
    third  = new_frame(3, 64);
    fourth = new_frame(2, 1000);
    send_words(first, 0, 45, MIDHAUL_KIND, 1'b0);
    put(stomp_word(MIDHAUL_KIND));
    send_words(second, 0, 1, MIDHAUL_KIND, 1'b0);
    put(stomp_word(KIND_DATA));
    put(frame_word(third, 0, MIDHAUL_KIND));
    put(error_word(third, 1));
    idle(20);
    send_frame(fourth, MIDHAUL_KIND);
    want[RX_FRAMES] = 4; want[RX_FORWARDED] = 1; want[RX_KIND3_FRAMES] = 4; want[DROP_ERROR] = 2;
    want_no_room[3] = 1;
    check_busy_starts("two stomps", starts, cycles);
    end_case("midhaul start refused after two stomps");
  endtask

  // The shared pool is filled with frames that the blocked client ports hold. With first port set to midhaul,
  // backhaul stops MIDHAUL_GUARD pages earlier than midhaul.
  task automatic fill_shared(int count, int expect_admitted);
    for (int i = 0; i < count; i++) begin
      first = new_frame(4 + i % 3, 1522);
      send_frame(first, KIND_DATA, i < expect_admitted);
      idle(4);
      if (i >= expect_admitted) want_no_room[4 + i % 3]++;
    end
  endtask

  task automatic case_guard();
    logic [31:0] value;
    read_register(12'h008, value);
    if (value != 32'd12) begin
      $display("FAIL MIDHAUL_GUARD reads %0d after reset, expected 12", value);
      errors++;
    end

    // The shared pool is 104 pages with two fronthaul ports, so backhaul stops at first charge above 94.
    begin_case();
    tx_ready        = 8'b0000_0011;
    port_is_midhaul = '0;
    fill_shared(17, 16);
    tx_ready = '1;
    want[RX_FRAMES] = 17; want[RX_FORWARDED] = 16;
    end_case("shared pool limit with no midhaul port");

    // With ports 2 and 3 midhaul the limit of backhaul is 94 less 12, and midhaul keeps 94.
    begin_case();
    port_is_midhaul = MIDHAUL;
    tx_ready        = 8'b0000_0011;
    idle(4);
    fill_shared(15, 14);
    first = new_frame(2, 1522);
    second = new_frame(3, 1522);
    third = new_frame(2, 1522);
    send_frame(first, MIDHAUL_KIND);
    idle(4);
    send_frame(second);
    idle(4);
    send_frame(third, MIDHAUL_KIND, 1'b0);
    idle(4);
    tx_ready = '1;
    want[RX_FRAMES] = 18; want[RX_FORWARDED] = 16; want[RX_KIND3_FRAMES] = 2;
    want_no_room[2] += 1;
    end_case("midhaul guard");

    write_register(12'h008, 32'd30);
    read_register(12'h008, value);
    if (value != 32'd30) begin
      $display("FAIL MIDHAUL_GUARD reads %0d after a write of 30", value);
      errors++;
    end

    // A guard of 30 stops backhaul at 64 pages, after 11 frames.
    begin_case();
    tx_ready = 8'b0000_0011;
    fill_shared(12, 11);
    tx_ready = '1;
    want[RX_FRAMES] = 12; want[RX_FORWARDED] = 11;
    end_case("midhaul guard of 30 pages");
    write_register(12'h008, 32'd12);
  endtask

  // KIND 3 FRAME AT THE SHARED LIMIT
  // Four fronthaul reserves of 27 pages leave a shared pool of 20. The blocked ports hold 108 fronthaul pages and
  // 10 shared ones, and a kind 1 frame dropped for its FCS leaves its 6 pages with the kind 1 context as spares, so
  // the free pool has 4 pages when a kind 3 frame of 1522 bytes starts for a backhaul destination. The frame must
  // be refused at its start word or arrive whole. The start word is sent alone first, so that the shared charge
  // shows which of the two the unit chose before the fifth page is needed.
  task automatic case_kind3_at_limit();
    logic [31:0] value;
    int          frame, bad, pages_free, admitted;

    port_is_fronthaul = '0;
    port_is_midhaul   = '0;
    idle(4);
    write_register(12'h004, 32'd27);
    port_is_fronthaul = 8'h0F;
    idle(4);

    begin_case();
    tx_ready = 8'b1000_0000;
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 4; i++) begin
        send_frame(new_frame(p, 1522));
        idle(4);
      end
      send_frame(new_frame(p, 700));
      idle(4);
    end
    send_frame(new_frame(4, 1522));
    idle(4);
    send_frame(new_frame(5, 1000));
    idle(4);
    bad = new_frame(6, 1522);
    for (int k = 0; k < words_of_frame(bad); k++) begin
      logic [269:0] word;
      word = frame_word(bad, k, KIND_DATA);
      if (k == 30) word[100] = !word[100];
      put(word);
    end
    idle(8);

    read_register(12'h000, value);
    pages_free = int'(value[7:0]) - 6;
    $display("kind 3 at the shared limit: POOL_STATUS %08h before the start word, %0d pages in the free pool beside the spares",
             value, pages_free);
    if (value[15:8] != 8'd20 || value[23:16] != 8'd10 || pages_free >= 6) begin
      $display("FAIL kind 3 at the shared limit: the case was not reached (pool %0d, shared charge %0d, %0d pages free)",
               value[15:8], value[23:16], pages_free);
      errors++;
    end

    frame = new_frame(7, 1522);
    put(frame_word(frame, 0, MIDHAUL_KIND));
    idle(8);
    read_register(12'h000, value);
    admitted = value[23:16] == 8'd16;
    if (admitted) $display("kind 3 at the shared limit: start word admitted, shared charge %0d", value[23:16]);
    else          $display("kind 3 at the shared limit: start word refused, shared charge %0d", value[23:16]);
    if (!admitted && value[23:16] != 8'd10) begin
      $display("FAIL kind 3 at the shared limit: shared charge %0d after the start word", value[23:16]);
      errors++;
    end
    send_words(frame, 1, words_of_frame(frame) - 1, MIDHAUL_KIND, admitted);
    idle(8);
    read_register(12'h278, value);
    if (admitted && int'(value) != start_no_room[7]) begin
      $display("FAIL kind 3 at the shared limit: the frame was admitted at its start word and then cut for want of a page");
      errors++;
    end
    tx_ready = '1;

    want[RX_FRAMES] = 24; want[RX_FORWARDED] = 22 + admitted; want[RX_KIND3_FRAMES] = 1; want[DROP_FCS] = 1;
    want_no_room[7] = !admitted;
    end_case("kind 3 frame for a backhaul destination at the shared limit with spare pages held");

    port_is_fronthaul = '0;
    idle(4);
    write_register(12'h004, 32'd12);
    port_is_fronthaul = FRONTHAUL;
    port_is_midhaul   = MIDHAUL;
    idle(4);
  endtask

  // MAIN
  initial begin
    for (int p = 0; p < 8; p++) line[p] = LINE_IDLE;
    repeat (4) step();
    rst_n <= 1'b1;
    repeat (8) step();
    for (int p = 0; p < 8; p++) set_entry(p, p);
    repeat (2000) step();

    case_start_over_open();
    case_orphans();
    case_stomps();
    case_flush();
    case_same_port();
    case_end_checks();
    case_lookup_pairs();
    case_quick_aborts();
    case_busy_banks();
    case_guard();

    begin_case();
    random_mix(MIX_FRAMES);
    end_case("random mix of cut midhaul frames");

    case_kind3_at_limit();

    $display("%0d frames delivered and checked", delivered);
    if (errors == 0) $display("PASS");
    else             $display("FAIL with %0d errors", errors);
    $finish;
  end

endmodule
