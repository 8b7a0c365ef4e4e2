`timescale 1ns/1ps
// Observer of the core boundary and the queue heads, written to the event log as frames and decisions.
module fap_tb_core_probe #(
  parameter int BOARD = 0,
  parameter int SPLIT_WAIT_RESET = 128     // 0 for a core without split backhaul
) (
  input logic         clk,
  input logic         rst_n,
  input logic [7:0]   rx_valid,
  input logic [31:0]  rx_data [8],
  input logic [3:0]   rx_ctrl [8],
  input logic [7:0]   rx_flush,
  input logic         tx_valid,
  input logic [269:0] tx_word,
  input logic [7:0]   qh_valid,
  input logic [5:0]   qh_words [8],
  input logic [10:0]  qh_order [8],
  input logic [7:0]   qh_midhaul,
  input logic [7:0]   qh_young,
  input logic [7:0]   qh_held,
  input logic [7:0]   qh_due,
  input logic         qm_commit,
  input logic [2:0]   qm_commit_port,
  input logic         qm_commit_split,
  input logic [2:0]   qm_mh_slot,
  input logic         enqueue_valid,      // last word of a good frame written, its order number taken
  input logic [2:0]   enqueue_queue,
  input logic [10:0]  enqueue_order,
  input logic         split_wait_write,   // BACKHAUL_SPLIT_WAIT written at the queue manager's register port
  input logic [11:0]  split_wait_data,
  input logic         qm_rebuilding,      // queue manager rebuild from its fence to the end of the free list
  input logic         trunk_rx_valid,
  input logic [269:0] trunk_rx_word,
  input logic         trunk_rx_flush
);
  import fap_tb_pkg::*;

  localparam logic [7:0] START     = 8'hFB;
  localparam logic [7:0] TERMINATE = 8'hFD;
  localparam logic [7:0] ERROR     = 8'hFE;
  localparam logic [7:0] IDLE      = 8'h07;
  localparam int MAX_BYTES = 16383;

  // Cycle numbers count rising core clock edges from time zero, so both runs of the acceptance pair agree
  // whatever the core's own counter does across resets.
  int  cycle = 0;
  bit  out_of_reset = 1'b0;
  int  trunk_frames = 0;
  int  client_frames = 0;

  // CLIENT WORDS
  int          rx_state [8];          // 0 outside a frame, 1 after the start word, 2 in the frame
  int          rx_bytes [8];
  int          rx_stamp [8];
  int          rx_last [8];
  real         rx_stamp_time [8];
  real         rx_last_time [8];
  bit          rx_error [8];
  logic [63:0] rx_hash [8];
  logic [31:0] rx_crc [8];
  logic [31:0] rx_tail [8];           // last four bytes, the FCS once the frame ends
  logic [7:0]  rx_head [8][18];       // addresses, tag and EtherType

  initial for (int p = 0; p < 8; p++) rx_state[p] = 0;

  function automatic string board();
    return board_name(BOARD);
  endfunction

  task automatic client_byte(input int port, input logic [7:0] value);
    if (rx_bytes[port] == 0) begin
      rx_stamp[port] = cycle;
      rx_stamp_time[port] = $realtime;
    end
    if (rx_bytes[port] < 18) rx_head[port][rx_bytes[port]] = value;
    if (rx_bytes[port] >= 4) rx_crc[port] = crc_add(rx_crc[port], rx_tail[port][7:0]);
    rx_tail[port] = {value, rx_tail[port][31:8]};
    rx_hash[port] = fnv_add(rx_hash[port], value);
    rx_bytes[port]++;
    rx_last[port] = cycle;
    rx_last_time[port] = $realtime;
  endtask

  task automatic client_end(input int port);
    logic [15:0] ether_type;
    bit vlan_tagged, fcs_ok;
    vlan_tagged = rx_bytes[port] >= 18 && {rx_head[port][12], rx_head[port][13]} == 16'h8100;
    ether_type = rx_bytes[port] < 14 ? 16'h0000 :
                 vlan_tagged ? {rx_head[port][16], rx_head[port][17]} : {rx_head[port][12], rx_head[port][13]};
    fcs_ok = rx_bytes[port] >= 4 && rx_tail[port] == ~rx_crc[port];
    // Arrival is the word that ends the frame: the one holding the terminate, which follows the last
    // byte's word when that byte sits in lane 3.
    rx_last[port] = cycle;
    client_frames++;
    log_line($sformatf("CIN %s %0d %0d %0d %0d %016h %0d %0d %04h %0d %0.3f %0.3f", board(), port, rx_stamp[port],
                       rx_last[port], rx_bytes[port], rx_hash[port], fcs_ok, rx_error[port], ether_type, vlan_tagged,
                       rx_stamp_time[port], rx_last_time[port]));
    rx_state[port] = 0;
  endtask

  task automatic client_word(input int port, input logic [31:0] data, input logic [3:0] ctrl);
    logic [7:0] lane;
    case (rx_state[port])
      0: begin
        if (ctrl[0] && data[7:0] == START) begin
          if (ctrl != 4'b0001 || data[31:8] != 24'h555555)
            fail($sformatf("probe %s: port %0d start word %08h ctrl %b", board(), port, data, ctrl));
          rx_state[port] = 1;
        end
      end
      1: begin
        if (ctrl == 4'b0000 && data == 32'hD5555555) begin
          rx_state[port] = 2;
          rx_bytes[port] = 0;
          rx_error[port] = 1'b0;
          rx_hash[port] = FNV_OFFSET;
          rx_crc[port] = 32'hFFFFFFFF;
          rx_tail[port] = '0;
        end else if (ctrl[0] && data[7:0] == ERROR) begin
          // a preamble that the bridge found broken ends at once with an error character
          log_line($sformatf("CPRE %s %0d %0.3f", board(), port, $realtime));
          rx_state[port] = 0;
        end else begin
          fail($sformatf("probe %s: port %0d word after start is %08h ctrl %b", board(), port, data, ctrl));
          rx_state[port] = 0;
        end
      end
      default: begin
        for (int i = 0; i < 4 && rx_state[port] == 2; i++) begin
          lane = data[8 * i +: 8];
          if (!ctrl[i]) client_byte(port, lane);
          else if (lane == TERMINATE) client_end(port);
          else if (lane == ERROR) begin
            rx_error[port] = 1'b1;
            client_byte(port, lane);
          end else begin
            rx_error[port] = 1'b1;
            client_end(port);
          end
        end
        if (rx_state[port] == 2 && rx_bytes[port] > MAX_BYTES) begin
          rx_error[port] = 1'b1;
          client_end(port);
        end
      end
    endcase
  endtask

  // TRUNK WORDS
  bit          tx_in_frame = 1'b0;
  bit          tx_pending = 1'b0;      // a frame ended last cycle and waits for the kind of the next word
  int          tx_first, tx_words, tx_bytes;
  real         tx_first_time;
  bit          tx_error;
  logic [63:0] tx_hash;
  bit          tx_valid_missing = 1'b0;
  int          reset_age = 0;           // cycles since the core left reset

  // A midhaul frame is logged with the runs of cycles that carried its words, as first:count pairs.
  bit          mh_open = 1'b0;
  int          mh_first, mh_words, mh_bytes, mh_run_start, mh_run_length;
  real         mh_first_time;
  bit          mh_error;
  logic [63:0] mh_hash;
  string       mh_runs;

  // TRUNK WORD DUMP
  // A word is written only when it differs from the word of the cycle before, which keeps idle stretches short
  // and still fixes the word of every cycle.
  int             dump_fd = 0;
  int             dump_lines = 0;
  logic [269:0]   dump_last = 'x;

  initial begin
    string folder;
    if ($value$plusargs("trunk_dump=%s", folder)) begin
      dump_fd = $fopen($sformatf("%s/trunk_%s.txt", folder, board()), "w");
      if (dump_fd == 0) fail($sformatf("probe %s: cannot open the trunk dump in %s", board(), folder));
    end
  end

  task automatic dump_word(input logic [269:0] word);
    if (dump_fd == 0 || word === dump_last) return;
    $fdisplay(dump_fd, "%0d %068h", cycle, word);
    dump_last = word;
    dump_lines++;
  endtask

  task automatic midhaul_word(input logic [269:0] word);
    logic [4:0] last;
    last = word[264:260];
    if (tx_in_frame) fail($sformatf("probe %s: midhaul word inside a data frame", board()));
    if (word[258]) begin
      if (mh_open) fail($sformatf("probe %s: midhaul start word inside an open midhaul frame", board()));
      mh_open = 1'b1;
      mh_first = cycle;
      mh_first_time = $realtime;
      mh_words = 0;
      mh_bytes = 0;
      mh_error = 1'b0;
      mh_hash = FNV_OFFSET;
      mh_runs = "";
      mh_run_start = cycle;
      mh_run_length = 0;
    end else if (!mh_open) begin
      fail($sformatf("probe %s: midhaul word with no midhaul frame open", board()));
      return;
    end

    if (mh_run_start + mh_run_length != cycle) begin
      mh_runs = {mh_runs, $sformatf("%0d:%0d,", mh_run_start, mh_run_length)};
      mh_run_start = cycle;
      mh_run_length = 0;
    end
    mh_run_length++;
    mh_words++;
    if (word[265]) mh_error = 1'b1;
    if (!word[259] && last != 5'd31) fail($sformatf("probe %s: midhaul last field %0d before the end word", board(),
                                                    last));
    for (int i = 0; i < (word[259] ? int'(last) + 1 : 32); i++) mh_hash = fnv_add(mh_hash, word[8 * i +: 8]);
    mh_bytes += word[259] ? int'(last) + 1 : 32;

    if (word[259]) begin
      mh_runs = {mh_runs, $sformatf("%0d:%0d", mh_run_start, mh_run_length)};
      log_line($sformatf("TMH %s %0d %0d %0d %0d %0d %016h %s %0.3f", board(), mh_first, cycle, mh_words, mh_bytes,
                         mh_error, mh_hash, mh_runs, mh_first_time));
      mh_open = 1'b0;
      trunk_frames++;
    end
  endtask

  task automatic trunk_word(input logic [269:0] word);
    logic [1:0] kind;
    logic [4:0] last;
    kind = word[257:256];
    last = word[264:260];
    if (tx_pending) begin
      log_line($sformatf("TRK %s %0d %0d %0d %0d %0d %016h %0d %0.3f", board(), tx_first, cycle - 1, tx_words,
                         tx_bytes, tx_error, tx_hash, kind, tx_first_time));
      tx_pending = 1'b0;
    end
    case (kind)
      2'd0: if (tx_in_frame) begin
        fail($sformatf("probe %s: idle word inside a trunk frame", board()));
        tx_in_frame = 1'b0;
      end
      2'd1: begin
        if (word[258]) begin
          if (tx_in_frame) fail($sformatf("probe %s: start word inside a trunk frame", board()));
          tx_in_frame = 1'b1;
          tx_first = cycle;
          tx_first_time = $realtime;
          tx_words = 0;
          tx_bytes = 0;
          tx_error = 1'b0;
          tx_hash = FNV_OFFSET;
        end else if (!tx_in_frame) begin
          fail($sformatf("probe %s: trunk data word outside a frame", board()));
        end
        if (tx_in_frame) begin
          tx_words++;
          if (word[265]) tx_error = 1'b1;
          if (!word[259] && last != 5'd31) fail($sformatf("probe %s: last field %0d before the end word", board(),
                                                          last));
          for (int i = 0; i < (word[259] ? int'(last) + 1 : 32); i++) tx_hash = fnv_add(tx_hash, word[8 * i +: 8]);
          tx_bytes += word[259] ? int'(last) + 1 : 32;
          if (word[259]) begin
            tx_in_frame = 1'b0;
            tx_pending = 1'b1;
            trunk_frames++;
          end
        end
      end
      2'd3: midhaul_word(word);
      default: fail($sformatf("probe %s: fill word on the core transmit interface", board()));
    endcase
  endtask

  // QUEUE HEADS AND COMMITS
  // Heads are logged when they change, with the words and order of an invalid head shown as zero. A held head
  // is never valid, so qh_held is logged unmasked, and so is qh_due, which the model only compares.
  logic [7:0]  qh_last_valid, qh_last_midhaul, qh_last_young, qh_last_held, qh_last_due;
  logic [16:0] qh_last_head [8];
  bit          qh_logged = 1'b0;

  task automatic queue_state();
    logic [16:0] head [8];
    bit changed;
    changed = !qh_logged || qh_valid !== qh_last_valid || (qh_midhaul & qh_valid) !== qh_last_midhaul ||
              (qh_young & qh_valid) !== qh_last_young || qh_held !== qh_last_held || qh_due !== qh_last_due;
    for (int q = 0; q < 8; q++) begin
      head[q] = qh_valid[q] === 1'b1 ? {qh_words[q], qh_order[q]} : 17'd0;
      if (head[q] !== qh_last_head[q]) changed = 1'b1;
    end
    if (changed) begin
      qh_last_valid = qh_valid;
      qh_last_midhaul = qh_midhaul & qh_valid;
      qh_last_young = qh_young & qh_valid;
      qh_last_held = qh_held;
      qh_last_due = qh_due;
      qh_last_head = head;
      qh_logged = 1'b1;
      log_line($sformatf("QH %s %0d %02h %02h %02h %02h %02h %h %h %h %h %h %h %h %h", board(), cycle, qh_last_valid,
                         qh_last_midhaul, qh_last_young, qh_last_held, qh_last_due, head[0], head[1], head[2],
                         head[3], head[4], head[5], head[6], head[7]));
    end
    if (qm_commit !== 1'b0)
      log_line($sformatf("QC %s %0d %h %0d", board(), cycle, qm_commit_port, qm_commit_split === 1'b1));
    if (qm_mh_slot !== 3'b000) log_line($sformatf("QMS %s %0d %h", board(), cycle, qm_mh_slot));

    // The enqueue cycle is the cycle of the frame's last write. A wait written now is held from the next cycle,
    // which is the cycle the line names.
    if (enqueue_valid === 1'b1)
      log_line($sformatf("QE %s %0d %0d %0d", board(), cycle, enqueue_queue, enqueue_order));
    if (split_wait_write === 1'b1) log_line($sformatf("QW %s %0d %0d", board(), cycle + 1, split_wait_data));
  endtask

  // QUEUE MANAGER REBUILD
  bit qm_rebuild_seen = 1'b0;

  task automatic rebuild_state();
    if ((qm_rebuilding === 1'b1) != qm_rebuild_seen) begin
      qm_rebuild_seen = qm_rebuilding === 1'b1;
      log_line($sformatf("QRB %s %0d %0d %0.3f", board(), cycle, qm_rebuild_seen, $realtime));
    end
  endtask

  // TRUNK RECEIVE CONTEXTS
  // The frames open at the core's trunk receive input when a flush arrives, and the first kind 3 word after it.
  bit  trunk_data_open = 1'b0, trunk_kind3_open = 1'b0;
  int  trunk_data_first = 0, trunk_kind3_first = 0;
  real trunk_data_first_time = 0.0, trunk_kind3_first_time = 0.0;
  real trunk_last_time = 0.0;           // last valid word ahead of the flush
  bit  trunk_flushing = 1'b0;
  bit  kind3_after_flush = 1'b0;

  task automatic trunk_receive();
    logic [1:0] kind;
    logic       sof, eof, err;
    if (trunk_rx_flush === 1'b1) begin
      if (!trunk_flushing)
        log_line($sformatf("RXFLUSH %s %0d %0d %0d %0d %0d %0.3f %0.3f %0.3f %0.3f", board(), cycle, trunk_data_open,
                           trunk_kind3_open, trunk_data_first, trunk_kind3_first, trunk_data_first_time,
                           trunk_kind3_first_time, trunk_last_time, $realtime));
      trunk_flushing = 1'b1;
      kind3_after_flush = 1'b1;
      trunk_data_open = 1'b0;
      trunk_kind3_open = 1'b0;
      return;
    end
    trunk_flushing = 1'b0;
    if (trunk_rx_valid !== 1'b1) return;

    kind = trunk_rx_word[257:256];
    sof = trunk_rx_word[258];
    eof = trunk_rx_word[259];
    err = trunk_rx_word[265];
    if (kind != 2'd0) trunk_last_time = $realtime;
    if (kind == 2'd3 && kind3_after_flush) begin
      log_line($sformatf("RXK3 %s %0d %0d %0.3f", board(), cycle, sof, $realtime));
      kind3_after_flush = 1'b0;
    end
    if (sof && kind == 2'd1) begin
      trunk_data_first = cycle;
      trunk_data_first_time = $realtime;
    end
    if (sof && kind == 2'd3) begin
      trunk_kind3_first = cycle;
      trunk_kind3_first_time = $realtime;
    end

    // a kind 1 stomp with no kind 1 frame open ends the kind 3 frame
    if (kind == 2'd1 && !trunk_data_open && !sof && eof && err) trunk_kind3_open = 1'b0;
    if (kind == 2'd1) trunk_data_open = sof ? !eof : trunk_data_open && !eof;
    if (kind == 2'd3) trunk_kind3_open = sof ? !eof : trunk_kind3_open && !eof;
  endtask

  // SAMPLING
  // Everything is sampled at the rising edge, before the edge's own updates, which is the value accepted there.
  always @(posedge clk) begin
    cycle++;
    if ((cycle & 32'hFFFF) == 0) log_line($sformatf("CLK %s %0d %0.3f", board(), cycle, $realtime));

    if (rst_n !== out_of_reset) begin
      out_of_reset = rst_n === 1'b1;
      // The last two fields show a data frame and a midhaul frame left open on the trunk.
      log_line($sformatf("CRST %s %0d %0d %0.3f %0d %0d", board(), cycle, out_of_reset, $realtime, tx_in_frame,
                         mh_open));
      // A midhaul frame cut by the reset never reaches its end word, so its slots so far are logged here.
      if (mh_open)
        log_line($sformatf("TMHCUT %s %0d %0d %s%0d:%0d", board(), mh_first, mh_words, mh_runs, mh_run_start,
                           mh_run_length));
      for (int p = 0; p < 8; p++) rx_state[p] = 0;
      trunk_data_open = 1'b0;
      trunk_kind3_open = 1'b0;
      tx_in_frame = 1'b0;
      tx_pending = 1'b0;
      mh_open = 1'b0;
      qh_logged = 1'b0;
      reset_age = 0;
      // the queue manager leaves reset with the wait at its reset value
      if (out_of_reset) log_line($sformatf("QW %s %0d %0d", board(), cycle, SPLIT_WAIT_RESET));
      if (dump_fd != 0) $fdisplay(dump_fd, "RESET %0d %0d", cycle, out_of_reset);
      dump_last = 'x;
    end

    if (out_of_reset) begin
      for (int p = 0; p < 8; p++) begin
        if (rx_flush[p] === 1'b1 && rx_state[p] != 0) begin
          log_line($sformatf("CFLUSH %s %0d %0d %0.3f", board(), p, cycle, $realtime));
          rx_state[p] = 0;
        end
        if (rx_valid[p] === 1'b1) client_word(p, rx_data[p], rx_ctrl[p]);
      end

      queue_state();
      rebuild_state();
      trunk_receive();
      if (reset_age < 1000) reset_age++;
      if (tx_valid !== 1'b1) begin
        if (!tx_valid_missing && reset_age > 4) begin
          fail($sformatf("probe %s: trunk_tx_valid low out of reset", board()));
          tx_valid_missing = 1'b1;
        end
      end else begin
        tx_valid_missing = 1'b0;
        dump_word(tx_word);
        trunk_word(tx_word);
      end
    end
  end

  task automatic report();
    log_line($sformatf("PROBE %s %0d %0d %0d", board(), cycle, client_frames, trunk_frames));
    if (dump_fd != 0) begin
      $fdisplay(dump_fd, "END %0d %0d", cycle, dump_lines);
      $fclose(dump_fd);
      dump_fd = 0;
    end
  endtask

endmodule
